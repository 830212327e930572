chip-17: the camera reset bit's synchronizer held through a core reset
======================================================================

Run chip-17 builds the chip with the RTL of commit 5faa9e6, in which the
synchronizer of ``cam_reset`` is reset through a reset synchronizer of its
own (``u_cam_bit_reset``), released by ``rst_n`` alone (DR-36). A core
reset that ends while ``cam_reset`` is 1 therefore leaves the capture side
held. Only the top changed. The lane's inputs were those of run chip-16, so
its synthesis, layout and views were kept, and the chip ran from synthesis
at 12 threads in a build folder that held only the lane.

Flow
----

=====================  ========  ===================================================
Stage                  Time      Result
=====================  ========  ===================================================
synthesis              44 s      38,773 top cells, 6,757 flip-flops (chip-16: 38,764, 6,755)
placement              153 s     setup +0.151 ns, 63.7% with lane outlines
clock tree             251 s     setup +0.318 ns, hold +0.057 ns
global route           128 s     0 overflow, setup +0.051 ns, hold +0.052 ns
detailed route         3,146 s   0 markers after 22 iterations
7_1 setup, func slow   1,866 s   setup -1.012 to -0.297 ns, hold -0.144 to +0.077 ns
7_2 hold, func fast    285 s     hold -0.061 to +0.013 ns (second try)
7_3 hold, shift        461 s     hold -0.429 to +0.048 ns, setup +1.102 to +0.120 ns
7_4 setup, func slow   588 s     setup -0.298 to -0.198 ns, 0 markers
7_final electrical     463 s     setup -0.198 to +0.062 ns, hold +0.196 ns (fourth try)
GDS, seal ring, fill   249 s     3,000 um die, 290 cells before fill
=====================  ========  ===================================================

