chip-5: three lanes
===================

The first synthesis counted 60,092 cells with four lanes and 57,778 with
three (run lanes-3), and the specification sets ``LANES`` to the value that
comes nearer the planned 31,000, so the chip is now built with three lanes of
1,024 columns (commit dc445aa). The lane, its outline, the chip floorplan,
the scan chains and the checks were changed for it, and both levels were taken
from an empty build folder at 8 threads (10 for the lane) with the flow of
commit eb869cb.

Lane
----

The lane holds the 1,024-word line buffer (416.64 x 336.46 um) in its
north-west corner, and its outline grew from 595.20 to 651.84 um, so that the
standard cells take about the same share of the area left beside the buffer
as before (48% at global placement). Every port now stands on the south and
east edges of the lane's drawing, which face the centre of the chip in all
three orientations, and the clock and the camera mask take the south-east end
nearest the centre. The first build kept the mask ports on the west edge, and
the chip's global route then ran the eastern lanes' mask buses round the lanes
into the strips beside the east bank column (see below).

===========================  =====================================
Figure                       Lane, three lanes
===========================  =====================================
cells at synthesis           6,861 (6,857 without buffers and ties)
flip-flops                   1,236
placed, slow setup           +0.033 ns
routed, slow setup           +0.207 ns (flow), +0.235 ns (sign-off)
hold                         +0.038 ns fast (flow), +0.047 ns (sign-off)
===========================  =====================================

``signoff run signoff/lw_lane.toml --record -j 4`` gave SIGNOFF OPEN with 27
checks passing and only ``mutants`` open::

    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lock, size, structure, placement, design, equiv, antenna, crossings, grid, parasitics, corners,
          electrical, slack, lvs, power, clocks, constrained, exceptions, sdc, macros, routing, ir, bench,
          drc, gatesim, rtl, coverage

The bench cases were changed so that every directed case still reaches its
hazard with 1,024-column strips, which raised the lane's figure from 23 to 25.
The five survivors were each made again by hand and traced at every lane port
over the seven chip runs and 61 seeds of the lane bench, and none changed a
port. Their reasons stand in ``signoff/pending``. With the lane's run OPEN,
the chip's ``levels`` check is open too.

Chip floorplan
--------------

Lane 0 stands in the north-west corner, lane 1 in the north-east and lane 2 in
the south-east, mirrored from lane 0, and the south-west quarter above the
monitor keep-out is left to the camera capture and the hub. Three layouts were
judged at global route, with the routing stage's repair in each:

=====================================  ===============  ===============  ============================
Floorplan                              Setup before     Setup after      Notes
                                       repair           repair
=====================================  ===============  ===============  ============================
440 um cross, mask ports outward       -10.268 ns       -7.49 ns         stopped in hold repair
                                                                         (654 endpoints)
400 um cross, ports toward the hub     -7.490 ns        -7.491 ns        27 congestion rounds
360 um cross, adjustment 0.3           -4.488 ns        -5.606 ns        lane clock pins 1.84 to
                                                                         3.09 ns
360 um cross, adjustment 0.15 / 0.1    -1.949 ns        +0.049 ns        14 rounds, hold +0.050 ns
=====================================  ===============  ===============  ============================

With the 440 um cross the strips beside the bank columns were 86 um wide.
Each strip carries its bank's controller and every SRAM pin net of the column
past the lanes, and the global router cleared its overflow there and at the
lanes' hub corners by detours. One net of bank 1's pipeline, 332 um from end to
end, was routed through 0.6 pF, about ten times its length, with 8.9 ns of
slew. The guides of a data net into bank 1 ran from the north arm round the
east and south edges of the core and back, about 5 mm. The cross was narrowed
to 360 um, which leaves strips of about 126 um. With 0.3 held back on Metal2
and Metal3 the router still made such detours, among them the clock branch to
lanes 0 and 1 (0.83 pF on one ``buf_8``, 1.25 ns spread between the lanes'
clock pins). With 0.15 on Metal2 and Metal3 and 0.1 above, the router
converged in 14 rounds with 4% less wire (5.84 m against 6.08 m), setup was met
at global route and the lanes' clock pins lay within 36 ps.

