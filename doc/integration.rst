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
budget is 3% of each rail (36 mV on ``VDD``) at an estimated 150 mW. Sign-off measures the chip on
the testbench's sustained workload at the typical corner, as below (run 13, release 1.1).

.. table:: Power and static drop on the workload

   ============================  =========================================================
   Figure                        Run 13
   ============================  =========================================================
   power                         88.1 mW: clock 18.5, SRAMs 27.2, pads 5.8, leakage 0.014
   static drop, ``VDD``          5.6 mV (0.47%)
   static drop, ``VSS``          5.1 mV (0.42%)
   current density               no segment over the technology's DC limit, Metal1 at 21.7%
   ============================  =========================================================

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

Each tree runs from its pad through a trunk buffer at the core edge to one tap near the centre of
its sinks; in the core tree each SRAM channel's registers have a tree of their own below a driver at
the channel's mouth. The measured insertion and skew are given below (run 13, project clock report on
sign-off's extraction). Insertion is the latest late arrival at a sink from the clock pad, the pad
cell included. Skew is the latest late arrival less the earliest early arrival in the domain, SRAM
clock pins included, with 5% derates and the common path credited. The arrival at every SRAM clock
pin and each flop group is in the ``clock_report.txt`` view (section 7).

.. table:: Clock trees

   ============  ===========  ===========  ===========  ===========  ==============
   Clock         Insertion    Insertion    Skew         Skew         Limits
                 slow (ns)    fast (ns)    slow (ns)    fast (ns)
   ============  ===========  ===========  ===========  ===========  ==============
   ``core_clk``  2.859        1.248        0.454        0.217        3.5 ns, 0.6 ns
   ``io_clk``    1.593        0.673        0.179        0.075        3.5 ns, 0.8 ns
   ============  ===========  ===========  ===========  ===========  ==============

The outputs on ``io_clk`` change between 2.11 ns (fast corner) and 7.40 ns (slow corner) after the
rising clock edge at the pad, into 10 pF (section 7.3). The aggregation FPGA sees the four chips of a
camera within this band on one board clock.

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
The chains are listed below with their lengths in the routed netlist of release 1.1 (run 13), whose
chains hold the 47 spare flip-flops of PLYWOOD-BDD Design Plan, section 11, with the others. Release
1.0 had 2,641, 2,640, 2,640 and 227.

.. table:: Scan chains

   =====  ===============  ================  ============  =======================  ==========
   Chain  Input            Output            Clock         Flip-flops               Length
   =====  ===============  ================  ============  =======================  ==========
   0      ``scan_in[0]``   ``scan_out[0]``   ``core_clk``  core domain, 17 spares   2,654
   1      ``scan_in[1]``   ``scan_out[1]``   ``core_clk``  core domain, 12 spares   2,653
   2      ``scan_in[2]``   ``scan_out[2]``   ``core_clk``  core domain, 10 spares   2,653
   3      ``scan_in[3]``   ``scan_out[3]``   ``io_clk``    I/O domain, 8 spares     235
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

7 Hand-off views
================

The hand-off views are built by ``make views`` from the signed-off database of the ECO stage
(``6_final.odb`` and its ``plywood.gds`` with seal ring and fill) into ``build/views``. Every view
comes from that one database, so the folder is emptied and built anew on each call. The parasitics
are copies of sign-off's own extraction, and the clock report is the one that
``scripts/clock_report.py`` wrote for the same database. The figures below are from the run 13
database, except where a table names another run.

Revision 2 (release 1.2) has the same views, built by ``make rev2-views`` from its own database and
sign-off's extraction of it into ``build/views_rev2``. In run 15 its pad list and clock-to-out band
equal release 1.1's line for line below their header, and its two SDC files are the same files; the
netlists, SPEF, Liberty models, LEF abstract, GDS and spare table differ by the change, so the tables
below hold for both revisions.

7.1 Views
---------

The views and the tool that writes each one are listed below. Each view is then read once by a tool
other than its writer, given in the last column.

