// ============================================================================
// config_registers.sv    Configuration, status and identification registers
// ============================================================================

module config_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Access from the sequencer, one word at a time
    input  logic        write_enable,
    input  logic        read_enable,
    input  logic [7:0]  address,
    input  logic [7:0]  write_data,
    output logic [7:0]  read_data,

    // Frame start and error events
    input  logic        load_working,
    input  logic        set_order,
    input  logic        frame_open,
    output logic        frame_clear,

    // Working configuration
    input  logic [2:0]  row_index0,
    input  logic [2:0]  row_index1,
    output logic [55:0] template_row0,
    output logic [55:0] template_row1,
    output logic [1:0]  working_rows,
    output logic [14:0] threshold,

    // Sticky flags
    output logic        flag_order,
    output logic        flag_address
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    localparam logic [7:0] TEMPLATE_SIZE          = 8'd49;
    localparam logic [7:0] ADDRESS_ROWS           = 8'h40;
    localparam logic [7:0] ADDRESS_THRESHOLD_LOW  = 8'h41;
    localparam logic [7:0] ADDRESS_THRESHOLD_HIGH = 8'h42;
    localparam logic [7:0] ADDRESS_CONTROL        = 8'h43;
    localparam logic [7:0] ADDRESS_STATUS         = 8'h44;
    localparam logic [7:0] ADDRESS_IDENTIFICATION = 8'h48;
    localparam logic [7:0] ADDRESS_REVISION       = 8'h49;
    localparam logic [7:0] IDENTIFICATION         = 8'hBD;
    localparam logic [7:0] REVISION               = 8'h02;

    logic select_template;
    logic select_rows;
    logic select_threshold_low;
    logic select_threshold_high;
    logic select_control;
    logic select_status;
    logic select_identification;
    logic select_revision;
    logic mapped;
    logic writable;

    assign select_template       = address < TEMPLATE_SIZE;
    assign select_rows           = address == ADDRESS_ROWS;
    assign select_threshold_low  = address == ADDRESS_THRESHOLD_LOW;
    assign select_threshold_high = address == ADDRESS_THRESHOLD_HIGH;
    assign select_control        = address == ADDRESS_CONTROL;
    assign select_status         = address == ADDRESS_STATUS;
    assign select_identification = address == ADDRESS_IDENTIFICATION;
    assign select_revision       = address == ADDRESS_REVISION;

    assign writable = select_template || select_rows || select_threshold_low || select_threshold_high
                   || select_control || select_status;
    assign mapped   = writable || select_identification || select_revision;

    // ------------------------------------------------------------------------
    // Programmed template
    // ------------------------------------------------------------------------

    logic       template_clk;
    logic [7:0] programmed_template_q [49];

    clock_gate u_gate_programmed (
        .clk       (clk),
        .enable    (write_enable && select_template),
        .test_mode (test_mode),
        .gated_clk (template_clk)
    );

    always_ff @(posedge template_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 49; i++) begin
                programmed_template_q[i] <= 8'd0;
            end
        end else begin
            for (int i = 0; i < 49; i++) begin
                if (write_enable && address == 8'(i)) begin
                    programmed_template_q[i] <= write_data;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Working template, loaded whole at the first hit of a frame
    // ------------------------------------------------------------------------

    logic       working_clk;
    logic [7:0] working_template_q [49];

    clock_gate u_gate_working (
        .clk       (clk),
        .enable    (load_working),
        .test_mode (test_mode),
        .gated_clk (working_clk)
    );

    // The gate opens only for a load, so the copy needs no hold path
    always_ff @(posedge working_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 49; i++) begin
                working_template_q[i] <= 8'd0;
            end
        end else begin
            for (int i = 0; i < 49; i++) begin
                working_template_q[i] <= programmed_template_q[i];
            end
        end
    end

    // Template rows for the lanes
    always_comb begin
        template_row0 = '0;
        template_row1 = '0;
        for (int i = 0; i < 7; i++) begin
            if (row_index0 == 3'(i)) begin
                for (int j = 0; j < 7; j++) begin
                    template_row0[8*j +: 8] = working_template_q[7*i + j];
                end
            end
            if (row_index1 == 3'(i)) begin
                for (int j = 0; j < 7; j++) begin
                    template_row1[8*j +: 8] = working_template_q[7*i + j];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rows and threshold
    // ------------------------------------------------------------------------

    logic [1:0] programmed_rows_q;
    logic [1:0] working_rows_q;
    logic [7:0] threshold_low_q;
    logic [6:0] threshold_high_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            programmed_rows_q <= 2'd3;
            working_rows_q    <= 2'd3;
            threshold_low_q   <= 8'hFF;
            threshold_high_q  <= 7'h7F;
        end else begin
            if (write_enable && select_rows) begin
                programmed_rows_q <= write_data[1:0];
            end
            if (load_working) begin
                working_rows_q <= programmed_rows_q;
            end
            if (write_enable && select_threshold_low) begin
                threshold_low_q <= write_data;
            end
            if (write_enable && select_threshold_high) begin
                threshold_high_q <= write_data[6:0];
            end
        end
    end

    assign working_rows = working_rows_q;
    assign threshold    = {threshold_high_q, threshold_low_q};

    // ------------------------------------------------------------------------
    // Status flags and control
    // ------------------------------------------------------------------------

    logic flag_order_q;
    logic flag_address_q;
    logic flag_late_q;
    logic bad_access;
    logic late_write;

    // Unmapped reads and writes, and writes to the read-only registers
    assign bad_access = (read_enable && !mapped) || (write_enable && !writable);

    // Configuration written while a frame is open
    assign late_write = write_enable && frame_open
                     && (select_template || select_rows || select_threshold_low || select_threshold_high);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_order_q   <= 1'b0;
            flag_address_q <= 1'b0;
            flag_late_q    <= 1'b0;
        end else begin
            if (set_order) begin
                flag_order_q <= 1'b1;
            end else if (write_enable && select_status && write_data[0]) begin
                flag_order_q <= 1'b0;
            end
            if (bad_access) begin
                flag_address_q <= 1'b1;
            end else if (write_enable && select_status && write_data[1]) begin
                flag_address_q <= 1'b0;
            end
            if (late_write) begin
                flag_late_q <= 1'b1;
            end else if (write_enable && select_status && write_data[2]) begin
                flag_late_q <= 1'b0;
            end
        end
    end

    assign flag_order   = flag_order_q;
    assign flag_address = flag_address_q;
    assign frame_clear  = write_enable && select_control && write_data[0];

    // ------------------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------------------

    logic [7:0] template_value;

    always_comb begin
        template_value = 8'd0;
        for (int i = 0; i < 49; i++) begin
            if (address == 8'(i)) begin
                template_value = programmed_template_q[i];
            end
        end
    end

    always_comb begin
        read_data = 8'd0;
        if (select_template) begin
            read_data = template_value;
        end
        if (select_rows) begin
            read_data = {6'd0, programmed_rows_q};
        end
        if (select_threshold_low) begin
            read_data = threshold_low_q;
        end
        if (select_threshold_high) begin
            read_data = {1'b0, threshold_high_q};
        end
        if (select_status) begin
            read_data = {5'd0, flag_late_q, flag_address_q, flag_order_q};
        end
        if (select_identification) begin
            read_data = IDENTIFICATION;
        end
        if (select_revision) begin
            read_data = REVISION;
        end
    end

endmodule
