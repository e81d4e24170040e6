// Register port with an unreset write response

module rex_top (
    input  wire        clk,
    input  wire        aclk,
    input  wire        rst_n,
    input  wire        aresetn,

    input  wire        pix0_valid,
    input  wire        pix0_line_start,
    input  wire [11:0] pix0_data,
    input  wire        pix1_valid,
    input  wire        pix1_line_start,
    input  wire [11:0] pix1_data,
    input  wire        pix2_valid,
    input  wire        pix2_line_start,
    input  wire [11:0] pix2_data,
    input  wire        pix3_valid,
    input  wire        pix3_line_start,
    input  wire [11:0] pix3_data,

    output wire        rec_valid,
    output wire [95:0] rec_data,
    input  wire        rec_ready,

    input  wire [11:0] axi_awaddr,
    input  wire [2:0]  axi_awprot,
    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    output wire [1:0]  axi_bresp,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    input  wire [11:0] axi_araddr,
    input  wire [2:0]  axi_arprot,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output reg         axi_rvalid,
    input  wire        axi_rready,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    assign rec_valid = 1'b0;
    assign rec_data = 96'd0;
    assign axi_wready = axi_awready;
    assign axi_bresp = 2'b00;
    assign axi_rresp = 2'b00;
    assign scan_out = 20'd0;

    // Address handshakes
    always @(posedge aclk or negedge aresetn) begin
        if (!aresetn) begin
            axi_awready <= 1'b0;
            axi_arready <= 1'b0;
        end else begin
            axi_awready <= axi_awvalid && axi_wvalid && !axi_awready && !axi_bvalid;
            axi_arready <= axi_arvalid && !axi_arready && !axi_rvalid;
        end
    end

    // Write response
    // The reset is missing here on purpose: bvalid starts unknown and never leaves it while the port is idle.
    always @(posedge aclk) begin
        if (axi_bvalid && axi_bready)
            axi_bvalid <= 1'b0;
        else if (axi_awready)
            axi_bvalid <= 1'b1;
    end

    // Read response
    always @(posedge aclk or negedge aresetn) begin
        if (!aresetn) begin
            axi_rvalid <= 1'b0;
            axi_rdata <= 32'd0;
        end else if (axi_rvalid && axi_rready) begin
            axi_rvalid <= 1'b0;
        end else if (axi_arready) begin
            axi_rvalid <= 1'b1;
            axi_rdata <= 32'h52455801;
        end
    end

endmodule
