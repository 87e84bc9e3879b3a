==============================
PLYWOOD-BDD Integration Notes
==============================

PLYWOOD-BDD is a Bragg disk detector in IHP SG13G2 with a ring of 72 pads. The die is rectangular
with its long sides west and east, 2,491.68 x 2,725.38 um, with a core of 1,765.92 x 1,999.62 um.
Hits enter on the west side, records leave on the east side, and the clocks, reset and test pins sit
on the north and south sides. These notes give what the board, the package and chip-level timing
need. The behaviour at the ports is given in the PLYWOOD-BDD Interface Specification.

1 Pads
======

Every signal port has one pad. Inputs, clocks included, use ``sg13g2_IOPadIn`` and outputs use
``sg13g2_IOPadOut16mA``. Each pad cell sits behind a 70 x 70 um bond pad, and the corners and gaps
are filled with the kit's corner and filler cells. The signal pads are listed below by side, each
side in the order of its pad row (west and east from south to north, north and south from west to
east). Section 7.2 lists every pad with its position, cell, direction, clock and budget.

.. table:: Signal pads

   =====  ==============================================================  ======================
   Side   Ports in pad order                                              Cell
   =====  ==============================================================  ======================
   West   ``hit_data[15:8]``, ``hit_data[7:0]``, ``hit_type[1:0]``,       IOPadIn, except
          ``hit_ready``, ``hit_valid`` (bits from high to low)            ``hit_ready``
   East   ``peak_data[15:10]``, ``peak_data[9:4]``, ``peak_data[3:0]``,   IOPadOut16mA, except
          ``peak_ready``, ``peak_valid`` (bits from high to low)          ``peak_ready``
   North  ``scan_in[0]``, ``scan_in[1]``, ``scan_en``, ``io_clk``,        IOPadIn, except
          ``rst_n``, ``status``, ``scan_out[0]``, ``scan_out[1]``         ``status``, ``scan_out``
   South  ``scan_in[2]``, ``scan_in[3]``, ``core_clk``, ``test_mode``,    IOPadIn, except
          ``scan_out[2]``, ``scan_out[3]``                                ``scan_out``
   =====  ==============================================================  ======================

The supply pads are placed between these groups. ``io_clk`` is at mid-north and ``core_clk`` at
mid-south, each between the two pads of an I/O supply pair.

2 Supplies
==========

The core runs from 1.2 V and the pad ring from 3.3 V. The sign-off corners cover the ranges below.

.. table:: Supply ranges

   =========  =======================  ==========  ==========  ==========
   Supply     Pad cell                 Slow        Typical     Fast
   =========  =======================  ==========  ==========  ==========
   ``VDD``    ``sg13g2_IOPadVdd``      1.08 V      1.20 V      1.32 V
   ``IOVDD``  ``sg13g2_IOPadIOVdd``    3.0 V       3.3 V       3.6 V
   =========  =======================  ==========  ==========  ==========

The grounds ``VSS`` and ``IOVSS`` use ``sg13g2_IOPadVss`` and ``sg13g2_IOPadIOVss``. The supply
pairs are distributed over the sides as follows.

.. table:: Supply pairs

   =====  ==========================================  ==========================================
   Side   Core pairs (``VDD``, ``VSS``)               I/O pairs (``IOVDD``, ``IOVSS``)
   =====  ==========================================  ==========================================
   West   none                                        1, between ``hit_data[8]`` and ``[7]``
   East   none                                        2, after ``peak_data[10]`` and ``[4]``
   North  2, on either side of the ``io_clk`` group   1, on either side of ``io_clk``
   South  3, at both ends and around ``core_clk``     1, on either side of ``core_clk``
   =====  ==========================================  ==========================================

The core grid is fed only from the five core pairs on the north and south sides. The static drop
budget is 3% of each rail (36 mV on ``VDD``) at an estimated 150 mW.

3 Clocks
========

The two clocks are independent and asynchronous to each other, and each enters on its own pad. The
board clock that ``io_clk`` receives is shared by the four chips of a camera and its aggregation
FPGA, which expects the outputs of every chip within one band. That is why the insertion delay from
each clock pad is held to at most 3.5 ns. The clock figures used by timing sign-off are given below.

.. table:: Clocks

   ============  ======  ==============================  ===========  =========  ===========
   Clock         Pad     Source                          ``func``     ``shift``  Uncertainty
                                                                                 setup / hold
   ============  ======  ==============================  ===========  =========  ===========
   ``core_clk``  south   own board source, 137 MHz       7.299 ns     40 ns      0.22 / 0.05
   ``io_clk``    north   board clock shared with the     20 ns        40 ns      0.50 / 0.05
                         FPGA, 50 MHz
   ============  ======  ==============================  ===========  =========  ===========

Both clocks are taken as 50% duty cycle. Sign-off adds an on-chip variation of 5% early and late on
every cell and net.

4 Board timing
==============

Every data port is timed at the chip's pins against the rising edge of its clock at that clock's own
pad (pin timing). The clock insertion inside the chip is therefore part of the budgets below and needs
no allowance on the board. Inputs are driven for analysis by a ``sg13g2_buf_4`` equivalent, and every
output drives 10 pF.

The board must meet the input window below. An input may change no earlier than the hold time after a
rising clock edge and must be stable no later than the arrival time after it.

