==========================================================
Run 15: closing run of release 1.2 (revision 2)
==========================================================

Run 15 is ``make signoff`` from a clean clone of commit 0fa6b16 beside the locked limits, on a
machine with no earlier build: release 1.1 from the RTL, then revision 2 as the metal-only ECO on
release 1.1's final database (PLYWOOD-BDD Design Plan, section 12), each signed off in a
configuration of its own, with the project's scripts and the hand-off views of both. During the run
the clone was pulled to e401992, which changes only ``make rev2-scripts`` (it went on to the clock
comparison and the spare table after the spare check's miss) and records; no file that a build stage
reads changed. The picture of the new wiring over the spare groups used is
``runs/pictures/branches_run15.png``.

1 Release 1.1
=============

Flow from the RTL at eight threads: 02:43 to 04:48 to the final database (125 minutes, of which
detailed routing with its antenna round took 58), the post-route ECO to 05:30 and the GDS stage to
05:41, with no segmentation fault. ``eco/release_digest.py`` compared the result with
``eco/release_1.1.digest``, the digest of run 13, before the revision 2 ECO:

.. code-block:: text

   checked build/flow/results/ihp-sg13g2/plywood/eco/6_final.odb and
   build/flow/results/ihp-sg13g2/plywood/eco/plywood.gds against eco/release_1.1.digest in 151 s:
   0 held differences, 0 on other layers
   PASS: instance places and every held layer match the digest

So release 1.1 rebuilt on a new machine is run 13's database, place for place and layer for layer.
Sign-off: ``SIGNOFF PASS plywood: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (LVS 24 of 24 in 2,363 s; DRC 3 of 3 in 4,718 s, slower than run 13's 2,222 s since the
revision 2 build ran beside it). Every figure equals run 13's: setup +0.062 ns, hold +0.026 ns,
88.07 mW, IR drop 0.47%, 42,173 cells, utilization 52.04%. Its ``--record`` left the release 1.1
rows of runs/signoff.csv unchanged.

Project scripts on release 1.1, all passed, with run 13's figures: reset simulation, hold-buffer
area (2.43%), utilization (52.04%), current density (0 segments over), scan flush, spare check
(every logic cell within 290 um routed of each planned kind), strict antenna deck (0 markers) and the
clock report; ``make views`` passed. Clock report::

    domain    corner  sinks  insertion  limit  verdict   skew  limit  verdict  late spread
    core_clk    slow   7978      2.859    3.5     pass  0.454    0.6     pass        0.307
    core_clk    fast   7978      1.248    3.5     pass  0.217    0.6     pass        0.145
    io_clk      slow    237      1.593    3.5     pass  0.179    0.8     pass        0.140
    io_clk      fast    237      0.673    3.5     pass  0.075    0.8     pass        0.058

2 Revision 2 ECO
================

``make rev2`` ran beside release 1.1's sign-off: the digest check above (151 s), then the three ECO
stages from 05:44 to 05:47, the patched synthesis, ORFS's final report and GDS stages to 05:52, the
GDS finishing to 06:03 and the antenna checks to 06:30. The stages printed:

.. code-block:: text

   ECO edit: 47 spare pins, 3 moved pins, 15 new nets, 8 nets to reroute, 9 trimmed, 13 tapped nets
   ECO route: 40976 nets held as 1394378 fixed shapes, 36 nets to route
   ECO splice: 23 nets routed, 13 branches spliced

Detailed routing of the 36 nets on Metal2 to Metal4 ended with 0 violations in 76 s at eight
threads. ``eco/finish_gds_eco.py`` found every held layer equal to release 1.1's routed stream,
dropped the release fill that the new wires came near (0 shapes on Metal1, 112 on Metal2, 179 on
Metal3, 299 on Metal4), copied the seal ring and the other fill from release 1.1's GDS, found no fill on the changed layers
too near drawn metal or other fill, and no layer's density outside the kit's limits (lowest windows:
Metal2 25.49%, Metal3 26.44%).
``check_antennas``: 0 violating nets; strict antenna deck on the revision 2 GDS: 0 markers.

3 Revision 2 sign-off
=====================

``signoff run signoff/plywood_eco.toml`` in ``make signoff``: ``SIGNOFF PASS plywood-rev2: 30 passed;
not applicable: rebuilt, levels, faults, record`` (record: its 17 figures were written to
runs/signoff.csv). Among them: ``frozen`` 13 of 13 (0 changes on base layers, placement, clock tree,
ports, pins, pin order, outline and each held layer Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2), ``goals`` 8 of 8 (cells added, removed, moved and resized 0 each, nets rerouted 37 against
at most 40, cycles per hit 4.007), ``bench`` 16 of 16 with the run ``late``, ``equiv`` against the
patched synthesis, ``rtl`` against the patched copy, ``gatesim`` 24 of 24, mutants 28 of 30 and 19 of
20 (the same three survivors as release 1.1), coverage 3 of 3, LVS 24 of 24 (2,481 s), DRC 3 of 3
(4,736 s), IR drop 0.469% VDD and 0.424% VSS, 88.08 mW.

Project scripts on revision 2 (``make rev2-scripts``): reset simulation, hold-buffer area (2.43%),
utilization (52.04%), current density (0 segments over) and scan flush through all four chains
passed, and the clock comparison with release 1.1 passed::

    compare-clocks: PASS, 276 figures, largest difference 0.001 ns (sequencer: 2.671 against 2.672),
    bound 0.010 ns

The spare check passed every item but one: 16 spares used, exactly those off their spare state; the
used spare flop on its domain's clock, reset and scan enable, with Q on the next scan input; the
other groups' kinds and counts less the used spares; and it failed the distance::

    FAIL  distance  6 over 290 um: south nand2 455 um at spare_south_g7_o21ai_0; south nor2 365 um at
          _26646_; south xnor2 340 um at _26434_; south mux2 340 um at clkload41; south a22oi 330 um
          at clkload41; ...

That miss stands in signoff/pending; it made ``make rev2-scripts``, and so ``make signoff``, exit with
status 1 (``make signoff: release pass``, ``make signoff: rev2 fail``). The spare table of revision 2
(build/rev2/spare_table_rev2.csv) and ``make rev2-views`` (build/views_rev2) were written, and the
views were read back. Their generated headers name the commit as ``e401992-dirty``, since the
sign-off run's ``--record`` had just changed runs/signoff.csv in the clone. Revision 2's pad list and
clock-to-out band equal release 1.1's below that header, and its SDC files are the same files.

4 Before and after
==================

.. table:: Release 1.1 and revision 2, both from run 15

   ================================  ============================  ====================================
   Figure                            Release 1.1                   Revision 2
   ================================  ============================  ====================================
   spare cells used                  0 of 719                      16 (south_g1, south_g7, south_g19)
   cells added, removed, moved,      --                            0, 0, 0, 0
   resized
   nets rerouted                     --                            37 (at most 40)
   masks changed                     --                            open: Metal1 to Metal4, Via1 to
                                                                   Via3; held: every other layer
   setup, worst                      +0.062 ns                     +0.062 ns
   hold, worst                       +0.026 ns                     +0.026 ns
   core insertion / skew, slow       2.859 / 0.454 ns              2.859 / 0.454 ns
   I/O insertion / skew, slow        1.593 / 0.179 ns              1.593 / 0.179 ns
   clock figures, largest change     --                            0.001 ns of 276
   power, typical corner             88.07 mW                      88.08 mW
   IR drop VDD / VSS                 0.47% / 0.42%                 0.47% / 0.42%
   wire length                       2,926,695 um                  2,930,215 um
   synthesized cells                 32,097                        32,273 (patched synthesis)
   spare distance, worst             265 um (run 13)               455 um (miss, limit 290 um)
   ================================  ============================  ====================================

The clock trees and every held layer are release 1.1's ([frozen] 0 changes), so the clock figures
agree to the picosecond, and setup and hold keep release 1.1's worst paths, which the change does not
touch.

5 Release runs
==============

runs/signoff.csv from this run's ``--record`` was committed as a8052f0 before the release runs.

``signoff run signoff/plywood.toml --release`` on this build: ``SIGNOFF PASS plywood: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with ``record`` 19 of 19 (DRC 1,898 s, LVS 2,323 s).

A first ``signoff run signoff/plywood_eco.toml --release``, started while the sign-off run was still
running to save time, reached ``record`` before the sign-off run had written its rows and failed
there alone: ``SIGNOFF FAIL plywood-rev2 (not signed off): 30 passed; failed: record`` ("runs/signoff.csv
has no row for plywood-rev2"). It was run again after the commit of the record:

``SIGNOFF PASS plywood-rev2: 31 passed; not applicable: rebuilt, levels, faults``, with ``record`` 19
of 19, ``goals`` 8 of 8, DRC 3 of 3 in 1,534 s and LVS 24 of 24 in 2,043 s. Release 1.2 is declared
from this build and record (a8052f0).

6 What was not run
==================

- The spare check's distance on revision 2 fails (section 3); nothing else of ``make signoff`` failed.
- The views of revision 2 were built and read back by ``make rev2-views``; no view was compared
  with release 1.1's beyond the clock report.
- The kit's extra DRC rules ran in the sign-off runs and are left out of the release runs at this
  size, by the sign-off command's own rule.