.. table:: Hand-off views

   ===============================  ==========================================  ===============================  ===================================
   File                             Contents                                    Written by                       Read back by
   ===============================  ==========================================  ===============================  ===================================
   ``plywood.gds``                  layout with seal ring and fill              copy of the GDS stage's output   KLayout: top cell and extent
   ``plywood.v``                    flat netlist without supply pins            OpenROAD ``write_verilog``       yosys ``hierarchy -check`` against
                                                                                                                 the Liberty cells, sta ``link``
   ``plywood_pg.v``                 flat netlist with supply pins               OpenROAD ``write_verilog``       yosys ``hierarchy -check`` against
                                                                                ``-include_pwr_gnd``             the LEF cells
   ``plywood_func.sdc``             functional mode constraints                 OpenROAD ``write_sdc``           sta, with netlist and SPEF
   ``plywood_shift.sdc``            scan shift mode constraints                 OpenROAD ``write_sdc``           sta, with netlist and SPEF
   ``plywood_<corner>.spef``        parasitics at slow, typical and fast        copy of sign-off's extraction    sta ``read_spef`` after link
   ``plywood.lef``                  abstract of the chip                        OpenROAD ``write_abstract_lef``  OpenROAD ``read_lef``
   ``plywood_<corner>.lib``         timing model at slow, typical and fast      OpenROAD ``write_timing_model``  OpenROAD ``read_liberty``, pins
                                                                                                                 against the abstract
   ``pads.csv``, ``pads.rst``       pad list (section 7.2)                      ``flow/views/pad_list.py``
   ``spares.csv``                   spare cells (section 7.4)                   ``flow/views/spare_table.py``
   ``clock_to_out.txt``, ``.rst``   clock-to-out band (section 7.3)             ``flow/views/clock_to_out.py``
   ``clock_report.txt``             clock arrival at every SRAM clock pin and   copy of ``make clock-report``
                                    flop group, insertion and skew
   ===============================  ==========================================  ===============================  ===================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, named as in sign-off.
The inputs are taken from the build folder by default and can be pointed elsewhere, as in the call
below, which builds the views in about two minutes.

.. code-block:: sh

   make views VIEWS_RESULT=<build>/flow/results/ihp-sg13g2/plywood/eco \
              VIEWS_SPEF_DIR=<build>/signoff/plywood/parasitics \
              VIEWS_CLOCK_REPORT=<build>/scripts/clock_report/clock_report.txt \
              VIEWS_OUT=<views folder> VIEWS_LABEL="run 10"

The target fails when an input or a view is missing or empty, or when a writer or a reader ends with
an error or prints a warning. ``make check-views-fault`` cuts a copy of the typical SPEF after its name
map and runs the target on it, which must fail at the first reader of that file.

Both netlists leave out the cells of the physical-only LEF classes (core and pad fillers, decaps,
corners and bond pads), which have no function and no timing view. The antenna diodes are kept,
because the SPEF holds their pins. The SDC files are the mode constraints as the timer reads them on
the routed database, with propagated clocks. Note that the slow and fast SPEF files carry sign-off's
capacitance scaling in their unit line (``*C_UNIT 1.12 PF`` slow, ``0.88 PF`` fast), so they must
be read with a tool that honours it.

The timing models are written in one OpenROAD session per corner, with that corner's libraries and
SPEF and the ``func`` constraints. The board driver that the constraints put on every input is
removed from the two clock ports for the models, because it would otherwise enter the model's clock
insertion and every arc behind it, on top of the integrator's own clock driver. On run 9b's database
it added 0.24 to 0.36 ns to the model's clock tree paths at the slow corner.

Reading the netlist, SPEF and SDC views of release 1.1 in sta reproduces sign-off's timing of run 13
(setup +0.062 ns, hold +0.026 ns), as listed below.