Every round routed to 0 markers. The lane's corner at the hub was more
crowded after the global route than in chip-16 (216 gcells over 90% at
lane 0's corner against 139), and the first setup round took 31 minutes
against 17.

Func hold round
---------------

The first try of the func hold round stopped at its incremental global
route after 15 hold buffers::

    eco: 84 cells changed, 0 wires removed
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 406 GRT-0116

A copy of the round that allowed the congestion reported one vertical
Metal2 edge over capacity (total overflow 1). The round's detailed route
checks every rule, so the incremental global route of the rounds now allows
such an overflow and leaves it to the detailed router (commit 64c902c). The
change alters no round whose global route ends without overflow, so the
setup round's database was kept and its input stamp renewed, and the func
hold round ran again. Its detailed route reached 0 markers in 5 passes.

Electrical round
----------------

The last setup round ended at -0.198 ns, and the first try of the
electrical round, with its buf_1 upsizing, at -0.066 ns. Every failing path
ran from ``desc_ready`` into the formatter's ``desc_data`` and ``shift``
registers through two ``dlygate4sd3_1`` cells that the hold repair had
placed before the route::

    0.80   19.31 ^ u_core/u_fmt/hold28233/X (sg13g2_dlygate4sd3_1)
    0.17   19.47 v u_core/u_fmt/_3286_/Y (sg13g2_nand3_1)
    0.68   20.15 v hold28234/X (sg13g2_dlygate4sd3_1)
    0.00   20.15 v u_core/u_fmt/shift[41]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
          -0.01   slack (VIOLATED)

Timed flat, the chip held 0.46 to 0.57 ns of hold slack through those cells
at the fast corner in func and in shift, and 1.25 ns or more at the slow
corner. A ``dlygate4sd1_1`` in place of ``hold28108`` took its delay at the
fast corner from 0.28 to 0.12 ns and the path's hold slack from 0.46 to
0.30 ns. The electrical round now gives each path near failing setup a
``dlygate4sd1_1`` in place of its ``dlygate4sd3_1`` with the most flat hold
slack at the fast corner, where that slack is at least 0.4 ns
(``flow/top/flat_hold_through.tcl``, commits 5deba74 and 3d2f80f). The
second try took only failing paths and shortened two cells, and two paths
that had been just above 0 ended at -0.009 ns after the round's routes. The
third try took paths within 0.1 ns of failing::

    eco: 12 delay cells on failing setup paths shortened
    before   func slow setup -0.198 ns, hold 0.196 ns
    after    func slow setup 0.019 ns, hold 0.196 ns

Its database passed every own check, flat timing included (func +0.019 ns
at slow, hold +0.051 ns at fast), and its sign-off run passed ``slack``
but failed ``electrical`` on one clock buffer at every corner in both
modes::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_3_0_desc_clk_o_regs/X 9 (at most 8)

The first setup round had hung five buffers for clock sinks far from their
leaf (``clock_far_12`` to ``clock_far_16``) on the net above the leaves of
that ``buf_8``, which already drove four. The electrical round now gives
such a driver a twin of its own cell beside it on the same input net, and
the far-sink buffers move to the twin (commit cf85305). The fourth try::

    eco: clkbuf_2_3_0_desc_clk_o_regs drives 9 loads, 5 far-sink buffers moved to clkbuf_2_3_0_desc_clk_o_regs_twin
    eco: 12 delay cells on failing setup paths shortened
    before   func slow setup -0.198 ns, hold 0.196 ns
    after    func slow setup 0.062 ns, hold 0.196 ns

The sign-off run of the third try was stopped after ``lvs`` once the
fourth try's sign-off had started. Everything below is of the fourth try.

.. image:: images/chip-17_final.png
   :width: 320
   :alt: chip-17 final database

The picture was written by ``scripts/layout_image.tcl`` from
``7_final.odb`` at 6 um a pixel, as the README's picture is.

Own checks
----------

The own checks ran on the final database beside the sign-off. The clock
skew failure ended its make line, so ``make clock-skew-bad`` ran after it by
hand. Each bad case was caught.

======================  ==========================================================
Check                   Result
======================  ==========================================================
bank latency            4 cycles for every pair on the RTL and on the final
                        netlist (limit 6), every bad netlist caught
four-state reset        no control output unknown after reset, both bad cases
                        caught
scan shift              8 chains of 1,309 and 1,308 flip-flops, bit for bit on
                        the final netlist, 6,757 of 6,757 top scan flip-flops
floorplan, crossings    0 failures, 54.9% flat; the four crossing bounds at
                        8.70 ns
flat timing             func setup +0.062 ns at slow, hold +0.047 ns at fast in
                        both modes, shift setup +10.638 ns
clock skew              clock slew at most 113 ps at typical; 45 registers over
                        0.300 ns in each lane port group at slow and 9 at
                        typical in func, and two over 0.800 ns in the shift pad
                        group at slow
lane-to-bank paths      every pair meets setup, 0.213 to 2.792 ns
pad list, GDS merge,    pass
views
======================  ==========================================================

Flat timing passes in both modes::

    mode   corner           setup ns  TNS ns  endpoints  hold ns  TNS ns  endpoints
    func   slow_1p08V_125C  +0.062    0.000   0          +0.196   0.000   0
    func   fast_1p32V_m40C  +3.364    0.000   0          +0.047   0.000   0
    shift  slow_1p08V_125C  +10.638   0.000   0          +0.052   0.000   0
    shift  fast_1p32V_m40C  +16.138   0.000   0          +0.047   0.000   0

Clock skew misses by more than in chip-16, in the lane port groups by up to
0.225 ns at the slow corner and now also at the typical corner, and by
0.156 ns in the shift pad group::

    fail func slow_1p08V_125C: lane0 clk_core port registers, 45 more than their limit from the mean 3.058 ns, worst +0.525 ns at u_core/u_bank2/init_entry[5]$_DFF_PN0_/CLK
    fail func typ_1p20V_25C: lane0 clk_core port registers, 9 more than their limit from the mean 1.946 ns, worst +0.356 ns at u_core/u_bank2/init_entry[5]$_DFF_PN0_/CLK
    fail shift slow_1p08V_125C: pad clk_core port registers, 2 more than their limit from the mean 2.949 ns, worst +0.956 ns at u_core/u_fmt/desc_data[5]$_DFFE_PN0P_/CLK

The third try had also put nine ``desc_clk_div`` pad group registers over
their limit (+0.504 ns at ``desc_data[7]``). The twin brought that group back
to +0.347 ns against 0.348 ns, and the shift pad group from +1.122 to
+0.956 ns. The 45 registers over the limit in each lane group are all bank
2 registers on its gated clock (``u_bank2/gclk``), whose clock arrives at up
to 3.58 ns against the group's mean of 3.06 ns at the slow corner. Why bank
2's gated tree is that late in this run was not analysed further.

Sign-off
--------

The lane's sign-off ran again beside the chip flow and gave the result of
chip-14 (SIGNOFF OPEN, 28 passed, mutants open at 25 of 30). The chip's
sign-off ran with ``--record``, because the RTL and the layout changed the
figures of ``runs/signoff.csv`` (``signoff run signoff/ludwigite.toml -j 8
--record``)::

    PASS  electrical   19 of 19 items passed, 110 s
    PASS  slack        42 of 42 items passed, 111 s
    PASS  gatesim      24 of 24 items passed, 364 s
    PASS  power        5 of 5 items passed, 368 s
    PASS  routing      6 of 6 items passed, 550 s
    PASS  ir           2 of 2 items passed, 557 s
    PASS  rtl          7 of 7 items passed, 824 s
    PASS  lvs          21 of 21 items passed, 1225 s
    OPEN  mutants      1 of 2 items passed, 1251 s

Static IR drop is 1.67% on VDD (20.1 mV) and 0.57% on VSS (6.86 mV), within
the top's 2%. ``mutants`` is OPEN on its pending row: the chip bench catches
25 of the 30 mutants drawn for this RTL, the same draw and survivors as at
commit 41d5a98.

The decks of ``drc`` wrote these markers::

    back    Pad.fR_M2 508, Pad.fR_M3 60, Pad.fR_M4 60, Pad.fR_M5 60, Pad.fR_TM1 60, Pad.fR_TM2 99
    extra5  M2.d 690, M3.d 135, M4.d 4
    front, wells, extra0 to extra4: no marker

The Pad.fR markers are the 847 of the ``tool:`` row. The 829 minimum-area
markers all lie inside the three lanes' outlines, as the 825 of chip-16 did,
and the command took the lane as a black box on its own passing run and
counted none of them. The density deck wrote no marker.

The run ended::

    OPEN  drc          3 of 9 items passed, 6043 s
            note: black boxes, not checked inside: lw_lane (passed in /var/cache/run17c-build/signoff/lw_lane/report.json)
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_line_cycles=277 synth_cells=38807 die_area_um2=9e+06 core_area_um2=5.2819e+06 cell_area_um2=8.6822e+05 wire_length_um=4.999e+06 power_mw=78.855 period_ns=8.7 setup_slack_ns=0.16611 hold_slack_ns=0.058781 timed_endpoints=46225 exceptions=16 excepted_endpoints=454 max_delays_ns=28.7
    SIGNOFF OPEN ludwigite (not signed off): 27 passed; open: mutants, drc, levels; not applicable: frozen, rebuilt, faults, record

Every item open stands on a pending row, and no check failed. The figures
written to ``runs/signoff.csv`` replace chip-16's (power 78.9 mW against
78.7 mW, standard-cell area 868,219 um2 against 863,803 um2).

What is open
------------

- Chip mutants 25 of 30 on the present RTL's draw, lane mutants 25 of 30.
- Clock skew, now over its limit at the slow and typical corners in the lane
  port groups and at the slow corner in the shift pad group.
- The Pad.fR ``tool:`` row.
