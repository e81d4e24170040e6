// Line buffer SRAM, IHP SG13G2

module rex_sram_2p512x32 (
    input  wire        clk,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire [1:0]  wr_mask,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output reg  [31:0] rd_data
);

    wire [31:0] bit_mask = {{16{wr_mask[1]}}, {16{wr_mask[0]}}};
    wire [31:0] macro_dout;
    reg         rd_pending;

    // Port A writes, port B reads, BIST held off
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Capture read data one cycle after the read
    always @(posedge clk) begin
        rd_pending <= rd_en;
        if (rd_pending)
            rd_data <= macro_dout;
    end

`ifndef SYNTHESIS
    // Check that the ports never meet
    always @(posedge clk) begin
        if (wr_en && rd_en && wr_addr == rd_addr)
            $error("rex_sram_2p512x32: write and read of address %0d in one cycle", wr_addr);
    end
`endif

endmodule
