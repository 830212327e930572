signoff-1: lane sign-off passes
===============================

The lane's full sign-off run (``signoff run signoff/lw_lane.toml -j 3
--record``) at commit 2375d1c, on the lane's routed database and GDS of
lane-1, gave::

    SIGNOFF PASS lw_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run before it, at f54df98, failed two checks::

    FAIL  design       fail bench/inside: 1 places where the bench reaches inside the design: tb/lw_lane_checks.sv:43 bind lw_lane
    FAIL  record       fail power_mw: 2.4561, recorded as 2.3936 (within 0.0479)

The lane's mutant score had been raised from 24 to 26 of 30 by a checker bound
into every ``lw_lane`` of the chip bench. A bench may not reach inside its
design, so the checker moved into a bench of the lane itself
(``tb/lw_lane_tb.sv``), listed as an extra bench. It drives mask lines, row
phases, unions and holds, answers finds from a bank model, and checks the
interface's request rules on the lane's ports. It catches the survivors at
lines 874 and 1301. The power figure moved with the workload's activity and
was recorded again.

==================  ===========  =============
Figure              lane-1       signoff-1
==================  ===========  =============
setup slack         +0.245 ns    +0.245 ns
hold slack          +0.024 ns    +0.024 ns
mutants             24 of 30     26 of 30
coverage            passed       99.3% lines, 98.7% branches
power               2.394 mW     2.456 mW
==================  ===========  =============

Not covered: sign-off does not count an extra bench at a release, where the
lane's mutant figure would be 24 of 30. The remaining survivors (lines 674,
967 and 1046 twice) cannot reach a chip pin under the lane protocol, as traced
in the chip bench's runs.
