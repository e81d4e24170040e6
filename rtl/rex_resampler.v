// Cluster resampler and seam columns

module rex_resampler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  cfg_tap,
    input  wire        sweep_valid,
    input  wire        sweep_first,
    input  wire [8:0]  sweep_column,
    input  wire        sweep_parity,
    input  wire [63:0] sweep_rows,
    input  wire        line_done,
    input  wire        line_done_accepted,
    input  wire [9:0]  line_done_length,
    input  wire        row_start,
    input  wire [2:0]  row_depth,
    input  wire [7:0]  row_fy,
    input  wire [11:0] row_index,
    input  wire        cluster_valid,
    output wire        cluster_ready,
    input  wire [8:0]  cluster_index,
    input  wire [12:0] cluster_x0,
    input  wire [3:0]  cluster_phase,
    output reg         cluster_skip,
    input  wire        seam_in_valid,
    input  wire [15:0] seam_in_data,
    output reg         seam_out_valid,
    output reg  [15:0] seam_out_data,
    output reg         record_valid,
    output reg  [41:0] record_data
);

    integer m;
    integer word_index;
    integer slot_index;
    integer entry_index;

    // Kernel taps in 1/128 by phase and position
    function automatic [8:0] kernel;
        input [3:0] phase;
        input [1:0] position;
        begin
            case ({phase, position})
                6'h00: kernel = -9'sd2;
                6'h01: kernel = 9'sd128;
                6'h02: kernel = 9'sd2;
                6'h03: kernel = 9'sd0;
                6'h04: kernel = -9'sd5;
                6'h05: kernel = 9'sd125;
                6'h06: kernel = 9'sd8;
                6'h07: kernel = -9'sd1;
                6'h08: kernel = -9'sd7;
                6'h09: kernel = 9'sd121;
                6'h0a: kernel = 9'sd16;
                6'h0b: kernel = -9'sd1;
                6'h0c: kernel = -9'sd9;
                6'h0d: kernel = 9'sd115;
                6'h0e: kernel = 9'sd24;
                6'h0f: kernel = -9'sd2;
                6'h10: kernel = -9'sd9;
                6'h11: kernel = 9'sd107;
                6'h12: kernel = 9'sd34;
                6'h13: kernel = -9'sd4;
                6'h14: kernel = -9'sd9;
                6'h15: kernel = 9'sd98;
                6'h16: kernel = 9'sd44;
                6'h17: kernel = -9'sd5;
                6'h18: kernel = -9'sd9;
                6'h19: kernel = 9'sd88;
                6'h1a: kernel = 9'sd55;
                6'h1b: kernel = -9'sd6;
                6'h1c: kernel = -9'sd8;
                6'h1d: kernel = 9'sd77;
                6'h1e: kernel = 9'sd66;
                6'h1f: kernel = -9'sd7;
                6'h20: kernel = -9'sd7;
                6'h21: kernel = 9'sd66;
                6'h22: kernel = 9'sd77;
                6'h23: kernel = -9'sd8;
                6'h24: kernel = -9'sd6;
                6'h25: kernel = 9'sd55;
                6'h26: kernel = 9'sd88;
                6'h27: kernel = -9'sd9;
                6'h28: kernel = -9'sd5;
                6'h29: kernel = 9'sd44;
                6'h2a: kernel = 9'sd98;
                6'h2b: kernel = -9'sd9;
                6'h2c: kernel = -9'sd4;
                6'h2d: kernel = 9'sd34;
                6'h2e: kernel = 9'sd107;
                6'h2f: kernel = -9'sd9;
                6'h30: kernel = -9'sd2;
                6'h31: kernel = 9'sd24;
                6'h32: kernel = 9'sd115;
                6'h33: kernel = -9'sd9;
                6'h34: kernel = -9'sd1;
                6'h35: kernel = 9'sd16;
                6'h36: kernel = 9'sd121;
                6'h37: kernel = -9'sd7;
                6'h38: kernel = -9'sd1;
                6'h39: kernel = 9'sd8;
                6'h3a: kernel = 9'sd125;
                6'h3b: kernel = -9'sd5;
                6'h3c: kernel = 9'sd0;
                6'h3d: kernel = 9'sd2;
                6'h3e: kernel = 9'sd128;
                default: kernel = -9'sd2;
            endcase
        end
    endfunction

    // Clocks of the sweep delay and the cluster datapath
    wire clk_sweep;
    wire clk_cluster;
    wire enable_sweep;
    wire enable_cluster;

    rex_clock_gate u_gate_sweep (
        .clk         (clk),
        .enable      (enable_sweep),
        .test_enable (scan_en),
        .gclk        (clk_sweep)
    );

    rex_clock_gate u_gate_cluster (
        .clk         (clk),
        .enable      (enable_cluster),
        .test_enable (scan_en),
        .gclk        (clk_cluster)
    );

    // Sweep delay
    // Rows n-3 to n-6 wait three cycles, so the row decision can pick the pair before column 0 is captured.
    reg        s1_valid;
    reg        s1_first;
    reg        s1_parity;
    reg [8:0]  s1_column;
    reg        s1_done;
    reg        s1_accepted;
    reg [9:0]  s1_length;
    reg [63:0] s1_rows;
    reg        s2_valid;
    reg        s2_first;
    reg        s2_parity;
    reg [8:0]  s2_column;
    reg        s2_done;
    reg        s2_accepted;
    reg [9:0]  s2_length;
    reg [63:0] s2_rows;
    reg        s3_valid;
    reg        s3_first;
    reg        s3_parity;
    reg [8:0]  s3_column;
    reg        s3_done;
    reg        s3_accepted;
    reg [9:0]  s3_length;
    reg [31:0] s3_pair;

    assign enable_sweep = sweep_valid || s1_valid || s2_valid || s3_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s1_parity <= 1'b0;
            s1_column <= 9'd0;
            s1_done <= 1'b0;
            s1_accepted <= 1'b0;
            s1_length <= 10'd0;
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_parity <= 1'b0;
            s2_column <= 9'd0;
            s2_done <= 1'b0;
            s2_accepted <= 1'b0;
            s2_length <= 10'd0;
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_parity <= 1'b0;
            s3_column <= 9'd0;
            s3_done <= 1'b0;
            s3_accepted <= 1'b0;
            s3_length <= 10'd0;
        end else begin
            s1_valid <= sweep_valid;
            s1_first <= sweep_valid && sweep_first;
            s1_parity <= sweep_parity;
            s1_column <= sweep_column;
            s1_done <= line_done;
            s1_accepted <= line_done_accepted;
            s1_length <= line_done_length;
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s2_parity <= s1_parity;
            s2_column <= s1_column;
            s2_done <= s1_done;
            s2_accepted <= s1_accepted;
            s2_length <= s1_length;
            s3_valid <= s2_valid;
            s3_first <= s2_first;
            s3_parity <= s2_parity;
            s3_column <= s2_column;
            s3_done <= s2_done;
            s3_accepted <= s2_accepted;
            s3_length <= s2_length;
        end
    end

    // Pick the row pair, upper row in bits 31:16
    wire [31:0] pair_select = (row_depth == 3'd6) ? s2_rows[63:32] : (row_depth == 3'd5) ? s2_rows[47:16] : s2_rows[31:0];

    always @(posedge clk_sweep or negedge rst_n) begin
        if (!rst_n) begin
            s1_rows <= 64'd0;
            s2_rows <= 64'd0;
            s3_pair <= 32'd0;
        end else begin
            s1_rows <= sweep_rows;
            s2_rows <= s1_rows;
            s3_pair <= pair_select;
        end
    end

    // Line at the capture stage
    reg       line_parity;
    reg [8:0] line_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_parity <= 1'b0;
            line_last <= 9'd0;
        end else if (s3_valid) begin
            line_last <= s3_column;
            if (s3_first)
                line_parity <= s3_parity;
        end
    end

    // Extraction line state
    reg       extract_pending;
    reg       extract_current;
    reg       extract_armed;
    reg       extract_any;
    reg [8:0] extract_last;
    reg       extract_ended;
    reg [9:0] extract_length;
    reg       extract_accepted;
    reg       extract_parity;

    wire arm_first = s3_valid && s3_first && (extract_pending || (row_start && !s2_first));
    wire arm_late = row_start && !s2_first && !(s3_valid && s3_first);
    wire arm_pending = row_start && s2_first;
    wire extract_end = s3_done && extract_current;
    wire extract_drop = extract_end && !s3_accepted;
    wire extract_column = s3_valid && (s3_first ? arm_first : (extract_current || arm_late));
    wire column_beyond_first = s3_valid && (s3_column != 9'd0);
    wire extract_confirmed = extract_accepted || (extract_column && column_beyond_first);
    wire accepted_now = arm_first ? 1'b0 : arm_late ? ((line_last != 9'd0) || column_beyond_first) : extract_confirmed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            extract_pending <= 1'b0;
            extract_current <= 1'b0;
            extract_armed <= 1'b0;
            extract_any <= 1'b0;
            extract_last <= 9'd0;
            extract_ended <= 1'b0;
            extract_length <= 10'd0;
            extract_accepted <= 1'b0;
            extract_parity <= 1'b0;
        end else begin
            // End of the extraction line
            if (extract_end) begin
                extract_current <= 1'b0;
                extract_ended <= 1'b1;
                extract_length <= s3_length;
                extract_accepted <= s3_accepted;
                if (!s3_accepted)
                    extract_armed <= 1'b0;
            end

            // Columns of the extraction line
            if (extract_column) begin
                extract_any <= 1'b1;
                extract_last <= s3_column;
                if (s3_column != 9'd0)
                    extract_accepted <= 1'b1;
            end

            // Arm at column 0 of the line, or at once for a late row
            if (arm_pending) begin
                extract_pending <= 1'b1;
                extract_armed <= 1'b0;
                extract_current <= 1'b0;
                extract_any <= 1'b0;
                extract_ended <= 1'b0;
            end else if (arm_first || arm_late) begin
                extract_pending <= 1'b0;
                extract_armed <= 1'b1;
                extract_current <= 1'b1;
                extract_ended <= 1'b0;
                extract_accepted <= 1'b0;
                extract_parity <= arm_first ? s3_parity : line_parity;
                if (arm_late) begin
                    extract_any <= 1'b1;
                    extract_last <= s3_valid ? s3_column : line_last;
                    extract_accepted <= accepted_now;
                end
            end else if (s3_valid && s3_first) begin
                extract_current <= 1'b0;
            end
        end
    end

    // Seam words of the right neighbour, one burst for each line parity
    reg        seam_in_valid_r;
    reg [15:0] seam_in_data_r;
    reg [4:0]  receive_word;
    reg        receive_parity;
    reg [1:0]  seam_fresh;

    wire receive_data = seam_in_valid_r && (receive_word != 5'd0);
    wire receive_last = receive_data && (receive_word == 5'd20);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seam_in_valid_r <= 1'b0;
            seam_in_data_r <= 16'd0;
            receive_word <= 5'd0;
            receive_parity <= 1'b0;
            seam_fresh <= 2'b00;
        end else begin
            seam_in_valid_r <= seam_in_valid;
            seam_in_data_r <= seam_in_data;
            if (!seam_in_valid_r) begin
                receive_word <= 5'd0;
            end else if (receive_word == 5'd0) begin
                receive_word <= 5'd1;
                receive_parity <= seam_in_data_r[0];
            end else if (receive_word != 5'd20) begin
                receive_word <= receive_word + 5'd1;
            end else begin
                receive_word <= 5'd0;
            end

            // A burst counts only if it ends after this tap's line start of the same parity.
            if (sweep_valid && sweep_first)
                seam_fresh[sweep_parity] <= 1'b0;
            if (receive_last)
                seam_fresh[receive_parity] <= 1'b1;
        end
    end

    // Received words, each on its own gated clock
    // Until a burst arrives, a neighbour column reads as filled.
    wire [5:0]   receive_index = (receive_parity ? 6'd20 : 6'd0) + {1'b0, receive_word} - 6'd1;
    wire [39:0]  receive_select = 40'd1 << receive_index;
    wire [639:0] seam_words;

    genvar g;
    generate
        for (g = 0; g < 40; g = g + 1) begin : g_seam
            wire       gclk;
            reg [15:0] word;

            rex_clock_gate u_gate (
                .clk         (clk),
                .enable      (receive_data && receive_select[g]),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n)
                    word <= 16'h8000;
                else
                    word <= seam_in_data_r;
            end

            assign seam_words[16*g +: 16] = word;
        end
    endgenerate

    // Copy the row pair of the extraction line once its burst is in
    // The copy keeps a short line's seam clusters apart from the next burst of the same parity.
    reg          seam_row_valid;
    reg  [159:0] seam_row;
    reg  [159:0] seam_pick;
    wire         seam_copy = extract_armed && !seam_row_valid && seam_fresh[extract_parity];
    wire [319:0] seam_burst = extract_parity ? seam_words[639:320] : seam_words[319:0];

    // Take rows n-4 and n-3, n-5 and n-4, or n-6 and n-5 of each column for depths 4, 5 and 6
    always @(*) begin
        for (m = 0; m < 5; m = m + 1) begin
            case (row_depth[1:0])
                2'd0: seam_pick[32*m +: 32] = seam_burst[64*m +: 32];
                2'd1: seam_pick[32*m +: 32] = seam_burst[64*m + 16 +: 32];
                default: seam_pick[32*m +: 32] = seam_burst[64*m + 32 +: 32];
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            seam_row_valid <= 1'b0;
        else if (arm_pending || arm_first || arm_late)
            seam_row_valid <= 1'b0;
        else if (seam_copy)
            seam_row_valid <= 1'b1;
    end

    always @(posedge clk_cluster or negedge rst_n) begin
        if (!rst_n)
            seam_row <= 160'd0;
        else if (seam_copy)
            seam_row <= seam_pick;
    end

    // Columns 0 to 4 of this tap for the left neighbour, two sets used in turn by line
    reg  store_set;
    wire store_column = sweep_valid && (sweep_column < 9'd5);
    wire store_next = sweep_valid && sweep_first;
    wire store_target = store_next ? !store_set : store_set;
    wire [3:0] store_index = (store_target ? 4'd5 : 4'd0) + {1'b0, sweep_column[2:0]};
    wire [9:0] store_select = 10'd1 << store_index;
    wire [639:0] send_columns;

    generate
        for (g = 0; g < 10; g = g + 1) begin : g_send
            wire       gclk;
            reg [63:0] column;

            rex_clock_gate u_gate (
                .clk         (clk),
                .enable      (store_column && store_select[g]),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n)
                    column <= 64'd0;
                else
                    column <= sweep_rows;
            end

            assign send_columns[64*g +: 64] = column;
        end
    endgenerate

    // Burst to the left neighbour
    reg       send_set;
    reg       send_parity;
    reg       send_line_parity;
    reg       send_busy;
    reg [4:0] send_word;
    reg [2:0] send_count;
    reg       send_pending;
    reg       send_pending_set;
    reg [2:0] send_pending_count;
    reg       send_pending_parity;

    wire send_trigger_column = sweep_valid && (sweep_column == 9'd4);
    wire send_trigger_short = line_done && line_done_accepted && (line_done_length < 10'd5);
    wire send_start = !send_busy && !seam_out_valid && send_pending;

    // Word of the burst: header, then rows n-3 to n-6 of columns 0 to 4
    wire [4:0]   send_index = send_word - 5'd1;
    wire [319:0] send_set_columns = send_set ? send_columns[639:320] : send_columns[319:0];
    wire         send_missing = send_word > {send_count, 2'b00};
    wire [15:0]  send_data = (send_word == 5'd0) ? {12'd0, send_count, send_parity} : send_missing ? 16'h8000 : send_set_columns[16*send_index +: 16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_set <= 1'b0;
            send_set <= 1'b0;
            send_parity <= 1'b0;
            send_line_parity <= 1'b0;
            send_busy <= 1'b0;
            send_word <= 5'd0;
            send_count <= 3'd0;
            send_pending <= 1'b0;
            send_pending_set <= 1'b0;
            send_pending_count <= 3'd0;
            send_pending_parity <= 1'b0;
            seam_out_valid <= 1'b0;
            seam_out_data <= 16'd0;
        end else begin
            seam_out_valid <= send_busy;
            seam_out_data <= send_busy ? send_data : 16'd0;

            // Each line stores into the other set
            if (store_next) begin
                store_set <= !store_set;
                send_line_parity <= sweep_parity;
            end

            // Queue a burst when column 4 is read or a shorter line ends
            if (send_trigger_column || send_trigger_short) begin
                send_pending <= 1'b1;
                send_pending_set <= store_set;
                send_pending_count <= send_trigger_column ? 3'd5 : line_done_length[2:0];
                send_pending_parity <= send_line_parity;
            end else if (send_start) begin
                send_pending <= 1'b0;
            end

            // Send header and 20 words
            if (send_start) begin
                send_busy <= 1'b1;
                send_word <= 5'd0;
                send_set <= send_pending_set;
                send_count <= send_pending_count;
                send_parity <= send_pending_parity;
            end else if (send_busy) begin
                if (send_word == 5'd20)
                    send_busy <= 1'b0;
                send_word <= send_word + 5'd1;
            end
        end
    end

    // Cluster being captured
    reg        capture_valid;
    reg [8:0]  capture_index;
    reg [3:0]  capture_phase;
    reg        capture_edge;
    reg [39:0] capture_column;
    reg [3:0]  capture_have;
    reg [127:0] capture_data;

    // Cluster being computed
    reg        compute_valid;
    reg [1:0]  compute_step;
    reg [8:0]  compute_index;
    reg [3:0]  compute_phase;
    reg        compute_edge;
    reg [7:0]  compute_fy;
    reg [11:0] compute_row;
    reg [127:0] compute_data;
    reg [3:0]  compute_flags;

    reg  compute_accepted;
    wire issue = compute_valid && (compute_accepted || accepted_now);
    wire compute_flush = compute_valid && !compute_accepted && !issue && (row_start || extract_drop);
    wire compute_free = !compute_valid || compute_flush || (issue && (compute_step == 2'd3));

    // Window columns of the offered cluster, clamped to the columns this tap has
    wire [9:0] column_high = (cfg_tap == 2'd3) ? 10'd511 : 10'd516;
    reg  [39:0] offer_column;
    reg         offer_edge;
    reg  [12:0] offer_raw;
    always @(*) begin
        offer_edge = 1'b0;
        offer_column = 40'd0;
        offer_raw = 13'd0;
        for (word_index = 0; word_index < 4; word_index = word_index + 1) begin
            offer_raw = cluster_x0 - 13'd1 + word_index[12:0];
            if (offer_raw[12]) begin
                offer_column[10*word_index +: 10] = 10'd0;
                offer_edge = 1'b1;
            end else if (offer_raw > {3'd0, column_high}) begin
                offer_column[10*word_index +: 10] = column_high;
                offer_edge = 1'b1;
            end else begin
                offer_column[10*word_index +: 10] = offer_raw[9:0];
            end
        end
    end

    // Columns 0 and 511 of the extraction line stay available for windows clamped onto them
    reg        kept_first_valid;
    reg        kept_last_valid;
    reg [31:0] kept_first;
    reg [31:0] kept_last;
    wire keep_first = extract_column && (s3_column == 9'd0);
    wire keep_last = extract_column && (s3_column == 9'd511);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_first_valid <= 1'b0;
            kept_last_valid <= 1'b0;
        end else begin
            if (keep_first)
                kept_first_valid <= 1'b1;
            else if (arm_pending || arm_first || arm_late)
                kept_first_valid <= 1'b0;
            if (keep_last)
                kept_last_valid <= 1'b1;
            else if (arm_pending || arm_first || arm_late)
                kept_last_valid <= 1'b0;
        end
    end

    always @(posedge clk_sweep or negedge rst_n) begin
        if (!rst_n) begin
            kept_first <= 32'd0;
            kept_last <= 32'd0;
        end else begin
            if (keep_first)
                kept_first <= s3_pair;
            if (keep_last)
                kept_last <= s3_pair;
        end
    end

    // Slot states of the captured cluster
    reg [3:0] slot_kept;
    reg [3:0] slot_seam;
    reg [3:0] slot_take;
    reg [3:0] slot_zero;
    reg [3:0] slot_passed;
    reg [3:0] slot_ready;
    reg [9:0] slot_column;
    reg [127:0] slot_neighbour;
    always @(*) begin
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            slot_column = capture_column[10*slot_index +: 10];
            case (slot_column[2:0])
                3'd0: slot_neighbour[32*slot_index +: 32] = seam_row[31:0];
                3'd1: slot_neighbour[32*slot_index +: 32] = seam_row[63:32];
                3'd2: slot_neighbour[32*slot_index +: 32] = seam_row[95:64];
                3'd3: slot_neighbour[32*slot_index +: 32] = seam_row[127:96];
                default: slot_neighbour[32*slot_index +: 32] = seam_row[159:128];
            endcase
            slot_seam[slot_index] = slot_column[9];
            slot_take[slot_index] = !slot_seam[slot_index] && !capture_have[slot_index] && extract_column && (s3_column == slot_column[8:0]);
            slot_kept[slot_index] = !slot_seam[slot_index] && !capture_have[slot_index] && !slot_take[slot_index] && (((slot_column == 10'd0) && kept_first_valid) || ((slot_column == 10'd511) && kept_last_valid));
            slot_zero[slot_index] = !slot_seam[slot_index] && !capture_have[slot_index] && extract_ended && (slot_column >= extract_length);
            slot_passed[slot_index] = !slot_seam[slot_index] && !capture_have[slot_index] && !slot_take[slot_index] && !slot_kept[slot_index] && !slot_zero[slot_index] && extract_any && (slot_column[8:0] <= extract_last);
            slot_ready[slot_index] = slot_seam[slot_index] ? seam_row_valid : (capture_have[slot_index] || slot_take[slot_index] || slot_kept[slot_index] || slot_zero[slot_index]);
        end
    end

    // Columns that pass in the cycle in which the offered cluster enters
    reg [3:0] offer_take;
    always @(*) begin
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1)
            offer_take[slot_index] = !offer_column[10*slot_index + 9] && extract_column && (s3_column == offer_column[10*slot_index +: 9]);
    end

    wire extract_live = extract_armed || extract_pending;
    // Give up a late cluster only once its line holds two pixels, because a dropped line counts no skip.
    wire capture_late = capture_valid && extract_confirmed && (slot_passed != 4'd0);
    // A cluster can wait in the compute buffer until its line is known to hold two pixels, because a one-pixel line is dropped.
    wire capture_complete = capture_valid && !capture_late && (slot_ready == 4'hf) && (extract_armed || arm_first || arm_late);
    wire capture_leave = capture_late || (capture_complete && compute_free);
    wire capture_drop = row_start || extract_drop;
    assign cluster_ready = !capture_valid || capture_leave || capture_drop;
    wire capture_enter = cluster_valid && cluster_ready && (extract_live || row_start);
    wire compute_load = capture_complete && compute_free && !capture_drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_index <= 9'd0;
            capture_phase <= 4'd0;
            capture_edge <= 1'b0;
            capture_column <= 40'd0;
            capture_have <= 4'd0;
            cluster_skip <= 1'b0;
        end else begin
            cluster_skip <= capture_valid && extract_confirmed && (capture_late || row_start);
            if (capture_enter) begin
                capture_valid <= 1'b1;
                capture_index <= cluster_index;
                capture_phase <= cluster_phase;
                capture_edge <= offer_edge;
                capture_column <= offer_column;
                capture_have <= offer_take;
            end else if (capture_leave || capture_drop) begin
                capture_valid <= 1'b0;
                capture_have <= 4'd0;
            end else begin
                capture_have <= capture_have | slot_take;
            end
        end
    end

    // Compute sequence, one window column a cycle
    wire [31:0] issue_word = compute_data[32*compute_step +: 32];

    wire [3:0] issue_flags = issue_word[31:28] | issue_word[15:12];
    wire [12:0] issue_difference = {1'b0, issue_word[11:0]} - {1'b0, issue_word[27:16]};

    // Pipeline registers
    reg        p0_valid;
    reg        p0_first;
    reg        p0_last;
    reg [11:0] p0_upper;
    reg [12:0] p0_difference;
    reg [8:0]  p0_kernel;
    reg [7:0]  p0_fy;
    reg        p1_valid;
    reg        p1_first;
    reg        p1_last;
    reg [11:0] p1_upper;
    reg [19:0] p1_product;
    reg [8:0]  p1_kernel;
    reg        p2_valid;
    reg        p2_first;
    reg        p2_last;
    reg [19:0] p2_blend;
    reg [8:0]  p2_kernel;
    reg        p3_valid;
    reg        p3_first;
    reg        p3_last;
    reg [20:0] p3_low;
    reg [17:0] p3_high;
    reg        p4_done;
    reg [20:0] sum_low;
    reg [19:0] sum_high;
    reg        p5_valid;
    reg [20:0] p5_total;
    reg [25:0] meta_issue;
    reg [25:0] meta_sum;

    wire pipeline_busy = p0_valid || p1_valid || p2_valid || p3_valid || p4_done || p5_valid;
    assign enable_cluster = cluster_valid || capture_valid || compute_valid || pipeline_busy || seam_copy;

    // Capture data and compute buffer
    always @(posedge clk_cluster or negedge rst_n) begin
        if (!rst_n) begin
            capture_data <= 128'd0;
            compute_index <= 9'd0;
            compute_phase <= 4'd0;
            compute_edge <= 1'b0;
            compute_fy <= 8'd0;
            compute_row <= 12'd0;
            compute_data <= 128'd0;
        end else begin
            for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin
                if (capture_enter ? offer_take[entry_index] : slot_take[entry_index])
                    capture_data[32*entry_index +: 32] <= s3_pair;
            end
            if (compute_load) begin
                compute_index <= capture_index;
                compute_phase <= capture_phase;
                compute_edge <= capture_edge;
                compute_fy <= row_fy;
                compute_row <= row_index;
                for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin
                    if (slot_take[entry_index])
                        compute_data[32*entry_index +: 32] <= s3_pair;
                    else if (slot_kept[entry_index])
                        compute_data[32*entry_index +: 32] <= capture_column[10*entry_index] ? kept_last : kept_first;
                    else if (slot_zero[entry_index])
                        compute_data[32*entry_index +: 32] <= 32'h80008000;
                    else if (slot_seam[entry_index])
                        compute_data[32*entry_index +: 32] <= slot_neighbour[32*entry_index +: 32];
                    else
                        compute_data[32*entry_index +: 32] <= capture_data[32*entry_index +: 32];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compute_valid <= 1'b0;
            compute_accepted <= 1'b0;
            compute_step <= 2'd0;
        end else begin
            if (compute_load) begin
                compute_valid <= 1'b1;
                compute_accepted <= accepted_now;
                compute_step <= 2'd0;
            end else if (compute_flush) begin
                compute_valid <= 1'b0;
            end else if (issue) begin
                if (compute_step == 2'd3)
                    compute_valid <= 1'b0;
                compute_step <= compute_step + 2'd1;
                compute_accepted <= 1'b1;
            end
        end
    end

    // Blend along the scan, then weight across it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_valid <= 1'b0;
            p0_first <= 1'b0;
            p0_last <= 1'b0;
            p1_valid <= 1'b0;
            p1_first <= 1'b0;
            p1_last <= 1'b0;
            p2_valid <= 1'b0;
            p2_first <= 1'b0;
            p2_last <= 1'b0;
            p3_valid <= 1'b0;
            p3_first <= 1'b0;
            p3_last <= 1'b0;
            p4_done <= 1'b0;
            p5_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            p0_valid <= issue;
            p0_first <= issue && (compute_step == 2'd0);
            p0_last <= issue && (compute_step == 2'd3);
            p1_valid <= p0_valid;
            p1_first <= p0_first;
            p1_last <= p0_last;
            p2_valid <= p1_valid;
            p2_first <= p1_first;
            p2_last <= p1_last;
            p3_valid <= p2_valid;
            p3_first <= p2_first;
            p3_last <= p2_last;
            p4_done <= p3_valid && p3_last;
            p5_valid <= p4_done;
            record_valid <= p5_valid;
        end
    end

    // The blended value lies in 0 to 256 x 4095, so 20 bits hold it exactly.
    wire [19:0] blend_product = $signed({1'b0, p0_fy}) * $signed(p0_difference);
    wire [19:0] blend_sum = {p1_upper, 8'd0} + p1_product;

    // Split at bit 11, so that the division by 2048 only drops the fraction of the low sum.
    wire [20:0] weight_low = $signed(p2_kernel) * $signed({1'b0, p2_blend[10:0]});
    wire [17:0] weight_high = $signed(p2_kernel) * $signed({1'b0, p2_blend[19:11]});
    wire [20:0] total = {sum_high[19], sum_high} + {{11{sum_low[20]}}, sum_low[20:11]};
    wire [15:0] intensity = p5_total[20] ? 16'd0 : (p5_total[19:16] != 4'd0) ? 16'hffff : p5_total[15:0];

    always @(posedge clk_cluster or negedge rst_n) begin
        if (!rst_n) begin
            p0_upper <= 12'd0;
            p0_difference <= 13'd0;
            p0_kernel <= 9'd0;
            p0_fy <= 8'd0;
            p1_upper <= 12'd0;
            p1_product <= 20'd0;
            p1_kernel <= 9'd0;
            p2_blend <= 20'd0;
            p2_kernel <= 9'd0;
            p3_low <= 21'd0;
            p3_high <= 18'd0;
            sum_low <= 21'd0;
            sum_high <= 20'd0;
            p5_total <= 21'd0;
            compute_flags <= 4'd0;
            meta_issue <= 26'd0;
            meta_sum <= 26'd0;
            record_data <= 42'd0;
        end else begin
            // Issue one window column
            p0_upper <= issue_word[27:16];
            p0_difference <= issue_difference;
            p0_kernel <= kernel(compute_phase, compute_step);
            p0_fy <= compute_fy;
            if (issue)
                compute_flags <= (compute_step == 2'd0) ? issue_flags : compute_flags | issue_flags;
            if (issue && (compute_step == 2'd3))
                meta_issue <= {compute_edge, compute_flags | issue_flags, compute_row, compute_index};

            // Along-scan blend
            p1_upper <= p0_upper;
            p1_product <= blend_product;
            p1_kernel <= p0_kernel;
            p2_blend <= blend_sum[19:0];
            p2_kernel <= p1_kernel;

            // Cross-scan weights on both parts of the blended value
            p3_low <= weight_low;
            p3_high <= weight_high;
            if (p3_valid) begin
                sum_low <= p3_first ? p3_low : sum_low + p3_low;
                sum_high <= p3_first ? {{2{p3_high[17]}}, p3_high} : sum_high + {{2{p3_high[17]}}, p3_high};
            end
            if (p3_valid && p3_last)
                meta_sum <= meta_issue;

            // Total and clamp
            p5_total <= total;
            if (p5_valid)
                record_data <= {meta_sum, intensity};
        end
    end

endmodule
