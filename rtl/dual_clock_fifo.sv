// ============================================================================
// dual_clock_fifo.sv    256-word Gray-pointer FIFO between two clocks
// ============================================================================

module dual_clock_fifo #(
    parameter int WIDTH = 32
) (
    // write side
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,
    output logic [8:0]       write_space,
    output logic             write_ready,

    // read side
    input  logic             read_clk,
    input  logic             read_rst_n,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    input  logic             read_pop
);

    localparam int DEPTH = 256;

    function automatic logic [8:0] binary_to_gray(input logic [8:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [8:0] gray_to_binary(input logic [8:0] value);
        logic [8:0] result;
        result[8] = value[8];
        for (int i = 7; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    // Gray pointers crossing between the sides
    logic [8:0] write_pointer_gray;
    logic [8:0] read_pointer_gray;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic       write_accept;
    logic [7:0] write_address;
    logic [8:0] write_pointer;
    logic [8:0] write_pointer_next;
    logic [8:0] read_pointer_gray_synced;
    logic [8:0] read_pointer_synced;
    logic [8:0] write_used_next;
    logic [8:0] write_space_next;

    // The binary pointer keeps only the address bits, because its top bit
    // equals the Gray top bit and synthesis would merge the two flops
    assign write_accept       = write_valid & write_ready;
    assign write_pointer      = {write_pointer_gray[8], write_address};
    assign write_pointer_next = write_pointer + {8'd0, write_accept};

    synchronizer #(
        .WIDTH (9)
    ) u_sync_read_pointer (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_pointer_gray),
        .q     (read_pointer_gray_synced)
    );

    // Space is counted against the synchronized read pointer, so it can only
    // understate the free words
    assign read_pointer_synced = gray_to_binary(read_pointer_gray_synced);
    assign write_used_next     = write_pointer_next - read_pointer_synced;
    assign write_space_next    = 9'(DEPTH) - write_used_next;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_address      <= '0;
            write_pointer_gray <= '0;
            write_space        <= '0;
            write_ready        <= 1'b0;
        end else begin
            write_address      <= write_pointer_next[7:0];
            write_pointer_gray <= binary_to_gray(write_pointer_next);
            write_space        <= write_space_next;
            write_ready        <= (write_space_next != 9'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    logic        memory_read_enable;
    logic [7:0]  memory_read_address;
    logic [31:0] memory_write_data;
    logic [31:0] memory_read_data;

    assign memory_write_data = 32'(write_data);

    sram_2p_256x32 u_memory (
        .write_clk     (write_clk),
        .write_enable  (write_accept),
        .write_address (write_address),
        .write_data    (memory_write_data),
        .read_clk      (read_clk),
        .read_enable   (memory_read_enable),
        .read_address  (memory_read_address),
        .read_data     (memory_read_data)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic [7:0]       read_address;
    logic [8:0]       read_pointer;
    logic [8:0]       read_pointer_next;
    logic [8:0]       write_pointer_gray_synced;
    logic             read_empty;
    logic             fetch_pending;
    logic             fetch_issue;
    logic [1:0]       held_count;
    logic             capture_valid;
    logic [WIDTH-1:0] capture_data;
    logic [1:0]       spare_count;
    logic [1:0]       spare_left;
    logic             spare_empty;
    logic [WIDTH-1:0] spare_head;
    logic [WIDTH-1:0] spare_tail;
    logic             pop_accept;
    logic             pop_spare;
    logic             keep_capture;
    logic             push_spare;
    logic             unused_memory_bits;

    synchronizer #(
        .WIDTH (9)
    ) u_sync_write_pointer (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_pointer_gray),
        .q     (write_pointer_gray_synced)
    );

    assign read_empty = (read_pointer_gray == write_pointer_gray_synced);

    // Prefetch: the capture register takes the macro output on every edge, so
    // it changes only in the cycle after a read. When a new word lands while
    // the captured one is still waiting, the older word moves to a two-entry
    // spare queue, whose head is then the head of the FIFO.
    assign spare_empty = (spare_count == 2'd0);
    assign read_valid  = ~spare_empty | capture_valid;
    assign read_data   = spare_empty ? capture_data : spare_head;
    assign pop_accept  = read_pop & read_valid;

    assign pop_spare    = pop_accept & ~spare_empty;
    assign keep_capture = capture_valid & ~(pop_accept & spare_empty);
    assign push_spare   = fetch_pending & keep_capture;
    assign spare_left   = spare_count - {1'b0, pop_spare};

    // A read is issued only when its word finds room even if nothing is
    // popped, counting the word still in the macro. Three places keep one pop
    // a cycle while the pop stays off the macro's enable pins.
    assign held_count  = spare_count + {1'b0, capture_valid};
    assign fetch_issue = ~read_empty & ({1'b0, held_count} + {2'd0, fetch_pending} <= 3'd2);

    assign read_pointer        = {read_pointer_gray[8], read_address};
    assign read_pointer_next   = read_pointer + {8'd0, fetch_issue};
    assign memory_read_enable  = fetch_issue;
    assign memory_read_address = read_address;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_address      <= '0;
            read_pointer_gray <= '0;
            fetch_pending     <= 1'b0;
        end else begin
            read_address      <= read_pointer_next[7:0];
            read_pointer_gray <= binary_to_gray(read_pointer_next);
            fetch_pending     <= fetch_issue;
        end
    end

    // capture register, right at the macro pins
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            capture_data <= '0;
        end else begin
            capture_data <= memory_read_data[WIDTH-1:0];
        end
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            capture_valid <= 1'b0;
            spare_count   <= 2'd0;
        end else begin
            capture_valid <= fetch_pending | keep_capture;
            spare_count   <= spare_left + {1'b0, push_spare};
        end
    end

    // spare queue
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            spare_head <= '0;
            spare_tail <= '0;
        end else begin
            if (push_spare && spare_left == 2'd0) begin
                spare_head <= capture_data;
            end else if (pop_spare) begin
                spare_head <= spare_tail;
            end

            if (push_spare && spare_left == 2'd1) begin
                spare_tail <= capture_data;
            end
        end
    end

    assign unused_memory_bits = ^memory_read_data;

endmodule
