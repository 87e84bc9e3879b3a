# PLYWOOD-BDD

PLYWOOD-BDD is a Bragg disk detector for event-driven 4D-STEM cameras, built in IHP SG13G2. It adds a
programmable 7 x 7 template into a rolling accumulator window around every electron hit of a 256 x 256
frame, finds the local maxima above a threshold row by row, and sends each maximum as an 8.4
sub-pixel centroid record. The chip has a 137 MHz core clock, a 50 MHz I/O clock, ten two-port SRAMs,
72 pads and about 42,200 standard cells as placed, 719 of them spare cells for fixes in metal (16 in
use since revision 2), on a die of 2.49 x 2.73 mm.

<img src="runs/pictures/route_run21.png" width="300" alt="routed chip, run 21"> <img src="runs/pictures/route_run13.png" width="300" alt="routed chip, run 13"> <img src="runs/pictures/spares_run13.png" width="300" alt="spare groups, run 13"> <img src="runs/pictures/branches_run15.png" width="225" alt="revision 2 wiring, run 15">

The first picture is the main line, release 2.0, after routing and the ECO in run 21. The others
show the release 1.1 database (run 13) after routing and the ECO: hit FIFO
and peak FIFO at the top, the eight accumulator banks in two columns with their channels, and the
logic in the spine and the south; then the 43 spare groups (green) over the Metal2 routing; last,
revision 2's change in run 15, over about 370 x 490 um of the south logic: new and
rerouted nets yellow, tapped nets cyan with their release wiring, used spares red and the other
spares of their groups magenta.

**Release 1.2 (commit a8052f0) is the signed-off release.** It is revision 2 of the chip: release
1.1 with the LATE warning flag in STATUS bit 2 and REVISION read as 0x02 (doc/interface.rst section
5.2), made in metal and vias only with 16 of release 1.1's spare cells (doc/plan.rst section 12).
Its closing run, run 15, is `make signoff` from a clean clone of 0fa6b16 beside the locked limits,
on a machine with no earlier build. It built release 1.1 from the RTL, found it equal to run 13 on
every instance place and every GDS layer (eco/release_1.1.digest), built revision 2 on it, and signed
off both: `SIGNOFF PASS plywood: 29 passed` and `SIGNOFF PASS plywood-rev2: 30 passed`. Its
`--record` is runs/signoff.csv, committed as a8052f0. `signoff run ... --release` on that build
ended `SIGNOFF PASS plywood: 30 passed` and `SIGNOFF PASS plywood-rev2: 31 passed`, with `record`
passing 19 of 19 figures on each (runs/signoff_run15.rst). Only `SIGNOFF PASS` from the `signoff` command counts as sign-off.
Every project script passed on both revisions but one: on revision 2 the spare check misses the
plan's distance for the spares that remain, since 16 of them are now used (listed under Open), so
`make signoff` exited with status 1 on that script. Release 1.1 (11791c5) and release 1.0 (08feb1a)
stay buildable, as given under Use.

What changed from release 1.1: STATUS bit 2 (LATE, set by a configuration write to TEMPLATE, ROWS
or a threshold while a frame is open, cleared by writing 1 to it or by reset) and REVISION 0x02.
Nothing else changes: the RTL change is eco/revision2.patch, applied to a copy at build time, and the
chip is release 1.1's database with 16 spares connected, the D pins of the payload register's bits
2:0 moved, and 37 nets whose wiring changed on Metal1 to Metal4 and Via1 to Via3. No cell was added,
removed, moved or resized, and every other layer, the clock trees, pads and fill elsewhere are
release 1.1's (signoff/plywood_eco.toml, [frozen]).

Release 1.1 (11791c5, run 13) added spare cells to release 1.0, so that a later fix can be made in metal and vias only:
43 groups of tied, don't-touch gates, delay cells, diodes and scan flip-flops in every region that
the SRAMs bound (doc/plan.rst section 11). The RTL, outline, pad ring, macro places, power grid,
constraints and function are those of release 1.0. The flow gained a clock tree of its own for the
registers of each SRAM channel (doc/plan.rst section 8).

