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
e573dc5 for the first tries of the first change round, and d868d91 for its
last try.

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
first round had stalled the same way at 11 markers.

Stalled route
-------------

The round was run again with the router's markers written every five
passes (``-drc_report_iter_step 5``). The router is deterministic at 12
threads, and the second run gave the first one's marker counts::

    pass      0     5    10    15    20    21 to 27
    markers   7488  531  125   38    15    12

From pass 5 on, every marker lay in one 80 um square at the south-west
corner of lane 1 (x 1617 to 1698 um, y 1589 to 1694 um), where the hub's
routes turn into the arms of bank 0 and bank 1 and the rows end against the
lane. A TopMetal1 stripe of VDD crosses that corner at x 1668 to 1674 um,
with a via stack from Metal1 to Metal5 on every VDD rail. Eleven of the 15
markers at pass 20 were signal wires forced across those stacks::

    violation type: Short
        srcs: net:VDD net:u_core/u_xbar/net17868
        bbox = (1671.2600, 1670.6150) - (1671.4600, 1670.9050) on Layer Metal2
    violation type: Short
        srcs: net:VDD net:clkgate_tap_1_net
        bbox = (1668.8600, 1678.1750) - (1669.0600, 1678.4650) on Layer Metal4

A replay of the round up to its legalization listed its 216 changes. In
that square they were 12 gates that the round's repair had upsized (11
``nand2_1`` of the crossbar to ``nand2_2`` and one ``nor4_1``), one of
them beside the stack at the end of its row.

A first fix stopped the route after 20 passes and removed the wires of
every net on a cell within 10 um of a marker (359 nets) to route the corner
again. That second route went from 2,915 markers to 171 in 10 passes, worse
than the first, so it was stopped and the change dropped.

``flow/top/eco.tcl`` now gives every cell within 80 um of a lane's corner
that faces the core centre back its size after each round's repair (a
``dont_touch`` on those cells made the resizer stop with RSZ-3006, since it
refuses to buffer a net with such a load). ``flow/top/eco_routes.tcl`` stops
a detailed route after 25 passes and writes its markers every five. With the
12 corner gates given back, the round's other 204 changes were those of the
first try, and 361 wires were removed. The route went::

    pass                       0     5    10 to 25
    markers                    5523  5    1
    after 12 antenna diodes    586   7    5 (pass 25)
    after 3 antenna diodes     33    5    5 (pass 25), no antenna violation left

The five markers left are Metal3 shorts with the same via stack, at
y 1678.22 um, on three nets (``u_core/u_xbar/_1964_``, ``_1965_`` and
``u_core/u_seam/resp_count[1]``). The round took 4,971 s. Its own timing at
the slow corner, with the lane pins corrected from flat timing::

    func slow setup         -0.954 ns before, -0.508 ns after
    func slow hold          -0.166 ns before, 0.105 ns after
    slew violations         16

The corner is tight in any round. At each VDD rail the stripe's via stacks
block every Metal2 and Metal4 track from x 1668 to 1674 um, and the rows
end 1.5 um east of the stacks, 5 um short of the lane. The full route of
the chip cleared it with every net free, but a round's route, with most
wires fixed, has not.

Clock skew after the first round
--------------------------------

``make clock-skew`` was run on the first round's routed netlist and SPEF
(``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to them, the lane as
built). The lanes' port registers now stand within the limit at every
corner and in both modes, at the slow corner by a margin of 0 to 4 ps::

    mode   corner           group  clock     lane pins  lane/pad  top   mean ns  top mean ns  worst ns  limit ns  result
    func   slow_1p08V_125C  lane0  clk_core  177        256       1048  3.152    3.041        -0.297    0.300     held
    func   slow_1p08V_125C  lane1  clk_core  177        256       1048  3.150    3.041        -0.296    0.300     held
    func   slow_1p08V_125C  lane2  clk_core  177        256       1048  3.166    3.041        -0.300    0.300     held

The round's own estimate had been 0.240 ns. The check still fails on three other
items, which the first round's netlist shows and the later rounds were
not run to address::

    fail func typ_1p20V_25C: clk_core slew 214 ps at u_core/u_bank1/edge_steps[19]$_DFF_PN0_/CLK, 1 clock pins over 150 ps
    fail func typ_1p20V_25C: desc_clk_div slew 158 ps at u_core/u_desc_reset/stage[0]$_DFF_PN0_/CLK, 2 clock pins over 150 ps
    fail shift slow_1p08V_125C: pad clk_core port registers, 4 more than their limit from the mean 2.477 ns, worst +0.941 ns at u_core/u_desc_reset/stage[1]$_DFF_PN0_/CLK
    SKEW FAIL

In shift every domain runs on ``clk_core``, and the pad group holds both
the SPI registers, clocked at 2.18 ns at the slow corner, and the descriptor
port's registers behind the divided clock's gate, at 3.25 to 3.42 ns. Whether
the first round's root stage (+0.116 ns) moved the one and not the other
was not traced, and chip-9's figure for this item was not measured again.

The second round (func, fast corner, hold) added 82 cells, took 2,416 s
and repaired hold from -0.016 to +0.007 ns. Its route left 4 markers, again
Metal3 shorts on the same via stack (``_1964_`` and ``resp_count[1]``)::

    func fast hold          -0.016 ns before, 0.007 ns after
    slew violations         14

Not run on chip-11: the third and fourth change rounds to their end (the
third was started and had not ended when this was recorded), the electrical
round, the GDS, ``make flat-timing`` and the chip's sign-off. The README's
chip figures stay those of run chip-9.

Picture of the routed chip before the change rounds
(``scripts/layout_image.tcl`` on ``6_route.odb``):
``runs/images/ludwigite_routed_11.png``.
