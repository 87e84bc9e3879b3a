==========================================================
Run 9: first full pass to GDS and whole sign-off
==========================================================

Run 9 is the first pass of ``make signoff`` from a clean clone: synthesis, floorplan, placement,
scan stitching, clock trees, routing, the routed-database ECO, seal ring and fill, the whole
``signoff run`` in both modes at the slow, typical and fast corners, and the project's scripts. It
was run twice from the same routed database:

- **Run 9a**: the flow stages at commit ca6ff66 (the first commit with the register slice
  between the hit FIFO and the sequencer), the ECO and GDS stages and the whole sign-off at commit
  e9d802e. Two stops of the GDS stage (segmentation faults in KLayout's tiled fill check) were
  fixed on the way (commits 3cf171e and e9d802e), and ``make signoff`` was started again; stages
  already built were kept.
- **Run 9b**: the same clone pulled to commit 66b0637, with setup repair in the ECO (8e2a29c) and
  Metal2 fill of at least 1 um (51f2188); ``make signoff`` redid the ECO, the GDS stage, the
  whole sign-off and the scripts.

The files that the flow stages read (RTL, constraints, ``flow/config.mk`` and the hook scripts up
to the final report) are the same at ca6ff66 and 66b0637; the commits between them change only
``flow/eco.tcl``, ``flow/eco.mk``, ``flow/finish_gds.py``, ``signoff/pending`` and documents. The
routed layout is ``runs/pictures/route_run9.png``.

Flow
====

At eight threads the flow took 3,229 s from synthesis to the flow's GDS: clock tree and timing
repair 1,258 s, global route 337 s, detailed route 1,326 s. Synthesis gave 32,097 cells (the
sign-off command's ``synth_cells``). Global routing ended with no overflow (Metal2 27.9%, Metal3
22.7% of resources), setup repair at global route reached +0.210 ns against its 0.2 ns margin,
and detailed routing ended with no violation; ``check_antennas`` found no net or pin violation.

The ECO (``flow/eco.tcl``) read the routed database with the base run's SPEF, scaled per corner as
sign-off scales it. Its own lines::

    run 9a  before   slow  setup  -0.017 ns  hold  -0.093 ns
            before   fast  setup   4.362 ns  hold   0.016 ns
            Buffers at 47 SRAM inputs and 2 SRAM outputs
            86 cells added (1315.4 um2), 0 resized, 168 nets to route again
            after    slow  setup  -0.016 ns  hold   0.185 ns
            after    fast  setup   4.362 ns  hold   0.033 ns
    run 9b  repair setup: 1 instance resized, WNS -0.017 -> +0.057 ns (estimate)
            86 cells added (1315.4 um2), 1 resized, 170 nets to route again
            after    slow  setup   0.061 ns  hold   0.185 ns
            after    fast  setup   4.364 ns  hold   0.033 ns

Both ECO rounds routed with no violation after one antenna round, and moved the 52 chip terminals
onto the bond pads' Metal5. The ECO took 11 minutes.

Run 9a: whole sign-off
======================

``signoff run signoff/plywood.toml --record`` on the eco variant and its ``plywood.gds``::

    FAIL  electrical   19 of 21 items passed
            fail pending/slew/*: nothing fails under the pending row plywood:electrical:slew/*: remove the row
            fail pending/capacitance/*: nothing fails under the pending row plywood:electrical:capacitance/*: remove the row
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.016119 ns (at least 0), u_core.u_accumulator.gen_bank[0].u_bank.
              forward_older_q$_DFF_PN0_/Q to u_core.u_accumulator.gen_bank[0].u_bank.u_memory.u_macro/A_DIN[1];
              1 of 16831 endpoints miss, by 0.01612 ns in all
    PASS  lvs          24 of 24 items passed, 1032 s
    FAIL  drc          3 of 4 items passed, 2310 s
            fail rule/M2Fil.a1: 18497 of 'Min. Metal2:filler width = 1.00' at (1284.50, 1370.25) in plywood ...
            note: not counted: 895 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ...)
    figures: bench_cycles_per_hit=4.007 synth_cells=32097 cell_area_um2=8.8442e+05 wire_length_um=2.9269e+06
             power_mw=90.504 period_ns=7.299 setup_slack_ns=-0.016119 hold_slack_ns=0.033485
    SIGNOFF FAIL plywood (not signed off): 25 passed; failed: drc, electrical; open: slack;
             not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, bench, coverage, mutants (the three known survivors),
gatesim (22 of 22), equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
power (90.5 mW on the workload at the typical corner), ir (VDD 0.50%, VSS 0.43% against 3%),
corners, parasitics, clocks, constrained, sdc, exceptions and goals (``cycles_per_hit`` 4.007).
``lock`` was not applicable in the clone, which lies outside the folder that holds the locked
files; CI compares them on every run.

The register slice cleared the hit FIFO path that missed by 0.225 ns on run 7; the worst setup
path is now an SRAM data input of bank 0 that ends in a single-drive buffer on a 148 fF wire
(0.83 ns). The setup repair of run 9b resizes that buffer. The electrical rows for SRAM slew and
load had nothing left under them after the ECO and were removed. The fill's Metal2 bars were
0.6 um wide, against the 1 um minimum of fill width (M2Fil.a1); run 9b fills Metal2 with 5 um
squares at 5.6 um and two more shifted grids of 1 um squares, and its lowest 800 um window reads
26.5% against 25% (the GDS stage's own figure).

Project scripts on run 9a::

    reset_sim: PASS          (netlist eco/6_final.v; hit_ready rose 264 core_clk cycles after release)
    clock_report: FAIL       core_clk slow insertion 2.996 ns, skew 0.617 ns against 0.6 (no credit 0.758)
                             core_clk fast 1.319 ns, 0.305 ns; io_clk slow 1.390 ns, 0.175 ns; fast 0.588 ns, 0.075 ns
    hold_area: PASS          2.32% of the cell area (1,254 delay cells) against under 8%
    utilization: PASS        52.31% against 52.0% +/- 1.5 points
    cells as placed          43,142 against 31,000 planned (+39.2%)
    current_density: PASS    0 segments over the technology LEF's DC limits; worst Metal1 30.8%
    scan_flush: PASS         chains 0 to 2 (2,641, 2,640, 2,640 flops) on core_clk, chain 3 (227) on io_clk,
                             1,340 reset nets watched, 0 clears during shift

The core skew miss lies between the latest sink, a bank 3 result register at 2.996 ns late, and
the earliest, a centroid register; the credited common path is the root's first split. The
stricter antenna deck of the kit's notes (the kit's antenna deck with the diode credit removed,
written at run time) was run by hand on run 9a's ``6_final.gds`` in 11 minutes: it found four
gates whose cumulative metal ratio lies between 206 and 218 against the limit of 200, on nets that
the routing check and ``check_antennas`` pass (run 9b below).

Run 9b: whole sign-off
======================

``make signoff`` redid the ECO (with setup repair), the GDS stage and the whole sign-off, and ran the
scripts. The GDS stage's density table for Metal2 read 50.11% global and 26.50% in its lowest 800 um
window. The sign-off command's own lines::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          24 of 24 items passed, 966 s
    PASS  drc          3 of 3 items passed, 2238 s
            note: not counted: 895 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ...)
    PASS  goals        1 of 1 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_hit=4.007 synth_cells=32097 cell_area_um2=8.8443e+05 wire_length_um=2.9269e+06
             power_mw=90.504 period_ns=7.299 setup_slack_ns=0.061231 hold_slack_ns=0.033476 timed_endpoints=50007
    SIGNOFF PASS plywood: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable because the clone lies outside the folder that holds the locked files;
``signoff run --only lock`` passes in the project's checkout, and CI runs it. ``runs/signoff.csv`` is
the file that this run's ``--record`` wrote.

Worst paths (``build/signoff/plywood/timing/MODE/CORNER/``)::

    setup/func/slow_1p08V_125C   +0.061 ns  u_core.u_word_slice.out_valid -> u_core.u_word_slice.out_data[12]
    setup/func/typ_1p20V_25C     +2.782 ns  bank 0 forward_older_q -> bank 0 SRAM A_DIN[2]
    hold/func/fast_1p32V_m40C    +0.033 ns  u_peak_path.u_filter.gen_assembly[2].data[70] -> extended_line[86]
    hold/func/slow_1p08V_125C    +0.185 ns  filter judged_marker_data[3] -> peak buffer entry 7 (scan input)
    setup/shift/slow_1p08V_125C  +3.876 ns  rst_n -> ANTENNA_76/A
    ir drop/VDD 0.496 % (at most 3), 5.96 mV; drop/VSS 0.433 %, 5.2 mV
    power 90.5 mW on the workload at the typical corner (internal 69.8, switching 20.7, leakage 0.014;
          clock 21.5, macros 27.1, pads 5.8)

The worst setup path is now the register slice's own enable, from its valid flag through the
sequencer's pop decision into its data registers.

Project scripts on run 9b (``make signoff`` runs them after sign-off and exits 1 on the clock
report)::

    reset_sim: PASS          hit_ready rose 264 core_clk cycles after the release, no control output unknown
    clock_report: FAIL       core_clk slow: insertion 2.996 ns, skew 0.617 ns against 0.6 (no credit 0.758)
                             core_clk fast: 1.319 ns, 0.305 ns; io_clk slow: 1.390 ns, 0.175 ns;
                             io_clk fast: 0.588 ns, 0.075 ns
    hold_area: PASS          2.32% of the cell area against under 8%
    utilization: PASS        52.31% against 52.0% +/- 1.5 points
    cells as placed          43,142 against 31,000 planned (+39.2%): 8,148 flops, 21,212 other logic,
                             6,424 repair buffers, 3,393 clock tree, 2,556 tie cells, 1,254 hold buffers
    current_density: PASS    0 segments over their limits; worst Metal1 30.8%, TopVia2 7.6%
    scan_flush: PASS         all four chains on the final netlist, 0 clears of 1,340 reset nets during shift

``make antenna-strict`` on run 9b's ``6_final.gds`` (9 minutes 45 s) found the same four gates as
on run 9a, all inside SRAMs: bank 7 at (1939.9, 1471), bank 3 at (912.5, 1471) and the hit FIFO at
(712.8, 2274) and (688.8, 2274), each on an input net, with cumulative metal ratios of 218, 210,
206 and 217 against 200 (Ant.b from Metal3 up, no diode).

.. table:: Run 7 and run 9b

   ==============================  ================  =================
   Figure                          Run 7             Run 9b
   ==============================  ================  =================
   core setup WNS, extracted       -0.225 ns (32)    +0.061 ns
   hold WNS, fast, extracted       +0.032 ns         +0.033 ns
   SRAM input pins over slew       22                0
   SRAM outputs over capacitance   12                0
   core skew, slow, credited       --                0.617 ns
   core insertion, slow            --                2.996 ns
   hold-buffer area                2.05%             2.32%
   utilization, routed             52.04%            52.31%
   cells as routed                 42,817            43,142
   DRC with density and fill       --                clean (Pad.fR inside black boxes not counted)
   LVS                             --                clean
   ==============================  ================  =================

Not checked
===========

- The kit's stricter antenna deck (``make antenna-strict``) is not part of ``make signoff``; its
  four gates stand in signoff/pending. On run 9a it was run by hand with the same edit of the deck.
- The core clock skew misses its target by 17 ps; no clock-tree change was tried on this run.
- Sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS, as the kit ships
  them.
