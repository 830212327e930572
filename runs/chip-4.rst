chip-4: lanes first on their chains, long-net buffering and a second full sign-off
=================================================================================

The lane was built again from a clean folder (its sign-off figures matched
signoff-1 to the last digit, see Lane below) and the chip was taken from
synthesis to the sealed, filled GDS with the flow of commit 8d658d5, at 12
threads for placement to detailed routing and 10 for the change rounds. The
findings of chip-3 set the changes.

* Scan. Every lane leads its chain, so the eastern lanes take ``cam_data[1]``
  and ``cam_data[3]`` as the RTL does (``flow/top/scan.tcl``).
* Shift hold. The shift hold passes carry the func bound of ``cam_data`` into
  the chain heads, so that their delay cells stay inside the camera crossing's
  8.70 ns.
* Clock tree. Bank 3's record SRAM had been hung on a leaf 556 um away, which
  made setup and hold into it miss at global route. It now shares a new
  buffer with the nearest leaf's closest register. The lane alignment looked
  up register names with escaped brackets in one list, which dropped most of
  them, and now looks them up one at a time. Wires over 1 mm get repeaters,
  which buffers the mask bus from the camera capture to the eastern lanes'
  outer edges (3 mm with one ``buf_4`` before).
* Change rounds. The first round puts a ``buf_8`` beside each group of loads
  that repair left over the slew limit and beside each driver over its
  capacitance limit, the hold rounds keep 0.15 ns in hand, and a fourth round
  repairs setup at the slow corner on the final routes.
* Fill. Larger squares in the same footprints for Metal1 to Metal5.

Implementation
--------------

=====================================  ===================================
Stage                                  Result
=====================================  ===================================
placement                              setup -0.233 ns, 17 slew pins
clock tree                             setup +0.234, hold +0.052 / +0.041;
                                       722 repeaters on 644 long wires
func, slow corner alone                setup -0.289 to +0.104 ns
func, fast corner alone                hold -0.050 to +0.050 ns, 63 cells
shift, fast corner alone               hold -1.258 to +0.040 ns, 75 cells
global route                           no overflow; setup -4.846 before
                                       repair, +0.039 after, hold +0.012
detailed route                         34,660, 14,589, 12,749, 385, 27, 1,
                                       1, 0 markers; antenna rounds of 81
                                       and 4 nets; 17 minutes in all
change round 1, func slow              setup -1.261 to -0.028 ns, 44 long
                                       net buffers, 145 cells resized
change round 2, func fast              hold -0.270 to +0.073 ns
change round 3, shift, both corners    hold -0.035 to +0.142 ns
change round 4, func slow              setup -0.915 to -0.392 ns (estimate)
GDS                                    merge 10 s, fill 106 s
=====================================  ===================================

Detailed routing took 17 minutes against 43 in chip-3, with 34,660 markers
after the first pass against 32,860.

.. image:: images/ludwigite_final_4.png
   :width: 500

Three trials on the way
-----------------------

* ``repair_design`` on global routes, tried in the routing stage, ran for over
  20 minutes of detailed placement calls without ending and was stopped. The
  repair stays in the change rounds, on extracted routes.
* Removing the placer's own buffers (about 6,100, most ``buf_1``) before the
  electrical repair left placement at -4.33 ns, and the timing repair after
  the clock tree strung 30 ``buf_1`` on one side path and ended at -1.33 ns.
  The placer's buffers were kept.
* The change rounds without the fourth round (the first run of the new rounds)
  gave, in a sign-off run of timing and electrical checks alone: setup
  -0.625 ns on 29 endpoints, 16 slew and 7 capacitance pins at the slow
  corner. A variable of the new buffering step had also overwritten the list
  of pin sets, so that round routed every net again. Both were mended before
  the run below.

Before the full sign-off, the same checks on the final database gave::

    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.30389 ns (at least 0), u_core/u_core_reset/stage[1]$_DFF_PN0_/Q
                       to u_core/u_bank2/clock_gate/gate/GATE; 1 of 14550 endpoints miss, by 0.3039 ns in all
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_bank3/edge_memory/macro/A_ADDR[2] 0.8106 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_bank3/load_slew29165/X 329.8 fF (at most 300)
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 193.2 ps (at most 150), u_core/u_bank1/access_end[5]$_DFF_PN0_/CLK; 4 of 6824 pins over
    PASS  equiv, structure

==========================  ===================  ======================
Figure                      chip-3               chip-4
==========================  ===================  ======================
setup, func slow            -1.633 ns, 11        -0.304 ns, 1 endpoint
hold                        met                  met
slew pins over, slow        111                  2
capacitance pins over       58                   1
clock pin slew, typical     207 ps, 2 pins       193 ps, 4 pins
equivalence, rtl            fail (lane scan_in)  pass
==========================  ===================  ======================

Full sign-off
-------------

