// Six-row line buffer

module rex_linebuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pixel_valid,
    input  wire        pixel_start,
    input  wire [11:0] pixel_data,
    input  wire [1:0]  tap,
    input  wire [11:0] saturation,
    input  wire [11:0] dark,
    input  wire [10:0] window_first,
    input  wire [10:0] window_last,
    output reg         sweep_first_next,
    output reg         sweep_parity_next,
    output reg         line_done_next,
    output reg         line_done_accepted_next,
    output reg         sweep_valid,
    output reg         sweep_first,
    output reg  [8:0]  sweep_column,
    output reg         sweep_parity,
    output reg  [11:0] sweep_pixel,
    output reg  [95:0] sweep_rows,
    output reg         line_done,
    output reg         line_done_accepted,
    output reg  [9:0]  line_done_length,
    output reg         line_error
);

    integer s;
    integer t;
    integer r;
    integer u;
    integer v;

    // Line state
    reg        line_open;
    reg        line_full;
    reg        overlong_seen;
    reg        full_pending;
    reg [9:0]  column_next;
    reg        line_parity;
    reg [2:0]  slot;
    reg [5:0]  slot_valid;
    reg [59:0] slot_length;

    // Pixel arrival
    wire start = pixel_valid && pixel_start;
    wire take = start || (pixel_valid && line_open);
    wire extra = pixel_valid && !pixel_start && line_full && !overlong_seen;
    wire [8:0] column = start ? 9'd0 : column_next[8:0];

    // Line end
    wire done = (start && line_open) || full_pending;
    wire [9:0] done_length = full_pending ? 10'd512 : column_next;
    wire done_accepted = full_pending || (column_next[9:1] != 9'd0);
    wire advance = done && done_accepted;
    wire [2:0] slot_after = !advance ? slot : (slot == 3'd5) ? 3'd0 : slot + 3'd1;
    wire parity_after = line_parity ^ advance;

    // Window of the line, taken at its start pixel
    reg  [10:0] line_window_first;
    reg  [10:0] line_window_last;
    wire [10:0] pixel_window_first = start ? window_first : line_window_first;
    wire [10:0] pixel_window_last = start ? window_last : line_window_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_window_first <= 11'd0;
            line_window_last <= 11'd0;
        end else if (start) begin
            line_window_first <= window_first;
            line_window_last <= window_last;
        end
    end

    // Write-stage flags
    wire [10:0] global_column = {tap, column};
    wire saturated = pixel_data >= saturation;
    wire dark_pixel = pixel_data <= dark;
    wire outside = (global_column < pixel_window_first) || (global_column > pixel_window_last);
    wire [15:0] pixel_word = {1'b0, outside, dark_pixel, saturated, pixel_data};

    // Slots that hold column_next
    reg [5:0] readable;
    always @(*) begin
        for (s = 0; s < 6; s = s + 1)
            readable[s] = slot_valid[s] && (column_next < slot_length[10*s +: 10]);
    end

    // Read all three SRAMs where a written row holds the column
    // Column 0 lives in flip-flops, so a line start reads nothing.
    wire       read_column = pixel_valid && !pixel_start && line_open;
    wire [2:0] read_enable;
    assign read_enable[0] = read_column && (readable[0] || readable[1]);
    assign read_enable[1] = read_column && (readable[2] || readable[3]);
    assign read_enable[2] = read_column && (readable[4] || readable[5]);

    // Track the line
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_open <= 1'b0;
            line_full <= 1'b0;
            overlong_seen <= 1'b0;
            full_pending <= 1'b0;
            column_next <= 10'd0;
            line_parity <= 1'b0;
            slot <= 3'd0;
            slot_valid <= 6'd0;
            slot_length <= 60'd0;
        end else begin
            full_pending <= take && !start && (column_next == 10'd511);
            if (start) begin
                line_open <= 1'b1;
                line_full <= 1'b0;
                overlong_seen <= 1'b0;
                column_next <= 10'd1;
            end else if (take) begin
                column_next <= column_next + 10'd1;
                if (column_next == 10'd511) begin
                    line_open <= 1'b0;
                    line_full <= 1'b1;
                end
            end else if (extra) begin
                overlong_seen <= 1'b1;
            end
            if (done) begin
                line_parity <= parity_after;
                slot <= slot_after;
            end
            for (u = 0; u < 6; u = u + 1) begin
                if (advance && slot == u[2:0]) begin
                    slot_valid[u] <= 1'b1;
                    slot_length[10*u +: 10] <= done_length;
                end
            end
        end
    end

    // Write stage
    reg        b_valid;
    reg        b_first;
    reg [8:0]  b_column;
    reg        b_parity;
    reg [2:0]  b_slot;
    reg [15:0] b_pixel;
    reg [5:0]  b_beyond;
    reg        b_done;
    reg        b_done_accepted;
    reg [9:0]  b_done_length;
    reg [2:0]  b_write;
    reg [1:0]  b_write_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            b_first <= 1'b0;
            b_column <= 9'd0;
            b_parity <= 1'b0;
            b_slot <= 3'd0;
            b_pixel <= 16'd0;
            b_beyond <= 6'd0;
            b_done <= 1'b0;
            b_done_accepted <= 1'b0;
            b_done_length <= 10'd0;
            b_write <= 3'd0;
            b_write_mask <= 2'd0;
            line_error <= 1'b0;
        end else begin
            b_valid <= take;
            b_first <= start;
            b_column <= column;
            b_parity <= parity_after;
            b_slot <= slot_after;
            b_pixel <= pixel_word;
            b_beyond <= ~readable;
            b_done <= done;
            b_done_accepted <= done_accepted;
            b_done_length <= done_length;
            b_write[0] <= read_column && (slot[2:1] == 2'd0);
            b_write[1] <= read_column && (slot[2:1] == 2'd1);
            b_write[2] <= read_column && (slot[2:1] == 2'd2);
            b_write_mask <= slot[0] ? 2'b10 : 2'b01;
            line_error <= (done && !done_accepted) || extra;
        end
    end

    // Column 0 of every slot
    // Pixel 0 is held until pixel 1 arrives, so a one-pixel line leaves no trace.
    reg [15:0] first_pixel;
    reg [95:0] column_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pixel <= 16'd0;
            column_zero <= 96'd0;
        end else begin
            if (b_valid && b_first)
                first_pixel <= b_pixel;
            for (v = 0; v < 6; v = v + 1) begin
                if (b_valid && (b_column == 9'd1) && b_slot == v[2:0])
                    column_zero[16*v +: 16] <= first_pixel;
            end
        end
    end

    // Line buffer SRAMs
    wire [95:0] read_data;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_sram
            rex_sram_2p512x32 u_sram (
                .clk     (clk),
                .wr_en   (b_write[k]),
                .wr_addr (b_column),
                .wr_data ({b_pixel, b_pixel}),
                .wr_mask (b_write_mask),
                .rd_en   (read_enable[k]),
                .rd_addr (column_next[8:0]),
                .rd_data (read_data[32*k +: 32])
            );
        end
    endgenerate

    // Read stage
    reg        c_valid;
    reg        c_first;
    reg        c_column_zero;
    reg [8:0]  c_column;
    reg [2:0]  c_slot;
    reg [11:0] c_pixel;
    reg [5:0]  c_beyond;
    reg [9:0]  c_done_length;

    // A line start sees the slot state of the line that ended with it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            c_first <= 1'b0;
            c_column_zero <= 1'b0;
            c_column <= 9'd0;
            sweep_parity_next <= 1'b0;
            c_slot <= 3'd0;
            c_pixel <= 12'd0;
            c_beyond <= 6'd0;
            line_done_next <= 1'b0;
            line_done_accepted_next <= 1'b0;
            c_done_length <= 10'd0;
            sweep_first_next <= 1'b0;
        end else begin
            c_valid <= b_valid;
            c_first <= b_first;
            c_column_zero <= b_column == 9'd0;
            c_column <= b_column;
            sweep_parity_next <= b_parity;
            c_slot <= b_slot;
            c_pixel <= b_pixel[11:0];
            c_beyond <= b_first ? ~slot_valid : b_beyond;
            line_done_next <= b_done;
            line_done_accepted_next <= b_done_accepted;
            c_done_length <= b_done_length;
            sweep_first_next <= b_valid && b_first;
        end
    end

    // Slot words after the filled rule
    reg [95:0] slot_words;
    always @(*) begin
        for (t = 0; t < 6; t = t + 1) begin
            if (c_beyond[t])
                slot_words[16*t +: 16] = 16'h8000;
            else if (c_column_zero)
                slot_words[16*t +: 16] = column_zero[16*t +: 16];
            else
                slot_words[16*t +: 16] = read_data[16*t +: 16];
        end
    end

    // Rotate slots into rows n-1 to n-6
    reg [95:0] rows;
    reg [2:0]  source;
    always @(*) begin
        for (r = 1; r <= 6; r = r + 1) begin
            if (c_slot >= r[2:0])
                source = c_slot - r[2:0];
            else
                source = c_slot + 3'd6 - r[2:0];
            rows[16*(r-1) +: 16] = slot_words[16*source +: 16];
        end
    end

    // Sweep outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_valid <= 1'b0;
            sweep_first <= 1'b0;
            sweep_column <= 9'd0;
            sweep_parity <= 1'b0;
            sweep_pixel <= 12'd0;
            sweep_rows <= 96'd0;
            line_done <= 1'b0;
            line_done_accepted <= 1'b0;
            line_done_length <= 10'd0;
        end else begin
            sweep_valid <= c_valid;
            sweep_first <= c_valid && c_first;
            sweep_column <= c_column;
            sweep_parity <= sweep_parity_next;
            sweep_pixel <= c_pixel;
            sweep_rows <= rows;
            line_done <= line_done_next;
            line_done_accepted <= line_done_accepted_next;
            line_done_length <= c_done_length;
        end
    end

endmodule
