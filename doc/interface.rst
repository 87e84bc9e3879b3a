=====================================
PLYWOOD-BDD Interface Specification
=====================================

PLYWOOD-BDD receives the electron hits of a 256 x 256 camera frame on a 16-bit input bus, adds a
programmable 7 x 7 template into an accumulator around each hit, finds the local maxima of the
accumulated frame above a threshold and sends one centroid record for each maximum on a 16-bit output
bus. This document gives everything that can be seen at the chip's ports and registers. Internal
structure is in the PLYWOOD-BDD Design Plan.

1 Ports
=======

Every signal port has its own pad. The ports are listed below with their pad side and clock.

.. table:: Signal ports

   ===================  =========  =====  ========  ==========================================
   Port                 Direction  Side   Clock     Function
   ===================  =========  =====  ========  ==========================================
   ``hit_data[15:0]``   input      west   io_clk    input word
   ``hit_type[1:0]``    input      west   io_clk    input word type (section 3.1)
   ``hit_valid``        input      west   io_clk    input word valid
   ``hit_ready``        output     west   io_clk    input word accepted when high (registered)
   ``peak_data[15:0]``  output     east   io_clk    output half record
   ``peak_valid``       output     east   io_clk    output half record valid (registered)
   ``peak_ready``       input      east   io_clk    output half record taken when high
   ``io_clk``           input      north  ...       I/O clock, 50 MHz
   ``rst_n``            input      north  async     reset, active low
   ``status``           output     north  io_clk    any sticky error flag set
   ``scan_en``          input      north  ...       scan shift enable
   ``scan_in[1:0]``     input      north  ...       scan chain inputs 0 and 1
   ``scan_out[1:0]``    output     north  ...       scan chain outputs 0 and 1
   ``core_clk``         input      south  ...       core clock, 137 MHz
   ``test_mode``        input      south  static    test mode, low in operation
   ``scan_in[3:2]``     input      south  ...       scan chain inputs 2 and 3
   ``scan_out[3:2]``    output     south  ...       scan chain outputs 2 and 3
   ===================  =========  =====  ========  ==========================================

In operation ``test_mode`` and ``scan_en`` must be held low. ``scan_out`` is then low. Scan is
described in section 10.

2 Clocks
========

The two clocks are asynchronous to each other, and their rated frequencies are given below. Either
clock may run at any frequency up to its rated one, at any ratio to the other. The figures of
section 8 hold at the rated frequencies.

.. table:: Clocks

   ============  ==========  ==============================================================
   Clock         Frequency   Domain
   ============  ==========  ==============================================================
   ``core_clk``  137 MHz     sequencer, configuration registers, accumulator, filter,
                             centroid unit, core side of both FIFOs
   ``io_clk``    50 MHz      input and output buses, ``status``, I/O side of both FIFOs
   ============  ==========  ==============================================================

Both buses transfer on the rising edge of ``io_clk``. Board timing is given in the PLYWOOD-BDD
Integration Notes.

3 Input bus
===========

3.1 Transfers and word types
----------------------------

A word is transferred on each rising edge of ``io_clk`` at which ``hit_valid`` and ``hit_ready``
are both high. ``hit_ready`` is driven from a register and may be low in any cycle. The sender must
hold the word and ``hit_valid`` until the word is transferred. While the core takes no words, the
input accepts at least 256 words before ``hit_ready`` falls. ``hit_type`` selects the meaning of
``hit_data`` as follows.

.. table:: Input word types

   ============  ======================  ===========================  ===========================
   ``hit_type``  Word                    ``hit_data[15:8]``           ``hit_data[7:0]``
   ============  ======================  ===========================  ===========================
   0             hit                     row (0 to 255)               column (0 to 255)
   1             end of frame            ignored                      ignored
   2             configuration write     register address             value
   3             configuration read      register address             ignored
   ============  ======================  ===========================  ===========================

Words are processed exactly in the order in which they are transferred. Every word that is
transferred is processed, unless ``rst_n`` is asserted before its processing ends (section 6).

3.2 Frames
----------

A frame starts with its first hit and ends with an end-of-frame word. The hits of a frame must arrive
in row order. Within a row the columns may arrive in any order, and one pixel may be hit any number of
times.

