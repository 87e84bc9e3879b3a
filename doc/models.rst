..
   ============================================================================
   models.rst    Murphi models of the accumulator bank ordering rules
   ============================================================================

=======================
Bank ordering models
=======================

1 Design
========

Each accumulator bank reads a word on port B, adds the increments one cycle
later and writes the result on port A two edges after the read. The sequencer
keeps 16 frame rows in the banks as a rolling window, drains every finished row
with its two neighbours, and stops the lanes while a drain runs. The ordering
rules of this loop are checked by two Murphi models, which rumur turns into C
verifiers. The operations model follows the words of the hit stream and the
bank operations that the sequencer sends for them. The pipeline model follows
one bank cycle by cycle, with its forward registers, the SRAM timing and the
drain path into the filter. Both are run by ``make model`` outside CI.

2 Operations model
==================

2.1 Contents
------------

The model (``model/bank_operations.m``) holds the sequencer state of the
micro-architecture (frame open, last accepted row, next row to drain, programmed
and working active-row count) and one entry per window slot. A rule fires for
each input word: a hit at any row, a frame end, or a configuration write of the
active-row count. A hit is handled whole in one rule, drains first and then its
scatter, because nothing else reaches the bank in between. Every bank operation
checks the state of the slot it reaches.

The slot states are listed in the table below.

=========  =====================================================  ==================================
State      Meaning                                                Operations accepted
=========  =====================================================  ==================================
UNKNOWN    power-up, before the bank clear                        none
FREE       zero after the bank clear or a frame end               add, drain, drain with clear
OPEN       holds adds of its row                                  add, drain and drain with clear of
                                                                  the same row
FROZEN     read by a drain, waiting for its clear                 drain and drain with clear of the
                                                                  same row
CLEARED    zero after the last use of its row                     any operation of a later row
=========  =====================================================  ==================================

The sizes below are those of the chip except the frame height and the columns.

==================  ==========  ===========  ==========================================
Parameter           Model       Chip         Reason
==================  ==========  ===========  ==========================================
Frame rows          40          256          every slot serves two or three rows
Window rows         16          16
Template rows       1 to 7      1 to 7
Drain lag           5           5            a hit at row y drains rows up to y-5
Words per row       1           16 a bank    all words of a row share the slot
==================  ==========  ===========  ==========================================

2.2 Checks
----------

The model reports an error for an operation that a slot does not expect:
an add into a slot held by another live row, an add into a row already read by
a drain or already drained with clear, a drain of another row's slot, and any
access before the bank clear. Because a row's words are written only by its
own adds and read only after its last add, every drained word is the saturated
sum of the adds of its own row since its clear. The model also checks that rows
are drained in order, each once a frame, that the window is zero at each frame
end, and that at most nine rows are live at once. Deadlock is checked in the
default mode of rumur, which fails when no rule changes the state.

2.3 Left out
------------

Values are not carried, since an add at this level is one atomic step and can
only go wrong through the slot it reaches. The columns, the two lanes' cycle
timing, configuration reads, the markers on the drain path, the frame counter
and the ORDER flag are left out. The bank clear is one step. A full frame of
256 rows is run as well (``make model-sizes``).

3 Pipeline model
================

3.1 Contents
------------

The model (``model/bank_pipeline.m``) steps one core clock edge per rule. The
sequencer may issue any operation in any cycle, so every order that the lanes
and the drain can produce is covered, including a drain in the cycle after the
last add and an add in the cycle after the last drain slot. A run of drain
slots may start only with a free credit, and while it waits for one nothing
else is issued. The filter pops or stalls freely on every edge. Its buffer may
pop and take an entry on one edge, which favours the variant without credits.
With credits a slot never finds the buffer full, so the result does not depend
on it.

The registers and tables of the bank are listed in the table below, with the
edge on which each is loaded (E is the port B read edge of an operation).

