# Ludwigite-OSU

Ludwigite-OSU is a touching-object separation processor for line-scan bulk
sorters. It takes the binary foreground mask of each 3,072-pixel camera line,
labels the connected objects in a single pass with three lanes of 1,024
columns, and sends a descriptor for each finished object, with the split lines
that cut touching grains and nuts apart at their necks, to the ejector
controller. It is built in IHP SG13G2 with a 115 MHz core, eleven SRAM macros
(eight bank macros and three line buffers), a 60-pad ring and three hardened
lane partitions. The lane count follows the specification's sizing rule: three
lanes come nearer the planned 31,000 cells than four (run lanes-3).

<img src="doc/images/ludwigite_final.png" width="320" alt="routed chip">

The design is **not signed off**. Run chip-17 builds the present RTL, with
the fixes of DR-13, DR-24 and DR-29 to DR-36 (`doc/design_review.rst`), from
synthesis to a sealed, filled GDS with 0 markers after every routing stage
(`runs/chip-17.rst`). The lane gives SIGNOFF OPEN, with only its mutant bar
open: 25 of 30 against 26, counted by the lane's own bench, which is its main
bench and the one a release counts. On the chip's final database sign-off
passes setup and hold in both modes at every corner (`slack`), `electrical`,
IR drop, routing, LVS and the gate-level bench. The chip bench catches 25 of
the 30 mutants drawn for the present RTL against 26, and the chip's `drc`
counts the 847 Pad.fR markers of the kit's bond pads (a `tool:` row). The
run's verdict is SIGNOFF OPEN, with `mutants`, `drc` and `levels` open on
their pending rows and no check failed. Timed flat with the lanes the chip meets setup and
hold, and clock skew misses its budget by up to 0.225 ns at the slow corner.
No release has been made. Each miss stands in `signoff/pending` with its
figure.

## Targets and results