.. table:: Input timing at the pins

   ======================  ========  =============  =============  ==========================
   Port                    Clock     Hold (min)     Arrival (max)  Mode
   ======================  ========  =============  =============  ==========================
   ``hit_data[15:0]``      io_clk    2.0 ns         12.0 ns        ``func`` and ``shift``
   ``hit_type[1:0]``       io_clk    2.0 ns         12.0 ns        ``func`` and ``shift``
   ``hit_valid``           io_clk    2.0 ns         12.0 ns        ``func`` and ``shift``
   ``peak_ready``          io_clk    2.0 ns         12.0 ns        ``func`` and ``shift``
   ``scan_in[2:0]``        core_clk  2.0 ns         12.0 ns        ``shift``
   ``scan_in[3]``          io_clk    2.0 ns         12.0 ns        ``shift``
   ======================  ========  =============  =============  ==========================

The chip guarantees the output timing below into 10 pF. An output is valid no later than the valid
time after a rising edge of its clock and does not change before that edge. The output delay that
the constraints carry is the period less the valid time, 8 ns at 20 ns and 28 ns at 40 ns.

.. table:: Output timing at the pins

   ======================  ========  =============  =============  ==========================
   Port                    Clock     Earliest       Valid (max)    Mode
                                     change
   ======================  ========  =============  =============  ==========================
   ``hit_ready``           io_clk    0 ns           12.0 ns        ``func`` and ``shift``
   ``peak_data[15:0]``     io_clk    0 ns           12.0 ns        ``func`` and ``shift``
   ``peak_valid``          io_clk    0 ns           12.0 ns        ``func`` and ``shift``
   ``status``              io_clk    0 ns           12.0 ns        ``func`` and ``shift``
   ``scan_out[2:0]``       core_clk  0 ns           12.0 ns        ``shift``
   ``scan_out[3]``         io_clk    0 ns           12.0 ns        ``shift``
   ======================  ========  =============  =============  ==========================

The output pads drive 10 pF, which lies above the capacitance limit of their Liberty view (about
2.1 pF) but within its delay tables (up to 15 pF). Sign-off holds these pad pins to the table range.

5 Reset and test pins
=====================

``rst_n`` is asynchronous and active low. It may be asserted at any time, with or without running
clocks, and resets both domains at once. Each domain leaves reset on the second rising edge of its own
clock after ``rst_n`` rises. The core domain then clears the accumulator in 256 ``core_clk`` cycles
before ``hit_ready`` can rise. The delay from the ``rst_n`` pad to the reset synchronizers is bounded
to 7.0 ns in ``func`` and has no hold requirement. A reset simulation of the routed netlist with
unknown initial states (``make reset-sim``) checks that no control output is unknown after reset.

``test_mode`` and ``scan_en`` must be held low in operation, and ``scan_out`` is then low.
``test_mode`` is static and must not change while either clock runs. For scan shift, ``test_mode``
and ``scan_en`` are high and both clocks run at up to 25 MHz. With ``test_mode`` high every
flip-flop sees ``rst_n`` directly and every clock gate is open. ``rst_n`` must be high from before
the first shift edge to after the last and never changes while ``scan_en`` is high. Its release is
not timed against either clock, so in test mode it must be released while both clocks are stopped.
The chains are listed below with their lengths in the routed netlist.

.. table:: Scan chains

   =====  ===============  ================  ============  =======================  ==========
   Chain  Input            Output            Clock         Flip-flops               Length
   =====  ===============  ================  ============  =======================  ==========
   0      ``scan_in[0]``   ``scan_out[0]``   ``core_clk``  core domain              2,641
   1      ``scan_in[1]``   ``scan_out[1]``   ``core_clk``  core domain              2,640
   2      ``scan_in[2]``   ``scan_out[2]``   ``core_clk``  core domain              2,640
   3      ``scan_in[3]``   ``scan_out[3]``   ``io_clk``    I/O domain               227
   =====  ===============  ================  ============  =======================  ==========

A scan flush simulation of the routed netlist shifts a pattern through every chain (``make
scan-flush``).

6 Timing constraints
====================

The constraints are SDC in ``constraints/``, one top file for each mode, which sources the parts in
its own folder. They are read from the root of the repository. The files are listed below.

.. table:: Constraint files

   ==================  ================================================================
   File                Contents
   ==================  ================================================================
   ``func.sdc``        functional mode: periods, case analysis, then the parts
   ``shift.sdc``       scan shift mode: periods, case analysis, then the parts
   ``flow.sdc``        implementation only: func periods with ``test_mode`` and
                       ``scan_en`` free, so that repair sees the scan enable tree
   ``clocks.sdc``      both clocks, their uncertainty, propagation and 5% derates
   ``board.sdc``       drivers, loads and the board timing of section 4
   ``scan.sdc``        scan chain ports against their chain clocks (``shift`` only)
   ``crossings.sdc``   bounds between the clocks and on ``rst_n``
   ==================  ================================================================

The two modes differ in their periods and case analysis, as below.

.. table:: Modes

   =========  ===================  ====================================================
   Mode       Periods              Case analysis
   =========  ===================  ====================================================
   ``func``   7.299 ns, 20 ns      ``test_mode`` = 0, ``scan_en`` = 0, ``scan_in`` = 0
   ``shift``  40 ns, 40 ns         ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1
   =========  ===================  ====================================================

``scan_in`` is held low in ``func`` because a scan flip-flop's scan input has no enable condition in
the library, so the chain inputs would otherwise start paths that cannot occur while ``scan_en`` is
low. Every path between ``core_clk`` and ``io_clk`` ends in a two-flop synchronizer (the Gray
pointers of both FIFOs, the core's ready flag and the two error flags). These paths and, in ``func``,
the paths from ``rst_n`` to the reset synchronizers are bounded by ``set_max_delay
-ignore_clock_latency`` of 7.0 ns, below one core period, with ``set_false_path -hold`` on the same
paths. Apart from the case analysis above, the constraints carry
no other exception and no clock groups. When the chip is timed inside a larger design, the two
clocks must be kept unrelated in the same way, and the board budgets of section 4 replace the port
delays.
