==========================================================
Run 14: revision 2, the metal-only ECO on release 1.1
==========================================================

Run 14 builds revision 2 (PLYWOOD-BDD Design Plan, section 12) on release 1.1's final database and
signs it off with ``signoff/plywood_eco.toml``. Run 14a rebuilds release 1.1 from a clean clone to
check that make gives exactly the database that was released. Both were run by hand, stage by stage,
and are development runs: release 1.2 is not declared from them. The picture of the new wiring over
the three spare groups used is ``runs/pictures/branches_run14.png``.

1 Release 1.1 rebuilt (run 14a)
===============================

A clean clone of 74db45d (release 1.1's flow, b7a1f31) ran ``make flow-finish``, ``make eco`` and
``make gds`` at eight threads: 93 minutes to the routed database, 22 for the ECO and 6 for the GDS.
``eco/release_digest.py`` then compared the result with ``eco/release_1.1.digest``, the digest of run
13:

.. code-block:: text

   checked .../eco/6_final.odb and .../eco/plywood.gds against eco/release_1.1.digest in 170 s:
   0 held differences, 0 on other layers
   PASS: instance places and every held layer match the digest

All 163,628 instance places and all 57 GDS layer and datatype pairs are identical, so the flow
repeats exactly at a fixed thread count. ``make signoff`` at 8bc0512 in the same clone then gave
``SIGNOFF PASS plywood: 29 passed`` for release 1.1, and its ``--record`` left runs/signoff.csv
unchanged. Its revision 2 half ran the first version of the ECO and was stopped, since the
development build had already shown the two faults of section 3 in it.

The digest check fails as it should on a changed start (``make check-rev2-digest-fault``):

.. code-block:: text

   FAIL: instance places differ: 163628 instances in the digest, 163628 now, same count, so at least
   one instance moved, turned or changed master or status
   FAIL: TopMetal1 126/0 differs: polygons 1098 -> 1099, area 2320530.444000 -> 2320630.444000
   check-rev2-digest-fault: FAILS AS EXPECTED (exit 1)

2 Revision 2 bench on release 1.1
=================================

``make check-rev2-bench-on-release`` runs the revision 2 bench, with its new run ``+test=late``, on
release 1.1's RTL and, through sign-off's gate simulation, on release 1.1's synthesized and final
netlists. Both fail, as they must. On the RTL six runs fail (``reset``, ``config``, ``random_a``,
``random_b``, ``model_cases`` and ``late``) and on the netlists seven of thirteen items. The first
failing record of ``late`` is the same on both:

.. code-block:: text

   [2343.0 ns] case 1: record 0 is 40004901 (read-back address 0x49 value 0x01), expected 40004902
   (read-back address 0x49 value 0x02)

A copy of the ``late`` vectors that expects REVISION 0x01 was also run on release 1.1's RTL, so that
the LATE cases are seen failing on their own: it fails at case 6, ``record 39 is 40004400
(read-back address 0x44 value 0x00), expected 40004404``. Eight deliberately broken copies of the
revision 2 RTL (no open-frame term, THRESHOLD_HIGH left out, clear on bit 1, LATE not reset, the
open-frame flag not reset, LATE driving ``status``, address 0x30 left out, reads setting LATE) each
fail ``late``.

3 Routing the new wiring
========================

The ECO routes only the new wiring, in a copy of the database in which every other wire is a fixed
shape, and splices it into the start (plan section 12.4). The first attempts showed the following,
and each fix went into ``eco/revision2.py``:

- A branch net whose pin lay over the tapped net's old wire, held as another net, left 48 shorts
  that the router could not clear in 30 minutes. The old wire is now cut out in a window of 0.4 um
  round the branch's pins, and the wire inside the window is the branch's pin, so that no other net
  can pass there.
- Read from the database, the copy made the router crash in its last step
  (``drt::io::Writer::updateDbAccessPoints``), on the access points that the flow stored. The copy is
  now read from DEF.
- A branch net that kept the old wire as special shapes of its own was skipped by global routing.
- Tie wiring kept for the remaining spares ran over the pins that left them, and the router left
  shorts there. A net that lies on Metal1 to Metal4 only is now routed again whole.
- With those, routing ends with no violation in about two minutes at six threads, 36 nets, about
  3,500 um of wire on Metal2 to Metal4, with Via1 to Via3.

Sign-off on that first result found three faults, none of them in the routing check:

.. code-block:: text

   FAIL  parasitics   fail slow_1p08V_125C: 2 of 40665 loaded nets have no or partial parasitics
         (unrouted or open?): u_core.u_accumulator.u_sequencer.tag_payload\[0\], ...tag_payload\[2\]
   FAIL  electrical   fail fanout/func/slow_1p08V_125C: 1 pins over; worst _44398_/Y 10 (at most 8)

The payload nets 0 and 2 run on Metal5, which is held, so trimming their moved pins left Metal5
pieces floating on the old net. That wiring now goes to the new payload nets, which get a branch from
their spare. The read net ``_02446_`` had eight loads already; the change now taps ``_09079_``, the
same function with one load. A second result then had partial parasitics on ``eco_payload_2``: its
branch ended inside a via's patch, which extraction does not join, so branches now land on wire
segments only. Each fix was checked on the result with sign-off's ``frozen``, ``parasitics``,
``electrical`` and ``slack``, which passed, with ``nets_rerouted`` at 37.

4 Sign-off of the development results
=====================================

A whole ``signoff run signoff/plywood_eco.toml`` on the development result of fea44a3 gave 28 passed
and three failed: ``record`` (no ``plywood-rev2`` rows in runs/signoff.csv yet), and ``routing`` and
``drc`` on one same-net Metal2 spacing at (1087.36, 1088.83) um, beside the D pin of
``tag_payload_q[0]``, where the branch from the spare met the Metal5 wiring that payload bit 0
inherits. Mutants (the same three survivors), coverage, gate simulation (24 of 24), equivalence with
the patched synthesis, rtl, LVS (24 of 24), IR drop and power passed. The project's scripts on that
result: reset simulation, hold-buffer area (2.43%), utilization (52.04%), scan flush and current
density passed, the clock comparison with release 1.1 passed (1 ps), and the spare check failed on
distance only (signoff/pending).

The new payload nets are therefore routed whole from their spares to the moved pins, with the
inherited wiring as the net's own fixed metal in detailed routing (plan section 12.4). On that result
(0fa6b16), sign-off's ``routing``, ``parasitics``, ``electrical``, ``slack``, ``frozen`` and ``antenna``
checks passed, with 37 nets rerouted, no cell added, removed, moved or resized, setup +0.062 ns and hold
+0.026 ns. DRC and LVS were not run on it in development; the closing run, run 15
(runs/signoff_run15.rst), ran every check.
