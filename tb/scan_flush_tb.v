// Scan shift flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam CHAINS = 20;
    localparam PERIOD_NS = 40.0;
    localparam SAMPLE_DEPTH = 65536;
    localparam PROGRESS_INTERVAL = 1000;
    localparam MESSAGE_LIMIT = 3;

    // Each chain's stream is 32 zeros, a marker 1, the chain number in 5 bits and a 0,
    // then an alternating run and a 0011 run, each as long as the longest chain, then zeros.
    // A marker counts only after the 32 zeros, so that random start states cannot fake one.
    localparam MARKER_AT = 32;
    localparam PATTERN_AT = 39;
    localparam TAIL_BITS = 8;

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg [19:0] scan_in = 20'd0;
    wire [19:0] scan_out;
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

    // Shift mode: scan enable and test mode high, resets held inactive at the ports
    rex_top dut (
        .clk             (clk),
        .aclk            (aclk),
        .rst_n           (1'b1),
        .aresetn         (1'b1),
        .pix0_valid      (1'b0),
        .pix0_line_start (1'b0),
        .pix0_data       (12'd0),
        .pix1_valid      (1'b0),
        .pix1_line_start (1'b0),
        .pix1_data       (12'd0),
        .pix2_valid      (1'b0),
        .pix2_line_start (1'b0),
        .pix2_data       (12'd0),
        .pix3_valid      (1'b0),
        .pix3_line_start (1'b0),
        .pix3_data       (12'd0),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_ready       (1'b0),
        .axi_awaddr      (12'd0),
        .axi_awprot      (3'd0),
        .axi_awvalid     (1'b0),
        .axi_awready     (axi_awready),
        .axi_wdata       (32'd0),
        .axi_wstrb       (4'd0),
        .axi_wvalid      (1'b0),
        .axi_wready      (axi_wready),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (1'b0),
        .axi_araddr      (12'd0),
        .axi_arprot      (3'd0),
        .axi_arvalid     (1'b0),
        .axi_arready     (axi_arready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (1'b0),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    reg [19:0] samples [0:SAMPLE_DEPTH - 1];
    integer length [0:CHAINS - 1];
    reg [CHAINS - 1:0] marked;
    integer zeros [0:CHAINS - 1];
    integer mismatches [0:CHAINS - 1];
    integer max_length;
    integer pattern_bits;
    integer stream_bits;
    integer longest;
    integer cycle;
    integer last_cycle;
    integer found;
    integer failures;
    integer c;
    integer k;
    reg expected;

    // Bit i of chain c's stream
    function stream_bit(input integer chain, input integer i);
        begin
            if (i < MARKER_AT)
                stream_bit = 1'b0;
            else if (i == MARKER_AT)
                stream_bit = 1'b1;
            else if (i < PATTERN_AT - 1)
                stream_bit = (chain >> (PATTERN_AT - 2 - i)) & 1;
            else if (i < PATTERN_AT)
                stream_bit = 1'b0;
            else if (pattern_bits == 0 || i < PATTERN_AT + pattern_bits)
                stream_bit = ((i - PATTERN_AT) % 2) == 0;
            else if (i < PATTERN_AT + 2 * pattern_bits)
                stream_bit = ((i - PATTERN_AT - pattern_bits) % 4) >= 2;
            else
                stream_bit = 1'b0;
        end
    endfunction

    initial begin
        if (!$value$plusargs("max_length=%d", max_length)) begin
            $display("ERROR: no +max_length=N given");
            $display("SHIFT FAIL");
            $finish;
        end
        $display("shift mode, clk and aclk at %0.1f ns in phase, chains up to %0d flops", PERIOD_NS, max_length);
        marked = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            length[c] = 0;
            mismatches[c] = 0;
            zeros[c] = 0;
        end
        pattern_bits = 0;
        stream_bits = 0;
        longest = 0;
        found = 0;
        last_cycle = max_length + MARKER_AT + 1;
        cycle = 0;

        // Shift: sample scan_out and drive scan_in at each falling edge, so sample k holds what k rising edges left
        while (cycle < last_cycle && cycle < SAMPLE_DEPTH) begin
            samples[cycle] = scan_out;

            // Find each chain's marker, which gives its length
            for (c = 0; c < CHAINS; c = c + 1) begin
                if (!marked[c] && scan_out[c] === 1'b1 && zeros[c] >= MARKER_AT) begin
                    marked[c] = 1'b1;
                    length[c] = cycle - MARKER_AT;
                    found = found + 1;
                    if (length[c] > longest)
                        longest = length[c];
                    $display("cycle %0d: marker out of chain %0d, length %0d", cycle, c, length[c]);
                    $fflush;
                end
                zeros[c] = scan_out[c] === 1'b0 ? zeros[c] + 1 : 0;
            end

            // Fix the pattern runs once every marker is out, or at the limit
            // The alternating run has already been shifted up to this cycle, so it is never cut shorter.
            if (pattern_bits == 0 && (found == CHAINS || cycle == max_length + MARKER_AT)) begin
                pattern_bits = (longest > cycle - PATTERN_AT ? longest : cycle - PATTERN_AT) + TAIL_BITS;
                stream_bits = PATTERN_AT + 2 * pattern_bits + TAIL_BITS;
                last_cycle = longest + stream_bits;
                $display("cycle %0d: %0d of %0d markers out, pattern runs of %0d bits, shifting until cycle %0d",
                         cycle, found, CHAINS, pattern_bits, last_cycle);
            end

            for (c = 0; c < CHAINS; c = c + 1)
                scan_in[c] = stream_bit(c, cycle);
            if (cycle > 0 && cycle % PROGRESS_INTERVAL == 0) begin
                $display("cycle %0d", cycle);
                $fflush;
            end
            cycle = cycle + 1;

            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            aclk = 1'b1;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
            aclk = 1'b0;
        end

        // Compare each chain's output with its stream
        failures = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            if (!marked[c]) begin
                $display("ERROR chain %0d: no marker came out within %0d cycles", c, max_length + MARKER_AT);
                failures = failures + 1;
            end else if (length[c] < 1) begin
                $display("ERROR chain %0d: the marker came out with no flop on the chain", c);
                failures = failures + 1;
            end else begin
                for (k = length[c]; k < length[c] + stream_bits && k < cycle; k = k + 1) begin
                    expected = stream_bit(c, k - length[c]);
                    if (samples[k][c] !== expected) begin
                        mismatches[c] = mismatches[c] + 1;
                        if (mismatches[c] <= MESSAGE_LIMIT)
                            $display("ERROR chain %0d: stream bit %0d out at cycle %0d is %b, expected %b",
                                     c, k - length[c], k, samples[k][c], expected);
                    end
                end
                if (length[c] + stream_bits > cycle) begin
                    $display("ERROR chain %0d: the run ended before its stream was out", c);
                    mismatches[c] = mismatches[c] + 1;
                end
                if (mismatches[c] > 0)
                    failures = failures + 1;
                $display("chain %0d length %0d, %0d of %0d stream bits wrong", c, length[c], mismatches[c], stream_bits);
            end
        end

        if (failures == 0)
            $display("SHIFT PASS");
        else
            $display("SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
