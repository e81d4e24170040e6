// Cluster lattice generator

`include "rex_params.vh"

module rex_lattice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  cfg_tap,
    input  wire        sweep_first,
    input  wire        line_done,
    input  wire        line_done_accepted,
    input  wire [15:0] line_ofs_x,
    input  wire [15:0] line_ofs_y,
    input  wire [15:0] line_ofs_common_x,
    input  wire [19:0] line_lattice_x0,
    input  wire [15:0] line_lattice_px,
    input  wire [15:0] line_lattice_y0,
    input  wire [15:0] line_lattice_py,
    input  wire        line_bank,
    output reg         row_start,
    output reg  [2:0]  row_depth,
    output reg  [7:0]  row_fy,
    output reg  [11:0] row_index,
    output reg         cluster_valid,
    input  wire        cluster_ready,
    output reg  [8:0]  cluster_index,
    output reg  [12:0] cluster_x0,
    output reg  [3:0]  cluster_phase,
    input  wire        cluster_skip,
    output reg         stat_skip,
    output reg         stat_illegal
);

    parameter CORR_LAGS_X = `REX_CORR_LAGS_X;

    localparam [15:0] PITCH_LAGS = CORR_LAGS_X * 256;

    // Geometry check
    wire legal = (line_lattice_px >= 16'd1024) && (line_lattice_px >= PITCH_LAGS) && (line_lattice_py >= 16'd1280);

    // Owned global columns of this tap
    wire [13:0] tap_base = {3'd0, cfg_tap, 9'd0};
    wire [13:0] owner_low = tap_base + {12'd0, cfg_tap != 2'd0, 1'b0};
    wire [13:0] owner_high = (cfg_tap == 2'd3) ? 14'd2047 : tap_base + 14'd513;

    // Line events
    wire commit = line_done && line_done_accepted;
    wire drop = line_done && !line_done_accepted;

    // Committed row state for the next line to start
    reg        started;
    reg        bank_commit;
    reg [17:0] position_commit;
    reg [11:0] index_commit;

    // Row state of the line in progress
    // The position is held one line ahead, so a commit is a plain copy.
    reg        work_bank;
    reg        work_restart;
    reg        work_legal;
    reg [17:0] work_position;
    reg [11:0] work_index;
    reg [18:0] work_distance;
    // Five bits hold every count, since a line's first row lies at most 128 rows back and each skip moves 5 rows on.
    reg [4:0]  work_skips;
    reg        deciding;
    reg        line_start_cycle;

    // Restart on the first line and on a bank change
    wire        started_now = started || commit;
    wire        bank_now = commit ? work_bank : bank_commit;
    wire [17:0] position_now = commit ? work_position : position_commit;
    wire [11:0] index_now = commit ? work_index : index_commit;
    wire        restart = !started_now || (line_bank != bank_now);
    wire [17:0] position_start = restart ? {2'b00, line_lattice_y0} : position_now;

    // Row decision on the distance in 1/256 row from the line in progress
    wire signed [10:0] row_floor = work_distance[18:8];
    wire row_none = row_floor >= -11'sd3;
    wire row_skip = row_floor < -11'sd6;
    wire decide = deciding && !line_done && !sweep_first;
    wire row_due = decide && !row_none && !row_skip;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            bank_commit <= 1'b0;
            position_commit <= 18'd0;
            index_commit <= 12'd0;
            work_bank <= 1'b0;
            work_restart <= 1'b0;
            work_legal <= 1'b0;
            work_position <= 18'd0;
            work_index <= 12'd0;
            work_distance <= 19'd0;
            work_skips <= 5'd0;
            deciding <= 1'b0;
            line_start_cycle <= 1'b0;
            row_start <= 1'b0;
            row_depth <= 3'd0;
            row_fy <= 8'd0;
            row_index <= 12'd0;
            stat_illegal <= 1'b0;
        end else begin
            stat_illegal <= !legal;
            row_start <= row_due;
            line_start_cycle <= sweep_first;

            // Commit the line that ended
            if (commit) begin
                started <= 1'b1;
                bank_commit <= work_bank;
                position_commit <= work_position;
                index_commit <= work_index;
            end

            // Open a new line
            if (sweep_first) begin
                work_bank <= line_bank;
                work_restart <= restart;
                work_legal <= legal;
                work_position <= position_start - 18'd256;
                work_index <= restart ? 12'd0 : index_now;
                work_distance <= {position_start[17], position_start} - {{3{line_ofs_y[15]}}, line_ofs_y};
                work_skips <= 5'd0;
                deciding <= legal;
            end else if (line_done) begin
                deciding <= 1'b0;
            end else if (decide) begin
                if (row_none) begin
                    deciding <= 1'b0;
                end else begin
                    work_position <= work_position + {2'b00, line_lattice_py};
                    work_index <= work_index + 12'd1;
                    work_distance <= work_distance + {3'b000, line_lattice_py};
                    if (!row_skip) begin
                        deciding <= 1'b0;
                        row_depth <= -row_floor[2:0];
                        row_fy <= work_distance[7:0];
                        row_index <= work_index;
                    end else begin
                        work_skips <= work_skips + 5'd1;
                    end
                end
            end
        end
    end

    // Tracked candidates: the cluster before the first owned one and the next
    reg        track_valid;
    reg [9:0]  track_index;
    reg [20:0] track_x;
    reg [20:0] track_x_next;

    // Generator, with its own copy of the settings of its row
    reg        generator_active;
    reg        generator_emit;
    reg        generator_search;
    reg        generator_check;
    reg        generator_line;
    reg [9:0]  generator_index;
    reg [20:0] generator_x;
    reg [20:0] generator_x_previous;
    reg [15:0] generator_common;
    reg [15:0] generator_offset;
    reg [15:0] generator_pitch;

    // Search by halving steps after a restart
    reg        gallop;
    reg [3:0]  gallop_shift;
    reg [23:0] gallop_step;
    reg [24:0] gallop_probe;

    // Steps on the pitch
    wire [15:0] pitch = line_start_cycle ? line_lattice_px : generator_pitch;
    wire [20:0] step_base = !line_start_cycle ? generator_x : work_restart ? {1'b0, line_lattice_x0} : track_x_next;
    wire [20:0] step_sum = step_base + {5'd0, pitch};
    wire [20:0] track_back = track_x - {5'd0, line_lattice_px};

    // Distances of a candidate from the common and the tap offset, in 1/256 pixel
    reg [21:0] owner_distance;
    reg [20:0] window_distance;
    reg [21:0] owner_distance_next;
    reg [20:0] window_distance_next;

    // The line start uses the line settings, the generator its own copy
    wire [20:0] candidate_start = restart ? {1'b0, line_lattice_x0} : track_x;
    wire [20:0] candidate_x = sweep_first ? candidate_start : generator_x;
    wire [15:0] candidate_common = sweep_first ? line_ofs_common_x : generator_common;
    wire [15:0] candidate_offset = sweep_first ? line_ofs_x : generator_offset;
    wire [21:0] owner_difference = {1'b0, candidate_x} - {{6{candidate_common[15]}}, candidate_common};
    wire [21:0] owner_difference_next = {1'b0, track_x_next} - {{6{line_ofs_common_x[15]}}, line_ofs_common_x};
    wire [20:0] window_difference = candidate_x - {{5{candidate_offset[15]}}, candidate_offset};
    wire [20:0] window_difference_next = track_x_next - {{5{line_ofs_x[15]}}, line_ofs_x};

    // Distance of a search probe some pitches on
    // The owner distance is kept modulo 2^22, which is exact for every probe below 2^20 that can be kept,
    // so the step's bits up to bit 21 all count.
    wire [24:0] probe_x = {4'd0, generator_x} + {1'b0, gallop_step};
    wire [21:0] owner_probe = {1'b0, generator_x} + gallop_step[21:0] - {{6{generator_common[15]}}, generator_common};

    // Next probe half a step above or below the current one, chosen by the current probe's result
    // Both sums come straight from registers, so one probe a cycle adds only a compare and a multiplexer.
    wire [23:0] gallop_half = {1'b0, gallop_step[23:1]};
    wire [24:0] probe_up = gallop_probe + {1'b0, gallop_half};
    wire [24:0] probe_down = gallop_probe - {1'b0, gallop_half};
    wire [21:0] owner_up = owner_distance + gallop_half[21:0];
    wire [21:0] owner_down = owner_distance - gallop_half[21:0];

    // Distances of the candidate after the first, one pitch on
    wire [21:0] owner_step = (work_restart ? owner_distance : owner_distance_next) + {6'd0, line_lattice_px};
    wire [20:0] window_step = (work_restart ? window_distance : window_distance_next) + {5'd0, line_lattice_px};

    // Ownership of the candidates
    wire [20:0] first_x = work_restart ? {1'b0, line_lattice_x0} : track_x;
    wire signed [13:0] owner_column = owner_distance[21:8];
    wire signed [13:0] owner_column_next = owner_distance_next[21:8];
    wire below = owner_column < $signed(owner_low);
    wire below_next = owner_column_next < $signed(owner_low);
    wire above_first = (owner_column > $signed(owner_high)) || (first_x[20:19] != 2'b00);
    wire above_next = (owner_column_next > $signed(owner_high)) || (track_x_next[20:19] != 2'b00);
    wire above_check = (owner_column > $signed(owner_high)) || (generator_x[20:19] != 2'b00);

    // Window start in local columns and phase
    wire [12:0] window_first = window_distance[20:8] - tap_base[12:0];
    wire [12:0] window_next = window_distance_next[20:8] - tap_base[12:0];

    // Cases at the first cycle after a line start
    // A line that ends in its first cycle is dropped, so it takes no start actions.
    wire start_cycle = line_start_cycle && !sweep_first;
    wire start_restart = start_cycle && work_restart;
    wire start_tracked = start_cycle && !work_restart && track_valid;
    wire start_first = !below;
    wire start_next = below && !below_next;

    // Generator check of one candidate
    wire output_free = !cluster_valid || cluster_ready;
    wire check = generator_active && generator_check && !gallop && !line_start_cycle && !sweep_first;
    wire check_owned = !below && !above_check;
    wire check_wait = generator_emit && check_owned && !output_free;
    wire check_found = check && !check_wait && generator_search && !below;
    wire check_emit = check && !check_wait && generator_emit && check_owned;
    wire check_stop = check && !check_wait && (above_check || (!generator_emit && !below));
    wire probe_keep = (gallop_probe[24:20] == 5'd0) && below;

    // Generator cycles, each a probe of the search or a candidate, which a new row due during the search holds for one cycle
    wire search_hold = row_due && generator_active && generator_search && !track_valid;
    wire generator_run = generator_active && !sweep_first && !line_start_cycle && !(drop && generator_line) && !row_due;
    wire gallop_decide = generator_run && generator_check && gallop;
    wire check_step = generator_run && check && !check_wait && !check_stop;

    // A row still emitting is abandoned when a new row is due or the lattice restarts
    wire emitting = generator_active && generator_emit;
    wire abandon = emitting && (row_due || start_restart);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner_distance <= 22'd0;
            window_distance <= 21'd0;
            owner_distance_next <= 22'd0;
            window_distance_next <= 21'd0;
            track_valid <= 1'b0;
            track_index <= 10'd0;
            track_x <= 21'd0;
            track_x_next <= 21'd0;
            generator_active <= 1'b0;
            generator_emit <= 1'b0;
            generator_search <= 1'b0;
            generator_check <= 1'b0;
            generator_line <= 1'b0;
            generator_index <= 10'd0;
            generator_x <= 21'd0;
            generator_x_previous <= 21'd0;
            generator_common <= 16'd0;
            generator_offset <= 16'd0;
            generator_pitch <= 16'd0;
            gallop <= 1'b0;
            gallop_probe <= 25'd0;
            gallop_shift <= 4'd0;
            gallop_step <= 24'd0;
            cluster_valid <= 1'b0;
            cluster_index <= 9'd0;
            cluster_x0 <= 13'd0;
            cluster_phase <= 4'd0;
        end else begin
            if (cluster_ready)
                cluster_valid <= 1'b0;

            // Distances of the candidates
            // After a line start the candidate after the first is ready at once, so the second cluster follows closely.
            if (start_cycle) begin
                owner_distance <= (start_first && !work_restart) ? owner_distance_next : owner_step;
                window_distance <= (start_first && !work_restart) ? window_distance_next : window_step;
            end else if (sweep_first || (generator_active && !generator_check && !line_start_cycle)) begin
                owner_distance <= (gallop && !sweep_first) ? owner_probe : owner_difference;
                window_distance <= window_difference;
            end else if (gallop_decide) begin
                owner_distance <= probe_keep ? owner_up : owner_down;
            end else if (check_step) begin
                owner_distance <= owner_distance + {6'd0, generator_pitch};
                window_distance <= window_distance + {5'd0, generator_pitch};
            end
            if (sweep_first) begin
                owner_distance_next <= owner_difference_next;
                window_distance_next <= window_difference_next;
            end

            // Pause the generator over a line start, and end a row whose line is dropped
            if (sweep_first)
                generator_check <= 1'b0;
            if (sweep_first || drop)
                generator_line <= 1'b0;
            if (drop && generator_line) begin
                generator_active <= 1'b0;
                cluster_valid <= 1'b0;
            end

            // Tracking at the first cycle after a line start
            if (start_restart) begin
                track_valid <= start_first;
                track_index <= 10'd0;
                track_x <= {1'b0, line_lattice_x0};
                track_x_next <= step_sum;
            end else if (start_tracked) begin
                if (start_first) begin
                    if (track_index != 10'd0) begin
                        track_index <= track_index - 10'd1;
                        track_x <= track_back;
                        track_x_next <= track_x;
                    end
                end else if (!start_next) begin
                    track_index <= track_index + 10'd1;
                    track_x <= track_x_next;
                    track_x_next <= step_sum;
                end
            end

            // Take the settings of a new row or search
            if (row_due || start_restart) begin
                generator_common <= line_ofs_common_x;
                generator_offset <= line_ofs_x;
                generator_pitch <= line_lattice_px;
            end

            if (abandon || start_restart) begin
                generator_active <= 1'b0;
                gallop <= 1'b0;
                cluster_valid <= 1'b0;
            end

            // Generator start at a line start
            if (start_restart || start_tracked) begin
                if (row_due) begin
                    generator_line <= 1'b1;
                    generator_emit <= 1'b1;
                    generator_check <= 1'b1;
                    generator_search <= work_restart && !start_first;
                    if (start_first) begin
                        cluster_valid <= !above_first;
                        cluster_index <= work_restart ? 9'd0 : track_index[8:0];
                        cluster_x0 <= window_first;
                        cluster_phase <= window_distance[7:4];
                        generator_active <= !above_first;
                        generator_index <= (work_restart ? 10'd0 : track_index) + 10'd1;
                        generator_x_previous <= first_x;
                        generator_x <= work_restart ? step_sum : track_x_next;
                    end else if (start_next && !work_restart) begin
                        cluster_valid <= !above_next;
                        cluster_index <= track_index[8:0] + 9'd1;
                        cluster_x0 <= window_next;
                        cluster_phase <= window_distance_next[7:4];
                        generator_active <= !above_next;
                        generator_index <= track_index + 10'd2;
                        generator_x_previous <= track_x_next;
                        generator_x <= step_sum;
                    end else if (work_restart) begin
                        generator_active <= 1'b1;
                        generator_check <= 1'b0;
                        gallop <= 1'b1;
                        gallop_shift <= 4'd8;
                        gallop_step <= {line_lattice_px, 8'd0};
                        generator_index <= 10'd0;
                        generator_x <= {1'b0, line_lattice_x0};
                    end else begin
                        generator_active <= 1'b1;
                        generator_index <= track_index + 10'd2;
                        generator_x_previous <= step_base;
                        generator_x <= step_sum;
                    end
                end else if (start_restart && !start_first && work_legal) begin
                    generator_active <= 1'b1;
                    generator_emit <= 1'b0;
                    generator_search <= 1'b1;
                    gallop <= 1'b1;
                    gallop_shift <= 4'd8;
                    gallop_step <= {line_lattice_px, 8'd0};
                    generator_index <= 10'd0;
                    generator_x <= {1'b0, line_lattice_x0};
                end
            end else if (row_due) begin
                // A row that is due after skipped rows scans from the tracked candidate, and one due during the search
                // takes the search's result.
                generator_line <= 1'b1;
                generator_emit <= 1'b1;
                generator_active <= 1'b1;
                if (!search_hold)
                    generator_check <= 1'b0;
                if (track_valid) begin
                    generator_search <= 1'b0;
                    generator_index <= track_index;
                    generator_x_previous <= track_x;
                    generator_x <= track_x;
                end else if (!(generator_active && generator_search)) begin
                    generator_search <= 1'b1;
                    gallop <= 1'b1;
                    gallop_shift <= 4'd8;
                    gallop_step <= {line_lattice_px, 8'd0};
                    generator_index <= 10'd0;
                    generator_x <= {1'b0, line_lattice_x0};
                end
            end else if (generator_run) begin
                if (!generator_check) begin
                    generator_check <= 1'b1;
                    if (gallop)
                        gallop_probe <= probe_x;
                end else if (gallop) begin
                    // Keep a probe that still lies below this tap, then halve the step.
                    if (probe_keep) begin
                        generator_x <= gallop_probe[20:0];
                        generator_index <= generator_index + (10'd1 << gallop_shift);
                    end
                    gallop_probe <= probe_keep ? probe_up : probe_down;
                    gallop_step <= gallop_half;
                    gallop_shift <= gallop_shift - 4'd1;
                    if (gallop_shift == 4'd0) begin
                        gallop <= 1'b0;
                        generator_check <= 1'b0;
                    end
                end else if (!check_wait) begin
                    if (check_found) begin
                        generator_search <= 1'b0;
                        track_valid <= 1'b1;
                        if (generator_index == 10'd0) begin
                            track_index <= 10'd0;
                            track_x <= generator_x;
                            track_x_next <= step_sum;
                        end else begin
                            track_index <= generator_index - 10'd1;
                            track_x <= generator_x_previous;
                            track_x_next <= generator_x;
                        end
                    end
                    if (check_emit) begin
                        cluster_valid <= 1'b1;
                        cluster_index <= generator_index[8:0];
                        cluster_x0 <= window_first;
                        cluster_phase <= window_distance[7:4];
                    end
                    if (check_stop) begin
                        generator_active <= 1'b0;
                        generator_check <= 1'b0;
                    end else begin
                        generator_index <= generator_index + 10'd1;
                        generator_x_previous <= generator_x;
                        generator_x <= step_sum;
                    end
                end
            end
        end
    end

    // Skip pulses, one a cycle
    reg  [6:0] skip_pending;
    wire [6:0] skip_add = (commit ? {2'b00, work_skips} : 7'd0) + {6'd0, abandon} + {6'd0, cluster_skip};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_pending <= 7'd0;
            stat_skip <= 1'b0;
        end else begin
            stat_skip <= skip_pending != 7'd0;
            skip_pending <= skip_pending + skip_add - {6'd0, skip_pending != 7'd0};
        end
    end

endmodule
