==================
PLYWOOD-BDD Runs
==================

Each run of the flow that decided something is listed below with the stage it reached and its
figures. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainties. Area is standard cells and macros over the core. A dash marks a figure that the run
did not reach.

.. table:: Runs

   ===  ========  =======  ===========  ===========  =========  ======  ========  =====  ===========  ============================
   Run  Commit    Stage    core WNS ns  core TNS ns  io WNS ns  Hold    Overflow  DRC    Utilization  Record
   ===  ========  =======  ===========  ===========  =========  ======  ========  =====  ===========  ============================
   1    0d5f51c+  place    -0.424       -0.772       +2.688     --      --        --     65.3%        ``place_filter_width.rst``
   2    e14eee1   place    +0.576       0.000        +2.517     --      0         --     55.8%        ``place_filter_width.rst``
   3    c33601f   place    -0.560       -18.53       +2.595     --      --        --     52.0%        ``place_outline_repair.rst``
   4    b99cc7f   place    +0.226       0.000        +2.598     --      0         --     52.0%        ``place_outline_repair.rst``
   5    546697e   route    -0.201       -4.95        --         -0.108  0         0      54.85%       ``route_first_pass.rst``
   6    a94fa3f   route    +0.184       0.000        --         -0.072  0         0      55.22%       ``route_run6.rst``
   7    ad1d59c   route    -0.225       -2.891       --         +0.032  0         0      52.04%       ``route_run7.rst``
   9a   ca6ff66+  signoff  -0.016       -0.016       met        +0.033  0         18497  52.31%       ``signoff_run9.rst``
   9b   ca6ff66+  signoff  +0.061       0.000        met        +0.033  0         0      52.31%       ``signoff_run9.rst``
   10a  106035d+  signoff  +0.059       0.000        met        +0.024  0         1      52.28%       ``signoff_run10.rst``
   10b  106035d+  signoff  +0.059       0.000        met        +0.024  0         0      52.28%       ``signoff_run10.rst``
   11   f686bc8+  signoff  +0.237       0.000        met        +0.017  0         --     52.34%       ``spares_run11.rst``
   11b  edf56b6   place    --           --           --         --      --        --     51.9%        ``spares_run11.rst``
   12   f5eccd0+  signoff  +0.092       0.000        met        +0.027  0         0      52.75%       ``signoff_run12.rst``
   13a  b7a1f31   route    +0.062       0.000        --         +0.026  0         0      --           ``signoff_run13.rst``
   13   b7a1f31   signoff  +0.062       0.000        met        +0.026  0         0      52.04%       ``signoff_run13.rst``
   14a  74db45d   signoff  +0.062       0.000        met        +0.026  0         0      52.04%       ``signoff_run14.rst``
   14   fea44a3   signoff  +0.062       0.000        met        +0.026  --        1      52.04%       ``signoff_run14.rst``
   15   0fa6b16   signoff  +0.062       0.000        met        +0.026  0         0      52.04%       ``signoff_run15.rst``
   16   0e1e1c6   route    --           --           --         --      0         0      52.20%       ``power_run16.rst``
   17   0633c81   place    +0.507       0.000        +2.479     --      --        --     --           ``power_run17.rst``
   18   abfaede   signoff  +0.111       0.000        met        +0.030  0         0      52.74%       ``signoff_run18.rst``
   19   6a20183   signoff  +0.101       0.000        met        +0.039  0         0      52.74%       ``signoff_run19.rst``
   20a  4467daa   grt      --           --           --         --      --        --     --           ``signoff_run20.rst``
   20b  b2e7024   signoff  --           --           --         --      0         0      52.73%       ``signoff_run20.rst``
   20   5bd1a60   signoff  +0.121       0.000        met        +0.036  0         0      52.73%       ``signoff_run20.rst``
   21a  9a00c3f   eco      --           --           --         --      --        --     --           ``signoff_run21.rst``
   21   9a00c3f   signoff  +0.203       0.000        met        +0.030  0         0      52.74%       ``signoff_run21.rst``
   ===  ========  =======  ===========  ===========  =========  ======  ========  =====  ===========  ============================

