chip-13: closing build of both levels
=====================================

Run chip-13 builds both levels of the present RTL (DR-18 and DR-19 fixed)
from an empty build folder, in a checkout of its own. The lane was built and
signed off at commit cd3d45b. The chip was built at commits fb6fb74 to
dd76a1f, which differ from cd3d45b in the chip's clock tree and change
rounds, the hand-off views and the documents, none of which the lane reads.
Synthesis to the clock tree ran in a second build folder at commit fb6fb74
and was copied in, since each stage's stamp holds the hash of its inputs.
The lane flow runs at 8 threads and the chip flow at 12.

Lane
----

The lane flow took about 11 minutes (detailed route 612 s). Its timing
views are written without the driving cell, with a clock tree path of
1.118 ns at the slow corner. Sign-off of the lane, all groups::

    PASS  lvs          10 of 10 items passed, 199 s
    PASS  slack        42 of 42 items passed, 209 s
    PASS  drc          3 of 3 items passed, 350 s
    OPEN  mutants      1 of 2 items passed, 449 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF OPEN lw_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Setup is +0.203 ns at the slow corner and hold +0.068 ns at the fast
corner, and the `record` check finds every figure within 2% of
``runs/signoff.csv``. The mutant bar stays at 25 of 30.

Clock tree
----------

Two changes to ``flow/top/cts.tcl`` aim at the skew misses of run chip-12.

In shift the camera and SPI registers take ``clk_core`` through their test
multiplexers, about 1.2 ns ahead of the descriptor registers behind the
divider's clock gate. The pad registers of the three domains stood 0.941 ns
from their mean in chip-12, against 0.800 ns. Buffers now go ahead of each
multiplexer's ``clk_core`` input until its domain comes within 0.5 ns of the
descriptor registers, which leaves the func clocks as they were::

    test clock legs: cam_clk 3.388 ns in shift after 2 buffers, descriptor registers 3.767 ns
    test clock legs: spi_sclk 3.277 ns in shift after 3 buffers, descriptor registers 3.767 ns

The bank clock gate taps may now skip up to three tree levels. With the
lane views' shorter clock path the chip's register tree took no delay stage
at its root, and the bank registers stood further behind the ungated ones::

    clock gate taps: u_core/u_bank1/clock_gate/gate from level 3, registers +0.057 ns from the ungated
    clock gate taps: u_core/u_bank2/clock_gate/gate from level 3, registers +0.243 ns from the ungated

Global and detailed route
-------------------------

Global route has no overflow, with setup +0.015 ns and hold +0.065 ns at
the slow corner. The hub corners read as follows
(``reports/6_grt_corners.txt``)::

    lane        corner                  gcells      mean       max   from 90    at 100
    u_lane0     (1320, 1681)               631     81.1%    100.0%       159        11
    u_lane1     (1680, 1681)               616     84.6%    100.0%       230        11
    u_lane2     (1680, 1320)               631     74.5%    100.0%        79         1

The detailed route reached 0 markers at its 14th pass, and each of its
three antenna rounds again reached 0. The stage took 6,022 s (chip-12:
4,067 s), most of it in single-threaded passes on the last few markers of
the antenna rounds. Four nets keep antenna violations after the third
round (``u_core/row_hold`` and three others), and the change rounds repair
antennas again.

First change round
------------------

The first try added a step that upsized the ``buf_1`` and ``buf_2`` chains
that placement builds on the reset branches, for a recovery path at
+0.08 ns at global route. It upsized 834 buffers, and setup repair then
stopped::

    eco: 834 reset buffers upsized
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 371 GRT-0703

The step was withdrawn (commit 5ef6042), and the second try stopped at
the same error. A third session, stopped at the start of setup repair and
traced at debug level, showed that the incremental global router accepted
every earlier change of the round, and that the error came among the moves
for the fifth endpoint (``u_core/u_bank0/edge_memory/macro/A_DIN[50]``),
whose path holds a hold buffer of the clock tree stage. The trace does not
name the move. Removing a buffer is the move after which the global router
joins the routes of two nets at a pin, so setup repair in the rounds now
keeps its buffers (``-skip_buffer_removal``, commit dd76a1f). With that the
round's repair ran to its end, setup +0.063 ns on its own estimates::

        final |       0 |      16 |       12 |      0 |     7 |    +0.0% |    0.063 |        0.0 |        0.0 |      0 | u_core/u_bank2/edge_memory/macro/A_DIN[59]
    eco: 37 cells at the lanes' corners given back their size
    eco: 237 cells changed, 325 wires removed

The round's own figures (``reports/7_1_eco_setup_summary.txt``), timed on
its routes with the flat corrections at the lane pins::

    func slow setup         -0.839 ns before, -0.620 ns after
    func slow hold          -0.201 ns before, 0.041 ns after

Its detailed route again stalled at lane 1's hub corner, 27 of 31 markers
at pass 10 within 50 um of (1680, 1681), shorts and spacing on the hub's
nets, and reached 0 at pass 19 with 37 cells there given back their size.
Its antenna rounds also ended at 0 markers and 0 violations. The worst
paths left run from lane 2's request pins into bank 1's input register
(-0.620 ns) and from bank 1 into the engine (-0.36 ns), both for the later
setup round and the electrical round to repair. Chip-12's first round had
ended at -0.148 ns.

Hold round in func
------------------

The hold round at the fast corner (7_2) took 2,766 s, most of it in the
last passes of its detailed route, and ended at 0 markers and 0 antenna
violations. It left hold 5 ps short at the fast corner on its own timing::

    func fast setup         3.270 ns before, 3.270 ns after
    func fast hold          -0.082 ns before, -0.005 ns after

What was not finished
---------------------

At the time of this record the shift hold round (7_3) had started. It, the
second setup round, the electrical round, the GDS, the chip's sign-off,
``make clock-skew``, ``make flat-timing``, the scan shift and latency runs
on the final netlist and ``make views`` had not run on this build. The
chip's function groups were signed off on their own (``signoff run ...
--only lock,design,bench,coverage,mutants,size``): all six pass, mutants
included, with a bench line time of 277 cycles and 37,509 cells at
synthesis. The test clock legs and the higher bank gate taps have therefore
been measured only at the clock tree stage, and the skew misses of run
chip-12 stand.

========================  =====================  =====================
Figure                    chip-12                chip-13
========================  =====================  =====================
Detailed route passes     9, 4,067 s             14, 6,022 s
Markers after the route   0                      0
First round               2,677 s, 0 markers     2,513 s, 0 markers
First round setup after   -0.148 ns              -0.620 ns
First round hold after    +0.108 ns              +0.041 ns
Func hold round           416 s, +0.029 ns fast  2,766 s, -0.005 ns fast
Placed cell area          767,974 um2            771,082 um2
========================  =====================  =====================
