// Mask bank SRAM, sky130

module rex_sram_1p256x32 (
    input  wire        clk,
    input  wire        en,
    input  wire        wr_en,
    input  wire [7:0]  addr,
    input  wire [31:0] wr_data,
    input  wire [1:0]  wr_mask,
    output reg  [31:0] rd_data
);

    wire [3:0]  byte_mask = {{2{wr_mask[1]}}, {2{wr_mask[0]}}};
    wire        rd_en = en && !wr_en;
    wire [31:0] macro_dout;
    reg         rd_pending;

    // Port 0 only, port 1 deselected
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (!en),
        .web0   (!wr_en),
        .wmask0 (byte_mask),
        .addr0  (addr),
        .din0   (wr_data),
        .dout0  (macro_dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    // Capture read data at the next rising edge
    always @(posedge clk) begin
        rd_pending <= rd_en;
        if (rd_pending)
            rd_data <= macro_dout;
    end

endmodule
