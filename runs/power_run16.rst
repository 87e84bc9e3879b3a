==========================================================
Run 16: power baseline of the main line
==========================================================

Run 16 is the flow from the RTL of commit 0e1e1c6, the first commit with revision 2 as the main
line and no power change, to the routed database (base variant, before the post-route ECO) at eight
threads, with ``signoff run signoff/plywood.toml --only power`` on that database and the project's
power scripts at commit 49d0f92. It is the baseline that release 2.0's figures are compared with,
beside release 1.2's signed-off 88.08 mW (run 15). The flow took 14:00 to 16:32 (detailed routing
29 minutes, antenna round and fill after it). The router ended with 0 violations, global routing
with no overflow, and utilization is 52.20% (``make utilization``). The routed database is pictured
in ``runs/pictures/route_run16.png``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 178 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=88.883

The commands were, from the project's root:

.. code-block:: text

   signoff run signoff/plywood.toml --only power -j 4 \
     -D results=build/flow/results/ihp-sg13g2/plywood/base --out build/signoff/power-base
   make power-breakdown POWER_SIGNOFF=build/signoff/power-base
   make power-idle POWER_SIGNOFF=build/signoff/power-base

1 Groups
========

The table gives the workload at the typical corner from sign-off's instance table, split by
``make power-breakdown``, and the idle chip from ``make power-idle``, for run 16 and for release
1.2's signed-off database (run 15).

.. table:: Power by group, mW

   ==========================  ========  ========  ========  ========
   Group                       Run 16    Run 16    Run 15    Run 15
                               workload  idle      workload  idle
   ==========================  ========  ========  ========  ========
   clock network               18.659    17.005    18.538    16.879
   SRAMs                       27.171    0.002     27.151    0.002
   flip-flops                  28.476    19.854    28.600    19.842
   combinational               8.782     0.004     7.994     0.004
   pads                        5.795     0.016     5.795     0.016
   total                       88.883    36.880    88.078    36.742
   ==========================  ========  ========  ========  ========

Run 16 lies 0.8 mW above release 1.2. It has no post-route ECO, and its combinational group is
0.79 mW higher, from a synthesis and placement of its own (30,470 logic cells against 30,295).

The idle chip (both clocks running, no hits, 10 us after ``hit_ready`` rises, every one of 151,538
pins annotated) draws 36.880 mW, 41% of the workload. It is almost all clock: the free tree and the
clock pins of the about 3,500 flip-flops on free branches.
``make power-idle`` was run again after its dump reader changed (commit 69a9024) and gave 36.880 mW
again.

2 Units
=======

Cells without a unit in their name count with the unit of the first register that their output
reaches. 0.013 mW (0.01% of the total) reaches no register and stays unattributed. The clock
column spreads each clock cell's power over the clock pins below it and is not part of the total.

.. table:: Workload power by unit, run 16, mW

   ===============================  ======  ========  ========  ========  ========
   Unit                             SRAM    Flip-     Logic     Total     Clock
                                            flops                         share
   ===============================  ======  ========  ========  ========  ========
   bank crossbar                    --      4.078     1.917     5.995     2.551
   accumulator banks, each          3.33 to 1.49 to   0.46 to   5.30 to   0.70 to
                                    3.38    1.58      0.75      5.66      1.01
   centroid unit                    --      3.888     0.248     4.137     2.670
   maximum filter                   --      2.513     1.252     3.765     1.478
   drain buffer                     --      2.492     0.349     2.840     0.929
   row sequencer                    --      1.308     0.036     1.344     0.918
   hit FIFO                         0.343   0.572     0.084     0.999     0.559
   peak FIFO                        0.029   0.436     0.039     0.504     0.521
   word slice                       --      0.199     0.101     0.300     0.186
   spare cells                      --      0.265     0.000     0.265     0.219
   record packer                    --      0.203     0.028     0.230     0.309
   configuration                    --      0.135     0.034     0.170     0.215
   input, output, status, resets    --      0.118     0.010     0.127     0.090
   ===============================  ======  ========  ========  ========  ========

3 Clock network
===============

.. table:: Clock network by branch, run 16 workload, mW

   ==================================  ======  ========
   Branch                              Cells   Power
   ==================================  ======  ========
   core_clk trunk and tap              2       0.081
   core_clk free, register tree        864     11.963
   core_clk free, six channel trees    203     4.327
   core_clk free, SRAM clock copies    10      0.182
   core_clk gated, 33 gates            1,872   1.725
   io_clk trunk                        2       0.021
   io_clk free, register tree          50      0.350
   io_clk free, SRAM clock copies      2       0.009
   ==================================  ======  ========

The free core tree draws 16.3 mW of the 18.7. The 33 gated branches (filter 1.04 mW, drain buffer
0.67 mW, record packer and configuration under 0.04 mW) hold 4,700 clock pins for 1.7 mW.

4 SRAMs
=======

Sign-off's SRAM figure is 27.171 mW. From the workload's access counts (each bank writes 76.5 and
reads 95 times a microsecond) and the Liberty's energy per access, the access energy is about
41.8 mW, an estimate that weights each access by its port's enable alone (PLYWOOD-BDD Design Plan,
section 13.1). The wrapper and its enables are those of release 1.2.
