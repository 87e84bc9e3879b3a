==================
PLYWOOD-BDD Runs
==================

Each run of the flow that decided something is listed below with the stage it reached and its
figures. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainties. Area is standard cells and macros over the core. A dash marks a figure that the run
did not reach.

.. table:: Runs

   ====  ==========  =======  ============  ============  ============  ====  ========  =====  ===========  ===========================
   Run   Commit      Stage    core WNS ns   core TNS ns   io WNS ns     Hold  Overflow  DRC    Utilization  Record
   ====  ==========  =======  ============  ============  ============  ====  ========  =====  ===========  ===========================
   1     0d5f51c+    place    -0.424        -0.772        +2.688        --    --        --     65.3%        ``place_filter_width.rst``
   2     e14eee1     place    +0.576        0.000         +2.517        --    0         --     55.8%        ``place_filter_width.rst``
   ====  ==========  =======  ============  ============  ============  ====  ========  =====  ===========  ===========================

Run 1 used the RTL of commit 0d5f51c with the accumulator and peak path as committed later in
fdf9bf3 and f0c5605, at a filter width of 16. Placement timing uses ideal clocks and placement
parasitics. The overflow of run 2 comes from a trial global route of the placed database.
