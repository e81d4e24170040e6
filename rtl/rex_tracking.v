// Tracking loop

`include "rex_params.vh"

module rex_tracking #(
    parameter CORR_LAGS_X = `REX_CORR_LAGS_X
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_loop_enable,
    input  wire [25:0] cfg_curvature,
    input  wire [23:0] cfg_margin,
    input  wire [2:0]  cfg_gain_jitter,
    input  wire [2:0]  cfg_gain_yaw,
    input  wire [5:0]  cfg_mask_rows,
    input  wire        cfg_bank,
    input  wire [3:0]  corr_valid,
    input  wire [3:0]  corr_last,
    input  wire [95:0] corr_data,
    input  wire [3:0]  line_start_seen,
    input  wire [3:0]  line_end_seen,
    output reg         ofs_valid,
    output wire [63:0] ofs_x,
    output wire [63:0] ofs_y,
    output reg  [15:0] ofs_common_x,
    output reg         stream_request,
    output reg  [19:0] stream_row,
    output reg  [3:0]  stream_parity,
    output reg         stat_saturated,
    output reg  [15:0] line_count0
);

    localparam [2:0] DISTANCE_LIMIT = CORR_LAGS_X[2:0];
    localparam [2:0] LAST_COLUMN = DISTANCE_LIMIT - 3'd1;
    localparam [2:0] CENTRE_COLUMN = LAST_COLUMN >> 1;
    localparam [5:0] LAG_COUNT = {3'd0, DISTANCE_LIMIT} * 6'd5;
    localparam       HISTORY_BITS = 24 * CORR_LAGS_X;

    // Update steps; step k is high k + 1 cycles after the last sum
    localparam STEP_LOAD = 0;
    localparam STEP_MARGIN = 1;
    localparam STEP_SUM = 9;
    localparam STEP_NUMERATOR = 10;
    localparam STEP_SCALE = 11;
    localparam STEP_JITTER = 12;
    localparam STEP_SLOPE = 13;
    localparam STEP_YAW = 14;
    localparam STEP_OFFSET = 15;

    // Partial products of a value times the lag count, one 32-bit word per bit of the count
    function automatic [191:0] lag_parts;
        input [23:0] value;
        integer j;
        begin
            for (j = 0; j < 6; j = j + 1)
                lag_parts[32*j +: 32] = LAG_COUNT[j] ? {8'd0, value} << j : 32'd0;
        end
    endfunction

    // Remainder step of the mask row modulo
    function automatic [5:0] remainder_step;
        input [5:0] remainder;
        input       next_bit;
        input [5:0] divisor;
        reg   [6:0] shifted;
        begin
            shifted = {remainder, next_bit};
            if (shifted >= {1'b0, divisor})
                shifted = shifted - {1'b0, divisor};
            remainder_step = shifted[5:0];
        end
    endfunction

    // Mask row residue after one more line
    function automatic [4:0] residue_step;
        input [4:0] residue;
        input [5:0] rows;
        reg   [5:0] incremented;
        begin
            incremented = {1'b0, residue} + 6'd1;
            if (incremented >= rows)
                residue_step = 5'd0;
            else
                residue_step = incremented[4:0];
        end
    endfunction

    // First-order filter, state plus the difference shifted down by the gain
    function automatic [11:0] filter_step;
        input [11:0] state;
        input [11:0] target;
        input [2:0]  gain;
        reg   [12:0] difference;
        reg   [11:0] shifted;
        begin
            difference = {target[11], target} - {state[11], state};
            case (gain)
                3'd0: shifted = difference[11:0];
                3'd1: shifted = difference[12:1];
                3'd2: shifted = {{1{difference[12]}}, difference[12:2]};
                3'd3: shifted = {{2{difference[12]}}, difference[12:3]};
                3'd4: shifted = {{3{difference[12]}}, difference[12:4]};
                3'd5: shifted = {{4{difference[12]}}, difference[12:5]};
                3'd6: shifted = {{5{difference[12]}}, difference[12:6]};
                default: shifted = {{6{difference[12]}}, difference[12:7]};
            endcase
            filter_step = state + shifted;
        end
    endfunction

    // Signed 16-bit saturation
    function automatic [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] == value[15])
                saturate = value[15:0];
            else if (value[16])
                saturate = 16'h8000;
            else
                saturate = 16'h7fff;
        end
    endfunction

    // The inputs come straight from the top's middle station registers, which sit beside this unit.
    wire [3:0]  sum_last = corr_valid & corr_last;

    // Launch once every tap has delivered its line
    reg  [3:0]  lines_ready;
    wire [3:0]  lines_delivered = lines_ready | sum_last;
    wire        launch = &lines_delivered;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lines_ready <= 4'd0;
        else if (launch)
            lines_ready <= 4'd0;
        else
            lines_ready <= lines_delivered;
    end

    // The offsets in force for a line are those from the update two lines before, so an update
    // right after another one takes its rounding errors from the offsets before that other update.
    reg         last_updated;
    reg         use_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_updated <= 1'b0;
            use_previous <= 1'b0;
        end else if (launch) begin
            last_updated <= cfg_loop_enable;
            use_previous <= last_updated;
        end
    end

    // Update sequence
    reg  [15:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= 16'd0;
        else
            step <= {step[14:0], launch & cfg_loop_enable};
    end

    // Buses from the tap search blocks
    wire [95:0] peak_bus;
    wire [95:0] left_bus;
    wire [95:0] up_bus;
    wire [99:0] slope_x_bus;
    wire [99:0] slope_y_bus;
    wire [95:0] total_low_bus;
    wire [3:0]  total_carry_bus;
    wire [23:0] total_high_bus;
    wire [11:0] peak_row_bus;
    wire [11:0] peak_column_bus;
    wire [3:0]  sums_parity;

    // Peak search per tap
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : tap

            wire        search_clock;
            wire [23:0] sample = corr_data[24*k+23:24*k];

            rex_clock_gate u_search_gate (
                .clk         (clk),
                .enable      (corr_valid[k]),
                .test_enable (scan_en),
                .gclk        (search_clock)
            );

            reg  [2:0]              row;
            reg  [2:0]              column;
            reg  [HISTORY_BITS-1:0] history;
            reg  [23:0]             peak;
            reg  [23:0]             left;
            reg  [23:0]             up;
            reg  [24:0]             slope_x;
            reg  [24:0]             slope_y;
            reg  [2:0]              peak_row;
            reg  [2:0]              peak_column;
            reg  [2:0]              distance;
            reg  [23:0]             total_low;
            reg                     total_carry;
            reg  [5:0]              total_high;
            reg                     parity;

            // A strictly larger sum moves the peak, so the lowest index wins a tie
            wire        first = (row == 3'd0) && (column == 3'd0);
            wire        new_peak = first | (sample > peak);

            // The running total keeps the carry out of bit 23 for one cycle to shorten the adder
            wire [24:0] low_sum = {1'b0, first ? 24'd0 : total_low} + {1'b0, sample};

            // Slope to the right neighbour, or to the lower one X sums later
            wire [24:0] slope = {1'b0, sample} - {1'b0, distance == 3'd0 ? left : up};

            always @(posedge search_clock or negedge rst_n) begin
                if (!rst_n) begin
                    row <= 3'd0;
                    column <= 3'd0;
                    history <= {HISTORY_BITS{1'b0}};
                    peak <= 24'd0;
                    left <= 24'd0;
                    up <= 24'd0;
                    slope_x <= 25'd0;
                    slope_y <= 25'd0;
                    peak_row <= 3'd0;
                    peak_column <= 3'd0;
                    distance <= 3'd0;
                    total_low <= 24'd0;
                    total_carry <= 1'b0;
                    total_high <= 6'd0;
                end else begin
                    history <= {history[HISTORY_BITS-25:0], sample};
                    total_low <= low_sum[23:0];
                    total_carry <= low_sum[24];
                    total_high <= first ? 6'd0 : total_high + {5'd0, total_carry};

                    // Step the lag position
                    if (sum_last[k]) begin
                        row <= 3'd0;
                        column <= 3'd0;
                    end else if (column == LAST_COLUMN) begin
                        row <= row + 3'd1;
                        column <= 3'd0;
                    end else begin
                        column <= column + 3'd1;
                    end

                    // Keep the peak, its left and upper neighbours, and the slopes to the right and lower ones
                    if (new_peak) begin
                        peak <= sample;
                        peak_row <= row;
                        peak_column <= column;
                        left <= history[23:0];
                        up <= history[HISTORY_BITS-1:HISTORY_BITS-24];
                        distance <= 3'd0;
                    end else begin
                        if (distance == 3'd0)
                            slope_x <= slope;
                        if (distance == LAST_COLUMN)
                            slope_y <= slope;
                        if (distance != DISTANCE_LIMIT)
                            distance <= distance + 3'd1;
                    end
                end
            end

            // Parity of delivered lines
            always @(posedge search_clock or negedge rst_n) begin
                if (!rst_n)
                    parity <= 1'b0;
                else if (sum_last[k])
                    parity <= ~parity;
            end

            assign peak_bus[24*k+23:24*k] = peak;
            assign left_bus[24*k+23:24*k] = left;
            assign up_bus[24*k+23:24*k] = up;
            assign slope_x_bus[25*k+24:25*k] = slope_x;
            assign slope_y_bus[25*k+24:25*k] = slope_y;
            assign total_low_bus[24*k+23:24*k] = total_low;
            assign total_carry_bus[k] = total_carry;
            assign total_high_bus[6*k+5:6*k] = total_high;
            assign peak_row_bus[3*k+2:3*k] = peak_row;
            assign peak_column_bus[3*k+2:3*k] = peak_column;
            assign sums_parity[k] = parity;

        end
    endgenerate

    // Tap 0 line count
    wire line_count_clock;

    rex_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (sum_last[0]),
        .test_enable (scan_en),
        .gclk        (line_count_clock)
    );

    always @(posedge line_count_clock or negedge rst_n) begin
        if (!rst_n)
            line_count0 <= 16'd0;
        else
            line_count0 <= line_count0 + 16'd1;
    end

    // Bank swaps
    reg         bank_seen;
    wire        bank_swapped = cfg_bank ^ bank_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bank_seen <= 1'b0;
        else
            bank_seen <= cfg_bank;
    end

    // Ended lines and lines in progress
    // The residue counts ended lines from the first line of the geometry, so a swap restarts it
    // at 0 for a tap between lines and at rows - 1 for a tap whose line in progress keeps the old geometry.
    reg  [19:0] ended_residue;
    reg  [3:0]  ended_parity;
    reg  [3:0]  in_progress;
    wire [4:0]  last_row = cfg_mask_rows[4:0] - 5'd1;
    wire [19:0] current_residue;

    generate
        for (k = 0; k < 4; k = k + 1) begin : line_state
            assign current_residue[5*k+4:5*k] = bank_swapped ? (last_row & {5{in_progress[k]}}) : ended_residue[5*k+4:5*k];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ended_residue[5*k+4:5*k] <= 5'd0;
                    ended_parity[k] <= 1'b0;
                    in_progress[k] <= 1'b0;
                end else begin
                    if (line_end_seen[k]) begin
                        ended_residue[5*k+4:5*k] <= residue_step(current_residue[5*k+4:5*k], cfg_mask_rows);
                        ended_parity[k] <= ~ended_parity[k];
                    end else if (bank_swapped) begin
                        ended_residue[5*k+4:5*k] <= current_residue[5*k+4:5*k];
                    end
                    in_progress[k] <= line_start_seen[k] | (in_progress[k] & ~line_end_seen[k]);
                end
            end
        end
    endgenerate

    // Stream requests, one at a time: loop updates, then the enable, then the follow-up
    // A tap between lines when the loop is enabled gets no update before its next line ends,
    // so once every such tap has started that line, each tap is streamed the row after it.
    reg        enable_delayed;
    reg        enable_pending;
    reg        update_pending;
    reg  [3:0] follow_taps;
    reg  [5:0] stream_step;
    wire       enable_rise = cfg_loop_enable & ~enable_delayed;
    wire       stream_idle = ~|stream_step;
    wire       update_wanted = ofs_valid | update_pending;
    wire       enable_wanted = enable_rise | enable_pending;
    wire       follow_wanted = (|follow_taps) && ((follow_taps & ~in_progress) == 4'd0);
    wire       update_stream = update_wanted & stream_idle;
    wire       enable_stream = enable_wanted & stream_idle & ~update_wanted;
    wire       follow_stream = follow_wanted & stream_idle & ~update_wanted & ~enable_wanted;
    wire       stream_start = update_stream | enable_stream | follow_stream;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_delayed <= 1'b0;
            enable_pending <= 1'b0;
            update_pending <= 1'b0;
            follow_taps <= 4'd0;
            stream_step <= 6'd0;
            stream_request <= 1'b0;
        end else begin
            enable_delayed <= cfg_loop_enable;
            enable_pending <= enable_wanted & ~enable_stream & cfg_loop_enable;
            update_pending <= update_wanted & ~update_stream;
            if (!cfg_loop_enable || follow_stream)
                follow_taps <= 4'd0;
            else if (enable_stream)
                follow_taps <= ~in_progress;
            stream_step <= {stream_step[4:0], stream_start};
            stream_request <= stream_step[5];
        end
    end

    // Loop clock
    wire loop_clock;
    wire loop_busy = (|step) | stream_start | (|stream_step);

    rex_clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (loop_busy),
        .test_enable (scan_en),
        .gclk        (loop_clock)
    );

    // Divider loads and fit per tap
    reg  [3:0]  off_edge;
    reg  [3:0]  sign_x;
    reg  [3:0]  sign_y;
    reg  [55:0] base_x;
    reg  [55:0] base_y;
    reg  [3:0]  qualified;
    reg  [31:0] previous_error_x;
    reg  [31:0] previous_error_y;
    wire [99:0] curvature_x_bus;
    wire [99:0] curvature_y_bus;
    wire [55:0] base_x_bus;
    wire [55:0] base_y_bus;
    wire [55:0] fraction_x_bus;
    wire [55:0] fraction_y_bus;
    wire [3:0]  complement_x;
    wire [3:0]  complement_y;

    generate
        for (k = 0; k < 4; k = k + 1) begin : fit

            wire [23:0] peak = peak_bus[24*k+23:24*k];
            wire [23:0] left = left_bus[24*k+23:24*k];
            wire [23:0] up = up_bus[24*k+23:24*k];
            wire [24:0] slope_x = slope_x_bus[25*k+24:25*k];
            wire [24:0] slope_y = slope_y_bus[25*k+24:25*k];
            wire [2:0]  peak_row = peak_row_bus[3*k+2:3*k];
            wire [2:0]  peak_column = peak_column_bus[3*k+2:3*k];

            // Whole lags less the rounding error of the offsets in force, y with the opposite sign
            wire [7:0]  error_x = use_previous ? previous_error_x[8*k+7:8*k] : ofs_x[16*k+7:16*k];
            wire [7:0]  error_y = use_previous ? previous_error_y[8*k+7:8*k] : ofs_y[16*k+7:16*k];
            wire [3:0]  lag_x = {1'b0, peak_column} - {1'b0, CENTRE_COLUMN};
            wire [3:0]  lag_y = 4'd2 - {1'b0, peak_row};

            // Curvature 2 peak - left - right = 2 (peak - left) - slope, meaningful only off the edge lags
            wire [24:0] curvature_x = {peak, 1'b0} - {left, 1'b0} - slope_x;
            wire [24:0] curvature_y = {peak, 1'b0} - {up, 1'b0} - slope_y;

            // Slope magnitudes
            wire [23:0] magnitude_x = (slope_x[23:0] ^ {24{slope_x[24]}}) + {23'd0, slope_x[24]};
            wire [23:0] magnitude_y = (slope_y[23:0] ^ {24{slope_y[24]}}) + {23'd0, slope_y[24]};

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    off_edge[k] <= 1'b0;
                    sign_x[k] <= 1'b0;
                    sign_y[k] <= 1'b0;
                    base_x[14*k+13:14*k] <= 14'd0;
                    base_y[14*k+13:14*k] <= 14'd0;
                end else if (step[STEP_LOAD]) begin
                    off_edge[k] <= (peak_row >= 3'd1) && (peak_row <= 3'd3) && (peak_column >= 3'd1) && (peak_column < LAST_COLUMN);
                    sign_x[k] <= slope_x[24];
                    sign_y[k] <= slope_y[24];
                    base_x[14*k+13:14*k] <= {{2{lag_x[3]}}, lag_x, 8'd0} - {{6{error_x[7]}}, error_x};
                    base_y[14*k+13:14*k] <= {{2{lag_y[3]}}, lag_y, 8'd0} - {{6{error_y[7]}}, error_y};
                end
            end

            // Subpixel division, x and y
            wire [7:0] quotient_x;
            wire [7:0] quotient_y;

            rex_divider u_divider_x (
                .clk          (loop_clock),
                .rst_n        (rst_n),
                .load         (step[STEP_LOAD]),
                .dividend     (magnitude_x),
                .divisor      (curvature_x),
                .divisor_held (curvature_x_bus[25*k+24:25*k]),
                .quotient     (quotient_x)
            );

            rex_divider u_divider_y (
                .clk          (loop_clock),
                .rst_n        (rst_n),
                .load         (step[STEP_LOAD]),
                .dividend     (magnitude_y),
                .divisor      (curvature_y),
                .divisor_held (curvature_y_bus[25*k+24:25*k]),
                .quotient     (quotient_y)
            );

            // Residual terms: the base, the fraction one's complemented when it is subtracted, and the one that completes it
            wire [8:0] flipped_x = {1'b0, quotient_x} ^ {9{sign_x[k]}};
            wire [8:0] flipped_y = {1'b0, quotient_y} ^ {9{~sign_y[k]}};

            assign base_x_bus[14*k+13:14*k] = qualified[k] ? base_x[14*k+13:14*k] : 14'd0;
            assign base_y_bus[14*k+13:14*k] = qualified[k] ? base_y[14*k+13:14*k] : 14'd0;
            assign fraction_x_bus[14*k+13:14*k] = qualified[k] ? {{5{flipped_x[8]}}, flipped_x} : 14'd0;
            assign fraction_y_bus[14*k+13:14*k] = qualified[k] ? {{5{flipped_y[8]}}, flipped_y} : 14'd0;
            assign complement_x[k] = qualified[k] & sign_x[k];
            assign complement_y[k] = qualified[k] & ~sign_y[k];

        end
    endgenerate

    // Margin times the lag count, plus one, low half then high half
    reg  [15:0] margin_low;
    reg  [2:0]  margin_carry;
    reg  [15:0] margin_high;

    wire [191:0] margin_parts = lag_parts(cfg_margin);
    wire [18:0]  margin_low_sum = {3'd0, margin_parts[15:0]} + {3'd0, margin_parts[47:32]} + {3'd0, margin_parts[79:64]} + {3'd0, margin_parts[111:96]} + {3'd0, margin_parts[143:128]} + {3'd0, margin_parts[175:160]} + 19'd1;
    wire [15:0]  margin_high_sum = margin_parts[31:16] + margin_parts[63:48] + margin_parts[95:80] + margin_parts[127:112] + margin_parts[159:144] + margin_parts[191:176] + {13'd0, margin_carry};

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            margin_low <= 16'd0;
            margin_carry <= 3'd0;
            margin_high <= 16'd0;
        end else begin
            if (step[STEP_LOAD]) begin
                margin_low <= margin_low_sum[15:0];
                margin_carry <= margin_low_sum[18:16];
            end
            if (step[STEP_MARGIN])
                margin_high <= margin_high_sum;
        end
    end

    // Qualify one tap every two cycles while the dividers run, low halves first
    wire [1:0]  check_tap = {step[5] | step[6] | step[7] | step[8], step[3] | step[4] | step[7] | step[8]};
    wire        check_low = step[1] | step[3] | step[5] | step[7];
    wire        check_high = step[2] | step[4] | step[6] | step[8];
    wire [23:0] check_peak = peak_bus[24*check_tap +: 24];
    wire [23:0] check_total_low = total_low_bus[24*check_tap +: 24];
    wire        check_total_carry = total_carry_bus[check_tap];
    wire [5:0]  check_total_high = total_high_bus[6*check_tap +: 6];
    wire [24:0] check_curvature_x = curvature_x_bus[25*check_tap +: 25];
    wire [24:0] check_curvature_y = curvature_y_bus[25*check_tap +: 25];

    // Peak times the lag count, less the total, less the scaled margin and one, in two halves
    wire [191:0] peak_parts = lag_parts(check_peak);
    wire [31:0]  total_low_negated = ~{8'd0, check_total_low};
    wire [31:0]  total_high_negated = ~{2'd0, check_total_high, 24'd0};
    wire [31:0]  total_carry_negated = ~{7'd0, check_total_carry, 24'd0};
    wire [31:0]  margin_negated = ~{margin_high, margin_low};

    // Only the carries out of the low half and the sign of the high half are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0]  excess_low = {4'd0, peak_parts[15:0]} + {4'd0, peak_parts[47:32]} + {4'd0, peak_parts[79:64]} + {4'd0, peak_parts[111:96]} + {4'd0, peak_parts[143:128]} + {4'd0, peak_parts[175:160]} + {4'd0, total_low_negated[15:0]} + {4'd0, total_high_negated[15:0]} + {4'd0, total_carry_negated[15:0]} + {4'd0, margin_negated[15:0]} + 20'd4;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [3:0]   excess_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  excess_high = peak_parts[31:16] + peak_parts[63:48] + peak_parts[95:80] + peak_parts[127:112] + peak_parts[159:144] + peak_parts[191:176] + total_low_negated[31:16] + total_high_negated[31:16] + total_carry_negated[31:16] + margin_negated[31:16] + {12'd0, excess_carry};
    /* verilator lint_on UNUSEDSIGNAL */

    // Curvature above the threshold, low halves first
    reg         low_above_x;
    reg         low_above_y;
    wire        sharp_x = ({1'b0, check_curvature_x[24:13]} > cfg_curvature[25:13]) || (({1'b0, check_curvature_x[24:13]} == cfg_curvature[25:13]) && low_above_x);
    wire        sharp_y = ({1'b0, check_curvature_y[24:13]} > cfg_curvature[25:13]) || (({1'b0, check_curvature_y[24:13]} == cfg_curvature[25:13]) && low_above_y);

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            excess_carry <= 4'd0;
            low_above_x <= 1'b0;
            low_above_y <= 1'b0;
        end else if (check_low) begin
            excess_carry <= excess_low[19:16];
            low_above_x <= check_curvature_x[12:0] > cfg_curvature[12:0];
            low_above_y <= check_curvature_y[12:0] > cfg_curvature[12:0];
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : check
            localparam [1:0] TAP = k;
            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n)
                    qualified[k] <= 1'b0;
                else if (check_high && check_tap == TAP)
                    qualified[k] <= off_edge[k] & sharp_x & sharp_y & ~excess_high[15];
            end
        end
    endgenerate

    // Qualified set
    wire [2:0] qualified_count = {2'd0, qualified[0]} + {2'd0, qualified[1]} + {2'd0, qualified[2]} + {2'd0, qualified[3]};
    wire       any_qualified = |qualified;
    wire       all_qualified = &qualified;
    wire       three_qualified = qualified_count == 3'd3;
    wire       yaw_update = all_qualified | three_qualified;
    wire       outer_missing = three_qualified & (~qualified[0] | ~qualified[3]);
    wire       inner_missing = three_qualified & (~qualified[1] | ~qualified[2]);
    wire       low_missing = three_qualified & (~qualified[0] | ~qualified[1]);

    // Residual sums and moments over the tap positions -3, -1, 1, 3
    reg  [13:0] sum_x;
    reg  [13:0] sum_y;
    reg  [13:0] moment_x;
    reg  [13:0] moment_y;

    wire [13:0] b0x = base_x_bus[13:0];
    wire [13:0] b1x = base_x_bus[27:14];
    wire [13:0] b2x = base_x_bus[41:28];
    wire [13:0] b3x = base_x_bus[55:42];
    wire [13:0] f0x = fraction_x_bus[13:0];
    wire [13:0] f1x = fraction_x_bus[27:14];
    wire [13:0] f2x = fraction_x_bus[41:28];
    wire [13:0] f3x = fraction_x_bus[55:42];
    wire [13:0] b0y = base_y_bus[13:0];
    wire [13:0] b1y = base_y_bus[27:14];
    wire [13:0] b2y = base_y_bus[41:28];
    wire [13:0] b3y = base_y_bus[55:42];
    wire [13:0] f0y = fraction_y_bus[13:0];
    wire [13:0] f1y = fraction_y_bus[27:14];
    wire [13:0] f2y = fraction_y_bus[41:28];
    wire [13:0] f3y = fraction_y_bus[55:42];

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            sum_x <= 14'd0;
            sum_y <= 14'd0;
            moment_x <= 14'd0;
            moment_y <= 14'd0;
        end else if (step[STEP_SUM]) begin
            sum_x <= b0x + b1x + b2x + b3x + f0x + f1x + f2x + f3x + {12'd0, complement_x[0]} + {12'd0, complement_x[1]} + {12'd0, complement_x[2]} + {12'd0, complement_x[3]};
            sum_y <= b0y + b1y + b2y + b3y + f0y + f1y + f2y + f3y + {12'd0, complement_y[0]} + {12'd0, complement_y[1]} + {12'd0, complement_y[2]} + {12'd0, complement_y[3]};
            moment_x <= b2x + f2x + {13'd0, complement_x[2]} + b3x + f3x + {13'd0, complement_x[3]} + {b3x[12:0], 1'b0} + {f3x[12:0], 1'b0} + {12'd0, complement_x[3], 1'b0}
                      - b1x - f1x - {13'd0, complement_x[1]} - b0x - f0x - {13'd0, complement_x[0]} - {b0x[12:0], 1'b0} - {f0x[12:0], 1'b0} - {12'd0, complement_x[0], 1'b0};
            moment_y <= b2y + f2y + {13'd0, complement_y[2]} + b3y + f3y + {13'd0, complement_y[3]} + {b3y[12:0], 1'b0} + {f3y[12:0], 1'b0} + {12'd0, complement_y[3], 1'b0}
                      - b1y - f1y - {13'd0, complement_y[1]} - b0y - f0y - {13'd0, complement_y[0]} - {b0y[12:0], 1'b0} - {f0y[12:0], 1'b0} - {12'd0, complement_y[0], 1'b0};
        end
    end

    // Yaw numerator, count times moment minus position sum times residual sum
    function automatic [15:0] yaw_numerator;
        input [13:0] moment;
        input [13:0] sum;
        input        all_taps;
        input        outer;
        input        subtract;
        reg   [15:0] moment_wide;
        reg   [15:0] sum_wide;
        reg   [15:0] moment_first;
        reg   [15:0] moment_second;
        reg   [15:0] sum_first;
        reg   [15:0] sum_second;
        begin
            moment_wide = {{2{moment[13]}}, moment};
            sum_wide = {{2{sum[13]}}, sum};
            moment_first = all_taps ? {moment_wide[13:0], 2'b00} : moment_wide;
            moment_second = all_taps ? 16'd0 : {moment_wide[14:0], 1'b0};
            sum_first = all_taps ? 16'd0 : sum_wide;
            sum_second = outer ? {sum_wide[14:0], 1'b0} : 16'd0;
            yaw_numerator = moment_first + moment_second + (sum_first ^ {16{subtract}}) + (sum_second ^ {16{subtract}}) + {14'd0, subtract, 1'b0};
        end
    endfunction

    reg  [15:0] numerator_x;
    reg  [15:0] numerator_y;
    reg  [19:0] sum_scaled_x;
    reg  [19:0] sum_scaled_y;

    // 21845 = 85 x 257, so the mean of three takes 85 times the sum here and 257 next
    wire [19:0] sum_wide_x = {{6{sum_x[13]}}, sum_x};
    wire [19:0] sum_wide_y = {{6{sum_y[13]}}, sum_y};

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            numerator_x <= 16'd0;
            numerator_y <= 16'd0;
            sum_scaled_x <= 20'd0;
            sum_scaled_y <= 20'd0;
        end else if (step[STEP_NUMERATOR]) begin
            numerator_x <= yaw_numerator(moment_x, sum_x, all_qualified, outer_missing, low_missing);
            numerator_y <= yaw_numerator(moment_y, sum_y, all_qualified, outer_missing, low_missing);
            sum_scaled_x <= sum_wide_x + {sum_wide_x[17:0], 2'b00} + {sum_wide_x[15:0], 4'd0} + {sum_wide_x[13:0], 6'd0};
            sum_scaled_y <= sum_wide_y + {sum_wide_y[17:0], 2'b00} + {sum_wide_y[15:0], 4'd0} + {sum_wide_y[13:0], 6'd0};
        end
    end

    // Jitter: the sum over 1, 2 or 4 taps by shifts, and floor(v x 257 / 65536) = floor((v + floor(v / 256)) / 256) for three
    function automatic [11:0] jitter_mean;
        input [13:0] sum;
        input [19:0] sum_scaled;
        input [2:0]  count;
        // Bits below 2^8 only carry into the result
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [19:0] folded;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            folded = sum_scaled + {{8{sum_scaled[19]}}, sum_scaled[19:8]};
            case (count)
                3'd1: jitter_mean = sum[11:0];
                3'd2: jitter_mean = sum[12:1];
                3'd3: jitter_mean = folded[19:8];
                default: jitter_mean = sum[13:2];
            endcase
        end
    endfunction

    // Yaw scale: 819 = 3 x 273, 2731 = 10 x 273 + 1, 1170 = 18 x 65
    function automatic [19:0] yaw_scale;
        input [15:0] numerator;
        input        all_taps;
        input        outer;
        reg   [19:0] wide;
        reg   [19:0] multiple;
        begin
            wide = {{4{numerator[15]}}, numerator};
            if (all_taps)
                multiple = wide;
            else if (outer)
                multiple = {wide[16:0], 3'b000};
            else
                multiple = {wide[15:0], 4'b0000};
            yaw_scale = {wide[18:0], 1'b0} + multiple;
        end
    endfunction

    reg  [11:0] jitter_x;
    reg  [11:0] jitter_y;
    reg  [19:0] yaw_scaled_x;
    reg  [19:0] yaw_scaled_y;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            jitter_x <= 12'd0;
            jitter_y <= 12'd0;
            yaw_scaled_x <= 20'd0;
            yaw_scaled_y <= 20'd0;
        end else if (step[STEP_SCALE]) begin
            jitter_x <= jitter_mean(sum_x, sum_scaled_x, qualified_count);
            jitter_y <= jitter_mean(sum_y, sum_scaled_y, qualified_count);
            yaw_scaled_x <= yaw_scale(numerator_x, all_qualified, outer_missing);
            yaw_scaled_y <= yaw_scale(numerator_y, all_qualified, outer_missing);
        end
    end

    // Yaw product beside 256 u: 17 u plus the extra numerator, or the whole product 65 u, kept from 2^8 up
    function automatic [17:0] yaw_tail;
        input [19:0] scaled;
        input [15:0] numerator;
        input        outer;
        input        inner;
        reg   [25:0] wide;
        reg   [25:0] extra;
        reg   [25:0] shifted;
        // Bits below 2^8 only carry into the result
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [25:0] product;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            wide = {{6{scaled[19]}}, scaled};
            extra = outer ? {{10{numerator[15]}}, numerator} : 26'd0;
            shifted = inner ? {wide[19:0], 6'd0} : {wide[21:0], 4'd0};
            product = wide + shifted + extra;
            yaw_tail = product[25:8];
        end
    endfunction

    // Slope: floor((256 u + t) / 65536) = floor((u + floor(t / 256)) / 256), or floor(t / 65536) for 65
    function automatic [11:0] yaw_slope;
        input [19:0] scaled;
        input [17:0] tail;
        input        inner;
        // Bits below 2^8 only carry into the result
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [19:0] folded;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            folded = scaled + {{2{tail[17]}}, tail};
            yaw_slope = inner ? {{2{tail[17]}}, tail[17:8]} : folded[19:8];
        end
    endfunction

    // Filters, jitter and yaw in turn through one filter unit per axis
    // Residuals stay within 768, so every filter state stays within 768 and 12 bits hold it exactly.
    reg  [11:0] jitter_filter_x;
    reg  [11:0] jitter_filter_y;
    reg  [11:0] yaw_filter_x;
    reg  [11:0] yaw_filter_y;
    reg  [17:0] yaw_tail_x;
    reg  [17:0] yaw_tail_y;
    reg  [11:0] slope_x;
    reg  [11:0] slope_y;

    wire        yaw_turn = step[STEP_YAW];
    wire [2:0]  filter_gain = yaw_turn ? cfg_gain_yaw : cfg_gain_jitter;
    wire [11:0] filtered_x = filter_step(yaw_turn ? yaw_filter_x : jitter_filter_x, yaw_turn ? slope_x : jitter_x, filter_gain);
    wire [11:0] filtered_y = filter_step(yaw_turn ? yaw_filter_y : jitter_filter_y, yaw_turn ? slope_y : jitter_y, filter_gain);

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            jitter_filter_x <= 12'd0;
            jitter_filter_y <= 12'd0;
            yaw_tail_x <= 18'd0;
            yaw_tail_y <= 18'd0;
        end else if (step[STEP_JITTER]) begin
            if (any_qualified) begin
                jitter_filter_x <= filtered_x;
                jitter_filter_y <= filtered_y;
            end
            yaw_tail_x <= yaw_tail(yaw_scaled_x, numerator_x, outer_missing, inner_missing);
            yaw_tail_y <= yaw_tail(yaw_scaled_y, numerator_y, outer_missing, inner_missing);
        end
    end

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            slope_x <= 12'd0;
            slope_y <= 12'd0;
        end else if (step[STEP_SLOPE]) begin
            slope_x <= yaw_slope(yaw_scaled_x, yaw_tail_x, inner_missing);
            slope_y <= yaw_slope(yaw_scaled_y, yaw_tail_y, inner_missing);
        end
    end

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            yaw_filter_x <= 12'd0;
            yaw_filter_y <= 12'd0;
        end else if (yaw_turn && yaw_update) begin
            yaw_filter_x <= filtered_x;
            yaw_filter_y <= filtered_y;
        end
    end

    // Offsets
    wire [16:0] jitter_wide_x = {{5{jitter_filter_x[11]}}, jitter_filter_x};
    wire [16:0] jitter_wide_y = {{5{jitter_filter_y[11]}}, jitter_filter_y};
    wire [16:0] yaw_wide_x = {{5{yaw_filter_x[11]}}, yaw_filter_x};
    wire [16:0] yaw_wide_y = {{5{yaw_filter_y[11]}}, yaw_filter_y};
    wire [16:0] common_sum = {ofs_common_x[15], ofs_common_x} + jitter_wide_x;
    wire [3:0]  clipped;

    generate
        for (k = 0; k < 4; k = k + 1) begin : offset

            reg  [15:0] offset_x;
            reg  [15:0] offset_y;
            wire [16:0] target_x;
            wire [16:0] target_y;

            // Tap position -3, -1, 1 or 3 times the yaw state
            if (k == 0) begin : west
                assign target_x = {offset_x[15], offset_x} + jitter_wide_x - yaw_wide_x - {yaw_wide_x[15:0], 1'b0};
                assign target_y = {offset_y[15], offset_y} + jitter_wide_y - yaw_wide_y - {yaw_wide_y[15:0], 1'b0};
            end else if (k == 1) begin : inner_west
                assign target_x = {offset_x[15], offset_x} + jitter_wide_x - yaw_wide_x;
                assign target_y = {offset_y[15], offset_y} + jitter_wide_y - yaw_wide_y;
            end else if (k == 2) begin : inner_east
                assign target_x = {offset_x[15], offset_x} + jitter_wide_x + yaw_wide_x;
                assign target_y = {offset_y[15], offset_y} + jitter_wide_y + yaw_wide_y;
            end else begin : east
                assign target_x = {offset_x[15], offset_x} + jitter_wide_x + yaw_wide_x + {yaw_wide_x[15:0], 1'b0};
                assign target_y = {offset_y[15], offset_y} + jitter_wide_y + yaw_wide_y + {yaw_wide_y[15:0], 1'b0};
            end

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    offset_x <= 16'd0;
                    offset_y <= 16'd0;
                end else if (step[STEP_OFFSET] && any_qualified) begin
                    offset_x <= saturate(target_x);
                    offset_y <= saturate(target_y);
                end
            end

            assign clipped[k] = (target_x[16] != target_x[15]) | (target_y[16] != target_y[15]);
            assign ofs_x[16*k+15:16*k] = offset_x;
            assign ofs_y[16*k+15:16*k] = offset_y;

        end
    endgenerate

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n)
            ofs_common_x <= 16'd0;
        else if (step[STEP_OFFSET] && any_qualified)
            ofs_common_x <= saturate(common_sum);
    end

    // Rounding errors of the offsets before this update
    generate
        for (k = 0; k < 4; k = k + 1) begin : error_history
            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    previous_error_x[8*k+7:8*k] <= 8'd0;
                    previous_error_y[8*k+7:8*k] <= 8'd0;
                end else if (step[STEP_OFFSET]) begin
                    previous_error_x[8*k+7:8*k] <= ofs_x[16*k+7:16*k];
                    previous_error_y[8*k+7:8*k] <= ofs_y[16*k+7:16*k];
                end
            end
        end
    endgenerate

    // Update pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ofs_valid <= 1'b0;
            stat_saturated <= 1'b0;
        end else begin
            ofs_valid <= step[STEP_OFFSET];
            stat_saturated <= step[STEP_OFFSET] & any_qualified & ((|clipped) | (common_sum[16] != common_sum[15]));
        end
    end

    // Line for each tap's row with the y offset rounded to whole rows, and its magnitude for the modulo
    reg  [31:0] row_magnitude;
    reg  [3:0]  row_negative;
    reg  [3:0]  row_parity;

    generate
        for (k = 0; k < 4; k = k + 1) begin : row_line

            // An update streams the row two lines after the delivered one, and a short line may have ended since
            wire [4:0] base = current_residue[5*k+4:5*k];
            wire       bump = update_stream | in_progress[k];
            wire       behind = update_stream & (ended_parity[k] ^ sums_parity[k]);
            wire       base_parity = update_stream ? sums_parity[k] : ended_parity[k];
            wire [7:0] whole_rows = ofs_y[16*k+15:16*k+8];
            wire       round_up = ofs_y[16*k+7];
            wire [8:0] line_row = {4'd0, base} + {whole_rows[7], whole_rows} + {8'd0, round_up} + {8'd0, bump} - {8'd0, behind} - 9'd2;
            wire [7:0] line_row_negated = 8'd0 - line_row[7:0];

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    row_magnitude[8*k+7:8*k] <= 8'd0;
                    row_negative[k] <= 1'b0;
                    row_parity[k] <= 1'b0;
                end else if (stream_start) begin
                    row_magnitude[8*k+7:8*k] <= line_row[8] ? line_row_negated : line_row[7:0];
                    row_negative[k] <= line_row[8];
                    row_parity[k] <= base_parity ^ bump;
                end
            end

        end
    endgenerate

    // Modulo by the row count, one tap per cycle over three stages
    reg  [5:0] high_remainder;
    reg  [5:0] middle_remainder;

    wire [1:0] high_tap = {stream_step[2] | stream_step[3], stream_step[1] | stream_step[3]};
    wire [1:0] middle_tap = {stream_step[3] | stream_step[4], stream_step[2] | stream_step[4]};
    wire [1:0] low_tap = {stream_step[4] | stream_step[5], stream_step[3] | stream_step[5]};
    wire [2:0] high_bits = row_magnitude[8*high_tap+5 +: 3];
    wire [2:0] middle_bits = row_magnitude[8*middle_tap+2 +: 3];
    wire [1:0] low_bits = row_magnitude[8*low_tap +: 2];
    wire [5:0] high_part = remainder_step(remainder_step(remainder_step(6'd0, high_bits[2], cfg_mask_rows), high_bits[1], cfg_mask_rows), high_bits[0], cfg_mask_rows);
    wire [5:0] middle_part = remainder_step(remainder_step(remainder_step(high_remainder, middle_bits[2], cfg_mask_rows), middle_bits[1], cfg_mask_rows), middle_bits[0], cfg_mask_rows);
    wire [5:0] low_part = remainder_step(remainder_step(middle_remainder, low_bits[1], cfg_mask_rows), low_bits[0], cfg_mask_rows);
    wire [4:0] wrapped = (row_negative[low_tap] && low_part != 6'd0) ? cfg_mask_rows[4:0] - low_part[4:0] : low_part[4:0];

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            high_remainder <= 6'd0;
            middle_remainder <= 6'd0;
        end else begin
            high_remainder <= high_part;
            middle_remainder <= middle_part;
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : row_output
            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    stream_row[5*k+4:5*k] <= 5'd0;
                    stream_parity[k] <= 1'b0;
                end else if (stream_step[k+2]) begin
                    stream_row[5*k+4:5*k] <= wrapped;
                    stream_parity[k] <= row_parity[k];
                end
            end
        end
    endgenerate

endmodule