A hit whose row is lower than the row of the last accepted hit of the same frame is dropped and sets
the sticky ORDER flag. A dropped hit does not change the row that later hits are compared with. The
first hit of a frame is always accepted. For example, hits at rows 100, 50 and 60 accept row 100 and
drop both rows 50 and 60.

An end-of-frame word that follows another end-of-frame word, or comes first after reset, ends an empty
frame. An empty frame produces a frame-end record with a peak count of zero at once, without judging
any row, because the accumulator is already zero.

4 Processing
============

4.1 Accumulation
----------------

The accumulator holds a signed 16-bit value for each pixel of the frame. Every value is zero at the
start of each frame. For each accepted hit at row ``y`` and column ``x``, and each active template
row ``i`` and template column ``j`` (0 to 6), the pixel at row ``y + i - 3`` and column ``x + j - 3``
takes

    ``P = sat16(P + T[i][j])``

where ``T[i][j]`` is the signed 8-bit template coefficient and ``sat16`` clamps to -32768 and 32767.
Pixels outside the frame are not written. The adds to one pixel are applied in stream order, which
matters only when a value saturates.

The active template rows are the middle 1, 3, 5 or 7 rows, as set by the ROWS register (section 5).

4.2 Peak detection
------------------

Each row of a frame is judged once, after every hit that can change it or its neighbour rows has been
added. The pixel at row ``r`` and column ``c`` with value ``p`` is a peak when all of the following
hold:

- ``p`` is greater than the threshold, compared as signed values.
- ``p`` is greater than or equal to its neighbours at (r, c+1), (r+1, c-1), (r+1, c) and (r+1, c+1).
- ``p`` is greater than its neighbours at (r-1, c-1), (r-1, c), (r-1, c+1) and (r, c-1).

Neighbours outside the frame count as zero. The rule gives exactly one peak for a flat pair, and no
two peaks are adjacent horizontally, vertically or diagonally.

4.3 Centroid
------------

For a peak at (r, c), let ``w[dy][dx]`` be the values of its 3 x 3 window (``dy`` and ``dx`` from -1
to 1) and ``q = max(w, 0)``. The moments are

    ``M0 = sum(q)``, ``SY = sum(dy * q)``, ``SX = sum(dx * q)``

and the offsets are

    ``OY = sign(SY) * floor(16 * abs(SY) / M0)``, ``OX = sign(SX) * floor(16 * abs(SX) / M0)``.

Because the threshold is unsigned, the centre value is at least 1, so ``M0`` is never zero and each
offset lies between -15 and 15. The row position is ``16 * r + OY`` and the column position is
``16 * c + OX``, both unsigned 12-bit numbers in 8.4 format. Values outside the frame are zero, so a
position never leaves the range 0 to 4095. The intensity is bits 14 to 9 of the centre value.

4.4 Records and their order
---------------------------

Each result leaves as a 32-bit record. Bits 31 and 30 hold the record type.

.. table:: Record formats

   ===========  ======  =================================================================
   Record       31:30   Fields
   ===========  ======  =================================================================
   peak         00      29:18 row position (8.4), 17:6 column position (8.4),
                        5:0 intensity
   read-back    01      29:16 zero, 15:8 register address, 7:0 register value
   frame end    10      29:16 frame number modulo 16384, 15:0 number of peak records
                        of the frame
   ===========  ======  =================================================================

Type 11 is never sent. Records leave in the order of the words that caused them, as follows:

- The peaks of a row leave in increasing column order, and rows leave in increasing row order.
- Row ``r`` is judged when the first hit at row ``r + 5`` or higher has been accepted, or at the end
  of the frame. A row ``r`` is therefore judged before a hit at row ``r + 5`` or higher is added, and
  its peaks leave before any record caused by a word after that hit.
- A read-back record leaves after the peaks of every row judged before the read word was processed,
  and before the peaks of any row judged later.
- A frame-end record follows every peak of its frame. The frame number counts end-of-frame words from
  zero, so the first frame-end record after reset, or after a write of 1 to CONTROL bit 0, carries
  frame number 0.

The project's reference model (``model/reference.py``) implements these rules and gives the exact
record stream for any input word stream.

5 Configuration registers
=========================

The registers are 8 bits wide and belong to the core domain. A configuration write changes the
register when the word is processed, after every earlier word. A configuration read returns the
register's value at that point as a read-back record.

