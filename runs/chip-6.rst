chip-6: change rounds on the three-lane chip
============================================

Both levels were built again from an empty build folder on a new machine with
the flow of commit 017f781, the lane at 8 threads and the chip at 12. The lane
came out as in chip-5 to the picosecond (flow setup +0.207 ns, sign-off
+0.235 ns setup and +0.047 ns hold), and the chip's global route gave the
same +0.049 ns setup and +0.050 ns hold after repair. The detailed route took
46 minutes (66 at 8 threads in chip-5) and ended with 0 markers. Its antenna
rounds went from 117 nets to one (bank 1's ``read_edge[12]``, ratio 251
against 200 on Metal2), which the change rounds then cleared.

Before routing, the shift hold pass now loads both corners, since chip-5's
routed chip missed shift hold at the slow corner, which that pass had never
seen. It repaired most endpoints (-2.539 to -1.392 ns, 60 cells) and stopped
on the camera pads' chain heads (RSZ-0064), see below.

Routing only what a round changes
---------------------------------

In chip-5 each change round routed every net on an SRAM or pad pin again,
because the router had once stopped on DRT-1010 (non-orthogonal wire) when it
read those routes back, and the first round's detailed route took 48 minutes.
The router's reader joins a turn to the next segment when the point after the
turn carries a wire extension, and the diagonal it then reports is its own
making. A scan of the routed ``6_final`` found 3,733 extension points in
51,424 routed nets and none right after a turn. ``flow/top/eco.tcl`` now
routes again only the nets whose pins changed and any net with such a turn,
and each round took 7 to 11 minutes. No round stopped on DRT-1010.

Three tries of the first round
------------------------------

=====================================  ====================  ==========================
Round 1 (func, slow)                   Setup before / after  Cause of the result
=====================================  ====================  ==========================
as in chip-5, only changed nets        -1.103 / -1.411 ns    new ``buf_1`` on the reset
routed again                                                 branch to bank 1
with estimates under the SPEF          -1.103 / -1.596 ns    same buffers
no ``buf_1``, port nets kept, hold     -1.103 / -0.370 ns    kept
repaired with setup
=====================================  ====================  ==========================

In the first try the worst path after the round ran from the core reset
synchronizer into bank 1's clock gate, -1.411 ns. Repair had split the reset
branch for fanout with two new ``buf_1`` cells, and one of them drove 0.53 pF
once routed::

    0.52    4.40 ^ place18898/X (sg13g2_buf_8)
    2.41    6.81 ^ fanout27091/X (sg13g2_buf_1)
    1.59    8.39 ^ fanout27090/X (sg13g2_buf_1)
    1.71   10.72 v u_core/u_bank1/_4263_/Y (sg13g2_nand3b_1)
  -1.41   slack (VIOLATED)

The round had read the SPEF with no placement estimate behind it. The second
try estimated every net first and let the SPEF replace the routed ones (the
fillers must be removed before the estimate, or repair stops with EST-0104).
It made the same buffers, and the branch again came out at about three times
the length of its pins' bounding box, routed among the finished routes of the
hub. The rounds now use no ``buf_1``.

The second round of the first try inserted a hold buffer on ``desc_data[3]``'s
port net, between the pad cell and its bond pad, where the global router can
reach nothing (GRT-0116), so the port nets are now kept as they are. The slow
corner's func hold (SRAM data inputs, -0.154 ns) was repaired by no round,
since the hold rounds load the fast corner, so the first round repairs hold
after setup at the slow corner.

Rounds of the kept flow
-----------------------

Timing in this table is the round's own, on its detailed route extracted as
sign-off extracts it.

===============================  ======================  ======================  =========
Round                            Before                  After                   Minutes
===============================  ======================  ======================  =========
7_1 func, slow: setup and hold   -1.103 setup,           -0.370 setup,           10.6
                                 -0.154 hold             +0.123 hold
7_2 func, fast: hold             -0.027                  +0.026                  7.5
7_3 shift, both corners: hold    -1.235                  -0.689                  8.2
7_final func, slow: setup        -0.366 setup            -0.026 setup,           9.5
                                                         +0.188 hold
===============================  ======================  ======================  =========

Each round ended with 0 markers, and the last one with no antenna violation.
The shift round inserted nothing. Its worst endpoint is bank 0's chain head
``read_edge[0]``, fed from ``cam_data[7]`` on the west pads. Its clock arrives
about 3.3 ns after the pad at the slow corner, so hold needs 0.85 ns more
delay there, while the camera crossing leaves the same path 0.69 ns of setup,
less than one delay cell. Chain heads beside the west pads would remove the
conflict, which needs the scan order and a new route.

Sign-off
--------