==================  ===========  ==================================================
Register            Loaded at    Contents
==================  ===========  ==================================================
request             before E     operation, address, increment
read stage          E            operation, address, increment
B_DOUT              E            array word, undefined when port A writes the same
                                 address on this edge
read register       E+1          B_DOUT
execute             E+1          operation, address, increment, select1, select2
result1             E+2          writes bit, address, result
result2             E+3          result1
SRAM array          E+2          result at the address, when the operation writes
drain register      E+2          slot valid, for drain, drain with clear and marker
filter buffer       E+3          entry count, D = 2
credits             issue, pop   free entries not yet reserved
==================  ===========  ==================================================

The operand is result1 when select1 is set, else result2 when select2 is set,
else the read register. The selects compare the address in the read stage with
the execute stage (the operation read at E-1) and with result1 (the operation
read at E-2), and only an operation that writes can match.

The sizes are cut as shown below.

====================  ================  =================  ==========================================
Parameter             Model             Chip               Reason
====================  ================  =================  ==========================================
Addresses             2                 256                same and different address in flight
Pixels per word       1                 2                  both halves take the same path
Pixel value           -3 to 3           -32768 to 32767    saturation after three adds
Increment             -1 to 1           -128 to 127
Filter buffer depth   2                 path latency       smaller than the path, so a stall matters
Issue to buffer       4 edges           about 6            one drain register stands for the channel
                                                           and spine registers
Slots per drain       1 or 2            48 or 96
====================  ================  =================  ==========================================

3.2 Checks
----------

A ghost copy of each word holds the saturated sum of the adds issued since its
last clear, updated in issue order as each operation leaves the execute stage.
Every add, drain and drain with clear must find this value as its operand, and
an undefined operand is an error. After every edge the array must equal the
ghost copy. A drain slot that reaches a full filter buffer is an error, and
credits, slots in flight and buffer entries must always add up to D. Deadlock
is checked as in the operations model, which catches a drain waiting for a
credit that never returns. Cover points confirm that both forwards are used,
that both saturation limits are reached, that the buffer fills and that a drain
waits for a credit, and a cover point that is never reached fails the run.

3.3 Left out
------------

Lane selection, the crossbar and the bank map are not modelled, since the bank
sees one operation a cycle whatever its source. The filter does not judge
pixels, and a marker or zero slot is a drain slot without a bank access. The
bank clear covers both addresses and the model then leaves three idle edges,
because the first hit passes the core-ready crossing and the hit FIFO before it
can scatter. A clear followed at once by an add is therefore not run, but a
drain with clear followed by an add uses the same write and forward path and
is. Whether a freely flowing filter ever stalls the drain is a question of D
against the full path latency and is left to the testbench.

4 Runs
======

The models are built with rumur 2025.02.02 (Debian package) and gcc 12.4 with
``-std=c11 -O2 -mcx16``. Each run is a copy of a model under ``build/model/``,
with at most one constant or line changed by sed. A verifier runs under a time
limit of 300 s, and a time-out fails the run. The commands are these:

- ``make model`` runs both models as written, with 8 threads, and fails unless
  both report no error.
- ``make model-faults`` runs six faulty variants with one thread, which
  searches breadth first and so gives the shortest counterexample, and fails
  unless each stops with its expected error.
- ``make model-sizes`` runs the operations model with 256 frame rows and with
  a window of 9 rows.

Each step is a plain command, for example for the pipeline model:

.. code-block:: sh

   rumur --quiet --threads 8 --output build/model/bank_pipeline.c build/model/bank_pipeline.m
   gcc -std=c11 -O2 -mcx16 -o build/model/bank_pipeline build/model/bank_pipeline.c -lpthread
   timeout 300 build/model/bank_pipeline > build/model/bank_pipeline.log

The results of one ``make model``, ``make model-faults`` and ``make model-sizes``
are given below. Run times are wall-clock on a shared 15-core machine and vary
with its load, and a later run of bank_pipeline took 56.3 s.

