# PLYWOOD-BDD

PLYWOOD-BDD is a Bragg disk detector for event-driven 4D-STEM cameras, built in IHP SG13G2. It adds a
programmable 7 x 7 template into a rolling accumulator window around every electron hit of a 256 x 256
frame, finds the local maxima above a threshold row by row, and sends each maximum as an 8.4
sub-pixel centroid record. The chip has a 137 MHz core clock, a 50 MHz I/O clock, ten two-port SRAMs
and 72 pads.

<img src="runs/pictures/route_run9.png" width="360" alt="routed chip, run 9">

The picture shows run 9 (flow at commit ca6ff66, ECO and fill at 66b0637) after routing and the
ECO: hit FIFO and peak FIFO at the top, the eight accumulator banks in two columns with their
channels, and the logic in the spine and the south.

**Sign-off status.** Only `SIGNOFF PASS` from the `signoff` command counts as sign-off. The last
whole sign-off run (run 9b, `make signoff` in a clean clone) ended `SIGNOFF PASS plywood: 28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record`. Lock was not applicable there, as the
clone lies outside the folder that holds the locked files; `signoff run --only lock` passes in the
project's checkout and CI runs it. Two of the project's own checks stay open: the clock report
misses the core skew target by 17 ps, and the kit's antenna deck without its diode credit finds four
SRAM input gates over their ratio (see Open below). `make signoff` exits with the clock report's
failure.

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run
and commit that produced it. Run 9b is `make signoff` on the routed database of run 9 (flow stages
at ca6ff66, ECO, fill and sign-off at 66b0637; runs/signoff_run9.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.061 ns, extracted, worst of both modes and three corners | run 9b, 66b0637 |
| I/O clock | 50 MHz (20 ns) | met within the same figure (all clocks, all corners) | run 9b, 66b0637 |
| hold, extracted | 0 | +0.033 ns, fast corner | run 9b, 66b0637 |
| cycles per hit (workload) | at most 4.1 | 4.007 | run 9b, 66b0637 (`goals`) |
| row drain | 768 / FILTER_WIDTH | 96.22 cycles (width 8) | run 9b, 66b0637 (bench) |
| coverage | 90% lines and branches | passes (3 of 3 items) | run 9b, 66b0637 |
| mutants | 85% of 30, 70% of 20 | passes, three known survivors (doc/plan.rst section 10.2) | run 9b, 66b0637 |
| cells as placed | about 31,000 | 32,097 synthesized; 43,142 in the final database (+39%) | run 9b, 66b0637 |
| utilization | 52% | 52.31% (standard cells and macros over the core) | run 9b, 66b0637 |
| global route overflow | none | 0 | run 9, ca6ff66 |
| detailed route | no violation | 0, and 0 after the ECO | run 9 and 9b |
| slew, capacitance | Liberty limits | met (electrical passes) | run 9b, 66b0637 |
| insertion delay | at most 3.5 ns | 2.996 ns core, 1.390 ns I/O (clock report, slow corner) | run 9b, 66b0637 |
| clock skew | 0.6 ns core, 0.8 ns I/O | 0.617 ns core with the SRAM pins (miss), 0.175 ns I/O (clock report, slow, common path credited) | run 9b, 66b0637 |
| hold buffers | under 8% of cell area | 2.32% (1,254 delay cells) | run 9b, 66b0637 |
| static IR drop | at most 3% | VDD 0.50%, VSS 0.43% | run 9b, 66b0637 |
| power | on the workload | 90.5 mW, typical corner | run 9b, 66b0637 |
| current density | technology LEF limits | 0 segments over; worst Metal1 at 30.8% of its limit | run 9b, 66b0637 |
| scan flush | all four chains | pass on the final netlist | run 9b, 66b0637 |
| reset simulation | no control output unknown | pass on the final netlist | run 9b, 66b0637 |
| DRC with density | clean | clean, fill and seal ring in (Pad.fR inside the kit's pad cells not counted) | run 9b, 66b0637 |
| LVS | clean | 24 of 24 items | run 9b, 66b0637 |

## Status

RTL freeze was declared at commit ad1d59c; one change followed it, with its reason from run 7's
sign-off timing: the register slice between the hit FIFO and the sequencer (commit 59aa6fd,
doc/plan.rst section 10.3). The die outline for 52% core utilization, derived from the routed cell
area of run 6, is a core of 1,765.92 x 1,999.62 um in a die of 2,491.68 x 2,725.38 um (doc/plan.rst,
section 7.1); run 9b measures 52.31%.

Closed:
- Specification (doc/interface.rst, doc/plan.rst), integration notes and the review table R1 to R15
  with the covering test or run of each finding.
- Murphi models of the bank operations and the bank pipeline (`make model`), with every rejected rule
  shown failing.
- Full-size RTL of every unit with the ten SRAMs, the reference model and the self-checking testbench
  (eleven runs, all passing), line and branch coverage above 90%, in CI since the freeze.
- Constraints for `func` and `shift`; the flow through placement, scan (four chains stitched by
  location), clock trees with the SRAM clock pins on the register tree, global routing with no
  overflow and detailed routing with no violation.
- `make signoff`: the flow, the routed-database ECO (setup, hold, SRAM slew and load), seal ring
  and fill, the whole `signoff run --record` and the project's scripts, from a clean clone (run 9,
  runs/signoff_run9.rst). Timing, electrical limits, LVS, IR drop, power, gate-level simulation,
  equivalence and crossings pass on run 9b.

Open (each with its figure in signoff/pending):
- The core clock skew of 0.617 ns at the slow corner against 0.6 ns (project clock report, SRAM clock
  pins included, common path credited); the I/O tree and every insertion delay meet their targets
  (review finding R9).
- Four SRAM input gates (banks 3 and 7, hit FIFO) whose cumulative metal ratio is 206 to 218 against
  200 under the kit's antenna deck with the diode credit removed (`make antenna-strict`); the SRAM
  abstract carries no antenna values, so the router and the sign-off antenna check do not see them.
  The remedy is a diode beside each SRAM input before global routing.
- Cells as placed: 43,142 against the planned 31,000, mostly repair buffers, the clock trees and
  one tie cell for each constant SRAM pin (2,556).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its
built-in slang reader, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`. `make model` also needs rumur (Debian package).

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
| `make signoff` | the flow to the routed database, `make eco`, `make gds`, the whole sign-off run with `--record` and the project's scripts; about two hours at eight threads; `make clean` first for a run from nothing |
| `make eco` | post-route ECO of the routed database into the eco variant |
| `make gds` | seal ring and fill of a routed GDS into plywood.gds |
| `make scripts` | reset simulation, clock report, hold-buffer area, utilization, current density and scan flush on a final database |
| `make antenna-strict` | the kit's antenna deck without the diode credit, on the GDS before fill (outside `make signoff`) |

Open items of the sign-off run are listed in signoff/pending.
