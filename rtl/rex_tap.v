// Tap partition

`include "rex_params.vh"

module rex_tap #(
    parameter CORR_LAGS_X = `REX_CORR_LAGS_X
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pix_valid,
    input  wire        pix_line_start,
    input  wire [11:0] pix_data,
    input  wire        mask_valid,
    input  wire        mask_first,
    input  wire        mask_parity,
    input  wire [31:0] mask_data,
    input  wire        ofs_valid,
    input  wire [15:0] ofs_x,
    input  wire [15:0] ofs_y,
    input  wire [15:0] ofs_common_x,
    output wire        corr_valid,
    output wire        corr_last,
    output wire [23:0] corr_data,
    output reg         line_start_seen,
    output reg         line_end_seen,
    output wire        seam_out_valid,
    output wire [15:0] seam_out_data,
    input  wire        seam_in_valid,
    input  wire [15:0] seam_in_data,
    output wire        clu_valid,
    output wire [47:0] clu_data,
    input  wire        clu_credit,
    input  wire [1:0]  cfg_tap,
    input  wire        cfg_bank,
    input  wire [19:0] cfg_lattice_x0,
    input  wire [15:0] cfg_lattice_px,
    input  wire [15:0] cfg_lattice_y0,
    input  wire [15:0] cfg_lattice_py,
    input  wire [8:0]  cfg_mask_period,
    input  wire [11:0] cfg_saturation,
    input  wire [11:0] cfg_dark,
    input  wire [10:0] cfg_window_first,
    input  wire [10:0] cfg_window_last,
    input  wire        cfg_loop_enable,
    output wire        stat_overflow,
    output wire        stat_line_error,
    output wire        stat_mask_late,
    output wire        stat_skip,
    output wire        stat_illegal,
    input  wire        scan_en,
    input  wire        test_mode,
    // The scan inputs stay open until the flow stitches the chains
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // Partition reset
    wire core_rst_n;

    rex_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Input registers
    reg        pixel_valid;
    reg        pixel_start;
    reg [11:0] pixel_data;
    reg        mask_word_valid;
    reg        mask_word_first;
    reg        mask_word_parity;
    reg [31:0] mask_word;
    reg        offset_valid;
    reg [15:0] offset_x;
    reg [15:0] offset_y;
    reg [15:0] offset_common_x;
    reg [1:0]  tap;
    reg        bank;
    reg [19:0] lattice_x0;
    reg [15:0] lattice_px;
    reg [15:0] lattice_y0;
    reg [15:0] lattice_py;
    reg [8:0]  mask_period;
    reg [11:0] saturation;
    reg [11:0] dark;
    reg [10:0] window_first;
    reg [10:0] window_last;
    reg        loop_enable;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pixel_valid <= 1'b0;
            pixel_start <= 1'b0;
            pixel_data <= 12'd0;
            mask_word_valid <= 1'b0;
            mask_word_first <= 1'b0;
            mask_word_parity <= 1'b0;
            mask_word <= 32'd0;
            offset_valid <= 1'b0;
            offset_x <= 16'd0;
            offset_y <= 16'd0;
            offset_common_x <= 16'd0;
            tap <= 2'd0;
            bank <= 1'b0;
            lattice_x0 <= 20'd0;
            lattice_px <= 16'd0;
            lattice_y0 <= 16'd0;
            lattice_py <= 16'd0;
            mask_period <= 9'd0;
            saturation <= 12'd0;
            dark <= 12'd0;
            window_first <= 11'd0;
            window_last <= 11'd0;
            loop_enable <= 1'b0;
        end else begin
            pixel_valid <= pix_valid;
            pixel_start <= pix_line_start;
            pixel_data <= pix_data;
            mask_word_valid <= mask_valid;
            mask_word_first <= mask_first;
            mask_word_parity <= mask_parity;
            mask_word <= mask_data;
            offset_valid <= ofs_valid;
            offset_x <= ofs_x;
            offset_y <= ofs_y;
            offset_common_x <= ofs_common_x;
            tap <= cfg_tap;
            bank <= cfg_bank;
            lattice_x0 <= cfg_lattice_x0;
            lattice_px <= cfg_lattice_px;
            lattice_y0 <= cfg_lattice_y0;
            lattice_py <= cfg_lattice_py;
            mask_period <= cfg_mask_period;
            saturation <= cfg_saturation;
            dark <= cfg_dark;
            window_first <= cfg_window_first;
            window_last <= cfg_window_last;
            loop_enable <= cfg_loop_enable;
        end
    end

    // Line buffer
    wire        sweep_first_next;
    wire        sweep_parity_next;
    wire        line_done_next;
    wire        line_done_accepted_next;
    wire        sweep_valid;
    wire        sweep_first;
    wire [8:0]  sweep_column;
    wire        sweep_parity;
    wire [11:0] sweep_pixel;
    wire [95:0] sweep_rows;
    wire        line_done;
    wire        line_done_accepted;
    wire [9:0]  line_done_length;

    rex_linebuf u_linebuf (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .pixel_valid             (pixel_valid),
        .pixel_start             (pixel_start),
        .pixel_data              (pixel_data),
        .tap                     (tap),
        .saturation              (saturation),
        .dark                    (dark),
        .window_first            (window_first),
        .window_last             (window_last),
        .sweep_first_next        (sweep_first_next),
        .sweep_parity_next       (sweep_parity_next),
        .line_done_next          (line_done_next),
        .line_done_accepted_next (line_done_accepted_next),
        .sweep_valid             (sweep_valid),
        .sweep_first             (sweep_first),
        .sweep_column            (sweep_column),
        .sweep_parity            (sweep_parity),
        .sweep_pixel             (sweep_pixel),
        .sweep_rows              (sweep_rows),
        .line_done               (line_done),
        .line_done_accepted      (line_done_accepted),
        .line_done_length        (line_done_length),
        .line_error              (stat_line_error)
    );

    // Offsets of the latest update
    reg [15:0] update_ofs_x;
    reg [15:0] update_ofs_y;
    reg [15:0] update_ofs_common_x;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            update_ofs_x <= 16'd0;
            update_ofs_y <= 16'd0;
            update_ofs_common_x <= 16'd0;
        end else if (offset_valid) begin
            update_ofs_x <= offset_x;
            update_ofs_y <= offset_y;
            update_ofs_common_x <= offset_common_x;
        end
    end

    // Track the accepted line in progress
    // A line is accepted with its second pixel and ends with line_done, so a dropped line never sets this.
    wire line_second = sweep_valid && (sweep_column == 9'd1);
    reg  line_accepted;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            line_accepted <= 1'b0;
        else if (line_done && line_done_accepted)
            line_accepted <= 1'b0;
        else if (line_second)
            line_accepted <= 1'b1;
    end

    // Offsets for the next line start
    // The update of line n arrives after line n ends. It is taken for the next line start only once line n+1
    // has been accepted, because after idle cycles or a dropped line it can arrive before line n+1 starts.
    reg [15:0] next_ofs_x;
    reg [15:0] next_ofs_y;
    reg [15:0] next_ofs_common_x;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            next_ofs_x <= 16'd0;
            next_ofs_y <= 16'd0;
            next_ofs_common_x <= 16'd0;
        end else if (offset_valid && (line_accepted || line_second)) begin
            next_ofs_x <= offset_x;
            next_ofs_y <= offset_y;
            next_ofs_common_x <= offset_common_x;
        end else if (line_second) begin
            next_ofs_x <= update_ofs_x;
            next_ofs_y <= update_ofs_y;
            next_ofs_common_x <= update_ofs_common_x;
        end
    end

    // Line settings, loaded at the edge that raises sweep_first
    // Round the x offset to whole pixels for the mask window
    wire [8:0] next_ofs_x_rounded = {next_ofs_x[15], next_ofs_x[15:8]} + {8'd0, next_ofs_x[7]};

    reg [15:0] line_ofs_x;
    reg [15:0] line_ofs_y;
    reg [15:0] line_ofs_common_x;
    reg [19:0] line_lattice_x0;
    reg [15:0] line_lattice_px;
    reg [15:0] line_lattice_y0;
    reg [15:0] line_lattice_py;
    reg        line_bank;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            line_ofs_x <= 16'd0;
            line_ofs_y <= 16'd0;
            line_ofs_common_x <= 16'd0;
            line_lattice_x0 <= 20'd0;
            line_lattice_px <= 16'd0;
            line_lattice_y0 <= 16'd0;
            line_lattice_py <= 16'd0;
            line_bank <= 1'b0;
        end else if (sweep_first_next) begin
            line_ofs_x <= next_ofs_x;
            line_ofs_y <= next_ofs_y;
            line_ofs_common_x <= next_ofs_common_x;
            line_lattice_x0 <= lattice_x0;
            line_lattice_px <= lattice_px;
            line_lattice_y0 <= lattice_y0;
            line_lattice_py <= lattice_py;
            line_bank <= bank;
        end
    end

    // Strip correlator
    rex_correlator #(
        .CORR_LAGS_X (CORR_LAGS_X)
    ) u_correlator (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .tap                     (tap),
        .loop_enable             (loop_enable),
        .next_offset_pixels      (next_ofs_x_rounded),
        .next_period             (mask_period),
        .mask_valid              (mask_word_valid),
        .mask_first              (mask_word_first),
        .mask_parity             (mask_word_parity),
        .mask_data               (mask_word),
        .sweep_first_next        (sweep_first_next),
        .sweep_parity_next       (sweep_parity_next),
        .line_done_next          (line_done_next),
        .line_done_accepted_next (line_done_accepted_next),
        .sweep_valid             (sweep_valid),
        .sweep_first             (sweep_first),
        .sweep_pixel             (sweep_pixel),
        .sweep_rows              (sweep_rows[63:0]),
        .line_done               (line_done),
        .line_done_accepted      (line_done_accepted),
        .corr_valid              (corr_valid),
        .corr_last               (corr_last),
        .corr_data               (corr_data),
        .mask_late               (stat_mask_late)
    );

    // Lattice generator
    wire        row_start;
    wire [2:0]  row_depth;
    wire [7:0]  row_fy;
    wire [11:0] row_index;
    wire        cluster_valid;
    wire        cluster_ready;
    wire [8:0]  cluster_index;
    wire [12:0] cluster_x0;
    wire [3:0]  cluster_phase;
    wire        cluster_skip;

    rex_lattice u_lattice (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .cfg_tap            (tap),
        .sweep_first        (sweep_first),
        .line_done          (line_done),
        .line_done_accepted (line_done_accepted),
        .line_ofs_x         (line_ofs_x),
        .line_ofs_y         (line_ofs_y),
        .line_ofs_common_x  (line_ofs_common_x),
        .line_lattice_x0    (line_lattice_x0),
        .line_lattice_px    (line_lattice_px),
        .line_lattice_y0    (line_lattice_y0),
        .line_lattice_py    (line_lattice_py),
        .line_bank          (line_bank),
        .row_start          (row_start),
        .row_depth          (row_depth),
        .row_fy             (row_fy),
        .row_index          (row_index),
        .cluster_valid      (cluster_valid),
        .cluster_ready      (cluster_ready),
        .cluster_index      (cluster_index),
        .cluster_x0         (cluster_x0),
        .cluster_phase      (cluster_phase),
        .cluster_skip       (cluster_skip),
        .stat_skip          (stat_skip),
        .stat_illegal       (stat_illegal)
    );

    // Resampler
    // It gets rows n-3 to n-6 only, because the row pair of a due cluster row never reaches rows n-1 and n-2.
    wire        record_valid;
    wire [41:0] record_data;

    rex_resampler u_resampler (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .cfg_tap            (tap),
        .sweep_valid        (sweep_valid),
        .sweep_first        (sweep_first),
        .sweep_column       (sweep_column),
        .sweep_parity       (sweep_parity),
        .sweep_rows         (sweep_rows[95:32]),
        .line_done          (line_done),
        .line_done_accepted (line_done_accepted),
        .line_done_length   (line_done_length),
        .row_start          (row_start),
        .row_depth          (row_depth),
        .row_fy             (row_fy),
        .row_index          (row_index),
        .cluster_valid      (cluster_valid),
        .cluster_ready      (cluster_ready),
        .cluster_index      (cluster_index),
        .cluster_x0         (cluster_x0),
        .cluster_phase      (cluster_phase),
        .cluster_skip       (cluster_skip),
        .seam_in_valid      (seam_in_valid),
        .seam_in_data       (seam_in_data),
        .seam_out_valid     (seam_out_valid),
        .seam_out_data      (seam_out_data),
        .record_valid       (record_valid),
        .record_data        (record_data)
    );

    // Cluster record FIFO
    rex_cluster_fifo u_fifo (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .cfg_tap       (tap),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .clu_valid     (clu_valid),
        .clu_data      (clu_data),
        .clu_credit    (clu_credit),
        .stat_overflow (stat_overflow)
    );

    // Line events
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            line_start_seen <= 1'b0;
            line_end_seen <= 1'b0;
        end else begin
            line_start_seen <= sweep_first;
            line_end_seen <= line_done && line_done_accepted;
        end
    end

    // Scan outputs
    assign scan_out = 4'b0000;

endmodule
