// Mask banks and row streamer

module rex_mask_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        active_bank,
    input  wire        active_bank_loaded,
    input  wire [8:0]  cfg_mask_period,

    input  wire        port_enable,
    input  wire        port_write,
    input  wire [7:0]  port_address,
    input  wire [31:0] port_write_data,
    input  wire [1:0]  port_write_mask,
    output wire [31:0] port_read_data,

    input  wire        stream_request,
    input  wire [19:0] stream_row,
    input  wire [3:0]  stream_parity,
    output reg         stream_idle,

    output reg  [3:0]  mask_valid,
    output reg         mask_first,
    output reg         mask_parity,
    output reg  [31:0] mask_data
);

    wire        stream_clock;
    wire        stream_clock_enable;
    reg         clock_started;

    reg         queued;
    reg  [19:0] queued_row;
    reg  [3:0]  queued_parity;
    reg         busy;
    reg  [19:0] row;
    reg  [3:0]  parity;
    reg  [1:0]  tap;
    reg  [2:0]  word;

    reg         read_enable;
    reg  [7:0]  read_address;
    reg  [1:0]  read_tap;
    reg         read_first;
    reg         read_parity;
    reg         sampled_valid;
    reg  [1:0]  sampled_tap;
    reg         sampled_first;
    reg         sampled_parity;
    reg         returned_valid;
    reg  [1:0]  returned_tap;
    reg         returned_first;
    reg         returned_parity;

    wire [31:0] bank0_read_data;
    wire [31:0] bank1_read_data;
    wire [31:0] stream_read_data = active_bank ? bank1_read_data : bank0_read_data;

    // A row has ceil(period / 32) words. Periods of 0 and above 256 read eight, like 256.
    wire [2:0]  last_word = cfg_mask_period[8] ? 3'd7 : cfg_mask_period[7:5] - {2'd0, cfg_mask_period[4:0] == 5'd0};

    wire        start_from_queue = !busy && queued;
    wire        start_from_request = !busy && !queued && stream_request;
    wire        next_queued = (stream_request && !start_from_request) || (queued && !start_from_queue);
    wire        next_busy = start_from_queue || start_from_request || (busy && !(word == last_word && tap == 2'd3));
    wire [4:0]  tap_row = row[5*tap +: 5];

    assign port_read_data = active_bank ? bank0_read_data : bank1_read_data;

    // Streamer clock gate
    // The gate also runs until the first clock after reset, because a simulation that starts in reset gives no reset edge.
    assign stream_clock_enable = !clock_started || stream_request || queued || busy || read_enable || sampled_valid || returned_valid || (|mask_valid);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clock_started <= 1'b0;
        else
            clock_started <= 1'b1;
    end

    rex_clock_gate u_stream_clock_gate (
        .clk         (clk),
        .enable      (stream_clock_enable),
        .test_enable (scan_en),
        .gclk        (stream_clock)
    );

    // Request queue
    // A request that arrives during a stream waits here, and a later one replaces it.
    always @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 1'b0;
            queued_row <= 20'd0;
            queued_parity <= 4'd0;
        end else begin
            queued <= next_queued;
            if (stream_request && !start_from_request) begin
                queued_row <= stream_row;
                queued_parity <= stream_parity;
            end
        end
    end

    // Word sequence
    always @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            row <= 20'd0;
            parity <= 4'd0;
            tap <= 2'd0;
            word <= 3'd0;
        end else begin
            busy <= next_busy;
            if (start_from_queue) begin
                row <= queued_row;
                parity <= queued_parity;
            end else if (start_from_request) begin
                row <= stream_row;
                parity <= stream_parity;
            end
            if (busy) begin
                if (word == last_word) begin
                    word <= 3'd0;
                    tap <= tap + 2'd1;
                end else begin
                    word <= word + 3'd1;
                end
            end
        end
    end

    // Bank read pipeline
    always @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_address <= 8'd0;
            read_tap <= 2'd0;
            read_first <= 1'b0;
            read_parity <= 1'b0;
            sampled_valid <= 1'b0;
            sampled_tap <= 2'd0;
            sampled_first <= 1'b0;
            sampled_parity <= 1'b0;
            returned_valid <= 1'b0;
            returned_tap <= 2'd0;
            returned_first <= 1'b0;
            returned_parity <= 1'b0;
        end else begin
            read_enable <= busy;
            read_address <= {tap_row, word};
            read_tap <= tap;
            read_first <= word == 3'd0;
            read_parity <= parity[tap];
            sampled_valid <= read_enable;
            sampled_tap <= read_tap;
            sampled_first <= read_first;
            sampled_parity <= read_parity;
            returned_valid <= sampled_valid;
            returned_tap <= sampled_tap;
            returned_first <= sampled_first;
            returned_parity <= sampled_parity;
        end
    end

    // Word to its tap
    // Rows stream as zeros until the first swap, because the bank that is active after reset was never written.
    always @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            mask_valid <= 4'd0;
            mask_first <= 1'b0;
            mask_parity <= 1'b0;
            mask_data <= 32'd0;
        end else begin
            mask_valid <= {4{returned_valid}} & (4'd1 << returned_tap);
            if (returned_valid) begin
                mask_first <= returned_first;
                mask_parity <= returned_parity;
                mask_data <= stream_read_data & {32{active_bank_loaded}};
            end
        end
    end

    // Idle for the bank swap
    // The swap waits for the last read to leave the macro, or its word would be taken from the other bank.
    always @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n)
            stream_idle <= 1'b1;
        else
            stream_idle <= !(next_queued || next_busy || busy || read_enable);
    end

    rex_sram_1p256x32 u_bank0 (
        .clk     (clk),
        .en      (active_bank ? port_enable : read_enable),
        .wr_en   (active_bank ? port_write : 1'b0),
        .addr    (active_bank ? port_address : read_address),
        .wr_data (port_write_data),
        .wr_mask (port_write_mask),
        .rd_data (bank0_read_data)
    );

    rex_sram_1p256x32 u_bank1 (
        .clk     (clk),
        .en      (active_bank ? read_enable : port_enable),
        .wr_en   (active_bank ? 1'b0 : port_write),
        .addr    (active_bank ? read_address : port_address),
        .wr_data (port_write_data),
        .wr_mask (port_write_mask),
        .rd_data (bank1_read_data)
    );

endmodule