The template, the number of active rows and the threshold are double-buffered. Writes and reads use
the programmed copy. The template and ROWS working copies load from the programmed copy when the
first hit of a frame is processed. The working threshold loads at the same point of the stream but
takes effect for the rows of the new frame only, because rows are judged well behind the stream. A
frame is therefore processed with exactly one configuration, the one programmed before its first hit.

The register map is given below. Addresses not listed are unmapped.

.. table:: Register map

   ===========  ===============  ====  ===================  ========================================
   Address      Name             Type  Reset                Contents
   ===========  ===============  ====  ===================  ========================================
   0x00 - 0x30  TEMPLATE         RW    0x00                 coefficient ``T[i][j]`` at address
                                                            ``7*i + j``, signed two's complement
   0x40         ROWS             RW    0x03                 1:0 ``(n - 1) / 2`` for n active rows;
                                                            7:2 read as zero, ignored on write
   0x41         THRESHOLD_LOW    RW    0xFF                 threshold bits 7:0
   0x42         THRESHOLD_HIGH   RW    0x7F                 6:0 threshold bits 14:8; 7 reads as zero
   0x43         CONTROL          W     0x00                 0 FRAME_CLEAR: writing 1 sets the frame
                                                            number to zero; reads as zero
   0x44         STATUS           RW1C  0x00                 0 ORDER, 1 ADDRESS (sticky flags,
                                                            section 5.1); 2 LATE in revision 2
                                                            (section 5.2); 7:2 read as zero in
                                                            revision 1, 7:3 in revision 2
   0x48         IDENTIFICATION   R     0xBD                 chip identification
   0x49         REVISION         R     0x01 in revision 1,  design revision
                                       0x02 in revision 2
   ===========  ===============  ====  ===================  ========================================

After reset the threshold is 32767, so no peak is reported until a lower threshold is written.

5.1 Error flags and ``status``
------------------------------

Two sticky flags record errors. ORDER is set when a hit is dropped for its row (section 3.2).
ADDRESS is set by a read or write of an unmapped address and by a write to IDENTIFICATION or
REVISION. Such a write changes nothing, and such a read returns zero. A read of CONTROL returns zero
and sets no flag. Writing 1 to a STATUS bit clears that flag.

``status`` is high while either flag is set. The flags cross into the I/O domain through a
synchronizer, so ``status`` shows a change at most four ``io_clk`` cycles after the rising edge
that transfers the second word of the read-back record of a later STATUS read. Without such a read
no bound is given. ``status`` is low while either domain is in reset.

5.2 Late configuration flag (revision 2)
----------------------------------------

Revision 2 adds a warning flag, LATE, in STATUS bit 2. Revision 1 has no such bit and reads it as zero.

LATE is set when a configuration write to TEMPLATE (0x00 to 0x30), ROWS, THRESHOLD_LOW or
THRESHOLD_HIGH is processed while a frame is open. A frame is open from its first accepted hit until
its end-of-frame word, so a write processed after the first hit and before the end-of-frame word sets
the flag. Such a write still takes effect from the next frame only, as section 5 describes. Writes
before a frame's first hit, after its end-of-frame word or to CONTROL or STATUS leave LATE as it is,
and an empty frame never opens.

LATE is sticky. Writing 1 to STATUS bit 2 clears it, writing 0 keeps it, and reset clears it. A STATUS
write that clears LATE is not itself a late write. LATE is a warning, not an error, so it does not
drive ``status``, and ORDER and ADDRESS behave exactly as in revision 1.

6 Reset
=======

``rst_n`` is the only reset. Asserting it resets both clock domains at once, without a clock. It is
released through a synchronizer in each domain, so each domain leaves reset on the second rising edge
of its own clock after ``rst_n`` rises. ``rst_n`` must be held low for at least 5 ns. This is the
minimum reset pulse width of the synchronizer flip-flops at the slow corner (1.08 V, 125 C) plus the
largest difference between the falling and rising delays of the input pad, rounded up.

While the core domain is in reset, the input bus accepts nothing. After it leaves reset it clears the
accumulator, which takes 256 ``core_clk`` cycles, and only then may ``hit_ready`` rise. The words
and records in flight when ``rst_n`` is asserted are lost. After reset every register holds its reset
value and the frame number is zero. ``hit_ready`` rises no earlier than 258 ``core_clk`` cycles
after ``rst_n`` rises, or after ``core_clk`` restarts if it was stopped through the release.

