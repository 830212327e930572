Ludwigite-OSU specification
===========================

Ludwigite-OSU labels the connected components of a binary line-scan mask and
reports each finished object, together with the split lines that cut touching
objects apart at their necks. A 3,072-pixel line arrives from the camera FPGA
on the west edge. Three lanes, each owning a 1,024-column strip, label the line
against the previous one, and byte-serial descriptors leave on the east edge
towards the ejector controller. The chip is built in IHP SG13G2 with a 60-pad
ring, one hardened partition (the lane, placed three times) and a flat top
level that holds the eight bank macros, the crossbar and the row engines.

The ports, the register map and the transfer rules at each boundary are given
in :doc:`interface`.

Image and connectivity
----------------------

A line holds 3,072 pixels, one bit each, foreground as 1. Column 0 is the first
pixel of the line. A run is a maximal horizontal sequence of foreground pixels.
Two runs in consecutive rows touch when their column ranges overlap or meet
diagonally (8-connectivity). A current run ``[s, e]`` therefore touches a
previous run ``[ps, pe]`` when ``ps <= e + 1`` and ``pe >= s - 1``. An object
is a connected component of foreground pixels.

Lane k owns columns ``1024k`` to ``1024k + 1023``, and the strip boundaries
(seams) are at columns 1,024 and 2,048. A run that crosses a seam is two lane
runs, one in each strip, which the seam logic of the engine joins again.

Row processing
--------------

Rows are processed in lock step, one row phase per camera line. A phase starts
when all lanes hold the mask of the row and the previous settle has ended.

Row phase
~~~~~~~~~

Each lane reads its 32 mask words, extracts the runs of its strip from left to
right and matches each current run against the run records of the previous
row, which it keeps in its line buffer. For each previous run that a current
run touches, the lane finds its root by reading component records from the
banks. A find follows parent links until it reads a record whose parent is
the label of that record. A chain left by a union flush is therefore always
followed to its end.

The current run takes a label as follows.

* A run that touches no previous run takes a new label from the label queue
  of the lane. When the queue is empty it takes the overflow label 0, and the
  label-overflow counter is incremented.
* A run that touches previous runs takes the root of the leftmost one whose
  root is not label 0. If all touched roots are label 0, the run takes label 0.
* Each other distinct root that the run touches, other than label 0, is sent
  to the engine as a union request ``(taken root, other root)``.

A new label is written with an *init* request, and a run that takes an
existing root adds itself to that root with an *accumulate* request. Label 0
gets no bank request. The lane writes the run record of each current run,
with its label, into the current half of its line buffer, and marks each
previous run that a current run touches.

The lane sends its accumulate or init for a run before the union requests and
concave points of the run. Because accumulates are commutative (add, minimum,
maximum), the order in which lanes reach a bank does not change the result.

Settle
~~~~~~

When all lanes have reported the end of their row work and all banks and the
curvature unit are idle, the seam-and-retire engine settles the row in this
order:

#. Seam joins. For each of the two seams the engine compares the edge reports
   of the two lanes (see `Seam reports`_), sends the concave points found
   across the seam to the curvature unit, and performs the seam unions
   directly, to avoid waiting for room in the union queue. The left reports of
   lane 0 and the right reports of lane 2 are ignored.
#. Unions. All queued unions are performed (see `Unions`_), and each one is
   sent to the curvature unit as a rename ``(child, survivor)``.
#. Compression. Each label that became a child in this batch gets its final
   root as parent.
#. Retirement. Each lane in turn streams the labels of its unmarked previous
   runs (retire candidates) at the pace of the engine. For each candidate the
   engine finds the root. A root whose state is retired is skipped. A root
   whose last-row tag equals the tag of the row of the candidate (the previous
   phase) is retired. Its record is marked retired, its OBJECT descriptor is
   queued if its pixel count reaches ``MIN_PIXELS``, and a retirement event is
   sent to the curvature unit. Candidates with label 0 are skipped.
#. Label recycling. Labels that left use in the previous settle are appended to
   the free list (see `Label space`_).
#. The lanes swap their run-record halves, and the next phase may start.

Phase tags
~~~~~~~~~~

Each phase has a 2-bit tag, which counts phases modulo 4, and the line number
of its camera line. The last-row tag of a component is the tag of the last
phase that added a run to it. Because phase tags are consecutive, a root that
a candidate of phase ``p`` names has tag ``p`` (the object did not continue) or
``p + 1`` (it did), and the two cannot compare equal.

Union flush
~~~~~~~~~~~

