chip-11: bank clock gates fed from higher in the tree
=====================================================

The machine was new, so both levels were built again from an empty build
folder. The lane came out as in run chip-10, to the picosecond in its views
(slow clock tree paths 1.28398 and 1.54981 ns), and its full sign-off
(``signoff run signoff/lw_lane.toml -j 3 --record``) gave the same SIGNOFF
OPEN, 27 passed, open only ``mutants`` (25 of 30), setup +0.203 ns, hold
+0.068 ns. A first sign-off run had found no lane GDS (``make lane-abstract``
does not build it) and failed ``drc`` and ``lvs`` on the missing file, so
``make lane-final`` was run and the sign-off again. The chip was built from
placement at 12 threads with the flow of commit 7c1e983 up to the route,
and e573dc5 for the change rounds.

Placement
---------

Placement's fanout repair strings ``buf_1`` cells along nets of eight loads
and more. With the lanes' rebuilt views the placed chip missed setup by
0.487 ns at the slow corner, beyond the 5% of the period that placement is
held to, on a path from bank 2's ``out_valid`` through six of them::

    8    0.17    0.88    0.89    0.89 v u_core/u_bank2/out_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ...
    7    0.21    1.33    1.13    5.48 ^ u_core/u_bank2/place19876/X (sg13g2_buf_1)
                                 -0.49   slack (VIOLATED)

``flow/top/place.tcl`` now repairs setup after the fanout repair, with
0.1 ns of margin. Placed setup went from -0.487 to +0.165 ns for 11 um2 of
cell area.

Clock tree
----------

The tree builder takes the bank clock gates for sinks beside the lanes'
clock pins, three buffers below the pad, while the ungated registers hang
under a register tree of their own. Behind the gate, its ``buf_16`` and the
gated tree, every bank's registers across the lanes' ports came 0.21 to
0.32 ns after the ungated ones (tree stage, placement estimates). Once
routed in chip-10, that put bank 1 at the top of a 0.75 ns spread (DR-23).

``flow/top/cts.tcl`` now feeds each bank gate's buffer from one or two
levels further up the tree with a new ``buf_8`` placed where the skipped
tree buffer stands, and keeps the level that brings the bank's registers
nearest the ungated ones::

    clock gate taps: u_core/u_bank0/clock_gate/gate from level 1, registers +0.005 ns from the ungated
    clock gate taps: u_core/u_bank1/clock_gate/gate from level 2, registers -0.106 ns from the ungated
    clock gate taps: u_core/u_bank2/clock_gate/gate from level 1, registers +0.048 ns from the ungated
    clock gate taps: u_core/u_bank3/clock_gate/gate from level 2, registers -0.081 ns from the ungated

A first try connected the gate buffers to the upper nets directly. The
long wires then loaded the trunk, the ungated registers came 0.36 ns later
and the lanes' clock pins with them, so that try was dropped after its tree
stage. The tree stage now also reports the chip's registers across each
lane's ports (``reports/5_cts_summary.txt``)::

    u_lane0 chip side       3.239 ns slow (2.940 to 3.580, 1945 registers), lane port registers 3.388 ns

Global route had no overflow, with setup +0.066 ns and hold +0.050 ns at the
fast corner after repair. The detailed route took 7,254 s, in a first pass
to 0 markers and antenna passes of 141 and 3 nets, and ended with 0 markers
and no antenna violation.

First change round
------------------

Timed flat on the routed chip, the chip's registers across the lanes' ports
now span 0.47 ns, where chip-10 had 0.75 ns, but the taps of banks 1 and 3
came out 0.19 ns early, and lanes 0 and 1 stand 0.27 ns after the chip's
mean::

    clock alignment, before: lane0 lane 3.162 ns (3.112 to 3.211), chip 2.890 ns (2.576 to 3.050), best lane shift -0.53 ns, deviation 0.264 ns

The first try of the round put five ``buf_16`` at the register tree root to
bring the chip to the lanes. Its own log showed the fault at once: the
bank gates no longer hang under that root, so the banks would have stayed
0.5 ns ahead of the rest, and the round was stopped before its detailed
route ended. ``flow/top/clock_alignment.tcl`` now moves each bank with
stages ahead of its gate's buffer, first to the rest of the chip and then
with every stage at the root, and takes the widest leaf trim window whose
predicted deviation stays within 0.25 ns. Here no leaf needed a trim::

    clock alignment: u_core/u_bank1/clock_gate/gate registers -0.185 ns from the rest, 2 buffers, +0.190 ns
    clock alignment: u_core/u_bank3/clock_gate/gate registers -0.188 ns from the rest, 1 buffers, +0.143 ns
    clock alignment: window 0.60 ns, 0 leaves, predicted deviation 0.240 ns
    clock alignment: 1 buffers at the register tree root, 0.116 ns of 0.120 ns
    clock alignment: lane2 clock pin +0.208 ns
    clock alignment, after: lane0 lane 3.162 ns (3.112 to 3.211), chip 3.046 ns (2.818 to 3.296), best lane shift -0.06 ns, deviation 0.240 ns

These are the session's estimates. The round's repair then made 216
changes in all (55 buffers and 74 resized cells for slew and capacitance,
24 upsized for setup from -0.918 ns, 32 hold buffers), and removed 399
wires for its detailed route.

That route did not converge as the rounds of chip-8 and chip-9 did. It went
from 7,488 markers to 17 in 20 passes and then stayed between 10 and 17
markers, with each pass taking longer (3 minutes at pass 40). Run chip-10's
first round had stalled the same way at 11 markers, with 655 alignment
buffers where this round has 10, so the stall does not come from their
count. The markers' report is written only when the route ends, and the
cause had not been read when this record was written.

Not yet run on chip-11: the later change rounds, the electrical round, the
GDS, the own flat checks (``make flat-timing``, ``make clock-skew``) and
the chip's sign-off. The README's chip figures stay those of run chip-9.

Picture of the routed chip before the change rounds
(``scripts/layout_image.tcl`` on ``6_route.odb``):
``runs/images/ludwigite_routed_11.png``.
