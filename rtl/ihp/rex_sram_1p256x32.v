// Mask bank SRAM, IHP SG13G2

module rex_sram_1p256x32 (
    input  wire        clk,
    input  wire        en,
    input  wire        wr_en,
    input  wire [7:0]  addr,
    input  wire [31:0] wr_data,
    input  wire [1:0]  wr_mask,
    output reg  [31:0] rd_data
);

    wire [31:0] bit_mask = {{16{wr_mask[1]}}, {16{wr_mask[0]}}};
    wire        rd_en = en && !wr_en;
    wire [31:0] macro_dout;
    reg         rd_pending;

    // Single port, BIST held off
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (wr_en),
        .A_REN       (rd_en),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Capture read data one cycle after the read
    always @(posedge clk) begin
        rd_pending <= rd_en;
        if (rd_pending)
            rd_data <= macro_dout;
    end

endmodule
