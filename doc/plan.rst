==========================
PLYWOOD-BDD Design Plan
==========================

PLYWOOD-BDD finds Bragg disks in the hit stream of an event-driven 4D-STEM camera. Each hit adds a
programmable 7 x 7 signed template into a rolling window of the 256 x 256 frame, every completed row
is scanned for local maxima above a threshold, and each maximum leaves the chip as a sub-pixel
centroid record. The chip is built flat as one level, ``plywood``, in IHP SG13G2 with a 72-pad ring,
ten two-port SRAMs and about 42,350 standard cells as placed (section 7.3). Its behaviour at the
ports and registers is given in the PLYWOOD-BDD Interface Specification. This plan is the
specification of the implementation: its structure, clocking, floorplan, budgets and sign-off.

1 Data flow
===========

Data flows from west to east. The units and the clock each runs on are listed below in the order a
hit passes them.

.. table:: Units

   ======================  ========  =========================================================
   Unit                    Clock     Function
   ======================  ========  =========================================================
   input interface         io_clk    input bus, registered ``hit_ready``
   hit FIFO                both      256 x 18-bit words in a two-port SRAM, Gray pointers
   word slice              core_clk  two-entry register slice between hit FIFO and sequencer
   row sequencer           core_clk  word decode, frame state, drain control, credits, markers
   configuration           core_clk  programmed and working copies, flags, read-back
   scatter lanes (2)       core_clk  template rows into column-pair requests
   bank crossbar           core_clk  lane and drain requests to banks, drain bus assembly
   accumulator banks (8)   core_clk  two-port SRAM, read-modify-write with forwarding
   maximum filter          core_clk  3 x 3 peak rule on ``FILTER_WIDTH`` pixels a slot
   centroid unit           core_clk  moments and two dividers into 8.4 positions
   record packer           core_clk  only writer of the peak FIFO
   peak FIFO               both      256 x 32-bit records in a two-port SRAM, Gray pointers
   output interface        io_clk    two 16-bit words a record, registered ``peak_valid``
   ======================  ========  =========================================================

The sequencer takes one word from the hit FIFO at a time, through a two-entry register slice: the
sequencer's pop decision depends on the word it sees, and the slice keeps that decision off the
FIFO's spare-queue enables, while one word a cycle still passes. Configuration words take one cycle. A hit
at row ``y`` takes ``ceil(n / 2)`` cycles for ``n`` active template rows. Before it is scattered,
every row up to ``y - 5`` is drained, because a hit touches rows ``y - 3`` to ``y + 3`` and the drain
of row ``R`` reads rows ``R - 1`` to ``R + 1``. An end of frame drains the remaining rows. Read-backs,
frame ends and the threshold of a new frame travel as markers down the drain path behind the rows
drained before them, so that the record packer writes every record in stream order.

2 Accumulator
=============

2.1 Layout
----------

The accumulator is a 16-row rolling window of the frame, 16 bits a pixel, in eight banks of
256 x 32 bits. Pixel ``(r, c)`` lives in bank ``((c >> 1) + 4r) mod 8`` at address
``16 * (r mod 16) + (c >> 4)``, in the low half of the word for even ``c``. A template row covers
columns ``x - 3`` to ``x + 3``, which always fall in four consecutive column pairs and so in four
consecutive banks. The next row is rotated by four banks, so the two lanes, which take adjacent
template rows in the same cycle, never meet at a bank. A row segment of 16 pixels is one word in each
of the eight banks at one address, which is what a drain reads in one slot.

The window holds 16 rows, and at most nine are live: while a hit at row ``y`` is scattered, rows
``y - 5`` to ``y + 3`` can hold data, since rows up to ``y - 6`` were cleared by their last drain.

2.2 Bank pipeline
-----------------

Each bank performs at most one operation a cycle. The operations are add (read-modify-write of two
pixels), drain (read), drain with clear (read, then write zero) and clear (write zero, used after
reset). Port B reads and port A writes. The timing relative to the read edge ``E`` is as follows.

.. table:: Bank pipeline

   ==============  ===========================================================================
   Edge or cycle   Action
   ==============  ===========================================================================
   before E        request register beside the bank holds operation, address and increments
   E               port B samples the address
   E+1             read register captures the SRAM output, with no logic in between; forward
                   selects, compared one cycle early, are registered
   E+1 to E+2      operand = result of the operation read at E-1 if its address matches, else
                   that of the operation read at E-2, else the read register; two 16-bit signed
                   saturating adds; the result goes to port A
   E+2             port A writes; result registers shift
   ==============  ===========================================================================

The operation read at ``E - 2`` writes at edge ``E``, the same edge as this read, and a read and a
write of one address on one edge give undefined data. The operation read at ``E - 1`` writes after the
read. Both must be forwarded, and every older write is in the array. This closes the one-cycle loop
from the result register through the forward select and the adder back to the result register, and
it allows a drain to start in the cycle after the last scatter operation. The bank pipeline model
(section 10.1) checks these rules.

2.3 Drain
---------

A drain of row ``R`` issues 16 segments, and for each segment three slots in the order row ``R - 1``,
``R``, ``R + 1``. Row ``R - 1`` is read with clear, because this is its last use. Row 255 is also
read with clear in its own drain, which leaves the window empty at the end of a frame. A row outside
the frame is a zero slot with no bank access. With ``FILTER_WIDTH`` of 8 each slot is half a segment
and four banks, and a drain takes 96 slots. The drain bus rotates the bank words by four banks on odd
rows to put the pixels in column order.

The drain has priority at the banks and keeps the lanes stopped while it runs.

2.4 Drain flow control
----------------------

Every slot and every marker takes one credit. The sequencer holds ``DRAIN_CREDITS`` credits, the depth
of the filter's input buffer, and issues a slot only when a credit is free. The filter returns a
credit each time it pops an entry. The credits cover every slot between the sequencer and the buffer,
so a segment already issued always has a place, even when the filter stalls on a full peak FIFO while
the lanes resume. The buffer depth covers the issue-to-buffer latency, so a freely flowing filter
never stalls the drain.

3 Maximum filter and centroid
=============================

The filter collects the three lines of each slot and judges a slot when the next one has arrived,
because the rightmost pixel needs its right neighbour. The verdict is taken as the slot moves into
the judged register, so a slot holds that register for one cycle for each peak, and for one cycle
when it has none. The last slot of a row is judged at the row's
end with a zero right neighbour. Its working threshold loads only when the threshold marker of a new
frame arrives, behind the last row of the previous frame.

A segment of 16 pixels holds at most eight peaks, because no two peaks are adjacent. The centroid
unit takes one peak a cycle. A slot with more peaks than its three cycles allow stalls the filter,
one cycle for each peak beyond three. The centroid forms the moments of section 4.3 of the Interface Specification and divides
them in two pipelined restoring dividers, one quotient bit a step.

4 Clocks, resets and modes
==========================

The clocks and modes are listed below. The clocks are asynchronous in ``func``.