==========================  =====================================  ==================  ===========  ===========  ========
Run                         Change                                 Result              States       Rules fired  Time (s)
==========================  =====================================  ==================  ===========  ===========  ========
bank_operations             none                                   pass                2,333        104,941      0.3
bank_pipeline               none                                   pass                3,566,624    43,934,588   106.4
operations_full_frame       256 frame rows                         pass                15,293       3,991,213    38.4
operations_window_nine      window of 9 rows                       pass                2,333        104,941      0.2
operations_previous_hit     compare with the previous hit          fails as expected   1,322        7,122        0.1
operations_drain_lag_four   drain to y-4                           fails as expected   6            5            0.0
operations_window_eight     window of 8 rows                       fails as expected   7            6            0.0
pipeline_forward_e1_only    no result2 forward                     fails as expected   171,497      201,639      2.4
pipeline_no_credits         issue while the buffer is not full     fails as expected   2,330,261    14,491,013   117.6
pipeline_credit_leak        pop returns no credit                  fails as expected   578,755      1,392,937    20.1
==========================  =====================================  ==================  ===========  ===========  ========

The previous-hit run collects 400 traces before it stops, to reach the add into
a live row's slot. The pass with a window of 9 rows and the failure with 8
confirm nine live rows as the largest number.

5 Rules decided
===============

The models settle the following rules, which the specification must state.

1. A hit is compared with the row of the last accepted hit of its frame. A
   dropped hit changes nothing, and a frame end sets the last row to 0.
2. A hit at row y is scattered only after rows up to y-5 are drained. A lag of
   4 fails on the first hit at row 4.
3. At most nine rows are live (rows y-5 to y+3), so a window of 16 leaves seven
   spare. A window of 8 fails.
4. A drain of row R reads R-1 with clear, then R, then R+1. Row 255 is read
   with clear, so the window is zero after every frame end.
5. The operand is taken from result1 (read at E-1) before result2 (read at E-2)
   before the read register. The result2 forward is needed because the write
   of the operation read at E-2 lands on the read edge and makes the read data
   undefined, and the model fails without it.
6. A drain may start in the cycle after the last add and an add in the cycle
   after the last drain slot, with no gap.
7. Every drain slot and marker takes a credit, and the filter returns one per
   pop. A drain waiting for a credit keeps the lanes stopped. Stopping the
   drain only when the buffer is full loses the slots already in flight.

6 Counterexamples
=================

Each counterexample is kept in ``tests/cases/``, listed below, with the words
to send and what goes wrong. The testbench run ``+test=model_cases`` plays each
one as a directed case, with its expected records from the reference model.

===============================================  ============================  ====================================================
Test input                                       Run                           Sequence found
===============================================  ============================  ====================================================
``model_previous_hit_read_row.txt``              operations_previous_hit       hits at rows 5, 0, 0, adds into rows read by a drain
``model_previous_hit_cleared_row.txt``           operations_previous_hit       hits at rows 6, 0, 0, adds into a row after its clear
``model_previous_hit_live_row.txt``              operations_previous_hit       hits at rows 13, 0, 0, adds for row 0 into the slot
                                                                               of live row 16
``model_drain_lag_four.txt``                     operations_drain_lag_four     first hit at row 4 adds into row 1 after it was read
``model_window_eight.txt``                       operations_window_eight       first hit at row 5 makes rows 0 and 8 share a slot
``model_forward_e1_only.txt``                    pipeline_forward_e1_only      add, idle, add to one address reads undefined data
``model_no_credits.txt``                         pipeline_no_credits           four drain slots issued to an empty buffer, filter
                                                                               stalled, the third is lost
``model_credit_leak.txt``                        pipeline_credit_leak          two drain slots and one pop leave a credit missing
===============================================  ============================  ====================================================

By the same faulty rule, hits at rows 100, 50 and 60 accept row 60 after the
dropped row 50. Its scatter adds row 57 into a row already drained with clear
and row 63 into the slot of live row 95.
