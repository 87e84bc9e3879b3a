// ============================================================================
// scan_flush_cells.v    Cell models that Liberty does not give
// ============================================================================

// Two-state models for the Verilator scan flush. Liberty gives the function
// of every standard cell except the clock gates, whose latch sits in a
// statetable, and the pad ring. Supply pins are left out, because the
// netlists connect none.

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------
// The enable is caught while the clock is low and holds through the high phase

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;
    reg    enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
    output GCLK;
    input  GATE;
    input  CLK;
    reg    enable;

    always @(CLK or GATE) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

// ----------------------------------------------------------------------------
// Signal pads
// ----------------------------------------------------------------------------

module sg13g2_IOPadIn (pad, p2c);
    input  pad;
    output p2c;

    assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (pad, c2p);
    output pad;
    input  c2p;

    assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
    output pad;
    input  c2p;

    assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (pad, c2p);
    output pad;
    input  c2p;

    assign pad = c2p;
endmodule

// ----------------------------------------------------------------------------
// Supply pads, corners, fillers and bond pads
// ----------------------------------------------------------------------------

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

module bondpad_70x70 (pad);
    input pad;
endmodule
