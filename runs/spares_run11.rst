==========================================================
Run 11: first flow with spare cells
==========================================================

Run 11 tried the spare cells of PLYWOOD-BDD Design Plan, section 11, before the closing run. It
started from the synthesis and floorplan of run 10 (the RTL and every file those stages read are
unchanged), so global placement is run 10's, and ran the flow from global placement to the final
database, the two ECO rounds, a sign-off run of every check but ``lock``, the function checks, DRC
and LVS, and the project's scripts. Run 11b ran global placement to detailed placement again after
the first fix below, to judge the placement checks. Both ran at commits between f686bc8 and edf56b6
with flow outputs under ``/var/cache``; nothing of them is released.

1 Spare groups
==============

The hook after global placement wrote::

    spare_groups: 43 groups in 12 regions
    [INFO FLW-1103] Spare core flops: clock inner_core_clk, reset from _36771_ (3227 flops)
    [INFO FLW-1103] Spare io flops: clock inner_io_clk, reset from _36773_ (225 flops)
    [INFO FLW-1102] Spares: 43 groups, 719 cells (143 ties), 9391 um2
    [INFO FLW-1014] Chain 0: 2654 core flops ... Chain 1: 2653 ... Chain 2: 2653 ... Chain 3: 235 io flops

The domain's reset is the gate behind the reset synchronizer that holds the reset during shift
(``_36771_`` for ``core_clk``), so the spare flip-flops take the net of the nearest flop on that
root. A first start stopped at detailed placement: ``check_placement.tcl`` found 1,344 supply pins
of spare cells on no net, because ``global_connect`` leaves don't-touch cells alone; the hook now
joins the supplies before it sets don't-touch.

2 Findings
==========

- **Scan output gate.** The spare check on run 11's placement found ``scan_out_gate_3`` 350 um from
  the nearest group: the stitch places the gates after the groups, at the row site nearest each
  scan output pad. The covering now includes those sites (edf56b6). On run 11b's placement the
  check passed with the south at 265 um and the spine at 260 um against 290 um, and the floorplan
  check passed with chains of 2,654, 2,653, 2,653 and 235 flops.
- **Long-wire buffers.** On the final database 10 repair buffers (``wire*``, ``sg13g2_buf_4`` and
  ``_8``) along the long nets at the east core edge, and one at the south-west corner, lay 305 to
  700 um from a group. They only carry a net along, so the check judges gates and flip-flops and
  reports the buffers apart (PLYWOOD-BDD Design Plan, section 11.3).
- **Tie net names.** Each spare tie cell and its net had one name. Sign-off's netlist read stopped
  (yosys: "Cannot add cell ``spare_bank0_1_g0_tie_0`` because a signal with the same name was
  already created"), and Verilator and Icarus rejected the final netlist in the scan flush and the
  reset simulation. The nets are now ``<tie>_lo`` (a417f1d). For the sign-off run below the 143
  nets were renamed in run 11's final database alone.

3 Timing and sign-off checks
============================

The ECO's own figures (first round; the second found setup and hold met)::

    before   slow  setup   0.218 ns  hold   0.150 ns
    before   fast  setup   4.413 ns  hold   0.030 ns
    178 cells added (2335.1 um2), 0 resized, 327 nets to route again
    after    slow  setup   0.237 ns  hold   0.114 ns
    after    fast  setup   4.408 ns  hold   0.017 ns

``signoff run --only size,equiv,rtl,structure,crossings,gatesim,macros,grid,routing,antenna,power,
ir,corners,parasitics,slack,clocks,electrical,exceptions,constrained,sdc`` on the ECO database::

    SIGNOFF PARTIAL plywood (not signed off): 20 passed; not run: lock, design, bench, coverage,
      mutants, frozen, placement, drc, lvs, rebuilt, levels, goals, faults, record
    figures: power_mw=91.178 setup_slack_ns=0.23683 hold_slack_ns=0.016728 timed_endpoints=41995

``structure``, ``crossings``, ``equiv`` and ``rtl`` passed with no entry for the spares. The
project's scripts on the same database: clock report passed (``core_clk`` slow insertion 2.983 ns,
skew 0.447 ns over 7,978 sinks with the spare flip-flops and SRAM clock pins; ``io_clk`` 1.542 ns,
0.230 ns), utilization 52.34%, hold buffers 2.93%, current density passed, and the spare check
passed but for the scan output gate above. The scan flush and the reset simulation failed on the
tie net names of the netlist file, which the database rename did not change. ``make
check-spares-fault`` failed the check on the copy with one group of ``bank0_1`` removed and a spare
flip-flop moved to ``io_clk`` (``regions.groups``: "bank0_1 1 of 2"; ``flops.domain``: "clock from
io, planned core"), as it must.

4 Not checked
=============

Run 11 did not run DRC, LVS, the strict antenna deck or the views. The closing run, run 12, runs
everything from a clean clone.
