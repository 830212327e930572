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
SIGNOFF PASS (runs signoff-1 and chip-4). The chip is routed, filled and
sealed, and its full sign-off run (chip-4) ends in SIGNOFF FAIL: one setup
path, three electrical pins, four clock pins, the Metal2 density of six
windows and the pad rule Pad.fR stay open. The levels check failed only
because that run was started before the lane's own run had finished, and
passes on its own with the lane's finished run in place. Each miss
stands in `signoff/pending` with its figure. The RTL is frozen at commit
a57689b, and the later `LANES` change keeps the four-lane logic equal.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 8.70 ns at slow with 5% OCV, extracted | lane +0.245 ns; chip -0.304 ns on one path (core reset through placement buffers to bank 2's clock gate enable), every other path met | signoff-1, 5751d58; chip-4, 8d658d5 |
| Hold | no negative slack at slow and fast | lane +0.024 ns; chip met in every mode and corner | signoff-1; chip-4 |
| Flat timing across the levels | no negative slack | func slow -1.488 ns (123 endpoints, cam_data into the lanes' first scan flip-flops), every other mode and corner met | chip-4, `make flat-timing` |
| Line time | at most 864 cycles a line on sorter images | 248 cycles (bench workload) | signoff-1, runs/signoff.csv |
| Bank latency | at most 6 cycles, farthest bank included | 4 cycles for every pair on the RTL, and for every lane and bank on the chip's final netlist | `make latency`, `make latency-chip`, chip-4 |
| Utilization | 50% | 54.0% placed, counted flat with the lanes' cells | chip-4, `make check-floorplan` |
| Cells | about 31,000 | 60,092 at synthesis with four lanes (lanes 4 x 5,604, top 37,676); 57,778 with three | trial-1, 3d7bdef; lanes-3, 9f5c342 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.02%; chip VDD 0.87%, VSS 0.28% | signoff-1; chip-4 |
| DRC, LVS | clean | lane clean (kit deck, no waiver); chip LVS clean (21 of 21), DRC open on six Metal2 density windows (23.6 to 25.0% against 25%) and 847 Pad.fR markers at the bond pads | signoff-1; chip-4 |
| Seal ring, fill | on the chip GDS | seal ring from the kit's cell, own tiled fill | chip-4 |
| Scan | eight chains, balanced within 10% | 1,351 and 1,350 flip-flops, bit for bit on the final netlists | chip-4, `make scanshift-chip` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | chip-4 (lane run), 8d658d5 |
| Chip sign-off | SIGNOFF PASS | SIGNOFF FAIL (levels), with setup, electrical, clocks and DRC open, see `signoff/pending` | chip-4, 8d658d5 |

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
| `make bench` | every chip bench run under Verilator (`LANES=4` for the four-lane variant) |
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
from a report, a review or a failing test. Commit 9f5c342 made `LANES` a
working parameter, as the specification asks. Its four-lane logic was proven
equal to the frozen RTL in Yosys (run lanes-3), and the chip databases of
chip-4 were built from the frozen RTL.

## Open items

Open items stand in `signoff/pending` with their figures. The main ones:

- Chip setup. One path from the core reset synchronizer through a string of
  `buf_1` from placement to bank 2's clock gate enable misses by 0.30 ns at
  the slow corner. Flat timing, which times the lanes from their own gates,
  misses by 1.49 ns from `cam_data` into each lane's first scan flip-flop,
  because the lane's own flow put hold delay cells on its `scan_in` path that
  the lane's timing view does not show.
- Chip electrical limits. Two SRAM address pins of bank 3 and one buffer stay
  over their limits, and four clock pins of banks 1 and 3 exceed 150 ps of
  slew at the typical corner. Bank 3's logic stands up to 600 um from its
  SRAM pins, because the strip between the west bank column and the lanes is
  about 110 um wide.
- Chip DRC. Six Metal2 800 um windows over the lanes and the hub stay just
  under 25% (23.6 to 25.0%) after the fill was made denser. Sign-off counts
  the pad rule Pad.fR where the kit's bond pad meets the pad cells, although
  its notes say that it does not, and the cause was not found.
- Sign-off levels. The chip's run in chip-4 was started while the lane's own
  run was still writing its report, so it found no lane run. With the lane's
  run finished, `signoff run signoff/ludwigite.toml --only levels` passes.
  `make signoff` runs the two in order.
- Clock skew across the levels. The lanes' port registers are clocked up to
  0.61 ns from the mean of their group (`make clock-skew`).
- The chip is twice the planned cell count. Three lanes are implemented in
  the RTL and pass the bench, and would give 57,778 cells against 60,092, but
  the chip is built with four lanes: the outline, floorplan, chains and the
  routed chip assume them.
- The lane's mutant bar is met with its own bench, which sign-off does not
  count at a release, where the figure is 24 of 30.
- The lane takes about 12 cycles for a run that continues an object, against
  the 6 of the plan. The bench workload takes 248 cycles a line.
- Weaknesses found and not fixed: descriptor bursts after a dropped line
  overflow the 8-entry queue (DR-18), and a whole-strip run misses one top
  point across two seams (DR-19).
- The process monitor has no layout. The chip's GDS carries an empty cell in
  its place, kept free of fill below TopMetal1.
