// Tracking loop bound harness

`timescale 1ns / 1ps

module rex_loop_harness;

    localparam int LINE_PIXELS = 512;

    rex_top_tb bench ();

    string events_path;
    int events;
    longint cycle = 0;
    logic [3:0] pixel_valid;
    logic [3:0] pixel_line_start;
    logic [3:0] offsets_valid;
    logic loop_enable = 1'b0;
    logic core_reset = 1'b0;
    bit line_open [4];
    int line_length [4];
    longint last_pixel [4];

    // Partition pins and the loop enable inside rex_top
    assign pixel_valid = {bench.dut.u_tap3.pix_valid, bench.dut.u_tap2.pix_valid,
                          bench.dut.u_tap1.pix_valid, bench.dut.u_tap0.pix_valid};
    assign pixel_line_start = {bench.dut.u_tap3.pix_line_start, bench.dut.u_tap2.pix_line_start,
                               bench.dut.u_tap1.pix_line_start, bench.dut.u_tap0.pix_line_start};
    assign offsets_valid = {bench.dut.u_tap3.ofs_valid, bench.dut.u_tap2.ofs_valid,
                            bench.dut.u_tap1.ofs_valid, bench.dut.u_tap0.ofs_valid};

    // Open the event file
    initial begin
        if (!$value$plusargs("events=%s", events_path)) begin
            $display("HARNESS FAIL no +events=PATH given");
            $finish;
        end
        events = $fopen(events_path, "w");
        if (events == 0) begin
            $display("HARNESS FAIL cannot write %s", events_path);
            $finish;
        end
        $fwrite(events, "lags %0d\n", bench.dut.CORR_LAGS_X);
    end

    // Log line ends, offset arrivals, resets and loop enable changes at each clock edge
    always @(posedge bench.clk) begin
        if (!bench.dut.rst_n && !core_reset)
            $fwrite(events, "reset %0d\n", cycle);
        core_reset <= !bench.dut.rst_n;

        if (bench.dut.cfg_loop_enable !== loop_enable)
            $fwrite(events, "enable %0d %0d\n", cycle, bench.dut.cfg_loop_enable);
        loop_enable <= bench.dut.cfg_loop_enable;

        for (int k = 0; k < 4; k++) begin
            if (!bench.dut.rst_n) begin
                line_open[k] <= 1'b0;
            end else if (pixel_valid[k] && pixel_line_start[k]) begin
                if (line_open[k])
                    $fwrite(events, "line %0d %0d %0d\n", k, last_pixel[k], line_length[k]);
                line_open[k] <= 1'b1;
                line_length[k] <= 1;
                last_pixel[k] <= cycle;
            end else if (pixel_valid[k] && line_open[k]) begin
                line_length[k] <= line_length[k] + 1;
                last_pixel[k] <= cycle;
                if (line_length[k] + 1 == LINE_PIXELS) begin
                    $fwrite(events, "line %0d %0d %0d\n", k, cycle, LINE_PIXELS);
                    line_open[k] <= 1'b0;
                end
            end
            if (offsets_valid[k])
                $fwrite(events, "offsets %0d %0d\n", k, cycle);
        end

        cycle <= cycle + 1;
    end

    final begin
        if (events != 0)
            $fclose(events);
    end

endmodule