Run 1 used the RTL of commit 0d5f51c with the accumulator and peak path as committed later in
fdf9bf3 and f0c5605, at a filter width of 16. Placement timing uses ideal clocks and placement
parasitics. The overflow of runs 2 and 4 comes from a trial global route of the placed database.
Runs 5 and 6 give slack and hold from ``signoff run --only timing`` on the routed database with
extracted parasitics (worst of every mode and corner), the router's violation count and the
utilization of the routed database. Run 6 started from the placement of run 5. Runs 9a and 9b are
the whole sign-off run of ``make signoff`` on one routed database (flow at ca6ff66; ECO, fill and
sign-off at e9d802e and 66b0637); their slack is sign-off's worst over both modes and three corners,
and DRC is the kit's deck with fill and density (run 9a's markers are fill shapes under the 1 um
minimum width). Runs 10a and 10b are ``make signoff`` in a clean clone beside the locked limits on
one routed database (flow at 106035d; ECO, sign-off and scripts at edab690, fill and sign-off again
at 08feb1a), with the release run beside 10b; run 10a's DRC marker is one Metal2 density window
under 25%. Run 11 is the first flow with the spare cells, from run 10's synthesis and floorplan, with a sign-off
run of every check but ``lock``, the function checks, DRC and LVS (its slack is that run's); run 11b
repeated its placement after a fix, and its utilization is the floorplan check's routed estimate.
Run 12 is the closing run of release 1.1 (flow to the clock trees at a417f1d, global routing on at
f5eccd0); it passed sign-off and the release run, but the project's clock report misses core insertion
and skew, so release 1.1 is not declared. Run 13 is the closing run of release 1.1 at b7a1f31, with a
clock tree of its own in each SRAM channel; run 13a tried that change first, from run 12's placement
to the post-route ECO (its slack and hold are the ECO's own extraction). Run 14a rebuilt release 1.1 from a clean clone and matched run 13's digest; run 14 is the
development run of revision 2, the metal-only ECO on release 1.1 (its figures are the sign-off run on
the fea44a3 result, whose one DRC marker was a same-net Metal2 spacing in the new wiring; the ECO has
no global route of its own over the whole chip). Run 15 is the closing run of release 1.2: ``make
signoff`` from a clean clone of 0fa6b16 building release 1.1 and revision 2 and signing off both; its
row gives revision 2, whose figures equal release 1.1's in the same run. Run 16 is the power baseline of the main line with revision 2 folded in and no power change: the flow to the routed database (base variant, no post-route ECO) and sign-off's power check on it (88.883 mW); its timing was not signed off, and its DRC and overflow are the router's. Run 17 is the first full pass with release 2.0's clock gates; its slack is the placed database's at the slow corner with ideal clocks (``make timing-place``; run 16's placement gave +0.595 ns), and the run stopped in the tree stage, where the global router failed with GRT-0183 on a clock net below bank 3's gate (README, release 2.0). Run 18 is release 2.0's first full pass to sign-off, with the mended filter and the tree stage that moves channel gates to the mouth and splits widely spread gates (files of abfaede, run in steps); it failed sign-off on clock fanout and on the power goal, and its slack is sign-off's worst over both modes and three corners. Run 19 is ``make signoff`` at 6a20183 from run 18's placement with the clock fanout split; every check passed but the power goal. Run 20 is ``make signoff`` on a machine with no earlier build with the core ring's supplies 5.0 um apart: run 20a stopped in global routing (DRT-9419 in hold repair), run 20b went on from its tree without the global router's pin access and failed sign-off on one SRAM input's slew (its sign-off was stopped before DRC ended, so it has no slack of its own), and run 20 is the ECO's second round on run 20b's first round and the rest of ``make signoff`` at 5bd1a60; every check passed but the power goal. Run 21 is ``make signoff`` from a clean clone of 9a00c3f with an empty build folder, in one command, with the routing stages' antenna margin; every check passed but the power goal, and every project script passed. Run 21a tried the margin first from run 20's global routing database through detailed routing, the ECO and the strict antenna deck (0 markers), in a scratch folder; it has no sign-off figures. Run 8 was a flow run of the frozen RTL without the register slice, used only to try the
fill script; it decided nothing and has no record. From run 3 on, the flow times
``constraints/flow.sdc`` and stitches the four scan chains; the figures are the same against
``constraints/func.sdc``.

