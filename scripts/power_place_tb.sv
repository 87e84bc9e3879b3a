// ============================================================================
// power_place_tb.sv    Workload dump of a placed netlist
// ============================================================================

`timescale 1ns/1ps

module power_place_tb;

    plywood_tb bench ();

    string dump;

    initial begin
        if (!$value$plusargs("vcd=%s", dump)) begin
            dump = "workload.vcd";
        end
        $dumpfile(dump);
        $dumpvars;
    end

    // The run ends in the bench's own $finish, so the window's end is taken here
    final begin
        $display("POWER_PLACE end %0.4f", $realtime);
    end

endmodule
