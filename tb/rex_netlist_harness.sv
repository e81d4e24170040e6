// Netlist comparison harness

`timescale 1ns / 1ps

module rex_netlist_harness;

    rex_top_tb bench ();

    string stream_path;
    int stream;
    longint cycle = 0;
    bit reset_seen = 0;

    // Open the stream file
    initial begin
        if (!$value$plusargs("stream=%s", stream_path)) begin
            $display("HARNESS FAIL no +stream=PATH given");
            $finish;
        end
        stream = $fopen(stream_path, "w");
        if (stream == 0) begin
            $display("HARNESS FAIL cannot write %s", stream_path);
            $finish;
        end
    end

    // Record every offered beat with rec_ready as the case drives it
    // Nothing is recorded before the first core reset, because the netlists start from unknown states.
    always @(posedge bench.clk) begin
        if (!bench.rst_n)
            reset_seen <= 1;
        if (reset_seen && bench.rec_valid)
            $fwrite(stream, "beat %0d %0d %h\n", cycle, bench.rec_ready, bench.rec_data);
        cycle <= cycle + 1;
    end

    // Record every AXI response that the manager takes
    always @(posedge bench.aclk) begin
        if (reset_seen && bench.axi_rvalid && bench.axi_rready)
            $fwrite(stream, "read %0d %h %0d\n", cycle, bench.axi_rdata, bench.axi_rresp);
        if (reset_seen && bench.axi_bvalid && bench.axi_bready)
            $fwrite(stream, "write %0d %0d\n", cycle, bench.axi_bresp);
    end

    final begin
        if (stream != 0)
            $fclose(stream);
    end

endmodule
