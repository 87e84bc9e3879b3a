# PLYWOOD-BDD

PLYWOOD-BDD is a Bragg disk detector for event-driven 4D-STEM cameras, built in IHP SG13G2. It adds a
programmable 7 x 7 template into a rolling accumulator window around every electron hit of a 256 x 256
frame, finds the local maxima above a threshold row by row, and sends each maximum as an 8.4
sub-pixel centroid record. The chip has a 137 MHz core clock, a 50 MHz I/O clock, ten two-port SRAMs
and 72 pads.

<img src="runs/pictures/route_run5.png" width="360" alt="routed chip, run 5">

The picture shows run 5 (commit 546697e) after routing: hit FIFO and peak FIFO at the top, the
eight accumulator banks in two columns with their channels, and the logic in the spine and the south.

**The chip is not signed off.** Only `SIGNOFF PASS` from the `signoff` command counts as sign-off, and
no whole sign-off run exists yet.

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run
and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | WNS +0.226 ns at placement, ideal clocks | run 4, b99cc7f |
| I/O clock | 50 MHz (20 ns) | WNS +2.598 ns at placement, ideal clocks | run 4, b99cc7f |
| cycles per hit (workload) | at most 4.1 | 4.007 | `+test=workload`, 01308c7 |
| row drain | 768 / FILTER_WIDTH | 96.21 cycles (width 8) | `+test=sparse`, 01308c7 |
| coverage | 90% lines and branches | 100% and 100% | `--only coverage`, 01308c7 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `--only mutants`, 01308c7 |
| cells as placed | about 31,000 | 37,948 placed, 41,858 routed (3,299 clock tree, 2,556 ties) | runs 4 and 5 |
| utilization | 52% | 52.0% placed, 54.85% routed (core 1.766 x 1.882 mm, die 2.492 x 2.608 mm) | runs 4 and 5 |
| global route overflow | none | 0 | run 5, 546697e |
| detailed route | no violation | 0 before antenna repair | run 5, 546697e |
| core setup, extracted | WNS 0 | -0.201 ns on 36 endpoints (FIFO to sequencer), `signoff --only timing` | run 5, 546697e |
| hold, extracted | 0 | -0.108 ns on 48 endpoints at the fast corner (peak FIFO A_DIN) | run 5, 546697e |
| slew, capacitance | Liberty limits | 21 SRAM input pins over slew, 12 SRAM B_DOUT pins over capacitance | run 5, 546697e |
| insertion delay | at most 3.5 ns | 2.804 ns core, 1.392 ns I/O (clock report, slow, routed) | run 5, 546697e |
| clock skew | 0.6 ns core, 0.8 ns I/O | 0.705 ns core with SRAM pins (miss), 0.316 ns I/O (clock report, slow, routed) | run 5, 546697e |
| hold buffers | under 8% of cell area | 0.75% (397 delay cells) | run 5, 546697e |
| scan flush | all four chains | pass on the routed netlist | run 5, 546697e |
| static IR drop | 3% per rail | not measured | |
| DRC, LVS, IR drop | clean, 3% | not run | |

## Status

Closed:
- Specification (doc/interface.rst, doc/plan.rst), integration notes and the review table R1 to R15
  with the covering test or run of each finding.
- Murphi models of the bank operations and the bank pipeline (`make model`), with every rejected rule
  shown failing.
- Full-size RTL of every unit with the ten SRAMs, the reference model and the self-checking testbench
  (eleven runs, all passing).
- Constraints for `func` and `shift`, and the flow through placement on the designed floorplan
  with the four scan chains stitched, at 52% utilization (runs/place_outline_repair.rst).
- `FILTER_WIDTH` set to 8 from the first synthesis (runs/place_filter_width.rst).
- Clock trees with the SRAM clock pins balanced with the flops, and global and detailed routing
  with no overflow and no router violation (run 5).

Open:
- Cells as placed stand 21% above the planned 31,000, mostly tie cells and repair buffers.
- The core setup miss on the path from the hit FIFO's show-ahead output through the sequencer's
  decision back into the FIFO (runs/route_first_pass.rst); its fix is in the RTL.
- Hold at the SRAM write-data pins at the fast corner, and slew and capacitance on the bank SRAM
  pins, from the timing groups of the sign-off command on run 5 (signoff/pending).
- Core clock skew of 0.705 ns at the slow corner against 0.6 ns, and the outline, which must be
  derived again from the routed area (54.85%).
- Metal fill, seal ring, and the whole sign-off run (`make signoff`), which has not been run; the
  flow's GDS of run 5 exists but no DRC or LVS has read it.
- Review finding R9: the clock report shows the core skew miss above.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its
built-in slang reader, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/plywood.toml --only lock,design,bench,mutants`, the flow through
placement, `signoff run --early` on the placed database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run of design.json |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement in build/flow |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

Open items of the sign-off run are listed in signoff/pending.
