chip-1: chip clock tree and global route
========================================

The chip went from its placed database with scan (trial-2) through the clock
tree and global routing. Detailed routing was started and stopped, so there is
no routed database yet. The netlist is the one synthesized before the
descriptor clock gate was held open in reset (commit 2102842), so the chip
must be synthesized again before its next run. The scripts are ``flow/top/cts.tcl`` and
``flow/top/route.tcl``, run with ``OUT``, ``THREADS`` and the lane views
written from the routed lane (lane-1).

Clock tree
----------

The top's register tree was balanced to the lanes' clock insertion as their
timing views give it (1.150 ns at the slow corner). The SRAM clock pins were
taken off before the tree and put back on the nearest leaf of their bank's
tree with room under the fanout limit of 8.

=====================  ======================  ======================
Group                  Mean arrival, slow      At global route
=====================  ======================  ======================
lane clock pins        1.985 ns                2.068 ns
lane port registers    3.135 ns (pin + view)
core registers         3.180 ns                3.334 ns
bank registers         3.449 ns                3.597 ns
bank SRAMs             3.536 ns                3.650 ns
=====================  ======================  ======================

The core registers land within 0.05 ns of the lanes' port registers. The bank
and descriptor clock gates sit on the tree builder's early macro tree at about
1.96 ns, which costs about 1.5 ns on every gate-enable path.

Global route
------------

The first global route, with adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5, overflowed in the hub, where Metal2 had three vertical tracks left
per gcell under the crossbar. With 0.3 on Metal2 and Metal3 and 0.15 above,
on the kit's 0.48 and 0.42 um track pitches, it routed with no overflow after
19 extra iterations (usage 27, 26, 19 and 11%, 6.24 m of wire). 1,879 antenna
diodes were placed beside the lanes' inputs and the gates that the lanes
drive.

=====================  =========  ==========  =======================  =======
Figure                 placed     clock tree  global route, before     after
                                              repair                   repair
=====================  =========  ==========  =======================  =======
slow setup WNS (ns)    +0.060     +0.214      -2.300                   +0.052
slow setup TNS (ns)    0          0           -110.4                   0
hold slow/fast (ns)    -0.331     +0.046 /    -0.045 / -0.032          +0.058 /
                       (ideal)    +0.028                               +0.050
=====================  =========  ==========  =======================  =======

Before repair the worst paths were the core reset's recovery into bank 3's read
registers (-2.30 ns) and bank 3's accumulate data into its SRAM (-2.25 ns).
Placement had built daisy chains of up to ten ``buf_1`` on the reset and on
the bank's forwarding select, and bank 3's logic sat toward the hub, so its
wires detour around lane 2. The bank read registers were moved to their SRAM
data pins before the tree (512 moved, 200 buffers removed), which removed a
0.72 ns miss seen at an earlier global route.

.. image:: images/ludwigite_grt_1.png
   :width: 500

Detailed route, stopped
-----------------------

Iteration 0 took 13 min 54 s and left 34,977 violations, and iteration 1 was
at 25,985 at 60% when it was stopped. The markers lie over the whole cross
(17k in the arms, 6.3k in the hub), mostly Metal2 shorts (8.8k) and Metal2
spacing (6.0k). Cell density in 250 um bins is 45 to 60% across the cross,
while the strips beside the macros are nearly empty. The next run spreads the
placement over those strips so that Metal2 can go back to an adjustment of
about 0.5 to 0.65.

Open after this run
-------------------

Checks of one corner at a time, which route again without timing drive,
showed these misses that the two-corner session hid:

* slow: bank 3 SRAM data setup -3.6 ns, reset recovery into bank 3 -1.55 ns;
* fast: the descriptor port's hold -0.63 ns, because the forwarded clock
  arrives after its data, and ``desc_clk_div`` hold about -0.15 ns;
* shift at the fast corner: 724 port endpoints miss hold down to -1.59 ns,
  because the SDC times ports from the ideal clock edge in shift mode, and 22
  register hold misses down to -0.255 ns on SPI crossing registers, because
  the flow loads only the func mode.

The descriptor port and ``desc_clk_div`` were left out of repair in the
two-corner session, since it mixes the corners' latencies on those clocks, and
need a pass at the fast corner alone.
