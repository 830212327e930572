trial-1: first synthesis and placement of both levels
=====================================================

The first full RTL was synthesized at both levels and placed on the planned
floorplan at 8.70 ns. The lane ran first, and the chip placed the four lanes
from the lane's abstract views. Commands: ``make lane-place lane-abstract
top-synth top-floorplan top-pdn top-place THREADS=8`` and ``make pictures``.

Cell counts
-----------

At the first synthesis (``build/*/reports/synth_cells.txt``):

=========  ===============  ==========================  ==========  ==========
Level      Standard cells   Without buffers and ties    Flip-flops  Plan
=========  ===============  ==========================  ==========  ==========
lw_lane    5,604            5,600                       995         3,600
ludwigite  37,676           37,649                      6,824       16,500
Chip       60,092           60,049                      10,804      31,000
=========  ===============  ==========================  ==========  ==========

The chip is about twice the planned size, and most of the excess is in the
top's storage. IHP has no flip-flop with an enable, so every held bit costs a
flip-flop and a multiplexer, and 55.7% of the top's cell area is sequential.
The largest units are lw_seam (7,971 cells), lw_curve (5,574), lw_xbar (3,721)
and each bank (about 2,950). Both levels are inside the sign-off size ceilings
(7,200 and 33,000 times 1.5).

``LANES`` stays at 4. Three lanes would remove one lane (5,600 cells) and give
an estimated 56,000 in all, which is nearer the plan, but the three-lane line
buffer map and seams are not implemented in the RTL yet. The excess is in the
top, and synthesis clock gating of the held registers is the next step to
reduce it.

Lane
----

The lane is 595.20 um square. The outline was derived from 88,535 um2 of cells
at synthesis plus the 79,720 um2 line buffer at 50% of the core, and grew from
the planned 580 um because the placed utilization reached 60.2% at that size.

::

    worst setup slack   0.049 ns
    total setup slack   0.000 ns
    worst hold slack    -0.418 ns
    slew violations     0
    utilization         56.7 %

The first placement missed by 0.883 ns on ``cand_index`` and ``phase_state``,
whose fanout fed deep cones. ``repair_timing`` after ``repair_design`` closed
it. Hold is the line buffer's data-in hold at ideal clocks, for the clock tree
stage.

.. image:: images/lw_lane_place_trial.png
   :width: 400

Chip
----

The die is 3,000 um and the core 2,298.24 um square, set by the cell area at
50%. Counted flat as the specification counts it (standard cells of the top
and lanes, the SRAMs and the monitor) the placed utilization is 51.0%, and
63.3% when each lane counts by its outline.

::

    worst setup slack   -0.175 ns
    total setup slack   -0.175 ns
    worst hold slack    -0.492 ns
    slew violations     121
    cap violations      13

The one setup miss was ``spi_miso``: launched at the falling edge of
``spi_sclk``, its bit had 5 ns for the clock, the flip-flop and the pad into
10 pF. The RTL now launches it at the rising edge (commit 3993130).
Thirteen slew violations are output pads into 10 pF, which the pad's own
tables cover. The rest come from a tie cell that drives a constant across the
crossbar, which repair skips.

.. image:: images/ludwigite_place_trial.png
   :width: 500

Bench
-----

``signoff run signoff/ludwigite.toml --only lock,design,bench`` passed all
seven runs, and ``bench_line_cycles`` is 215 against the goal of 864.
``--only mutants`` caught 23 of 30 mutants over all modules (at least 26
needed) and passed the control-logic group.

Not run
-------

Clock tree, routing, scan at the chip level, the full sign-off, IR drop and
the decks.