Lane figures are from run chip-14, the lane's flow and full sign-off from an
empty build folder, whose sign-off runs chip-16 and chip-17 repeated with the
same result on the present RTL. Chip figures are from run chip-17 on its
final database unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.70 ns at slow with 5% OCV, extracted | lane +0.269 ns; chip: sign-off `slack` passes in func and shift at every corner, +0.062 ns on the flow's own timing | chip-14 (lane), chip-17 |
| Hold | no negative slack at slow and fast | lane +0.078 ns; chip: sign-off `slack` passes, +0.196 ns at slow on the flow's own timing | chip-14 (lane), chip-17 |
| Flat timing across the levels | no negative slack | func setup +0.062 ns at slow; hold +0.047 ns at fast in func and shift; shift setup +10.638 ns | chip-17, `make flat-timing` |
| Clock skew at port registers | within the lane's budget | clock slew at most 113 ps at typical (limit 150 ps); in func 45 registers of each lane's port group up to +0.525 ns from its mean at slow and 9 up to +0.356 ns at typical (limit 0.300 ns), held at fast; in shift two pad group registers up to +0.956 ns against 0.800 ns at slow | chip-17, `make clock-skew` |
| Line time | at most 864 cycles a line on sorter images (1,120 with three lanes) | 277 cycles (bench workload) | chip-17, sign-off `bench` |
| Bank latency | at most 6 cycles, farthest bank included | 4 cycles for every pair on the RTL and on the final netlist | `make latency`, `make latency-chip`, chip-17 |
| Utilization | 50% | 54.9% placed, counted flat with the lanes' cells (window 45 to 55%) | chip-17, `make check-floorplan` |
| Cells | about 31,000 | 59,332 at synthesis with three lanes (lanes 3 x 6,853, top 38,773) | chip-17 |
| Slew and capacitance | within the Liberty limits | lane and chip within them (`electrical` passes) | chip-14 (lane), chip-17 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane within 1%; chip within 2% (check `ir` passes, VDD 1.67%, VSS 0.57%) | chip-14 (lane), chip-17 |
| DRC, LVS | clean | lane clean (kit deck, no waiver), LVS clean; chip LVS clean (21 of 21); chip `drc` counts the 847 Pad.fR markers (a `tool:` row) and no other marker, with the lane checked as a black box on its own pass | chip-17 (lane again), chip-17 |
| Seal ring, fill | on the chip GDS | seal ring from the kit's cell, own tiled fill | chip-17 |
| Scan | eight chains, balanced within 10% | 1,309 and 1,308 flip-flops, each headed by a camera capture register, bit for bit on the final netlist | chip-17, `make scanshift-chip` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF OPEN (mutants 25 of 30 on the lane's own bench, the figure a release counts) | chip-17 |
| Placed timing | within 5% of the period at the slow corner | lane -0.086 ns; chip +0.151 ns | chip-14 (lane), chip-17, `reports/4_place_summary.txt` |
| Routing of the change rounds | no markers | 0 markers after the route and after every change round | chip-17 |
| Chip sign-off | SIGNOFF PASS | SIGNOFF OPEN; 27 groups pass, among them `slack`, `electrical`, `ir`, `routing`, `gatesim` and `lvs`; `mutants` 25 of 30 (bar 26), `drc` on the Pad.fR row and `levels` open | chip-17 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, ``lw_pkg.sv`` for shared constants |
| tb/ | chip testbench, lane testbench, bank-latency bench |
| model/ | Python reference model and Murphi models of the label protocol |
| tests/ | case generator (``gen_cases.py``) and the cases it writes |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys synthesis, scan, and OpenROAD stage scripts for the lane and the chip |
| views/ | the process monitor's black-box view: LEF, Liberty for each corner, simulation model |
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
| `make ci` | the test command: function checks with mutants and coverage, the lane flow to global placement, early checks, the floorplan check and the crossing bounds |
| `make bench` | every chip bench run under Verilator (`LANES=4` for the four-lane variant) |
| `make lane-bench` | the lane's own bench |
| `make latency` | the bank-latency simulation on the RTL |
| `make latency-chip` | the bank-latency simulation on the chip's final netlist |
| `make model` | the Murphi models (outside CI, about 4 minutes) |
| `make fourstate` | four-state reset simulation in Icarus |
| `make scanshift`, `make scanshift-chip` | scan shift through every chain of the lane's and the chip's final netlists |
| `make flat-timing`, `make clock-skew` | the chip's final netlist with the lanes' netlists and parasitics in one session per mode and corner |
| `make lane-abstract` | the lane to GDS and its timing views, one corner a session |
| `make top-eco top-gds top-pads` | the chip to its routed database, the change rounds and the electrical round, the GDS with seal ring and fill, and the pad list |
| `make pictures` | layout pictures of both levels |
| `make floorplan-paths` | each lane-to-bank path's distance, routed length and slack on the chip's final database, with the extraction read (`reports/7_lane_bank_paths.txt`) |
| `make top-congestion` | the global-route congestion at each lane's hub-facing corner, read before the detailed route |
| `make views` | the hand-off views of both levels from their final databases into `build/views/`: the chip GDS, LEF, Liberty and SPEF for each corner, netlists with and without physical cells, and each mode's SDC |
| `make check-crossings` | every clock-crossing bound of the func constraints is at most the period of both clocks (`check-crossings-bad` feeds in a bound that is too long) |
| `make views-check` | the monitor's LEF, Liberty, model and RTL stub agree on pins and directions |
| `make top-gds MONITOR_GDS=FILE` | the chip's GDS with the analog team's monitor layout in the empty `lw_monitor` cell (`make top-gds-monitor` checks the merge on stand-ins) |
| `make signoff` | every level from a clean checkout through sign-off and the own checks |

Each own check has a target ending in `-bad` that feeds it a bad input and
passes only when the check rejects it.

`build/` is created by the flow. Results of a long run can be kept elsewhere
by making `build` a link before the first run.

## RTL freeze

The RTL was frozen at commit a57689b, after the scan shift simulation of the
chip showed that the reset synchronizers needed a test-mode reset. The core is
2,298.24 um square and the die 3,000 um square, from 50% utilization at the
floorplan counted flat (standard cells of the top and the lanes, the SRAMs and
the monitor, over the core area), and the three-lane chip keeps that outline.
After freeze an RTL change needs a reason from a report, a review or a failing
test. Commit 9f5c342 made `LANES` a working parameter, and commit dc445aa set
it to 3, as the specification's lane-count rule asks once the first synthesis
has counted both (run lanes-3). The four-lane variant stays in the RTL and the
bench (`make bench LANES=4`) and is not built by the flow.

## Open items

Open items stand in `signoff/pending` with their figures. The main ones:

- Lane mutants. 25 of 30 are caught against a bar of 26 by the lane's own
  bench, which a release counts. The five survivors change no lane port in
  any run or trace (reasons in `signoff/pending`), and while the lane's run is
  OPEN the chip's `levels` check stays open.
- Chip mutants. The chip bench catches 25 of the 30 mutants that the
  command draws for the present RTL, against a bar of 26. One survivor acts
  only between a row's last `row_done` and its settle and gave the same
  ports in 1,130 paired runs, one needs 65,536 kept lines, and three change
  no port by a reading of the RTL (`signoff/pending`).
- Clock skew (chip-17). In func 45 registers of each lane's port group, all
  on bank 2's gated clock with `init_entry[5]` the worst, stand up to 0.525 ns from the group's
  mean at the slow corner and 9 up to 0.356 ns at the typical corner, against
  0.300 ns, and in shift two pad group registers stand up to 0.956 ns from
  their mean against 0.800 ns. The groups are held at the fast corner. In
  run chip-16 only the slow corner missed, by up to 0.035 ns.
- The change rounds route only with the cells at the lanes' hub corners given
  back their size. Setup repair in the rounds runs without buffer removal,
  since it stopped chip-13's first round with GRT-0703 in the global router.
- The placed chip counts 54.9% flat against the floorplan check's upper
  bound of 55%, with neighbouring tie cells sharing a net (chip-17). Any
  further growth of the top fails the check.
- Sign-off counts the pad rule Pad.fR where the kit's bond pad meets the pad
  cells, although its notes say that it does not (a `tool:` row).
- The chip is nearly twice the planned cell count, mostly flip-flops with
  multiplexed enables in the top.
- The bench workload takes 277 cycles a line against the limit of 1,120. A
  run that continues an object costs the lane 11 cycles on that run.
- Weakness found and not fixed: drop counts waiting at a core reset
  (doc/integration.rst, Known misses).
- The process monitor has no layout. The chip's GDS carries an empty cell in
  its place, kept free of fill below TopMetal1, which
  `make top-gds MONITOR_GDS=FILE` fills with the analog team's layout.
