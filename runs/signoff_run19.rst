==========================================================
Run 19: release 2.0, full pass with the clock fanout split
==========================================================

Run 19 is ``make signoff`` at eight threads from commit 6a20183, which adds the clock fanout split
to the tree stage of run 18. It started from run 18's placement, copied into a build folder of its
own (the RTL, synthesis, floorplan and placement inputs are those of run 18, and only the tree
stage's hook changed), and ran the tree stage, routing, the post-route ECO, the GDS, the whole
sign-off run with ``--record``, the project's scripts and the views. The tree stage took 25
minutes, detailed routing 15 and sign-off 41. The routed chip is pictured in
``runs/pictures/route_run19.png``.

.. code-block:: text

   [INFO FLW-0975] clknet_0_u_core.u_accumulator.u_crossbar.lane_clk: 32 loads behind 4 buffers
   [INFO FLW-0976] 22 fanout buffers in the clock trees
   [INFO FLW-0948] 187 balance buffers in the clock trees
   PASS  electrical   19 of 19 items passed, 82 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 87.588 (at most 79.2)
   SIGNOFF FAIL plywood (not signed off): 28 passed; failed: goals;
     not applicable: frozen, rebuilt, levels, faults, record

Every check but the power goal passed. The run read tb/pending as it stood at 6a20183, whose one
locked row ``*`` matches no check, so the goal counted as failed. With the pending list narrowed to
``plywood:goals:power_mw`` (commit f42c8b5 on), ``signoff run --only power,goals`` on the same
database reports the goal as open:

.. code-block:: text

   fail power_mw: 87.588 (at most 79.2) [open: release 2.0's own goal of at most 79.2 mW ...]

The whole sign-off run was then repeated on the same database beside the narrowed list (pending
list of f42c8b5 and later, without ``--record``, so ``record`` compared the figures with run 19's
runs/signoff.csv):

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 87.588 (at most 79.2) [open: release 2.0's own goal ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN plywood (not signed off): 29 passed; open: goals;
     not applicable: frozen, rebuilt, levels, faults

1 Results
=========

The table compares run 19 with run 18 and with release 1.2's closing run (run 15).

.. table:: Results

   ==================================  ================  ================  ================
   Figure                              Run 15            Run 18            Run 19
   ==================================  ================  ================  ================
   setup, worst of modes and corners   +0.062 ns         +0.111 ns         +0.101 ns
   hold, worst of modes and corners    +0.026 ns         +0.030 ns, fast   +0.039 ns, fast
   clock fanout over the limit         0                 6 pins            0
   core insertion, slow / fast         2.859 / --        3.168 / 1.372 ns  3.031 / 1.308 ns
   core skew, slow / fast              0.454 / --        0.509 / 0.244 ns  0.471 / 0.218 ns
   I/O insertion, slow                 1.593 ns          1.377 ns          1.380 ns
   I/O skew, slow / fast               0.179 / --        0.165 / 0.082 ns  0.166 / 0.082 ns
   balance buffers                     156               181               187
   clock tree cells                    --                3,435             3,446
   cells as placed                     42,173            42,692            42,688
   utilization                         52.04%            52.74%            52.74%
   hold buffers, flow and ECO          2.43%             2.53% (1,395, 0)  2.49% (1,370, 0)
   router violations, overflow         0, 0              0, 0              0, 0
   static IR drop, worst rail          0.47%             0.49%             0.55%
   clock-to-out band                   --                2.039-7.278 ns    2.040-7.239 ns
   workload power                      88.08 mW          87.623 mW         87.588 mW
   idle power                          36.74 mW          12.033 mW         11.961 mW
   ==================================  ================  ================  ================

The clock figures are the project's clock report on the final database with sign-off's extracted
parasitics. The six split nets took one buffer level more, and core insertion still fell by
0.14 ns. The run does not separate the split's share of that from the other differences of its
routing. The post-route ECO buffered 45 SRAM inputs and 12 SRAM outputs and inserted no hold
cell of its own.

The rate check, reset simulation, clock report, hold-buffer area, utilization, current density,
scan flush, spare check, strict antenna deck (0 markers), power breakdown, idle power and the views
passed.

2 Power
=======

.. table:: Workload power by group, mW

   ==========================  ========  ========  ========
   Group                       Run 16    Run 18    Run 19
   ==========================  ========  ========  ========
   clock network               18.659    22.331    22.310
   SRAMs                       27.171    27.149    27.147
   flip-flops                  28.476    24.025    24.020
   combinational               8.782     8.324     8.317
   pads                        5.795     5.794     5.795
   total                       88.883    87.623    87.588
   ==========================  ========  ========  ========

The split cost nothing measurable. The power goal stays missed for the reason given in run 18's
record, section 3.

3 Not run or not met
====================

- ``goals`` fails on power (87.588 mW against 79.2 mW). It is listed in tb/pending.
- Sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS.
- Power rests on activity without cell delays, so glitch power is left out.
