==============================================================
Run 20: release 2.0 with the core ring's supplies 5.0 um apart
==============================================================

Run 20 is ``make signoff`` at eight threads on a machine with no earlier build, from the RTL to
the GDS, the whole sign-off run with ``--record``, the project's scripts and the views. It builds
the core ring with its VDD and VSS lines 5.0 um apart (commit 4467daa), where every earlier run had
3.0 um, so that the ring's north and south sides keep the kit's recommended TopMetal2 space TM2.bR
(at least 5.0 um beside a line wider than 5.0 um over a parallel run above 50 um). It ran in three
steps:

- At 4467daa, synthesis, floorplan, placement and the tree stage ran through (180 balance
  buffers), and global routing stopped in its hold repair with ``[ERROR DRT-9419] Inst _45852_ not
  found in insts_set_``. The stage stopped the same way twice more on the same tree, once with pin
  swapping off. The error comes from the detailed router's pin access, which ORFS computes ahead of
  global routing and the global router keeps up to date through the repairs; ``_45852_`` is an
  o21ai_1 that the setup repair left unchanged.
- At b2e7024, the global routing hook leaves ``pin_access`` out, and ``make signoff`` went on from
  the tree stage's database: global routing (no overflow), detailed routing (0 violations, 0
  antenna violations), the post-route ECO, the GDS and sign-off. Sign-off failed on one pin:
  ``electrical`` read 0.5958 ns of slew at ``u_core.u_peak_fifo.u_memory.u_macro/A_DIN[11]``
  against 0.5952 ns, slow corner, both modes. The ECO's first round had buffered 42 SRAM inputs and
  11 outputs over their targets and then rerouted, which left that input over; its second round
  looked only at setup and hold and exited.
- At 5bd1a60, the ECO's second round also runs when an SRAM pin is over its target. It was run by
  hand on the first round's database with the command of flow/eco.mk's recipe (the first round's
  code path is unchanged, so its result stands), buffered 4 SRAM inputs and 1 output, and rerouted
  12 nets. ``make signoff`` then found the ECO up to date and ran the GDS, the whole sign-off run
  with ``--record``, the scripts and the views.

.. code-block:: text

   [INFO FLW-0978] 5 SRAM pins over their slew or load target
   [INFO FLW-0968] Buffers at 4 SRAM inputs and 1 SRAM outputs
   [INFO FLW-0962] after    slow  setup   0.121 ns  hold   0.102 ns
   [INFO FLW-0962] after    fast  setup   4.346 ns  hold   0.036 ns
   PASS  electrical   19 of 19 items passed, 122 s
   PASS  lvs          24 of 24 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 3435 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 87.534 (at most 79.2) [open: release 2.0's own goal ...]
   SIGNOFF OPEN plywood (not signed off): 28 passed; open: goals;
     not applicable: frozen, rebuilt, levels, faults, record

Every check but the power goal passed. ``record`` is not applicable in a ``--record`` run; the
record is runs/signoff.csv. The routed chip is pictured in ``runs/pictures/route_run20.png``.

1 TopMetal2 space
=================

``make drc-recommended`` runs the kit's deck over the tables of its recommended rules TM2.bR,
MIM.gR and npn13G2.bR, with the TM2.bR separation check made transparent in a run-time copy of
the deck (README, release 2.0). On the TopMetal2 of the power grid, streamed from the floorplan
database:

.. table:: TM2.bR on the power grid

   ===================================  =====================================================
   Grid                                 TM2.bR markers
   ===================================  =====================================================
   ring lines 3.0 um apart (739717b)    4 edge pairs: the gaps from 344.88 to 347.88 um and
                                        from 2377.50 to 2380.50 um in y, centres at
                                        (1245.84, 346.38) and (1245.84, 2379.00) um, each
                                        counted from both sides
   ring lines 5.0 um apart (run 20)     0
   the kit's deck as shipped, 3.0 um    0 (the shielded check sees no pair of wide lines)
   ===================================  =====================================================

On run 20's finished GDS, seal ring and fill in, the check found 0 markers (9 rules executed, 71
s).

2 Results
=========

.. table:: Results

   ==================================  ================  ================
   Figure                              Run 19            Run 20
   ==================================  ================  ================
   setup, worst of modes and corners   +0.101 ns         +0.121 ns
   hold, worst of modes and corners    +0.039 ns, fast   +0.036 ns, fast
   core insertion, slow / fast         3.031 / 1.308 ns  3.141 / 1.338 ns
   core skew, slow / fast              0.471 / 0.218 ns  0.510 / 0.231 ns
   I/O insertion, slow                 1.380 ns          1.386 ns
   I/O skew, slow / fast               0.166 / 0.082 ns  0.172 / 0.082 ns
   cells as placed                     42,688            42,662
   utilization                         52.74%            52.73%
   hold buffers, flow and ECO          2.49% (1,370, 0)  2.45% (1,347, 0)
   router violations, overflow         0, 0              0, 0
   static IR drop, worst rail          0.55%             0.61%
   workload power                      87.588 mW         87.534 mW
   TM2.bR markers (own check)          not run           0
   ==================================  ================  ================

The clock figures are the project's clock report on the final database with sign-off's extracted
parasitics. Run 20's tree was built from its own placement and routed without the global router's
pin access, and the run does not separate the effect of either from the ring's. Core skew at the
slow corner is 0.510 ns against the 0.6 ns limit.

The scripts stage of ``make signoff`` ran on the final database at 5bd1a60, and a ``make scripts``
started beside it on the same inputs gave the same figures. The rate check (4.057 and 4.060 cycles a hit), reset simulation, clock report, hold-buffer area,
utilization, current density (0 segments over), scan flush, spare check, recommended-rule check (0
markers), power breakdown and idle power (12.032 mW, run 19: 11.961 mW) passed. The strict antenna deck failed with 24 markers: the input gates
of three cells, each reported on Metal4, Metal5, TopMetal1 and TopMetal2, at antenna ratios of
200.06, 200.28 and 200.62 against 200 (the cells whose outlines hold the markers are the
flip-flops ``drain_pixels[58]`` of the crossbar and
``judged_line[285]`` of the filter, and the gate ``_44014_`` of the filter's line assembly). Run 19
had none. Sign-off's antenna check and DRC passed. The views passed, and ``make signoff`` exited
with status 1 on the strict antenna deck.

3 Not run or not met
====================

- ``goals`` is open on power (87.534 mW against 79.2 mW), listed in tb/pending.
- The strict antenna deck fails with 24 markers (section 2); they were not repaired.
- The ECO's second round was run by hand with the recipe's command, not by make; ``make signoff``
  at 5bd1a60 from nothing would run both rounds in its ECO stage.
- Sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS.
- Power rests on activity without cell delays, so glitch power is left out.