``signoff run signoff/ludwigite.toml -j 10 --record`` on the final database
and GDS, with the lane's own run (PASS) in place::

    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.30389 ns (at least 0), u_core/u_core_reset/stage[1]$_DFF_PN0_/Q
                       to u_core/u_bank2/clock_gate/gate/GATE; 1 of 14550 endpoints miss, by 0.3039 ns in all
    OPEN  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_bank3/edge_memory/macro/A_ADDR[2] 0.8106 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_bank3/load_slew29165/X 329.8 fF (at most 300)
    OPEN  clocks       fail slew/func/typ_1p20V_25C: 193.2 ps (at most 150), u_core/u_bank1/access_end[5]$_DFF_PN0_/CLK; 4 of 6824 pins over
    OPEN  drc          fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
                       fail rule/Pad.fR_M2 ... Pad.fR_TM2: 847 markers in all
    FAIL  levels       fail lw_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  lock, design, size, bench, placement, structure, antenna, grid, parasitics, crossings (14 of 14), corners, equiv,
          coverage, constrained, sdc, exceptions, macros, gatesim, power, routing, ir, mutants, rtl (7 of 7), lvs (21 of 21), goals
    SIGNOFF FAIL ludwigite (not signed off): 25 passed; failed: levels; open: drc, slack, clocks, electrical

Hold is met in every mode and corner (+0.028 ns at the fast corner, +0.211 ns
at the slow one). Static IR drop is 0.87% on VDD and 0.28% on VSS. The record
wrote the chip's figures to ``runs/signoff.csv``.

The levels check finds no run of the lane that judged its GDS. The chip's run
was started by hand while the lane's own run was still going, and that run
empties ``build/signoff/lw_lane`` first, so the check read no lane report.
Run afterwards with the lane's report in place,
``signoff run signoff/ludwigite.toml --only levels`` passes (1 of 1 items).
``make signoff`` runs the lane first and the chip after it.

DRC
---

The final run took the lanes as black boxes, passed by the lane's own run,
and its decks found these rule groups. Front end, wells and the extra decks
found nothing outside the lanes.

* ``Pad.fR`` on Metal2 to TopMetal2 (847 markers), where the kit's bond pad
  meets the pad cell. The command's notes say such markers of the kit's bond
  pad are noted and not counted, and here they are counted. The bond pad is
  the kit's cell, placed inside the flow platform's ``bondpad_70x70``.
* Density. Metal2 over the die and Metal3 in every window now meet their
  limits. Six Metal2 800 um windows over the lanes and the hub stay at 23.6
  to 25.0% against 25% (M2Fil.h). The density deck took 63 minutes.

The full sign-off of the database before the fourth round and the denser fill
ran while the lane's own run did not yet exist, so it checked the lanes as
drawn. It found 2,048 ``metal1_pin_Offgrid`` markers, every one within the
four lanes' ``RM_IHPSG13_1P_512x32_c2_bm_bist`` outlines, in the kit's own
leaf cells (``RM_IHPSG13_1P_BLDRV`` has pin shapes at x = 0.001 um). The final
run's extra decks likewise gave 813 ``M2.d`` and 252 ``M3.d`` markers inside
the lanes, on lane wires whose merged shape leaves out the Metal2 pad of a via
cell, which the final verdict does not count. The lane's own run of the same GDS
passes its DRC. That earlier run also found Metal2 at 33.7% over the die
(M2.j, at least 35%), and twelve Metal2 and eight Metal3 800 um windows over
the lanes and the hub at 20.5 to 24.9% (M2Fil.h and M3Fil.h), which made the
fill denser.

Own checks on the final netlists
--------------------------------

=====================  ======================================================
Check                  Result
=====================  ======================================================
make scanshift-chip    SCANSHIFT PASS chains 8 lengths 1351 1351 1351 1351
                       1350 1350 1350 1350
make latency-chip      LATENCY CHIP PASS 16 pairs, worst 4 cycles, limit 6;
                       the engine's four pairs are measured on the RTL only
make flat-timing       FLAT FAIL: func slow setup -1.488 ns (123 endpoints);
                       hold +0.151 / +0.010 ns; shift met at every corner
make clock-skew        SKEW FAIL: lane port registers up to +0.609 ns from
                       their group's mean at the slow corner, clock gate pin
                       of bank 3 at 296 ps at the typical corner
pad list               from the final database, unchanged (doc/pads.rst)
lane-to-bank paths     every path 3.5 ns and more of slack (doc/floorplan.rst)
=====================  ======================================================

The flat setup misses run from ``cam_data`` into each lane's first scan
flip-flop. The lane's own flow put hold delay cells on its ``scan_in`` path,
and the lane's timing view takes the lane's clock insertion off that arc, so
the top, timed by the view, meets the 8.70 ns camera bound while the flat
netlist does not. The next lane run needs the camera budget on ``scan_in``.

Lane
----

``signoff run signoff/lw_lane.toml -j 4`` on the rebuilt lane gave SIGNOFF
PASS with 29 checks, setup +0.245 ns, hold +0.024 ns, mutants 26 of 30,
coverage 99.3% of lines and 98.7% of branches, and matched the recorded
figures (check ``record``). It passed again, with the same figures, after the
``LANES`` change of 9f5c342, on the same lane database, before the chip's
full run.
