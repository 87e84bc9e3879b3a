==========================================================
Run 7: first pass on the outline for 52%
==========================================================

Run 7 built the chip from a clean clone of commit ad1d59c (RTL freeze, outline 1,765.92 x
1,999.62 um core, 0.3 ns of SRAM hold uncertainty in the flow) through synthesis, placement, clock
trees, routing, fill and the flow's GDS in 114 minutes at eight threads. Placement stood at 48.9%
and the routed database at 52.04%, on target. Global routing had no overflow and detailed routing
ended with no violation. The routed layout is ``runs/pictures/route_run7.png``.

Sign-off timing (``signoff run --only timing,electrical``, extracted parasitics) gave::

    fail setup/func/slow_1p08V_125C: -0.22482 ns (at least 0), u_core.u_hit_fifo.spare_count[1]$_DFF_PN0_/Q
      to u_core.u_hit_fifo.spare_head[3]$_DFFE_PN0P_/D; 32 of 16755 endpoints miss, by 2.891 ns in all
    figures: period_ns=7.299 setup_slack_ns=-0.22482 hold_slack_ns=0.031855 timed_endpoints=49776

Hold is met at every corner. The setup miss is the path of run 5 again, from the hit FIFO's spare
queue through the sequencer's pop decision back into the queue. Run 6 met it from the same RTL, so
the layout alone does not hold it, and the fix belongs in the RTL. 22 SRAM input pins are over
their slew limit and 12 SRAM outputs over their load limit at the slow corner.

.. table:: Run 6 and run 7

   ==============================  ================  =================
   Figure                          Run 6             Run 7
   ==============================  ================  =================
   core setup WNS, extracted       +0.184 ns         -0.225 ns
   hold WNS, extracted             -0.072 ns         +0.032 ns
   utilization, routed             55.22%            52.04%
   cells as routed                 42,529            42,817
   hold-buffer area                1.44%             2.05%
   ==============================  ================  =================

The routed-database ECO (``make eco``, flow/eco.tcl, which also moves the chip terminals onto the bond
pads' Metal5) ran on this database and finished, but its result was not read by sign-off. Not run
on this pass: the clock report, scan flush, reset simulation, seal ring and fill, DRC, LVS, power,
IR drop and the whole sign-off run.
