===========================================================
Run 21: release 2.0 with the routing stages' antenna margin
===========================================================

Run 21 is ``make signoff`` at eight threads from a clean clone of commit 9a00c3f, with an empty build
folder, from the RTL to the GDS, the whole sign-off run with ``--record``, the project's scripts and
the views, in one command. ``make signoff`` exited with status 0. Its flow checks and repairs
antennas in global routing, detailed routing and both rounds of the post-route ECO to ratios 10%
under the kit's (``ANTENNA_RATIO_MARGIN``, flow/antenna_margin.tcl) and writes every database with
the kit's own ratios.

.. code-block:: text

   [INFO FLW-0981] antenna ratios lowered by 10% for this stage's checks and repairs (14 ratios)
   [INFO GRT-0012] Found 48 antenna violations.
   [INFO GRT-0015] Inserted 53 diodes.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0982] antenna ratios set back to the technology LEF's (14 ratios)
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  electrical   19 of 19 items passed, 118 s
   PASS  lvs          24 of 24 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 2454 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 87.545 (at most 79.2) [open: release 2.0's own goal ...]
   SIGNOFF OPEN plywood (not signed off): 28 passed; open: goals;
     not applicable: frozen, rebuilt, levels, faults, record
   antenna-strict: PASS, 0 markers
   drc-recommended: PASS, 0 markers

The lines above are from detailed routing, sign-off and the scripts stage, in that order. Every
sign-off check but the power goal passed, and every project script and the views passed. ``record``
is not applicable in a ``--record`` run; the record is runs/signoff.csv. The routed chip is pictured
in ``runs/pictures/route_run21.png``.

1 Antennas
==========

OpenROAD's antenna checker and the kit's antenna deck without diode credit (``make
antenna-strict``) read different ratios on the same net. On run 20's final database the checker read
the three nets that the deck marked at 199.10, 199.32 and 199.90 on Metal4, where the deck read
200.06, 200.28 and 200.62, with the limit at 200 in both. ``repair_antennas -ratio_margin`` did not
help: at a margin of 60 it still found no violation on that database, because it lowers only the
per-layer ratios and the cumulative ratio of the metal layers binds. With the technology's ratios
lowered in memory, the checker marks 5 nets of run 20's final database at 2%, 6 at 5% and 17 at
10%.

.. table:: Antennas by run

   ====================================================  ==============  =======  =======
   Figure                                                Run 20          Run 21a  Run 21
   ====================================================  ==============  =======  =======
   violations after the first detailed route, at margin  55 (no margin)  72       48
   diodes in the final database                          673             --       693
   checker at the kit's ratios, final database           0 nets          0 nets   0 nets
   checker at the ratios less 10%, final database        17 nets         --       0 nets
   strict deck (make antenna-strict)                     24 markers      0        0
   ====================================================  ==============  =======  =======

Run 21a tried the margin first: run 20's global routing database, detailed routing, fill and final
report at 9a00c3f, then ``make eco`` and ``make antenna-strict`` on the result at six threads, in a
scratch folder. Its first detailed route left 72 nets over the ratios less the margin, and two
rounds of diodes (84 and 1) cleared them; the ECO's first round added 3 more. The strict deck gave 0
markers on its GDS. Run 21 is the full run, whose global routing also repairs to the margin (166
violations at the margin at first; two iterations of jumpers and diodes left none).

2 Results
=========

.. table:: Results

   ==================================  ================  ================
   Figure                              Run 20            Run 21
   ==================================  ================  ================
   setup, worst of modes and corners   +0.121 ns         +0.203 ns
   hold, worst of modes and corners    +0.036 ns, fast   +0.030 ns, fast
   core insertion, slow / fast         3.141 / 1.338 ns  3.131 / 1.344 ns
   core skew, slow / fast              0.510 / 0.231 ns  0.537 / 0.254 ns
   I/O insertion, slow                 1.386 ns          1.384 ns
   I/O skew, slow / fast               0.172 / 0.082 ns  0.171 / 0.081 ns
   cells as placed                     42,662            42,692
   utilization                         52.73%            52.74%
   hold buffers, flow and ECO          2.45% (1,347, 0)  2.46% (1,358, 0)
   router violations, overflow         0, 0              0, 0
   static IR drop, worst rail          0.61%             0.61%
   workload power                      87.534 mW         87.545 mW
   idle power                          12.032 mW         12.033 mW
   strict antenna deck                 24 markers        0 markers
   TM2.bR markers (own check)          0                 0
   ==================================  ================  ================

Run 21's placed and tree databases are run 20's bit for bit (the same MD5 of 3_place.odb and
4_cts.odb); global routing's antenna repair is the first step to differ. The ECO's first round buffered 44 SRAM inputs and 11 outputs and left fast-corner hold at
-0.001 ns by its own extraction; its second round buffered 5 SRAM inputs over their target and
ended at +0.203 ns setup and +0.030 ns hold. The clock figures are the project's clock report on
the final database with sign-off's extracted parasitics; core skew at the slow corner is 0.537 ns
against the 0.6 ns limit.

The scripts stage passed whole: the rate check (4.057 and 4.060 cycles a hit), reset simulation,
clock report, hold-buffer area, utilization, current density (0 segments over), scan flush, spare
check, strict antenna deck (0 markers), recommended-rule check (0 markers), power breakdown and idle
power. The views passed.

3 Not run or not met
====================

- ``goals`` is open on power (87.545 mW against 79.2 mW), listed in tb/pending, whose reason gives
  run 20's figure.
- Run 21a is a probe in a scratch folder, not a ``make signoff``; its ECO and strict deck ran by
  their make targets.
- Sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS.
- Power rests on activity without cell delays, so glitch power is left out.
