// Clock gate, IHP SG13G2

module rex_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
