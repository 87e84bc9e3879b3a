==================================
Core Clock Skew, Runs 9b to 10
==================================

Run 9b missed the core skew target by 17 ps. This record gives the cause found in run 9's
databases, the three attempts that followed and their figures. The third meets the target. Skew is the project clock report's
figure (doc/plan.rst, section 8): latest late arrival less earliest early arrival, SRAM clock pins
included, 5% derates, common path credited, slow corner unless stated.

1 Cause
=======

The common path of run 9's core tree already ran from the pad to the register tree's root near the
centre of the sinks (0.93 ns of 3.0 ns), and the clock-gate tree split off at the trunk buffer beside
the pad. The skew came from the spread of the late arrivals, which grew between global and detailed
routing. The tree was balanced into 0.2 ns on global-route parasitics after it was built, and the
routed tree spread over 0.465 ns.

The arrival of every core sink on the tree-stage database with global-route parasitics was compared
with its arrival on the routed database with sign-off's extraction (7,939 sinks).

.. table:: Sink arrivals of run 9, slow corner (ns)

   ==========================================  =========  =========  =====  =====
   Parasitics                                  Earliest   Latest     Mean   Sd
                                                                     shift  shift
   ==========================================  =========  =========  =====  =====
   global route, tree-stage database           2.608      2.852      --     --
   sign-off extraction, routed database        2.531      2.996      -0.003 0.046
   ==========================================  =========  =========  =====  =====

The shift ranged from -0.126 to +0.205 ns and was shared by every sink below one leaf buffer, so it
arose on the nets that drive the leaf buffers. The latest sinks hang on
``clknet_7_70__leaf_inner_core_clk_regs``, whose driver stands at (1012, 1508) um at the end of a
channel and whose loads lie up to 640 um west, two of them in the next channel. Metal4 cannot cross an
SRAM, so the route runs west on Metal5 past the loads to the core edge at x = 345 um, down on Metal4
and back east. That stage took 0.246 ns on global-route parasitics and 0.354 ns routed:

.. code-block:: text

   clkbuf_7_70__f_inner_core_clk_regs/X       grt 2.604  routed 2.640
   clkbuf_leaf_602_inner_core_clk_regs/X      grt 2.851  routed 2.994
   clkbuf_leaf_524_inner_core_clk_regs/X      grt 2.793  routed 2.668

2 Attempts
==========

Attempt 1, trunk and tap with buffers halfway on long clock nets (not committed). A tap buffer was
put at the roots of both trees, so that every branch leaves from it, and every group of clock loads
more than 150 um from its driver got a buffer halfway, to shorten the nets that routing moves. The
tree stage inserted 412 such buffers, and balancing on global-route parasitics then reported:

.. code-block:: text

   [INFO FLW-0950] 412 buffers halfway on long clock nets
   [INFO FLW-0946] core_clk pass 1, sinks 2.074 to 3.594 ns, 1085 balance buffers
   [INFO FLW-0946] core_clk pass 4, sinks 3.395 to 3.663 ns, 0 balance buffers

The insertion was over the 3.5 ns limit before routing, and the run was stopped at the tree stage.
The H-tree's own branches span 150 to 300 um between its repeaters, so every level gained a stage,
and the builder's ``-balance_levels`` option, tried in the same run, is obsolete in this OpenROAD and
changed nothing. The tap was kept and the halfway buffers were dropped.

