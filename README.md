# PLYWOOD-BDD

PLYWOOD-BDD is a Bragg disk detector for event-driven 4D-STEM cameras, built in IHP SG13G2. It adds a
programmable 7 x 7 template into a rolling accumulator window around every electron hit of a 256 x 256
frame, finds the local maxima above a threshold row by row, and sends each maximum as an 8.4
sub-pixel centroid record. The chip has a 137 MHz core clock, a 50 MHz I/O clock, ten two-port SRAMs,
72 pads and about 42,300 standard cells as placed, on a die of 2.49 x 2.73 mm.

<img src="runs/pictures/route_run10.png" width="360" alt="routed chip, run 10">

The picture shows the release database (run 10) after routing and the ECO: hit FIFO and peak FIFO at
the top, the eight accumulator banks in two columns with their channels, and the logic in the spine
and the south.

**Release 1.0 is commit 08feb1a.** Only `SIGNOFF PASS` from the `signoff` command counts as
sign-off. `make signoff` from a clean clone beside the locked limits (run 10b) ended `SIGNOFF PASS plywood: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`, and
every project script passed (clock report, strict antenna deck, reset simulation, hold-buffer area,
utilization, current density, scan flush) and `make views` built and read back every hand-off view.
`signoff run signoff/plywood.toml --release` on the same build ended `SIGNOFF PASS plywood: 30
passed; not applicable: frozen, rebuilt, levels, faults`, with `record` comparing against
runs/signoff.csv. Commits after 08feb1a change only run records and documents.

## Targets and measured results

The table gives each target of the specification against the figure measured on the release run,
run 10 (`make signoff` at commit 08feb1a in a clean clone beside the locked limits; flow stages built
at 106035d, whose flow inputs are the same; runs/signoff_run10.rst). Slack is sign-off's worst over
both modes and three corners with extracted parasitics.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.059 ns | run 10b, 08feb1a |
| I/O clock | 50 MHz (20 ns) | met within the same figure | run 10b, 08feb1a |
| hold, extracted | 0 | +0.024 ns, fast corner | run 10b, 08feb1a |
| cycles per hit (workload) | at most 4.1 | 4.007 | run 10b, 08feb1a (`goals`) |
| row drain | 768 / FILTER_WIDTH | 96.22 cycles (width 8) | run 10b, 08feb1a (bench) |
| coverage | 90% lines and branches | passes (3 of 3 items) | run 10b, 08feb1a |
| mutants | 85% of 30, 70% of 20 | passes, three known survivors (doc/plan.rst section 10.2) | run 10b, 08feb1a |
| die outline | 2,491.68 x 2,725.38 um (goal `die_area_um2`) | 6,790,775 um2 | run 10b, 08feb1a (`goals`) |
| cells as placed | about 31,000 (first estimate); 42,350 (corrected plan, doc/plan.rst section 7.3) | 42,316 | run 10a and 10b (`make utilization`) |
| utilization | 52% | 52.28% (standard cells and macros over the core) | run 10a, edab690 |
| global route overflow | none | 0 | run 10, 106035d |
| detailed route | no violation | 0, and 0 after both ECO rounds | run 10 |
| slew, capacitance, fanout | Liberty limits | met (electrical passes) | run 10b, 08feb1a |
| insertion delay | at most 3.5 ns | 3.019 ns core, 1.412 ns I/O (slow corner) | run 10a, edab690 (clock report) |
| clock skew | 0.6 ns core, 0.8 ns I/O | 0.543 ns core with the SRAM pins, 0.226 ns I/O (slow, common path credited) | run 10a, edab690 (clock report) |
| hold buffers | under 8% of cell area | 3.40% (1,837 delay cells) | run 10a, edab690 |
| static IR drop | at most 3% | VDD 0.49%, VSS 0.52% | run 10b, 08feb1a |
| power | on the workload | 90.5 mW, typical corner | run 10b, 08feb1a |
| current density | technology LEF limits | 0 segments over; worst Metal1 at 28.6% of its limit | run 10a, edab690 |
| scan flush | all four chains | pass on the final netlist | run 10a, edab690 |
| reset simulation | no control output unknown | pass on the final netlist | run 10a, edab690 |
| antennas, kit deck without diode credit | ratio at most 200 | 0 markers (`make antenna-strict`) | run 10a, edab690 |
| DRC with density | clean | clean, fill and seal ring in (Pad.fR inside the kit's pad cells not counted); run 10a had one Metal2 window at 24.9% | run 10b, 08feb1a |
| LVS | clean | 24 of 24 items | run 10b, 08feb1a |

The project's scripts read the same routed database in runs 10a and 10b; run 10b changed only the
fill of the GDS.

## Status

RTL freeze was declared at commit ad1d59c; one change followed it, with its reason from run 7's
sign-off timing: the register slice between the hit FIFO and the sequencer (commit 59aa6fd,
doc/plan.rst section 10.3). The die outline for 52% core utilization is a core of 1,765.92 x
1,999.62 um in a die of 2,491.68 x 2,725.38 um (doc/plan.rst, section 7.1).

Closed:
- Specification (doc/interface.rst, doc/plan.rst), integration notes (doc/integration.rst) and the
  review table R1 to R15 and C1 with the covering test or run of each finding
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
  corners, LEF abstract, pad list, clock report and clock-to-out band (doc/integration.rst section 7).

Open:
- Nothing stands in signoff/pending.
- Listed weaknesses, none of them a missed target: three mutants survive the bench (doc/plan.rst
  section 10.2); sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS, and the
  release run leaves the kit's extra DRC rules out at this size; equivalence is proved with
  `scan_en` low and leaves the `scan_out` ports to the scan flush simulation; power rests on
  activity without cell delays, so glitch power is left out.

## Use

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang reader, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP
SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/plywood.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run of design.json |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement in build/flow |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | the flow to the routed database, `make eco`, `make gds`, the whole sign-off run with `--record`, the project's scripts and `make views`; about two and a half hours at eight threads; `make clean` first for a run from nothing |
| `make eco` | the two-round post-route ECO of the routed database into the eco variant |
| `make gds` | seal ring and fill of a routed GDS into plywood.gds |
| `make scripts` | reset simulation, clock report, hold-buffer area, utilization, current density, scan flush and the strict antenna deck on a final database |
| `make views` | the hand-off views of the signed-off database into build/views, each read back by a second tool |
| `make repair-census` | repair buffers and tie cells of a final database by cause (a report) |
| `make antenna-strict` | the kit's antenna deck without the diode credit, on the GDS before fill |

From a fresh clone, `make signoff` builds every result and then the views; `make views` alone needs
a signed-off build in build/. Open items of the sign-off run stand in signoff/pending.
