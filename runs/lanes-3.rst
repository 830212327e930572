lanes-3: three-lane build of the RTL, and the lane count
========================================================

``LANES`` became a working parameter. The default build has four lanes and
leaves the macro ``LW_LANES`` undefined, and a tool that passes
``-DLW_LANES=3`` gets three lanes of 1,024 columns. From the lane count the
package derives the strip width, the words of a strip line, the line buffer
(``lw_sram_512x32`` or ``lw_sram_1024x32``), the two run-record halves (196 or
432 runs), the requesters of the crossbar and the engine's requester number.
Lane 3 and the 512-word line buffer stay outside any generate block in the
default build, so that the paths that the flow and the databases use
(``u_core/u_lane3``, ``u_buffer``) do not change.

Equivalence with the frozen RTL
-------------------------------

The four-lane elaboration was compared with the RTL of a57689b in Yosys, both
sides synthesized flat to generic gates with the SRAMs, the monitor and the
pads as black boxes, then ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2`` and ``equiv_status -assert``::

    Found 17170 $equiv cells in equiv:
      Of those cells 17170 are proven and 0 are unproven.
      Equivalence successfully proven!

All 10,384 flip-flop names are equal on both sides, and the clock, reset and
enable nets of every flip-flop match. The comparison was seen to fail on a
changed round-robin pointer in ``lw_seam`` (10 unproven cells) and on a
register moved to the ungated clock. The scripts of this comparison were run
outside the repository and are not part of the flow. The chip databases of
chip-4 were built from the RTL before this change, and a rebuild from this
commit synthesizes the equivalent logic again.

Bench
-----

``make bench LANES=3`` builds the chip bench with three lanes and reads the
cases in ``tests/cases/lanes3``, which ``tests/gen_cases.py --lanes 3`` writes
from the reference model.

==========  =========  ==========
Run         LANES=4    LANES=3
==========  =========  ==========
workload    PASS       PASS
shapes      PASS       PASS
dense       PASS       PASS
labels      PASS       PASS
stall       PASS       PASS
resets      PASS       PASS
spi         PASS       PASS
==========  =========  ==========

The workload takes 248 cycles a line with four lanes (limit 864) and 277 with
three (limit 1,120). The directed cases were drawn for four lanes, and
whether each still reaches its hazard with three lanes has not been checked.
``signoff run signoff/ludwigite.toml --only lock,design,bench,mutants,coverage``
passes on the new RTL (mutants and coverage at four lanes), and so does the
lane's full sign-off on the lane database built before the change (chip-4).

Cell counts
-----------

``flow/synth.tcl`` unchanged, run with ``-DLW_LANES=3`` and the 1,024-word
SRAM's Liberty. The chip top read the three-lane lane as a pins-only black
box, so its count is of the top's own cells.

=========  ========  ========  ===================  ===========
Level      LANES     Cells     Without buffers      Flip-flops
                               and ties
=========  ========  ========  ===================  ===========
lw_lane    4         5,604     5,600                995
lw_lane    3         6,861     6,857                1,236
top        4         37,676    37,649               6,824
top        3         37,195    37,168               6,663
chip       4         60,092    60,049               10,804
chip       3         57,778    57,739               10,371
=========  ========  ========  ===================  ===========

Three lanes come nearer the planned 31,000 cells by 2,314 cells (3.9%), since
each lane grows with its wider strip and larger run-record halves, and the
top shrinks by only 481 cells. The chip is built with four lanes. The frozen
outline, floorplan, pad order, scan chains and the routed chip all assume four
lanes, and a three-lane chip would need a new lane outline for the
1,024-word macro (416.64 x 336.46 um), a new floorplan and a new chip run.
This remains open.

Later, commit dc445aa made three lanes the default, as the lane-count rule of
the specification asks, and the chip was built with them in run chip-5. The
four-lane variant stays in the RTL and the bench.