The union queue of the engine holds 16 requests. When it is full, the engine
raises ``row_hold``. A lane that sees ``row_hold`` stops at its next run
boundary, or at once while it holds a union request that the engine has not
accepted, and then reports ``row_held`` once it has no outstanding find and no
event waiting. When all lanes are held and all banks and the curvature unit are
idle, the engine performs the queued unions and their compression, and releases
``row_hold``. A lane that was held discards all roots that it found before the
flush and finds them again before it sends an accumulate or a point. A held
union request is sent unchanged after the flush, because the engine finds the
roots of both labels of each union itself. The engine takes a union from a lane
only while the queue has room for it, so that a blocked union waits in its lane
and the seam reports of the other lanes are still taken. A row with many joins
is therefore slower but does not stop.

Unions
~~~~~~

A union ``(a, b)`` finds the roots ``ra`` and ``rb``. Nothing is done when they
are equal or when either label is 0. Otherwise the smaller root label survives,
and the engine writes the merged record to the survivor and makes the other
root a child.

=====================  ========================================================
Field                  Merged value
=====================  ========================================================
pixel count            saturating sum
bounding-box columns   minimum of the left columns, maximum of the right ones
top row                the earlier of the two, taken as the one further back
                       from the current line modulo 512
last-row tag           the later of the two (the tag of the current phase if
                       either has it)
edge history           see `Edge history`_
=====================  ========================================================

Label space
~~~~~~~~~~~

There are 2,048 labels of 11 bits. Label 0 is the overflow label, which is
not retired or reported and which each union discards. A label's bank is
``label[1:0]`` and its address within the bank is ``label[10:2]``.

After reset, labels are handed out in increasing order from 1 to 2,047 by a
counter, and then from a free list. A label leaves use as a union child or as a
retired root. It is pushed onto a pending list at once, and that list is
appended to the free list at the end of the following settle. By then no run
record, no candidate and no queued union can name it. The free list and the
pending lists are linked through bits 10:0 of the edge-history word, which is
no longer used once a label has left use. A child therefore keeps its parent
link until it is freed.

The engine keeps the label queue of each lane (8 entries) filled during a
phase, at a higher priority than its other bank traffic. It hands out one
label every 2 cycles from the counter and one every 5 cycles from the free
list, to the lanes whose queues have room in turn. A lane that has started more
than 8 new objects in one phase before the queue is refilled takes label 0.

Memories and formats
--------------------

Line buffer
~~~~~~~~~~~

