chip-2: padded placement, first detailed route and a sign-off trial
==================================================================

The chip was placed again with two sites of padding a side in global
placement (one in legalization), taken through the clock tree, the fast-corner
hold passes and global routing, and routed in detail to completion. The
netlist was the one synthesized at commit ce524e7, before the reset
synchronizer change of a57689b, so this database stands only as a trial. A
sign-off run on it, without the function, logic and deck checks, decided the
next changes to the flow. The scripts were those of ce524e7 and 16e7ede.

Placement
---------

Chip-1 stopped in detailed routing at 25,985 markers, mostly Metal2 shorts
and spacing over the cross, where the cell density in 250 um bins was 45 to
60%. With the padding, the same bins hold 32 to 49%. Slack at placement was
-0.157 ns (limit -0.44 ns).

Global route
------------

Two global routes were judged side by side. With adjustments of 0.3 on Metal2
and Metal3 and 0.15 above, the route had no overflow (usage 30, 28, 21 and
12%). With 0.5 on Metal2 and 0.4 on Metal3, it still overflowed after 24 of
the 50 extra iterations and was stopped. The first went on.

An electrical repair on global-route parasitics was then tried, since the
placement estimates had missed long wires. It was stopped after more than 40
minutes with its first iteration unfinished, and electrical repair moved to
the clock tree stage with 20% margins.

Detailed route
--------------

================  ==========  ========
Iteration         Markers     Minutes
================  ==========  ========
0                 33,301      7.6
1                 13,379      8.5
2                 12,417      8.6
3                 306         4.4
4                 2           0.3
5                 0
================  ==========  ========

The route took 29 min 23 s on 7 threads and ended with no marker, against
chip-1, which had not converged. The padding is kept.

Sign-off trial
--------------

``signoff run`` with the timing, placement, macros, grid, routing and antenna
groups. Placement, grid, macros, parasitics, corners, sdc, constrained and
exceptions passed. These failed::

    FAIL  routing      fail top_layer: 34 nets above Metal5: cam_clk on TopMetal2 at 105.000 1500.000 um ...
    FAIL  antenna      fail nets: 95 nets break an antenna rule: ... u_core/bank_label[20] on Metal3 ... (ratio 355.91, at most 200.00)
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 545 pins over; worst u_core/u_xbar/_3470_/A 7.66 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 125 pins over; worst pad_desc_clk/pad 1e+04 fF (at most 2095)
    FAIL  slack        fail recovery/func/slow_1p08V_125C: -0.24688 ns ... to u_core/u_bank3/read_record[48]$_DFF_PN0_/RESET_B
                       fail setup/func/slow_1p08V_125C: -5.3224 ns (at least 0), desc_ready to u_core/u_fmt/shift[14]$_DFFE_PN0P_/D
                       fail hold/func/fast_1p32V_m40C: -0.06753 ns ... to u_core/u_bank1/record_memory/macro/A_DIN[59]
                       fail hold/shift/slow_1p08V_125C: -0.87402 ns (at least 0), cam_data[1] to u_core/u_bank3/read_edge[19]$_DFF_PN0_/SCD
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 246.47 ps (at most 150), u_core/u_bank1/edge_steps[20]$_DFF_PN0_/CLK

Diagnosis and changes
---------------------

* Signal ports above Metal5. Each port kept the bond pad's TopMetal2 shape as
  its pin. The route stage now gives each signal port one pin on the Metal5
  part of its pad cell's pad strip, which the cell's own pin covers.
* Antennas. Diodes were placed only on global routes. The route stage now
  repairs antennas on the routed wires too, up to three rounds, with a 20%
  ratio margin at global route and 10% after.
* Slew on the crossbar. The 545 pins sit behind inverters and buffers whose
  input is a tie cell. Synthesis keeps the units apart, so a constant that
  enters one through a port reaches its gates that way, and repair skips
  such nets as constant. Placement now turns each such gate into a tie cell
  (43 in the next run), which the tie repair copies beside every load.
* Pad capacitance. The output pads drive the specification's 10 pF board
  load, which is above the pad cell's Liberty limit but inside its tables.
  They are listed as macro pin cases.
* desc_ready setup. The forwarded clock reaches the pin 7.55 ns after the
  clk_core edge (most of it the output pad into 10 pF), so desc_ready arrives
  at 16.4 ns against a capture at about 20.1 ns. The path then took 2.8 ns of
  delay cells from the shift hold pass and 2.9 ns in a string of ``buf_1``,
  since the two-corner sessions leave the descriptor paths out of repair. A
  slow-corner pass in func now repairs those paths, and desc_ready is held
  high in shift by case analysis, as the tester drives it, so it takes no
  hold delay there.
* Recovery into bank 3 and the remaining hold misses are left to the
  engineering change rounds on the routed database, which extract the routes
  and repair one mode and corner at a time.

What was not checked
--------------------

Function, logic, power, IR drop, DRC and LVS were not run on this database,
because its netlist predates the reset synchronizer change.