.. table:: Worst slack read back from the views (ns)

   ===================  ==========  ==========  ==========  ==========
   Corner               ``func``    ``func``    ``shift``   ``shift``
                        setup       hold        setup       hold
   ===================  ==========  ==========  ==========  ==========
   ``slow_1p08V_125C``  0.062       0.179       3.185       0.179
   ``typ_1p20V_25C``    2.884       0.090       5.766       0.090
   ``fast_1p32V_m40C``  4.375       0.026       6.245       0.026
   ===================  ==========  ==========  ==========  ==========

7.2 Pad list
------------

The pad list is generated from the final database. The position is the centre of the bond pad in
um from the lower-left corner of the die. Pad 1 is the north end of the west row, and the numbers run
counter-clockwise. The order along a side is that of section 1 (west and east from south to north,
north and south from west to east). The budgets are read from the written mode constraints and count
from the rising edge of the clock at its own pad. An input must arrive by the arrival time and hold
for the hold time, and an output is valid by the valid time and does not change before the hold
time. ``rst_n`` carries only the bound on its paths inside the chip, and a static pin is held by case
analysis.

.. generated by make views (flow/views/pad_list.py) from commit 11791c5, database build/flow/results/ihp-sg13g2/plywood/eco/6_final.odb (run 13)

.. table:: Pads

   ===  =====  =====  =======  =======  ============  =================  =========  ===============  ======================  ======================
   Pad  Side   Order  X (um)   Y (um)   Cell          Signal             Direction  Clock or rail    func budget (ns)        shift budget (ns)
   ===  =====  =====  =======  =======  ============  =================  =========  ===============  ======================  ======================
   1    west   22     105.00   2348.00  IOPadIn       ``hit_valid``      input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   2    west   21     105.00   2254.00  IOPadOut16mA  ``hit_ready``      output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   3    west   20     105.00   2160.00  IOPadIn       ``hit_type[0]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   4    west   19     105.00   2066.00  IOPadIn       ``hit_type[1]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   5    west   18     105.00   1972.00  IOPadIn       ``hit_data[0]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   6    west   17     105.00   1878.00  IOPadIn       ``hit_data[1]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   7    west   16     105.00   1784.00  IOPadIn       ``hit_data[2]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   8    west   15     105.00   1690.00  IOPadIn       ``hit_data[3]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   9    west   14     105.00   1596.00  IOPadIn       ``hit_data[4]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   10   west   13     105.00   1502.00  IOPadIn       ``hit_data[5]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   11   west   12     105.00   1408.00  IOPadIn       ``hit_data[6]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   12   west   11     105.00   1314.00  IOPadIn       ``hit_data[7]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   13   west   10     105.00   1220.00  IOPadIOVdd    ``IOVDD``          power      pad ring, 3.3 V
   14   west   9      105.00   1126.00  IOPadIOVss    ``IOVSS``          ground     pad ring ground
   15   west   8      105.00   1032.00  IOPadIn       ``hit_data[8]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   16   west   7      105.00   938.00   IOPadIn       ``hit_data[9]``    input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   17   west   6      105.00   844.00   IOPadIn       ``hit_data[10]``   input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   18   west   5      105.00   750.00   IOPadIn       ``hit_data[11]``   input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   19   west   4      105.00   656.00   IOPadIn       ``hit_data[12]``   input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   20   west   3      105.00   562.00   IOPadIn       ``hit_data[13]``   input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   21   west   2      105.00   468.00   IOPadIn       ``hit_data[14]``   input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   22   west   1      105.00   374.00   IOPadIn       ``hit_data[15]``   input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   23   south  1      408.00   105.00   IOPadVdd      ``VDD``            power      core, 1.2 V
   24   south  2      536.00   105.00   IOPadVss      ``VSS``            ground     core ground
   25   south  3      664.00   105.00   IOPadIn       ``scan_in[2]``     input      core_clk         held at 0               arrival 12.0, hold 2.0
   26   south  4      792.00   105.00   IOPadIn       ``scan_in[3]``     input      io_clk           held at 0               arrival 12.0, hold 2.0
   27   south  5      920.00   105.00   IOPadVdd      ``VDD``            power      core, 1.2 V
   28   south  6      1048.00  105.00   IOPadIOVss    ``IOVSS``          ground     pad ring ground
   29   south  7      1176.00  105.00   IOPadIn       ``core_clk``       input      core_clk         period 7.299            period 40
   30   south  8      1304.00  105.00   IOPadIOVdd    ``IOVDD``          power      pad ring, 3.3 V
   31   south  9      1432.00  105.00   IOPadVss      ``VSS``            ground     core ground
   32   south  10     1560.00  105.00   IOPadIn       ``test_mode``      input      static           held at 0               held at 1
   33   south  11     1688.00  105.00   IOPadOut16mA  ``scan_out[2]``    output     core_clk         none                    valid 12.0, hold 0.0
   34   south  12     1816.00  105.00   IOPadOut16mA  ``scan_out[3]``    output     io_clk           none                    valid 12.0, hold 0.0
   35   south  13     1944.00  105.00   IOPadVdd      ``VDD``            power      core, 1.2 V
   36   south  14     2072.00  105.00   IOPadVss      ``VSS``            ground     core ground
   37   east   1      2386.00  374.00   IOPadOut16mA  ``peak_data[15]``  output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   38   east   2      2386.00  468.00   IOPadOut16mA  ``peak_data[14]``  output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   39   east   3      2386.00  562.00   IOPadOut16mA  ``peak_data[13]``  output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   40   east   4      2386.00  656.00   IOPadOut16mA  ``peak_data[12]``  output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   41   east   5      2386.00  750.00   IOPadOut16mA  ``peak_data[11]``  output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   42   east   6      2386.00  844.00   IOPadOut16mA  ``peak_data[10]``  output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   43   east   7      2386.00  938.00   IOPadIOVss    ``IOVSS``          ground     pad ring ground
   44   east   8      2386.00  1032.00  IOPadIOVdd    ``IOVDD``          power      pad ring, 3.3 V
   45   east   9      2386.00  1126.00  IOPadOut16mA  ``peak_data[9]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   46   east   10     2386.00  1220.00  IOPadOut16mA  ``peak_data[8]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   47   east   11     2386.00  1314.00  IOPadOut16mA  ``peak_data[7]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   48   east   12     2386.00  1408.00  IOPadOut16mA  ``peak_data[6]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   49   east   13     2386.00  1502.00  IOPadOut16mA  ``peak_data[5]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   50   east   14     2386.00  1596.00  IOPadOut16mA  ``peak_data[4]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   51   east   15     2386.00  1690.00  IOPadIOVss    ``IOVSS``          ground     pad ring ground
   52   east   16     2386.00  1784.00  IOPadIOVdd    ``IOVDD``          power      pad ring, 3.3 V
   53   east   17     2386.00  1878.00  IOPadOut16mA  ``peak_data[3]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   54   east   18     2386.00  1972.00  IOPadOut16mA  ``peak_data[2]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   55   east   19     2386.00  2066.00  IOPadOut16mA  ``peak_data[1]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   56   east   20     2386.00  2160.00  IOPadOut16mA  ``peak_data[0]``   output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   57   east   21     2386.00  2254.00  IOPadIn       ``peak_ready``     input      io_clk           arrival 12.0, hold 2.0  arrival 12.0, hold 2.0
   58   east   22     2386.00  2348.00  IOPadOut16mA  ``peak_valid``     output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   59   north  14     2072.00  2620.00  IOPadOut16mA  ``scan_out[1]``    output     core_clk         none                    valid 12.0, hold 0.0
   60   north  13     1944.00  2620.00  IOPadOut16mA  ``scan_out[0]``    output     core_clk         none                    valid 12.0, hold 0.0
   61   north  12     1816.00  2620.00  IOPadOut16mA  ``status``         output     io_clk           valid 12.0, hold 0.0    valid 12.0, hold 0.0
   62   north  11     1688.00  2620.00  IOPadVss      ``VSS``            ground     core ground
   63   north  10     1560.00  2620.00  IOPadVdd      ``VDD``            power      core, 1.2 V
   64   north  9      1432.00  2620.00  IOPadIn       ``rst_n``          input      asynchronous     max delay 7.0           held at 1
   65   north  8      1304.00  2620.00  IOPadIOVdd    ``IOVDD``          power      pad ring, 3.3 V
   66   north  7      1176.00  2620.00  IOPadIn       ``io_clk``         input      io_clk           period 20               period 40
   67   north  6      1048.00  2620.00  IOPadIOVss    ``IOVSS``          ground     pad ring ground
   68   north  5      920.00   2620.00  IOPadIn       ``scan_en``        input      static           held at 0               held at 1
   69   north  4      792.00   2620.00  IOPadVss      ``VSS``            ground     core ground
   70   north  3      664.00   2620.00  IOPadVdd      ``VDD``            power      core, 1.2 V
   71   north  2      536.00   2620.00  IOPadIn       ``scan_in[1]``     input      core_clk         held at 0               arrival 12.0, hold 2.0
   72   north  1      408.00   2620.00  IOPadIn       ``scan_in[0]``     input      core_clk         held at 0               arrival 12.0, hold 2.0
   ===  =====  =====  =======  =======  ============  =================  =========  ===============  ======================  ======================

