==========================================================
Run 5: clock trees and routing on the 52% placement
==========================================================

Run 5 took the placement of commit 546697e (the same design and outline as run 4, with one pin for
each signal terminal) through the clock trees, global and detailed routing and antenna repair. It
is the first run past placement on the designed floorplan.

The stock tree builder gives macro clock pins a tree of their own and balances it only coarsely
against the registers. A trial on the earlier outline clocked the SRAM pins about 1.1 ns before the
flip-flops, which left 1.69 ns of core skew at the slow corner against 0.6 ns. The flow now takes
the twenty SRAM clock pins off their nets before the tree is built, joins each to a leaf of the
register tree near its pins afterwards, and adds balance buffers on early branches until the sink
arrivals agree. The hook reported, with placement parasitics at the slow corner::

    [INFO FLW-0946] core_clk pass 1, sinks 1.982 to 2.702 ns, 86 balance buffers
    [INFO FLW-0946] core_clk pass 4, sinks 2.503 to 2.736 ns, 0 balance buffers
    [INFO FLW-0946] io_clk   pass 1, sinks 1.270 to 1.449 ns, 0 balance buffers

so the core sinks, SRAM pins included, spread over 0.233 ns with an insertion of at most 2.74 ns,
and the I/O sinks over 0.18 ns with at most 1.45 ns. These are the hook's own figures before
routing, not the hand-off clock report, which has not been run on the routed database.

Repair after the tree left core_clk setup at -0.045 ns on 11 endpoints, all on the path of runs 3
and 4 from the hit FIFO's spare queue through the sequencer's decision back into the queue::

    final |  0 | 38 | 12 | 0 | 9 | +0.0% | -0.045 | -0.1 | -0.3 | 11 | u_core.u_hit_fifo.spare_tail\[12\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair added 24 buffers after the tree and 21 more at global routing.

Global routing kept clocks on Metal4 and Metal5 and gave the router 0.65 of Metal2 and 0.50 of
Metal3. It ended with no overflow::

    Metal2          311244         91793           29.49%             0 /  0 /  0
    Metal3          571310        143668           25.15%             0 /  0 /  0
    Total          2646608        405047           15.30%             0 /  0 /  0

Detailed routing reached zero violations in 1,472 s. Antenna repair then found 22 violations, and
two more rounds of repair and routing cleared them. Fill cells and the GDS followed; the whole flow
from the floorplan took 4,266 s at eight threads. The routed layout is
``runs/pictures/route_run5.png``.

The project's scripts were then run on the routed database (``6_final.odb``, with the flow's
extracted SPEF at the slow corner and placement estimates at the fast one). The clock report
gives::

    core_clk    slow   7901     0.430      2.804    3.5     pass  0.705    0.6     FAIL
    core_clk    fast   7901     0.179      1.531    3.5     pass  0.358    0.6     pass
    io_clk      slow    229     0.430      1.392    3.5     pass  0.316    0.8     pass
    io_clk      fast    229     0.179      0.806    3.5     pass  0.285    0.8     pass

Its skew is the latest late arrival less the earliest early arrival with the 5% derates and no
credit for the common path, so the core's 0.427 ns of late spread becomes 0.705 ns at the slow
corner, over the 0.6 ns limit. The SRAM clock pins arrive between 2.43 and 2.73 ns late, inside
the flops' range. Hold buffers are 397 delay cells, 0.75% of the cell area. The scan flush through
the four chains of the final netlist passes (2,628, 2,628, 2,627 and 227 flip-flops, no reset pin
cleared during shift). The utilization is 54.85% at the end, against 52.0% at placement, because
the clock trees added 3,299 cells (85,705 um2) and the outline was derived before them.

.. table:: Before and after

   ==============================  ================  =================
   Figure                          Stock tree        Run 5
                                   (trial, earlier
                                   outline)
   ==============================  ================  =================
   core sink spread, slow          1.691 ns          0.233 ns
   core insertion, slow            3.369 ns          2.736 ns
   I/O sink spread, slow           1.065 ns          0.179 ns
   core skew, slow, routed         --                0.705 ns
   core insertion, slow, routed    --                2.804 ns
   hold-buffer area                --                0.75%
   utilization, routed             --                54.85%
   core_clk WNS after the tree     --                -0.045 ns
   core_clk WNS, extracted         --                -0.201 ns
   hold WNS, fast, extracted       --                -0.108 ns
   global route overflow           --                0
   detailed route violations       --                0
   ==============================  ================  =================

``signoff run signoff/plywood.toml --only timing`` then read the routed database with parasitics
extracted afresh, in both modes at the three corners. The groups sdc, constrained, exceptions,
corners, parasitics and clocks passed; slack and electrical failed::

    fail setup/func/slow_1p08V_125C: -0.20075 ns (at least 0), u_core.u_hit_fifo.capture_data[8]$_DFF_PN0_/Q
         to u_core.u_hit_fifo.spare_tail[7]$_DFFE_PN0P_/D; 36 of 16755 endpoints miss, by 4.95 ns in all
    fail hold/func/fast_1p32V_m40C: -0.10813 ns (at least 0), u_core.u_peak_path.u_packer.gen_entry[9].data[29]$_DFF_PN0_/Q
         to u_core.u_peak_fifo.u_memory.u_macro/A_DIN[29]; 48 of 16714 endpoints miss, by 2.02 ns in all
    fail slew/func/slow_1p08V_125C: 21 pins over; worst ...gen_bank[1].u_bank.u_memory.u_macro/A_ADDR[3] 0.7663 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 12 pins over; worst ...gen_bank[5].u_bank.u_memory.u_macro/B_DOUT[16] 83.99 fF (at most 64)

The setup miss is the FIFO-to-sequencer path, now at -0.201 ns with extracted wires. The hold misses
are at the SRAM write-data pins of the peak FIFO at the fast corner, which the repair with
estimated parasitics left short. The slew and capacitance misses are the wires between the bank
SRAM pins and their registers in the channels. Each is listed in signoff/pending.

Open after this run: the setup miss on the FIFO-to-sequencer path, whose cause is in the RTL
(``word_pop`` returns combinationally into the FIFO's spare-queue enables; it must be registered or
a skid buffer put in front of the sequencer), the core skew at the slow corner, the outline, which
must be derived again from the routed area, the extracted timing of every mode and corner, metal
fill, the seal ring and every check of a whole sign-off run, none of which has been run.
