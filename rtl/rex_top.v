// Pearlfish-REX top level

`include "rex_params.vh"

module rex_top #(
    parameter CORR_LAGS_X = `REX_CORR_LAGS_X
) (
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

    // Byte offsets and protection are ignored, and the top's own scan inputs stay open until the flow stitches its chains.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] axi_awaddr,
    input  wire [2:0]  axi_awprot,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    output wire [1:0]  axi_bresp,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    input  wire [11:0] axi_araddr,
    input  wire [2:0]  axi_arprot,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        axi_rvalid,
    input  wire        axi_rready,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
    /* verilator lint_on UNUSEDSIGNAL */
);

    // Resets
    wire         core_request_n;
    wire         axi_request_n;
    reg  [1:0]   core_reset_hold;
    reg  [1:0]   axi_reset_hold;
    wire         core_rst_n;
    wire         axi_rst_n;
    wire [3:0]   reset_station;
    wire [3:0]   tap_rst_n;

    // Partition outputs
    wire [3:0]   tap_corr_valid;
    wire [3:0]   tap_corr_last;
    wire [95:0]  tap_corr_data;
    wire [3:0]   tap_line_start_seen;
    wire [3:0]   tap_line_end_seen;
    // Tap 0 has no left neighbour for its seam columns.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   tap_seam_valid;
    wire [63:0]  tap_seam_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   tap_clu_valid;
    wire [191:0] tap_clu_data;
    wire [3:0]   tap_stat_overflow;
    wire [3:0]   tap_stat_line_error;
    wire [3:0]   tap_stat_mask_late;
    wire [3:0]   tap_stat_skip;
    wire [3:0]   tap_stat_illegal;
    wire [15:0]  tap_scan_out;

    // Outbound stations next to the partitions
    wire [50:0]  outbound_seam;
    wire [3:0]   outbound_clu_valid;
    wire [191:0] outbound_clu_data;
    wire [131:0] outbound_sums;

    // Middle stations
    wire [3:0]   middle_corr_valid;
    wire [3:0]   middle_corr_last;
    wire [95:0]  middle_corr_data;
    wire [3:0]   middle_line_start_seen;
    wire [3:0]   middle_line_end_seen;
    wire [3:0]   middle_stat_overflow;
    wire [3:0]   middle_stat_line_error;
    wire [3:0]   middle_stat_mask_late;
    wire [3:0]   middle_stat_skip;
    wire [3:0]   middle_stat_illegal;
    wire         middle_ofs_valid;
    wire [63:0]  middle_ofs_x;
    wire [63:0]  middle_ofs_y;
    wire [15:0]  middle_ofs_common_x;

    // Inbound stations next to the partitions
    wire [3:0]   inbound_cfg_bank;
    wire [79:0]  inbound_cfg_lattice_x0;
    wire [63:0]  inbound_cfg_lattice_px;
    wire [63:0]  inbound_cfg_lattice_y0;
    wire [63:0]  inbound_cfg_lattice_py;
    wire [35:0]  inbound_cfg_mask_period;
    wire [47:0]  inbound_cfg_saturation;
    wire [47:0]  inbound_cfg_dark;
    wire [43:0]  inbound_cfg_window_first;
    wire [43:0]  inbound_cfg_window_last;
    wire [3:0]   inbound_cfg_loop_enable;
    wire [3:0]   inbound_mask_valid;
    wire [3:0]   inbound_mask_first;
    wire [3:0]   inbound_mask_parity;
    wire [127:0] inbound_mask_data;
    wire [3:0]   inbound_credit;
    wire [3:0]   inbound_ofs_valid;
    wire [63:0]  inbound_ofs_x;
    wire [63:0]  inbound_ofs_y;
    wire [63:0]  inbound_ofs_common_x;
    wire [50:0]  inbound_seam;

    // Register port
    wire         cfg_loop_enable;
    wire         active_bank;
    wire         active_bank_loaded;
    wire [19:0]  cfg_lattice_x0;
    wire [15:0]  cfg_lattice_px;
    wire [15:0]  cfg_lattice_y0;
    wire [15:0]  cfg_lattice_py;
    wire [8:0]   cfg_mask_period;
    wire [5:0]   cfg_mask_rows;
    wire [11:0]  cfg_saturation;
    wire [11:0]  cfg_dark;
    wire [10:0]  cfg_window_first;
    wire [10:0]  cfg_window_last;
    wire [25:0]  cfg_curvature;
    wire [23:0]  cfg_margin;
    wire [2:0]   cfg_gain_jitter;
    wire [2:0]   cfg_gain_yaw;
    wire         mask_port_enable;
    wire         mask_port_write;
    wire [7:0]   mask_port_address;
    wire [31:0]  mask_port_write_data;
    wire [1:0]   mask_port_write_mask;
    wire [31:0]  mask_port_read_data;

    // Tracking loop and mask stream
    wire         ofs_valid;
    wire [63:0]  ofs_x;
    wire [63:0]  ofs_y;
    wire [15:0]  ofs_common_x;
    wire         stream_request;
    wire [19:0]  stream_row;
    wire [3:0]   stream_parity;
    wire         stream_idle;
    wire         stat_saturated;
    wire [15:0]  line_count0;
    wire [3:0]   mask_valid;
    wire         mask_first;
    wire         mask_parity;
    wire [31:0]  mask_data;

    // Merge
    wire [3:0]   record_credit;

    genvar tap;

    // Reset synchronizers
    rex_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_request_n)
    );

    rex_reset_sync u_axi_reset_sync (
        .clk       (aclk),
        .rst_n     (aresetn),
        .test_mode (test_mode),
        .rst_n_out (axi_request_n)
    );

    // Domain clears
    // A synchronized request first closes the other domain's side of the register port, and the domain is cleared
    // two of its own clock edges later, so that no register read across the two domains clears while it is sampled.
    // Like the synchronizers, these registers have no reset, because a reset would assert them between clock edges.
    always @(posedge clk) begin
        core_reset_hold <= {core_reset_hold[0], core_request_n};
    end

    always @(posedge aclk) begin
        axi_reset_hold <= {axi_reset_hold[0], axi_request_n};
    end

    assign core_rst_n = test_mode ? rst_n : core_reset_hold[1];
    assign axi_rst_n = test_mode ? aresetn : axi_reset_hold[1];

    // Check the reset order at the crossing
    // Each domain's clear must come after its synchronized request has closed the other side. Only clears that a
    // port reset started are checked, because from a random power-up state the delay registers can fall by themselves.
    always @(negedge axi_rst_n) begin
        if (!aresetn)
            assert (!axi_request_n);
    end

    always @(negedge core_rst_n) begin
        if (!rst_n)
            assert (!core_request_n);
    end

    // Partition resets
    // In test mode the port drives them, because the reset stations lie on scan chains and would reset the partitions while shifting.
    assign tap_rst_n = test_mode ? {4{rst_n}} : reset_station;

    // Partition scan chains
    assign scan_out = {4'd0, tap_scan_out};

    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_station

            // Reset station
            rex_station #(
                .WIDTH (1)
            ) u_reset_station (
                .clk      (clk),
                .rst_n    (core_rst_n),
                .data_in  (1'b1),
                .data_out (reset_station[tap])
            );

            // Outbound station
            // Record column bits 27:25 are always zero, because a line holds at most 512 clusters,
            // so they are tied here rather than registered from the partition's constant pins.
            rex_station #(
                .WIDTH (79)
            ) u_outbound_station (
                .clk      (clk),
                .rst_n    (core_rst_n),
                .data_in  ({tap_clu_valid[tap],
                            tap_clu_data[48*tap+28 +: 20],
                            tap_clu_data[48*tap +: 25],
                            tap_stat_overflow[tap],
                            tap_stat_line_error[tap],
                            tap_stat_mask_late[tap],
                            tap_stat_skip[tap],
                            tap_stat_illegal[tap],
                            tap_line_start_seen[tap],
                            tap_line_end_seen[tap],
                            tap_corr_valid[tap],
                            tap_corr_last[tap],
                            tap_corr_data[24*tap +: 24]}),
                .data_out ({outbound_clu_valid[tap],
                            outbound_clu_data[48*tap+28 +: 20],
                            outbound_clu_data[48*tap +: 25],
                            outbound_sums[33*tap +: 33]})
            );

            assign outbound_clu_data[48*tap+25 +: 3] = 3'd0;

            // Middle station for sums and status
            rex_station #(
                .WIDTH (33)
            ) u_sum_middle_station (
                .clk      (clk),
                .rst_n    (core_rst_n),
                .data_in  (outbound_sums[33*tap +: 33]),
                .data_out ({middle_stat_overflow[tap],
                            middle_stat_line_error[tap],
                            middle_stat_mask_late[tap],
                            middle_stat_skip[tap],
                            middle_stat_illegal[tap],
                            middle_line_start_seen[tap],
                            middle_line_end_seen[tap],
                            middle_corr_valid[tap],
                            middle_corr_last[tap],
                            middle_corr_data[24*tap +: 24]})
            );

            // Inbound station
            rex_station #(
                .WIDTH (210)
            ) u_inbound_station (
                .clk      (clk),
                .rst_n    (core_rst_n),
                .data_in  ({active_bank,
                            cfg_lattice_x0,
                            cfg_lattice_px,
                            cfg_lattice_y0,
                            cfg_lattice_py,
                            cfg_mask_period,
                            cfg_saturation,
                            cfg_dark,
                            cfg_window_first,
                            cfg_window_last,
                            cfg_loop_enable,
                            mask_valid[tap],
                            mask_first,
                            mask_parity,
                            mask_data,
                            record_credit[tap],
                            middle_ofs_valid,
                            middle_ofs_x[16*tap +: 16],
                            middle_ofs_y[16*tap +: 16],
                            middle_ofs_common_x}),
                .data_out ({inbound_cfg_bank[tap],
                            inbound_cfg_lattice_x0[20*tap +: 20],
                            inbound_cfg_lattice_px[16*tap +: 16],
                            inbound_cfg_lattice_y0[16*tap +: 16],
                            inbound_cfg_lattice_py[16*tap +: 16],
                            inbound_cfg_mask_period[9*tap +: 9],
                            inbound_cfg_saturation[12*tap +: 12],
                            inbound_cfg_dark[12*tap +: 12],
                            inbound_cfg_window_first[11*tap +: 11],
                            inbound_cfg_window_last[11*tap +: 11],
                            inbound_cfg_loop_enable[tap],
                            inbound_mask_valid[tap],
                            inbound_mask_first[tap],
                            inbound_mask_parity[tap],
                            inbound_mask_data[32*tap +: 32],
                            inbound_credit[tap],
                            inbound_ofs_valid[tap],
                            inbound_ofs_x[16*tap +: 16],
                            inbound_ofs_y[16*tap +: 16],
                            inbound_ofs_common_x[16*tap +: 16]})
            );

            // Seam path to the left neighbour
            if (tap > 0) begin : g_seam_outbound
                rex_station #(
                    .WIDTH (17)
                ) u_seam_outbound_station (
                    .clk      (clk),
                    .rst_n    (core_rst_n),
                    .data_in  ({tap_seam_valid[tap], tap_seam_data[16*tap +: 16]}),
                    .data_out (outbound_seam[17*(tap - 1) +: 17])
                );
            end

            if (tap < 3) begin : g_seam_inbound
                rex_station #(
                    .WIDTH (17)
                ) u_seam_inbound_station (
                    .clk      (clk),
                    .rst_n    (core_rst_n),
                    .data_in  (outbound_seam[17*tap +: 17]),
                    .data_out (inbound_seam[17*tap +: 17])
                );
            end
        end
    endgenerate

    // Middle station for offsets
    rex_station #(
        .WIDTH (145)
    ) u_offset_middle_station (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  ({ofs_valid, ofs_x, ofs_y, ofs_common_x}),
        .data_out ({middle_ofs_valid, middle_ofs_x, middle_ofs_y, middle_ofs_common_x})
    );

    rex_tap u_tap0 (
        .clk              (clk),
        .rst_n            (tap_rst_n[0]),
        .pix_valid        (pix0_valid),
        .pix_line_start   (pix0_line_start),
        .pix_data         (pix0_data),
        .mask_valid       (inbound_mask_valid[0]),
        .mask_first       (inbound_mask_first[0]),
        .mask_parity      (inbound_mask_parity[0]),
        .mask_data        (inbound_mask_data[31:0]),
        .ofs_valid        (inbound_ofs_valid[0]),
        .ofs_x            (inbound_ofs_x[15:0]),
        .ofs_y            (inbound_ofs_y[15:0]),
        .ofs_common_x     (inbound_ofs_common_x[15:0]),
        .corr_valid       (tap_corr_valid[0]),
        .corr_last        (tap_corr_last[0]),
        .corr_data        (tap_corr_data[23:0]),
        .line_start_seen  (tap_line_start_seen[0]),
        .line_end_seen    (tap_line_end_seen[0]),
        .seam_out_valid   (tap_seam_valid[0]),
        .seam_out_data    (tap_seam_data[15:0]),
        .seam_in_valid    (inbound_seam[16]),
        .seam_in_data     (inbound_seam[15:0]),
        .clu_valid        (tap_clu_valid[0]),
        .clu_data         (tap_clu_data[47:0]),
        .clu_credit       (inbound_credit[0]),
        .cfg_tap          (2'd0),
        .cfg_bank         (inbound_cfg_bank[0]),
        .cfg_lattice_x0   (inbound_cfg_lattice_x0[19:0]),
        .cfg_lattice_px   (inbound_cfg_lattice_px[15:0]),
        .cfg_lattice_y0   (inbound_cfg_lattice_y0[15:0]),
        .cfg_lattice_py   (inbound_cfg_lattice_py[15:0]),
        .cfg_mask_period  (inbound_cfg_mask_period[8:0]),
        .cfg_saturation   (inbound_cfg_saturation[11:0]),
        .cfg_dark         (inbound_cfg_dark[11:0]),
        .cfg_window_first (inbound_cfg_window_first[10:0]),
        .cfg_window_last  (inbound_cfg_window_last[10:0]),
        .cfg_loop_enable  (inbound_cfg_loop_enable[0]),
        .stat_overflow    (tap_stat_overflow[0]),
        .stat_line_error  (tap_stat_line_error[0]),
        .stat_mask_late   (tap_stat_mask_late[0]),
        .stat_skip        (tap_stat_skip[0]),
        .stat_illegal     (tap_stat_illegal[0]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (tap_scan_out[3:0])
    );

    rex_tap u_tap1 (
        .clk              (clk),
        .rst_n            (tap_rst_n[1]),
        .pix_valid        (pix1_valid),
        .pix_line_start   (pix1_line_start),
        .pix_data         (pix1_data),
        .mask_valid       (inbound_mask_valid[1]),
        .mask_first       (inbound_mask_first[1]),
        .mask_parity      (inbound_mask_parity[1]),
        .mask_data        (inbound_mask_data[63:32]),
        .ofs_valid        (inbound_ofs_valid[1]),
        .ofs_x            (inbound_ofs_x[31:16]),
        .ofs_y            (inbound_ofs_y[31:16]),
        .ofs_common_x     (inbound_ofs_common_x[31:16]),
        .corr_valid       (tap_corr_valid[1]),
        .corr_last        (tap_corr_last[1]),
        .corr_data        (tap_corr_data[47:24]),
        .line_start_seen  (tap_line_start_seen[1]),
        .line_end_seen    (tap_line_end_seen[1]),
        .seam_out_valid   (tap_seam_valid[1]),
        .seam_out_data    (tap_seam_data[31:16]),
        .seam_in_valid    (inbound_seam[33]),
        .seam_in_data     (inbound_seam[32:17]),
        .clu_valid        (tap_clu_valid[1]),
        .clu_data         (tap_clu_data[95:48]),
        .clu_credit       (inbound_credit[1]),
        .cfg_tap          (2'd1),
        .cfg_bank         (inbound_cfg_bank[1]),
        .cfg_lattice_x0   (inbound_cfg_lattice_x0[39:20]),
        .cfg_lattice_px   (inbound_cfg_lattice_px[31:16]),
        .cfg_lattice_y0   (inbound_cfg_lattice_y0[31:16]),
        .cfg_lattice_py   (inbound_cfg_lattice_py[31:16]),
        .cfg_mask_period  (inbound_cfg_mask_period[17:9]),
        .cfg_saturation   (inbound_cfg_saturation[23:12]),
        .cfg_dark         (inbound_cfg_dark[23:12]),
        .cfg_window_first (inbound_cfg_window_first[21:11]),
        .cfg_window_last  (inbound_cfg_window_last[21:11]),
        .cfg_loop_enable  (inbound_cfg_loop_enable[1]),
        .stat_overflow    (tap_stat_overflow[1]),
        .stat_line_error  (tap_stat_line_error[1]),
        .stat_mask_late   (tap_stat_mask_late[1]),
        .stat_skip        (tap_stat_skip[1]),
        .stat_illegal     (tap_stat_illegal[1]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (tap_scan_out[7:4])
    );

    rex_tap u_tap2 (
        .clk              (clk),
        .rst_n            (tap_rst_n[2]),
        .pix_valid        (pix2_valid),
        .pix_line_start   (pix2_line_start),
        .pix_data         (pix2_data),
        .mask_valid       (inbound_mask_valid[2]),
        .mask_first       (inbound_mask_first[2]),
        .mask_parity      (inbound_mask_parity[2]),
        .mask_data        (inbound_mask_data[95:64]),
        .ofs_valid        (inbound_ofs_valid[2]),
        .ofs_x            (inbound_ofs_x[47:32]),
        .ofs_y            (inbound_ofs_y[47:32]),
        .ofs_common_x     (inbound_ofs_common_x[47:32]),
        .corr_valid       (tap_corr_valid[2]),
        .corr_last        (tap_corr_last[2]),
        .corr_data        (tap_corr_data[71:48]),
        .line_start_seen  (tap_line_start_seen[2]),
        .line_end_seen    (tap_line_end_seen[2]),
        .seam_out_valid   (tap_seam_valid[2]),
        .seam_out_data    (tap_seam_data[47:32]),
        .seam_in_valid    (inbound_seam[50]),
        .seam_in_data     (inbound_seam[49:34]),
        .clu_valid        (tap_clu_valid[2]),
        .clu_data         (tap_clu_data[143:96]),
        .clu_credit       (inbound_credit[2]),
        .cfg_tap          (2'd2),
        .cfg_bank         (inbound_cfg_bank[2]),
        .cfg_lattice_x0   (inbound_cfg_lattice_x0[59:40]),
        .cfg_lattice_px   (inbound_cfg_lattice_px[47:32]),
        .cfg_lattice_y0   (inbound_cfg_lattice_y0[47:32]),
        .cfg_lattice_py   (inbound_cfg_lattice_py[47:32]),
        .cfg_mask_period  (inbound_cfg_mask_period[26:18]),
        .cfg_saturation   (inbound_cfg_saturation[35:24]),
        .cfg_dark         (inbound_cfg_dark[35:24]),
        .cfg_window_first (inbound_cfg_window_first[32:22]),
        .cfg_window_last  (inbound_cfg_window_last[32:22]),
        .cfg_loop_enable  (inbound_cfg_loop_enable[2]),
        .stat_overflow    (tap_stat_overflow[2]),
        .stat_line_error  (tap_stat_line_error[2]),
        .stat_mask_late   (tap_stat_mask_late[2]),
        .stat_skip        (tap_stat_skip[2]),
        .stat_illegal     (tap_stat_illegal[2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (tap_scan_out[11:8])
    );

    rex_tap u_tap3 (
        .clk              (clk),
        .rst_n            (tap_rst_n[3]),
        .pix_valid        (pix3_valid),
        .pix_line_start   (pix3_line_start),
        .pix_data         (pix3_data),
        .mask_valid       (inbound_mask_valid[3]),
        .mask_first       (inbound_mask_first[3]),
        .mask_parity      (inbound_mask_parity[3]),
        .mask_data        (inbound_mask_data[127:96]),
        .ofs_valid        (inbound_ofs_valid[3]),
        .ofs_x            (inbound_ofs_x[63:48]),
        .ofs_y            (inbound_ofs_y[63:48]),
        .ofs_common_x     (inbound_ofs_common_x[63:48]),
        .corr_valid       (tap_corr_valid[3]),
        .corr_last        (tap_corr_last[3]),
        .corr_data        (tap_corr_data[95:72]),
        .line_start_seen  (tap_line_start_seen[3]),
        .line_end_seen    (tap_line_end_seen[3]),
        .seam_out_valid   (tap_seam_valid[3]),
        .seam_out_data    (tap_seam_data[63:48]),
        .seam_in_valid    (1'b0),
        .seam_in_data     (16'd0),
        .clu_valid        (tap_clu_valid[3]),
        .clu_data         (tap_clu_data[191:144]),
        .clu_credit       (inbound_credit[3]),
        .cfg_tap          (2'd3),
        .cfg_bank         (inbound_cfg_bank[3]),
        .cfg_lattice_x0   (inbound_cfg_lattice_x0[79:60]),
        .cfg_lattice_px   (inbound_cfg_lattice_px[63:48]),
        .cfg_lattice_y0   (inbound_cfg_lattice_y0[63:48]),
        .cfg_lattice_py   (inbound_cfg_lattice_py[63:48]),
        .cfg_mask_period  (inbound_cfg_mask_period[35:27]),
        .cfg_saturation   (inbound_cfg_saturation[47:36]),
        .cfg_dark         (inbound_cfg_dark[47:36]),
        .cfg_window_first (inbound_cfg_window_first[43:33]),
        .cfg_window_last  (inbound_cfg_window_last[43:33]),
        .cfg_loop_enable  (inbound_cfg_loop_enable[3]),
        .stat_overflow    (tap_stat_overflow[3]),
        .stat_line_error  (tap_stat_line_error[3]),
        .stat_mask_late   (tap_stat_mask_late[3]),
        .stat_skip        (tap_stat_skip[3]),
        .stat_illegal     (tap_stat_illegal[3]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (tap_scan_out[15:12])
    );

    rex_tracking #(
        .CORR_LAGS_X (CORR_LAGS_X)
    ) u_tracking (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cfg_loop_enable (cfg_loop_enable),
        .cfg_curvature   (cfg_curvature),
        .cfg_margin      (cfg_margin),
        .cfg_gain_jitter (cfg_gain_jitter),
        .cfg_gain_yaw    (cfg_gain_yaw),
        .cfg_mask_rows   (cfg_mask_rows),
        .cfg_bank        (active_bank),
        .corr_valid      (middle_corr_valid),
        .corr_last       (middle_corr_last),
        .corr_data       (middle_corr_data),
        .line_start_seen (middle_line_start_seen),
        .line_end_seen   (middle_line_end_seen),
        .ofs_valid       (ofs_valid),
        .ofs_x           (ofs_x),
        .ofs_y           (ofs_y),
        .ofs_common_x    (ofs_common_x),
        .stream_request  (stream_request),
        .stream_row      (stream_row),
        .stream_parity   (stream_parity),
        .stat_saturated  (stat_saturated),
        .line_count0     (line_count0)
    );

    rex_mask_store u_mask_store (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .active_bank        (active_bank),
        .active_bank_loaded (active_bank_loaded),
        .cfg_mask_period    (cfg_mask_period),
        .port_enable        (mask_port_enable),
        .port_write         (mask_port_write),
        .port_address       (mask_port_address),
        .port_write_data    (mask_port_write_data),
        .port_write_mask    (mask_port_write_mask),
        .port_read_data     (mask_port_read_data),
        .stream_request     (stream_request),
        .stream_row         (stream_row),
        .stream_parity      (stream_parity),
        .stream_idle        (stream_idle),
        .mask_valid         (mask_valid),
        .mask_first         (mask_first),
        .mask_parity        (mask_parity),
        .mask_data          (mask_data)
    );

    rex_merge u_merge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .record_valid  (outbound_clu_valid),
        .record_data   (outbound_clu_data),
        .record_credit (record_credit),
        .rec_valid     (rec_valid),
        .rec_data      (rec_data),
        .rec_ready     (rec_ready)
    );

    rex_axi_regs #(
        .CORR_LAGS_X (CORR_LAGS_X)
    ) u_axi_regs (
        .clk                (clk),
        .aclk               (aclk),
        .rst_n              (core_rst_n),
        .axi_rst_n          (axi_rst_n),
        .core_request_n     (core_request_n),
        .axi_request_n      (axi_request_n),
        .axi_awaddr         (axi_awaddr[11:2]),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_bresp          (axi_bresp),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_araddr         (axi_araddr[11:2]),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .mask_enable        (mask_port_enable),
        .mask_write         (mask_port_write),
        .mask_address       (mask_port_address),
        .mask_write_data    (mask_port_write_data),
        .mask_write_mask    (mask_port_write_mask),
        .mask_read_data     (mask_port_read_data),
        .active_bank        (active_bank),
        .active_bank_loaded (active_bank_loaded),
        .stream_idle        (stream_idle),
        .line_start_seen    (middle_line_start_seen),
        .cfg_loop_enable    (cfg_loop_enable),
        .cfg_lattice_x0     (cfg_lattice_x0),
        .cfg_lattice_px     (cfg_lattice_px),
        .cfg_lattice_y0     (cfg_lattice_y0),
        .cfg_lattice_py     (cfg_lattice_py),
        .cfg_mask_period    (cfg_mask_period),
        .cfg_mask_rows      (cfg_mask_rows),
        .cfg_saturation     (cfg_saturation),
        .cfg_dark           (cfg_dark),
        .cfg_window_first   (cfg_window_first),
        .cfg_window_last    (cfg_window_last),
        .cfg_curvature      (cfg_curvature),
        .cfg_margin         (cfg_margin),
        .cfg_gain_jitter    (cfg_gain_jitter),
        .cfg_gain_yaw       (cfg_gain_yaw),
        .stat_overflow      (middle_stat_overflow),
        .stat_line_error    (middle_stat_line_error),
        .stat_mask_late     (middle_stat_mask_late),
        .stat_skip          (middle_stat_skip),
        .stat_illegal       (middle_stat_illegal),
        .stat_saturated     (stat_saturated),
        .offset_x           (ofs_x),
        .offset_y           (ofs_y),
        .offset_common_x    (ofs_common_x),
        .line_count         (line_count0)
    );

endmodule
