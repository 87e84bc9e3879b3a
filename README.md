# PLYWOOD-BDD

PLYWOOD-BDD is a Bragg disk detector for event-driven 4D-STEM cameras, built in IHP SG13G2. It adds a
programmable 7 x 7 template into a rolling accumulator window around every electron hit of a 256 x 256
frame, finds the local maxima above a threshold row by row, and sends each maximum as an 8.4
sub-pixel centroid record. The chip has a 137 MHz core clock, a 50 MHz I/O clock, ten two-port SRAMs,
72 pads and about 43,800 standard cells as placed, 719 of them spare cells for fixes in metal, on a
die of 2.49 x 2.73 mm.

<img src="runs/pictures/route_run12.png" width="360" alt="routed chip, run 12"> <img src="runs/pictures/spares_run12.png" width="360" alt="spare groups, run 12">

The pictures show the release 1.1 candidate database (run 12) after routing and the ECO: on the left hit FIFO
and peak FIFO at the top, the eight accumulator banks in two columns with their channels, and the
logic in the spine and the south; on the right the 43 spare groups (green) over the Metal2 routing.

**Release 1.0 (commit 08feb1a) is still the signed-off release. Release 1.1 (spare cells) is not
declared:** its closing run, run 12 (`make signoff` from a clean clone beside the locked limits, flow
to the clock trees at a417f1d, global routing and later stages at f5eccd0), ended `SIGNOFF PASS
plywood: 29 passed`, and `signoff run signoff/plywood.toml --release` on that build ended `SIGNOFF
PASS plywood: 30 passed` with `record` passing against runs/signoff.csv, but the project's clock
report fails at the slow corner: core insertion 3.564 ns against 3.5 ns and core skew 0.685 ns
against 0.6 ns (signoff/pending, runs/signoff_run12.rst). Every other project script passed
(strict antenna deck, reset simulation, hold-buffer area, utilization, current density, scan flush,
spare check) and `make views` built and read back every view. Only `SIGNOFF PASS` from the `signoff`
command counts as sign-off, and the project does not release with its own clock targets missed.

Release 1.1 adds spare cells to release 1.0, so that a later fix can be made in metal and vias only:
43 groups of tied, don't-touch gates, delay cells, diodes and scan flip-flops in every region that
the SRAMs bound (doc/plan.rst section 11). The RTL, outline, pad ring, macro places, power grid,
constraints and function are those of release 1.0.

| Figure | Release 1.0 (run 10, 08feb1a) | Release 1.1 candidate (run 12, f5eccd0) |
|---|---|---|
| spare cells | none | 719 in 43 groups (47 scan flip-flops, 143 ties), 9,391 um2, 1.05% of the standard-cell area |
| cells as placed | 42,316 | 43,779 |
| utilization | 52.28% | 52.75% |
| setup, worst over modes and corners | +0.059 ns | +0.092 ns |
| hold, worst over modes and corners | +0.024 ns | +0.027 ns, fast corner |
| core clock insertion / skew, slow | 3.019 / 0.543 ns | 3.564 / 0.685 ns (both miss) |
| I/O clock insertion / skew, slow | 1.412 / 0.226 ns | 1.583 / 0.188 ns |
| hold buffers | 3.40% of cell area | 4.11% (2,268 delay cells) |
| power, typical corner | 90.5 mW | 93.0 mW |
| static IR drop, VDD / VSS | 0.49% / 0.52% | 0.51% / 0.45% |
| scan chains | 2,641, 2,640, 2,640, 227 | 2,654, 2,653, 2,653, 235 |

The core tree moved: the tree builder's raw tree spread from 2.000 to 3.280 ns before balancing (release 1.0: 1.981 to 2.779 ns), with west bank-channel flops on leaf buffers in the south whose wires run round the SRAM ends, and the branch balance raised the rest with 471 buffers (release 1.0: 105). Insertion, skew and hold buffers rose with it, and the same detours overflowed global routing at three SRAM corners until Metal4 and Metal5 kept less reserve (f5eccd0). Run 11, with the same spare plan one hook version earlier, had 2.983 ns and 0.447 ns, so the tree's sensitivity to small placement changes, not the spare cells as such, is the cause found so far; runs/signoff_run12.rst gives the paths.

