==========================================================
Run 17: first full pass with release 2.0's clock gates
==========================================================

Run 17 is ``make signoff`` at eight threads from commit 0633c81, the main line with the 20 clock
gates of the power plan (PLYWOOD-BDD Design Plan, section 13). It placed the design and stopped in
the tree stage. The placed database was judged against run 16's with the workload's activity.

1 Placement
===========

Placed timing at the slow corner, with placement parasitics, ideal clocks and the specification's
uncertainties (``make timing-place``, func mode):

.. table:: Placed slack, ns

   ==============  ========  ========
   Group           Run 16    Run 17
   ==============  ========  ========
   core_clk        +0.595    +0.507
   io_clk          +2.522    +2.479
   asynchronous    +2.474    +2.241
   ==============  ========  ========

``make power-place`` simulated each placed netlist with the locked testbench's workload run (both
ended ``BENCH PASS`` with 4.007 cycles per hit) and computed power at the typical corner with
placement parasitics and ideal clocks, every pin annotated (141,747 and 141,929). No tree is built
at this stage, so the clock network holds only the gates, the clock pads drive their whole nets, and
the figures compare the two databases only.

.. table:: Workload power at placement, mW

   ================================  ========  ========  ========
   Group                             Run 16    Run 17    Change
   ================================  ========  ========  ========
   clock network (gates only)        0.223     1.292     +1.069
   SRAMs                             27.054    27.054    0
   flip-flops                        28.391    23.904    -4.487
   combinational                     6.037     6.075     +0.038
   pads (core_clk pad 1.965, 0.485)  7.801     6.321     -1.480
   total                             69.506    64.646    -4.860
   ================================  ========  ========  ========

The centroid unit fell by 2.99 mW, the crossbar by 1.40 mW and the sequencer by 0.32 mW, and the
eight banks rose by 0.32 mW together. The eight bank gates are open in 98.4 to 98.6% of the cycles
and the crossbar's lane gate in 56%; the centroid unit's gate is open in 19.6%. Clock pins on free
core branches fell from 3,269 to 703, and those behind gates closed most of the time rose from
4,692 to 5,833. With about 3.3 uW of free tree for each clock pin (run 16), the 1,141 more pins
behind closed gates should save about 2.6 mW more in the tree, so the change at placement points to
about 7.5 mW in all, short of the 8.9 mW needed, as the plan's sum was.

2 Tree stage
============

The channel drivers took 3 of the 16 gates whose registers lie in the SRAM channels, because the
placer put most bank pipeline registers outside the channels. The raw tree spread from 1.857 to
3.234 ns (run 16: 1.960 to 2.909 ns), and balancing added 404 and then 56 buffers in two passes.
In the third pass the incremental global route failed:

.. code-block:: text

   [INFO FLW-0946] core_clk pass 1, sinks 1.857 to 3.234 ns, 404 balance buffers
   [INFO FLW-0946] core_clk pass 2, sinks 2.941 to 3.312 ns, 56 balance buffers
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net21733
   [ERROR GRT-0183] Net clknet_1_1_0_u_core.u_accumulator.gen_bank\[3\].u_bank.pipeline_clk: heap
   underflow during 3D maze routing.

A second try of the tree stage from the same placement moved each clock gate whose registers'
middle lies in a channel to that middle before the channel trees were made (4 gates moved; the
change is not in the main line). Its balancing passed without the router's failure, but the raw
spread was 1.829 to 3.300 ns and four passes with 451 balance buffers ended at 3.097 to 3.678 ns,
over the 3.5 ns insertion limit:

.. code-block:: text

   [INFO FLW-0946] core_clk pass 1, sinks 1.829 to 3.300 ns, 426 balance buffers
   [INFO FLW-0946] core_clk pass 2, sinks 2.978 to 3.678 ns, 17 balance buffers
   [INFO FLW-0946] core_clk pass 4, sinks 3.097 to 3.678 ns, 1 balance buffers

The gated trees arrive up to 1.4 ns apart before balancing, against 0.95 ns in run 16, and the
balance buffers (three times run 16's) cost power of their own. The session ended during that
try's repair.

Routing, GDS, sign-off and the project's scripts did not run. The first full pass therefore has no
routed power figure yet, and the RTL freeze is not declared.
