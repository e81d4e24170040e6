// AXI4-Lite register port

`include "rex_params.vh"

module rex_axi_regs #(
    parameter CORR_LAGS_X = `REX_CORR_LAGS_X
) (
    input  wire        clk,
    input  wire        aclk,
    input  wire        rst_n,
    input  wire        axi_rst_n,
    input  wire        core_request_n,
    input  wire        axi_request_n,

    input  wire [11:2] axi_awaddr,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    output reg  [1:0]  axi_bresp,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    input  wire [11:2] axi_araddr,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    output reg  [31:0] axi_rdata,
    output reg  [1:0]  axi_rresp,
    output reg         axi_rvalid,
    input  wire        axi_rready,

    output reg         mask_enable,
    output reg         mask_write,
    output reg  [7:0]  mask_address,
    output reg  [31:0] mask_write_data,
    output reg  [1:0]  mask_write_mask,
    input  wire [31:0] mask_read_data,

    output reg         active_bank,
    output reg         active_bank_loaded,
    input  wire        stream_idle,
    input  wire [3:0]  line_start_seen,

    output reg         cfg_loop_enable,
    output reg  [19:0] cfg_lattice_x0,
    output reg  [15:0] cfg_lattice_px,
    output reg  [15:0] cfg_lattice_y0,
    output reg  [15:0] cfg_lattice_py,
    output reg  [8:0]  cfg_mask_period,
    output reg  [5:0]  cfg_mask_rows,
    output reg  [11:0] cfg_saturation,
    output reg  [11:0] cfg_dark,
    output reg  [10:0] cfg_window_first,
    output reg  [10:0] cfg_window_last,
    output reg  [25:0] cfg_curvature,
    output reg  [23:0] cfg_margin,
    output reg  [2:0]  cfg_gain_jitter,
    output reg  [2:0]  cfg_gain_yaw,

    input  wire [3:0]  stat_overflow,
    input  wire [3:0]  stat_line_error,
    input  wire [3:0]  stat_mask_late,
    input  wire [3:0]  stat_skip,
    input  wire [3:0]  stat_illegal,
    input  wire        stat_saturated,

    input  wire [63:0] offset_x,
    input  wire [63:0] offset_y,
    input  wire [15:0] offset_common_x,
    input  wire [15:0] line_count
);

    localparam [9:0] ADDRESS_CTRL             = 10'd0;
    localparam [9:0] ADDRESS_BANK             = 10'd1;
    localparam [9:0] ADDRESS_STATUS           = 10'd2;
    localparam [9:0] ADDRESS_DROP_COUNT       = 10'd3;
    localparam [9:0] ADDRESS_LINE_ERROR_COUNT = 10'd4;
    localparam [9:0] ADDRESS_SKIP_COUNT       = 10'd5;
    localparam [9:0] ADDRESS_LATTICE_X0       = 10'd8;
    localparam [9:0] ADDRESS_LATTICE_PX       = 10'd9;
    localparam [9:0] ADDRESS_LATTICE_Y0       = 10'd10;
    localparam [9:0] ADDRESS_LATTICE_PY       = 10'd11;
    localparam [9:0] ADDRESS_MASK_GEOMETRY    = 10'd12;
    localparam [9:0] ADDRESS_LEVELS           = 10'd16;
    localparam [9:0] ADDRESS_WINDOW           = 10'd17;
    localparam [9:0] ADDRESS_CURVATURE        = 10'd18;
    localparam [9:0] ADDRESS_MARGIN           = 10'd19;
    localparam [9:0] ADDRESS_GAIN             = 10'd20;
    localparam [9:0] ADDRESS_OFFSET_COMMON_X  = 10'd32;
    localparam [9:0] ADDRESS_LINE_COUNT       = 10'd33;
    localparam [9:0] ADDRESS_ID               = 10'd63;

    localparam [31:0] IDENTIFIER = 32'h52455801;
    localparam [1:0]  RESPONSE_OKAY = 2'b00;
    localparam [1:0]  RESPONSE_SLVERR = 2'b10;

    // Geometry limits
    localparam integer MINIMUM_PITCH = (CORR_LAGS_X > 4) ? CORR_LAGS_X * 256 : 1024;
    localparam [15:0] MINIMUM_PITCH_X = MINIMUM_PITCH[15:0];
    localparam [15:0] MINIMUM_PITCH_Y = 16'd1280;

    function automatic [31:0] merge_bytes;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0]  strobe;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1)
                merge_bytes[8*index +: 8] = strobe[index] ? new_value[8*index +: 8] : old_value[8*index +: 8];
        end
    endfunction

    function automatic [2:0] count_events;
        input [3:0] events;
        begin
            count_events = {2'b00, events[0]} + {2'b00, events[1]} + {2'b00, events[2]} + {2'b00, events[3]};
        end
    endfunction

    function automatic [15:0] add_saturating;
        input [15:0] count;
        input [2:0]  increment;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {14'd0, increment};
            add_saturating = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    // AXI side, on aclk

    reg        phase_toggle;
    reg        write_ready;
    reg        read_ready;
    reg        request_pending;
    reg        request_write;
    reg [9:0]  request_address;
    reg [31:0] request_data;
    reg [3:0]  request_strobe;
    reg        read_served_last;

    reg        core_done;
    reg        core_error;
    reg        core_done_mask;
    reg [31:0] core_read_data;

    // Each side takes the crossing only while the other side is out of reset and no reset is requested for it.
    wire       core_run = core_request_n && rst_n;
    wire       axi_run = axi_request_n && axi_rst_n;
    wire       core_finished = core_done || !core_run;
    wire       core_okay = core_done && core_run && !core_error;

    wire       axi_idle = !request_pending && !axi_bvalid && !axi_rvalid && !write_ready && !read_ready;
    wire       write_offered = axi_awvalid && axi_wvalid;
    wire       pick_write = write_offered && (!axi_arvalid || read_served_last);
    wire       pick_read = axi_arvalid && !pick_write;
    wire [31:0] response_data = core_done_mask ? mask_read_data : core_read_data;

    // Mask the readies with the synchronized request
    // A ready registered at the edge that lowers axi_request_n would otherwise take a transfer that never acts
    // and whose response the clear at edge 4 removes.
    wire       write_open = write_ready && axi_request_n;
    wire       read_open = read_ready && axi_request_n;
    wire       write_taken = write_open && write_offered;
    wire       read_taken = read_open && axi_arvalid;

    assign axi_awready = write_open;
    assign axi_wready = write_open;
    assign axi_arready = read_open;

    // AXI clock phase toggle
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n)
            phase_toggle <= 1'b0;
        else
            phase_toggle <= !phase_toggle;
    end

    // Ready for one cycle
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= axi_idle && core_run && axi_request_n && pick_write;
            read_ready <= axi_idle && core_run && axi_request_n && pick_read;
        end
    end

    // Transfer held for the core
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            request_pending <= 1'b0;
            request_write <= 1'b0;
            request_address <= 10'd0;
            request_data <= 32'd0;
            request_strobe <= 4'd0;
            read_served_last <= 1'b0;
        end else if (write_taken) begin
            request_pending <= 1'b1;
            request_write <= 1'b1;
            request_address <= axi_awaddr[11:2];
            request_data <= axi_wdata;
            request_strobe <= axi_wstrb;
            read_served_last <= 1'b0;
        end else if (read_taken) begin
            request_pending <= 1'b1;
            request_write <= 1'b0;
            request_address <= axi_araddr[11:2];
            read_served_last <= 1'b1;
        end else if (request_pending && core_finished) begin
            request_pending <= 1'b0;
        end
    end

    // Responses
    // A transfer that the core refused, or had not answered when a core reset was requested, gets SLVERR.
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_bvalid <= 1'b0;
            axi_bresp <= RESPONSE_OKAY;
            axi_rvalid <= 1'b0;
            axi_rresp <= RESPONSE_OKAY;
            axi_rdata <= 32'd0;
        end else begin
            if (request_pending && request_write && core_finished) begin
                axi_bvalid <= 1'b1;
                axi_bresp <= core_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
            end else if (axi_bready) begin
                axi_bvalid <= 1'b0;
            end

            if (request_pending && !request_write && core_finished) begin
                axi_rvalid <= 1'b1;
                axi_rresp <= core_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
                axi_rdata <= core_okay ? response_data : 32'd0;
            end else if (axi_rready) begin
                axi_rvalid <= 1'b0;
            end
        end
    end

    // Core side, on clk

    reg        phase_seen;
    reg        mask_read_second;
    reg        swap_pending;
    reg        line_started;
    reg [3:0]  start_seen;
    reg        illegal_geometry;
    reg        mask_illegal;
    reg        pitch_illegal;
    reg [11:0] taken_illegal;
    reg [3:0]  tap_running;
    reg [3:0]  tap_mask_illegal;
    reg [3:0]  tap_pitch_illegal;
    reg        illegal_in_use;

    reg [19:0] shadow_lattice_x0;
    reg [15:0] shadow_lattice_px;
    reg [15:0] shadow_lattice_y0;
    reg [15:0] shadow_lattice_py;
    reg [8:0]  shadow_mask_period;
    reg [5:0]  shadow_mask_rows;

    reg [3:0]  status_overflow;
    reg [3:0]  status_mask_late;
    reg [3:0]  status_line_error;
    reg [3:0]  status_skip;
    reg        status_saturated;
    reg [15:0] drop_count;
    reg [15:0] line_error_count;
    reg [15:0] skip_count;

    // A transfer acts only in the first clk cycle of an aclk cycle and never again in the second.
    wire       first_half = phase_toggle ^ phase_seen;

    wire       request_is_mask = request_address[9:8] == 2'b01;
    wire       request_is_bank = request_address == ADDRESS_BANK;
    wire       request_is_shadow = request_address >= ADDRESS_LATTICE_X0 && request_address <= ADDRESS_MASK_GEOMETRY;
    wire       request_waits = swap_pending && (request_is_mask || (request_write && (request_is_bank || request_is_shadow)));
    wire       mask_read_busy = (mask_enable && !mask_write) || mask_read_second;
    wire       offered = request_pending && first_half && axi_run && !mask_read_busy;
    wire       refuse = offered && request_waits;
    wire       accept = offered && !request_waits;
    wire       write_accept = accept && request_write && !request_is_mask;
    wire       read_accept = accept && !request_write && !request_is_mask;
    wire       mask_accept = accept && request_is_mask;

    wire       swap_request = write_accept && request_is_bank && request_strobe[0] && request_data[0];
    wire       swap = swap_pending && (&start_seen || !line_started) && stream_idle;

    // Legality of the shadow geometry
    wire       shadow_mask_illegal = shadow_mask_period == 9'd0
                                  || shadow_mask_period > 9'd256
                                  || shadow_mask_rows == 6'd0
                                  || shadow_mask_rows > 6'd32;
    wire       shadow_pitch_illegal = shadow_lattice_px < MINIMUM_PITCH_X
                                   || shadow_lattice_py < MINIMUM_PITCH_Y;

    reg  [31:0] register_value;
    // No register field reaches bits 31:28.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] merged_value = merge_bytes(register_value, request_data, request_strobe);
    /* verilator lint_on UNUSEDSIGNAL */

    wire       status_clear = read_accept && request_address == ADDRESS_STATUS;
    wire       drop_clear = read_accept && request_address == ADDRESS_DROP_COUNT;
    wire       line_error_clear = read_accept && request_address == ADDRESS_LINE_ERROR_COUNT;
    wire       skip_clear = read_accept && request_address == ADDRESS_SKIP_COUNT;

    // Addressed register
    always @* begin
        register_value = 32'd0;
        case (request_address)
            ADDRESS_CTRL:             register_value = {31'd0, cfg_loop_enable};
            ADDRESS_BANK:             register_value = {30'd0, active_bank, swap_pending};
            ADDRESS_STATUS:           register_value = {13'd0, illegal_in_use, status_saturated, illegal_geometry, status_skip, status_line_error, status_mask_late, status_overflow};
            ADDRESS_DROP_COUNT:       register_value = {16'd0, drop_count};
            ADDRESS_LINE_ERROR_COUNT: register_value = {16'd0, line_error_count};
            ADDRESS_SKIP_COUNT:       register_value = {16'd0, skip_count};
            ADDRESS_LATTICE_X0:       register_value = {12'd0, shadow_lattice_x0};
            ADDRESS_LATTICE_PX:       register_value = {16'd0, shadow_lattice_px};
            ADDRESS_LATTICE_Y0:       register_value = {16'd0, shadow_lattice_y0};
            ADDRESS_LATTICE_PY:       register_value = {16'd0, shadow_lattice_py};
            ADDRESS_MASK_GEOMETRY:    register_value = {10'd0, shadow_mask_rows, 7'd0, shadow_mask_period};
            ADDRESS_LEVELS:           register_value = {4'd0, cfg_dark, 4'd0, cfg_saturation};
            ADDRESS_WINDOW:           register_value = {5'd0, cfg_window_last, 5'd0, cfg_window_first};
            ADDRESS_CURVATURE:        register_value = {6'd0, cfg_curvature};
            ADDRESS_MARGIN:           register_value = {8'd0, cfg_margin};
            ADDRESS_GAIN:             register_value = {21'd0, cfg_gain_yaw, 5'd0, cfg_gain_jitter};
            ADDRESS_OFFSET_COMMON_X:  register_value = {16'd0, offset_common_x};
            ADDRESS_LINE_COUNT:       register_value = {16'd0, line_count};
            ADDRESS_ID:               register_value = IDENTIFIER;
            default: begin
                if (request_address[9:3] == 7'd3)
                    register_value = {16'd0, request_address[0] ? offset_y[16*request_address[2:1] +: 16] : offset_x[16*request_address[2:1] +: 16]};
            end
        endcase
    end

    // AXI clock phase
    // The toggle is followed only while the AXI side runs, so that no core register samples it as it clears.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase_seen <= 1'b0;
        else if (axi_run)
            phase_seen <= phase_toggle;
    end

    // Transfer completion
    // Mask reads finish two cycles later, while the SRAM data is valid.
    // A transfer that would wait for a pending swap is refused at once, so that it cannot hold the port while lines are stopped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_done <= 1'b0;
            core_error <= 1'b0;
            core_done_mask <= 1'b0;
            core_read_data <= 32'd0;
            mask_read_second <= 1'b0;
        end else begin
            core_done <= (accept && !(request_is_mask && !request_write)) || (mask_read_second && request_pending && axi_run) || refuse;
            core_error <= refuse;
            core_done_mask <= mask_read_second;
            mask_read_second <= mask_enable && !mask_write;
            if (read_accept)
                core_read_data <= register_value;
        end
    end

    // Mask accesses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_enable <= 1'b0;
            mask_write <= 1'b0;
            mask_address <= 8'd0;
            mask_write_data <= 32'd0;
            mask_write_mask <= 2'b00;
        end else begin
            mask_enable <= mask_accept && (!request_write || (&request_strobe[1:0]) || (&request_strobe[3:2]));
            if (mask_accept) begin
                mask_write <= request_write;
                mask_address <= request_address[7:0];
                mask_write_data <= request_data;
                mask_write_mask <= {&request_strobe[3:2], &request_strobe[1:0]};
            end
        end
    end

    // Plain registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_loop_enable <= 1'b0;
            cfg_saturation <= 12'd0;
            cfg_dark <= 12'd0;
            cfg_window_first <= 11'd0;
            cfg_window_last <= 11'd0;
            cfg_curvature <= 26'd0;
            cfg_margin <= 24'd0;
            cfg_gain_jitter <= 3'd0;
            cfg_gain_yaw <= 3'd0;
        end else if (write_accept) begin
            case (request_address)
                ADDRESS_CTRL: begin
                    cfg_loop_enable <= merged_value[0];
                end
                ADDRESS_LEVELS: begin
                    cfg_saturation <= merged_value[11:0];
                    cfg_dark <= merged_value[27:16];
                end
                ADDRESS_WINDOW: begin
                    cfg_window_first <= merged_value[10:0];
                    cfg_window_last <= merged_value[26:16];
                end
                ADDRESS_CURVATURE: begin
                    cfg_curvature <= merged_value[25:0];
                end
                ADDRESS_MARGIN: begin
                    cfg_margin <= merged_value[23:0];
                end
                ADDRESS_GAIN: begin
                    cfg_gain_jitter <= merged_value[2:0];
                    cfg_gain_yaw <= merged_value[10:8];
                end
                default: begin
                end
            endcase
        end
    end

    // Shadow geometry
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_lattice_x0 <= 20'd0;
            shadow_lattice_px <= 16'd0;
            shadow_lattice_y0 <= 16'd0;
            shadow_lattice_py <= 16'd0;
            shadow_mask_period <= 9'd0;
            shadow_mask_rows <= 6'd0;
        end else if (write_accept) begin
            case (request_address)
                ADDRESS_LATTICE_X0: begin
                    shadow_lattice_x0 <= merged_value[19:0];
                end
                ADDRESS_LATTICE_PX: begin
                    shadow_lattice_px <= merged_value[15:0];
                end
                ADDRESS_LATTICE_Y0: begin
                    shadow_lattice_y0 <= merged_value[15:0];
                end
                ADDRESS_LATTICE_PY: begin
                    shadow_lattice_py <= merged_value[15:0];
                end
                ADDRESS_MASK_GEOMETRY: begin
                    shadow_mask_period <= merged_value[8:0];
                    shadow_mask_rows <= merged_value[21:16];
                end
                default: begin
                end
            endcase
        end
    end

    // Bank and geometry swap
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pending <= 1'b0;
            line_started <= 1'b0;
            start_seen <= 4'd0;
            active_bank <= 1'b0;
            active_bank_loaded <= 1'b0;
            cfg_lattice_x0 <= 20'd0;
            cfg_lattice_px <= 16'd0;
            cfg_lattice_y0 <= 16'd0;
            cfg_lattice_py <= 16'd0;
            cfg_mask_period <= 9'd0;
            cfg_mask_rows <= 6'd0;
            mask_illegal <= 1'b1;
            pitch_illegal <= 1'b1;
        end else begin
            line_started <= line_started || (|line_start_seen);
            if (swap_request) begin
                swap_pending <= 1'b1;
                start_seen <= line_start_seen;
            end else begin
                start_seen <= start_seen | line_start_seen;
            end
            if (swap) begin
                swap_pending <= 1'b0;
                active_bank <= !active_bank;
                active_bank_loaded <= 1'b1;
                cfg_lattice_x0 <= shadow_lattice_x0;
                cfg_lattice_px <= shadow_lattice_px;
                cfg_lattice_y0 <= shadow_lattice_y0;
                cfg_mask_period <= shadow_mask_period;
                cfg_mask_rows <= shadow_mask_rows;
                mask_illegal <= shadow_mask_illegal;
                pitch_illegal <= shadow_pitch_illegal;

                // Send a y pitch of 0 with an illegal mask period or row count
                // The partitions check only the pitches, and this keeps them from making records on the geometry.
                cfg_lattice_py <= shadow_mask_illegal ? 16'd0 : shadow_lattice_py;
            end
        end
    end

    // Illegal geometry check
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            illegal_geometry <= 1'b1;
        else
            illegal_geometry <= cfg_lattice_px < MINIMUM_PITCH_X
                             || cfg_lattice_py < MINIMUM_PITCH_Y
                             || cfg_mask_period == 9'd0
                             || cfg_mask_period > 9'd256
                             || cfg_mask_rows == 6'd0
                             || cfg_mask_rows > 6'd32;
    end

    // Illegal lattice in a running tap
    // A partition flags its zero reset geometry until its first line start, so only taps that have started
    // a line count. The level and the line start pulse come through the same stations, so they stay aligned.
    // A tap that runs on an illegal mask geometry flags the zero y pitch that it was sent, so its own pitch check
    // is replaced by the one made here. The geometry flags are delayed by the six cycles from a swap to a line
    // start pulse of a tap that took the new geometry.
    wire [3:0] start_mask_illegal = {4{taken_illegal[11]}};
    wire [3:0] start_pitch_illegal = {4{taken_illegal[10]}};
    wire [3:0] line_mask_illegal = (line_start_seen & start_mask_illegal) | (~line_start_seen & tap_mask_illegal);
    wire [3:0] line_pitch_illegal = (line_start_seen & start_pitch_illegal) | (~line_start_seen & tap_pitch_illegal);
    wire [3:0] tap_illegal = (line_mask_illegal & line_pitch_illegal) | (~line_mask_illegal & stat_illegal);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_illegal <= {6{2'b11}};
            tap_running <= 4'd0;
            tap_mask_illegal <= 4'd0;
            tap_pitch_illegal <= 4'd0;
            illegal_in_use <= 1'b0;
        end else begin
            taken_illegal <= {taken_illegal[9:0], mask_illegal, pitch_illegal};
            tap_running <= tap_running | line_start_seen;
            tap_mask_illegal <= line_mask_illegal;
            tap_pitch_illegal <= line_pitch_illegal;
            illegal_in_use <= |(tap_illegal & (tap_running | line_start_seen));
        end
    end

    // Status and event counters
    // A read clears only what it returned, and an event in the same cycle is kept.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_overflow <= 4'd0;
            status_mask_late <= 4'd0;
            status_line_error <= 4'd0;
            status_skip <= 4'd0;
            status_saturated <= 1'b0;
            drop_count <= 16'd0;
            line_error_count <= 16'd0;
            skip_count <= 16'd0;
        end else begin
            status_overflow <= (status_clear ? 4'd0 : status_overflow) | stat_overflow;
            status_mask_late <= (status_clear ? 4'd0 : status_mask_late) | stat_mask_late;
            status_line_error <= (status_clear ? 4'd0 : status_line_error) | stat_line_error;
            status_skip <= (status_clear ? 4'd0 : status_skip) | stat_skip;
            status_saturated <= (status_clear ? 1'b0 : status_saturated) | stat_saturated;
            drop_count <= add_saturating(drop_clear ? 16'd0 : drop_count, count_events(stat_overflow));
            line_error_count <= add_saturating(line_error_clear ? 16'd0 : line_error_count, count_events(stat_line_error));
            skip_count <= add_saturating(skip_clear ? 16'd0 : skip_count, count_events(stat_skip));
        end
    end

endmodule
