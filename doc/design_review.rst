Design review
=============

The findings below come from two readings of the requirements and the
specification, one before design work and one later, with no other input.
Faults found while the design was built follow them. Each finding is stated
as a concrete failing case. The fix is in :doc:`plan` and :doc:`interface`,
and the last column names the test or run that covers it. Testbench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two touching nuts share a root. The left lobe ends a row before the
       right one, and a tag check made one phase late reads a later row. A
       live object is then retired and its label freed while runs still name
       it.
     - high
     - Candidates are checked at the settle, after the unions of the row. A
       root retires only when its tag equals the phase tag of the candidate,
       and a union keeps the later tag.
     - testbench ``shapes`` and model ``label_protocol.m`` (no continuing
       object is retired)
   * - DR-2
     - Two round nuts side by side join and part again. No neck is found,
       because neither edge turns inward and then outward.
     - high
     - Lanes and the engine send top and bottom concave points, which the
       curvature unit pairs into JOIN split lines.
     - testbench ``shapes`` and ``workload``
   * - DR-3
     - A line of specks gives hundreds of retire candidates, and an alternating
       row over a thousand unions. A bounded queue emptied only at the settle
       fills and the chip hangs.
     - high
     - Candidates are streamed from the line buffer at the settle. The union
       queue holds 16, and a full queue triggers a union flush in mid-phase.
     - testbench ``dense`` and model ``label_protocol.m`` (no deadlock)
   * - DR-4
     - After reset no lane has row work, and the lane clock gates are off
       when the first mask words arrive.
     - high
     - Port registers run on the ungated clock, and the gate also opens for a
       valid transfer on ``mask_``, ``row_`` or ``lbl_``.
     - all testbench runs (first line after reset) and gate-level simulation
   * - DR-5
     - With three lanes the five-line ring needs 160 words, and a four-lane
       checkerboard strip needs 386 run records against 384 words.
     - high
     - The map follows ``LANES``. Each of the three lanes of the chip has the
       1,024-word line buffer, which holds a 160-word ring and two 432-run
       halves. In the four-lane variant the 512-word buffer holds a 120-word
       ring and two 196-run halves. A line with more runs in a strip is
       dropped before its phase and counted.
     - testbench ``dense`` at both lane counts, and synthesis at ``LANES`` 3
       and 4 (run lanes-3)
   * - DR-6
     - Two checkerboard rows take about 27 line periods to settle, and the
       ring overflows while the camera cannot be stopped.
     - high
     - A line that finds the ring of a lane full is dropped whole, counted
       and reported on ``irq``. An empty phase follows, and no run joins
       across the gap.
     - testbench ``dense``
   * - DR-7
     - The ejector holds ``desc_ready`` low for 100 us and the stall reaches
       back to the banks. Lines are lost or retirement lags.
     - high
     - The descriptor port does not stall labeling. A full queue drops and
       counts, and retirement ends inside each settle.
     - testbench ``stall``
   * - DR-8
     - A camera soft reset clears the FIFO write pointer while the read pointer
       is 11, and all later lines are shifted.
     - high
     - A core reset resets both pointers, and each side is released in its
       clock domain. A camera reset clears only the capture side and leaves
       the pointers. Words carry a line-start bit, and after a core reset the
       core discards words until one carries it.
     - testbench ``resets``
   * - DR-9
     - With the free list empty, runs in two lanes take label 0, and unions
       through label 0 join objects far apart.
     - high
     - A union that names label 0 is discarded, and a run touching label 0
       and a real root takes the real root.
     - testbench ``labels`` and model ``label_protocol.m`` (no two separated
       objects share a root)
   * - DR-10
     - The reset of the SPI domain is released on a clock that runs only
       during a transfer. The first frame after reset then loses bits.
     - medium
     - The SPI shift register and bit counter are cleared asynchronously while
       ``spi_cs_n`` is high or ``rst_n`` low, and all registers are in the
       core domain.
     - testbench ``spi``
   * - DR-11
     - In rotated bank macros the Metal4 supply stripes run parallel to the
       Metal5 straps. Four macros had no supply, and one column faced the pad
       ring.
     - high
     - The east column is placed in R270 and the west column in R90. Vertical
       TopMetal1 straps reach their stripes through Via4 and TopVia1 stacks.
     - sign-off of the four-lane run chip-4 (``grid`` 11 of 11 and ``macros``
       15 of 15 pass with both columns in place) and the floorplan targets
       check
   * - DR-12
     - The hub does not fit a 300 um crossing, and the longest lane-to-bank
       path is 2.0 mm, not 1.3 mm.
     - medium
     - The centre cross is 440 um wide and the three lanes 651.84 um square,
       which leaves about 86 um between the lanes and the bank macros for the
       bank controllers. The longest path is stated as 2.0 mm. Measured at
       the floorplan it is 3.2 mm (lane 0 to the far end of bank 2 and lane 2
       to the far end of bank 0), which is still one registered hop.
     - floorplan targets check (lane places and the free south-west quarter),
       with routed lengths and slacks in the floorplan note
   * - DR-13
     - One run touches 18 objects. Sixteen unions fill the queue, the engine
       waits for the run boundary of the lane, and the lane waits for a queue
       entry. In another form the engine holds a union that the full queue
       cannot take and refuses the seam report of a lane that has finished its
       runs, so that lane is neither held nor done.
     - high
     - A lane holding a blocked union counts as held, and the engine finds the
       roots of both labels of each union itself. The engine takes a union
       from a lane only while the queue has room for it, so a blocked union
       waits in its lane and the events of the other lanes are still taken.
     - testbench ``dense`` and ``flushhang``
   * - DR-14
     - A line dropped for too many runs after its phase began has already
       changed the banks. Open objects then do not retire, and labels leak.
     - high
     - Runs are counted while mask words are written, and the drop is decided
       for all lanes before the phase starts.
     - testbench ``dense``
   * - DR-15
     - A top point stored under one root is renamed by a union in the same
       row, and its bottom point then finds no partner.
     - high
     - The engine sends each union and retirement to the curvature unit in
       order with the points, and the table renames or frees its entries.
     - testbench ``shapes``
   * - DR-16
     - After a flush an older child points to a label that is no longer a root,
       and an accumulate lands in a non-root.
     - high
     - A find follows parent links until it reads a root.
     - testbench ``dense`` and model ``label_protocol.m`` (chain after a
       flush)
   * - DR-17
     - ``spi_cs_n`` rises 5 ns after the last edge and clears the write data
       before the core has sampled it.
     - medium
     - The completed address and data are held in a register on ``spi_sclk``
       that ``spi_cs_n`` does not clear, until the core takes them.
     - testbench ``spi``
   * - DR-18
     - After a dropped line the empty phase retires all open objects in one
       settle. Retirement takes about 8 cycles a candidate and the east port
       about 20 cycles a descriptor. With ``desc_ready`` high, more than 9
       open objects overflow the descriptor queue and descriptors are lost.
       One kept row on which many objects end does the same.
     - medium
     - Fixed in commit a5114c8. Retirement waits while 6 or more queue
       entries are taken, for at most 32 cycles an object and 511 a settle,
       and a wait of 32 cycles ends the waiting for that settle. A held
       ``desc_ready`` therefore cannot hold labeling. Up to 64 objects may end
       on one row without loss at the full port rate (``doc/interface.rst``).
     - testbench ``gapretire``: 40 objects open across a dropped line (38 of
       49 descriptors on the frozen RTL), and in its second part 24 objects
       ending on one row (21 of 24 on the frozen RTL)
   * - DR-19
     - A run that spans a whole strip and touches no previous run inside it
       joins previous runs in both neighbouring strips. The seam rules look at
       one seam at a time and do not find the top point between those two
       previous runs, while the whole-line definition has it. The reference
       model used the same seam rules and missed it too.
     - low
     - Fixed in commit a5114c8, in the engine and the model. Such a run
       carries its left previous run on to the next seam. The case generator
       checks the top points of the model against whole-line runs.
     - testbench ``spanjoin`` (2 JOINs missing on the frozen RTL)
   * - DR-20
     - In shift, a chain head fed from a camera pad is clocked about 3.3 ns
       after the pad at the slow corner, and its hold needs about 3 ns of data
       delay. In func the camera crossing bounds the same path to 8.70 ns
       after a 4.5 ns input delay. The chain head of bank 0 on
       ``cam_data[7]`` has 0.69 ns of setup left and needs 0.85 ns more hold
       delay, which no delay cell fits. The delay cells already placed at the
       pads make ``cam_data`` miss the bound into the chain heads of the lanes
       in flat timing.
     - medium
     - Fixed in the scan order. Chain k starts at the camera capture
       register of ``cam_data[k]`` beside the west pads. That register takes
       the pad on ``cam_clk`` in func, and the shift hold delay ahead of it is
       bounded by the 10 ns camera budget. The lanes follow their heads.
     - runs chip-6 (the fault) and chip-7 (shift hold +0.059 ns at the fast
       corner in sign-off ``slack`` and +0.016 ns in ``make flat-timing``)
   * - DR-21
     - In flat timing the path from ``req_valid`` of lane 0 through the
       crossbar grant into the request register of lane 2 is 0.569 ns short.
       A ``nand4_1`` and a ``buf_1`` drive the input pins of lane 2 at 1.3 ns
       of slew. The lane timing views do not show the path, and the
       hierarchical timing of the chip passes.
     - medium
     - Fixed in flat timing (run chip-9). A lane input over 0.4 ns of slew on
       placement estimates, or over 0.5 ns in the change rounds, gets a
       buffer beside its lane, inside the 0.6 ns range of the lane timing
       views. The slow-corner change rounds time the chip flat and give each
       lane pin on a near path the launch delay or setup check of the flat
       timing. Repair then sees the grant loops (-1.121 to -0.504 ns, with the
       parasitic scaling of sign-off). The electrical round after them
       buffers the ``nand4_1`` grant drivers of the crossbar on failing flat
       paths, upsizes the ``buf_1`` strings from placement on near paths and
       gives a delay cell to each chip endpoint that misses hold flat. Flat
       timing then reads +0.053 ns of setup and +0.029 ns of hold. The port
       registers of the lanes still stand up to 0.43 ns from the mean clock
       arrival of their group (``make clock-skew``), and closing that needs
       the lane built again.
     - runs chip-6 (the fault) and chip-7 to chip-9 (``make flat-timing``)
   * - DR-22
     - The lane timing views are written after an extraction in the same
       session, but the timer of that session does not take its parasitics,
       and the views carry no wire delay. A scratch rebuild of the view read
       the same clock tree paths as the flow (1.16 and 1.51 ns at the slow
       corner), and 1.25 and 1.52 ns once the lane SPEF was read instead. The
       clock tree of the chip aligns its registers to the first of these, and
       the change rounds of the chip time the lane ports through them.
     - medium
     - Fixed in run chip-10. The views read the SPEF of the routed lane,
       scaled per corner as sign-off scales it, and the clock tree paths
       became 1.284 and 1.550 ns at the slow corner. The route stage of the
       chip still times its summary after an in-session extraction and shows
       the same fault, and its figures are not used.
     - a scratch rebuild of the lane views after run chip-9, and run chip-10
       (lane sign-off)
   * - DR-23
     - On the routed chip the chip registers across the ports of a lane spread
       over 0.75 ns of clock arrival (2.74 to 3.51 ns at the slow corner, run
       chip-10), with the ungated registers of the hub early and those of
       bank 1 latest. The registers inside the lane lie within 0.05 ns of each
       other, and no lane clock delay brings all port registers within
       0.300 ns of the group mean (best 0.38 ns). The ``buf_16`` cells of the
       bank clock gates, added after the tree was balanced, put the banks
       0.30 ns behind the hub at the tree stage, where chip-9 had 0.10 ns.
     - medium
     - The tree feeds the buffer of each bank gate from one or two levels
       further up with a new ``buf_8`` (run chip-11), and the span on routes
       fell to 0.47 ns (2.58 to 3.05 ns). The first change round moves each
       bank, with stages ahead of the buffer of its gate, and the clock pin of
       each lane to the best position for its group, with a leaf trim only
       where the predicted deviation needs one, with 10 buffers. On the
       routes of that round the port registers of each lane lie within
       0.300 ns of the group mean at all corners and in both modes (worst
       0.300 ns at the slow corner). In run chip-12 the first round also gives
       a separate buffer to each clock sink over 200 um from its leaf. On the
       final database the clock slew is at most 103 ps at the typical corner,
       and two bank 1 registers stand +0.329 ns from the mean of the lane port
       groups at the slow corner. On the final database of run chip-17, 45
       registers of each group, bank 2's ``init_entry[5]`` the worst, stand
       up to +0.525 ns from its mean at the slow corner and 9 up to
       +0.356 ns at the typical corner, and the groups are held at the fast
       corner.
     - runs chip-10 and chip-11, and ``make clock-skew`` on the netlist of
       the first change round of chip-11 and on the final netlists of chip-12,
       chip-16 and chip-17
   * - DR-24
     - This is the bottom-point form of DR-19. A previous run across a whole
       strip that current runs in both neighbouring strips touch has a bottom
       point by the whole-line definition. The seam reports of the lanes named
       previous runs by label alone, and the engine could not tell one such
       run from two runs of one object. The chip and the model missed the
       point (5 of the bottom points of 32 random three-lane images, 21 with
       four lanes).
     - low
     - The PREV_LEFT report of a lane carries a span bit in place of its
       column when no current run in the strip touches the run. Such a run
       across a whole strip carries the left current run on to the next
       seam, in the engine and the model. The lane ports are unchanged.
     - testbench ``spanjoin``, lane bench ``spans``
   * - DR-25
     - In runs chip-10 and chip-11 the detailed route of the first change
       round stalled at the hub-facing corner of lane 1. A TopMetal1 strap
       6 um from the lane dropped 14-cut via stacks on each rail. These closed
       12 vertical tracks on Metal2 and Metal4 where the hub routes turn into
       two bank arms, and the markers were signal wires forced across the
       stacks.
     - medium
     - The straps are set 15 um from the hub-facing edges of the lanes, and
       the stacks take 4 cuts a level. Within 100 um of each hub corner the
       rails carry no stack (``flow/top/pdn.tcl``). ``make top-congestion``
       reads the global-route congestion at the corners before the detailed
       route.
     - run chip-12 (at global route the Metal2 resource rose from 860,323 to
       950,607, and the mean at the lane 1 corner fell from 89.3% to 86.2%)
   * - DR-26
     - The lane mutant figure of 25 of 30 counted the lane testbench, an
       extra testbench that a release does not count. The release figure,
       from the chip testbench alone, was 22 of 30.
     - medium
     - The lane testbench is now the main testbench of the lane and checks
       its results. The quoted figure, 25 of 30, is therefore the release
       figure. It stays below the bar of 26 and is listed.
     - lane sign-off ``mutants`` and ``make lane-bench-bad`` (27 bad lanes)
   * - DR-27
     - ``make signoff`` signed the lane off after ``make lane-abstract``,
       which does not write the lane GDS, and ``drc`` and ``lvs`` failed on
       the missing file in a clean checkout. The flows ran at any thread
       count given on the command line, and their records could not be
       repeated.
     - medium
     - ``make signoff`` builds each file that a configuration names before
       its sign-off, and the Makefile fixes the thread counts (lane 8, chip
       12). The lane sign-off runs beside the chip flow, and the own checks
       beside the chip sign-off.
     - ``make signoff`` from a clean checkout (not yet run to its end)
   * - DR-28
     - ``scripts/lane_bank_paths.py`` extracted the routed chip but never
       read the extraction into the timer, so the slacks of the lane-to-bank
       table in the floorplan note (run chip-9, 4.1 ns or more) were timed
       without wire parasitics. On the final database of run chip-17 the same
       paths have 0.213 to 2.792 ns with the extraction read.
     - medium
     - The script writes the extraction to a SPEF scaled for the slow corner
       as the flow scales it, reads it back, sums the routed length of the
       nets on each worst path, and fails on a database without routes,
       lanes or banks (``make floorplan-paths``, ``make
       floorplan-paths-bad``). The note is written again from the closing
       run.
     - ``make floorplan-paths`` on the final databases of runs chip-12 and
       chip-17
   * - DR-29
     - Twenty-four objects neck on one line. The curvature unit offered each
       split line to the formatter for one cycle, and those that found the
       queue full were dropped, so 11 of 24 NECK descriptors were lost with
       ``desc_ready`` high.
     - medium
     - A split line is queued only while two entries are free and waits in
       the curvature unit until then. While necks wait, the banks refuse lane
       requests, so labeling waits for the port. The waits are bounded as for
       objects.
     - testbench ``splitrate``
   * - DR-30
     - Forty one-byte lines in consecutive ``cam_clk`` cycles filled the
       camera FIFO, whose write side discarded words at a full FIFO without a
       mark. Eighteen lines lost their numbers and counts, and every later
       line number stayed short until a reset.
     - high
     - A line start ends a line in progress in the same core cycle, so a
       short line costs one cycle. Words lost at a full FIFO leave a marker
       with the number of lost line starts, which the core adds to the line
       number and to ``DROP_LINES``.
     - testbench ``release``
   * - DR-31
     - A camera reset 2 to 5 ``cam_clk`` cycles after a line's last byte
       reached the line while it waited for its run check. The gap went before
       that line, and its runs joined the next line's across the reset.
     - medium
     - A camera reset leaves a marker in the FIFO behind the words written
       before it, and the gap goes with the marker. A line that came whole
       before the reset is kept, and the gap follows it.
     - testbench ``resets``
   * - DR-32
     - ``desc_clk`` ran at the ``clk_core`` rate while ``rst_n`` was low,
       because the divider's gate was held open in reset, so a board
       receiver was driven at twice its rated clock.
     - medium
     - The gate is closed in reset. The descriptor domain is cleared by its
       asynchronous reset without a clock.
     - testbench ``desc_clk`` period check in every run
   * - DR-33
     - The ``clk_core`` to ``cam_clk`` crossing of the FIFO's read pointer was
       bounded by 10.0 ns, but the pointer can step on consecutive
       ``clk_core`` edges 8.70 ns apart, so a bit of one step could land
       after a bit of the next.
     - medium
     - Both directions are bounded by 8.70 ns.
     - ``make check-crossings`` (``check-crossings-bad`` feeds in the old
       bound)
   * - DR-34
     - Fourteen touching pairs give their top and bottom points while forty
       one-line objects fill the descriptor queue. A JOIN waited in the
       curvature unit for two free entries, the lanes' points were not
       stalled, and one overflowed its two-entry queue, so a JOIN was lost
       with ``desc_ready`` high.
     - medium
     - A lane's point waits in its event register while its queue in the
       curvature unit is full. The wait is bounded by the split-line pacing.
     - testbench ``splitrate`` (its point-row parts)
   * - DR-35
     - A camera reset reset the read pointer and discarded unread FIFO words,
       line-start words included, and the partial first word of a line of 1
       to 3 bytes, so those lines had no number and no count.
     - medium
     - The camera reset keeps the FIFO pointers and clears only the capture
       side. A marker written after the reset counts a line whose first word
       was cut and ends a line in progress at the core.
     - testbench ``resets`` (its last eleven parts)
   * - DR-36
     - A core reset ended while ``cam_reset`` was 1. The synchronizer of
       ``cam_reset`` had been cleared by the core reset, so the capture side
       ran for two ``cam_clk`` edges, and a line start there was numbered
       and counted. Every later line number was one too high.
     - medium
     - The synchronizer of ``cam_reset`` is reset by ``rst_n`` alone, through
       a reset synchronizer of its own, and holds the capture side through a
       core reset.
     - testbench ``resets`` (its core-reset parts with ``cam_reset`` held)
