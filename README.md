# PLYWOOD-BDD

PLYWOOD-BDD is a Bragg disk detector for event-driven 4D-STEM cameras, built in IHP SG13G2. It adds a
programmable 7 x 7 template into a rolling accumulator window around every electron hit of a 256 x 256
frame, finds the local maxima above a threshold row by row, and sends each maximum as an 8.4
sub-pixel centroid record. The chip has a 137 MHz core clock, a 50 MHz I/O clock, ten two-port SRAMs
and 72 pads.

<img src="runs/pictures/route_run6.png" width="360" alt="routed chip, run 6">

The picture shows run 6 (commit a94fa3f, placement of run 5) after routing: hit FIFO and peak FIFO at the top, the
eight accumulator banks in two columns with their channels, and the logic in the spine and the south.

**The chip is not signed off.** Only `SIGNOFF PASS` from the `signoff` command counts as sign-off, and
no whole sign-off run exists yet.

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run
and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | WNS +0.184 ns, extracted, slow corner (`signoff --only timing`) | run 6, a94fa3f |
| I/O clock | 50 MHz (20 ns) | WNS +3.853 ns, flow report after routing, slow corner | run 6, a94fa3f |
| cycles per hit (workload) | at most 4.1 | 4.007 | `+test=workload`, 01308c7 |
| row drain | 768 / FILTER_WIDTH | 96.21 cycles (width 8) | `+test=sparse`, 01308c7 |
| coverage | 90% lines and branches | 100% and 100% | `--only coverage`, 01308c7 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `--only mutants`, 01308c7 |
| cells as placed | about 31,000 | 37,948 placed (run 4), 42,529 routed (run 6; 3,299 clock tree, 2,556 ties) | runs 4 and 6 |
| utilization | 52% | 52.0% placed (run 4), 55.22% routed (run 6, core 1.766 x 1.882 mm) | runs 4 and 6 |
| global route overflow | none | 0 | run 6, a94fa3f |
| detailed route | no violation | 0 | run 6, a94fa3f |
| hold, extracted | 0 | -0.072 ns on 5 endpoints at the fast corner (peak FIFO A_DIN) | run 6, a94fa3f |
| slew, capacitance | Liberty limits | 22 SRAM input pins over slew, 7 SRAM B_DOUT pins over capacitance | run 6, a94fa3f |
| insertion delay | at most 3.5 ns | 2.854 ns core, 1.378 ns I/O (clock report, slow, routed) | run 6, a94fa3f |
| clock skew | 0.6 ns core, 0.8 ns I/O | 0.626 ns core with SRAM pins (miss), 0.182 ns I/O (clock report, slow, common path credited) | run 6, a94fa3f |
| hold buffers | under 8% of cell area | 1.44% (770 delay cells) | run 6, a94fa3f |
| scan flush | all four chains | pass on the routed netlist | run 5, 546697e |
| DRC, main rules | clean | Pad.fR only (not counted by sign-off), flow GDS without fill and seal ring | run 6, a94fa3f |
| static IR drop, LVS, density | 3%, clean | not run | |

## Status

RTL freeze is at commit ad1d59c (RTL unchanged since 26cba64). The die outline for 52% core
utilization, derived from the routed cell area of run 6, is a core of 1,765.92 x 1,999.62 um in a die
of 2,491.68 x 2,725.38 um (doc/plan.rst, section 7.1).

Closed:
- Specification (doc/interface.rst, doc/plan.rst), integration notes and the review table R1 to R15
  with the covering test or run of each finding.
- Murphi models of the bank operations and the bank pipeline (`make model`), with every rejected rule
  shown failing.
- Full-size RTL of every unit with the ten SRAMs, the reference model and the self-checking testbench
  (eleven runs, all passing), 100% line and branch coverage.
- Constraints for `func` and `shift`, and the flow through placement on the designed floorplan
  with the four scan chains stitched (runs/place_outline_repair.rst).
- `FILTER_WIDTH` set to 8 from the first synthesis (runs/place_filter_width.rst).
- Clock trees with the SRAM clock pins balanced with the flops, and global and detailed routing
  with no overflow and no router violation (runs 5 and 6).
- Core setup after routing, met at sign-off with +0.184 ns (run 6, runs/route_run6.rst), without an
  RTL change.

Open:
- Core setup on run 7 (the clean pass on the 52% outline): -0.225 ns on 32 endpoints, on the hit
  FIFO's spare-queue path through the sequencer (runs/route_run7.rst). Run 6 met it from the same
  RTL, so an RTL change (a registered pop or a skid buffer) is called for after the freeze.
- Slew at 22 SRAM inputs and load at 12 SRAM outputs (run 7). The routed-database ECO (`make -f
  Makefile -f flow/eco.mk eco`) cleared these and the hold misses on run 6, but the sign-off
  configuration does not read its result yet.
- Cells as placed stand 22% above the planned 31,000, mostly tie cells and repair buffers.
- Core clock skew of 0.626 ns at the slow corner against 0.6 ns (run 6, common path credited), not
  yet measured on run 7 (review finding R9).
- Seal ring and metal fill (a script in progress, not committed), DRC and LVS of the final GDS,
  power and IR drop on the final database, and the whole sign-off run (`make signoff`), which has
  not been run.

Routed utilization is 52.04% on run 7 (clean clone of ad1d59c, 114 minutes to the GDS), with no
global-route overflow, no router violation and hold met at every corner.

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

Open items of the sign-off run are listed in signoff/pending.
