chip-10: lane and chip rebuilt for clock skew at the lanes' ports
==================================================================

Run chip-9 left the lanes' port registers up to 0.43 ns from their group's
mean clock arrival (``make clock-skew``, limit 0.300 ns), and the lane's
timing views without wire delay (DR-22). This run builds the lane again and
the chip from placement, with three changes to the clock trees and one to the
views (flow at commit 8d83496 for the lane and 573ff94 for the chip). The
lane ran at 8 threads and the chip at 12.

Lane
----

The lane's tree builder balances the gated and ungated registers with delay
buffers (CTS-0033, 17 of them), and it had left the ungated registers, which
hold every port, 0.1 to 0.2 ns after the gated ones. ``flow/lane/cts.tcl``
now removes each tree buffer that is the only load of another within 20 um,
and takes delay buffers off the head of each chain while its sinks are over
half a buffer later than the gated registers::

    back-to-back clock buffers: 4 removed
    ungated registers: 0.219 ns after the gated registers, delay buffer 0.112 ns
    ungated registers: 0.122 ns after the gated registers, delay buffer 0.111 ns
    ungated registers: 0.024 ns after the gated registers, delay buffer 0.111 ns
    ungated registers: 2 delay buffers removed

The timing views are written from the routed SPEF, scaled per corner as
sign-off scales it (``flow/spef.tcl``), where an extraction in the same
session had never reached the timer (DR-22). The clock tree paths at the slow
corner went from 1.159 and 1.505 ns to 1.284 and 1.550 ns.

``signoff run signoff/lw_lane.toml -j 3 --record``: SIGNOFF OPEN, 27 passed,
open only ``mutants`` (25 of 30, the same five survivors).

==================  ===========  ===========
Figure              chip-6       chip-10
==================  ===========  ===========
setup (slow)        +0.235 ns    +0.203 ns
hold (fast)         +0.047 ns    +0.068 ns
cell area           152,696      151,633
==================  ===========  ===========

Chip
----

Placement, the clock tree and the routes were built again on the new views.
Two changes to the chip's tree:

* The bank and descriptor clock gates get their ``buf_16`` in the clock tree
  stage (``clock gate inputs: 5 buffered``), where the first change round had
  added them before. The routed tree then already holds them when the lanes
  are aligned to it. The cost showed at once: the bank registers came 0.30 ns
  after the hub's at the tree stage (0.10 ns in chip-9), because the tree
  builder balanced before the buffers went in.
* The first change round aligns the lanes' clocks to the chip from a flat
  measurement (``flow/top/clock_alignment.tcl``). It runs the clock-skew
  script's own sta session on the routed chip with both netlists, then trims
  every clock leaf that holds a chip register more than 0.35 ns ahead of the
  latest one across the same lane's ports, and delays each lane's clock pin
  to the position that gives its group the smallest deviation from its mean.

Global route had no overflow (setup +0.063 ns, hold +0.015 ns at the fast
corner after repair). The detailed route took 7,570 s at 12 threads, in the
first pass and three antenna passes (129, 9 and 1 nets), and ended with 0
markers and no antenna violation.

The route stage's own summary is timed after an extraction in the same
session and shows the same fault as DR-22 (clock latencies of 0.85 and 1.9 ns
against 2.0 and 3.4 ns at global route). Its figures are not used.

First change round
------------------

The flat measurement on the routed chip, before any change
(``logs/7_1_eco_setup.log``)::

    clock alignment, before: lane0 lane 3.196 ns (3.145 to 3.245), chip 3.050 ns (2.762 to 3.508), best lane shift +0.26 ns, deviation 0.378 ns
    clock alignment, before: lane1 lane 3.166 ns (3.116 to 3.215), chip 3.050 ns (2.737 to 3.508), best lane shift +0.25 ns, deviation 0.386 ns
    clock alignment, before: lane2 lane 3.052 ns (3.002 to 3.099), chip 3.051 ns (2.762 to 3.508), best lane shift +0.41 ns, deviation 0.378 ns

The lane's trims worked: each lane's port registers lie within 0.05 ns of
their mean, where chip-9 spread them over 0.2 ns. The lanes are now early,
not late, and the miss lies on the chip's side (DR-23). Its registers across
the ports span 0.75 ns, and two of bank 1's, at 3.508 ns, stand 0.1 ns after
the rest of the banks. With the chip side left as it was, the best lane
delay still leaves 0.38 ns.

Two earlier tries of the round were stopped after their alignment step,
because the session's own figures already showed a miss. The first trimmed
at most 64 leaves, 0.45 ns from the latest, and counted a lane stage as the
delay from the new buffer's input to the pin. A lane clock pin loads its net
with 0.089 pF against 0.008 pF for a ``buf_8``, so the net above speeds up
when the buffer goes in, and that count took 0.24 to 0.42 ns for what was
less. A stage is now counted as the change of each lane pin's arrival. The
second try trimmed all 210 leaves at 0.45 ns and left 0.309 ns, because most
of the chip's registers sit early and hold the group's mean down. The third
uses a 0.35 ns window::

    clock alignment: 655 buffers on 297 leaves with early chip registers
    clock alignment: 0 buffers at the register tree root, 0.000 ns of 0.000 ns
    clock alignment: lane0 clock pin +0.247 ns
    clock alignment: lane1 clock pin +0.289 ns
    clock alignment: lane2 clock pin +0.417 ns
    clock alignment, after: lane0 lane 3.442 ns (3.392 to 3.491), chip 3.218 ns (3.158 to 3.508), best lane shift +0.01 ns, deviation 0.243 ns

These are the session's estimates for the new nets. The round's detailed
route, with the 655 leaf buffers and the rest of its repair, was still
converging (15 markers after 23 passes) when this record was written, and
the later rounds, the electrical round, the GDS and every own check and
sign-off of the chip had not run. The chip's figures in the README remain
those of run chip-9, built by the flow at commit e54df3b.
