// Clock gate cell model

`timescale 1ns / 1ps

// The enable is latched while CLK is low, and scan enable opens the gate so that shifting reaches every flop.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