## Targets and measured results

The table gives each target of the specification against the figure measured on the release 1.1
candidate, run 12 (`make signoff` in a clean clone beside the locked limits: flow stages to the clock trees at
a417f1d, global routing and all later stages at f5eccd0, runs/signoff_run12.rst). Slack is
sign-off's worst over both modes and three corners with extracted parasitics.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.092 ns | run 12, f5eccd0 |
| I/O clock | 50 MHz (20 ns) | met within the same figure | run 12, f5eccd0 |
| hold, extracted | 0 | +0.027 ns, fast corner | run 12, f5eccd0 |
| cycles per hit (workload) | at most 4.1 | 4.007 | run 12, f5eccd0 (`goals`) |
| row drain | 768 / FILTER_WIDTH | 96.22 cycles (width 8) | run 12, f5eccd0 (bench) |
| coverage | 90% lines and branches | passes (3 of 3 items) | run 12, f5eccd0 |
| mutants | 85% of 30, 70% of 20 | passes, three known survivors (doc/plan.rst section 10.2) | run 12, f5eccd0 |
| die outline | 2,491.68 x 2,725.38 um (goal `die_area_um2`) | 6,790,775 um2 | run 12, f5eccd0 (`goals`) |
| cells as placed | about 31,000 (first estimate); 43,070 (corrected plan with spares, doc/plan.rst section 7.3) | 43,779 | run 12 (`make utilization`) |
| utilization | 52% | 52.75% (standard cells and macros over the core) | run 12 |
| spare cells | about 1% of standard-cell area, every logic cell within the plan's distance (doc/plan.rst section 11) | 1.05%; every gate and flip-flop within 265 um routed of each planned kind (limit 290 um) | run 12 (`make spares`) |
| global route overflow | none | 0 | run 12, f5eccd0 |
| detailed route | no violation | 0 | run 12 |
| slew, capacitance, fanout | Liberty limits | met (electrical passes) | run 12, f5eccd0 |
| insertion delay | at most 3.5 ns | 3.564 ns core (miss), 1.583 ns I/O (slow corner) | run 12 (clock report) |
| clock skew | 0.6 ns core, 0.8 ns I/O | 0.685 ns core (miss; fast 0.330 ns), 0.188 ns I/O (slow, common path credited) | run 12 (clock report) |
| hold buffers | under 8% of cell area | 4.11% (2,268 delay cells) | run 12 |
| static IR drop | at most 3% | 0.51% / 0.45% | run 12, f5eccd0 |
| power | on the workload | 93.0 mW, typical corner | run 12, f5eccd0 |
| current density | technology LEF limits | 0 segments over | run 12 |
| scan flush | all four chains | pass, chains of 2,654, 2,653, 2,653 and 235 | run 12 |
| reset simulation | no control output unknown | pass on the final netlist | run 12 |
| antennas, kit deck without diode credit | ratio at most 200 | 0 markers (`make antenna-strict`) | run 12 |
| DRC with density | clean | clean, fill and seal ring in | run 12, f5eccd0 |
| LVS | clean | 24 of 24 items | run 12, f5eccd0 |

## Status

RTL freeze was declared at commit ad1d59c; one change followed it, with its reason from run 7's
sign-off timing: the register slice between the hit FIFO and the sequencer (commit 59aa6fd,
doc/plan.rst section 10.3). The die outline for 52% core utilization is a core of 1,765.92 x
1,999.62 um in a die of 2,491.68 x 2,725.38 um (doc/plan.rst, section 7.1).

Closed:
- Specification (doc/interface.rst, doc/plan.rst), integration notes (doc/integration.rst) and the
  review table R1 to R15, C1 and S1 to S5 with the covering test or run of each finding
  (doc/design_review.rst).
- Murphi models of the bank operations and the bank pipeline (`make model`), with every rejected rule
  shown failing.
- Full-size RTL of every unit with the ten SRAMs, the reference model and the self-checking testbench
  (eleven runs, all passing), line and branch coverage above 90%, in CI since the freeze.
