chip-14: closing build after the port-level function fixes
=========================================================

Run chip-14 builds both levels from an empty build folder, in a checkout of
its own, after a round of RTL and constraint fixes that simulation at the
chip's ports called for (DR-13, DR-24 and DR-29 to DR-33 in
``doc/design_review.rst``). A first start at commit 799551e was stopped at
global route when its lane failed sign-off on slew. A second start at commit
7e1546b was stopped in the detailed route when the floorplan check found the
placed chip over its utilization window. The third start, at commit
9279783, is the one recorded below from placement on. All three used the
same build folder, where each stage's stamp holds the hash of its inputs, so
each start ran only the stages whose inputs had changed. The lane flow runs
at 8 threads and the chip flow at 12.

Function
--------

Each fix came with a bench case that fails on the RTL before it. The bench
holds twelve runs, the most that sign-off's design check takes
(``signoff help function``), so four new cases are the second parts of
older runs, each after a chip reset and checked in its own reset epoch.

==========  =================================  ==================================
Fix         Before, on the RTL of 15b628d      Case
==========  =================================  ==================================
DR-13       ``LINES`` stops at 276 of 329      ``flushhang``
DR-24       no JOIN from line 1 to line 3      ``spanjoin``, second part
DR-29       13 of 24 NECK, ``DESC_DROP`` 11    ``splitrate``
DR-30       ``DROP_LINES`` 22 of 40            ``release``, second part
DR-31       an OBJECT joined across the reset  ``resets``, second part
DR-32       ``desc_clk`` at 8.70 ns in reset   period check in every run
DR-33       bound 10.0 ns                      ``make check-crossings``
==========  =================================  ==================================

The reset sweep of ``release`` sends a line start at each of the first
``cam_clk`` edges after ``rst_n`` and after the writes that clear
``cam_reset`` and ``core_reset``, timed from port events only, since
sign-off also runs the bench on flat netlists. The camera trigger used to
fire 74.8 ns after a release and so never placed a line in the first cycle
after one. After ``rst_n`` edges 1 and 2 are dropped and edge 3 is taken.
After a soft reset the first taken edge was the 5th to the 7th over 616
placements of the 32nd SPI bit, and the interface now gives that window in
edges after the 32nd bit. The first east byte after ``desc_reset`` comes at
the 6th ``desc_clk`` edge, and the bench fails outside the 6th or 7th (seen
with four-stage reset synchronizers in a scratch copy of the RTL).

All twelve runs pass with three and four lanes (20 s together). The chip's
function groups at commit 1341678 (``signoff run signoff/ludwigite.toml
--only lock,design,bench,mutants,coverage``)::

    PASS  bench        17 of 17 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 747 s

The bench line time stays at 277 cycles. The lane bench gained the test
``spans`` for the span bit of the previous-run seam reports. The lane's
mutant figure stays at 25 of 30 with the same five survivors.

Lane
----

The first start's lane sign-off failed ``electrical`` on the line buffer's
enable pin, where the extraction scaled by 1.12 gives more slew than the
flow's own reports::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst g_buffer.u_buffer/macro/A_MEN 0.6313 ns (at most 0.5952)

The lane flow had no slew repair after global route. It now repairs slew and
load there with a 15% margin (commit 7e1546b), and the lane's sign-off of
the second start passes every group but ``mutants`` (open) and ``record``,
which compared with the figures of chip-13's lane::

    PASS  electrical   19 of 19 items passed, 188 s
    PASS  slack        42 of 42 items passed, 188 s
    OPEN  mutants      1 of 2 items passed, 368 s
    FAIL  record       13 of 14 items passed, 0 s
            fail power_mw: 10.651, recorded as 10.937 (within 0.219)

Setup is +0.269 ns at the slow corner and hold +0.078 ns at the fast corner.
The lane's rows of ``runs/signoff.csv`` now hold this run's figures, and the
third start's lane sign-off (same lane, commit 9279783) gives::

    OPEN  mutants      1 of 2 items passed, 366 s
    SIGNOFF OPEN lw_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Placement
---------

Synthesis gives 38,457 cells with 6,759 flip-flops (chip-13: 37,509). The
second start placed the chip at 55.3% counted flat, over the floorplan
check's 45 to 55%::

    top utilization 55.3% flat, 64.1% with lane outlines
    fail: top utilization 55.3% is outside 45 to 55%

Of the cells that placement adds, 3,173 are tie cells (23,028 um2), because
``repair_tie_fanout`` gives each constant load its own. They serve the SRAMs'
mask and test inputs (more than 1,600) and the reset pins of 1,350 flip-flops without
a reset. Placement now lets ties in one 50 um square share a net up to the
kit's fanout limit of 8 (commit 9279783). A square of 20 um merged 1,695 and
left the chip at 55.1%::

    tie sharing: 2489 of 3173 tie cells merged into neighbours
    top utilization 55.0% flat, 63.8% with lane outlines
    check_floorplan: 0 failures in lane, top

The placed cell area is 771,537 um2 (second start 789,601 um2), and
placement timing is unchanged at +0.070 ns. The margin to the window is
below 0.1 point, so any further growth of the top fails the check.

Clock tree and global route
---------------------------