.. table:: Behaviour at the ports during reset

   =============================  ================================================================
   State                          Behaviour
   =============================  ================================================================
   both domains in reset          ``hit_ready``, ``peak_valid`` and ``status`` low
   I/O domain in reset alone      ``hit_ready``, ``peak_valid`` and ``status`` low. The core domain
   (``io_clk`` stopped)           clears the accumulator and then waits for words.
   core domain in reset alone     ``hit_ready``, ``peak_valid`` and ``status`` low. The I/O domain
   (``core_clk`` stopped)         runs but accepts no word and has no record to send.
   core domain clearing           ``hit_ready`` low
   =============================  ================================================================

There is no reset of one domain alone by command, because emptying one side of a FIFO would break its
pointer pair. The first word transferred in the first cycle with ``hit_ready`` high is processed
normally.

7 Output bus
============

Each record is sent as two 16-bit words, bits 31:16 first and bits 15:0 second. A word is
transferred on each rising edge of ``io_clk`` at which ``peak_valid`` and ``peak_ready`` are both
high. ``peak_valid`` does not wait for ``peak_ready``. Once ``peak_valid`` is high it stays high, with
``peak_data`` unchanged, until the word is transferred. ``peak_valid`` is low while the I/O domain
is in reset.

The output carries one record every two ``io_clk`` cycles (25 M records/s). The core can make more,
in which case the peak FIFO fills and processing stalls. No record is ever lost or reordered by a
stall.

8 Throughput
============

The throughput of the core is given below in core cycles.

.. table:: Throughput

   =================================  =========================================================
   Operation                          Core cycles
   =================================  =========================================================
   hit with n active rows             ``ceil(n / 2)``, so 4 with seven rows
   configuration word                 1
   row judgement (drain)              ``768 / FILTER_WIDTH`` (96 at the chosen width), plus one
                                      cycle for each peak beyond three in a group of
                                      ``FILTER_WIDTH`` columns
   =================================  =========================================================

The input delivers up to 50 M words/s and the core retires 34.25 M hits/s with seven rows. A frame
keeps one hit every four core cycles while it makes at most about 0.7 peaks for each hit and no
group of ``FILTER_WIDTH`` columns of a row holds more than three peaks. A frame with more peaks for
each hit is limited by the output bus.

9 Resources shared by requests
==============================

Where two requests can meet on one address or resource, the outcome is given below.

.. table:: Shared resources

   =================================  =========================================================
   Requests                           Outcome
   =================================  =========================================================
   adds to one pixel in close         applied one after the other in stream order; the result
   succession                         is the saturated sum of the adds since the last clear
   row judgement against scattering   the judgement goes first and stops scattering until all
                                      its reads are issued; a row is judged only after its last
                                      add, and is cleared by its last read
   peaks, read-backs and frame ends   one queue, in the order of section 4.4
   at the peak FIFO
   configuration write then read of   the read returns the written value
   one register
   configuration write within a       the written value is read back at once, and is used from
   frame                              the next frame's first hit
   hit FIFO full                      ``hit_ready`` falls; nothing is lost
   hit FIFO empty                     the core waits
   peak FIFO full                     the core stalls behind it; nothing is lost
   peak FIFO empty                    ``peak_valid`` stays low
   =================================  =========================================================

10 Test
=======

With ``test_mode`` high every flip-flop sees ``rst_n`` directly, bypassing the reset synchronizers,
and every clock gate is open. With ``scan_en`` high the four scan chains shift at up to 25 MHz. Chains
0 to 2 hold the core-domain flip-flops and shift on ``core_clk``. Chain 3 holds the I/O-domain
flip-flops and shifts on ``io_clk``. ``rst_n`` must be high from before the first shift edge to after
the last, and never changes while ``scan_en`` is high, because it reaches every flip-flop's asynchronous
reset through the bypass and recovery and removal are not timed in shift. ``scan_out`` is forced low
while ``test_mode`` is low. After a
test, ``rst_n`` must be asserted with ``test_mode`` low before normal operation, and operation then
resumes as after any reset.