.. table:: Clocks and modes

   ============  =============  ===========================  ==============
   Clock         Source         ``func``                     ``shift``
   ============  =============  ===========================  ==============
   ``core_clk``  south pad      7.299 ns, setup unc. 0.22    40 ns
   ``io_clk``    north pad      20 ns, setup unc. 0.5        40 ns
   ============  =============  ===========================  ==============

Hold uncertainty is 0.05 ns in every mode. Only the two FIFOs, the core's ready flag and the error
flags cross between the domains. FIFO pointers are Gray coded and pass two-flop synchronizers. Every
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 7.0 ns with ``set_false_path
-hold`` on the same path, because the installed timer has no ``-datapath_only``.

``rst_n`` is asserted asynchronously in both domains at once and released through a two-flop
synchronizer in each. A domain whose clock is stopped through the release stays in reset alone. The
core domain clears all eight banks after reset (256 cycles) and then raises its ready flag, which
reaches the I/O domain through a synchronizer and allows ``hit_ready``.

Scan is full scan with four chains at 25 MHz. Chains 0 to 2 hold core-domain flip-flops and chain 3
the I/O-domain flip-flops, and no chain ends on a synchronizer's first stage. ``test_mode`` bypasses
the reset synchronizers and opens every clock gate. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, used only on large register groups with a common enable.

5 Memories
==========

All ten memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um, 0.963 mm2 in all),
each behind a wrapper. ``A_DLY`` and ``B_DLY`` are tied high, the BIST inputs inactive and the bit
masks all ones. The figures that shape the design are given below for the slow corner.

.. table:: SRAM figures

   ==========================  ==========  ==========
   Figure                      Slow        Fast
   ==========================  ==========  ==========
   clock to output             5.25-5.55   1.9
   address and data setup      negative    negative
   address and data hold       1.03        0.40
   ==========================  ==========  ==========

Every pin lies on the bottom edge, with data bit 0 at the left end, and the supply pins are vertical
Metal4, so the macros are placed in R0, MX, MY or R180 only.

6 Throughput
============

The lanes retire one hit every four core cycles with seven rows, 34.25 M hits/s. The input delivers
up to 50 M words/s, and the output carries 25 M records/s, one every 5.48 core cycles. A frame
therefore keeps its hit rate while it makes at most about 0.7 peaks for each hit and no group of
``FILTER_WIDTH`` columns holds more than three peaks. Denser frames are limited by the output, and
a group with more peaks by the filter (section 3).

The workload figure ``cycles_per_hit`` is the number of core cycles from the first hit accepted to
the frame-end record, less ``768 / FILTER_WIDTH`` cycles for each row drained, divided by the number
of hits. The goal is at most 4.1, which leaves 0.1 cycle a hit for the crossings, the pipeline fill at
the ends of the frame and any gap between scatter and drain. The sparse figure ``drain_cycles`` is
the number of core cycles for each row drained in a frame with very few hits.

The locked workload makes only 0.24 peaks a hit, so the rate check (``make rate``) holds the bound
with a bench of its own, on the chip (width 8) and on ``plywood_core`` (width 16). It measures
``cycles_per_hit`` on a frame at 0.67 peaks a hit, whose even rows hold three isolated peaks in every
group of ``FILTER_WIDTH`` columns, against the goal of 4.1, and the drain of one row with three peaks
in every slot against the same row without peaks, which may differ by at most four core cycles (the
frame end is seen only at ``io_clk`` edges, 2.74 core cycles apart).

7 Floorplan
===========

7.1 Die and pad ring
--------------------

The die is rectangular with its long sides west and east. The platform's pad script sets each pad
row 140 um inside the die edge (70 um of seal-ring offset and the 70 um bond pad), the pad cells are
180 um deep, and a 40 um core ring lies inside them, so the die is 720 um larger than the core in
each direction. The west and east rows each hold 22 pads of 80 um (1,760 um) between 320 um corner
allowances, so the die must be at least 2,400 um tall.

The plan's first estimate was a core of 1.72 x 1.80 mm. At RTL freeze the outline is derived from the
cell area of the routed database of run 6 of the run table (clock trees, hold and repair buffers,
scan and tie cells included, 55.2% of the placement-derived core of 1,765.92 x 1,882.44 um), so that
standard cells and macros fill 52% of the core, as below. The width is set by the two SRAM columns and
the spine, and the rest of the area goes to the height, which is the logic area south of the bank
band.

.. table:: Outline at RTL freeze

   ==========================  =======================================  ===============
   Quantity                    Derivation                               Value
   ==========================  =======================================  ===============
   standard cells              42,529 as routed                         872,853 um2
   cells and SRAMs             plus 10 x 96,267 um2                     1,835,519 um2
   core area at 52%            cells and SRAMs / 0.52                   3,529,844 um2
   core width                  2 x 702.83 um + 360 um spine, on the     1,765.92 um
                               0.48 um site grid
   core height                 core area / width, on the 3.78 um row    1,999.62 um
                               grid
   die                         core + 2 x 362.88 um                     2,491.68 x
                                                                        2,725.38 um
   ==========================  =======================================  ===============

The die edge to the core is 362.88 um, the 360 um of pad ring and core ring rounded up to the common
grid of sites and rows.

The pads are placed as below. ``io_clk`` sits at mid-north and ``core_clk`` at mid-south.

.. table:: Pads by side

   =====  ===========================================================  ===================
   Side   Signal pads                                                  Supply pads
   =====  ===========================================================  ===================
   West   ``hit_data[15:0]``, ``hit_type[1:0]``, ``hit_valid``,        1 I/O pair
          ``hit_ready``
   East   ``peak_data[15:0]``, ``peak_valid``, ``peak_ready``          2 I/O pairs
   North  ``io_clk``, ``rst_n``, ``status``, ``scan_en``,              1 I/O pair,
          ``scan_in[1:0]``, ``scan_out[1:0]``                          2 core pairs
   South  ``core_clk``, ``test_mode``, ``scan_in[3:2]``,               1 I/O pair,
          ``scan_out[3:2]``                                            3 core pairs
   =====  ===========================================================  ===================

7.2 Macros
----------

The eight banks stand in two columns of four on either side of a central spine. In each column they
form two facing pairs, one bank with its pins down above a 100 um channel and one with its pins up
below it, and the pairs meet back to back. Each channel holds the two banks' request and read
registers, adders and forwarding, and opens onto the spine, where the lanes and the crossbar sit at
the channel mouths. The filter and centroid sit in the spine between the two pairs. The hit FIFO lies
in the north-west and the peak FIFO in the north-east, pins facing south, with the I/O-side logic and
the port registers in clusters beside them. The sequencer, configuration and reset logic lie in the
south. Macros have a 20 um keep-out, and the gaps between the backs of macros are blocked for
placement.

7.3 Cells as placed
-------------------