Implementation
--------------

=====================================  ===================================
Stage                                  Result
=====================================  ===================================
synthesis, top                         37,195 cells, 6,663 flip-flops
placement                              setup -0.449 ns, 14 slew pins
                                       (the pad outputs), 54.9% flat
clock tree                             setup +0.249, hold +0.041 ns
global route                           no overflow; setup -1.949 before
                                       repair, +0.049 after, hold +0.050
detailed route                         40,475, 21,610, 20,660, 1,319,
                                       329, 72, 27, 10, 9, 9, 1, 1, 0
                                       markers; antenna rounds of 123 and
                                       13 nets, each routed to 0 markers;
                                       66 minutes for the stage
change round 1, func slow              setup -1.108 ns on 92 endpoints,
                                       +0.058 ns after repair (estimate);
                                       its detailed route had not ended
                                       after an hour, see below
=====================================  ===================================

Scan chains: 1,297, 1,297, 1,297 (61 top flip-flops and a lane each) and five
chains of 1,296 top flip-flops, ratio 1.001.

The first change round's detailed route spent 40 minutes in a single tile of
its seventh pass (one thread in ``FlexGridGraph::search``, 99 markers left,
mostly shorts on Metal3 and Metal4), and after 80 minutes it was at its 14th
pass with 48 markers and was stopped. The chip-4 round of the same script took
about 10 minutes. A second try with the routing layers and adjustments set
before the incremental global route followed the same marker counts pass by
pass, so the layers were not the cause, and that change was not kept.

The round routes again every net on a macro or pad pin, 3,982 nets, because
the router once stopped on its own off-grid accesses to SRAM and pad pins when
reading them back (DRT-1010). With the three lanes' pins now clustered at the
hub corners, that put about 800 lane nets back into the densest part of the
chip at once. A third try kept the lanes' nets routed (3,176 nets routed
again): the router read the lane pins back without DRT-1010 and reached 0
markers in 48 minutes (10,031, 1,919, 1,676, 274, ... 4, 2, 0), and its first
antenna round of 18 nets was routed to 0 markers as well. That run was stopped
by mistake during its second antenna round, one net with a violation left, so
its database was not written. ``flow/top/eco.tcl`` now keeps the lanes' nets.
The change rounds, the final GDS and the chip's full sign-off of
``7_final`` were not reached in this run.

Routed database before the change rounds
----------------------------------------

To measure the routed chip, its ``6_final`` database was judged through a
copy of ``signoff/ludwigite.toml`` with ``odb`` pointed at ``6_final.odb``,
and ``make top-gds GDS_OUT=build/ludwigite_r GDS_DEF=build/ludwigite/6_final.def``
made a sealed, filled GDS of it with the committed scripts. This is not a
sign-off of the hand-off database. The timing, electrical and clock checks
gave::

    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.94066 ns (at least 0), u_core/u_bank1/input_init$_DFF_PN0_/Q
                       to u_core/u_seam/state[1]$_DFFE_PN0P_/D; 42 of 14130 endpoints miss, by 10.68 ns in all
                       fail hold/func/fast_1p32V_m40C: -0.089025 ns, bank 2's init_entry[9] to its record SRAM's
                       A_DIN[9]; 15 of 14102 endpoints miss
                       fail hold/shift/slow_1p08V_125C: -0.45849 ns (at least 0), cam_data[7] to
                       u_core/u_bank0/read_edge[0]$_DFF_PN0_/SCD; 8 of 20788 endpoints miss
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 30 pins over; worst u_core/_23_/B1 3.931 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 22 pins over; worst u_core/u_xbar/_3413_/Y 396 fF (at most 300)
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 156.55 ps (at most 150), u_core/u_desc_reset/stage[1]$_DFF_PN0_/CLK;
                       3 of 6663 pins over

These are what the change rounds repair. In chip-4 the routed database went
into the same rounds with setup at -1.261 ns, and left them with one setup path,
two slew pins, one capacitance pin and four clock pins open.

.. image:: images/ludwigite_routed_5.png
   :width: 500

The lane's routed layout:

.. image:: images/lw_lane_final_2.png
   :width: 400
