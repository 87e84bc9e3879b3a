==========================================================
Run 6: slew limit and repair margins after the clock tree
==========================================================

Run 6 took the placement of run 5 (commit 546697e) through the clock trees, routing, fill and the
flow's GDS again with the clock-tree hook and margins of commit a94fa3f. It answers the setup miss of
run 5, which sat on the path from the hit FIFO's show-ahead output through the sequencer back into
the FIFO's spare queue.

The cause of that miss was two single-drive gates (o21ai_1, nand4_1) on 0.1 pF wires with 1.4 ns
slews, which the Liberty limit of 2.5 ns allows. The flow now holds every slew to 0.8 ns after the
tree, so that repair buffers those wires, and repairs setup with 0.2 ns of margin, since routing
moved the worst path by 0.18 ns from its global-route figure. The SRAM clock pins get 0.2 ns of extra
hold uncertainty in the flow, because their hold moved by up to 0.15 ns between global and detailed
routing. No RTL change was needed.

Sign-off timing (``signoff run --only timing,electrical`` on ``6_final.odb``, extracted parasitics,
one corner at a time) gave::

    figures: period_ns=7.299 setup_slack_ns=0.18359 hold_slack_ns=-0.072112 timed_endpoints=49775
    fail hold/func/fast_1p32V_m40C: -0.072112 ns (at least 0), u_core.u_peak_path.u_packer.
      gen_entry[9].data[8]$_DFF_PN0_/Q to u_core.u_peak_fifo.u_memory.u_macro/A_DIN[8];
      5 of 16714 endpoints miss, by 0.1593 ns in all
    fail slew/func/slow_1p08V_125C: 22 pins over; worst u_core.u_accumulator.gen_bank[7].u_bank.
      u_memory.u_macro/A_DIN[2] 0.7444 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_core.u_accumulator.gen_bank[1].
      u_bank.u_memory.u_macro/B_DOUT[16] 87.18 fF (at most 64)

The worst setup path is now inside bank 1, from the forwarding flag to a result register
(+0.184 ns). The sdc, constrained, exceptions, corners, parasitics and clocks groups pass.

The clock report, which now removes the common path's early-to-late difference from the skew, gives
on the routed database with the flow's SPEF::

    core_clk    slow   7901     0.430      2.854    3.5     pass  0.626    0.6     FAIL      0.775
    core_clk    fast   7901     0.176      1.381    3.5     pass  0.370    0.6     pass      0.435
    io_clk      slow    229     0.430      1.378    3.5     pass  0.182    0.8     pass      0.308
    io_clk      fast    229     0.176      0.604    3.5     pass  0.084    0.8     pass      0.137

The late end of the core tree is three leaf buffers in bank 7 (``clkbuf_leaf_428`` to ``431``),
each fed by a wire of about 300 um from its parent, whose stage takes 0.33 ns against 0.13 ns for a
typical leaf. Without them the latest sink would be about 50 ps earlier.

.. table:: Run 5 and run 6

   ==============================  ================  =================
   Figure                          Run 5             Run 6
   ==============================  ================  =================
   core setup WNS, extracted       -0.201 ns         +0.184 ns
   hold WNS, fast, extracted       -0.108 ns (48)    -0.072 ns (5)
   SRAM input pins over slew       21                22
   SRAM outputs over capacitance   12                7
   core skew, slow, credited       --                0.626 ns
   core skew, slow, no credit      0.705 ns          0.775 ns
   core insertion, slow            2.804 ns          2.854 ns
   hold-buffer area                0.75%             1.44% (770 cells)
   utilization, routed             54.85%            55.22%
   cells as routed                 41,858            42,529
   ==============================  ================  =================

The kit's main DRC rules, run on the flow's GDS before fill and seal ring, found only Pad.fR markers
(Metal2 to TopMetal2) at the bond pads against their I/O cells, which the sign-off command notes and
does not count; the run took 1,750 s. The routed layout is ``runs/pictures/route_run6.png``.

Not checked on this run: seal ring, metal fill and density, LVS, power and IR drop, and the
whole sign-off run. The hold, slew and capacitance misses and the clock skew remain open, and the
outline was derived again from this run's area for the final pass.