The first estimate of about 31,000 cells counted the synthesized logic and the flip-flops. The
library's fanout limit of 8, which sign-off holds on every net, the clock trees, hold repair and the
SRAMs' constant and antenna cells come on top, and the plan is corrected to about 42,350 cells as
placed, and to 43,070 with the spare cells of release 1.1. The table below gives the cells of run
10's final database by kind, from ``make utilization`` and ``make repair-census``, against the first
estimate and the corrected plan.

.. table:: Cells as placed

   ==================================================  ==========  ==========  ==========
   Kind                                                First       Corrected   Run 10
                                                       estimate    plan
   ==================================================  ==========  ==========  ==========
   flip-flops (all scan, with reset), clock gates      31,000      29,400      29,393
   and logic from synthesis
   buffer trees for the fanout limit (scan enable,     --          4,700       4,717
   reset, drain selects and other wide nets)
   other repair buffers (slew, long wires, SRAM pins)  --          2,100       2,078
   clock trees with balance buffers                    --          3,200       3,205
   hold buffers                                        --          1,850       1,837
   tie cells, up to eight SRAM pins each               --          450         444
   antenna diodes (SRAM inputs and router repair)      --          650         642
   spare cells with their ties (section 11), from      --          720         --
   release 1.1
   all                                                 31,000      43,070      42,316
   ==================================================  ==========  ==========  ==========

The floor of the buffer trees is ceil((loads - 8) / 7) buffers for each net: 1,168 for the scan
enable (8,148 loads), 1,162 for the core reset, 795 for the drain buffer's read selects and 1,592 for
the other wide nets. The constant SRAM inputs (BIST pins, byte masks, unused data inputs and delay
pins, 2,554 in all) share one tie cell between up to eight pins within 30 um on one macro edge.
The outline of section 7.1 was already derived from the routed cell area, so the correction leaves
it unchanged.

8 Clock trees
=============

The core tree starts at the mid-south pad. A trunk buffer just inside the core edge drives a 1.2 mm
trunk up the spine to one tap buffer near the centre of the sinks, and both trees that the builder
makes (one for the registers and one for the 33 clock gates) start at that tap, so the trunk is
common to every sink. Below the tap the register tree reaches the spine, the filter and centroid in
the south and the FIFOs' core-side ports; the registers of each SRAM channel have a tree of their
own, and each gated branch has a tree of its own below its gate.

The SRAM columns stand flush with the core's west and east edges, so each channel between two stacked
SRAMs is open only at its spine end, and the tree builder places its branch points as if the core
were empty. Left to itself, on the placement of run 12 of the run table, it fed the registers at the
far end of the west channels from buffers in the south logic, about 1.1 mm round the SRAM ends: those
registers came 0.6 ns after the rest, and balancing the tree up to them broke the insertion and skew
limits below. So, before the tree is built, the registers of each channel that holds at least eight
get a driver of their own at the channel's mouth: six channels, the four bank channels and the two
FIFO channels (the 22 um gaps between the other bank pairs hold none). The builder then makes a tree
inside each channel, and reaches its driver from the spine as it reaches a clock gate.

The ten SRAM clock pins are taken off the tree before it is built and hung on copies of leaf buffers,
so that they are balanced with the flip-flops, with no intended offset. A copy is driven from the
parent net of the nearest leaf within 150 um that a route reaches without crossing a macro; where
that net already has eight loads, from the net one level up, so that the copy comes one buffer early
and the balancing below lifts it; only where neither exists from the nearest leaf's parent net with
room. The I/O tree has
the same trunk and tap from the mid-north pad to the FIFOs' I/O-side ports and the two port-register
clusters.

Skew is measured at the slow corner and at the fast corner with 5% early and late derates, as the
latest late arrival of one sink less the earliest early arrival of another in the same domain, SRAM
clock pins included, less the early-to-late difference on the clock path the two share (common path
pessimism removal). Insertion is the latest late arrival from the clock pad, the pad cell included.
Insertion is at most 3.5 ns from each pad, and skew at most 0.6 ns in the core domain and 0.8 ns in
the I/O domain. The core budget is shared as 0.3 ns of tree imbalance, 0.15 ns of OCV on the branches
below the tap and 0.15 ns between gated and free branches.

The tree is balanced twice. After the tree is built, branches whose sinks arrive early are lifted by
chains of buffers into a 0.2 ns window below the latest sink, on global-route parasitics. Routing then
moves sinks by up to 0.2 ns either way, mostly behind the lowest-level nets that detour round the SRAM
ends, so the post-route ECO balances the routed tree again into the same window on extracted
parasitics, before setup and hold repair. The SRAM input hold (1.03 ns slow, 0.40 ns fast) is met with
delay cells on the pins that flip-flops drive directly.

9 Power grid and timing budgets
===============================

Standard-cell rails run on Metal1. Metal5 carries horizontal straps over the SRAMs, where they cross
the macros' Metal4 supply pins, and is left to signals over logic, because straps there block the
rails' via stacks to TopMetal1. TopMetal1 carries vertical straps and TopMetal2 horizontal straps,
with a core ring on both: each supply's ring line is 10 um wide and the two stand 5.0 um apart, the
kit's recommended space beside a TopMetal2 line wider than 5.0 um over a parallel run above 50 um
(rule TM2.bR), since the north and south sides run side by side over the core's width. The core is fed from the five core pairs on the north and south sides. The chip is estimated at 150 mW, 125 mA at 1.2 V, so the static drop budget of
3% is 36 mV on each rail.

The paths that set the design are given below for the slow corner with 5% OCV.

.. table:: Timing budgets

   ========================================  ===================================================
   Path                                      Budget
   ========================================  ===================================================
   SRAM read data to read register           5.55 ns clock to output leaves about 1.3 ns for
                                             wire and setup, so no logic
   read register to write data               under 5 ns of 7.299 ns
   crossbar and drain bus                    registered at both ends
   board inputs                              12 ns arrival at 20 ns leaves about 7 ns
   board outputs                             about 8.9 ns of 12 ns (9.7 ns with OCV)
   hold at SRAM and board inputs             delay cells, within 8% of cell area
   ========================================  ===================================================

10 Verification and sign-off
============================

10.1 Models
-----------

The bank pipeline reads the accumulator and writes it later, so its ordering rules were model-checked
before its RTL was written (``make model``, outside CI). The models are described in PLYWOOD-BDD Bank
Models.

10.2 Testbench
--------------

The top-level testbench is written from the Interface Specification and compares every record with
the reference model. Its twelve runs cover every line and branch of the RTL. Three mutants of the
default draw survive, and each is believed equivalent under every reachable state, by the reasoning
below. No proof of these was completed, because the sign-off command's own proof stayed undecided.

