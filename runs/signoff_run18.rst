==========================================================
Run 18: release 2.0, first full pass to sign-off
==========================================================

Run 18 is the main line's flow at eight threads on the files of commit abfaede: release 2.0's clock
gates and the maximum filter that judges a slot as it enters the judged register. It ran in steps on
a machine with no earlier build (``make place``, ``make flow-cts``, ``make flow-grt``, then ``make
signoff``), from the RTL to the GDS, the whole sign-off run with ``--record``, the project's scripts
and the views. Placement took 6 minutes, the tree stage 35, global routing 5,
detailed routing 16 and its antenna round 15, the post-route ECO 25 and sign-off 46 (DRC alone 45).
The routed chip is pictured in ``runs/pictures/route_run18.png``.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 126 s
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst
             clkbuf_0_u_core.u_accumulator.u_crossbar.lane_clk/X 32 (at most 8),
             clkbuf_0_u_core.u_peak_path.u_centroid.pipeline_clk/X 32 (at most 8)
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 87.623 (at most 79.2)
   SIGNOFF FAIL plywood (not signed off): 27 passed; failed: electrical, goals;
     not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, timing at both corners in both modes, DRC with fill and LVS among them.

1 Tree stage
============

Run 17 stopped in the tree stage. A probe of the tree builder's raw result on this run's placement
(placement parasitics, before the trunk and the balancing) found the latest sinks behind the bank
pipeline gates of banks 2, 3, 6 and 7. Those gates stood inside an SRAM channel, hung on the
channel's driver, and came one tree level late, and their own trees ended at 3.27 to 3.61 ns. The
centroid unit's gate, whose 643 registers span 0.78 x 1.33 mm, ended at 3.36 ns. Commit ecac20e
moves a gate inside a channel to the channel's mouth on the root net, and clones a gate with at
least 400 registers over at least 1.2 mm into slices of at most 200 (the centroid unit's gate into
four, the filter's judged-slot gate into three). The probe then read the latest sink at 3.225 ns
instead of 3.612 ns.

.. table:: Tree stage

   ================================  ===============  ===============  ===============
   Figure                            Run 16           Run 17           Run 18
   ================================  ===============  ===============  ===============
   clock gates                       33               53               58 (5 copies)
   raw sinks after trunk, GRT        1.960-2.909 ns   1.857-3.234 ns   2.039-2.879 ns
   balance buffers                   142              460, stopped     181
   core insertion, slow / fast       --               --               3.168 / 1.372 ns
   core skew, slow / fast            --               --               0.509 / 0.244 ns
   I/O insertion, slow               --               --               1.377 ns
   I/O skew, slow / fast             --               --               0.165 / 0.082 ns
   ================================  ===============  ===============  ===============

The clock figures are the project's clock report on the final database with sign-off's extracted
parasitics (``make clock-report``). Run 16 stopped before the ECO and has no clock report.

The builder drove the leaf buffers of six compact gated branches straight from their root buffers,
16 to 32 of them, which is the fanout failure above: the lane fields, the sequencer's tag stages and
two slices each of the centroid unit's and the judged-slot gates. Release 1.2's gated branches were
wider and got tree levels. Commit 6a20183 halves the loads of any clock net with more than eight by
place into groups of at most eight, each behind a buffer of its own, before the trunk is built. On
this placement that added 22 buffers, and balancing then ran from 2.028 to 2.883 ns with 187 balance
buffers. Run 19 is the full pass with that change.

2 Timing, layout and scripts
============================

The table compares the run with release 1.2's closing run (run 15) and, where it has the figure,
with run 16, the routed main line before the gates.

.. table:: Results

   ==================================  ================  ================  ================
   Figure                              Run 15            Run 16            Run 18
   ==================================  ================  ================  ================
   setup, worst of modes and corners   +0.062 ns         --                +0.111 ns
   hold, worst of modes and corners    +0.026 ns         --                +0.030 ns, fast
   cells as placed                     42,173            --                42,692
   utilization                         52.04%            52.20%            52.74%
   clock tree cells                    --                --                3,435 (97,981 um2)
   hold buffers, flow and ECO          2.43%             --                2.53% (1,395 and 0)
   global route overflow               0                 0                 0
   router violations                   0                 0                 0
   static IR drop, worst rail          0.47%             --                0.49%
   ==================================  ================  ================  ================

The post-route ECO balanced the routed tree, buffered 42 SRAM inputs and 14 SRAM outputs and took
setup at the slow corner from -0.254 ns to +0.111 ns in two rounds. It inserted no hold cell of its
own, so the hold-buffer figure is the flow's alone (``make hold-area``, which counts both).

The rate check, reset simulation, clock report, hold-buffer area, utilization, current density,
scan flush, spare check (every logic cell within 290 um of each kind) and the strict antenna deck (0
markers) passed, and the power breakdown and the idle power ran.

3 Power
=======

Sign-off's power check gives 87.623 mW on the workload at the typical corner, against the release's
own goal of at most 79.2 mW and run 16's 88.883 mW. ``make power-breakdown`` splits it as below,
beside the idle chip from ``make power-idle`` (both clocks running, no hits).

.. table:: Workload power by group, mW

   ==========================  ========  ========  ========  ========
   Group                       Run 16    Run 18    Run 16    Run 18
                               workload  workload  idle      idle
   ==========================  ========  ========  ========  ========
   clock network               18.659    22.331    17.005    7.345
   SRAMs                       27.171    27.149    0.002     0.002
   flip-flops                  28.476    24.025    19.854    4.667
   combinational               8.782     8.324     0.004     0.004
   pads                        5.795     5.794     0.016     0.016
   total                       88.883    87.623    36.880    12.033
   ==========================  ========  ========  ========  ========

The gates took 4.45 mW from the flip-flops, as at placement (run 17), but the clock network grew by
3.67 mW. Each gated branch has a tree of its own, and at 161 registers a bank gate's tree holds 47 to
65 cells, where the free tree shared its leaf buffers among neighbouring registers of several units.
The eight bank gates are open in about 98.5% of the workload's cycles and their branches draw 10.18
mW, which is more than their registers' share of the free tree did. The gated branches together
draw 15.11 mW and the free core tree 6.84 mW. The plan's other sources (the FIFO capture and spare
registers, the hit row and column registers) were not tried, and the power goal stays missed.

Idle, the gates close and the chip draws 12.033 mW against run 16's 36.880 mW, 67% less. The free
core tree and the ungated flip-flops make most of what remains.

4 Not run or not met
====================

- ``electrical`` fails on clock fanout (section 1), mended in the flow for run 19.
- ``goals`` fails on power (section 3). The goal is listed in tb/pending.
- Sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS.
- Power rests on activity without cell delays, so glitch power is left out.
