// sky130 OpenRAM macros for netlist simulation

// The kit's model prints every access and drives its outputs unknown with delays after each edge,
// so these stand-ins keep only the datasheet behaviour that the wrappers use. Inputs are registered
// at the rising edge, the write and the read act at the falling edge, and read data is held until the next read.
module sky130_sram_1rw1r_model #(
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clk0,
    input  wire                    csb0,
    input  wire                    web0,
    input  wire [3:0]              wmask0,
    input  wire [ADDRESS_BITS-1:0] addr0,
    input  wire [31:0]             din0,
    output reg  [31:0]             dout0,
    input  wire                    clk1,
    input  wire                    csb1,
    input  wire [ADDRESS_BITS-1:0] addr1,
    output reg  [31:0]             dout1
);

    reg [31:0]             memory [0:(1 << ADDRESS_BITS) - 1];
    reg                    select0;
    reg                    write0;
    reg [3:0]              mask0;
    reg [ADDRESS_BITS-1:0] address0;
    reg [31:0]             data0;
    reg                    select1;
    reg [ADDRESS_BITS-1:0] address1;

    // Register the inputs
    always @(posedge clk0) begin
        select0 <= !csb0;
        write0 <= !web0;
        mask0 <= wmask0;
        address0 <= addr0;
        data0 <= din0;
    end

    always @(posedge clk1) begin
        select1 <= !csb1;
        address1 <= addr1;
    end

    // Write bytes and read on port 0
    always @(negedge clk0) begin
        if (select0 && write0) begin
            if (mask0[0])
                memory[address0][7:0] <= data0[7:0];
            if (mask0[1])
                memory[address0][15:8] <= data0[15:8];
            if (mask0[2])
                memory[address0][23:16] <= data0[23:16];
            if (mask0[3])
                memory[address0][31:24] <= data0[31:24];
        end
        if (select0 && !write0)
            dout0 <= memory[address0];
    end

    // Read on port 1
    always @(negedge clk1) begin
        if (select1)
            dout1 <= memory[address1];
    end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output wire [31:0] dout1
);

    sky130_sram_1rw1r_model #(
        .ADDRESS_BITS (9)
    ) u_model (
        .clk0   (clk0),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clk1),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output wire [31:0] dout1
);

    sky130_sram_1rw1r_model #(
        .ADDRESS_BITS (8)
    ) u_model (
        .clk0   (clk0),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clk1),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

endmodule