.. table:: Surviving mutants

   ==========================================  ===================================================
   Mutant                                      Why no test can catch it
   ==========================================  ===================================================
   row -1 not masked in the drain of row 0     the drain then reads and clears window slot 15,
   (``row_sequencer``, ``line_outside``)       which is always zero at that point, because a frame
                                               end or the bank clear leaves it zero and row 0 is
                                               drained before any hit at row 5 or above
   bank 4 write flag of the read stage not     the two release edges of the reset flush it; with a
   reset (``accumulator_bank``,                stopped clock in test mode it causes one stray write,
   ``read_write_q``)                           which the bank clear after reset overwrites
   ``!assembly_busy`` removed from the         a marker never stands between the three lines of a
   filter's idle test (``maximum_filter``)     slot, so the assembly is never busy when a marker is
                                               at the head of the buffer
   centroid ``mass`` not reset                 drawn since release 2.0's gates: ``mass`` reaches a
   (``centroid_unit``)                         record only through an item that passed the moments
                                               stage with the gate open, which loads it first
   ==========================================  ===================================================

Since the centroid unit's gate (section 13) the draw holds the ``mass`` mutant in place of the bank 4
write flag. Its reason above is an argument, not a proof: the mutant checker's proof did not decide
it.

10.3 RTL freeze
---------------

The RTL was frozen at commit ad1d59c, whose RTL and design list are those of commit 26cba64. The
sign-off timing of run 6 (setup +0.184 ns at the slow corner) called for no RTL change. From the
freeze on, CI also runs line and branch coverage, and an RTL change needs a reason from a report, a
review finding or a failing test, given in its run record.

One change followed the freeze. Sign-off timing of run 7 (the clean pass on the 52% outline) missed
setup by 0.225 ns on 32 endpoints, from the hit FIFO's spare count through the sequencer's pop
decision back into the FIFO's spare-queue head, the same path that missed by 0.201 ns on run 5. The
register slice ``u_word_slice`` (``register_slice``) now stands between the FIFO and the sequencer,
so the FIFO's pop is a register output. The bench passes all its runs with ``cycles_per_hit``
unchanged at 4.007, coverage stays above 90% of lines and branches, and the mutants check passes
with the same three survivors as before (section 10.2). The RTL of the frozen design is that of the
commit that adds the slice (59aa6fd); run 9 is the first run with it.

10.4 Sign-off
-------------

Sign-off is the ``signoff`` command at level ``plywood`` in modes ``func`` and ``shift`` at the
slow, typical and fast corners. The chip is one level, so flat timing across a hierarchy does not
apply. The project's own scripts measure insertion and skew, utilization, hold-buffer area, the scan
flush, the four-state reset simulation, current density, the antennas under the kit's deck
without its diode credit, and the kit's recommended rules TM2.bR, MIM.gR and npn13G2.bR on the finished GDS (``make
drc-recommended``). Its TM2.bR check runs with the deck's shielding off: as shipped, the deck finds
no two wide lines too close, and the sign-off run reported no marker on a core ring that broke the
rule. Global routing, detailed routing and the post-route ECO check and repair antennas to ratios
10% under the kit's (``ANTENNA_RATIO_MARGIN``), since the kit's deck without diode credit reads up to
0.5% more than OpenROAD's checker on the nets nearest the limit, and sign-off's antenna check and the
stricter deck then judge the kit's own ratios. ``make signoff`` builds the routed database, repairs it in the two ECO
rounds, adds seal ring and fill, runs the whole sign-off with ``--record``, then the scripts, and
builds the hand-off views. Its first full pass is run 9, and the release run is run 10 (PLYWOOD-BDD
Runs).

11 Spare cells
==============

Release 1.0 had no spare cells, so any fix after the base layers are made would have needed new base
masks. From release 1.1 on, groups of spare cells stand in every region of the floorplan, so that a
later fix can be made in metal and vias only. The RTL, the outline, the pad ring, the macro places,
the power grid, the constraints and the function are those of release 1.0.

11.1 Kinds
----------

The kinds are chosen from the logic that a fix is likeliest to touch: the bank read-modify-write loop
(saturating add, forward select, write data), the crossbar selects, the filter compares, the centroid
divider, the sequencer and configuration state, and the I/O-side logic of both FIFOs and the port
registers. That logic is mapped at drive 1 (85% of its gates), the repairs buffer at drives 1 to 8,
and hold is met with ``sg13g2_dlygate4sd3_1``. Every group holds the kinds below, at the drive of the
logic it would join; ``flow/spares.txt`` holds the same figures for the flow and the check.

.. table:: Spare cells of each group type

   ============  ==========================  =========================================  ======  =====  ====
   Kind          Cell                        Use in a fix                               logic   sram   io
   ============  ==========================  =========================================  ======  =====  ====
   ``nand2``     ``sg13g2_nand2_1``          gating, decode, with ``inv`` any function  2       2      2
   ``nor2``      ``sg13g2_nor2_1``           gating, decode                             1       1      1
   ``inv``       ``sg13g2_inv_1``            polarity                                   2       2      2
   ``xnor2``     ``sg13g2_xnor2_1``          compare, adder bit, parity                 1       1      1
   ``mux2``      ``sg13g2_mux2_1``           forward and crossbar select                1       1      1
   ``a22oi``     ``sg13g2_a22oi_1``          AND-OR-invert of the crossbar selects      1       1      1
   ``o21ai``     ``sg13g2_o21ai_1``          OR-AND-invert, enables                     1       1      1
   ``buf``       ``sg13g2_buf_2``            re-drive of a moved or longer net          1       1      1
   ``dly``       ``sg13g2_dlygate4sd3_1``    hold, as the hold repair uses              1       3      3
   ``diode``     ``sg13g2_antennanp``        antenna of a rewired SRAM input            0       2      2
   ``sdfcore``   ``sg13g2_sdfrbpq_1``        a new or moved ``core_clk`` register       1       1      0
   ``sdfio``     ``sg13g2_sdfrbpq_1``        a new or moved ``io_clk`` register         0       0      2
   ``tie``       ``sg13g2_tielo``            holds up to eight spare inputs low         3       4      4
   ============  ==========================  =========================================  ======  =====  ====

Groups of type ``sram`` and ``io`` lie between SRAM pin rows, where every input that logic drives
carries a diode and meets hold only with delay cells (1.03 ns at the slow corner and 0.40 ns at the
fast corner, about two to three ``dlygate4sd3_1`` in series), so a fix that re-drives an SRAM input
finds three delay cells and two diodes in the group beside the pins. The flip-flop is the same scan
flip-flop with reset as every register of the chip.

11.2 Regions and groups
-----------------------

The SRAMs and their 20 um keep-outs bound the regions, and every region has groups of its own. The
regions are found from the macro places by ``flow/spare_groups.py``, which the flow hook and the check
share.