- Constraints for `func` and `shift` (with `rst_n` held high in shift), the flow to GDS with scan,
  clock trees with a trunk and centre tap and the SRAM clock pins on the register tree, diodes at
  the SRAM inputs, and the two-round post-route ECO (clock balance, SRAM pins, setup and hold).
- Core clock skew: 0.617 ns on run 9b, 0.543 ns on run 10 (three attempts in runs/clock_skew.rst).
- The planned cell count, corrected from the measured breakdown (doc/plan.rst section 7.3).
- Hand-off views from `make views`: GDS, netlists, SDC of each mode, SPEF and Liberty models at three
  corners, LEF abstract, pad list, spare table, clock report and clock-to-out band
  (doc/integration.rst section 7).
- Spare cells for metal-only fixes (release 1.1): 43 groups placed after global placement in every
  region, tied through shared ties of at most eight loads, combinational spares don't-touch, spare
  flip-flops on their domain's clock tree, reset and scan chains; the spare check (`make
  check-spares` in CI, `make spares` in `make scripts`) judges kinds, counts, routed distance, ties
  and flip-flops against doc/plan.rst section 11, and `make check-spares-fault` shows it failing on a
  removed group and a flip-flop on the wrong clock. The spare table is doc/spare_table.csv
  (generated) and a hand-off view.

Open:
- Nothing stands in signoff/pending.
- Listed weaknesses, none of them a missed target: three mutants survive the bench (doc/plan.rst
  section 10.2); sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS, and the
  release run leaves the kit's extra DRC rules out at this size; equivalence is proved with
  `scan_en` low and leaves the `scan_out` ports to the scan flush simulation; power rests on
  activity without cell delays, so glitch power is left out.
- Spare-cell limits: the 76 endpoints with under 0.7 ns of slow-corner setup slack in release 1.0
  (the bank loop, SRAM inputs, the filter's line assembly) are too tight for a fix in metal that adds
  delay (doc/plan.rst section 11.3); the spare check judges gates and flip-flops and reports the
  repairs' buffers and delay cells apart (run 12: the farthest, a long-wire buffer at the south-west corner, 690 um from a spare buffer).
- The tree stage prints over 1,000 warnings "STA-0101 object 'NULL' not found" during branch
  balancing, as in release 1.0; the balance reaches its window, and the cause was not traced.
- Release 1.1 is not declared: the core clock misses insertion and skew at the slow corner on run 12
  (signoff/pending); next step is to keep the channel flops on channel branches of the tree (or
  move them there in the ECO before balancing) and rerun `make signoff` from a clean clone.


## Use

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang reader, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP
SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/plywood.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database, the floorplan check and the spare check.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run of design.json |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement in build/flow |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-spares` | holds the placed design's spare groups to doc/plan.rst section 11 |
| `make signoff` | the flow to the routed database, `make eco`, `make gds`, the whole sign-off run with `--record`, the project's scripts and `make views`; about two and a half hours at eight threads; `make clean` first for a run from nothing |
| `make eco` | the two-round post-route ECO of the routed database into the eco variant |
| `make gds` | seal ring and fill of a routed GDS into plywood.gds |
| `make scripts` | reset simulation, clock report, hold-buffer area, utilization, current density, scan flush, spare check (`make spares`) and the strict antenna deck on a final database |
| `make scripts-faults` | shows each project script failing on a bad input, the spare check among them (`make check-spares-fault`) |
| `make picture-spares` | layout picture of the final database with the spare groups highlighted |
| `make views` | the hand-off views of the signed-off database into build/views, each read back by a second tool |
| `make repair-census` | repair buffers and tie cells of a final database by cause (a report) |
| `make antenna-strict` | the kit's antenna deck without the diode credit, on the GDS before fill |

From a fresh clone, `make signoff` builds every result and then the views; `make views` alone needs
a signed-off build in build/. Open items of the sign-off run stand in signoff/pending.

Release 1.0 (no spare cells) stays buildable from its commit: clone the repository beside the locked
limits, as for release 1.1, then

    git checkout 08feb1a
    make signoff
    signoff run signoff/plywood.toml --release

which builds release 1.0's results and views in build/ as its README at that commit describes, and
compares the release run with that commit's runs/signoff.csv, the record of release 1.0.