``signoff run signoff/ludwigite.toml -j 10 --record`` on the final database
took 110 minutes, 97 of them in the kit's density deck, and ended in SIGNOFF
FAIL, because two density rules were not on the pending list. The lane's own
run on the same GDS gave SIGNOFF OPEN with only ``mutants`` open, so
``levels`` is open too::

    SIGNOFF FAIL ludwigite (not signed off): 25 passed; failed: drc; open: slack, clocks,
    electrical, levels
    FAIL  drc          fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler
                       coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
                       fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: ...'
                       fail rule/Pad.fR_M2: 508 of '6.9. Pad.fR_M2 : Min. recommended M2 exit
                       length is 7.0 um' [open: tool: ...], and Pad.fR on Metal3 to TopMetal2
    PASS  lock, design, size, bench, placement, structure, crossings, antenna, grid,
          parasitics, equiv, corners, coverage, macros, constrained, sdc, exceptions,
          gatesim, power, ir, routing, mutants, rtl, lvs (21 of 21)
    OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place15581/X
                       320.8 fF (at most 300)
    OPEN  slack        fail hold/shift/slow_1p08V_125C: -0.65596 ns (at least 0), cam_data[7] to
                       u_core/u_bank0/read_edge[0]$_DFF_PN0_/SCD; 4 of 20788 endpoints miss
                       fail hold/shift/typ_1p20V_25C: -0.46212 ns; fail hold/shift/fast_1p32V_m40C: -0.35484 ns
    OPEN  clocks       fail slew/func/typ_1p20V_25C: 153.57 ps (at most 150),
                       u_core/u_bank1/init_entry[1]$_DFF_PN0_/CLK; 1 of 6663 pins over

The worst slacks in the run's timing reports:

======  ===========  ============  ===========
Mode    Corner       Setup (ns)    Hold (ns)
======  ===========  ============  ===========
func    slow         +0.153        +0.212
func    typical      +1.878        +0.119
func    fast         +2.706        +0.057
shift   slow         +10.974       -0.656
shift   typical      +14.484       -0.462
shift   fast         +16.309       -0.355
======  ===========  ============  ===========

Against chip-5's routed database before the rounds, setup went from -0.941 to
+0.153 ns, func hold from -0.089 to +0.057 ns, slew pins from 30 to none and
capacitance pins from 22 to one. Shift hold at the slow corner went from
-0.458 to -0.656 ns, on the endpoint whose repair no round can fit.

The density deck read 23.39% and 23.50% of Metal1 in two 800 um windows and
23.04% to 23.98% of Metal2 in five, against 25%. The windows lie over the
south-west quarter, the cross between the lanes and the lanes' hub corners. The back-end deck found
the same 847 Pad.fR markers at the kit's bond pads as chip-4, and the command
counted them again (``tool:`` row in ``signoff/pending``).

The chip's extra rules also found 753 Metal2, 216 Metal3 and 3 Metal4
minimum-area markers and 3 Metal2 notch markers, all inside the three lanes,
about a third in each, while the lane's own run of the same decks on the same
lane GDS found none. The command takes the lane as a black box that passed in
its own run, and did not count them. Each minimum-area marker was checked
against the final GDS: the merged shape that it lies on, with the via pads on
its ends, meets the minimum area in all 972 cases, and the marker gives the
wire without its via pads.

Own checks on the final netlists:

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``make scanshift-chip``    PASS, eight chains of 1,297 and 1,296, bit for bit;
                           ``-bad`` caught a cut chain
``make latency-chip``      PASS, 12 pairs, worst 4 cycles, limit 6; ``-bad`` caught
                           the silent, misrouted and open netlists
``make flat-timing``       FAIL, func setup -0.761 ns at the slow corner on 148
                           endpoints, shift hold -0.728 ns; ``-bad`` caught both cases
``make clock-skew``        FAIL, lanes' port registers up to +0.442 ns from their
                           group's mean at the slow corner (limit 0.300), 355 ps of
                           clock slew at bank 1's clock gate at the typical corner;
                           ``-bad`` caught all three cases
=========================  ==========================================================

Flat timing shows two faults that the hierarchical run cannot see (DR-20 and
DR-21 in ``doc/design_review.rst``). The camera pads feed the lanes' first
scan flip-flops through the pre-route shift hold pass's delay cells and the
lane's own delay cell at ``scan_in``, 0.761 ns over the camera's 8.70 ns bound.
Lane 0's ``req_valid`` reaches lane 2's request register through the
crossbar's grant 0.569 ns late, because a ``nand4_1`` and a ``buf_1`` drive
lane 2's input pins at 1.3 ns of slew. Of the lanes' 648 input pins, 417 see
more than 0.3 ns of slew at the slow corner, most of them response data driven
by ``nand2_1`` cells of the crossbar.

Not run: a strict antenna deck on the chip's GDS.

.. image:: images/ludwigite_final_6.png
   :width: 500
