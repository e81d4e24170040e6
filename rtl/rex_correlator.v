// Strip correlator

`include "rex_params.vh"

module rex_correlator #(
    parameter CORR_LAGS_X = `REX_CORR_LAGS_X
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  tap,
    input  wire        loop_enable,
    input  wire [8:0]  next_offset_pixels,
    input  wire [8:0]  next_period,
    input  wire        mask_valid,
    input  wire        mask_first,
    input  wire        mask_parity,
    input  wire [31:0] mask_data,
    input  wire        sweep_first_next,
    input  wire        sweep_parity_next,
    input  wire        line_done_next,
    input  wire        line_done_accepted_next,
    input  wire        sweep_valid,
    input  wire        sweep_first,
    input  wire [11:0] sweep_pixel,
    input  wire [63:0] sweep_rows,
    input  wire        line_done,
    input  wire        line_done_accepted,
    output reg         corr_valid,
    output reg         corr_last,
    output wire [23:0] corr_data,
    output reg         mask_late
);

    localparam X = CORR_LAGS_X;
    localparam H = (X - 1) / 2;
    localparam LAGS = 5 * X;
    localparam [11:0] BASE_SHIFT = H[11:0];
    localparam [5:0] LAST_BUT_ONE = LAGS[5:0] - 6'd2;
    localparam [3:0] LAST_LAG = X[3:0] - 4'd1;

    integer a;
    integer copy_index;
    integer row_index;
    integer b;
    integer lag_index;
    integer column_index;
    integer i;

    // Mask period 0 or above 256 is illegal and is taken as 256
    function automatic [8:0] legal_period;
        input [8:0] period;
        begin
            if (period == 9'd0 || period > 9'd256)
                legal_period = 9'd256;
            else
                legal_period = period;
        end
    endfunction

    // Step a mask position with wrap at the period
    function automatic [7:0] step_position;
        input [7:0] position;
        input [8:0] period;
        begin
            if ({1'b0, position} + 9'd1 == period)
                step_position = 8'd0;
            else
                step_position = position + 8'd1;
        end
    endfunction

    // Line starts and ends one cycle ahead of the sweep
    // The row swap, window positions and line qualification settle there, so the
    // sweep column can look up its mask bits without a stage of its own.
    wire line_start = sweep_first_next;
    wire line_end = line_done_next && line_done_accepted_next;

    // Window base engine
    // It computes (512 tap + round(ox) + b - H) mod period for every lag column
    // from the offset and period that the next line start will take, so that the
    // division is finished long before that line start.
    localparam [1:0] PHASE_IDLE = 2'd0;
    localparam [1:0] PHASE_DIVIDE = 2'd1;
    localparam [1:0] PHASE_SIGN = 2'd2;
    localparam [1:0] PHASE_POINTERS = 2'd3;

    reg [1:0]     phase;
    reg [3:0]     step;
    reg [1:0]     work_tap;
    reg [1:0]     published_tap;
    reg [8:0]     work_offset;
    reg [8:0]     work_period;
    reg           negative;
    reg [10:0]    remainder;
    reg [18:0]    divisor;
    reg [7:0]     walker;
    reg [8*X-1:0] engine_positions;
    reg           published;
    reg [8:0]     published_offset;
    reg [8:0]     published_period;

    wire [8:0]  target_offset = next_offset_pixels;
    wire [8:0]  target_period = legal_period(next_period);
    wire        changed = (target_offset != work_offset) || (target_period != work_period) || (tap != work_tap);
    wire [11:0] signed_base = {1'b0, tap, 9'd0} + {{3{target_offset[8]}}, target_offset} - BASE_SHIFT;
    wire [10:0] base_magnitude = signed_base[11] ? (11'd0 - signed_base[10:0]) : signed_base[10:0];
    wire        engine_clock;

    rex_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (changed || phase != PHASE_IDLE),
        .test_enable (scan_en),
        .gclk        (engine_clock)
    );

    always @(posedge engine_clock or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            step <= 4'd0;
            work_tap <= 2'd0;
            work_offset <= 9'd0;
            work_period <= 9'd0;
            negative <= 1'b0;
            remainder <= 11'd0;
            divisor <= 19'd0;
            walker <= 8'd0;
            engine_positions <= {8*X{1'b0}};
            published <= 1'b0;
            published_tap <= 2'd0;
            published_offset <= 9'd0;
            published_period <= 9'd0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (changed) begin
                        work_tap <= tap;
                        work_offset <= target_offset;
                        work_period <= target_period;
                        negative <= signed_base[11];
                        remainder <= base_magnitude;
                        divisor <= {target_period, 10'd0};
                        step <= 4'd10;
                        phase <= PHASE_DIVIDE;
                    end
                end
                PHASE_DIVIDE: begin
                    if ({8'd0, remainder} >= divisor)
                        remainder <= remainder - divisor[10:0];
                    divisor <= divisor >> 1;
                    step <= step - 4'd1;
                    if (step == 4'd0)
                        phase <= PHASE_SIGN;
                end
                PHASE_SIGN: begin
                    if (negative && remainder != 11'd0)
                        walker <= work_period[7:0] - remainder[7:0];
                    else
                        walker <= remainder[7:0];
                    step <= LAST_LAG;
                    published <= 1'b0;
                    phase <= PHASE_POINTERS;
                end
                default: begin
                    engine_positions <= {walker, engine_positions[8*X-1:8]};
                    walker <= step_position(walker, work_period);
                    step <= step - 4'd1;
                    if (step == 4'd0) begin
                        published <= 1'b1;
                        published_tap <= work_tap;
                        published_offset <= work_offset;
                        published_period <= work_period;
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // Next mask row words
    reg [3:0] next_count;
    reg       next_parity;
    reg [3:0] words_needed;
    reg [7:0] word_write;

    wire [8:0] row_period = legal_period(next_period);
    wire       word_matches = mask_valid && !mask_first && (mask_parity == next_parity) && (next_count != 4'd0) && (next_count < 4'd8);

    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            word_write[i] = mask_first ? (mask_valid && i == 0) : (word_matches && next_count == i[3:0]);
    end

    // Row swap at a line end or a line start
    // The current row is released at the end of its line, so that a row sent early
    // for the line after next cannot overwrite the next row before it is taken.
    // A late row is reported with the line's second pixel, so a dropped line reports nothing.
    reg  current_valid;
    reg  current_parity;
    reg  line_parity;
    reg  late_pending;
    wire want_parity = line_start ? sweep_parity_next : !line_parity;
    wire next_ready = (next_count != 4'd0) && (next_count >= words_needed) && (next_parity == want_parity);
    wire keep = line_start && !line_end && current_valid && (current_parity == sweep_parity_next);
    wire swap = (line_start || line_end) && !keep && next_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_count <= 4'd0;
            next_parity <= 1'b0;
            words_needed <= 4'd0;
            current_valid <= 1'b0;
            current_parity <= 1'b0;
            line_parity <= 1'b0;
            late_pending <= 1'b0;
            mask_late <= 1'b0;
        end else begin
            words_needed <= row_period[8:5] + {3'd0, row_period[4:0] != 5'd0};
            if (mask_valid && mask_first) begin
                next_count <= 4'd1;
                next_parity <= mask_parity;
            end else if (swap) begin
                next_count <= 4'd0;
            end else if (word_matches) begin
                next_count <= next_count + 4'd1;
            end
            if (swap) begin
                current_valid <= 1'b1;
                current_parity <= next_parity;
            end else if (line_end) begin
                current_valid <= 1'b0;
            end
            if (line_start) begin
                line_parity <= sweep_parity_next;
                late_pending <= !keep && !swap && loop_enable;
            end else if (sweep_valid && !sweep_first) begin
                late_pending <= 1'b0;
            end
            mask_late <= late_pending && sweep_valid && !sweep_first;
        end
    end

    // Mask row storage
    wire [255:0] next_row;
    reg  [255:0] current_row;
    wire [7:0]   word_clock;
    wire         current_clock;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_word
            rex_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (word_write[w]),
                .test_enable (scan_en),
                .gclk        (word_clock[w])
            );

            reg [31:0] word_data;

            always @(posedge word_clock[w] or negedge rst_n) begin
                if (!rst_n)
                    word_data <= 32'd0;
                else
                    word_data <= mask_data;
            end

            assign next_row[32*w +: 32] = word_data;
        end
    endgenerate

    rex_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (swap),
        .test_enable (scan_en),
        .gclk        (current_clock)
    );

    always @(posedge current_clock or negedge rst_n) begin
        if (!rst_n)
            current_row <= 256'd0;
        else
            current_row <= next_row;
    end

    // Line qualification
    // Sums stay zero before line 4, without the mask row, or without a window base
    // for the offset and period that this line start takes.
    reg  [2:0] lines_seen;
    reg        line_ok;
    wire [2:0] lines_now = lines_seen + {2'd0, line_end && lines_seen != 3'd4};
    wire       base_ready = published && (published_tap == tap) && (published_offset == target_offset) && (published_period == target_period);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_seen <= 3'd0;
            line_ok <= 1'b0;
        end else begin
            lines_seen <= lines_now;
            if (line_start)
                line_ok <= (lines_now == 3'd4) && (keep || swap) && base_ready;
        end
    end

    // Window positions
    reg [8*X-1:0] position;
    reg [8:0]     position_period;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= {8*X{1'b0}};
            position_period <= 9'd256;
        end else if (line_start) begin
            position <= engine_positions;
            position_period <= published_period;
        end else if (sweep_valid) begin
            for (b = 0; b < X; b = b + 1)
                position[8*b +: 8] <= step_position(position[8*b +: 8], position_period);
        end
    end

    // Mask bit of every lag column
    reg [X-1:0] window;
    always @(*) begin
        for (lag_index = 0; lag_index < X; lag_index = lag_index + 1)
            window[lag_index] = current_row[position[8*lag_index +: 8]];
    end

    // Column pixels, zero where filled
    reg [59:0] column_pixels;
    always @(*) begin
        for (a = 0; a < 4; a = a + 1)
            column_pixels[12*a +: 12] = sweep_rows[16*(3-a) + 15] ? 12'd0 : sweep_rows[16*(3-a) +: 12];
        column_pixels[48 +: 12] = sweep_pixel;
    end

    // Product stage, one pixel copy per row and one window and restart copy per lag
    reg [59:0]     f_pixels;
    reg [LAGS-1:0] f_window;
    reg [LAGS-1:0] f_restart;
    reg            f_valid;
    reg            f_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_pixels <= 60'd0;
            f_window <= {LAGS{1'b0}};
            f_restart <= {LAGS{1'b0}};
            f_valid <= 1'b0;
            f_end <= 1'b0;
        end else begin
            f_pixels <= line_ok ? column_pixels : 60'd0;
            for (copy_index = 0; copy_index < 5; copy_index = copy_index + 1)
                f_window[X*copy_index +: X] <= window;
            f_restart <= {LAGS{sweep_valid && sweep_first}};
            f_valid <= sweep_valid;
            f_end <= line_done && line_done_accepted;
        end
    end

    // Accumulators
    wire accumulate_clock;

    rex_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (f_valid),
        .test_enable (scan_en),
        .gclk        (accumulate_clock)
    );

    reg [24*LAGS-1:0] sums;

    always @(posedge accumulate_clock or negedge rst_n) begin
        if (!rst_n) begin
            sums <= {24*LAGS{1'b0}};
        end else begin
            for (row_index = 0; row_index < 5; row_index = row_index + 1) begin
                for (column_index = 0; column_index < X; column_index = column_index + 1)
                    sums[24*(X*row_index+column_index) +: 24] <= (f_restart[X*row_index+column_index] ? 24'd0 : sums[24*(X*row_index+column_index) +: 24]) + (f_window[X*row_index+column_index] ? {12'd0, f_pixels[12*row_index +: 12]} : 24'd0);
            end
        end
    end

    // Send control
    // A line that ends while the previous sums are still being sent is not sent.
    reg  [5:0] word;
    wire       load = f_end && (!corr_valid || corr_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
            corr_last <= 1'b0;
            word <= 6'd0;
        end else if (load) begin
            corr_valid <= 1'b1;
            corr_last <= 1'b0;
            word <= 6'd0;
        end else if (corr_valid) begin
            corr_valid <= !corr_last;
            corr_last <= word == LAST_BUT_ONE;
            word <= word + 6'd1;
        end
    end

    // Holding registers, shifted out from index 0
    wire hold_clock;

    rex_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (load || corr_valid),
        .test_enable (scan_en),
        .gclk        (hold_clock)
    );

    reg [24*LAGS-1:0] holding;

    always @(posedge hold_clock or negedge rst_n) begin
        if (!rst_n)
            holding <= {24*LAGS{1'b0}};
        else if (load)
            holding <= sums;
        else
            holding <= {24'd0, holding[24*LAGS-1:24]};
    end

    assign corr_data = holding[23:0];

endmodule