| Figure | Release 1.0 (run 10, 08feb1a) | Release 1.1 (run 13, b7a1f31) |
|---|---|---|
| spare cells | none | 719 in 43 groups (47 scan flip-flops, 143 ties), 9,391 um2, 1.07% of the standard-cell area |
| cells as placed | 42,316 | 42,173 |
| utilization | 52.28% | 52.04% |
| setup, worst over modes and corners | +0.059 ns | +0.062 ns |
| hold, worst over modes and corners | +0.024 ns | +0.026 ns, fast corner |
| core clock insertion / skew, slow | 3.019 / 0.543 ns | 2.859 / 0.454 ns |
| I/O clock insertion / skew, slow | 1.412 / 0.226 ns | 1.593 / 0.179 ns |
| balance buffers in the clock trees | 105 | 156 |
| hold buffers | 3.40% of cell area | 2.43% (1,302 delay cells) |
| power, typical corner | 90.5 mW | 88.1 mW |
| static IR drop, VDD / VSS | 0.49% / 0.52% | 0.47% / 0.42% |
| scan chains | 2,641, 2,640, 2,640, 227 | 2,654, 2,653, 2,653, 235 |

The first closing run of release 1.1, run 12, passed sign-off and the release run but missed the
project's core clock targets (insertion 3.564 ns, skew 0.685 ns): the tree builder, which places its
branch points as if the core were empty, fed the registers at the far end of the west SRAM channels
from buffers in the south logic, about 1.1 mm round the SRAM ends, and branch balancing raised the
rest to them with 471 buffers (runs/signoff_run12.rst). Run 13 gives each channel's registers a
driver at the channel's mouth before the tree is built, so each channel has a tree of its own: the
raw tree spread fell from 2.000-3.280 ns to 1.927-2.763 ns, balancing needed 156 buffers, and the
trees met both limits with margin (runs/signoff_run13.rst, doc/design_review.rst row S6).

## Targets and measured results

The table gives each target of the specification against the main line, release 2.0, in run 21
(`make signoff` in a clean clone of commit 9a00c3f with an empty build folder, in one command that
exited with status 0, runs/signoff_run21.rst), which is not signed off, and against release 1.2
(revision 2), the signed-off release, in run 15 (`make signoff` in a clean clone of 0fa6b16 beside
the locked limits, runs/signoff_run15.rst). Release 1.1's figures equal release 1.2's except where
the release 1.1 table above says otherwise. Slack is sign-off's worst over both modes and three
corners with extracted parasitics.