.. table:: Regions and their groups

   ==========================  =======================================================  =====  ============
   Region                      Bounds                                                   Type   Groups
   ==========================  =======================================================  =====  ============
   ``bank0_1``, ``bank2_3``,   the 100 um channel between the pins of a bank pair,      sram   2 each, at a
   ``bank4_5``, ``bank6_7``    from the core edge to the spine                                 quarter and
                                                                                               three
                                                                                               quarters
   ``hit_port``,               the outer third of a FIFO channel (between the FIFO's    io     1 each
   ``peak_port``               pins and the back of bank 0 or 4): the port registers
   ``hit_io``, ``peak_io``     the middle third: the FIFO's ``io_clk`` side             io     1 each
   ``hit_core``,               the third at the spine: the FIFO's ``core_clk`` side     sram   1 each
   ``peak_core``
   ``spine``                   between the SRAM columns, above the lowest bank          logic  covering
   ``south``                   the core south of the SRAMs                              logic  covering
   ==========================  =======================================================  =====  ============

In the channels and the FIFO thirds the groups stand at fixed places along the channel's centre line.
In the spine and the south logic the groups are placed after global placement by a greedy covering of
the logic cells: group places are taken one by one where they cover the most uncovered cells within
260 um (Manhattan distance, which is the routed distance inside one region, since no macro stands in
it), until every logic cell is covered. Run 12 (release 1.1) placed 7 groups in the spine and 22 in the south.
Between the covering radius and the distance limit below lie 30 um for legalization, the clock tree
and repair moving cells after the groups are placed.

Spare ``io_clk`` flip-flops stand only in the port-register and FIFO I/O-side thirds, and ``core_clk``
flip-flops everywhere else.

11.3 Distance
-------------

Every logic cell of a region lies within 290 um of the nearest spare of each kind that its region
plans, and every SRAM input pin of a channel within 290 um of the nearest delay cell and diode. A
logic cell is a gate or a flip-flop, where a fix breaks or taps a net. The repairs' buffers and
delay cells only carry a net along (long wires to the pads, fanout trees, hold), and a fix reaches
such a net at its driver or loads; the check reports their distance apart and does not judge it. The
distance is a route: the spare check searches a 5 um grid over the core with the SRAMs as obstacles,
so a wire runs round the SRAM ends on Metal2 to Metal4, never across a macro.

The limit is set by what a fix on an ordinary path can afford at the slow corner. A fix that inserts
one drive-1 gate at routed distance D takes a wire of D to the group and one of D back. With the
flow's wire estimate of 0.173 fF/um, at D = 290 um the path's driver (drive 1, about 4.3 ns/pF) sees
50 fF more, about 0.22 ns, and the spare ``nand2_1`` drives 50 fF plus the sink pin in about 0.30 ns;
wire resistance and the slower input slew add about 0.07 ns. The fix costs about 0.6 ns, so an
ordinary path is one with at least 0.7 ns of setup slack at the slow corner, where 0.1 ns is kept for
the derates and routing. In release 1.0 (run 10) 16,755 of the 16,831 ``func`` setup endpoints at the
slow corner had that slack.

The other 76 endpoints are too tight for any fix in metal that adds delay:

* the bank loop, ``read_data_q`` to ``result_newer_q`` in each bank (60 endpoints, worst +0.059 ns),
  less than one added gate;
* the SRAM data and address inputs (10 endpoints), whose 5.55 ns clock-to-output and input setup
  leave little;
* the filter's line assembly ``data`` registers (6 endpoints).

A fix on those paths needs new base layers (a retimed stage in the RTL, or larger cells), or a metal
change that removes at least as much delay as it adds, such as moving a load to a spare buffer.

11.4 Connections
----------------