The clock tree stage gives setup +0.331 ns and hold +0.038 ns at the fast
corner::

    test clock legs: cam_clk 3.478 ns in shift after 1 buffers, descriptor registers 3.797 ns
    test clock legs: spi_sclk 3.358 ns in shift after 3 buffers, descriptor registers 3.797 ns
    clock gate taps: u_core/u_bank2/clock_gate/gate from level 3, registers +0.143 ns from the ungated
    clock gate taps: u_core/u_bank3/clock_gate/gate from level 3, registers +0.226 ns from the ungated

Global route has no overflow, with setup +0.044 ns and hold +0.105 ns at the
slow corner. Lane 0's hub corner is fuller than in chip-13 (81.1% mean, 11
gcells at 100%)::

    lane        corner                  gcells      mean       max   from 90    at 100
    u_lane0     (1320, 1681)               631     88.6%    100.0%       327        42
    u_lane1     (1680, 1681)               616     82.7%    100.0%       186        16
    u_lane2     (1680, 1320)               631     73.5%    100.0%        62         4

Detailed route
--------------

The detailed route reached 0 markers at its 17th pass (chip-13: 14th), and
the stage took 5,189 s with its antenna rounds (chip-13: 6,022 s). Lane 0's
fuller corner did not stall it. The three antenna rounds found 162, 7 and 1
nets with violations, and each route after them again ended at 0 markers.
One net keeps an antenna violation after the third round, which the change
rounds repair again::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1 net violations.

.. image:: images/chip-14_route.png
   :width: 320
   :alt: chip-14 after detailed route

The picture was written by ``scripts/layout_image.tcl`` from
``6_final.odb`` at 6 um a pixel. It shows lanes 0 to 2 in the north-west,
north-east and south-east, the eight bank SRAMs along the edges, the hub's
wiring between the lanes, and the monitor's keep-out at the south-west
corner.

First change round
------------------

The first round (7_1) took 2,295 s and ended at 0 markers and 0 antenna
violations. Its setup repair reached +0.010 ns on its own estimates, and
its detailed route stalled at 17 markers until 28 cells at the lanes'
corners were given back their size, after which it reached 0::

    eco: 28 cells at the lanes' corners given back their size
    eco: 231 cells changed, 406 wires removed

The round's own figures, timed on its routes with the flat corrections at
the lane pins (``reports/7_1_eco_setup_summary.txt``)::

    func slow setup         -0.729 ns before, -0.727 ns after
    func slow hold          -0.176 ns before, 0.039 ns after

The worst path runs from bank 1's ``modify_forward`` register into the
engine's free-list head (-0.73 ns). The register selects the forwarded sum
for all 128 bits of the bank's read data, and placement's fanout repair
strung ten ``buf_1`` cells along it, 4.5 ns of the path. Setup repair keeps
its buffers in the rounds (chip-13, commit dd76a1f), so it cannot take the
string out. The next paths go from lane 2 into bank 3's clock gate enable
(-0.33 ns) and from lane 2 into lane 0 (-0.29 ns). The second setup round
and the electrical round repair these again, and a fix of the string at its
cause (a tree in place of the string, or the register copied per slice of
the data) belongs before placement in a later run.

Hold round in func
------------------

The hold round at the fast corner (7_2) took 1,112 s (chip-13: 2,766 s) and
ended at 0 markers and 0 antenna violations::

    func fast setup         3.187 ns before, 3.186 ns after
    func fast hold          -0.087 ns before, 0.031 ns after

Hold round in shift
-------------------

The shift hold round (7_3) stopped in the incremental global route, after
its hold repair had inserted 13 buffers (worst endpoint at the start
``u_core/u_cam_in/cam_data_q[3]``, -0.469 ns, the camera capture registers
that head the scan chains)::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net cam_data_i\[5\]. The following pins are not covered: pad_cam_data_5/p2c .
        final |       0 |      13 |            0 |    +0.0% |   0.051 |   0.000 | u_core/u_bank0/record_memory/macro/A_DIN[19]
    eco: 22 cells changed, 0 wires removed
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The warning names the net from the ``cam_data[5]`` pad cell to its new hold
buffer, whose routed segments the global router could not take back at the
pad pin, and the router then reports congestion for the changed nets. The
earlier rounds never changed a net at a pad. The cause was not found in this
session, and the rounds after 7_3, the electrical round, the GDS and the
chip's sign-off did not run.

``make signoff`` then went on to the chip's sign-off and own checks, whose
make targets started 7_3 again beside them. The script now ends after a
failed chip flow (commit 7330cfb, ``scripts/signoff_all.sh``), and the
second 7_3 stopped in the same place, which gave the log quoted above.

A trial outside the flow ran the round again on 7_2's database with
``global_route -end_incremental -allow_congestion`` in a scratch copy of
``flow/top/eco_routes.tcl``. The global route then finished with a warning
(GRT-0115), and the detailed route reached 0 markers, but the antenna
round's route after it stopped on the same congestion::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO DRT-0199]   Number of violations = 0.
    [ERROR DRT-0352] Input route guides are congested.

So the congestion is real in the global router's model of the changed nets,
and allowing it only moves the stop. The change was not committed. The
round's hold miss at the camera capture registers in shift (-0.469 ns) is
new in this run, and its repair places a buffer beside a west pad, where the
earlier runs changed nothing. The next run has to find where that buffer's
guides overflow and place that buffer where the global router has room.
Run chip-15 found it at the core's west edge and kept the pad nets out of
the rounds' repair (``runs/chip-15.rst``).
