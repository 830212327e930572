ci-1: clean checkout through the CI steps
=========================================

``.ci/run`` ran in a fresh clone at commit d8ec422 with an empty ``HOME``,
and rebuilt everything it needs from committed files: the lane through
routing and its views, the chip's synthesis and placement with scan. It took
22 minutes and ended::

    ci: 8 passed, 0 failed

Its databases repeat the earlier runs' results from the committed scripts,
and the chip now carries the reset change to the descriptor clock gate.

=======================  ==================  =====================
Figure                   Earlier run         ci-1
=======================  ==================  =====================
lane final setup, slow   +0.295 ns (lane-1)  +0.295 ns
lane final hold, fast    +0.025 ns (lane-1)  +0.025 ns
chip synthesis cells     37,676 (trial-1)    37,665
chip placed setup        +0.060 ns (trial-2) +0.144 ns
chip placed utilization  54.5% flat          54.0% flat
=======================  ==================  =====================

The chip's function check passed the mutant bar (26 of 30 over all modules),
the lane's stood open at 24 of 30 as listed, and both early checks and the
floorplan check passed, with chains of 1,350 and 1,351 flip-flops.

A second clean run at commit 7ee55f7, with the lane's scan shift simulation added
as a step, ended ``ci: 9 passed, 0 failed`` in 21 minutes.

A third clean run at commit 293ba41, with coverage at both levels and the
lane's own bench among the mutant runs, ended ``ci: 9 passed, 0 failed`` in
25 minutes, on a machine that was also running the chip's sign-off. The chip
placed with the same figures as chip-3 (setup -0.233 ns, 54.0% flat), and
both levels passed coverage and the mutant bars (lane 26 of 30 with its own
bench, 24 of 30 by the chip bench alone, which is what binds at a release).

A fourth clean run at commit 7de5cbb, after the ``LANES`` change and the chip
flow of chip-4, ended ``ci: 9 passed, 0 failed`` in 17 minutes, beside the
chip's full sign-off. Both levels passed the function checks on the new RTL,
and the chip placed with the lanes leading chains 0 to 3.
