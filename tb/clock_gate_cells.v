// Clock gate cells for netlist simulation

// A falling-edge flip-flop stands in for each cell's latch. In a zero-delay simulation the enable
// settles in the low half of the cycle, and Verilator can order a latch that opens on the clock edge too late.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(negedge CLK)
        enable <= GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(negedge CLK)
        enable <= GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