* Every spare input is tied low, through ``sg13g2_tielo`` cells of its own group with at most eight
  loads each (the library's fanout limit, which sign-off holds on every net). Low holds each kind
  quiet: gates give a constant output and the flip-flop's D is 0. Outputs of the combinational spares
  are left open.
* Combinational spares, their tie cells and tie nets are don't-touch, so that no repair, resize or
  buffer removal changes them. They are created after global placement, with their supplies joined
  before don't-touch is set.
* Spare flip-flops are full members of their domain: clock on the domain's clock net before the tree
  is built, so that the tree builder makes them sinks of the nearest leaf, balanced with the other
  flops and counted in skew and insertion; reset on the net of the nearest flop on the domain's
  synchronized reset (the reset synchronizer behind its scan gate); scan enable on the nearest flop's
  ``scan_en`` net; D tied. They are not don't-touch, so that the tree builder and the repairs treat them
  as any other flop. The scan stitch runs after the groups are placed and takes them into the chains
  by location, ``core_clk`` flops into chains 0 to 2 and ``io_clk`` flops into chain 3. A later fix
  rewires only D and Q.
* Names are ``spare_<region>_g<n>_<kind>_<i>``, and a tie ``spare_<region>_g<n>_tie_<i>``.
  ``make views`` writes the spare table (name, cell, kind, clock domain, centre, group and region)
  from the final database, and the release copy is committed as ``doc/spare_table.csv``.

11.5 Budget
-----------

One group of type ``logic`` is 196 um2, ``sram`` 247 um2 and ``io`` 310 um2. Run 12's 43 groups
hold 719 cells (143 of them ties) and 9,391 um2, about 1.1% of the routed standard-cell area. The
outline does not change. Section 7.3 counts the spares as their own row of cells as placed.

11.6 Check
----------

``scripts/check_spares.py`` reads a placed or routed database. ``make check-spares`` runs it on the
placed database in CI, and ``make spares`` on the final database within ``make scripts``. It reports
per group the count of each kind, per region the number of groups, the number of logic cells and the
largest routed distance to each planned kind, the load count of every spare tie, and the clock
domain, reset, scan enable and chain of every spare flip-flop, and it fails on any figure off this
section: a kind or count off its group type, a region without its groups, a distance over 290 um, a
tie with more than eight loads or loads outside its group, an input not tied, a spare not don't-touch,
a flip-flop off its planned domain, its domain's reset or ``scan_en``, or outside the chains, and
spares over 1.2% of the standard-cell area. ``make check-spares-fault`` removes one group of the
``bank0_1`` channel and moves one ``core_clk`` spare flip-flop onto an ``io_clk`` leaf in a copy of the
final database, and passes only when the check fails on both.

12 Revision 2
=============

Revision 2 adds the LATE flag in STATUS bit 2 and reads REVISION as 0x02 (PLYWOOD-BDD Interface
Specification, section 5.2). It is made in metal and vias only, on release 1.1's final database, with
16 of its spare cells, and is released as 1.2. Release 1.1's RTL, bench, model, constraints and flow
scripts do not change, so make still rebuilds release 1.1 exactly. The ECO stage, its files and its
sign-off configuration belong to release 1.2 and stay at its commit (a8052f0). From release 2.0 on,
revision 2's RTL, model and bench are the main line (section 13).

12.1 Patch and reference
------------------------

``eco/revision2.patch`` changes the RTL, the reference model and the bench. ``make rev2-source``
applies it to a copy in ``build/rev2`` and writes the copy's vectors from its model, and
``make rev2-synth`` synthesizes the copy with the unchanged synthesis settings into the ``rev2``
variant. That netlist is the reference for equivalence. In the RTL, ``config_registers`` gains
``flag_late_q``, set by ``write_enable && frame_open`` with a write to TEMPLATE, ROWS or either
threshold byte and cleared by a STATUS write with bit 2 set, and ``row_sequencer`` brings its
``frame_open_q`` out as ``frame_open``.

12.2 Gate-level change
----------------------

No tool computes a functional patch, so the change was derived by hand at the fan-in of the changed
registers, from nets of release 1.1's final netlist whose function was identified by simulating that
netlist on words biased towards the decoded addresses. The terms are these, with ``fo`` the open-frame
register and the write enables those of the existing registers:

- set: ``fo & (write_template | write_rows | write_low | write_high)``
- clear: ``write & select_status & write_data[2]``
- LATE next state: ``set | (LATE & ~clear)``
- payload bit 2: ``read & select_status ? LATE : bit 2 as before``
- payload bits 1:0: ``bits 1:0 as before XOR read & select_revision``, which gives 0x02 where release
  1.1 gives 0x01, since bit 1 is 0 and bit 0 is 1 for a REVISION read

The nets tapped in release 1.1's netlist are given below with their drivers. The ECO stops if any of
them has another driver in its start. Two nets carry read: ``_02446_`` already has eight loads, the
library's fanout limit, so the change taps ``_09079_``, the same function at an AOI output with one
load, which also lies nearer to south_g1.

.. table:: Nets tapped

   =====================  ===================================================  ====================
   Function               Net                                                  Driver
   =====================  ===================================================  ====================
   write_template         ``u_core.u_accumulator.u_config.u_gate_programmed``  ``_36219_/Y``
                          ``.enable``
   write_rows (inverted)  ``_20558_``                                          ``_40882_/Y``
   write_low (inverted)   ``_20547_``                                          ``_40863_/Y``
   write_high (inverted)  ``_20538_``                                          ``_40848_/Y``
   fo                     ``u_core.u_accumulator.u_sequencer.frame_open_q``    the register's Q
   write (inverted)       ``_16279_``                                          ``_36216_/Y``
   select_status          ``_09049_``                                          ``_28153_/Y``
   select_status, inv.    ``_21725_``                                          ``_42462_/Y``
   write_data[2]          ``u_core.u_accumulator.config_write_data[2]``        word slice Q
   read                   ``_09079_``                                          ``_28183_/Y``
   address[7:4] != 4      ``_08701_``                                          ``_27799_/Y``
   address[3:0] != 9      ``_08640_``                                          ``_27738_/Y``
   payload bits 0 to 2    ``u_core.u_accumulator.u_sequencer.tag_payload[k]``  ``_28262_``,
                                                                               ``_28208_``, ``_28150_``
   LATE                   ``spare_south_g19_sdfcore_0_q``                      the spare flop's Q
   =====================  ===================================================  ====================

The spares used lie in three logic groups of the south region, within about 200 um of the nets they
tap. Each is listed below with its inputs. A22OI inputs A1 and A2 stay tied, which makes it a NAND of
B1 and B2, and O21AI with A1 and A2 joined is a NAND of A1 and B1.

.. table:: Spares used

   ===================  =======  =========  =======================================  ====================
   Spare                Kind     Group      Inputs                                   Output net
   ===================  =======  =========  =======================================  ====================
   ``nand2_0``          nand2    south_g19  write_rows, write_low (both inverted)    ``eco_write_rows_low``
   ``inv_0``            inv      south_g19  ``eco_write_rows_low``                   ``eco_write_rows_low_n``
   ``nand2_1``          nand2    south_g19  ``eco_write_rows_low_n``, write_high     ``eco_write_registers``
                                            (inverted)
   ``o21ai_0``          o21ai    south_g19  A1 write_template, A2                    ``eco_late_set_n``
                                            ``eco_write_registers``, B1 fo
   ``nor2_0``           nor2     south_g19  write (inverted), select_status          ``eco_write_status``
                                            (inverted)
   ``sdfcore_0``        sdfcore  south_g19  D ``eco_late_next``; clock, reset, scan  ``spare_south_g19_``
                                            enable and scan input as before          ``sdfcore_0_q`` (LATE)
   ``nand2_0``          nand2    south_g7   ``eco_write_status``, write_data[2]      ``eco_late_clear_n``
   ``nand2_1``          nand2    south_g7   LATE, ``eco_late_clear_n``               ``eco_late_keep_n``
   ``o21ai_0``          o21ai    south_g7   A1 and A2 ``eco_late_set_n``, B1         ``eco_late_next``
                                            ``eco_late_keep_n``
   ``nor2_0``           nor2     south_g1   address[7:4] != 4, address[3:0] != 9     ``eco_select_revision``
   ``nand2_0``          nand2    south_g1   ``eco_select_revision``, read            ``eco_read_revision_n``
   ``xnor2_0``          xnor2    south_g1   payload bit 1, ``eco_read_revision_n``   ``eco_payload_1``
   ``nand2_1``          nand2    south_g1   payload bit 0, ``eco_read_revision_n``   ``eco_payload_0_n``
   ``inv_0``            inv      south_g1   ``eco_payload_0_n``                      ``eco_payload_0``
   ``a22oi_0``          a22oi    south_g1   B1 read, B2 select_status                ``eco_read_status_n``
   ``mux2_0``           mux2     south_g1   A0 LATE, A1 payload bit 2, S             ``eco_payload_2``
                                            ``eco_read_status_n``
   ===================  =======  =========  =======================================  ====================

Every spare input used leaves its tie net. The nets that lose pins are the ties ``tie_0`` and
``tie_2`` of groups ``south_g19`` and ``south_g7``, ``tie_0``, ``tie_1`` and ``tie_2`` of
``south_g1``, and the three payload nets. Three pins of existing cells move, the D pins of
``u_core.u_accumulator.u_sequencer.tag_payload_q[k]$_DFF_PN0_`` for k = 0, 1 and 2, onto
``eco_payload_0``, ``eco_payload_1`` and ``eco_payload_2``. No other pin of an existing cell changes.
The LATE flop's Q net keeps its load, the scan input of
``u_core.u_accumulator.u_sequencer.drain_request_banks[3]$_DFF_PN0_``, and only gains the two LATE
loads. Since the flop was already in chain and tree, no clock net and no chain changes.

12.3 Timing
-----------

No cell is added, removed, moved or resized, so setup and hold must hold with the spares chosen.
The slack of each changed path is given below, from a placement estimate of every wire
(``eco/revision2_timing.tcl``) on release 1.1's final database and on the edited one before routing.
Setup is at the slow corner and hold at the fast corner, in ns, in functional mode.

.. table:: Changed paths before routing

   ==================================================  ==============  ==============
   Endpoint or tapped net                              Release 1.1     Revision 2
   ==================================================  ==============  ==============
   payload bit 0 register, setup / hold                1.843 / 0.332   1.712 / 0.406
   payload bit 1 register                              1.781 / 0.426   1.181 / 0.472
   payload bit 2 register                              1.607 / 0.416   1.319 / 0.442
   LATE flop                                           (tied)          2.016 / 0.320
   through write_template                              3.176 / 0.719   2.754 / 0.775
   through write_rows, write_low, write_high           2.714 / 0.482   2.016 / 0.562
   through fo                                          3.189 / 0.197   2.919 / 0.207
   through write (inverted)                            1.955 / 0.448   1.876 / 0.471
   through select_status, both polarities              2.853 / 0.749   2.260 / 0.814
   through write_data[2]                               4.055 / 0.218   3.872 / 0.267
   through read (``_09079_``)                          1.979 / 0.641   1.181 / 0.472
   through the address decodes                         2.060 / 0.504   1.701 / 0.558
   through LATE                                        6.377 / 0.163   5.329 / 0.317
   ==================================================  ==============  ==============

Every changed path keeps over 1.1 ns of setup and 0.2 ns of hold, so no delay cell is needed. The
routed figures are sign-off's (run 14 of the run table).

12.4 Wiring
-----------

Existing wires stay, tapped nets included. ``eco/revision2.py`` routes only the new wiring:

1. ``edit`` connects the spares and moved pins on the start database. A net that lost a pin is routed
   again whole if it lies on the changed layers only (five ties and payload bit 1). Payload bits 0
   and 2 run on Metal5 from their drivers to the payload register, so that wiring goes with the moved
   pin to ``eco_payload_0`` and ``eco_payload_2`` as the new net's own metal: only the driver's own via
   stack is dropped, and the driver's net is routed again whole to its spare. The tie of south_g1
   with a Metal5 jumper is trimmed: of its wiring on Metal1 to Metal4, every piece is dropped that its
   remaining pins do not need, and metal that lands a held via stays with its patch.
2. ``route`` works on a copy read from DEF. Every net but the ones to route becomes fixed shapes. The
   new loads of each tapped net move onto a branch net, whose pin is the old wire inside a window of
   0.4 um round the three pieces of Metal2 to Metal4 wire segment nearest to the loads, at least
   1.6 um from a via or patch where the net allows it (extraction joins a branch that ends on a wire
   segment, but not one that ends inside a via patch). The old wire outside the windows is held, so
   the branch lands on the old wire and no other net can pass there. The two new payload nets are
   routed whole from their spares to the moved pins: global routing sees the inherited Metal5 wiring
   as held metal of another net, and detailed routing as the net's own fixed metal, so no held shape
   is left floating. Global and detailed routing then run on Metal2 to Metal4 and must end with no
   violation, apart from a new payload net overlapping its own inherited wiring, which is one piece
   of metal once spliced.
3. ``splice`` copies the routed wiring into the edited database: each branch is appended to its
   tapped net's wire, each new or rerouted net gets its own, and the routes of the two new payload
   nets are appended to their inherited wiring, less any via that the router laid on one the inherited
   wiring already has.

The planned length of a branch is the distance from its loads to the nearest old wire: 10 to 34 um
for fo and write, 97 to 184 um for most, and 203 um for write_rows. LATE has two branches, about
144 um from its own short net to south_g7 and about 330 um on to the mux in south_g1, and the
payload bit 1 net, routed again whole, runs about 140 um. New gates sit at drive 1 in logic groups
with no diode, so the ECO stage runs ``check_antennas`` and the stricter antenna deck and fails on any
violation.

12.5 Masks
----------

The tapped nets use Metal2 to Metal5 and Via1 to Via4 in release 1.1; write_template and payload bits
0 and 2 run on Metal5. The change touches Metal1 (the via landings on pins), Via1, Metal2, Via2,
Metal3, Via3 and Metal4. Every other layer is held, with its fill: the base layers, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2, the seal ring and the pads. The ECO stage first compares
its start with ``eco/release_1.1.digest``, the instance places and every GDS layer of run 13
(written by ``eco/release_digest.py``), and stops on a difference in the places or a held layer.
``eco/finish_gds_eco.py`` then takes the seal ring and all fill from release 1.1's finished GDS and
drops, on the changed metals only, each fill shape within the layer's fill spacing of the new wiring.
It refuses a routed stream that differs from release 1.1's on a held layer.

12.6 Sign-off
-------------

``signoff/plywood_eco.toml`` includes the same locked limits and the settings that both
configurations share. Its [frozen] table starts from release 1.1's final database, keeps base layers,
placement, clock tree, ports, pins, pin order and outline, and holds Via4 to TopMetal2. Its goals are
no cell added, removed, moved or resized and at most 40 nets rerouted, against the 37 nets whose
wiring the plan changes: 13 new nets, 8 routed again whole, 15 that gain a branch (13 tapped nets and
the two payload nets that inherit Metal5 wiring) and the trimmed tie of south_g1. Equivalence compares with the patched
synthesis and the RTL check with the patched copy. ``make signoff`` builds release 1.1, then the
revision 2 ECO, and runs both configurations, the project scripts and the views on each.

13 Power recovery
=================

Release 2.0 is a new mask set with revision 2's function whose workload power is at least 10%
below release 1.2's 88.08 mW (run 15), so at most 79.2 mW at the typical corner, with every other
target of the specification held. The power figure is sign-off's: the workload run's activity on the
final netlist, with extracted parasitics, at the typical corner. The goal stands in
``signoff/plywood.toml`` as ``power_mw`` at most 79.2.

13.1 Where the power goes
-------------------------

``make power-breakdown`` splits sign-off's instance table of the workload by group, by unit and by
clock branch. Cells without a unit in their name (synthesized, repair and hold cells) count with the
unit of the first register that their output reaches. ``make power-idle`` gives the same split for
an idle chip: both clocks running, no hits, 10 us after ``hit_ready`` rises. The table below gives
release 1.2 (run 15's database). The main line before any power change, routed in run 16, gives
88.883 mW on the workload and 36.880 mW idle, within 1% of these in every group (run 16's record).

.. table:: Power by group, release 1.2 (run 15), typical corner

   ==========================  ======  ===========  ========
   Group                        Cells  Workload mW  Idle mW
   ==========================  ======  ===========  ========
   clock network                3,000       18.538    16.879
   SRAMs                           10       27.151     0.002
   flip-flops                   8,195       28.600    19.842
   combinational               30,295        7.994     0.004
   pads                           434        5.795     0.016
   total                                    88.078    36.742
   ==========================  ======  ===========  ========

The idle chip draws 42% of the workload's power, and almost all of it is clock: the free core tree
(16.1 mW, 1,179 cells in the register tree and the six channel trees) and the clock pins of the
flip-flops that it feeds. About 3,500 flip-flops sit on free branches and draw 19.8 mW in idle,
5.7 uW each, against 0.2 uW for one behind a closed gate. With the tree's share, a free flip-flop
costs about 10 uW whether or not its data moves. The 33 gates of release 1.2 close the
configuration, the drain buffer, the filter's line assembly and the record packer (4,700 clock
pins), and their branches draw 1.73 mW on the workload.

.. table:: Flip-flops on free branches by unit, release 1.2 (run 15)

   ===============================  ===========  ===========  =============================
   Unit                             Flip-flops   Workload mW  Activity on the workload
   ===============================  ===========  ===========  =============================
   accumulator banks (8)            1,476        12.37        one operation in about two
                                                              cycles a bank
   bank crossbar                    570          4.11         lane fields, drain registers
   centroid unit                    655          3.88         one peak in about 16 cycles
   row sequencer                    232          1.32         tag pipeline of slots and
                                                              markers
   ===============================  ===========  ===========  =============================

The SRAMs (27.15 mW) draw power only on access. Each port is enabled on use already, and the access
energy from the workload's read and write counts is 41.8 mW (an estimate: accesses times the Liberty
energy per read and per write). The timer weights each access by the product of its two enable pins'
duties, which lowers its figure (design review P5). The SRAM wrapper and its enables stay as
released, so that any change in the figure follows a change in energy. Pads (5.8 mW) drive the
board's 10 pF loads, and the combinational logic (8.0 mW) toggles with its data.

13.2 Changes
------------

Each change gates the clock of a register group that holds for much of the workload. The expected
saving of a group is its flip-flops times the fraction of cycles its gate is closed times 8.6 uW,
the idle flip-flop's 5.7 uW plus two thirds of its share of the free tree, since the branch above
the gate keeps running. The fraction closed follows from the breakdown's access counts and the
workload's peak rate: each bank reads 0.69 and writes 0.56 times a cycle, so a gate over the bank's
four stages stays open in nearly every cycle, while the centroid unit sees one peak in about 16
cycles.

.. table:: Planned changes and expected savings

   ========================================  ============  ===========  ===========  ==========
   Change                                    Flip-flops    Closed on    Expected     Breakdown
                                             behind gates  workload     saving mW    line
   ========================================  ============  ===========  ===========  ==========
   one gate for each accumulator bank's      1,288         about 2%     0.2          banks
   pipeline (P3)
   bank crossbar: lane fields, channel and   550           about 50%    2.4          crossbar
   spine drain registers
   centroid unit: all stages and dividers    643           about 80%    4.4          centroid
   row sequencer: tag pipeline, stages 1     114           about 56%    0.5          sequencer
   to 6
   sum                                       2,595                      7.5
   ========================================  ============  ===========  ===========  ==========

The sum is 8.5% of release 1.2's figure, so the plan falls short of the 10% needed (8.9 mW) by
about 1.4 mW. The bank gates save little on the workload and are kept for the idle chip (about
11 mW there) and because P3 asks for one gate over the whole loop. Three sources may close the gap.
First, a gated register holds its value, so the logic and the data pins behind the crossbar's lane
fields and the centroid unit stop toggling when the gate closes, which the estimate leaves out (the
logic behind them draws 2.1 mW). Second, the free core tree, 16.1 mW in release 1.2, loses most of
its sinks to the new gates, and a tree rebuilt for 660 free registers needs fewer levels and balance
buffers. Third, further groups: the FIFOs' capture and spare registers (about 150 flip-flops, about
0.8 mW), and the sequencer's hit row and column registers (22 flip-flops). The bank request registers
(224 flip-flops) are busy in 98% of the cycles and would need an enable over the spine-to-channel
wire, so they stay free. The first full pass measures the sum, and the next change is chosen from
this list by its measured share.

