// Four-state check after reset

`timescale 1ns / 1ps

module four_state_tb;

    localparam PERIOD_NS = 8.47;
    localparam RESET_CYCLES = 16;
    localparam IDLE_CYCLES = 64;
    localparam LINE_PIXELS = 512;
    localparam AXI_TIMEOUT = 64;
    localparam MESSAGE_LIMIT = 10;

    // The reset synchronizer and delay registers clear a domain within four edges of its own clock.
    localparam RESET_SETTLE_EDGES = 4;

    localparam PHASE_POWER_UP = 0;
    localparam PHASE_RESET = 1;
    localparam PHASE_RUN = 2;

    localparam [11:0] ADDRESS_STATUS = 12'h008;
    localparam [11:0] ADDRESS_LEVELS = 12'h040;
    localparam [11:0] ADDRESS_ID = 12'h0FC;

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg rst_n = 1'b1;
    reg aresetn = 1'b1;
    reg [3:0] pix_valid = 4'd0;
    reg [3:0] pix_line_start = 4'd0;
    reg [11:0] pix_data = 12'd0;
    reg rec_ready = 1'b1;
    reg [11:0] axi_awaddr = 12'd0;
    reg axi_awvalid = 1'b0;
    reg [31:0] axi_wdata = 32'd0;
    reg [3:0] axi_wstrb = 4'd0;
    reg axi_wvalid = 1'b0;
    reg axi_bready = 1'b1;
    reg [11:0] axi_araddr = 12'd0;
    reg axi_arvalid = 1'b0;
    reg axi_rready = 1'b1;
    wire rec_valid;
    wire [95:0] rec_data;
    wire axi_awready;
    wire axi_wready;
    wire [1:0] axi_bresp;
    wire axi_bvalid;
    wire axi_arready;
    wire [31:0] axi_rdata;
    wire [1:0] axi_rresp;
    wire axi_rvalid;
    wire [19:0] scan_out;

    rex_top dut (
        .clk             (clk),
        .aclk            (aclk),
        .rst_n           (rst_n),
        .aresetn         (aresetn),
        .pix0_valid      (pix_valid[0]),
        .pix0_line_start (pix_line_start[0]),
        .pix0_data       (pix_data),
        .pix1_valid      (pix_valid[1]),
        .pix1_line_start (pix_line_start[1]),
        .pix1_data       (pix_data + 12'd1),
        .pix2_valid      (pix_valid[2]),
        .pix2_line_start (pix_line_start[2]),
        .pix2_data       (pix_data + 12'd2),
        .pix3_valid      (pix_valid[3]),
        .pix3_line_start (pix_line_start[3]),
        .pix3_data       (pix_data + 12'd3),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_ready       (rec_ready),
        .axi_awaddr      (axi_awaddr),
        .axi_awprot      (3'd0),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_araddr      (axi_araddr),
        .axi_arprot      (3'd0),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (20'd0),
        .scan_out        (scan_out)
    );

    // Output groups
    wire [9:0] control = {rec_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp};
    wire [40:0] axi_outputs = {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid};
    wire [2:0] ready_outputs = {axi_awready, axi_wready, axi_arready};

    integer cycle = 0;
    integer checked_cycles = 0;
    integer failures = 0;
    integer reset_failures = 0;
    integer unknown_failures = 0;
    integer phase = PHASE_POWER_UP;
    integer records = 0;
    integer core_reset_edges = 0;
    integer axi_reset_edges = 0;

    // Count a failure and print the first few of its kind
    task fail(inout integer kind_count, input string text);
        begin
            failures = failures + 1;
            kind_count = kind_count + 1;
            if (kind_count <= MESSAGE_LIMIT)
                $display("ERROR cycle %0d: %0s", cycle, text);
        end
    endtask

    // Run clk, and aclk rising with clk on even edges
    always begin
        #(PERIOD_NS / 2.0);
        clk = 1'b1;
        aclk = ~aclk;
        #(PERIOD_NS / 2.0);
        clk = 1'b0;
    end

    // Count each domain's clock edges in reset
    always @(posedge clk)
        core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

    always @(posedge aclk)
        axi_reset_edges <= aresetn ? 0 : axi_reset_edges + 1;

    // Check the outputs in the middle of each cycle
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (!rst_n && phase == PHASE_RESET && core_reset_edges >= RESET_SETTLE_EDGES) begin
            if (rec_valid !== 1'b0)
                fail(reset_failures, $sformatf("rec_valid is %b in core reset", rec_valid));
            if (rec_data !== 96'd0)
                fail(reset_failures, $sformatf("rec_data is %h in core reset", rec_data));
            if (ready_outputs !== 3'd0)
                fail(reset_failures, $sformatf("axi_awready, axi_wready and axi_arready are %b in core reset", ready_outputs));
        end
        if (!aresetn && phase == PHASE_RESET && axi_reset_edges >= RESET_SETTLE_EDGES) begin
            if (axi_outputs !== 41'd0)
                fail(reset_failures, $sformatf("AXI outputs %b %b %b %b %b %h %b %b in AXI reset (awready wready bresp bvalid arready rdata rresp rvalid)",
                                               axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid));
        end
        if (phase == PHASE_RUN) begin
            checked_cycles = checked_cycles + 1;
            if (^control === 1'bx)
                fail(unknown_failures, $sformatf("control outputs %b %b %b %b %b %b %b %b (rec_valid awready wready bvalid bresp arready rvalid rresp)",
                                                 rec_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp));
            if (^scan_out === 1'bx)
                fail(unknown_failures, $sformatf("scan_out is %b in functional mode", scan_out));
            if (^rec_data === 1'bx)
                fail(unknown_failures, $sformatf("rec_data is %h", rec_data));
            if (^axi_rdata === 1'bx)
                fail(unknown_failures, $sformatf("axi_rdata is %h", axi_rdata));
            if (rec_valid === 1'b1)
                records = records + 1;
        end
    end

    // Read one register and wait for its response
    task axi_read(input [11:0] address);
        integer wait_cycles;
        begin
            @(negedge aclk);
            axi_araddr = address;
            axi_arvalid = 1'b1;
            wait_cycles = 0;
            @(posedge aclk);
            while (axi_arready !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge aclk);
            end
            @(negedge aclk);
            axi_arvalid = 1'b0;
            while (axi_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(negedge aclk);
            end
            if (wait_cycles >= AXI_TIMEOUT)
                fail(unknown_failures, "an AXI read got no response");
            else
                $display("cycle %0d: read %h gives %h, response %b", cycle, address, axi_rdata, axi_rresp);
            @(negedge aclk);
        end
    endtask

    // Write one register and wait for its response
    task axi_write(input [11:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(negedge aclk);
            axi_awaddr = address;
            axi_wdata = data;
            axi_wstrb = 4'hF;
            axi_awvalid = 1'b1;
            axi_wvalid = 1'b1;
            wait_cycles = 0;
            @(posedge aclk);
            while (axi_awready !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge aclk);
            end
            @(negedge aclk);
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            while (axi_bvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(negedge aclk);
            end
            if (wait_cycles >= AXI_TIMEOUT)
                fail(unknown_failures, "an AXI write got no response");
            else
                $display("cycle %0d: write %h with %h, response %b", cycle, address, data, axi_bresp);
            @(negedge aclk);
        end
    endtask

    // Send one line on all four taps
    task send_line;
        integer column;
        begin
            for (column = 0; column < LINE_PIXELS; column = column + 1) begin
                @(posedge clk);
                #(PERIOD_NS / 4.0);
                pix_valid = 4'hF;
                pix_line_start = column == 0 ? 4'hF : 4'h0;
                pix_data = column * 7;
            end
            @(posedge clk);
            #(PERIOD_NS / 4.0);
            pix_valid = 4'h0;
            pix_line_start = 4'h0;
            pix_data = 12'd0;
        end
    endtask

    initial begin
        $display("four-state check of rex_top, clk %0.2f ns, aclk %0.2f ns", PERIOD_NS, 2.0 * PERIOD_NS);
        $display("in core reset from the %0dth clk edge: rec_valid and rec_data 0, axi_awready, axi_wready and axi_arready 0", RESET_SETTLE_EDGES);
        $display("in AXI reset from the %0dth aclk edge: every AXI output 0", RESET_SETTLE_EDGES);
        $display("after the release, every cycle: no X or Z on rec_valid, rec_data, axi_awready, axi_wready, axi_bvalid, axi_bresp,");
        $display("    axi_arready, axi_rvalid, axi_rresp, axi_rdata and scan_out");

        // Hold both resets high, then assert them together
        repeat (4) @(posedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b0;
        aresetn = 1'b0;
        phase = PHASE_RESET;
        repeat (RESET_CYCLES) @(posedge clk);
        $display("cycle %0d: both resets held for %0d cycles, %0d faults", cycle, RESET_CYCLES, reset_failures);

        // Release them away from any edge
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
        aresetn = 1'b1;
        phase = PHASE_RUN;
        $display("cycle %0d: resets released, checking every cycle", cycle);

        // Idle, then register traffic and one line on every tap
        repeat (IDLE_CYCLES) @(posedge clk);
        $display("cycle %0d: %0d idle cycles, %0d faults", cycle, IDLE_CYCLES, failures);
        axi_read(ADDRESS_ID);
        axi_read(ADDRESS_STATUS);
        axi_write(ADDRESS_LEVELS, 32'h0010_0FF0);
        axi_read(ADDRESS_LEVELS);
        send_line;
        $display("cycle %0d: one line sent on every tap, %0d faults", cycle, failures);
        repeat (IDLE_CYCLES) @(posedge clk);

        $display("%0d cycles checked after the release, %0d with rec_valid high", checked_cycles, records);
        if (failures == 0)
            $display("FOUR STATE PASS");
        else
            $display("FOUR STATE FAIL: %0d faults in reset, %0d after the release", reset_failures, unknown_failures);
        $finish;
    end

endmodule
