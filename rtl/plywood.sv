// ============================================================================
// plywood.sv    Chip top with pad ring and core
// ============================================================================

module plywood (
    input  logic        core_clk,
    input  logic        io_clk,
    input  logic        rst_n,
    input  logic [15:0] hit_data,
    input  logic [1:0]  hit_type,
    input  logic        hit_valid,
    output wire         hit_ready,
    output wire  [15:0] peak_data,
    output wire         peak_valid,
    input  logic        peak_ready,
    output wire         status,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output wire  [3:0]  scan_out
);

    logic [15:0] inner_hit_data;
    logic [1:0]  inner_hit_type;
    logic        inner_hit_valid;
    logic        inner_hit_ready;
    logic [15:0] inner_peak_data;
    logic        inner_peak_valid;
    logic        inner_peak_ready;
    logic        inner_status;
    logic        inner_core_clk;
    logic        inner_io_clk;
    logic        inner_rst_n;
    logic        inner_test_mode;
    logic        inner_scan_en;
    logic [3:0]  inner_scan_in;
    logic [3:0]  inner_scan_out;

    // Every pad carries keep, because synthesis would remove a pad whose core
    // pin drives nothing (the scan inputs until scan insertion, the supplies).

    // Each input reaches its pad through a net of its own. The pad model's
    // pin is an inout, which Verilator does not accept on an input port.
    wire         pad_core_clk;
    wire         pad_io_clk;
    wire         pad_rst_n;
    wire  [15:0] pad_hit_data;
    wire  [1:0]  pad_hit_type;
    wire         pad_hit_valid;
    wire         pad_peak_ready;
    wire         pad_test_mode;
    wire         pad_scan_en;
    wire  [3:0]  pad_scan_in;

    assign pad_core_clk   = core_clk;
    assign pad_io_clk     = io_clk;
    assign pad_rst_n      = rst_n;
    assign pad_hit_data   = hit_data;
    assign pad_hit_type   = hit_type;
    assign pad_hit_valid  = hit_valid;
    assign pad_peak_ready = peak_ready;
    assign pad_test_mode  = test_mode;
    assign pad_scan_en    = scan_en;
    assign pad_scan_in    = scan_in;

    // ------------------------------------------------------------------------
    // Clocks, reset and status
    // ------------------------------------------------------------------------

    (* keep *) sg13g2_IOPadIn u_pad_core_clk (
        .pad (pad_core_clk),
        .p2c (inner_core_clk)
    );

    (* keep *) sg13g2_IOPadIn u_pad_io_clk (
        .pad (pad_io_clk),
        .p2c (inner_io_clk)
    );

    (* keep *) sg13g2_IOPadIn u_pad_rst_n (
        .pad (pad_rst_n),
        .p2c (inner_rst_n)
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_status (
        .pad (status),
        .c2p (inner_status)
    );

    // ------------------------------------------------------------------------
    // Input bus
    // ------------------------------------------------------------------------

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_0 (
        .pad (pad_hit_data[0]),
        .p2c (inner_hit_data[0])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_1 (
        .pad (pad_hit_data[1]),
        .p2c (inner_hit_data[1])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_2 (
        .pad (pad_hit_data[2]),
        .p2c (inner_hit_data[2])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_3 (
        .pad (pad_hit_data[3]),
        .p2c (inner_hit_data[3])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_4 (
        .pad (pad_hit_data[4]),
        .p2c (inner_hit_data[4])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_5 (
        .pad (pad_hit_data[5]),
        .p2c (inner_hit_data[5])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_6 (
        .pad (pad_hit_data[6]),
        .p2c (inner_hit_data[6])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_7 (
        .pad (pad_hit_data[7]),
        .p2c (inner_hit_data[7])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_8 (
        .pad (pad_hit_data[8]),
        .p2c (inner_hit_data[8])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_9 (
        .pad (pad_hit_data[9]),
        .p2c (inner_hit_data[9])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_10 (
        .pad (pad_hit_data[10]),
        .p2c (inner_hit_data[10])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_11 (
        .pad (pad_hit_data[11]),
        .p2c (inner_hit_data[11])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_12 (
        .pad (pad_hit_data[12]),
        .p2c (inner_hit_data[12])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_13 (
        .pad (pad_hit_data[13]),
        .p2c (inner_hit_data[13])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_14 (
        .pad (pad_hit_data[14]),
        .p2c (inner_hit_data[14])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_data_15 (
        .pad (pad_hit_data[15]),
        .p2c (inner_hit_data[15])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_type_0 (
        .pad (pad_hit_type[0]),
        .p2c (inner_hit_type[0])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_type_1 (
        .pad (pad_hit_type[1]),
        .p2c (inner_hit_type[1])
    );

    (* keep *) sg13g2_IOPadIn u_pad_hit_valid (
        .pad (pad_hit_valid),
        .p2c (inner_hit_valid)
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_hit_ready (
        .pad (hit_ready),
        .c2p (inner_hit_ready)
    );

    // ------------------------------------------------------------------------
    // Output bus
    // ------------------------------------------------------------------------

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_0 (
        .pad (peak_data[0]),
        .c2p (inner_peak_data[0])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_1 (
        .pad (peak_data[1]),
        .c2p (inner_peak_data[1])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_2 (
        .pad (peak_data[2]),
        .c2p (inner_peak_data[2])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_3 (
        .pad (peak_data[3]),
        .c2p (inner_peak_data[3])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_4 (
        .pad (peak_data[4]),
        .c2p (inner_peak_data[4])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_5 (
        .pad (peak_data[5]),
        .c2p (inner_peak_data[5])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_6 (
        .pad (peak_data[6]),
        .c2p (inner_peak_data[6])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_7 (
        .pad (peak_data[7]),
        .c2p (inner_peak_data[7])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_8 (
        .pad (peak_data[8]),
        .c2p (inner_peak_data[8])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_9 (
        .pad (peak_data[9]),
        .c2p (inner_peak_data[9])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_10 (
        .pad (peak_data[10]),
        .c2p (inner_peak_data[10])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_11 (
        .pad (peak_data[11]),
        .c2p (inner_peak_data[11])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_12 (
        .pad (peak_data[12]),
        .c2p (inner_peak_data[12])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_13 (
        .pad (peak_data[13]),
        .c2p (inner_peak_data[13])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_14 (
        .pad (peak_data[14]),
        .c2p (inner_peak_data[14])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_data_15 (
        .pad (peak_data[15]),
        .c2p (inner_peak_data[15])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_peak_valid (
        .pad (peak_valid),
        .c2p (inner_peak_valid)
    );

    (* keep *) sg13g2_IOPadIn u_pad_peak_ready (
        .pad (pad_peak_ready),
        .p2c (inner_peak_ready)
    );

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    (* keep *) sg13g2_IOPadIn u_pad_test_mode (
        .pad (pad_test_mode),
        .p2c (inner_test_mode)
    );

    (* keep *) sg13g2_IOPadIn u_pad_scan_en (
        .pad (pad_scan_en),
        .p2c (inner_scan_en)
    );

    (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
        .pad (pad_scan_in[0]),
        .p2c (inner_scan_in[0])
    );

    (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
        .pad (pad_scan_in[1]),
        .p2c (inner_scan_in[1])
    );

    (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
        .pad (pad_scan_in[2]),
        .p2c (inner_scan_in[2])
    );

    (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
        .pad (pad_scan_in[3]),
        .p2c (inner_scan_in[3])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (
        .pad (scan_out[0]),
        .c2p (inner_scan_out[0])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (
        .pad (scan_out[1]),
        .c2p (inner_scan_out[1])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (
        .pad (scan_out[2]),
        .c2p (inner_scan_out[2])
    );

    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (
        .pad (scan_out[3]),
        .c2p (inner_scan_out[3])
    );

    // ------------------------------------------------------------------------
    // Supplies
    // ------------------------------------------------------------------------

    // Supply pins of every pad are joined by the flow's global connections
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_2 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_2 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_3 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_3 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_4 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_4 ();

    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    // Eight pixels a drain slot brings the chip nearest its planned cell count
    plywood_core #(
        .FILTER_WIDTH  (8),
        .DRAIN_CREDITS (16)
    ) u_core (
        .core_clk   (inner_core_clk),
        .io_clk     (inner_io_clk),
        .rst_n      (inner_rst_n),
        .hit_data   (inner_hit_data),
        .hit_type   (inner_hit_type),
        .hit_valid  (inner_hit_valid),
        .hit_ready  (inner_hit_ready),
        .peak_data  (inner_peak_data),
        .peak_valid (inner_peak_valid),
        .peak_ready (inner_peak_ready),
        .status     (inner_status),
        .test_mode  (inner_test_mode),
        .scan_en    (inner_scan_en),
        .scan_in    (inner_scan_in),
        .scan_out   (inner_scan_out)
    );

endmodule