Attempt 2, balance on the routed tree (commit f75cd86, on run 9's routed database). The post-route
ECO lifts early branches into a 0.2 ns window below the latest sink with sign-off's parasitics, before
setup and hold repair, with the same search as the tree stage. Three passes added 54 buffers:

.. code-block:: text

   [INFO FLW-0971] core_clk pass 1, sinks 2.538 to 3.003 ns, 29 balance buffers
   [INFO FLW-0971] core_clk pass 2, sinks 2.714 to 3.007 ns, 24 balance buffers
   [INFO FLW-0971] core_clk pass 3, sinks 2.802 to 3.018 ns, 1 balance buffers

After the ECO's routing and extraction the clock report read:

.. table:: Core domain before and after attempt 2 (ns)

   ===========================  ===========  ============
   Figure                       Run 9b       Attempt 2
   ===========================  ===========  ============
   skew, slow                   0.617        0.488
   skew, fast                   0.305        0.242
   late spread, slow            0.465        0.278
   insertion, slow              2.996        3.075
   setup after the ECO, slow    --           +0.039
   hold after the ECO, fast     --           -0.006
   ===========================  ===========  ============

The late arrivals of the core flop groups at the slow corner moved as below.

.. table:: Late arrivals by flop group, slow corner (ns)

   ======================  =====  =========  =========  ===========  ===========
   Flop group              Flops  9b min     9b max     Attempt 2    Attempt 2
                                                        min          max
   ======================  =====  =========  =========  ===========  ===========
   bank 0 channel          189    2.603      2.905      2.830        3.006
   bank 1 channel          183    2.699      2.905      2.825        3.006
   bank 2 channel          183    2.735      2.929      2.797        2.974
   bank 3 channel          183    2.761      2.996      2.798        2.977
   bank 4 channel          189    2.708      2.843      2.843        2.977
   bank 5 channel          183    2.628      2.836      2.835        2.970
   bank 6 channel          183    2.617      2.809      2.863        3.061
   bank 7 channel          183    2.600      2.808      2.862        3.061
   crossbar                570    2.539      2.841      2.812        3.043
   sequencer               232    2.643      2.904      2.849        2.970
   configuration           805    2.653      2.816      2.897        2.949
   drain buffer            2321   2.656      2.807      2.836        2.983
   maximum filter          1343   2.541      2.797      2.839        3.075
   centroid                655    2.531      2.796      2.841        3.032
   record packer           349    2.633      2.782      2.874        2.999
   hit FIFO core side      93     2.721      2.923      2.815        2.938
   peak FIFO core side     36     2.728      2.825      2.862        2.960
   ======================  =====  =========  =========  ===========  ===========

The ECO's hold repair saw the balance buffers' short new wires without parasitics, and the filter's
line registers behind them ended 6 ps short at the fast corner once extracted. The ECO now keeps
0.06 ns of hold margin, up from 0.03 ns.

Attempt 3, tap and routed-tree balance in a flow run from the RTL (run 10, commit 53947ce for the
flow, ECO and scripts). The tree stage balanced the sinks into 2.583 to 2.789 ns on global-route
parasitics with 105 buffers, and the ECO's first round, on the routed tree:

.. code-block:: text

   [INFO FLW-0949] core_clk trunk buffer at the pad, tap at (1246, 1444) um, 1228 um to the farthest root
   [INFO FLW-0971] core_clk pass 1, sinks 2.555 to 2.893 ns, 21 balance buffers
   [INFO FLW-0971] core_clk pass 2, sinks 2.532 to 2.881 ns, 16 balance buffers
   [INFO FLW-0971] core_clk pass 3, sinks 2.630 to 2.886 ns, 2 balance buffers

The first round's routing moved a launch clock 0.037 ns earlier (``clknet_leaf_7_inner_core_clk``,
rerouted because one of its loads gained a balance buffer) and left fast-corner hold at -0.020 ns.
A second ECO round now repairs setup and hold on the first round's extracted database when either
misses, with no clock change, and ended at +0.024 ns. The project clock report on sign-off's
extraction of run 10:

.. code-block:: text

   domain    corner  sinks  pad cell  insertion  limit  verdict   skew  limit  verdict  no credit  late spread
   core_clk    slow   7939     0.432      3.019    3.5     pass  0.543    0.6     pass      0.691        0.388
   core_clk    fast   7939     0.175      1.324    3.5     pass  0.258    0.6     pass      0.311        0.184
   io_clk      slow    229     0.431      1.412    3.5     pass  0.226    0.8     pass      0.366        0.199
   io_clk      fast    229     0.175      0.596    3.5     pass  0.090    0.8     pass      0.146        0.078
   core_clk slow: worst credited pair diverges at clkbuf_1_0_0_inner_core_clk/X,
     late side clkbuf_balance23495/X, early side clkbuf_leaf_7_inner_core_clk/X

.. table:: Late arrivals by flop group, slow corner, run 9b and run 10 (ns)

   ======================  =====  =========  =========  =========  =========
   Flop group              Flops  9b min     9b max     10 min     10 max
   ======================  =====  =========  =========  =========  =========
   bank 0 channel          189    2.603      2.905      2.721      2.889
   bank 1 channel          183    2.699      2.905      2.726      2.889
   bank 2 channel          183    2.735      2.929      2.705      2.885
   bank 3 channel          183    2.761      2.996      2.705      2.888
   bank 4 channel          189    2.708      2.843      2.719      2.902
   bank 5 channel          183    2.628      2.836      2.719      2.878
   bank 6 channel          183    2.617      2.809      2.716      2.884
   bank 7 channel          183    2.600      2.808      2.702      2.893
   crossbar                570    2.539      2.841      2.721      2.910
   sequencer               232    2.643      2.904      2.730      2.894
   configuration           805    2.653      2.816      2.650      3.019
   drain buffer            2321   2.656      2.807      2.630      2.919
   maximum filter          1343   2.541      2.797      2.698      2.954
   centroid                655    2.531      2.796      2.721      2.869
   record packer           349    2.633      2.782      2.706      2.857
   hit FIFO core side      93     2.721      2.923      2.771      2.885
   peak FIFO core side     36     2.728      2.825      2.703      2.862
   ======================  =====  =========  =========  =========  =========

The ten SRAM clock pins arrive between 2.726 and 2.881 ns late at the slow corner (run 9b: 2.656 to
2.874 ns). The latest sink is now a configuration register behind the gate whose branch the ECO
lifted, and the worst pair diverges at the gate tree's first split, below the tap. The skew meets its
target with 57 ps to spare, and the insertion stays 0.48 ns below its limit. What limits the figure
is the spread that routing adds after each balance, 0.13 ns here, and the derates on the clock path
below the common point.

.. table:: Core domain, run 9b and run 10

   ===========================  ===========  ============
   Figure                       Run 9b       Run 10
   ===========================  ===========  ============
   skew, slow                   0.617        0.543
   skew, fast                   0.305        0.258
   late spread, slow            0.465        0.388
   insertion, slow              2.996        3.019
   I/O skew, slow               0.175        0.226
   I/O insertion, slow          1.390        1.412
   ===========================  ===========  ============
