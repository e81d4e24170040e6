// Line buffer SRAM, sky130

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

    wire [3:0]  byte_mask = {{2{wr_mask[1]}}, {2{wr_mask[0]}}};
    wire [31:0] macro_dout;
    reg         rd_pending;

    // Port 0 writes, port 1 reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (!wr_en),
        .web0   (1'b0),
        .wmask0 (byte_mask),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (!rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_dout)
    );

    // Capture read data at the next rising edge
    // The macro drives it after the falling edge, so the read keeps the IHP cycle count.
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