Each lane has one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` line buffer of 1,024
words, 416.64 x 336.46 um, behind the wrapper ``lw_sram_1024x32``.

=============  =======================================================
Words          Contents
=============  =======================================================
0 to 159       mask ring: five strip lines of 32 words (slot s at 32s)
160 to 591     run records, half A (432 runs)
592 to 1023    run records, half B (432 runs)
=============  =======================================================

Mask word ``w`` of a strip line holds strip columns ``32w`` to ``32w + 31``,
with column ``32w`` in bit 0. The current and previous halves alternate each
phase.

A run record is 32 bits.

======  ======  ===========================================================
Bits    Field   Meaning
======  ======  ===========================================================
9:0     start   strip column of the first pixel
19:10   end     strip column of the last pixel
30:20   label   label that the run took
31      (zero)  written as 0, with touched marks kept in a register per half
======  ======  ===========================================================

Component record
~~~~~~~~~~~~~~~~

Each bank holds two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros at one address:
the record macro and the edge-history macro. A bank entry is the 128-bit
concatenation ``{edge, record}``.

======  ===========  ======================================================
Bits    Field        Meaning
======  ===========  ======================================================
10:0    parent       parent label, equal to the label of the entry at a root
12:11   state        0 free, 1 live, 2 child, 3 retired
28:13   count        pixel count, saturating at 65,535
40:29   left         leftmost column of the bounding box (0 to 3,071)
52:41   right        rightmost column of the bounding box
61:53   top          first row, line number modulo 512
63:62   tag          tag of the last phase that added a run
======  ===========  ======================================================

Edge history
~~~~~~~~~~~~

The edge-history word holds the left and right edges of the object's current
and previous row, as 8-bit offsets from the left column of the record,
saturating at 255, and the step codes of the eight finished rows before them.

======  ==========  ========================================================
Bits    Field       Meaning
======  ==========  ========================================================
31:0    steps       eight steps of 4 bits, newest in 3:0. In each step bits
                    1:0 code the left edge and bits 3:2 the right edge.
39:32   prev_right  right edge of the previous row
47:40   prev_left   left edge of the previous row
55:48   cur_right   right edge of the current row
63:56   cur_left    left edge of the current row
======  ==========  ========================================================

Step codes are 0 none, 1 flat, 2 inward and 3 outward. The left edge moves
inward when its column grows and outward when it shrinks. The right edge moves
inward when its column shrinks and outward when it grows.

Because the row edges are the leftmost start and the rightmost end of the runs
of the object in that row, the result is the same in any arrival order. An init
writes ``cur_left`` 0, ``cur_right`` as the run's length less one, ``prev``
edges 0 and all steps 0. An accumulate whose tag differs from the tag of the
record is the first run of the object in a new row, and the bank then takes
these steps:

#. When the finished row is not the top row of the object, the bank computes
   the step of the finished row (the stored current row against the stored
   previous row) and shifts it into the steps.
#. It sends an edge event to the curvature unit with the root, the new steps
   and the edges of the stored previous row as columns.
#. It moves the current edges to the previous ones and starts the current row
   with the new run.

Otherwise the accumulate widens the current edges. Whenever the left column of
the bounding box moves left by ``d``, all stored offsets grow by ``d``.

At a union the engine rebuilds the edge word of the survivor. For each of the
two roots, the edges in the row of the current phase are its current edges if
it carries the tag of the current phase, and absent otherwise. Its edges in the
row of the previous phase are its current edges if it carries the tag of the
previous phase, its previous edges if it carries the tag of the current phase
and its top row is not the current line, and absent otherwise. The merged
current and previous edges are the minimum left and maximum right edge over the
roots where present, rebased to the merged left column, and the merged steps
are all 0. The child's edge word becomes its pending-list link.

Banks and the crossbar
----------------------

Bank requests
~~~~~~~~~~~~~

A request carries an operation, a label and a 128-bit payload.

==========  ====  ==========================================================
Operation   Code  Action
==========  ====  ==========================================================
read        1     read the entry, and the response carries the label and all
                  128 bits
init        2     write a new live root from the run fields
accumulate  3     read, add the run, write back two cycles later
write       4     write all 128 bits of the payload
==========  ====  ==========================================================

For init and accumulate the payload holds the run: bits 11:0 the start column
(chip column), 23:12 the end column, 25:24 the phase tag and 34:26 the line
number modulo 512. Only the engine sends write. Lanes send read, init and
accumulate.

Each requester has at most one read outstanding. Inits, accumulates and writes
are posted and get no response.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The crossbar joins four requesters (the three lanes and the engine, requester
3) to four banks. Each bank has a round-robin arbiter, which holds a request
until it is granted and does not grant the same requester two cycles running
while another waits. A requester therefore has one request in flight to a bank,
and the order of requests from one requester to one bank is kept.

=====  ============================================  =====================
Edge   Stage                                         Place
=====  ============================================  =====================
0      request register                              requester port
1      arbitration and 4:1 select, bank input reg.   hub, bank controller
2      macro samples address and control             macro pins
3      read register                                 macro pins
4      response select, response register            hub, requester port
=====  ============================================  =====================

An uncontended read returns in 4 cycles from the request register to the
response register, and the limit is 6 cycles for each pair of requester and
bank. An accumulate reads at edge 2 and writes at edge 4. A request for the
same address at edge 3 takes the pending write's data by forwarding, and the
bank accepts no request in the cycle of a write.

A bank is idle when its input register and pipeline hold nothing. The settle
and a flush wait until all banks are idle.

Concave points and split lines
------------------------------

Split lines come from two kinds of concave points.

Neck
~~~~

Objects touching one above the other show a neck in the edge history. An edge
event with steps ``h[0]`` (newest) to ``h[7]`` reports a neck when both sides
of ``h[0]`` are outward, and some ``h[j]`` with ``j`` from 1 to 7 has both
sides inward while no step between them has an outward side. The split line is
horizontal, in the row before the finished one, from its left edge to its right
edge. The steps between the inward and the outward step may be flat, or inward
on one side.

Join and split points
~~~~~~~~~~~~~~~~~~~~~

Objects touching side by side show a top point and a bottom point. Runs here
are whole-line runs, with seams removed.

* A current run that touches previous runs ``P(i)`` and ``P(i+1)``, adjacent in
  the sorted list of the previous runs that it touches, gives a top point in
  the current row at column ``floor((end(P(i)) + start(P(i+1))) / 2)``. Its
  object is the current run's root.
* A previous run touched by adjacent current runs ``C(j)`` and ``C(j+1)`` gives
  a bottom point in the current row at column
  ``floor((end(C(j)) + start(C(j+1))) / 2)``. Its object is the previous run's
  root.

Lanes find the points whose two runs both lie in their strip. The engine finds
the points whose runs lie on both sides of a seam from the seam reports.

Pairing
~~~~~~~

The curvature unit stores top points in a table of 16 entries, each with its
root, column and line. A bottom point pairs with the stored entry of the same
root that comes from an earlier line and has the nearest column, the smaller
column on a tie, and the pair is sent as a JOIN split line from the top point
to the bottom point. The entry is then freed. A bottom point with no such entry
is discarded. A top point that finds the table full is dropped and counted. A
point whose object is label 0 is discarded without a count.

The engine sends each union as a rename ``(child, survivor)`` and each retired
root as a retirement, in order with the points. A rename changes all entries of
the child to the survivor, and a retirement frees all entries of the root. No
entry therefore names a label once it can be reused.

Descriptors
-----------

Each descriptor is 10 bytes, sent most significant byte first. Fields are
packed from the most significant bit of the first byte.

=========  ==========================================================
Type       Fields after the type byte
=========  ==========================================================
0x01       OBJECT: bottom line (16), height (16), left column (12),
           right column (12), pixel count (16)
0x02       NECK split line: line (16), left column (16), line again (16),
           right column (16), zero (8)
0x03       JOIN split line: top line (16), top column (16), bottom line (16),
           bottom column (16), zero (8)
=========  ==========================================================

Lines are camera line numbers modulo 65,536, counted from the first line after
reset, dropped lines included. The bottom line of an object is the line of its
last row, and its height is that line less the top row, modulo 512, plus 1.

OBJECT descriptors of one settle are queued in the order of the lanes'
candidate streams (lane 0 first, each from left to right), which is the order
of the leftmost run of each object in its last row. Split lines are queued as
they are found, once the queue has room. The testbench compares descriptors as
a multiset per line, because the order between split lines and objects is free.

Overload and errors
-------------------

The camera is not stopped. Retirement and the finding of split lines are paced
by the free room in the descriptor queue within bounds of 511 cycles a settle
and 1,280 cycles a row (``doc/interface.rst``), so that up to 64 objects can
end on one row without loss at the full port rate, split lines queued in the
same row included.

* At each line start the input stage checks that the mask ring of each lane
  has a free slot. If one has not, the whole line is dropped, counted in
  ``DROP_LINES``, and ``STATUS.line_drop`` is set.
* While a line is written, each lane counts the runs of its strip. A line with
  more than 432 runs in any strip is dropped for all lanes before its phase
  starts, counted in ``DROP_ROWS``, and ``STATUS.row_drop`` is set. A dropped
  line has sent no bank request and changes no object.
* A line that ends before its 384th byte is dropped in the same way and counted
  in ``DROP_LINES``.
* After one or more dropped lines the engine runs one empty phase before the
  next kept line. That phase retires all open objects, and no run joins
  across the gap.
* A descriptor that still finds the 8-entry descriptor queue full after its
  wait is dropped, counted in ``DESC_DROP`` and sets
  ``STATUS.desc_drop``. An event that finds a curvature queue or the point
  table full is dropped, counted in ``CURVE_DROP`` and sets
  ``STATUS.curve_drop``.
* All counters saturate.

Throughput
----------

At 100,000 lines/s a line has 1,149 core cycles. The requirement is an average
of at most 1,120 cycles a line on sorter images. The figure is taken from
``LINES`` and ``BUSY`` (cycles from a phase's start to the end of its settle)
as ``BUSY`` over ``LINES``.

The costs below were measured on the chip testbench's workload run. The cost
of a run, union or retire candidate is the median interval to the next one,
taken where the next one was already waiting.

=============================================  ======
Step                                           Cycles
=============================================  ======
lane, scan of the 32 mask words of a line      66
lane, run that starts an object                4
lane, run that continues an object             11
settle, queued union                           19
settle, retire candidate whose root retires    10
settle, other retire candidate                 8
=============================================  ======

A lane handles its runs while it scans the words.

Units
-----

================  =====  ====================================================
Unit              Count  Function
================  =====  ====================================================
lw_lane           3      mask ring, run extraction, matching, line buffer,
                         request port, seam reports, join and split points
lw_bank           4      request register, read-modify-write pipeline, two
                         512x64 macros, edge events
lw_xbar           1      4x4 crossbar, per-bank round-robin arbitration,
                         response return
lw_seam           1      row sequencer, seam joins, unions, compression,
                         retirement, free list, label queues
lw_curve          1      neck detection, point table and pairing
lw_fmt            1      descriptor queue and byte-serial east port
lw_cam_in         1      camera capture, word packing, asynchronous FIFO,
                         line checks and mask distribution
lw_spi, lw_regs   1      SPI slave, registers, status and interrupt
lw_clock          1      clock muxes, descriptor divider and forwarded clock
lw_reset_sync     4      reset synchronizers
lw_core           1      core: lanes, crossbar, banks and engines
ludwigite         1      chip: pad ring, core and process monitor
================  =====  ====================================================

SRAMs, clock gates and synchronizers are instantiated only inside the wrappers
``lw_sram_1024x32``, ``lw_sram_512x32``, ``lw_sram_512x64``, ``lw_clock_gate``
and ``lw_sync``. The process monitor ``lw_monitor`` is a black box with a LEF
view, Liberty for the three corners and a behavioural model.

Size
~~~~

The first estimate was about 31,000 standard cells for the chip, with 3,600
for each lane and 16,500 for the top (run trial-1). The synthesized size of
each unit below is that of the synthesis of commit df0238c, whose RTL is the
frozen RTL. The table is printed by ``scripts/unit_cells.py`` from the two
netlists that this synthesis writes, ``build/ludwigite/1_synth.v`` for the
chip, in which the lanes are black boxes, and ``build/lw_lane/1_synth.v`` for
the lane. The figures of a later synthesis may differ. The cells of a unit
include its clock gates, synchronizers and SRAM wrappers. Pad cells and SRAM
macros are not counted, and the ``ludwigite`` row, which holds only pads, is
therefore empty.

=============  =====  ==============  ======  ==========
Unit           Count            Each   Cells  Flip-flops
=============  =====  ==============  ======  ==========
lw_lane            3           6,861  20,583       3,708
lw_bank            4  2,898 to 2,944  11,683       2,376
lw_xbar            1                   3,937          16
lw_seam            1                   7,487       1,229
lw_curve           1                   5,220       1,047
lw_fmt             1                   3,429         822
lw_cam_in          1                   3,425         803
lw_spi             1                     344         103
lw_regs            1                   1,590         258
lw_clock           1                       6           1
lw_reset_sync      4               9      36           8
lw_core            1                      38           0
ludwigite          1                       0           0
chip                                  57,778      10,371
=============  =====  ==============  ======  ==========

By level, against the first estimate and the four-lane synthesis of run
lanes-3:

=========  ==============  ===========  ==========
Level      First estimate  Three lanes  Four lanes
=========  ==============  ===========  ==========
lane       3,600           6,861        5,604
top        16,500          37,195       37,676
chip       31,000          57,778       60,092
=========  ==============  ===========  ==========

The chip is built with three lanes because they come nearer the first estimate
of 31,000 cells than four, by 2,314 cells (run lanes-3). Each lane grows with
its wider strip and larger run-record halves, and the top shrinks by only 481
cells. Most of the excess over the estimate is storage in the top. The PDK has
no flip-flop with an enable, and each held bit costs a flip-flop and a
multiplexer (run trial-1).

Lane count
~~~~~~~~~~

The parameter ``LANES`` in ``lw_pkg`` is 3, and the chip is built with three
lanes. It sets the strip width (3,072 / ``LANES``), the words of a strip line,
the seams, the line buffer and its map, the crossbar's requesters and the
engine's requester number (``LANES``). Defining ``LW_LANES=4`` gives the
four-lane variant, which the testbench runs and the flow does not build. It has
768-column strips of 24 words, three seams, the 512-word
``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind ``lw_sram_512x32`` (a 120-word ring
and two halves of 196 runs), five requesters and a line budget of 864 cycles.

Seam reports
~~~~~~~~~~~~

A lane reports its runs that touch the first or the last column of its strip.

===========  ===============================================================
Report       Contents
===========  ===============================================================
CUR_LEFT     current run touching strip column 0: its label, and the start
             column of the leftmost previous run in the strip that it touches
CUR_RIGHT    current run touching the last column: its label, and the end
             column of the rightmost previous run in the strip that it touches
PREV_LEFT    previous run touching strip column 0: its label, and the start
             column of the leftmost current run in the strip that touches it,
             or the span bit when no current run in the strip touches it
PREV_RIGHT   previous run touching the last column: its label, and the end
             column of the rightmost current run in the strip that touches it
===========  ===============================================================

A report whose run touches no run of the other row in the strip has its present
bit clear and carries no column. In a PREV_LEFT report the lowest bit of the
column field is then the span bit, which is set when the previous run covers
the whole strip.

At the seam between lane k and lane k+1, with ``CR`` and ``PR`` from lane k and
``CL`` and ``PL`` from lane k+1, the engine queues the unions ``CR``-``CL``,
``CR``-``PL`` and ``PR``-``CL`` for each pair that is present. A top point
across the seam is found for the current run made of ``CR`` or ``CL`` or both.
Its two previous runs are the rightmost one on the left side (the one named in
``CR``, or ``PR`` when only ``CL`` is present and ``PR`` exists) and the
leftmost one on the right side (named in ``CL``, or ``PL`` when only ``CR`` is
present). A point is found when both exist and they are not the two halves of
one previous run, that is unless the left one ends at the seam's last column
and the right one starts at the next. A current run that spans the whole strip
of lane k+1 and touches no previous run there (``CL`` and the ``CR`` of lane
k+1 name the same label, with no previous run) carries the left previous run
on to the next seam, where the point is found against that seam's right side,
as the whole-line definition gives it. Bottom points across the seam are found
in the same way with current and previous exchanged. A previous run that spans
the whole strip of lane k+1 and that no current run there touches (``PL`` with
the span bit) carries the left current run on to the next seam in the same
way. A carry passes on across each further strip that the run spans. The
object of the point is the label of ``CR`` (or ``CL``) for a top point and of
``PR`` (or ``PL``) for a bottom point.

Clocks, resets and modes
------------------------

============  =======================  =======================  ==============
Clock         Source                   Period                   Domain
============  =======================  =======================  ==============
clk_core      pad, north               8.70 ns (func), 40 ns    lanes, crossbar,
                                       (shift)                  banks, engines
cam_clk       pad, west                10.0 ns                  camera capture
spi_sclk      pad, north               100 ns                   SPI shift reg.
desc_clk_div  clk_core divided by 2    17.40 ns                 east port
desc_clk      forwarded, east pad      17.40 ns                 board side
============  =======================  =======================  ==============

``cam_clk`` and ``spi_sclk`` are asynchronous to ``clk_core``. Camera words
cross in a 16-word FIFO with Gray pointers. SPI frames cross by a toggle
handshake with static data. ``desc_clk_div`` is made by a divider register
followed by a clock gate cell, and ``desc_clk`` is its copy on the east pad.
Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 8.70 ns,
one ``clk_core`` period, with ``set_false_path -hold``. The bound is no longer
than the period of either clock. A Gray-coded pointer must be bounded by the
period of the clock that changes it, because all its bits must arrive before
its next step.

``rst_n`` is asserted asynchronously and released through a synchronizer in
each of the core, camera and descriptor domains. The control register holds a
soft reset bit for each of the camera, core and descriptor domains, which lets
each of them be held in reset alone. The register block is outside the core
soft reset. What each reset does at the ports is given in :doc:`interface`.

The modes are func and shift. In shift, ``test_mode`` is 1, all domains are
clocked by ``clk_core`` at 25 MHz, ``scan_en`` is a timed input, and eight
chains run from ``cam_data[7:0]`` to ``desc_data[7:0]``. Chain k starts at the
camera capture register of ``cam_data[k]``, beside the west pads, because in
func that register takes the pad on ``cam_clk``, whose budget leaves room for
the delay that shift hold needs ahead of the later ``clk_core`` tree (DR-20).
Chain k (0 to 2) then passes through the chain of lane k, and chains 3 to 7
hold top flip-flops only. The top flip-flops are distributed so that the eight
chains are balanced within 10%. Lanes and banks each have a clock gate with a
test enable. In shift the stages of the reset synchronizers are reset from
``rst_n`` alone, because the soft reset bits are scan flip-flops. ``spi_cs_n``
must be held low in shift, because it clears the SPI frame registers while
high. The port registers of a lane are on its ungated clock, and its gate also
opens for a valid transfer on ``mask_``, ``row_`` or ``lbl_``.

Floorplan
---------

The core is 2,298.24 um square and the die 3,000 um square. The core outline
is fixed at RTL freeze.

The side was set from the synthesized cell area of the four-lane design at 50%
utilization and rounded up to 2,298.24 um, a whole number of sites and rows,
and it is kept for three lanes. Utilization is counted as the area of the
standard cells of the top and the lanes, the SRAMs and the monitor over the
core area.

======================================  ==============
Item                                    Area (um2)
======================================  ==============
top standard cells                      589,927
three lanes' standard cells             325,530
eight 512x64 bank macros                1,200,819
three 1024x32 line buffers              420,548
monitor                                 122,500
total                                   2,659,324
======================================  ==============

At synthesis the three-lane chip fills 50.3% of the 5,281,907 um2 core. The
pinwheel alone (keep-out, west column and north row with 10 um gaps) needs only
2,230 um, and area, not the macros, therefore sets the size. Around the core
each side has a 31 um ring channel, the 180 um pad cells, and 140 um for the
70 um bond pads and the seal ring, which gives the 3,000 um die.

The lane is 651.84 um square, and its core is inset by 5.28 um at the sides
and 7.56 um at the top and bottom. Its 108,510 um2 of cells at synthesis and
the 140,183 um2 line buffer fill 60.9% of the core, of which the line buffer
alone fills 34.3%. The line buffer is placed in the north-west corner of the
lane in R0, with its pins facing into the lane.

The eight bank macros are placed along the core edges in a pinwheel, each pair
with its pins facing the centre. Bank 0 is a row of two R0 macros along the
north edge and bank 2 a row of two MX macros along the south edge, east of the
keep-out. Banks 1 and 3 are columns of two macros, R270 on the east edge and
R90 on the west edge, and the west column starts above the keep-out. A 100 um
gap between the two macros of each bank passes the pad signals and the clock
trunk.

The three lanes are placed in corners of the interior: lane 0 north-west (R0),
lane 1 north-east (MY) and lane 2 south-east (R180). Lane 0 is laid out for its
corner, with the line buffer outward and the ports toward the centre, and the
other two are its mirrored and rotated copies. The cross between the lanes is
440 um wide, which leaves strips of about 86 um between the lanes and the bank
macros for the bank controllers. The centre of the cross holds the hub
(crossbar, engine and curvature unit, about 16,600 cells at synthesis), and its
arms carry the wires of each bank from the hub to its controller. The
south-west quarter above the keep-out holds no lane and is left to the camera
capture, next to the west column, and to part of the hub. The formatter is
inside the east column and the SPI registers below the north row. The
south-west corner holds the 350 x 350 um monitor keep-out, a hard placement
blockage with routing blockages on Metal1 to Metal5.

Any pinwheel puts the far end of one bank in the corner opposite some lane.
Measured at the floorplan from the port pins of the lanes to the far end of the
pin edge of each bank, the longest paths are lane 0 to bank 2 and lane 2 to
bank 0, 2,889 um for requests and 3,185 um for responses, longer than the
2.0 mm first estimated. Each hop has a full cycle, because requests and
responses are registered at both ends. The routed length and slack of each
lane-to-bank path are given in :doc:`floorplan`.

Power
-----

A core ring on TopMetal1 and TopMetal2 is fed from the core pads on all four
sides, and a TopMetal1 and TopMetal2 mesh covers the core, the keep-out
included. In the north and south rows, horizontal Metal5 straps cross the
vertical Metal4 supply stripes of the macros. In the east and west columns the
stripes are horizontal, and vertical TopMetal1 straps reach them through Via4
and TopVia1 stacks. The lane has Metal5 straps and TopMetal1 supply pins, and
the top joins them from TopMetal2. The 3% static drop per rail is split as 1%
inside the lane and 2% at the top.

Further rules
-------------

These rules were settled while the units were built. Each is visible at a port
or needed to predict an output.

=========================  ===============================================================
Unit                       Rule
=========================  ===============================================================
lw_seam                    The point of a seam report is sent with the root of the
                           report's label, found at the settle.
lw_seam                    A child entry is written with its parent, the child state and
                           its pending link. A retired root keeps its parent and gets the
                           retired state and its pending link. Their other fields are 0.
lw_seam                    Label refill runs in each settle step except recycling, ahead
                           of the other requests of the engine. The counter needs no read, and
                           each free-list label costs one read.
lw_seam                    Compression shortens only the chains of the current batch.
lw_lane                    A run that touches more than three distinct roots may send the
                           same union twice. The engine finds equal roots the second time
                           and does nothing.
lw_lane                    Each lane sends all four seam reports and a CAND for each
                           unmarked previous run, label 0 included. The engine skips label 0.
lw_curve                   The points of each lane pass a 2-entry queue, and a lane's point
                           waits in its event register while that queue is full. A dropped
                           neck or point counts once in CURVE_DROP. A bottom point with no partner
                           is discarded without counting.
lw_curve                   A pair found while ``join_enable`` is 0 still frees its entry.
                           Steps coded none count as neither inward nor outward in the
                           neck rule.
lw_curve                   A stored point keeps its line modulo 512. A JOIN line
                           therefore spans at most 511 lines.
lw_curve                   A split line is offered only while two entries are free after
                           the split line before it. The four neck registers are shared by
                           the banks, and a neck that finds all four taken is dropped.
                           During a phase the banks take no request while fewer neck
                           registers are free than there are lanes.
lw_cam_in                  ``cam_reset`` reaches the capture registers through a two-stage
                           synchronizer, which only ``rst_n`` resets, and clears them
                           synchronously, and the FIFO
                           pointers keep their values. After the reset the write side
                           puts a marker in the FIFO, behind the words written before
                           it. The marker ends a line in progress at the core, which is
                           dropped and counted, counts a line whose first word the reset
                           cut, and sets the gap flag, so an empty phase follows. Lines
                           that arrive while the camera domain is in reset are not seen
                           by the core and get no line number.
lw_cam_in                  A line of 1 to 3 bytes still gets a line number and counts as
                           dropped. The kept-line queue to the engine holds 5 lines.
lw_cam_in                  A line start ends a line in progress in the same core cycle.
                           Words that find the FIFO full are lost, and the next free
                           entry holds a marker with the number of line starts lost,
                           which the core adds to the line number and to DROP_LINES.
lw_fmt                     The descriptor queue holds 8 descriptors and the east port one
                           more. An OBJECT and a split line in the same cycle are both
                           taken while there is room. ``obj_room`` to the engine is high
                           while fewer than 6 entries are taken.
lw_regs                    An event in the cycle of a clearing write is kept. A write to
                           either half of LINES or BUSY clears the whole counter and its
                           shadow.
=========================  ===============================================================

Protocol models
---------------

The label protocol and the bank pipeline are model-checked in Murphi with
rumur by ``make model``, which runs outside CI and fails unless both models end
with no error.

``model/label_protocol.m`` has two lanes and two banks with four labels (label
0 and three real labels), a union queue of one request and label queues of one
label. The image is abstract. In each phase a lane starts new runs or runs that
touch a contiguous range of its previous runs, and the seam joins are chosen
freely. Finds are messages to the banks with one read outstanding a lane, a
full union queue raises ``row_hold`` and causes a flush, and the settle
performs seam joins, unions, compression, retirement and the deferred free. A
ground-truth object identity travels with each run record, and a run that
takes label 0 taints its object. A message that a state does not expect (a read
of a free or retired record, an init of a label in use, an accumulate into a
record that is not a live root, an unexpected response) is an error. The model
checks these properties:

* No label that is free or queued is named anywhere.
* Each named label reaches a live root.
* The forest has no cycle.
* Pixel counts are conserved.
* Separated objects never share a root.
* A continuing untainted object is never retired, and a finished one always is.
* No state is stuck, and a settle can always be reached.

It took 4.56 million states and 229 s on two threads.

``model/bank_pipeline.m`` models one bank cycle by cycle with two requesters,
two addresses and up to three accumulates an address. It checks that each
request is taken once and in order, that a read returns all accumulates
accepted before it, that the stored count equals the accumulates sent once
the bank is idle, and that no macro read falls in the cycle of a write. It took
47,008 states and 1 s.

The models simplify the design in these ways:

* Edge history, bounding boxes, points and the curvature unit are left out.
* Pixels are counted modulo 2.
* Lane 1 has one run a phase.
* The seam join of ``CR`` with ``PL`` is omitted.
* Inits and accumulates are applied as they are sent.
* Label queues are refilled at once.
* The settle is atomic.

Because lane 1 has one run a phase, no lane is held with a root already found,
and the rule that a held lane finds its roots again is not exercised. A model
with that rule removed found no error in 240 s, which is undecided rather than
a pass.

The models settled these points, each of which is stated in the sections
above:

* A lane that has reported ``row_done`` counts as held for a flush.
* A lane holds at a run boundary, between the reads of a find or at a refused
  union, and not with a read outstanding.
* A label that leaves use in a mid-phase flush is freed at the end of the
  settle after the following one.
* A seam step that finds the union queue full performs the queued unions
  first.
* No request is granted at the edge that loads an accumulate into the read
  register.

Each rule in the table below was removed once, and the model then failed. Each
counterexample is a directed case in the testbench run named beside it, with
two limits. The case for the free at the following settle cannot bring the
seam child back while a run record names it, because the first-in first-out
free list then holds over a thousand labels. The two bank cases reach the
cycle after an accumulate and its write cycle only with a request from another
lane.

=======================================  ==================================  =============
Rule removed                             Counterexample                      Testbench run
=======================================  ==================================  =============
tag check at retirement (DR-1)           an object continued only across a   shapes
                                         seam is retired
free at the following settle             a seam child is refilled while a    shapes
                                         run record names it
find follows the whole chain (DR-16)     a flush leaves 3 to 2 to 1, and a   dense
                                         find stops at 2
a lane with ``row_done`` counts as held  the flush waits for a finished      dense
(DR-3)                                   lane and the chip stops
forwarding in the bank                   a read right after an accumulate    workload
                                         misses it
no grant in the write cycle              a read meets the write at the       workload
                                         macro
=======================================  ==================================  =============
