======================================================
Runs 1 and 2: first placement and the filter width
======================================================

The first full-size synthesis set ``FILTER_WIDTH``, the one sizing parameter of the plan, to come
nearest the planned 31,000 cells as placed. Both runs went from the RTL through synthesis, the pad
ring, the macro floorplan, the power grid, scan replacement and global and detailed placement with
repair, with ``constraints/func.sdc`` at the slow corner and ideal clocks.

Run 1 (width 16) synthesized to 11,431 flip-flops. A synthesis of the peak path alone gave 25,983
cells, and its drain buffer held 16 entries of 271 bits. Placement reported::

    Design area 2020262 um^2 65% utilization.
    CLOCK core_clk WNS   -0.424 ns  TNS     -0.772 ns  failing endpoints 2
    CLOCK io_clk   WNS    2.688 ns  TNS      0.000 ns  failing endpoints 0

At width 8 the peak path synthesizes to 14,922 cells, because the drain bus, the input buffer and
the filter's compare array all halve. The throughput figure is unchanged, since it subtracts
``768 / FILTER_WIDTH`` cycles for each row drained (``cycles_per_hit`` 4.007 in ``+test=workload``),
and a row drain now takes 96 cycles (``drain_cycles`` 96.21 in ``+test=sparse``). Run 2 placed::

    Design area 1725536 um^2 56% utilization.
    CLOCK core_clk WNS    0.576 ns  TNS      0.000 ns  failing endpoints 0
    CLOCK io_clk   WNS    2.517 ns  TNS      0.000 ns  failing endpoints 0

The worst core path of run 2 runs from the hit FIFO's spare count through the configuration-write
decode to the programmed template registers.

.. table:: Before and after

   ==============================  ===========  ===========
   Figure                          Width 16     Width 8
   ==============================  ===========  ===========
   peak path cells, alone          25,983       14,922
   flip-flops                      11,431       8,110
   synthesized cells               --           29,025
   cells as placed                 --           37,576
   utilization                     65.3%        55.8%
   core_clk WNS at placement       -0.424 ns    +0.576 ns
   ==============================  ===========  ===========

``FILTER_WIDTH`` is therefore 8. The synthesized count of run 2 leaves out the 2,620 buffers that
ABC inserts and the flow removes. The 37,576 cells as placed include 5,993 buffers from repair, of
which 1,479 drive the scan enable, and 2,560 tie cells, one for each constant pin of the SRAMs (bit
masks, BIST inputs and delay pins). The count stands about 21% above the plan's 31,000 and is
carried as an open item. Width 16 would be further off.

The placed layout of run 2 is ``runs/pictures/place_fw8.png``.

Not checked in these runs: hold, clock trees, routing and every sign-off check beyond placement.
The utilization of run 2 is above the planned 52%; the outline is derived again from the measured
area.
