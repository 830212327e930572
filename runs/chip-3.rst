chip-3: chip routed, changed, sealed and filled, first full sign-off
====================================================================

The chip was synthesized again after the reset synchronizer change (a57689b,
RTL freeze) and taken through placement, the clock tree, the one-corner
repair passes, global and detailed routing with antenna repair, three change
rounds on the routed database, and the GDS with seal ring and fill. The flow
is that of commit f30f3f2, run with 10 and 12 threads.

Implementation
--------------

=====================================  ===================================
Stage                                  Result
=====================================  ===================================
placement (padded)                     setup -0.233 ns, 43 constant
                                       inverters and buffers made ties
clock tree                             setup +0.302, hold +0.038 / +0.033
func, slow corner alone                setup -0.289 to +0.104 ns, sizing only
func, fast corner alone                hold -0.011 to +0.051 ns, 1 cell
shift, fast corner alone               hold -1.546 to +0.051 ns, 94 cells
global route                           no overflow; after repair setup
                                       +0.054, hold +0.059 / +0.045
detailed route                         32,860, 13,940, 12,109, 325, 5, 0
                                       markers; 43 minutes with three
                                       antenna rounds (79, 7, 2 nets, then 1)
change round 1, func slow              91 buffers, 186 cells resized
change round 2, func fast              hold -0.072 to +0.001 ns, 68 cells
change round 3, shift, both corners    hold -1.343 to +0.049 ns, 14 cells
GDS                                    merge 13 s, fill 105 s
=====================================  ===================================

The first change rounds failed twice before these. Extraction in the round's
own session dropped the router's patches, and the incremental route then
counted 384,359 markers in its first pass. Extraction moved to a session of its
own. The router also stopped on its own off-grid access to SRAM, lane, monitor
and pad pins when it read those wires back (DRT-1010, non-orthogonal wire), so
each round routes those nets again (about 4,300).

The round's timing agrees with sign-off's once the extraction uses sign-off's
cut resistances and capacitance scale: round 1 saw -1.046 ns where sign-off
had -0.936 ns on chip-3's routed database before the rounds.

.. image:: images/ludwigite_final_3.png
   :width: 500

Sign-off
--------

``signoff run signoff/ludwigite.toml -j 8`` on ``7_final.odb`` and
``7_final.gds``. The crossings failure below was answered in the configuration
after the run started, and ``--only crossings`` then passed 13 of 13 items
(run chip_cross).

::

    FAIL  crossings    fail unlisted/func: 2265 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 111 pins over; worst lane_antenna_601/A 7.143 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 58 pins over; worst wire27524/X 1054 fF (at most 300)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -1.6332 ns (at least 0), cam_data[3] to u_core/u_bank3/read_edge[45]$_DFF_PN0_/SCD; 11 of 14552 endpoints miss
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 207.46 ps (at most 150), u_core/u_bank3/input_payload[95]$_DFF_PN0_/CLK; 2 of 6824 pins over
    FAIL  equiv        fail macros: 2 of 3145 macro inputs differ from the synthesised netlist: u_core.u_lane3/scan_in, u_core.u_lane1/scan_in
    FAIL  rtl          error registers: 102 of 6999 registers' next states are undecided, with differences elsewhere: u_core.u_fmt.queue[0][52], ...
                       fail macros: 2 of 3145 macro inputs differ from the RTL: u_core.u_lane3/scan_in, u_core.u_lane1/scan_in
    PASS  design, size, bench, coverage, placement, structure, antenna, parasitics, grid, corners,
          constrained, sdc, exceptions, macros, gatesim, power, ir, routing, mutants, lvs (21 of 21)

DRC, from the decks that had finished when this record was written (the
kit's density deck was still at its Metal2 fill rules after 70 minutes, so
density is unchecked by this run): front end, wells and five of the six extra
decks found nothing; the back end found
847 markers of the recommended pad rules Pad.fR on Metal2 to TopMetal2, where
the kit's bond pad cells meet the pad cells; one extra deck found 649
minimum-area markers (M2.d 606, M3.d 36, M4.d 7), all on wires inside the
lanes' cells. The same shapes are in the lane's GDS, whose own DRC run found
none, so the cause is not yet known.

Static IR drop at the top is 1.07% on VDD and 0.34% on VSS, against the top's
share of 2%. Hold passes in every mode and corner, and so does setup except
the eleven paths below.

Diagnosis
---------

* Setup. The eleven paths run from ``cam_data`` to the scan input of the first
  flip-flop of a chain. In func they are bounded by the camera crossing's
  8.70 ns, from an input delay of 4.5 ns. In shift their hold is timed from the
  ``clk_core`` pad, and the last change round added delay cells for it at the
  slow corner without seeing func. The next run takes the chain heads from
  flip-flops beside the west pads and repairs shift hold with func setup
  loaded.
* Electrical. The worst nets are the hub's long nets into the lanes' inputs,
  which carry an antenna diode at each lane pin, the buffers that round 1 put
  on them, and bank 3's SRAM data pins (0.97 ns at the fast corner, against
  0.38 ns). Placement left strings of up to ten ``buf_1`` on such nets, and
  round 1 could not rebuild them (RSZ-0075, makeBufferedNet failed). The next
  run removes those strings before repair.
* Clock slew. Two leaf pins in bank 3, whose registers lie far from their SRAM.
* Equivalence. Chains 1 and 3 run through top flip-flops into the eastern
  lanes, so those lanes' ``scan_in`` differ from the synthesized netlist,
  where they take ``cam_data[1]`` and ``cam_data[3]``. Putting the eastern
  lanes first on their chains, as the western ones are, restores it. The rtl
  check leaves 102 descriptor queue registers undecided while that
  difference stands, and says so.

Own checks on the final netlists
--------------------------------

=====================  ======================================================
Check                  Result
=====================  ======================================================
make scanshift-chip    SCANSHIFT PASS chains 8 lengths 1351 1351 1351 1351
                       1350 1350 1350 1350
make latency-chip      LATENCY CHIP PASS 16 pairs, worst 4 cycles, limit 6;
                       the engine's four pairs are measured on the RTL only
make flat-timing       FLAT FAIL: func slow setup -1.689 ns (152 endpoints);
                       hold +0.110 / +0.019 ns; shift met at every corner
make clock-skew        SKEW FAIL: lane port registers up to +0.586 ns from
                       their mean at the slow corner (limit 300 ps), and
                       5 clock pins over 150 ps at the typical corner
make top-pads          pad list from 7_final.odb (doc/pads.rst)
=====================  ======================================================

The flat setup miss is the same group as sign-off's, seen with the lanes
timed from their own gates.
