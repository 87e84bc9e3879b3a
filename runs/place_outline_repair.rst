==================================================
Runs 3 and 4: the 52% outline and placement repair
==================================================

Run 3 placed the chip on the outline derived from the measured cell area of run 2 for 52%
utilization (core 1,765.92 x 1,882.44 um, die 2,491.68 x 2,608.20 um), with the flow's own SDC,
which leaves ``test_mode`` and ``scan_en`` free so that repair builds the scan-enable tree, and
with the four scan chains stitched after global placement (2,628, 2,628 and 2,627 core flip-flops
and 227 I/O flip-flops). The flow's guards stop it on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro and a supply pin on no net. Each was seen to stop the flow
once on a bad input::

    [ERROR FLW-1001] 1 constraint messages in .../missing_port.sdc: [WARNING STA-0366] port 'hit_strobe' not found.
    [ERROR FLW-1002] Unconstrained endpoints or unclocked registers, listed above
    [ERROR FLW-1004] Illegal macro placement: ...gen_bank\[5\]... in R90; ... gen_bank\[0\]... overlaps ...gen_bank\[1\]...
    [ERROR FLW-1007] 2 supply pins on no net: u_core.u_hit_fifo.u_memory.u_macro/VDDARRAY!, ...

Run 3 missed core_clk setup by 0.560 ns at 37 endpoints (TNS -18.53 ns). Every failing path ran
from the hit FIFO's spare-queue count through the sequencer's scatter decision back into the FIFO's
spare-queue registers. The FIFO's show-ahead output feeds the sequencer's decode, and the sequencer's
``word_pop`` returns in the same cycle to the queue's enables. The FIFO's read logic was placed at
about (1100, 1600) um and the sequencer at about (1000, 1180) um, so the path crosses 0.4 mm twice,
and two weak gates on those wires took 0.71 ns and 1.17 ns.

Run 4 added a setup repair after the placement resize, before legalization, which upsized 30 cells
and added 32 buffers. It closed the path::

    core_clk       WNS    0.226 ns   TNS      0.000 ns   failing endpoints 0
    io_clk         WNS    2.598 ns   TNS      0.000 ns   failing endpoints 0
    asynchronous   WNS    2.902 ns   TNS      0.000 ns   failing endpoints 0

.. table:: Before and after

   ==============================  ===========  ===========
   Figure                          Run 3        Run 4
   ==============================  ===========  ===========
   core_clk WNS                    -0.560 ns    +0.226 ns
   core_clk TNS                    -18.53 ns    0.000 ns
   io_clk WNS                      +2.595 ns    +2.598 ns
   cells as placed                 --           37,948
   utilization                     52.0%        52.0%
   trial global route overflow     --           0
   ==============================  ===========  ===========

Of the 37,948 cells of run 4, 6,064 are buffers and 2,556 are tie cells. If the path comes back after
the clock tree and routing, the cause is in the RTL: ``word_pop`` must then be registered, or a skid
buffer put in front of the sequencer. The worst path of run 4 also carries a chain of ten
``rebuffer`` cells that repair added on a side branch; it is watched at the clock tree.

Not checked in these runs: hold, clock trees, routing and every sign-off check beyond placement.