13.3 Clock gates
----------------

Every gate is an ``sg13g2_slgcp_1`` through ``clock_gate``, with ``test_mode`` on its scan enable, so
that every gate is open in scan shift and capture. A pipeline's gate stays open while any of its
stages holds an operation, a slot or a marker, and covers the bank clear after reset and every marker
(design review P2). A valid bit that marks a stage stays on the free clock, so that the gate is
opened by registers. Each gate's enable comes from registers through at most an OR of seven bits,
and its clock pin sees the clock about one gate delay and one leaf level (0.5 to 0.8 ns at the slow corner)
before the registers that compute the enable. The enable path therefore has about 6.2 ns at the slow
corner, and hold at the latch of the gate is met by the same margin reversed. The output port
registers (``peak_data``, ``peak_valid``, ``hit_ready``, ``status``) stay ungated, so the
clock-to-out band is release 1.2's (design review P8).

.. table:: New clock gates

   ===========================================  =====  ================================================  ============================
   Gate                                         Count  Enable                                            Placed
   ===========================================  =====  ================================================  ============================
   bank pipeline (``u_pipeline_gate``)          8      any of the request, read, update and result       at the mouth of the bank's
                                                       stages holding a write or drain (registers)       SRAM channel
   crossbar lane fields (``u_lane_gate``)       1      the sequencer's lane 0 valid register (lane 1 is  spine
                                                       never valid without lane 0)
   crossbar channel drain (``u_channel_gate``)  8      drain flow register of the slot and the one       spine
                                                       after, so the idle banks' zero still loads
   crossbar spine drain (``u_spine_gate``)      1      drain flow, one stage later                       spine
   centroid stages (``u_pipeline_gate``)        1      a peak offered, or a valid bit in a stage that    south
                                                       still moves on
   sequencer tag stages (``u_tag_gate``)        1      any valid bit of tag stages 0 to 5                south
   ===========================================  =====  ================================================  ============================

