# Ludwigite-OSU

Ludwigite-OSU is a touching-object separation processor for line-scan bulk
sorters. It takes the binary foreground mask of each 3,072-pixel camera line,
labels the connected objects in a single pass with four lanes of 768 columns,
and sends a descriptor for each finished object, with the split lines that cut
touching grains and nuts apart at their necks, to the ejector controller. It
is built in IHP SG13G2 with a 115 MHz core, twelve SRAM macros, a 60-pad ring
and four hardened lane partitions.

<img src="doc/images/ludwigite_final.png" width="320" alt="routed chip">

The design is **not signed off**. The lane signs off: its full run gives
SIGNOFF PASS (run signoff-1). The chip is routed, filled and sealed, and its
full sign-off run fails on electrical limits, one group of setup paths, clock
pin slew, the equivalence of two lanes' scan inputs, and DRC markers at the
bond pads and inside the lanes (run chip-3). Each miss
stands in `signoff/pending` with its figure. The RTL is frozen at commit
a57689b.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 8.70 ns at slow with 5% OCV, extracted | lane +0.245 ns; chip -1.633 ns on 11 scan-head paths from cam_data, all other paths met | signoff-1, 5751d58; chip-3, f30f3f2 |
| Hold | no negative slack at slow and fast | lane +0.024 ns; chip met in every mode and corner | signoff-1; chip-3 |
| Flat timing across the levels | no negative slack | func slow -1.689 ns (152 endpoints), every other mode and corner met | chip-3, `make flat-timing` |
| Line time | at most 864 cycles a line on sorter images | 248 cycles (bench workload) | signoff-1, runs/signoff.csv |
| Bank latency | at most 6 cycles, farthest bank included | 4 cycles for every pair on the RTL, and for every lane and bank on the chip's final netlist | `make latency`, `make latency-chip`, chip-3 |
| Utilization | 50% | 54.0% placed, counted flat with the lanes' cells | chip-3 |
| Cells | about 31,000 | 60,092 at synthesis (lanes 4 x 5,604, top 37,676) | trial-1, 3d7bdef |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.02%; chip VDD 1.07%, VSS 0.34% | signoff-1; chip-3 |
| DRC, LVS | clean | lane clean (kit deck, no waiver); chip LVS clean (21 of 21), DRC 847 pad-rule and 649 minimum-area markers | signoff-1; chip-3 |
| Seal ring, fill | on the chip GDS | seal ring from the kit's cell, own tiled fill | chip-3 |
| Scan | eight chains, balanced within 10% | 1,351 and 1,350 flip-flops, bit for bit on the final netlists | chip-3, `make scanshift-chip` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-1, 5751d58 |
| Chip sign-off | SIGNOFF PASS | SIGNOFF FAIL, see `signoff/pending` | chip-3, f30f3f2 |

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
| `make ci` | the test command: function checks with mutants and coverage, the lane flow to global placement, early checks and the floorplan check |
| `make bench` | every chip bench run under Verilator |
| `make lane-bench` | the lane's own bench |
| `make latency` | the bank-latency simulation on the RTL |
| `make latency-chip` | the bank-latency simulation on the chip's final netlist |
| `make model` | the Murphi models (outside CI, about 4 minutes) |
| `make fourstate` | four-state reset simulation in Icarus |
| `make scanshift`, `make scanshift-chip` | scan shift through every chain of the lane's and the chip's final netlists |
| `make flat-timing`, `make clock-skew` | the chip's final netlist with the lanes' netlists and parasitics in one session per mode and corner |
| `make lane-abstract` | the lane to GDS and its timing views, one corner a session |
| `make top-eco top-gds top-pads` | the chip to its routed database, the change rounds, the GDS with seal ring and fill, and the pad list |
| `make pictures` | layout pictures of both levels |
| `make signoff` | every level from a clean checkout through sign-off and the own checks |

Each own check has a target ending in `-bad` that feeds it a bad input and
passes only when the check rejects it.

`build/` is created by the flow. Results of a long run can be kept elsewhere
by making `build` a link before the first run.

## RTL freeze

The RTL is frozen at commit a57689b, after the scan shift simulation of the
chip showed that the reset synchronizers needed a test-mode reset. The core is
2,298.24 um square and the die 3,000 um square, from 50% utilization at the
floorplan counted flat (standard cells of the top and the lanes, the SRAMs and
the monitor, over the core area). After freeze an RTL change needs a reason
from a report, a review or a failing test.

## Open items

Open items stand in `signoff/pending` with their figures. The main ones:

- Chip timing. Eleven paths from `cam_data` to the first flip-flop of a scan
  chain miss the camera crossing bound by up to 1.63 ns at the slow corner,
  because the shift-mode hold repair put delay cells on them. Flat timing,
  which times the lanes from their own gates, shows the same group at
  -1.689 ns.
- Chip electrical limits. Long nets from the hub to the lanes' inputs and to
  bank 3 exceed the slew and capacitance limits (111 pins at the slow corner),
  and two clock pins in bank 3 exceed 150 ps of slew at the typical corner.
  Placement left strings of `buf_1` on these nets that the change round could
  not rebuild.
- Chip equivalence. The eastern lanes' `scan_in` pins are stitched after top
  flip-flops, so they differ from the synthesized netlist, where they take
  `cam_data[1]` and `cam_data[3]`.
- Chip DRC. The kit's recommended pad rules (Pad.fR) mark where the bond pad
  cells meet the pad cells, and minimum-area rules mark short wires inside the
  lanes' cells that the lane's own DRC run does not show. The cause of the
  second is not found yet.
- Clock skew across the levels. The lanes' port registers are clocked up to
  0.59 ns after the mean of the registers they talk to (`make clock-skew`).
- The chip is twice the planned cell count. `LANES` is 4, and three lanes are
  not implemented.
- The lane's mutant bar is met with its own bench, which sign-off does not
  count at a release, where the figure is 24 of 30.
- The lane takes about 12 cycles for a run that continues an object, against
  the 6 of the plan. The bench workload takes 248 cycles a line.
- Weaknesses found and not fixed: descriptor bursts after a dropped line
  overflow the 8-entry queue (DR-18), and a whole-strip run misses one top
  point across two seams (DR-19).
- The process monitor has no layout. The chip's GDS carries an empty cell in
  its place, kept free of fill below TopMetal1.