| Target | Specification | Main line, release 2.0 (run 21) | Release 1.2 (run 15) |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | **miss:** `SIGNOFF OPEN`, 28 passed, goals open on power alone (listed in tb/pending); the run wrote the record (`--record`) | `SIGNOFF PASS`, 30 passed |
| core clock | 137 MHz (7.299 ns) | setup +0.203 ns | setup +0.062 ns |
| I/O clock | 50 MHz (20 ns) | met within the same figure | met within the same figure |
| hold, extracted | 0 | +0.030 ns, fast corner | +0.026 ns, fast corner |
| function | doc/interface.rst | bench 12 runs (16 items), equivalence 6 of 6, gate simulation 24 of 24 | bench 12 runs with `late` (15 cases), equivalence with the patched synthesis, gate simulation 24 of 24 |
| cycles per hit (workload) | at most 4.1 | 4.007 | 4.007 |
| cycles per hit at 0.67 peaks a hit, three in each group of `FILTER_WIDTH` columns (`make rate`) | at most 4.1 | 4.057 (width 8), 4.060 (width 16) | not measured; the main line before the filter's mend (137211c) gives 4.234 (width 8) |
| row drain | 768 / FILTER_WIDTH | 96.21 cycles (width 8); three peaks in every slot cost 0 cycles | 96.22 cycles (width 8) |
| coverage | 90% lines and branches | passes (3 of 3 items) | passes (3 of 3 items) |
| mutants | 85% of 30, 70% of 20 | passes, three known survivors | passes, three known survivors (doc/plan.rst section 10.2) |
| die outline | 2,491.68 x 2,725.38 um (goal `die_area_um2`) | 6,790,775 um2 | 6,790,775 um2 |
| cells as placed | about 31,000 (first estimate); 43,070 (corrected plan with spares, doc/plan.rst section 7.3) | 42,692 | 42,173, 16 spares in use |
| utilization | 52% | 52.74% | 52.04% |
| spare cells | every logic cell within the plan's distance of each kind (doc/plan.rst section 11) | every logic cell within 290 um | miss: 703 spares left; six kinds in the south over 290 um (worst a nand2, 455 um) |
| global route overflow, detailed route | none, no violation | 0, 0 | ECO route 0 violations; routing check passes |
| slew, capacitance, fanout | Liberty limits | met (electrical 19 of 19; the ECO's second round buffered 5 SRAM inputs over their target) | met |
| insertion delay | at most 3.5 ns | 3.131 ns core, 1.384 ns I/O (slow) | 2.859 ns core, 1.593 ns I/O (slow) |
| clock skew | 0.6 ns core, 0.8 ns I/O | 0.537 ns core, 0.171 ns I/O (slow, common path credited) | 0.454 ns core, 0.179 ns I/O (slow, common path credited) |
| hold buffers | under 8% of cell area | 2.46% (1,358 flow hold buffers, no ECO hold cells) | 2.43% (1,302 delay cells; the ECO's hold cells were not counted then) |
| static IR drop | at most 3% | 0.61% (worst rail) | 0.47% / 0.42% |
| power | on the workload; release 2.0's own goal at most 79.2 mW | **miss:** 87.55 mW, typical corner; idle 12.03 mW | 88.08 mW, typical corner; idle 36.74 mW |
| current density | technology LEF limits | 0 segments over | 0 segments over |
| scan flush | all four chains | pass | pass, chains of 2,654, 2,653, 2,653 and 235 |
| reset simulation | no control output unknown | pass on the final netlist | pass on the final netlist |
| antennas, kit deck without diode credit | ratio at most 200 | 0 markers (`make antenna-strict`); `check_antennas` 0 nets | 0 markers; `check_antennas` 0 nets |
| DRC with density | clean | clean, fill and seal ring in | clean, fill and seal ring in |
| kit's recommended rules TM2.bR, MIM.gR, npn13G2.bR (`make drc-recommended`) | no marker | 0 markers | **miss:** TM2.bR (`plywood:drc:rule/TM2.bR`): the same core ring, its lines 3.0 um apart, gave 2 markers on the main line at 739717b; this check was not run on release 1.2's GDS |
| LVS | clean | 24 of 24 items | 24 of 24 items |

## Status

RTL freeze was declared at commit ad1d59c; one change followed it, with its reason from run 7's
sign-off timing: the register slice between the hit FIFO and the sequencer (commit 59aa6fd,
doc/plan.rst section 10.3). The die outline for 52% core utilization is a core of 1,765.92 x
1,999.62 um in a die of 2,491.68 x 2,725.38 um (doc/plan.rst, section 7.1).

Closed:
- Specification (doc/interface.rst, doc/plan.rst), integration notes (doc/integration.rst) and the
  review table R1 to R15, C1 and S1 to S6 with the covering test or run of each finding
  (doc/design_review.rst).
- Murphi models of the bank operations and the bank pipeline (`make model`), with every rejected rule
  shown failing.
- Full-size RTL of every unit with the ten SRAMs, the reference model and the self-checking testbench
  (eleven runs, all passing), line and branch coverage above 90%, in CI since the freeze.
- Constraints for `func` and `shift` (with `rst_n` held high in shift), the flow to GDS with scan,
  clock trees with a trunk and centre tap, a tree of its own in each SRAM channel and the SRAM clock
  pins on the register tree, diodes at the SRAM inputs, and the two-round post-route ECO (clock
  balance, SRAM pins, setup and hold).
- Core clock skew and insertion: 0.543 ns and 3.019 ns on run 10 (release 1.0; three attempts in
  runs/clock_skew.rst), 0.454 ns and 2.859 ns on run 13 (release 1.1).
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
  (generated, run 13) and a hand-off view.

Release 2.0 (doc/plan.rst section 13) is the main line: a new mask set with revision 2's function
and at least 10% less workload power (at most 79.2 mW, goal `power_mw` in signoff/plywood.toml),
with every other target held. It is not signed off, and release 1.2 stays the signed-off release.
Run 18 (runs/signoff_run18.rst) is its first full pass to sign-off, run 19
(runs/signoff_run19.rst) the pass with the clock fanout split, run 20 (runs/signoff_run20.rst)
the pass with the core ring's supplies 5.0 um apart, and run 21 (runs/signoff_run21.rst) the pass
with the routing stages' antenna margin; tb/pending lists what they leave open.
- Done: revision 2 is the main line. eco/revision2.patch is folded into the RTL, the reference model
  and design.json; the testbench and its cases are the locked ones (`make vectors` writes the cases
  unchanged), with twelve runs, `late` included. The revision 2 ECO (eco/ and
  signoff/plywood_eco.toml) stays in the tree for release 1.2's build and runs only at a8052f0.
- Done: `make power-breakdown` and `make power-idle` (workload and idle power by group, unit, clock
  branch and gate, with each SRAM's access energy as an estimate), both in `make scripts` and shown
  failing on a cut table. The power plan (doc/plan.rst section 13) with review rows P1 to P8
  (doc/design_review.rst), and its 20 clock gates on each bank's pipeline, the crossbar's lane fields
  and drain registers, the centroid unit and the sequencer's tag stages.
- Done: the maximum filter takes its verdict as a slot enters the judged register, so a slot with up
  to three peaks costs the drain no cycle (doc/plan.rst section 3). The rate check (`make rate`, in
  CI and in `make scripts`, `make check-rate-fault` for its bad inputs) measures cycles per hit at
  0.67 peaks a hit with three peaks in every group of `FILTER_WIDTH` columns, and the drain of a row
  with three peaks in every slot against the same row without peaks, on the chip (width 8) and on
  `plywood_core` (width 16). Before the mend it failed (4.234 and 4.195 cycles a hit, 33 and 16
  cycles of row cost); after it, 4.057 and 4.060, 0 and -3 cycles. The stall counters of its bench
  show no cycle lost in the centroid unit or the record packer, and the remaining 0.057 cycles a hit
  at width 8 are the records still queued for the output bus when the frame's last row is judged.
- Done: the tree stage for the gated design. Gates inside an SRAM channel move to the channel's
  mouth and stay on the root net, and gates with at least 400 registers over at least 1.2 mm are
  cloned into slices of at most 200 (doc/plan.rst section 13.3). Run 18 balanced with 181 buffers
  and met insertion and skew (3.168 ns and 0.509 ns core, slow corner), and run 19 with 187 (3.031
  ns and 0.471 ns).
- Done: the hold-area script counts the post-route ECO's `hold_eco` delay cells with the flow's hold
  buffers, and fails on a hold cell of neither name (`make check-hold-area-name-fault`). Run 19 has
  1,370 flow hold buffers and no ECO hold cell, 2.49% of the cell area (run 18: 1,395 and none, 2.53%).
- Done: run 18's sign-off failed on clock fanout, where the root buffers of six compact gated
  branches drove 16 to 32 leaf buffers. The tree stage now splits the loads of any clock net with
  more than eight (commit 6a20183), and in run 19 every check passed but the power goal
  (`SIGNOFF OPEN plywood (not signed off): 29 passed; open: goals`): setup
  +0.101 ns, hold +0.039 ns, core insertion 3.031 ns and skew 0.471 ns, DRC and LVS clean.
- Done: the core ring's VDD and VSS lines stand 5.0 um apart (commit 4467daa). At 3.0 um, the
  ring's north and south sides, TopMetal2 lines 10 um wide side by side over the core's width, broke
  the kit's recommended rule TM2.bR (at least 5.0 um beside a TopMetal2 line wider than 5.0 um over a
  parallel run above 50 um): `plywood:drc:rule/TM2.bR`, 2 markers on 739717b, at (1245.84, 346.38)
  and (1245.84, 2379.00) um. The sign-off run did not report them. As shipped, the kit's deck checks
  the lines against a derived layer of their wide parts, which repeats their own edges, and each
  such copy shields the facing edge, so the deck finds no two wide lines too close. `make
  drc-recommended` runs the kit's deck from a run-time copy in which that check is transparent, over
  the tables of the recommended rules TM2.bR, MIM.gR and npn13G2.bR, on the finished GDS, and fails
  on any marker; it is in `make scripts`, and `make check-drc-recommended-fault` (in CI) shows it
  failing on two 10 um lines 3 um apart. On the power grid's TopMetal2 built with the ring 3.0 um
  apart it marks both gaps (4 edge pairs, each gap counted from both sides), and with 5.0 um none.
  Run 20, with the ring 5.0 um apart, gives 0 markers on its finished GDS, and every sign-off
  check passes but the power goal (`SIGNOFF OPEN plywood (not signed off): 28 passed; open:
  goals`): setup +0.121 ns, hold +0.036 ns, core insertion 3.141 ns and skew 0.510 ns (slow), DRC
  and LVS clean.
- Done: global routing runs without `pin_access` (commit b2e7024). With it, OpenROAD 26Q2 stopped
  the stage's hold repair on run 20's tree with DRT-9419 (an instance not found in the detailed
  router's instance set), three times alike; the detailed router computes its own pin access.
- Done: the post-route ECO's second round also runs when an SRAM pin is over its slew or load
  target after the first round's routing, and buffers it (commit 5bd1a60). Run 20's first sign-off
  read 0.5958 ns at the peak FIFO's `A_DIN[11]` against 0.5952 ns; the second round buffered 4 SRAM
  inputs and 1 output, and electrical passes 19 of 19.
- Done: every antenna check and repair in the flow (global routing, detailed routing and both
  rounds of the post-route ECO) runs to ratios 10% under the kit's (`ANTENNA_RATIO_MARGIN`,
  flow/antenna_margin.tcl), and each stage writes its database with the kit's own ratios, which
  sign-off's antenna check reads. OpenROAD's checker and the kit's deck without diode credit read
  different ratios on the same net: on run 20 the deck gave 24 markers on three gates at 200.06
  to 200.62 against 200, where the checker read 199.10 to 199.90, and every repair had stopped at
  the checker's limit. `repair_antennas -ratio_margin` lowers only the per-layer ratios, not the
  cumulative metal ratio that binds here, so the margin lowers the technology's ratios in memory
  for the stage. The kit's diffusion-dependent ratios have no Tcl setter and stay as they are,
  which holds the margin only while no pin has diffusion under their 0.16 um2 step; the script
  stops on any LEF that has one. `make check-antenna-margin` (in CI) checks the lowered and restored
  ratios on the kit's LEFs, and `make check-antenna-margin-fault` (in CI) shows it failing on a
  pin with 0.1 um2 of diffusion. Run 21, `make signoff` in a clean clone of 9a00c3f with an empty
  build folder, gives 0 markers under the strict deck with 693 diodes (run 20: 673), and every
  sign-off check passes but the power goal (`SIGNOFF OPEN plywood (not signed off): 28 passed;
  open: goals`): setup +0.203 ns, hold +0.030 ns, core insertion 3.131 ns and skew 0.537 ns (slow),
  DRC and LVS clean. Every project script and the views pass, and `make signoff` exits with status
  0.
- Open: power. Run 21 draws 87.55 mW on the workload (run 20: 87.53 mW, run 19: 87.59 mW, run 18:
  87.62 mW), 1.34 mW below run 16 (88.883 mW, the main line before the gates) against the 79.2 mW goal. The gates took 4.45 mW from the flip-flops, and the
  gated branches' own trees added 3.67 mW to the clock network; the eight bank gates are open 98.5%
  of the workload and their branches draw 10.18 mW. Idle, the chip draws 12.03 mW (runs 20 and 21; 11.96 mW in run 19) against 36.88 mW.
  The plan's other sources were not tried, no RTL freeze is declared for release 2.0, and the outline
  stays release 1.2's.

Revision 2 (doc/plan.rst section 12), release 1.2 (development run 14, closing run 15;
runs/signoff_run14.rst, runs/signoff_run15.rst). The files and targets named here are those of
commit a8052f0:
- Done: the interface text of revision 2 (doc/interface.rst section 5.2); eco/revision2.patch with the
  RTL, model and bench changes and the new bench run `+test=late`, applied by `make rev2-source` to a
  copy in build/rev2 and synthesized by `make rev2-synth`; the ECO stage (`make rev2`), which checks
  its start against eco/release_1.1.digest, connects 16 spares in three south groups, moves the D
  pins of the payload register's bits 2:0, routes only the new wiring in a copy with every other
  wire held, splices it into release 1.1's database, redoes fill on Metal1 to Metal4 only and runs
  `check_antennas` and the strict antenna deck; signoff/plywood_eco.toml; `make signoff` building
  and signing off both revisions; CI running the revision 2 bench.
- Shown failing once on a bad input: the digest check (`make check-rev2-digest-fault`), the clock
  comparison (`make check-rev2-clocks-fault`), the spare check's used list (`make
  check-rev2-spares-fault`), and the revision 2 bench on release 1.1's RTL and netlists (`make
  check-rev2-bench-on-release`).
- Release 1.1 rebuilt from a clean clone matches run 13's digest on every instance place and every
  GDS layer, and signs off again with the same record (run 14a, and run 15 on a machine with no
  earlier build).
- Run 15: both configurations `SIGNOFF PASS` from one `make signoff`, both release runs `SIGNOFF
  PASS` with `record` passing, every project script on both revisions passing but revision 2's spare
  distance (below), and the views of both revisions built and read back.
- The cause of the GDS stage's segmentation fault in run 13 (below); run 15's GDS stage ran through.

Open:
- Revision 2's spare check misses the plan's distance: with 16 spares used, six kinds in the south
  region lie farther than 290 um from some logic cell (the worst, a nand2, 455 um; runs 14 and 15),
  listed in tb/pending as a row of release 1.2. `make signoff` at a8052f0 exits with status 1 on it, after both sign-off runs have
  passed.
- Releases 1.0 to 1.2 break the kit's recommended rule TM2.bR on the core ring
  (`plywood:drc:rule/TM2.bR`, 2 markers): their power grid puts the ring's VDD and VSS lines 3.0 um
  apart, where 5.0 um are needed on the north and south sides. Their sign-off runs did not report it
  (release 2.0 above says why). Those releases are frozen, and the main line mends it.
- The GDS stage's segmentation fault of run 13 has its cause: `flow/finish_gds.py` hands its fill
  check a Region that Python frees before the tiling processor reads it, so some runs crash and the
  others read no drawn shapes at all. Release 1.1's fill check therefore never checked fill against
  drawn metal; release 1.1 rests on the kit's DRC, which passed. Release 1.1's flow scripts are kept
  as they are, so the fault stays there; eco/finish_gds_eco.py keeps its inputs alive and checks
  fill against drawn metal on the changed layers itself.
- New ECO wires keep the technology's spacing to clock wires, not the clock tree's wider
  non-default spacing.
- Listed weaknesses, none of them a missed target: three mutants survive the bench (doc/plan.rst
  section 10.2); sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS, and the
  release run leaves the kit's extra DRC rules out at this size; equivalence is proved with
  `scan_en` low and leaves the `scan_out` ports to the scan flush simulation; power rests on
  activity without cell delays, so glitch power is left out.
- Spare-cell limits: the 76 endpoints with under 0.7 ns of slow-corner setup slack in release 1.0
  (the bank loop, SRAM inputs, the filter's line assembly) are too tight for a fix in metal that adds
  delay (doc/plan.rst section 11.3); the spare check judges gates and flip-flops and reports the
  repairs' buffers and delay cells apart (run 13: the farthest, a long-wire buffer in the south,
  645 um from a spare buffer).
- The tree stage prints over 1,000 warnings "STA-0101 object 'NULL' not found" during branch
  balancing, as in release 1.0; the balance reaches its window, and the cause was not traced.
- The locked cell limit (62,000) is twice the specification's about 31,000 cells; the project plans
  43,070 with the spares (doc/plan.rst section 7.3).


## Use

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang reader, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP
SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/plywood.toml --only lock,design,bench,coverage,mutants` (the twelve
runs of the locked testbench, `late` included), the rate check (`make rate`), the recommended-rule
check on its bad input (`make check-drc-recommended-fault`), the antenna margin's check on the
kit's LEFs and on a bad one (`make check-antenna-margin`, `make check-antenna-margin-fault`), the
flow through placement, `signoff run --early`
on the placed database, the floorplan check and the spare check.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run of design.json |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement in build/flow |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-spares` | holds the placed design's spare groups to doc/plan.rst section 11 |
| `make signoff` | the flow to the routed database, `make eco`, `make gds`, the whole sign-off run with `--record`, the project's scripts and `make views`; about three hours at eight threads on a 15-core machine (run 18); `make clean` first for a run from nothing |
| `make eco` | the two-round post-route ECO of the routed database into the eco variant |
| `make gds` | seal ring and fill of a routed GDS into plywood.gds |
| `make rate` | the rate check: cycles per hit at 0.67 peaks a hit with three peaks in each group of `FILTER_WIDTH` columns, and the row drain with and without three peaks in each slot, on the chip and on `plywood_core`, from a bench of its own (tb/rate_tb.sv); `make check-rate-fault` shows it failing on bad logs, a limit it must miss and a time-out |
| `make scripts` | the rate check, reset simulation, clock report, hold-buffer area, utilization, current density, scan flush, spare check (`make spares`), the strict antenna deck, the recommended-rule check (`make drc-recommended`), the power breakdown and the idle power on a final database |
| `make power-breakdown` | workload power by group, unit, clock branch and clock gate from sign-off's instance table, with an estimate of each SRAM's access energy |
| `make power-idle` | the same breakdown for an idle chip (both clocks running, no hits), from a simulation of the final netlist |
| `make power-place` | workload power of a placed database (`PLACE_POWER_ODB`, default the flow's 3_place.odb) with placement parasitics and ideal clocks, its breakdown, and the flip-flop clock pins on free and gated branches; `PLACE_POWER_BASELINE` compares with another run's power_place.csv. No tree is built, so its figures leave out the tree's buffers. About half an hour, most of it the Verilator build and the reading of a 2 GB dump; `make check-power-place-fault` shows it failing on a cut activity table |
| `make scripts-faults` | shows each project script failing on a bad input, the spare check among them (`make check-spares-fault`) |
| `make picture-spares` | layout picture of the final database with the spare groups highlighted |
| `make views` | the hand-off views of the signed-off database into build/views, each read back by a second tool |
| `make repair-census` | repair buffers and tie cells of a final database by cause (a report) |
| `make antenna-strict` | the kit's antenna deck without the diode credit, on the GDS before fill |
| `make check-antenna-margin` | the routing stages' antenna margin (flow/antenna_margin.tcl) applied to and restored from the kit's LEFs; `make check-antenna-margin-fault` shows it failing on a cell LEF with a pin diffusion below the step of the kit's diffusion-dependent ratios |
| `make drc-recommended` | the kit's recommended rules TM2.bR, MIM.gR and npn13G2.bR (with the rest of their tables) on the finished GDS, TM2.bR with its separation check transparent; `make check-drc-recommended-fault` shows it failing on two 10 um TopMetal2 lines 3 um apart |

The main line is checked beside the lock of release 2.0, which holds the limits file, the testbench
and its cases. Each earlier release was signed off beside the lock of its time, which held only its
limits file, so it is rebuilt from a fresh clone at its commit, beside a lock that holds that
commit's signoff/plywood.limits.toml and no testbench.

Release 1.2 (a8052f0) builds release 1.1 and, on it, revision 2:

    git checkout a8052f0
    make signoff
    signoff run signoff/plywood.toml --release
    signoff run signoff/plywood_eco.toml --release

The revision 2 ECO (eco/ and signoff/plywood_eco.toml) stays in the tree for that build. The main
line carries revision 2 in its RTL, so neither the Makefile nor CI uses those files, and they run
only at a8052f0.

The views of release 1.2 land in build/views_rev2 and those of release 1.1 in build/views (GDS,
netlists, SDC of each mode, SPEF and Liberty models at three corners, LEF abstract, pad list, spare
table, clock report and clock-to-out band; doc/integration.rst section 7). Release 1.1 alone is built
the same way at 11791c5, and release 1.0 (no spare cells) at 08feb1a, each with `make signoff` and
then `signoff run signoff/plywood.toml --release`, which compares the release run with that commit's
runs/signoff.csv.