Each gated group gets a tree of its own below its gate. A gate that the placer puts inside an SRAM
channel is moved to the channel's mouth before the tree is built and stays on the root net, so that
the tree reaches it from the spine and not round the SRAM ends, and its own tree enters the channel
from the mouth (design review P4). Under the channel's driver such a gate came one tree level late,
and the four bank gates there set the core's latest sinks (3.61 ns before the trunk, placement
parasitics). A gate with at least 400 registers spread over at least 1.2 mm (half perimeter) is
cloned before the tree is built, each copy with the gate's clock, enable and test inputs, into
slices of at most 200 registers along the longer side, each copy at its slice's centre: the centroid
unit's gate (643 registers over 0.78 x 1.33 mm) becomes four and the filter's judged-slot gate (493)
three. Every register of a bank's loop (read
register, forward selects, update stage and both result registers) is behind the bank's one gate,
so no gate boundary falls inside the loop (design review P3). The SRAM clock pins stay on free
branches, so the bank's address, data and enables now leave the gated branch for the macro's free
clock, and the balance must hold both within the budget. Gated branches are balanced with the free
ones to the 0.15 ns budget, SRAM clock pins included, with core insertion at most 3.5 ns.

13.4 Area
---------

The registers behind the new gates loaded every cycle, so no hold multiplexer goes. Twenty gates,
five drain flow flip-flops and 24 drain and clear bits that synthesis can no longer share between
banks are added, about 0.4% of the cell area. The cell area changes by less than 0.5%, so
utilization stays at 52% within its tolerance, and the outline is derived again at the RTL freeze
from the frozen design's cell area by the method of section 7.1, with every pad on the same side and
in the same order.
