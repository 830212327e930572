# Ludwigite-OSU

Ludwigite-OSU is a touching-object separation processor for line-scan bulk
sorters. It takes the binary foreground mask of each 3,072-pixel camera line,
labels the connected objects in a single pass with four lanes of 768 columns,
and sends a descriptor for each finished object, with the split lines that cut
touching grains and nuts apart at their necks, to the ejector controller. It
is built in IHP SG13G2 with a 115 MHz core, twelve SRAM macros, a 60-pad ring
and four hardened lane partitions.

<img src="doc/images/ludwigite_place.png" width="320" alt="placed chip">

The design is **not signed off**. The lane is routed to a GDS and its full
sign-off run is OPEN with every check passing but the mutant bar. The chip has
reached placement with scan, and its clock tree, routing, GDS and sign-off are
still to come.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.70 ns, slow corner with 5% OCV | placed with scan: lane WNS +0.049 ns, chip WNS +0.060 ns | trial-1, 3d7bdef; trial-2, 456a2b9 |
| Line time | at most 864 cycles a line on sorter images | 248 cycles (bench workload, which includes a comb that loads one bank) | signoff bench, see runs/signoff.csv |
| Bank latency | at most 6 cycles, farthest bank included | 4 cycles for every requester and bank (RTL) | make latency, 7827242 |
| Utilization | 50% | 50.5% at the floorplan and 54.5% placed, counted flat | trial-2, 456a2b9 |
| Cells | about 31,000 | 60,092 at synthesis (lanes 4 x 5,604, top 37,676) | trial-1, 3d7bdef |
| Setup, hold at slow and fast, extracted | no negative slack | lane: setup +0.245 ns, hold +0.024 ns; chip not routed | lane-1, 2102842 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.02% per rail; chip not run | lane-1, 9379c82 |
| DRC, LVS | clean | lane clean (kit deck, no waiver); chip not run | lane-1, 2102842 |
| Seal ring, fill | on the chip GDS | not run | |
| Lane sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, mutants 24 of 30 | lane-1, 2102842 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, ``lw_pkg.sv`` for shared constants |
| tb/ | chip testbench, bank-latency bench, monitor model |
| model/ | Python reference model and Murphi models of the label protocol |
| tests/ | case generator (``gen_cases.py``) and the cases it writes |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys synthesis, scan, and OpenROAD stage scripts for the lane and the chip |
| views/ | hand-written views of the process monitor |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, pad list |
| runs/ | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, Debian's `rumur` for `make model`, and the IHP
SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, the lane flow to global placement, early checks and the floorplan check |
| `make bench` | every bench run under Verilator |
| `make latency` | the bank-latency simulation |
| `make model` | the Murphi models (outside CI, about 4 minutes) |
| `make fourstate` | four-state reset simulation in Icarus |
| `make scanshift` | scan shift through the lane's chain on its final netlist |
| `make lane-place lane-abstract` | the lane through placement and its views |
| `make top-synth top-place` | the chip through placement |
| `make pictures` | layout pictures of both levels |
| `make signoff` | every level from a clean checkout through sign-off |

`build/` is created by the flow. Results of a long run can be kept elsewhere
by making `build` a link before the first run.

## Open items

Open items stand in `signoff/pending` with their figures. The main ones:

- The chip is twice the planned cell count. `LANES` is 4, and three lanes are
  not implemented yet.
- The lane takes about 12 cycles for a run that continues an object, against
  the 6 of the plan. The bench workload takes 248 cycles a line.
- Mutants: the chip passes (26 of 30 over all modules). The lane level catches
  24 of 30 (at least 26 needed), and its six survivors change no port in any
  run traced side by side.
- The chip's detailed route stopped at 25,985 markers on Metal2 over the
  densely placed cross (run chip-1). The chip has no GDS, seal ring, fill or
  sign-off run yet, and must be synthesized again after the reset change to
  the descriptor clock gate.
- Of the project's own checks, the four-state reset simulation
  (`make fourstate`), the lane's scan shift simulation on its final netlist
  (`make scanshift`), the bank-latency simulation on the RTL and the floorplan
  check run, each with a bad input that it is seen to reject. The chip's scan
  shift simulation, flat timing across the levels and the netlist run of the
  latency bench are still to be written.
- Weaknesses found and not fixed: descriptor bursts after a dropped line
  overflow the 8-entry queue (DR-18), and a whole-strip run misses one top
  point across two seams (DR-19).