7.3 Clock-to-out band
---------------------

The board's aggregation FPGA expects the outputs of all four chips within one band. The band below
runs from the least clock-to-out at the fast corner to the greatest at the slow corner, for the
outputs timed on ``io_clk``. It is measured in one OpenROAD session per corner, with sign-off's SPEF,
the ``func`` constraints, propagated clocks and derates of 0.95 early and 1.05 late. Time zero is the
rising ``io_clk`` edge at the input of the clock pad cell, so the board driver of the constraints
(0.30 ns late at slow, 0.09 ns early at fast) is not included. Each output is timed into its 10 pF
load.

.. generated by make views (flow/views/clock_to_out.py) from commit 11791c5, database build/flow/results/ihp-sg13g2/plywood/eco/6_final.odb (run 13)

.. table:: Clock-to-out from the io_clk pad

   ===================  ===============  ==================
   Ports                Fast least (ns)  Slow greatest (ns)
   ===================  ===============  ==================
   ``peak_data[15:0]``  2.112            7.396
   ``peak_valid``       2.138            6.396
   ``hit_ready``        2.226            6.935
   ``status``           2.197            6.618
   band                 2.112            7.396
   ===================  ===============  ==================

The band runs from 2.112 to 7.396 ns, 5.284 ns wide. ``clock_to_out.txt`` lists each port with its
launching register.

