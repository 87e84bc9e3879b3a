==========================================================
Run 13: closing run of release 1.1
==========================================================

Run 13 is ``make signoff`` from a clean clone of commit b7a1f31 beside the locked limits, with the
spare cells of PLYWOOD-BDD Design Plan, section 11, and the channel clock trees of section 8. Its
only change from run 12 (f5eccd0) to what ``make signoff`` builds is the clock tree stage. Run 13a
is the development run that tried the change first: run 12's placement, the tree stage to the ECO
at the same flow code, 6 threads. The pictures are ``runs/pictures/route_run13.png`` and
``runs/pictures/spares_run13.png``.

1 Cause of run 12's clock miss
==============================

Run 12's tree stage was repeated on its placement up to branch balancing, and the clock arrivals
were read with global-route parasitics at the slow corner. Of 1,591 leaf buffers of the core tree,
the bulk of the ungated register tree received the clock at 2.4 to 2.5 ns; 88 leaves came at 2.8 to
3.4 ns at their outputs: 65 in the west channels, 10 in the east channels, 12 in the south logic
just below bank 3 and one in the spine. The west ones hang on level-7 buffers in the south logic:
for example
``clkbuf_7_87__f`` at (884, 975) um drove leaf buffers at (669, 2165) and (649, 1927) um, in the hit
FIFO channel and the bank 0 and 1 channel, through about 1.1 mm of wire round the SRAM ends, whose
input arrival rose from 2.464 ns at the level-7 buffer to 3.056 ns at the leaves. The tree builder
places its branch points as if the core were empty, and the west channels are open only at their
spine end. Balancing then raised every other branch toward those leaves.

2 Change
========

``flow/cts_channel_trees.tcl`` runs before the tree is built. It finds eight channels between
stacked SRAMs open at one end, and gives the core registers of each channel that holds at least
eight a driver of its own at the mouth: 94 registers in the hit FIFO channel, 199, 230, 37 (peak
FIFO channel), 184 and 218, 962 in all. The builder then makes a tree inside each channel. The SRAM
clock copies (``flow/post_cts.tcl``) now take the parent net of a leaf within 150 um that a route
reaches without crossing a macro, or the net one level up where that one is full; the two FIFOs'
core clock pins took the net one level up, at 55 and 98 um.

On run 12's placement, with global-route parasitics, the ungated register tree's leaves then
received the clock at 2.1 to 2.6 ns, and the latest leaf belonged to a gated tree (2.76 ns).

3 Flow and ECO
==============

Spare hook: 43 groups, 719 cells (143 ties), 9,391 um2; chains of 2,654, 2,653, 2,653 and 235
flops, as in run 12. Clock trees::

    core_clk pass 1, sinks 1.927 to 2.763 ns, 115 balance buffers
    core_clk pass 3, sinks 2.564 to 2.776 ns, 0 balance buffers
    156 balance buffers in the clock trees          (run 12: 471, release 1.0: 105)

Global route: no overflow (wire length 3.83 mm). Detailed routing: 0 violations. ECO: first round
142 cells, slow setup +0.063 ns, hold +0.137 ns slow and -0.003 ns fast; second round 78 hold
buffers, hold +0.179 ns slow and +0.026 ns fast, setup +0.062 ns. Run 13a gave the same ECO figures.

The first start of the GDS stage (``flow/finish_gds.py``) ended in a segmentation fault after the
last fill layer, with no output written; ``make signoff`` started again on the same build ran it to
the end with the same shape counts. The cause was not traced.

4 Sign-off
==========

``make signoff``'s whole run: ``SIGNOFF PASS plywood: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` (lock passed; DRC 2,222 s, LVS 24 of 24 in 1,081 s). Figures: setup +0.062
ns, hold +0.026 ns, power 88.07 mW, cell area 875,040 um2, IR drop VDD 0.47% and VSS 0.42%.
``runs/signoff.csv`` is this run's ``--record``. ``signoff run signoff/plywood.toml --release`` on the
same build: ``SIGNOFF PASS plywood: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with ``record`` 19 of 19, DRC 914 s and LVS 1,395 s.

Project scripts, all passed: reset simulation, hold-buffer area (2.43%, 1,302 delay cells),
utilization (52.04%, 42,173 cells with 719 spares), current density (0 segments over), scan flush
(0 mismatches in all four chains), spare check (every gate and flip-flop within 265 um of each
planned kind, ties of 3 to 8 loads, 39 core and 8 I/O spare flip-flops in their chains), strict
antenna deck (0 markers) and the clock report; ``make views`` passed, with ``spares.csv``
(``doc/spare_table.csv``). ``make signoff`` exited 0. Clock report::

    domain    corner  sinks  insertion  limit  verdict   skew  limit  verdict  late spread
    core_clk    slow   7978      2.859    3.5     pass  0.454    0.6     pass        0.307
    core_clk    fast   7978      1.248    3.5     pass  0.217    0.6     pass        0.145
    io_clk      slow    237      1.593    3.5     pass  0.179    0.8     pass        0.140
    io_clk      fast    237      0.673    3.5     pass  0.075    0.8     pass        0.058

The latest core sink is a filter register (``judged_row``); the worst credited pair parts at the
trunk, late side the clock gates' tree, early side the register tree, as in run 12.
