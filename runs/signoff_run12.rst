==========================================================
Run 12: closing run of release 1.1 (not released)
==========================================================

Run 12 is ``make signoff`` from a clean clone beside the locked limits, with the spare cells of
PLYWOOD-BDD Design Plan, section 11. A first start at a417f1d stopped at global routing with 14
overflows at three SRAM corners; the clone was pulled to f5eccd0, whose only change to what ``make
signoff`` builds is the global router's reserve on Metal4 and Metal5 (``flow/global_route_start.tcl``),
and ``make signoff`` went on from global routing. Flow stages to the clock trees are therefore those
of a417f1d, global routing and all later stages those of f5eccd0. The pictures are
``runs/pictures/route_run12.png`` and ``runs/pictures/spares_run12.png``.

1 Flow and ECO
==============

Spare hook: 43 groups, 719 cells (143 ties), 9,391 um2; chains of 2,654, 2,653, 2,653 and 235
flops. Clock trees::

    core_clk pass 1, sinks 2.000 to 3.280 ns, 409 balance buffers
    core_clk pass 4, sinks 3.080 to 3.313 ns, 0 balance buffers
    471 balance buffers in the clock trees          (release 1.0: 105, run 11: 183)

Global route (first start): 14 overflows in three gcells at (1062, 1487), (1062, 1350) and
(1429, 1350), the corners of bank 3 and bank 7, on Metal4 and Metal5, among them clock nets; with 5%
reserve on those layers, none (wire length 3.90 mm against 4.05 mm). Detailed routing: 0 violations.
ECO: after the first round slow setup +0.092 ns, hold -0.080 ns slow and -0.044 ns fast; after the
second (158 cells) hold +0.040 ns slow and +0.027 ns fast.

2 Sign-off
==========

``make signoff``'s whole run: ``SIGNOFF PASS plywood: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` (lock passed; DRC 2,198 s, LVS 24 of 24). Figures: setup +0.092 ns, hold
+0.027 ns, power 92.97 mW, cell area 900,060 um2, IR drop VDD 0.51% and VSS 0.45%.
``runs/signoff.csv`` is this run's ``--record``. ``signoff run signoff/plywood.toml --release`` on the
same build: ``SIGNOFF PASS plywood: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with ``record`` 19 of 19, DRC 758 s and LVS 975 s.

Project scripts: reset simulation, hold-buffer area (4.11%, 2,268 delay cells), utilization
(52.75%, 43,779 cells with 719 spares), current density, scan flush (0 mismatches in all four
chains, 0 clears of 1,404 reset nets), spare check (every gate and flip-flop within 265 um of each
planned kind, ties of 3 to 8 loads, 39 core and 8 I/O spare flip-flops in their chains) and the
strict antenna deck (0 markers) passed; ``make views`` passed with ``spares.csv``
(``doc/spare_table.csv``). The clock report failed, so ``make signoff`` exited 2::

    domain    corner  sinks  insertion  limit  verdict   skew  limit  verdict  late spread
    core_clk    slow   7978      3.564    3.5     FAIL  0.685    0.6     FAIL        0.444
    core_clk    fast   7978      1.549    3.5     pass  0.330    0.6     pass        0.226
    io_clk      slow    237      1.583    3.5     pass  0.188    0.8     pass        0.151
    io_clk      fast    237      0.670    3.5     pass  0.070    0.8     pass        0.053

The latest sink is a drain-buffer register (group mean 3.347 ns, latest 3.564 ns); the worst pair
parts at the trunk, late side the clock gates' tree, early side the register tree. The spare
flip-flops are not among the latest sinks.

3 Cause, as far as found
========================

On run 12's tree database with global-route parasitics the latest core sinks were bank 1 and bank 2
channel registers at (690, 1930) um, on a leaf net from ``clkbuf_7_82__f`` at (1009, 1096) um in the
south: about 1,150 um of wire round the SRAM ends. The tree builder's sink clustering ignores the
macros, so a channel register can join a south branch; branch balancing then raises everything else
toward it. The same detours crowded the SRAM corners in global routing. Run 11, with the same spare
plan and a placement that differs in one spare group 85 um away, had a raw spread of 2.012 to 2.907
ns and met both figures (2.983 ns, 0.447 ns); release 1.0 had 1.981 to 2.779 ns. The tree's
sensitivity to small placement changes is therefore the cause found so far, not the spare cells as
such; what sets the late tail of the gated tree on the routed database was not traced. Next step:
keep bank-channel sinks on branches of their own channel (a tree per region, or moving such sinks
onto a nearby channel leaf in the ECO before balancing), then a new clean ``make signoff``.
