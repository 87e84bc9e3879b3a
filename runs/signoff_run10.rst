==========================================================
Run 10: closing run and release
==========================================================

Run 10 is ``make signoff`` from a clean clone that lies beside the project's checkout, next to the
locked limits, so that ``lock`` is judged in the same run. It carries the changes since run 9b:
the trunk and centre tap of the clock trees and the routed-tree balance in the ECO
(runs/clock_skew.rst), a diode beside each logic-driven SRAM input before global routing, tie cells
shared along the SRAM pin rows, ``rst_n`` held high by case analysis in ``shift``, a second ECO
round for setup and hold, and the strict antenna deck and the hand-off views inside ``make
signoff``. It was run in two parts from one routed database:

- **Run 10a**: the flow stages at commit 106035d, the ECO, the GDS stage, the whole sign-off, the
  scripts and the views at commit edab690. Between the two, only ``flow/eco.tcl``,
  ``flow/eco.mk``, the census script and documents changed. An earlier start of the clone with the
  one-round ECO was ended during the ECO, once a working build of the same flow had shown the hold
  miss of section 2.
- **Run 10b**: the same clone pulled to commit 08feb1a, with two more grids of Metal2 fill
  (0f26e4a, 08feb1a); ``make signoff`` redid the GDS stage, the whole sign-off, the scripts and the
  views. ``signoff run --release`` ran on the same build beside it.

The routed layout is ``runs/pictures/route_run10.png`` and the clock nets
``runs/pictures/clocks_run10.png``.

1 Flow
======

At eight threads the flow took 53 minutes from synthesis to the flow's GDS: placement 4 minutes,
clock trees and timing repair 20, global route 6, detailed route 21. Synthesis gave 32,097 cells,
as on run 9. The tree stage's lines::

    [INFO FLW-0960] SRAM constant inputs share 442 tie cells, 2112 removed
    [INFO FLW-0949] core_clk trunk buffer at the pad, tap at (1246, 1444) um, 1228 um to the farthest root
    [INFO FLW-0949] io_clk   trunk buffer at the pad, tap at (1272, 2171) um, 335 um to the farthest root
    [INFO FLW-0948] 105 balance buffers in the clock trees
    worst slack max -0.11, min -0.05, tns max -0.17 (global-route parasitics)
    [INFO FLW-0970] 501 antenna diodes at SRAM inputs

Global routing ended with no overflow (Metal2 27.9%, Metal3 24.5% of resources), detailed routing
with no violation, and ``check_antennas`` found no net or pin violation.

2 ECO
=====

The first round read the routed database with the base run's SPEF, scaled per corner as sign-off
scales it, balanced the core tree again, buffered SRAM pins and repaired setup and hold::

    before   slow  setup   0.069 ns  hold   0.161 ns
    before   fast  setup   4.368 ns  hold   0.004 ns
    core_clk pass 1, sinks 2.555 to 2.893 ns, 21 balance buffers
    core_clk pass 3, sinks 2.630 to 2.886 ns, 2 balance buffers
    Buffers at 30 SRAM inputs and 6 SRAM outputs
    500 cells added (7816.4 um2), 0 resized, 973 nets to route again
    after    slow  setup   0.059 ns  hold   0.073 ns
    after    fast  setup   4.413 ns  hold  -0.020 ns

The 66 endpoints under zero were ``working_template_q`` registers of the configuration, fed
directly from ``programmed_template_q``. Their launch clock passes ``clknet_leaf_7_inner_core_clk``,
which was routed again because a balance buffer took one of its loads, and came out 0.037 ns
earlier than the hold repair had seen it. The second round (commit 6698a15) repairs setup and hold
on the first round's extracted database when either misses, and changes no clock net::

    before   fast  setup   4.413 ns  hold  -0.020 ns
    255 cells added (4164.0 um2), 0 resized, 508 nets to route again
    after    slow  setup   0.059 ns  hold   0.082 ns
    after    fast  setup   4.413 ns  hold   0.024 ns

Both rounds routed with no violation. The two rounds took 19 minutes.

3 Run 10a: whole sign-off
=========================

