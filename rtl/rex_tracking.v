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
    // The arithmetic runs as a free-running pipeline on the loop clock, and these steps only write the state.
    localparam STEP_SELECT = 3;
    localparam STEP_QUALIFY = 7;
    localparam STEP_SECOND_START = 10;
    localparam STEP_CAPTURE = 11;
    localparam STEP_SECOND_CAPTURE = 22;
    localparam STEP_JITTER = 28;
    localparam STEP_YAW_DIFFERENCE = 31;
    localparam STEP_YAW = 32;
    localparam STEP_OFFSET = 36;
    localparam STEP_COUNT = 37;

    // Lag count times a value, split at bit 3 into two partial products
    function automatic [30:0] lag_low;
        input [30:0] value;
        begin
            case (LAG_COUNT[2:0])
                3'd1: lag_low = value;
                3'd3: lag_low = {value[29:0], 1'b0} + value;
                3'd7: lag_low = {value[27:0], 3'b000} - value;
                default: lag_low = value * {28'd0, LAG_COUNT[2:0]};
            endcase
        end
    endfunction

    function automatic [30:0] lag_high;
        input [30:0] value;
        begin
            case (LAG_COUNT[5:3])
                3'd1: lag_high = {value[27:0], 3'b000};
                3'd3: lag_high = {value[26:0], 4'b0000} + {value[27:0], 3'b000};
                3'd4: lag_high = {value[25:0], 5'b00000};
                default: lag_high = value * {25'd0, LAG_COUNT[5:3], 3'b000};
            endcase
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
    // The choice is kept once for x and once for y to halve its load.
    reg         last_updated;
    reg         use_previous_x;
    reg         use_previous_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_updated <= 1'b0;
        else if (launch)
            last_updated <= cfg_loop_enable;
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            use_previous_x <= 1'b0;
        else if (launch)
            use_previous_x <= last_updated;
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            use_previous_y <= 1'b0;
        else if (launch)
            use_previous_y <= last_updated;
    end

    // Update sequence
    wire                  update_start = launch & cfg_loop_enable;
    reg  [STEP_COUNT-1:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= {STEP_COUNT{1'b0}};
        else
            step <= {step[STEP_COUNT-2:0], update_start};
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
    // That line may still be dropped: a line start with no end since the swap shows it, and the residue
    // then restarts at 0 for the line that starts.
    reg  [19:0] ended_residue;
    reg  [3:0]  ended_parity;
    reg  [3:0]  in_progress;
    reg  [3:0]  swap_open;
    wire [3:0]  open_now = bank_swapped ? in_progress : swap_open;
    wire [3:0]  swap_dropped = open_now & line_start_seen & ~line_end_seen;
    wire [4:0]  last_row = cfg_mask_rows[4:0] - 5'd1;
    wire [19:0] current_residue;

    generate
        for (k = 0; k < 4; k = k + 1) begin : line_state
            assign current_residue[5*k+4:5*k] = swap_dropped[k] ? 5'd0
                                              : bank_swapped ? (last_row & {5{in_progress[k]}}) : ended_residue[5*k+4:5*k];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ended_residue[5*k+4:5*k] <= 5'd0;
                    ended_parity[k] <= 1'b0;
                    in_progress[k] <= 1'b0;
                    swap_open[k] <= 1'b0;
                end else begin
                    if (line_end_seen[k]) begin
                        ended_residue[5*k+4:5*k] <= residue_step(current_residue[5*k+4:5*k], cfg_mask_rows);
                        ended_parity[k] <= ~ended_parity[k];
                    end else if (bank_swapped || swap_dropped[k]) begin
                        ended_residue[5*k+4:5*k] <= current_residue[5*k+4:5*k];
                    end
                    in_progress[k] <= line_start_seen[k] | (in_progress[k] & ~line_end_seen[k]);
                    swap_open[k] <= open_now[k] & ~line_start_seen[k] & ~line_end_seen[k];
                end
            end
        end
    endgenerate

    // Stream requests, one at a time: loop updates, then the enable, then the follow-up
    // A tap between lines when the loop is enabled gets no update before its next line ends,
    // so once every such tap has started that line, each tap is streamed the row after it.
    // The follow-up is also sent when a tap drops the line that was in progress at a swap after a row
    // was streamed for the line after it: that row counted the dropped line as the old geometry's last.
    reg  [3:0] restream;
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
    // An update streams a tap the row of its line in progress when that tap has ended a line since the delivered one
    wire [3:0] stream_behind = {4{update_stream}} & (ended_parity ^ sums_parity);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restream <= 4'd0;
            enable_delayed <= 1'b0;
            enable_pending <= 1'b0;
            update_pending <= 1'b0;
            follow_taps <= 4'd0;
            stream_step <= 6'd0;
            stream_request <= 1'b0;
        end else begin
            // A row for the line after the one in progress at a swap, streamed before that line ended or was dropped
            restream <= (restream & open_now & ~line_start_seen & ~line_end_seen)
                      | ({4{stream_start}} & open_now & ~swap_dropped & ~stream_behind);
            enable_delayed <= cfg_loop_enable;
            enable_pending <= enable_wanted & ~enable_stream & cfg_loop_enable;
            update_pending <= update_wanted & ~update_stream;
            if (!cfg_loop_enable || follow_stream)
                follow_taps <= 4'd0;
            else if (enable_stream)
                follow_taps <= ~in_progress;
            else
                follow_taps <= follow_taps | (swap_dropped & restream);
            stream_step <= {stream_step[4:0], stream_start};
            stream_request <= stream_step[5];
        end
    end

    // Loop clock
    wire loop_clock;
    wire loop_busy = (|step) | launch | stream_start | (|stream_step);

    rex_clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (loop_busy),
        .test_enable (scan_en),
        .gclk        (loop_clock)
    );

    // Copies of the step flops, each for one group of about 30 loads
    // Every copy has its own always block marked keep, so that synthesis does not merge the copies again.
    localparam COPY_COUNT = 29;

    wire [3:0]            peak_source = step[STEP_SELECT+2:STEP_SELECT-1];
    wire [3:0]            compare_source = step[STEP_SELECT+5:STEP_SELECT+2];
    wire [COPY_COUNT-1:0] copy_source = {
        step[STEP_OFFSET-1],
        {4{step[STEP_OFFSET-1]}},
        {2{step[STEP_YAW-1]}},
        {2{step[STEP_YAW_DIFFERENCE-1]}},
        peak_source,
        peak_source,
        compare_source,
        peak_source,
        {4{update_start}}
    };
    reg  [COPY_COUNT-1:0] copies;
    genvar c;

    generate
        for (c = 0; c < COPY_COUNT; c = c + 1) begin : step_copy
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    copies[c] <= 1'b0;
                else
                    copies[c] <= copy_source[c];
            end
        end
    endgenerate

    wire [3:0] fit_load = copies[3:0];
    wire [3:0] select_peak = copies[7:4];
    wire [3:0] select_total = copies[11:8];
    wire [3:0] select_neighbour_x = copies[15:12];
    wire [3:0] select_neighbour_y = copies[19:16];
    wire       yaw_difference_x = copies[20];
    wire       yaw_difference_y = copies[21];
    wire       yaw_turn_x = copies[22];
    wire       yaw_turn_y = copies[23];
    wire [3:0] offset_turn = copies[27:24];
    wire       common_turn = copies[28];

    // Fit set-up per tap, divisions from the next cycle on
    reg  [3:0]  off_edge;
    reg  [3:0]  sign_x;
    reg  [3:0]  sign_y;
    reg  [55:0] base_x;
    reg  [55:0] base_y;
    reg  [3:0]  qualified;
    reg  [31:0] previous_error_x;
    reg  [31:0] previous_error_y;
    reg  [35:0] previous_row_y;
    wire [35:0] rounded_y;
    wire [39:0] row_now;
    reg  [39:0] row_held;
    reg  [3:0]  held;
    reg         released;
    wire        abandon = launch & ~cfg_loop_enable;
    reg  [55:0] residual_x;
    reg  [55:0] residual_y;
    wire [99:0] difference_x_bus;
    wire [99:0] difference_y_bus;
    wire [15:0] quotient_x_bus;
    wire [15:0] quotient_y_bus;

    generate
        for (k = 0; k < 4; k = k + 1) begin : fit

            wire [23:0] peak = peak_bus[24*k+23:24*k];
            wire [23:0] left = left_bus[24*k+23:24*k];
            wire [23:0] up = up_bus[24*k+23:24*k];
            wire        slope_negative_x = slope_x_bus[25*k+24];
            wire        slope_negative_y = slope_y_bus[25*k+24];
            wire [2:0]  peak_row = peak_row_bus[3*k+2:3*k];
            wire [2:0]  peak_column = peak_column_bus[3*k+2:3*k];

            // Whole lags less the rounding error of the offsets in force, y with the opposite sign
            wire [7:0]  error_x = use_previous_x ? previous_error_x[8*k+7:8*k] : ofs_x[16*k+7:16*k];
            wire [7:0]  error_y = use_previous_y ? previous_error_y[8*k+7:8*k] : ofs_y[16*k+7:16*k];
            wire [8:0]  row_in_force = use_previous_y ? previous_row_y[9*k+8:9*k] : rounded_y[9*k+8:9*k];

            // The offsets and the choice between them hold still from the launch to the offset write
            assign row_now[10*k+9:10*k] = {row_in_force[8], row_in_force};
            wire [3:0]  lag_x = {1'b0, peak_column} - {1'b0, CENTRE_COLUMN};
            wire [3:0]  lag_y = 4'd2 - {1'b0, peak_row};

            // Curvature 2 peak - left - right = 2 (peak - left) - slope, meaningful only off the edge lags
            wire [24:0] difference_x = {peak, 1'b0} - {left, 1'b0};
            wire [24:0] difference_y = {peak, 1'b0} - {up, 1'b0};

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    off_edge[k] <= 1'b0;
                    sign_x[k] <= 1'b0;
                    sign_y[k] <= 1'b0;
                    base_x[14*k+13:14*k] <= 14'd0;
                    base_y[14*k+13:14*k] <= 14'd0;
                end else if (fit_load[k]) begin
                    off_edge[k] <= (peak_row >= 3'd1) && (peak_row <= 3'd3) && (peak_column >= 3'd1) && (peak_column < LAST_COLUMN);
                    sign_x[k] <= slope_negative_x;
                    sign_y[k] <= slope_negative_y;
                    base_x[14*k+13:14*k] <= {{2{lag_x[3]}}, lag_x, 8'd0} - {{6{error_x[7]}}, error_x};
                    base_y[14*k+13:14*k] <= {{2{lag_y[3]}}, lag_y, 8'd0} - {{6{error_y[7]}}, error_y};
                end
            end

            // Division results from the tap pair's dividers
            wire [7:0] quotient_x = quotient_x_bus[8*(k/2)+7:8*(k/2)];
            wire [7:0] quotient_y = quotient_y_bus[8*(k/2)+7:8*(k/2)];

            assign difference_x_bus[25*k+24:25*k] = difference_x;
            assign difference_y_bus[25*k+24:25*k] = difference_y;

            // Residual: the base plus the fraction, one's complemented and completed by a carry when it is subtracted
            wire [8:0]  flipped_x = {1'b0, quotient_x} ^ {9{sign_x[k]}};
            wire [8:0]  flipped_y = {1'b0, quotient_y} ^ {9{~sign_y[k]}};
            wire [13:0] fit_x = base_x[14*k+13:14*k] + {{5{flipped_x[8]}}, flipped_x} + {13'd0, sign_x[k]};
            wire [13:0] fit_y = base_y[14*k+13:14*k] + {{5{flipped_y[8]}}, flipped_y} + {13'd0, ~sign_y[k]};

            // Hold the first qualified measurement and its row position until the held set is released
            // A held position counts down by one each line, so that it stays relative to the line in progress.
            wire capture = step[(k % 2 == 1) ? STEP_SECOND_CAPTURE : STEP_CAPTURE] & qualified[k] & ~held[k];
            wire drop = (step[STEP_OFFSET] & released) | abandon;

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    residual_x[14*k+13:14*k] <= 14'd0;
                    residual_y[14*k+13:14*k] <= 14'd0;
                    held[k] <= 1'b0;
                end else if (drop) begin
                    residual_x[14*k+13:14*k] <= 14'd0;
                    residual_y[14*k+13:14*k] <= 14'd0;
                    held[k] <= 1'b0;
                end else if (capture) begin
                    residual_x[14*k+13:14*k] <= fit_x;
                    residual_y[14*k+13:14*k] <= fit_y;
                    held[k] <= 1'b1;
                end
            end

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n)
                    row_held[10*k+9:10*k] <= 10'd0;
                else if (capture)
                    row_held[10*k+9:10*k] <= row_now[10*k+9:10*k];
                else if (update_start)
                    row_held[10*k+9:10*k] <= row_held[10*k+9:10*k] - 10'd1;
            end

        end
    endgenerate

    // Subpixel division, one divider per axis for each pair of taps, the even tap first
    reg second;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n)
            second <= 1'b0;
        else if (update_start)
            second <= 1'b0;
        else if (step[STEP_SECOND_START])
            second <= 1'b1;
    end

    wire divide_start = update_start | step[STEP_SECOND_START];

    generate
        for (k = 0; k < 2; k = k + 1) begin : pair
            wire [24:0] pair_difference_x = second ? difference_x_bus[50*k+49:50*k+25] : difference_x_bus[50*k+24:50*k];
            wire [24:0] pair_difference_y = second ? difference_y_bus[50*k+49:50*k+25] : difference_y_bus[50*k+24:50*k];
            wire [24:0] pair_slope_x = second ? slope_x_bus[50*k+49:50*k+25] : slope_x_bus[50*k+24:50*k];
            wire [24:0] pair_slope_y = second ? slope_y_bus[50*k+49:50*k+25] : slope_y_bus[50*k+24:50*k];

            rex_divider u_divider_x (
                .clk        (loop_clock),
                .rst_n      (rst_n),
                .start      (divide_start),
                .difference (pair_difference_x),
                .slope      (pair_slope_x),
                .quotient   (quotient_x_bus[8*k+7:8*k])
            );

            rex_divider u_divider_y (
                .clk        (loop_clock),
                .rst_n      (rst_n),
                .start      (divide_start),
                .difference (pair_difference_y),
                .slope      (pair_slope_y),
                .quotient   (quotient_y_bus[8*k+7:8*k])
            );
        end
    endgenerate

    // Qualify one tap a cycle through a five-stage pipeline while the dividers run
    // The tap totals and the neighbour sums hold still for the whole update, so each is selected at its own stage.
    reg  [23:0] peak_choice;
    reg  [23:0] total_low_choice;
    reg  [5:0]  total_high_choice;
    reg         total_carry_choice;
    reg  [23:0] left_choice;
    reg  [23:0] up_choice;
    reg  [24:0] slope_x_choice;
    reg  [24:0] slope_y_choice;
    integer     t;

    always @* begin
        peak_choice = 24'd0;
        total_low_choice = 24'd0;
        total_high_choice = 6'd0;
        total_carry_choice = 1'b0;
        left_choice = 24'd0;
        up_choice = 24'd0;
        slope_x_choice = 25'd0;
        slope_y_choice = 25'd0;
        for (t = 0; t < 4; t = t + 1) begin
            peak_choice = peak_choice | (peak_bus[24*t +: 24] & {24{select_peak[t]}});
            total_low_choice = total_low_choice | (total_low_bus[24*t +: 24] & {24{select_total[t]}});
            total_high_choice = total_high_choice | (total_high_bus[6*t +: 6] & {6{select_total[t]}});
            total_carry_choice = total_carry_choice | (total_carry_bus[t] & select_total[t]);
            left_choice = left_choice | (left_bus[24*t +: 24] & {24{select_neighbour_x[t]}});
            up_choice = up_choice | (up_bus[24*t +: 24] & {24{select_neighbour_y[t]}});
            slope_x_choice = slope_x_choice | (slope_x_bus[25*t +: 25] & {25{select_neighbour_x[t]}});
            slope_y_choice = slope_y_choice | (slope_y_bus[25*t +: 25] & {25{select_neighbour_y[t]}});
        end
    end

    // Curvatures 2 peak - left - right = 2 (peak - left) - slope, at the same stage as the peak less the margin
    reg  [24:0] curvature_x;
    reg  [24:0] curvature_y;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            curvature_x <= 25'd0;
            curvature_y <= 25'd0;
        end else begin
            curvature_x <= {peak_choice, 1'b0} - {left_choice, 1'b0} - slope_x_choice;
            curvature_y <= {peak_choice, 1'b0} - {up_choice, 1'b0} - slope_y_choice;
        end
    end

    // Peak less the margin
    reg  [24:0] peak_excess;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n)
            peak_excess <= 25'd0;
        else
            peak_excess <= {1'b0, peak_choice} - {1'b0, cfg_margin};
    end

    // Lag count times the excess, in two partial products and then their sum
    // A tap passes the margin when count x (peak - margin) > total, the same as count x (peak - margin) - total - 1 >= 0.
    wire [30:0] excess_wide = {{6{peak_excess[24]}}, peak_excess};
    reg  [30:0] excess_low_part;
    reg  [30:0] excess_high_part;
    reg  [30:0] excess_product;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            excess_low_part <= 31'd0;
            excess_high_part <= 31'd0;
            excess_product <= 31'd0;
        end else begin
            excess_low_part <= lag_low(excess_wide);
            excess_high_part <= lag_high(excess_wide);
            excess_product <= excess_low_part + excess_high_part;
        end
    end

    // Product against the total and curvatures against the threshold, each in halves
    wire [30:0] total_choice = {{1'b0, total_high_choice} + {6'd0, total_carry_choice}, total_low_choice};
    reg  [3:0]  margin_halves;
    reg  [5:0]  curvature_halves;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            margin_halves <= 4'd0;
            curvature_halves <= 6'd0;
        end else begin
            margin_halves[0] <= excess_product[30];
            margin_halves[1] <= {1'b0, excess_product[29:15]} > total_choice[30:15];
            margin_halves[2] <= {1'b0, excess_product[29:15]} == total_choice[30:15];
            margin_halves[3] <= excess_product[14:0] > total_choice[14:0];
            curvature_halves[0] <= {1'b0, curvature_x[24:13]} > cfg_curvature[25:13];
            curvature_halves[1] <= {1'b0, curvature_x[24:13]} == cfg_curvature[25:13];
            curvature_halves[2] <= curvature_x[12:0] > cfg_curvature[12:0];
            curvature_halves[3] <= {1'b0, curvature_y[24:13]} > cfg_curvature[25:13];
            curvature_halves[4] <= {1'b0, curvature_y[24:13]} == cfg_curvature[25:13];
            curvature_halves[5] <= curvature_y[12:0] > cfg_curvature[12:0];
        end
    end

    // Verdict
    wire margin_passed = ~margin_halves[0] & (margin_halves[1] | (margin_halves[2] & margin_halves[3]));
    wire sharp = (curvature_halves[0] | (curvature_halves[1] & curvature_halves[2])) & (curvature_halves[3] | (curvature_halves[4] & curvature_halves[5]));

    // Curvature verdicts, two stages ahead of the margin
    reg  [1:0] sharp_delayed;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n)
            sharp_delayed <= 2'd0;
        else
            sharp_delayed <= {sharp_delayed[0], sharp};
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : check
            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n)
                    qualified[k] <= 1'b0;
                else if (step[STEP_QUALIFY+k])
                    qualified[k] <= off_edge[k] & sharp_delayed[1] & margin_passed;
            end
        end
    endgenerate

    // Held set, once every tap's measurement is captured
    wire [2:0] qualified_total = {2'd0, held[0]} + {2'd0, held[1]} + {2'd0, held[2]} + {2'd0, held[3]};
    wire       three_qualified = qualified_total == 3'd3;
    wire       outer_missing = three_qualified & (~held[0] | ~held[3]);
    wire       inner_missing = three_qualified & (~held[1] | ~held[2]);
    wire       low_missing = three_qualified & (~held[0] | ~held[1]);
    wire [5:0] term_flags = {qualified_total, &held, outer_missing, low_missing};
    wire [2:0] scale_flags = {&held, outer_missing, inner_missing};
    reg        yaw_update;
    reg  [11:0] term_copies;
    reg  [5:0]  scale_copies;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n)
            yaw_update <= 1'b0;
        else
            yaw_update <= (&held) | three_qualified;
    end

    // Release once no tap without a measurement lies behind the earliest held row, every pair of taps compared first
    reg  [11:0] reached;
    reg  [3:0]  passed;
    genvar j;

    generate
        for (k = 0; k < 4; k = k + 1) begin : waiting
            for (j = 0; j < 3; j = j + 1) begin : against
                localparam OTHER = j < k ? j : j + 1;
                always @(posedge loop_clock or negedge rst_n) begin
                    if (!rst_n)
                        reached[3*k+j] <= 1'b0;
                    else
                        reached[3*k+j] <= held[OTHER] & ($signed(row_now[10*k+9:10*k]) >= $signed(row_held[10*OTHER+9:10*OTHER]));
                end
            end

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n)
                    passed[k] <= 1'b0;
                else
                    passed[k] <= held[k] | (|reached[3*k+2:3*k]);
            end
        end
    endgenerate

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n)
            released <= 1'b0;
        else
            released <= (&passed) & (|held);
    end

    // Copies for the numerator and jitter of each axis, and for the yaw scaling of each axis
    generate
        for (c = 0; c < 2; c = c + 1) begin : flag_copy
            (* keep *)
            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n)
                    term_copies[6*c+5:6*c] <= 6'd0;
                else
                    term_copies[6*c+5:6*c] <= term_flags;
            end

            (* keep *)
            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n)
                    scale_copies[3*c+2:3*c] <= 3'd0;
                else
                    scale_copies[3*c+2:3*c] <= scale_flags;
            end
        end
    endgenerate

    wire [2:0] qualified_count_x = term_copies[5:3];
    wire [2:0] qualified_count_y = term_copies[11:9];
    wire       all_terms_x = term_copies[2];
    wire       all_terms_y = term_copies[8];
    wire       outer_terms_x = term_copies[1];
    wire       outer_terms_y = term_copies[7];
    wire       low_missing_x = term_copies[0];
    wire       low_missing_y = term_copies[6];
    wire       all_scale_x = scale_copies[2];
    wire       all_scale_y = scale_copies[5];
    wire       outer_scale_x = scale_copies[1];
    wire       outer_scale_y = scale_copies[4];
    wire       inner_missing_x = scale_copies[0];
    wire       inner_missing_y = scale_copies[3];

    // Residual sums and moments over the tap positions -3, -1, 1, 3
    wire [13:0] residual_x0 = residual_x[13:0];
    wire [13:0] residual_x1 = residual_x[27:14];
    wire [13:0] residual_x2 = residual_x[41:28];
    wire [13:0] residual_x3 = residual_x[55:42];
    wire [13:0] residual_y0 = residual_y[13:0];
    wire [13:0] residual_y1 = residual_y[27:14];
    wire [13:0] residual_y2 = residual_y[41:28];
    wire [13:0] residual_y3 = residual_y[55:42];

    reg  [13:0] sum_x;
    reg  [13:0] sum_y;
    reg  [13:0] inner_moment_x;
    reg  [13:0] inner_moment_y;
    reg  [13:0] outer_moment_x;
    reg  [13:0] outer_moment_y;
    reg  [13:0] moment_x;
    reg  [13:0] moment_y;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            sum_x <= 14'd0;
            sum_y <= 14'd0;
            inner_moment_x <= 14'd0;
            inner_moment_y <= 14'd0;
            outer_moment_x <= 14'd0;
            outer_moment_y <= 14'd0;
            moment_x <= 14'd0;
            moment_y <= 14'd0;
        end else begin
            sum_x <= residual_x0 + residual_x1 + residual_x2 + residual_x3;
            sum_y <= residual_y0 + residual_y1 + residual_y2 + residual_y3;
            inner_moment_x <= residual_x2 - residual_x1;
            inner_moment_y <= residual_y2 - residual_y1;
            outer_moment_x <= residual_x3 - residual_x0;
            outer_moment_y <= residual_y3 - residual_y0;
            moment_x <= inner_moment_x + outer_moment_x + {outer_moment_x[12:0], 1'b0};
            moment_y <= inner_moment_y + outer_moment_y + {outer_moment_y[12:0], 1'b0};
        end
    end

    // Yaw numerator, count times moment minus position sum times residual sum, as two sums and then their difference
    function automatic [31:0] yaw_terms;
        input [13:0] moment;
        input [13:0] sum;
        input        all_taps;
        input        outer;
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
            yaw_terms = {moment_first + moment_second, sum_first + sum_second};
        end
    endfunction

    reg  [31:0] terms_x;
    reg  [31:0] terms_y;
    reg  [15:0] numerator_x;
    reg  [15:0] numerator_y;
    reg  [19:0] sum_five_x;
    reg  [19:0] sum_five_y;
    reg  [19:0] sum_scaled_x;
    reg  [19:0] sum_scaled_y;

    // 21845 = 85 x 257 and 85 = 5 x 17, so the mean of three takes 5 times the sum, then 17 times that, then 257
    wire [19:0] sum_wide_x = {{6{sum_x[13]}}, sum_x};
    wire [19:0] sum_wide_y = {{6{sum_y[13]}}, sum_y};

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            terms_x <= 32'd0;
            terms_y <= 32'd0;
            numerator_x <= 16'd0;
            numerator_y <= 16'd0;
            sum_five_x <= 20'd0;
            sum_five_y <= 20'd0;
            sum_scaled_x <= 20'd0;
            sum_scaled_y <= 20'd0;
        end else begin
            terms_x <= yaw_terms(moment_x, sum_x, all_terms_x, outer_terms_x);
            terms_y <= yaw_terms(moment_y, sum_y, all_terms_y, outer_terms_y);
            numerator_x <= low_missing_x ? terms_x[31:16] - terms_x[15:0] : terms_x[31:16] + terms_x[15:0];
            numerator_y <= low_missing_y ? terms_y[31:16] - terms_y[15:0] : terms_y[31:16] + terms_y[15:0];
            sum_five_x <= sum_wide_x + {sum_wide_x[17:0], 2'b00};
            sum_five_y <= sum_wide_y + {sum_wide_y[17:0], 2'b00};
            sum_scaled_x <= sum_five_x + {sum_five_x[15:0], 4'd0};
            sum_scaled_y <= sum_five_y + {sum_five_y[15:0], 4'd0};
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
        end else begin
            jitter_x <= jitter_mean(sum_x, sum_scaled_x, qualified_count_x);
            jitter_y <= jitter_mean(sum_y, sum_scaled_y, qualified_count_y);
            yaw_scaled_x <= yaw_scale(numerator_x, all_scale_x, outer_scale_x);
            yaw_scaled_y <= yaw_scale(numerator_y, all_scale_y, outer_scale_y);
        end
    end

    // Yaw product beside 256 u: 17 u plus the extra numerator, or the whole product 65 u, kept from 2^8 up
    function automatic [25:0] yaw_product;
        input [19:0] scaled;
        input        inner;
        reg   [25:0] wide;
        begin
            wide = {{6{scaled[19]}}, scaled};
            yaw_product = inner ? wide + {wide[19:0], 6'd0} : wide + {wide[21:0], 4'd0};
        end
    endfunction

    function automatic [17:0] yaw_tail;
        input [25:0] product;
        input [15:0] numerator;
        input        outer;
        reg   [25:0] extra;
        // Bits below 2^8 only carry into the result
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [25:0] total;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            extra = outer ? {{10{numerator[15]}}, numerator} : 26'd0;
            total = product + extra;
            yaw_tail = total[25:8];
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

    reg  [25:0] yaw_product_x;
    reg  [25:0] yaw_product_y;
    reg  [17:0] yaw_tail_x;
    reg  [17:0] yaw_tail_y;
    reg  [11:0] slope_x;
    reg  [11:0] slope_y;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            yaw_product_x <= 26'd0;
            yaw_product_y <= 26'd0;
            yaw_tail_x <= 18'd0;
            yaw_tail_y <= 18'd0;
            slope_x <= 12'd0;
            slope_y <= 12'd0;
        end else begin
            yaw_product_x <= yaw_product(yaw_scaled_x, inner_missing_x);
            yaw_product_y <= yaw_product(yaw_scaled_y, inner_missing_y);
            yaw_tail_x <= yaw_tail(yaw_product_x, numerator_x, outer_scale_x);
            yaw_tail_y <= yaw_tail(yaw_product_y, numerator_y, outer_scale_y);
            slope_x <= yaw_slope(yaw_scaled_x, yaw_tail_x, inner_missing_x);
            slope_y <= yaw_slope(yaw_scaled_y, yaw_tail_y, inner_missing_y);
        end
    end

    // Filters, jitter and yaw in turn through one filter unit per axis, the difference one cycle ahead
    // Residuals stay within 768, so every filter state stays within 768 and 12 bits hold it exactly.
    reg  [11:0] jitter_filter_x;
    reg  [11:0] jitter_filter_y;
    reg  [11:0] yaw_filter_x;
    reg  [11:0] yaw_filter_y;
    reg  [12:0] filter_difference_x;
    reg  [12:0] filter_difference_y;

    wire [11:0] filter_target_x = yaw_difference_x ? slope_x : jitter_x;
    wire [11:0] filter_target_y = yaw_difference_y ? slope_y : jitter_y;
    wire [11:0] difference_state_x = yaw_difference_x ? yaw_filter_x : jitter_filter_x;
    wire [11:0] difference_state_y = yaw_difference_y ? yaw_filter_y : jitter_filter_y;

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            filter_difference_x <= 13'd0;
            filter_difference_y <= 13'd0;
        end else begin
            filter_difference_x <= {filter_target_x[11], filter_target_x} - {difference_state_x[11], difference_state_x};
            filter_difference_y <= {filter_target_y[11], filter_target_y} - {difference_state_y[11], difference_state_y};
        end
    end

    // First-order filter, state plus the difference shifted down by the gain
    function automatic [11:0] filter_step;
        input [11:0] state;
        input [12:0] difference;
        input [2:0]  gain;
        reg   [11:0] shifted;
        begin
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

    wire [11:0] filtered_x = filter_step(yaw_turn_x ? yaw_filter_x : jitter_filter_x, filter_difference_x, yaw_turn_x ? cfg_gain_yaw : cfg_gain_jitter);
    wire [11:0] filtered_y = filter_step(yaw_turn_y ? yaw_filter_y : jitter_filter_y, filter_difference_y, yaw_turn_y ? cfg_gain_yaw : cfg_gain_jitter);

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            jitter_filter_x <= 12'd0;
            jitter_filter_y <= 12'd0;
        end else if (step[STEP_JITTER] && released) begin
            jitter_filter_x <= filtered_x;
            jitter_filter_y <= filtered_y;
        end
    end

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            yaw_filter_x <= 12'd0;
            yaw_filter_y <= 12'd0;
        end else if (step[STEP_YAW] && released && yaw_update) begin
            yaw_filter_x <= filtered_x;
            yaw_filter_y <= filtered_y;
        end
    end

    // Common x offset and the yaw sum, each tap's x offset being the common one plus its position times the sum
    // The sum stays within 85, so that every tap's x offset stays within 255/256 pixel of the common
    // one, which is all that the seam columns cover.
    localparam [12:0] YAW_SUM_LIMIT = 13'd85;

    wire [16:0] jitter_wide_x = {{5{jitter_filter_x[11]}}, jitter_filter_x};
    wire [13:0] jitter_wide_y = {{2{jitter_filter_y[11]}}, jitter_filter_y};
    wire [13:0] yaw_wide_y = {{2{yaw_filter_y[11]}}, yaw_filter_y};
    wire [16:0] common_sum = {ofs_common_x[15], ofs_common_x} + jitter_wide_x;
    reg  [15:0] common_next;
    reg         common_clipped;
    reg  [7:0]  yaw_sum_x;
    reg  [12:0] yaw_total_x;
    reg  [7:0]  yaw_next_x;
    reg         yaw_bounded;
    wire        yaw_high = $signed(yaw_total_x) > $signed(YAW_SUM_LIMIT);
    wire        yaw_low = $signed(yaw_total_x) < $signed(13'd0 - YAW_SUM_LIMIT);

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n) begin
            common_next <= 16'd0;
            common_clipped <= 1'b0;
            yaw_total_x <= 13'd0;
            yaw_next_x <= 8'd0;
            yaw_bounded <= 1'b0;
        end else begin
            common_next <= saturate(common_sum);
            common_clipped <= common_sum[16] != common_sum[15];
            yaw_total_x <= {{5{yaw_sum_x[7]}}, yaw_sum_x} + {yaw_filter_x[11], yaw_filter_x};
            yaw_bounded <= yaw_high | yaw_low;
            if (yaw_high)
                yaw_next_x <= YAW_SUM_LIMIT[7:0];
            else if (yaw_low)
                yaw_next_x <= 8'd0 - YAW_SUM_LIMIT[7:0];
            else
                yaw_next_x <= yaw_total_x[7:0];
        end
    end

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n)
            yaw_sum_x <= 8'd0;
        else if (common_turn && released)
            yaw_sum_x <= yaw_next_x;
    end

    // Offsets
    // y moves by the jitter and its position times the yaw plus the carried remainder, at most 255/256 row
    // an update, so that no cluster row passes the resampler's six rows, and by the remainder even without a release.
    wire [3:0]  clipped_x;
    wire [3:0]  clipped_y;

    generate
        for (k = 0; k < 4; k = k + 1) begin : offset

            reg  [15:0] offset_x;
            reg  [15:0] offset_y;
            reg  [11:0] carry_y;
            reg  [13:0] partial_y;
            reg  [13:0] change_y;
            reg  [8:0]  step_y;
            wire [16:0] common_wide = {common_next[15], common_next};
            wire [16:0] yaw_wide_x = {{9{yaw_next_x[7]}}, yaw_next_x};
            wire [16:0] turned_x;
            wire [13:0] turn_y;
            wire        offset_write = offset_turn[k] & released;

            // Tap position -3, -1, 1 or 3 times the yaw sum in x and the yaw state in y
            if (k == 0) begin : west
                assign turned_x = common_wide - yaw_wide_x - {yaw_wide_x[15:0], 1'b0};
                assign turn_y = 14'd0 - yaw_wide_y - {yaw_wide_y[12:0], 1'b0};
            end else if (k == 1) begin : inner_west
                assign turned_x = common_wide - yaw_wide_x;
                assign turn_y = 14'd0 - yaw_wide_y;
            end else if (k == 2) begin : inner_east
                assign turned_x = common_wide + yaw_wide_x;
                assign turn_y = yaw_wide_y;
            end else begin : east
                assign turned_x = common_wide + yaw_wide_x + {yaw_wide_x[15:0], 1'b0};
                assign turn_y = yaw_wide_y + {yaw_wide_y[12:0], 1'b0};
            end

            wire        over_y = ~change_y[13] & (change_y[12:8] != 5'd0);
            wire        under_y = change_y[13] & ((change_y[12:8] != 5'h1f) | (change_y[7:0] == 8'd0));
            wire [13:0] kept_y = over_y ? change_y - 14'd255 : change_y + 14'd255;
            wire [13:0] rest_y = (over_y | under_y) ? kept_y : 14'd0;
            wire [16:0] moved_y = {offset_y[15], offset_y} + {{8{step_y[8]}}, step_y};
            wire        carry_clipped = rest_y[13:11] != {3{rest_y[11]}};
            wire [11:0] carry_limited = carry_clipped ? {rest_y[13], {11{~rest_y[13]}}} : rest_y[11:0];

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    partial_y <= 14'd0;
                    change_y <= 14'd0;
                    step_y <= 9'd0;
                end else begin
                    partial_y <= {{2{carry_y[11]}}, carry_y} + (released ? jitter_wide_y : 14'd0);
                    change_y <= partial_y + (released ? turn_y : 14'd0);
                    if (over_y)
                        step_y <= 9'd255;
                    else if (under_y)
                        step_y <= 9'h101;
                    else
                        step_y <= change_y[8:0];
                end
            end

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n)
                    offset_x <= 16'd0;
                else if (offset_write)
                    offset_x <= saturate(turned_x);
            end

            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    offset_y <= 16'd0;
                    carry_y <= 12'd0;
                end else if (offset_turn[k]) begin
                    offset_y <= saturate(moved_y);
                    carry_y <= carry_limited;
                end
            end

            // Rounding errors and rows of the offsets before this update
            always @(posedge loop_clock or negedge rst_n) begin
                if (!rst_n) begin
                    previous_error_x[8*k+7:8*k] <= 8'd0;
                    previous_error_y[8*k+7:8*k] <= 8'd0;
                    previous_row_y[9*k+8:9*k] <= 9'd0;
                end else if (offset_turn[k]) begin
                    previous_error_x[8*k+7:8*k] <= offset_x[7:0];
                    previous_error_y[8*k+7:8*k] <= offset_y[7:0];
                    previous_row_y[9*k+8:9*k] <= rounded_y[9*k+8:9*k];
                end
            end

            assign rounded_y[9*k+8:9*k] = {offset_y[15], offset_y[15:8]} + {8'd0, offset_y[7]};
            assign clipped_x[k] = turned_x[16] != turned_x[15];
            assign clipped_y[k] = (moved_y[16] != moved_y[15]) | carry_clipped;
            assign ofs_x[16*k+15:16*k] = offset_x;
            assign ofs_y[16*k+15:16*k] = offset_y;

        end
    endgenerate

    always @(posedge loop_clock or negedge rst_n) begin
        if (!rst_n)
            ofs_common_x <= 16'd0;
        else if (common_turn && released)
            ofs_common_x <= common_next;
    end

    // Update pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ofs_valid <= 1'b0;
            stat_saturated <= 1'b0;
        end else begin
            ofs_valid <= step[STEP_OFFSET];
            stat_saturated <= step[STEP_OFFSET] & ((released & ((|clipped_x) | common_clipped | yaw_bounded)) | (|clipped_y));
        end
    end

    // Line for each tap's row with the y offset rounded to whole rows, and its magnitude for the modulo
    reg  [31:0] row_magnitude;
    reg  [3:0]  row_negative;
    reg  [3:0]  row_parity;

    generate
        for (k = 0; k < 4; k = k + 1) begin : row_line

            // An update streams the row two lines after the delivered one, and a short line may have ended since.
            // The row of the line in progress at a swap is needed only if that line is dropped, and then the line
            // that starts next is the first of the geometry, so it is counted as such.
            wire [4:0] base = current_residue[5*k+4:5*k];
            wire       bump = update_stream | in_progress[k];
            wire       behind = stream_behind[k] & ~open_now[k];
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
