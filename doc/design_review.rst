==============================
PLYWOOD-BDD Design Review
==============================

The plan was reviewed against the requirements alone, by working concrete cases through it: ordinary
operation, limits and mode changes, and budgets. A second review of the plan added R12 to R14, and
R15 was found during implementation. C1 came from a review of the constraints after run 9, and S1 to
S5 from a review of the spare-cell plan for release 1.1 (PLYWOOD-BDD Design Plan, section 11); S6
was found on the first closing run of release 1.1 (run 12 of the run table), S7 by the kit's
recommended rules on the GDS of release 2.0 at commit 739717b, and S8 by the stricter antenna deck
on run 20's GDS. E1 to E4 came from a
review of the plan for revision 2, the metal-only change on release 1.1 (PLYWOOD-BDD Design Plan,
section 12). P1 to P8 came from a review of the power plan for release 2.0 (PLYWOOD-BDD Design Plan,
section 13). Each finding is listed below with its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Testbench runs are named by their plusargs, and the
bank models are described in PLYWOOD-BDD Bank Models.

.. table:: Review findings

   =====  ==================================================  ========  ==================================================  ==========================================
   Item   Failing case                                        Severity  Fix                                                 Covered by
   =====  ==================================================  ========  ==================================================  ==========================================
   R1     Hit FIFO write pointer 40, read pointer 37. A       serious   No reset by command. ``rst_n`` is the only reset,   ``+test=reset``: ``rst_n`` in mid-traffic,
          reset of the core domain alone sets the read                  asserted in both domains at once, so the pointers   each domain held in reset alone by
          pointer to 0, and the core then reads 40 stale                of each FIFO clear together.                        stopping its clock, then a word in the
          words. A Gray pointer that jumps five bits can be                                                                 first cycle ``hit_ready`` is high
          caught as any value.
   R2     A threshold write accepted at edge n and a reset    serious   As R1: no reset is decoded from the bus.            ``+test=reset``, with writes and
          word at n+1. The I/O side empties the FIFO before                                                                 read-backs around each reset
          the write is applied, or a reset during the write
          leaves mixed bits.
   R3     In ``test_mode`` the core flops see ``rst_n`` and   serious   As R1. In ``test_mode`` every flop sees ``rst_n``   scan flush simulation through all four
          the I/O domain's reset request. A 0011 flush                  alone, through the synchronizer bypass.             chains, with a watch on every reset pin
          through chain 3 clears chains 0 to 2 every fourth                                                                 (``make scan-flush``, passes on the
          cycle.                                                                                                            routed netlist of run 5)
   R4     ``set_max_delay -datapath_only`` stops the          serious   ``set_max_delay -ignore_clock_latency`` of 7.0 ns   ``signoff run --early`` in CI, both modes
          installed timer, so no session reads the SDC.                 with ``set_false_path -hold`` on the same paths.
   R5     Template centre 50, threshold 40. Hit (10,100),     serious   Template, active rows and threshold are double-     ``+test=config``, writes to all three
          threshold write 60, end of frame gives no peak,               buffered. The working copy loads at the first hit   within a frame, read back at once and
          but hit (10,100), hit (16,200), write 60, end of              of each frame.                                      checked against the reference model
          frame gives one, since rows are judged five rows
          behind the stream.
   R6     A peak at (255,200) in the last segment reaches     serious   Frame ends and read requests travel as markers      ``+test=frame_end``: a peak in the last
          the centroid output after the frame-end record is             down the drain path, and the record packer is the   segment of row 255 with ``peak_ready``
          written. With ``peak_ready`` low both wait for one            only writer of the peak FIFO.                       low over the end of frame
          FIFO slot in no stated order.
   R7     256 rows of 32 hits with 96-cycle drains give 5.5   serious   The figure subtracts ``768 / FILTER_WIDTH`` cycles  ``+test=workload``, ``FIGURE
          cycles a hit against 4.1, although a hit still                for each row drained.                               cycles_per_hit``
          retires every four cycles.
   R8     A 2.3 mm die leaves 1,660 um for 1,760 um of pads   serious   The die is derived from the core, about 2.44 x      floorplan check in CI (pad sides,
          on the west side and a core smaller than planned.             2.52 mm, and at least 2.40 mm tall.                 outline)
   R9     0.3 ns of early SRAM tap, 0.15 ns of OCV and 0.27   serious   SRAM pins are balanced with the flops. The budget   clock report script at the slow and fast
          ns between gated and free branches give 0.72 ns               is tree 0.3, OCV 0.15 and gating 0.15 ns, and the   corners, hold-buffer area script
          of skew against 0.6 ns.                                       SRAM input hold is met with delay cells.            (``make clock-report``, ``make
                                                                                                                            hold-area``; run 5 misses the core skew
                                                                                                                            at 0.705 ns slow)
   R10    64 isolated peaks a row need 351 core cycles of     minor     The limit of about 0.7 peaks a hit, with at most    ``make rate``: cycles per hit on a frame
          output against 304 of core work.                              three peaks in a group of ``FILTER_WIDTH``          at 0.67 peaks a hit with three peaks in
                                                                        columns, is stated, and the filter judges such a    each group, and the row drain with and
                                                                        group at the drain's full rate.                     without such peaks, at both widths
   R11    A ceiling of 62,000 cells allows twice the          minor     None. The locked value is a ceiling against gross   cell count at first synthesis and as
          planned size.                                                 growth; the planned size is tracked by the cells-   placed, in the run records
                                                                        as-placed figure.
   R12    Frame 1 threshold 100 with a maximum of 60 at       serious   The first hit of a frame sends the new threshold    ``+test=frame_end``, the threshold case
          (255,250). The output is stalled, so row 255 is               as a marker down the drain path. The filter loads   with seven rows and with one row
          not yet judged when a threshold write of 50 and               it only when the marker arrives, behind the last
          frame 2's first hit load the working copy. The                row of frame 1.
          60 leaves as a frame 1 peak.
   R13    A drain issues its last reads and the lanes         serious   Every drain slot and marker takes a credit of the   bank pipeline model (the no-credit and
          resume. The filter then stalls on a full peak                 filter's input buffer, returned when the filter     credit-leak variants fail),
          FIFO, scatter reads overwrite the shared read                 pops it, so every slot in flight has a place.       ``+test=drain_stall``, ``+test=model_cases``
          registers, and the waiting segments are lost.
   R14    Hits at rows 100, 50 and 60. Row 50 is dropped,     serious   Each hit is compared with the last accepted hit     bank operations model (the previous-hit
          but row 60 is not below the previous hit's row,               of the frame. A dropped hit changes nothing, and    variant fails), ``+test=edges`` with the
          so it is scattered into window rows that belong               the end of frame resets the row.                    100, 50, 60 sequence, ``+test=model_cases``
          to live rows.
   R15    The RTL ties ``scan_out`` to ``test_mode`` AND a    serious   The stitch script puts an AND gate with             ``signoff run --early`` on the stitched
          constant, which synthesis folds into a tie cell.              ``test_mode`` between each chain end and its        database in CI (``output_delay/func`` on
          A stitched chain end then drives ``scan_out`` in              ``scan_out`` pad.                                   ``scan_out``)
          ``func``.
   C1     In ``shift`` ``rst_n`` reaches every flop's         minor     ``rst_n`` is held high by case analysis in          sign-off timing on run 9b's database:
          asynchronous reset through the bypass, covered                ``shift``, and the interface states that it never   excepted endpoints 16,474 before, 168
          only by a 7 ns bound from the pad, with removal               changes while ``scan_en`` is high.                  after (``exceptions`` figure), 168 on
          untimed.                                                                                                          run 10
   S1     A spare scan flip-flop with its scan enable tied    serious   Spare flip-flops are stitched into their own        spare check (``flops.domain``: domain,
          low and outside the four chains fails the                     domain's chains, with scan enable on ``scan_en``,   reset, scan enable and chain of each spare
          floorplan check's scan items, and a fix that uses             reset on the domain's synchronized reset and D      flop), floorplan check's scan items and
          it adds a register without scan whose reset and               tied, so a fix rewires only D and Q.                the scan flush with the new chain lengths
          scan enable need new loads on trees built at the
          fanout floor.
   S2     The worst setup path, the bank loop                 serious   The distance limit (290 um routed) comes from the   spare check's routed distance per region
          (``read_data_q`` to ``result_newer_q``, +0.059 ns             delay that a fix on an ordinary path (0.7 ns of     and kind against 290 um; PLYWOOD-BDD
          slow in release 1.0), is shorter than one added               slack or more) can afford at drive 1, and the plan  Design Plan section 11.3
          gate, so a rule that any fix fits within the                  names the 76 endpoints too tight for a fix in
          loop's slack has no solution.                                 metal.
   S3     Hold is met with delay cells, SRAM inputs need      serious   Every group holds a delay cell; groups between      spare table and the spare check's count
          1.03 ns slow and 0.40 ns fast, and each logic-                SRAM pin rows hold three delay cells and two        per kind and group, and its distance from
          driven SRAM input carries a diode, so a fix that              antenna diodes.                                     every SRAM input pin to the nearest delay
          re-drives an SRAM input needs cells no group of                                                                   cell and diode
          logic kinds holds.
   S4     A group in one bank channel lies about 300 um in a  serious   Every region that SRAMs and keep-outs bound has     spare check (``regions.groups``, and
          straight line from logic in the next channel, but             its own groups, and distance is measured as a       ``distance`` by search on a 5 um grid with
          a wire between them runs round the SRAM ends.                 route around the macros.                            the SRAMs as obstacles)
   S5     About 18 tied inputs a group on one tie cell a      serious   At most eight loads on each spare tie, all of its   spare check (``ties.loads``), sign-off's
          level exceed the library's fanout limit of 8,                 own group.                                          fanout check
          which sign-off holds on every net.
   S6     Registers at the far end of a west SRAM channel     serious   Before the tree is built, the registers of each     project clock report on run 13: core
          are clocked from tree buffers in the south logic,             channel get a driver of their own at the channel's  insertion 2.859 ns and skew 0.454 ns at
          about 1.1 mm round the SRAM ends, 0.6 ns after the            mouth, so each channel has its own tree; SRAM       the slow corner, 1.248 ns and 0.217 ns at
          rest; balancing lifts every other branch to them,             clock copies take a nearby leaf that a route        the fast corner; raw tree spread 1.927 to
          and core insertion (3.564 ns) and skew (0.685 ns)             reaches without crossing a macro (PLYWOOD-BDD       2.763 ns, 156 balance buffers
          miss their limits (run 12).                                   Design Plan, section 8).
   S7     The core ring's VDD and VSS lines stand 3.0 um      serious   The ring's lines stand 5.0 um apart (PLYWOOD-BDD    make drc-recommended: 4 edge pairs on the
          apart. On the north and south sides they are                  Design Plan, section 9). The project's              grid built with the ring 3.0 um apart,
          TopMetal2 lines 10 um wide side by side over the              recommended-rule check runs the kit's deck with     none at 5.0 um, and 0 markers on run 20's
          core's width, so they break the kit's recommended             the TM2.bR separation transparent on the finished   finished GDS; make check-drc-recommended-
          rule TM2.bR (5.0 um beside a line wider than 5.0              GDS.                                                fault
          um over a parallel run above 50 um), 2 markers on
          commit 739717b. The kit's deck as shipped shields
          each wide line's edge by its own copy and reports
          none, so sign-off passed.
   S8     Every antenna repair in the flow stops when         serious   Global routing, detailed routing and the post-      make antenna-strict: 24 markers on run
          OpenROAD's checker finds no violation, and the                route ECO check and repair to antenna ratios 10%    20's GDS, 0 on run 21's; make check-
          kit's deck without diode credit reads up to 0.5%              under the kit's, restored before each database is   antenna-margin and make check-antenna-
          more than the checker near the limit, so a net at             written (PLYWOOD-BDD Design Plan, section 10.4).    margin-fault; sign-off's antenna check
          199.9 by the checker reaches the GDS at 200.6. Run
          20 left 24 markers on three gates (make antenna-
          strict).
   E1     A read of REVISION or STATUS reaches the payload    serious   The ECO moves the D pins of the first payload       sign-off's equiv against the patched
          register through existing gates, so an ECO that               register's bits 2:0 onto spare outputs (a mux, an   synthesis, the revision 2 bench
          moves only spare pins still reads 0x01 and never              XNOR and an AND) and lists each moved pin; the      (``+test=late``) on the ECO netlist in
          shows LATE. Moving the LATE spare flop's Q to a               LATE flop keeps its Q net, which feeds the next     gatesim, structure and the scan flush
          new net leaves the next flop's scan input                     flop's scan input, and that net only gains loads.
          undriven.
   E2     The ECO's start is release 1.1 as make rebuilds     serious   A committed digest of release 1.1 (instance places  the digest comparison at the start of
          it. Were that rebuild to differ from run 13 in a              and every GDS layer of run 13) is compared with     the ECO stage; it fails on a moved
          held layer, [frozen] would still pass and the new             the start before any edit, and the ECO stops on a   instance and on an added TopMetal1 box
          metal masks would not fit the base masks made                 difference in the instance places or a held layer.
          from run 13.
   E3     A new branch of 260 um on Metal3 to a drive-1       serious   New loads take spares within about 200 um of the    ``check_antennas`` and the stricter
          gate input of a logic group, which holds no                   net they tap; the router lands each branch on the   antenna deck in the ECO stage, and
          diode, breaks the antenna ratio, and the ECO may              nearest piece of the old wire; both antenna         sign-off's antenna check
          not add one.                                                  checks run on the ECO's result and fail on any
                                                                        violation.
   E4     Rerouting each tapped net whole, as a stock         serious   Every existing wire is kept. The new wiring is      [frozen] with its held layers and the
          incremental ECO does, rewires all its old loads,              routed in a copy of the database in which every     ``nets_rerouted`` goal, and sign-off
          can move a Metal5 segment that [frozen] holds, and            other wire is a fixed shape, and only the new       timing at the fast corner
          changes hold on old paths with +0.026 ns of fast-             wiring is spliced into the start. A net that loses
          corner margin and no repair allowed.                          a pin is trimmed back on Metal1 to Metal4 only.
   P1     The banks' drain bus holds its last word when a     serious   The banks' drain outputs stay zero when a bank      ``+test=workload``, ``+test=dense`` and
          bank does not drain. The crossbar forms each half             does not drain. Only registered buses after the     ``+test=drain_stall`` on RTL and both
          segment as the OR of the two bank groups, so row              crossbar (the spine drain register, the lane        netlists (gatesim)
          9's words still held by banks 4 to 7 are ORed into            segments, the peak FIFO's write data) hold their
          row 10's (0x0021 | 0x0012 gives 0x0033) and every             value, by register enables.
          frame with hits gives wrong peaks.
   P2     A gate enabled by activity alone stops work in      serious   One gate for each pipeline, open while any of its   ``+test=config``, ``+test=late``,
          flight: a read-back marker sent after reset with              stages holds an operation, a slot or a marker. The  ``+test=frame_end``, ``+test=workload``
          no frame open stops in the drain path and its                 enables cover the bank clear after reset and every  and ``+test=reset``, with an access in the
          credit never returns; the frame-end marker behind             marker (read-back, threshold, frame end).           first cycle after each reset
          the last drain freezes; a bank frozen in the
          fourth cycle of a seven-row hit holds its read
          request and re-reads at every edge.
   P3     A gate boundary inside the bank loop (read          serious   Every register of a bank's loop is behind the       sign-off setup at the slow corner on the
          register, forward select, saturating add, result              bank's one gate.                                    loop endpoints, and the clock report
          registers; +0.062 ns at the slow corner). A gate                                                                  naming the gate of each loop register
          of 0.26 to 0.47 ns on one side of the loop, with
          the 0.15 ns budget between gated and free
          branches, gives -0.088 ns.
   P4     A bank's gate inside an SRAM channel stays on the   serious   A gate inside an SRAM channel moves to the          the clock report at both corners, and the
          tool's tree, which places branch points as if the             channel's mouth before the tree is built and stays  tree log listing the gates moved to each
          core were empty, so the channel's registers are               on the root net.                                    channel's mouth
          fed round the SRAM ends as in run 12 (insertion
          3.564 ns, skew 0.685 ns), with the gate's delay on
          top.
   P5     The timer weights each SRAM access by the product   serious   The SRAM wrapper and its enables stay as in         the power breakdown of the baseline run,
          of its enable pins' duties, so sign-off's SRAM                release 1.2. The power breakdown gives each SRAM's  and a comparison of the SRAM wrapper with
          figure (27.2 mW in release 1.2) lies below the                sign-off figure beside an estimate of its access    release 1.2's
          workload's access energy (about 42 mW). A change              energy from the read and write counts.
          to the enable wiring can move the figure by 6 to 9
          mW without moving the energy.
   P6     Synthesized, repair and hold cells carry no unit    minor     Each such cell counts with the unit of the first    the power breakdown of the baseline run
          in their names (about 29,000 cells), so a                     register that its output reaches, and the share
          breakdown by instance name leaves most of the                 left unattributed is reported.
          logic unplaced.
   P7     Once the lock carries release 2.0's outline, a      minor     An old release is checked beside a lock that holds  the rebuild instructions of the README
          rebuild of release 1.1 or 1.2 fails on the limits             its own commit's limits file and no testbench.
          file and the ``die_area_um2`` goal as well as on
          the testbench files.
   P8     A gate on ``peak_data`` and ``peak_valid`` adds     minor     The output port registers stay ungated. They        the clock-to-out band view compared with
          0.26 to 0.47 ns to their clock at the slow corner             already hold by enable.                             release 1.2's
          and moves release 1.2's clock-to-out band (2.112
          to 7.396 ns), though REVISION still reads 0x02.

   =====  ==================================================  ========  ==================================================  ==========================================