7.4 Spare cells
---------------

Release 1.1 holds groups of spare cells for a later fix in metal and vias only (PLYWOOD-BDD Design
Plan, section 11). ``spares.csv`` lists every spare cell of the final database: name, cell, kind,
clock domain of the flip-flops, centre in um, group and region. It is generated by
``flow/views/spare_table.py``; the copy of the release database is ``doc/spare_table.csv``, whose
first line names the database. A fix uses a spare by taking its inputs off the group's tie net and
onto the signals, and its output onto the loads; a spare flip-flop keeps its clock, reset, scan
enable and chain place, so only D and Q are rewired. The spare flip-flops stand in the chains of
section 5, ``core_clk`` ones in chains 0 to 2 and ``io_clk`` ones in chain 3.

8 Sign-off state
================

Release 1.1 is signed off. ``make signoff`` from a clean clone (run 13) ended ``SIGNOFF PASS``,
every project script passed, and ``signoff run --release`` on the same build ended ``SIGNOFF PASS``
with its record matching (PLYWOOD-BDD Runs, run 13). Release 1.0 was signed off the same way (run
10b). Sign-off reads the SRAMs, pads and bond pads as black boxes in DRC and LVS, as the kit ships
them, and the release run leaves the kit's extra DRC rules out at this size.