``signoff run signoff/plywood.toml --record`` on the eco variant and its ``plywood.gds``::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  lvs          24 of 24 items passed, 1266 s
    FAIL  drc          3 of 4 items passed, 2474 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for
              any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00) in plywood
    PASS  goals        3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_hit=4.007 synth_cells=32097 die_area_um2=6.7908e+06 core_area_um2=3.5312e+06
             cell_area_um2=8.8358e+05 wire_length_um=3.017e+06 power_mw=90.48 period_ns=7.299
             setup_slack_ns=0.058675 hold_slack_ns=0.023775 timed_endpoints=41854 exceptions=12
             excepted_endpoints=168 max_delays_ns=7
    SIGNOFF FAIL plywood (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, ``lock`` among them. The GDS stage had read the same window as low
(Metal2 24.88% at (800, 800) on its 20 um grid) and had printed it as outside the kit's limits.
More cells stand in the spine beside the SRAM columns than on run 9 (diodes and ECO buffers), where
the routing leaves Metal2 thin, and run 9b's fill reached 26.5% there. Two more grids of 1 um
squares at quarter-pitch shifts take the window to 25.50% on the same layout (commit 0f26e4a).
``runs/signoff.csv`` was taken from this run's ``--record`` and committed before the release run.

Worst paths (``build/signoff/plywood/timing``)::

    setup/func/slow_1p08V_125C   +0.059 ns  bank 0 read_data_q[5] -> bank 0 result_newer_q[7]
    setup/func/typ_1p20V_25C     +2.784 ns  bank 0 read_data_q[5] -> bank 0 SRAM A_DIN[5]
    hold/func/fast_1p32V_m40C    +0.024 ns  configuration programmed_template_q[356] -> working_template_q[356]
    hold/func/slow_1p08V_125C    +0.082 ns  filter gen_assembly[1].data[117] -> extended_line[276] (scan input)
    setup/shift/slow_1p08V_125C  +5.015 ns  configuration flag_address -> status flag synchronizer
    ir    drop/VDD 0.493 % (at most 3), 5.91 mV; drop/VSS 0.521 %, 6.26 mV
    power 90.48 mW on the workload at the typical corner (internal 69.8, switching 20.7, leakage 0.014;
          clock 21.0, macros 27.2, pads 5.8)

The register slice's enable (``u_word_slice.out_valid`` to ``out_data``), the worst setup path of
run 9b at +0.061 ns, is no longer the worst; every path in ``func`` at the slow corner has at
least +0.059 ns. In ``shift`` the excepted endpoints fell from 16,474 to 168 with ``rst_n`` held by
case analysis, and the timed endpoints from 50,007 to 41,854.

Project scripts on run 10a (``make signoff`` runs them after sign-off)::

    reset_sim: PASS          hit_ready rose 264 core_clk cycles after the release, 0 errors
    clock_report: PASS       core_clk slow: insertion 3.019 ns, skew 0.543 ns (no credit 0.691)
                             core_clk fast: 1.324 ns, 0.258 ns; io_clk slow: 1.412 ns, 0.226 ns;
                             io_clk fast: 0.596 ns, 0.090 ns
    hold_area: PASS          3.40% of the cell area (1,837 delay cells) against under 8%
    utilization: PASS        52.28% against 52.0% +/- 1.5 points
    cells as placed          42,316 (printed against the first estimate of 31,000, +36.5%): 8,148 flops,
                             33 clock gates, 21,212 other logic, 6,795 repair buffers, 3,205 clock tree,
                             1,837 hold buffers, 444 tie cells, 642 antenna diodes
    current_density: PASS    0 segments over their limits; worst Metal1 28.6%, Metal3 13.3%
    scan_flush: PASS         chains of 2,641, 2,640, 2,640 and 227 flops, 0 mismatches,
                             0 clears of 1,381 reset nets during shift
    antenna-strict: PASS     0 markers (run 9b: 4 SRAM input gates at ratios 206 to 218)
    views: PASS              every view written from the eco database and read back by a second tool

``make repair-census`` on the same database sorts the 6,795 repair buffers by cause: 4,717 are the
floor that the fanout limit of 8 sets (scan enable 1,168, reset 1,162, drain selects 795, other
wide nets 1,592), and 677 come from the tree stage's slew repair. doc/plan.rst, section 7.3, gives
the corrected plan.

4 Run 10b and the release run
=============================

The clone was pulled to commit 53947ce, whose only change to what ``make signoff`` builds is the
Metal2 fill. ``make signoff`` redid the GDS stage (Metal2 lowest window 25.49% at (800, 800) on the
stage's own grid), the whole sign-off with ``--record``, the scripts and the views. A first start
at 53947ce shifted the two new fill grids by 0.4375 um, off the 5 nm drawing grid, and the release
run found 74,948 off-grid fill squares (``metal2_filler_Offgrid``); both runs were ended, the shifts
became 0.44 and 1.31 um (commit 08feb1a), and both were started again. The records below are of
that second start, at 08feb1a, whose files differ from 53947ce only in the fill script.

``signoff run signoff/plywood.toml --release`` on the same build, beside run 10b's sign-off::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed   (note: the design has 29389 of the 62000 cells planned)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 899 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          24 of 24 items passed, 1271 s
    PASS  record       19 of 19 items passed
    figures: bench_cycles_per_hit=4.007 synth_cells=32097 die_area_um2=6.7908e+06 cell_area_um2=8.8358e+05
             power_mw=90.48 period_ns=7.299 setup_slack_ns=0.058675 hold_slack_ns=0.023775
    SIGNOFF PASS plywood: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv``, committed from run 10a's
``--record`` before the release run started. Run 10b's ``--record`` wrote the same file again
with no difference (the clone's checkout stayed clean).

Run 10b's own sign-off, with the whole DRC deck and density::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  lvs          24 of 24 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 2490 s
            note: not counted: 895 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ...)
    PASS  goals        3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS plywood: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack, drop and power equal run 10a's (section 3). The scripts read the same database again and
gave the same figures: reset_sim, clock_report (core skew 0.543 ns slow, insertion 3.019 ns),
hold_area (3.40%), utilization (52.28%), current_density, scan_flush and antenna-strict (0 markers)
passed, ``make views`` passed, and ``make signoff`` exited 0.

5 Not checked
=============

- Sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS, as the kit ships them,
  and the release run did not run the kit's extra rules ("a release of over 10,000 cells").
- ``equiv`` and ``rtl`` compare with ``scan_en`` low and leave the four ``scan_out`` outputs out;
  the scan flush simulation covers the chains.
- The clock report, the strict antenna deck and the census read the database of runs 10a and 10b,
  which is the same; run 10b changed only the fill of the GDS.
