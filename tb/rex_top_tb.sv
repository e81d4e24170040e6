// Pearlfish-REX top-level testbench

`timescale 1ns / 1ps

module rex_top_tb;

    localparam int CYCLE_WORDS = 1 << 20;
    localparam int AXI_WORDS = 1 << 12;
    localparam int EXPECTED_WORDS = 1 << 18;
    localparam int EPOCH_WORDS = 1 << 8;
    localparam int LATENCY_LIMIT = 48;
    localparam int STALL_SHADOW = 256;
    localparam int LINE_PIXELS = 512;
    localparam int PROGRESS_INTERVAL = 10000;
    localparam int DRAIN_LIMIT = 20000;
    localparam int AXI_TIMEOUT = 20000;
    localparam int QUIET_CYCLES = 512;
    localparam int SETTLE_CYCLES = 256;
    localparam int MESSAGE_LIMIT = 10;
    localparam int PREAMBLE_CYCLES = 8;

    // aclk cycles for which a write's valid is held back, and a response is left waiting, when the case asks
    localparam int HOLD_CYCLES = 8;
    localparam int RESPONSE_DELAY = 12;

    // Cycles from the first stimulus word with a reset low to the cycle in which its domain is cleared
    localparam int CORE_RESET_CYCLES = 4;
    localparam int AXI_RESET_CYCLES = 8;

    // Words with aresetn low after which a ready seen at an aclk edge was raised at edge 2 of the AXI reset or later
    localparam int AXI_READY_CLOSED = 5;

    localparam logic [63:0] CYCLE_END = {64{1'b1}};
    localparam logic [127:0] AXI_END = {128{1'b1}};
    localparam logic [95:0] EXPECTED_END = {96{1'b1}};
    localparam logic [7:0] EPOCH_END = 8'hFF;
    localparam logic [7:0] EPOCH_UNREAD = 8'hEE;

    localparam logic [11:0] ADDRESS_STATUS = 12'h008;
    localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h00C;

    // Design ports
    logic clk = 1'b0;
    logic aclk = 1'b0;
    logic rst_n;
    logic aresetn;
    logic [3:0] pix_valid;
    logic [3:0] pix_line_start;
    logic [11:0] pix_data [4];
    logic rec_valid;
    logic [95:0] rec_data;
    logic rec_ready;
    logic [11:0] axi_awaddr;
    logic axi_awvalid;
    logic axi_awready;
    logic [31:0] axi_wdata;
    logic [3:0] axi_wstrb;
    logic axi_wvalid;
    logic axi_wready;
    logic [1:0] axi_bresp;
    logic axi_bvalid;
    logic axi_bready;
    logic [11:0] axi_araddr;
    logic axi_arvalid;
    logic axi_arready;
    logic [31:0] axi_rdata;
    logic [1:0] axi_rresp;
    logic axi_rvalid;
    logic axi_rready;
    logic test_mode;
    logic [19:0] scan_out;

    rex_top dut (
        .clk             (clk),
        .aclk            (aclk),
        .rst_n           (rst_n),
        .aresetn         (aresetn),
        .pix0_valid      (pix_valid[0]),
        .pix0_line_start (pix_line_start[0]),
        .pix0_data       (pix_data[0]),
        .pix1_valid      (pix_valid[1]),
        .pix1_line_start (pix_line_start[1]),
        .pix1_data       (pix_data[1]),
        .pix2_valid      (pix_valid[2]),
        .pix2_line_start (pix_line_start[2]),
        .pix2_data       (pix_data[2]),
        .pix3_valid      (pix_valid[3]),
        .pix3_line_start (pix_line_start[3]),
        .pix3_data       (pix_data[3]),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_ready       (rec_ready),
        .axi_awaddr      (axi_awaddr),
        .axi_awprot      (3'b000),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_araddr      (axi_araddr),
        .axi_arprot      (3'b000),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .scan_en         (1'b0),
        .test_mode       (test_mode),
        .scan_in         (20'd0),
        .scan_out        (scan_out)
    );

    // Case files
    string test_name;
    real period_ns;
    logic [63:0] cycle_words [CYCLE_WORDS];
    logic [127:0] axi_words [AXI_WORDS];
    logic [95:0] expected_words [EXPECTED_WORDS];
    logic [7:0] strict_words [EPOCH_WORDS];
    int cycle_count;
    int axi_count;
    int expected_count;
    int epoch_count;

    // Expected records by tap
    int tap_first [4];
    int tap_end [4];
    int tap_pointer [4];
    int last_epoch;
    int epoch_offset;
    bit loss_allowed;

    // Core resets and back-pressure in the stimulus
    int reset_starts [$];
    int outputs_defined;
    int ready_low_before [];

    // Accepted lines of the last epoch, one entry per delivered pixel
    int pixel_cycle [4][$];
    int line_base [4][$];

    // Run state
    bit stopped;
    int edge_index;
    logic [63:0] applied_word;
    int core_low_words;
    int axi_low_words;
    int core_last_low;
    int axi_last_low;
    int errors;
    string first_error;
    int records_checked;
    int records_lost;
    int latency_worst;
    int latency_exempt;
    int latency_unbounded;
    int latency_failures;
    int single_beats;
    int double_beats;
    int line_first_arrival [int];
    bit beat_waiting;
    int beat_since;
    logic [95:0] held_data;
    bit held_valid;
    logic [31:0] response_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int drain_cycles;
    int quiet_cycles;
    int settle_cycles;

    // Failures by kind
    typedef enum int {FAILURE_OTHER, FAILURE_RECORD, FAILURE_LATENCY, FAILURE_REGISTER} failure_kind_t;
    int failures_of_kind [4];
    localparam string KIND_NAMES [4] = '{"other", "record", "latency", "register"};

    // Register port state
    // A write and a read are in flight together only when the case offers them as a pair.
    bit write_busy;
    bit read_busy;
    int write_index;
    int read_index;
    int write_started;
    int read_started;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit hold_address;
    bit hold_data;
    int hold_cycles;
    int write_delay;
    int read_delay;
    bit write_waiting;
    bit read_waiting;
    int answer_first;
    logic [31:0] read_sum;
    int axi_next;
    int axi_finished;
    int axi_abandoned;
    int responses_held_in_reset;

    // Count a failure and print the first few of each kind
    function automatic void fail(string text, failure_kind_t kind = FAILURE_OTHER);
        errors++;
        failures_of_kind[kind]++;
        if (errors == 1)
            first_error = text;
        if (failures_of_kind[kind] <= MESSAGE_LIMIT)
            $display("ERROR cycle %0d: %s", edge_index, text);
        else if (failures_of_kind[kind] == MESSAGE_LIMIT + 1)
            $display("ERROR cycle %0d: further %s failures are counted but not printed", edge_index, KIND_NAMES[kind]);
    endfunction

    function automatic string record_fields(logic [47:0] record);
        return $sformatf("present %0d tap %0d edge %0d flags %h row %0d column %0d intensity %0d",
                         record[47], record[46:45], record[44], record[43:40], record[39:28],
                         record[27:16], record[15:0]);
    endfunction

    function automatic string expected_fields(int index);
        logic [95:0] entry = expected_words[index];
        return $sformatf("epoch %0d line %0d last column %0d, %s", entry[95:88], entry[79:64],
                         entry[63:48], record_fields(entry[47:0]));
    endfunction

    function automatic int entry_epoch(int index);
        return int'(expected_words[index][95:88]);
    endfunction

    function automatic bit epoch_strict(int epoch);
        return epoch >= 0 && epoch < epoch_count && strict_words[epoch] == 8'd1;
    endfunction

    function automatic int epoch_at(int cycle);
        int count = 0;
        foreach (reset_starts[i])
            if (reset_starts[i] <= cycle)
                count++;
        return count + epoch_offset;
    endfunction

    function automatic bit file_exists(string path);
        int handle = $fopen(path, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    function automatic void finish_run();
        if (stopped)
            return;
        stopped = 1;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s (%0d errors in all)", first_error, errors);
        $finish;
    endfunction

    // Load one case file and find its terminator
    task automatic load_cases();
        string folder = {"tests/cases/", test_name, "/"};
        string names [4] = '{"cycles.hex", "axi.hex", "expected.hex", "strict.hex"};

        foreach (names[i])
            if (!file_exists({folder, names[i]})) begin
                fail({"missing case file ", folder, names[i]});
                finish_run();
                return;
            end

        for (int i = 0; i < CYCLE_WORDS; i++)
            cycle_words[i] = '0;
        for (int i = 0; i < AXI_WORDS; i++)
            axi_words[i] = '0;
        for (int i = 0; i < EXPECTED_WORDS; i++)
            expected_words[i] = '0;
        for (int i = 0; i < EPOCH_WORDS; i++)
            strict_words[i] = EPOCH_UNREAD;
        $readmemh({folder, "cycles.hex"}, cycle_words);
        $readmemh({folder, "axi.hex"}, axi_words);
        $readmemh({folder, "expected.hex"}, expected_words);
        $readmemh({folder, "strict.hex"}, strict_words);

        cycle_count = -1;
        for (int i = 0; i < CYCLE_WORDS && cycle_count < 0; i++)
            if (cycle_words[i] == CYCLE_END)
                cycle_count = i;
        axi_count = -1;
        for (int i = 0; i < AXI_WORDS && axi_count < 0; i++)
            if (axi_words[i] == AXI_END)
                axi_count = i;
        expected_count = -1;
        for (int i = 0; i < EXPECTED_WORDS && expected_count < 0; i++)
            if (expected_words[i] == EXPECTED_END)
                expected_count = i;
        epoch_count = -1;
        for (int i = 0; i < EPOCH_WORDS && epoch_count < 0; i++)
            if (strict_words[i] == EPOCH_END)
                epoch_count = i;
        if (cycle_count < 1 || axi_count < 0 || expected_count < 0 || epoch_count < 1) begin
            fail($sformatf("case %s has no terminator line, or more words than the bench holds (%0d cycles, %0d operations, %0d records, %0d epochs)",
                           test_name, CYCLE_WORDS, AXI_WORDS, EXPECTED_WORDS, EPOCH_WORDS - 1));
            finish_run();
            return;
        end

        // Take only 0 or 1 as an epoch's flag, so that a file cut short or garbled fails
        for (int i = 0; i < epoch_count; i++)
            if (strict_words[i] > 8'd1) begin
                fail($sformatf("case %s: strict.hex line %0d is %h, not 0 or 1", test_name, i + 1, strict_words[i]));
                finish_run();
                return;
            end
        $display("case %s: %0d cycles, %0d register operations, %0d records to check",
                 test_name, cycle_count, axi_count, expected_count);
    endtask

    // Group the expected records by tap and check their order
    task automatic index_expected();
        int tap;
        int counts [4] = '{0, 0, 0, 0};

        last_epoch = 0;
        for (int i = 0; i < expected_count; i++) begin
            tap = int'(expected_words[i][87:80]);
            if (tap > 3 || (i > 0 && tap < int'(expected_words[i - 1][87:80])) ||
                expected_words[i][47] != 1'b1 || int'(expected_words[i][46:45]) != tap) begin
                fail($sformatf("expected record %0d is out of tap order or has a wrong tap or present bit: %s", i, expected_fields(i)));
                finish_run();
                return;
            end
            counts[tap]++;
            if (entry_epoch(i) > last_epoch)
                last_epoch = entry_epoch(i);
        end

        for (int k = 0; k < 4; k++) begin
            tap_first[k] = k == 0 ? 0 : tap_end[k - 1];
            tap_end[k] = tap_first[k] + counts[k];
            tap_pointer[k] = tap_first[k];
            for (int i = tap_first[k] + 1; i < tap_end[k]; i++)
                if (entry_epoch(i) < entry_epoch(i - 1)) begin
                    fail($sformatf("expected records of tap %0d go back in epoch at index %0d", k, i - tap_first[k]));
                    finish_run();
                    return;
                end
            $display("tap %0d: %0d records to check", k, counts[k]);
        end
    endtask

    // Find the core resets and the cycles with rec_ready low
    task automatic index_stimulus();
        int first_low;
        string message;

        ready_low_before = new[cycle_count + 1];
        ready_low_before[0] = 0;
        for (int t = 0; t < cycle_count; t++) begin
            if (!cycle_words[t][57] && (t == 0 || cycle_words[t - 1][57]))
                reset_starts.push_back(t + CORE_RESET_CYCLES);
            ready_low_before[t + 1] = ready_low_before[t] + (cycle_words[t][56] ? 0 : 1);
        end

        // Judge beats only from the cycle after edge 4 of the first core reset, where rec_valid and rec_data become defined.
        // The preamble applies word 0 one edge early, so a reset in word 0 is sampled from edge 0 and any later one from the edge after its word.
        if (reset_starts.size() == 0) begin
            fail("the stimulus never asserts rst_n, so the record outputs are never defined");
            finish_run();
            return;
        end
        first_low = reset_starts[0] - CORE_RESET_CYCLES;
        outputs_defined = (first_low == 0 ? 0 : first_low + 1) + 3;
        $display("record beats are judged from cycle %0d, after the first core reset has cleared the top", outputs_defined);

        // Take the epochs from strict.hex, which has a line for each, the last after the last core reset.
        // The records after the last core reset belong to the last epoch, whether or not the case counts a reset held from cycle 0.
        if (last_epoch >= epoch_count) begin
            fail($sformatf("the case's records reach epoch %0d, but strict.hex has lines for %0d epochs", last_epoch, epoch_count));
            finish_run();
            return;
        end
        last_epoch = epoch_count - 1;
        epoch_offset = last_epoch - reset_starts.size();
        if (epoch_offset != 0 && epoch_offset != -1) begin
            fail($sformatf("strict.hex has lines for %0d epochs, but the stimulus has %0d core resets", epoch_count, reset_starts.size()));
            finish_run();
            return;
        end
        $display("%0d core resets in the stimulus; records after the last one are epoch %0d", reset_starts.size(), last_epoch);

        // Allow loss in the last epoch only where the case expects the overflow to be reported
        loss_allowed = 0;
        for (int i = 0; i < axi_count; i++)
            if (axi_words[i][95:92] == 4'd1)
                if ((axi_words[i][87:76] == ADDRESS_DROP_COUNT && (axi_words[i][63:32] & axi_words[i][31:0] & 32'hFFFF) != 0) ||
                    (axi_words[i][87:76] == ADDRESS_STATUS && (axi_words[i][63:32] & axi_words[i][31:0] & 32'hF) != 0))
                    loss_allowed = 1;
        if (loss_allowed)
            $display("the case reads back a FIFO overflow: records of the last epoch are checked as an in-order subsequence");
        if (epoch_strict(last_epoch) && loss_allowed) begin
            fail("strict.hex gives 1 for the last epoch, but the case reads back a FIFO overflow");
            finish_run();
            return;
        end
        if (!epoch_strict(last_epoch) && !loss_allowed) begin
            fail("strict.hex gives 0 for the last epoch, but the case reads back no FIFO overflow");
            finish_run();
            return;
        end
        message = "";
        for (int e = 0; e <= last_epoch; e++)
            if (epoch_strict(e))
                message = {message, $sformatf(" %0d", e)};
        $display("epochs in which every record must arrive in order:%s (of 0 to %0d)", message == "" ? " none" : message, last_epoch);
    endtask

    // Number the accepted lines of the last epoch as the specification's line rules do
    task automatic index_lines();
        bit open [4];
        int length [4];

        for (int k = 0; k < 4; k++) begin
            open[k] = 0;
            length[k] = 0;
        end
        for (int t = 0; t < cycle_count; t++) begin
            if (!cycle_words[t][57]) begin
                for (int k = 0; k < 4; k++) begin
                    open[k] = 0;
                    length[k] = 0;
                    pixel_cycle[k].delete();
                    line_base[k].delete();
                end
                continue;
            end
            for (int k = 0; k < 4; k++) begin
                if (!cycle_words[t][14 * k + 13])
                    continue;
                if (cycle_words[t][14 * k + 12]) begin
                    if (open[k] && length[k] < 2) begin
                        void'(pixel_cycle[k].pop_back());
                        void'(line_base[k].pop_back());
                    end
                    open[k] = 1;
                    length[k] = 1;
                    line_base[k].push_back(pixel_cycle[k].size());
                    pixel_cycle[k].push_back(t);
                end else if (open[k] && length[k] < LINE_PIXELS) begin
                    length[k]++;
                    pixel_cycle[k].push_back(t);
                end
            end
        end
        for (int k = 0; k < 4; k++)
            if (open[k] && length[k] < 2) begin
                void'(pixel_cycle[k].pop_back());
                void'(line_base[k].pop_back());
            end
        $display("accepted lines after the last core reset: %0d %0d %0d %0d",
                 line_base[0].size(), line_base[1].size(), line_base[2].size(), line_base[3].size());
    endtask

    // Check the time from a record's last window pixel to its first cycle on rec_data
    function automatic void check_latency(int index, int arrival);
        int tap = int'(expected_words[index][87:80]);
        int line = int'(expected_words[index][79:64]);
        int column = int'(expected_words[index][63:48]);
        int position;
        int applied;
        int low_count;
        int window_start;
        int window_end;
        string message;

        // Skip records of short sweeps, which the case marks with last column 0xFFFF because they wait for the next line start
        if (column == 16'hFFFF) begin
            latency_unbounded++;
            return;
        end

        if (line >= line_base[tap].size()) begin
            fail($sformatf("tap %0d record %0d: line %0d is not an accepted line of the stimulus (%0d lines)",
                           tap, index - tap_first[tap], line, line_base[tap].size()), FAILURE_LATENCY);
            return;
        end
        position = line_base[tap][line] + column;
        if (column >= LINE_PIXELS || position >= pixel_cycle[tap].size() ||
            (line + 1 < line_base[tap].size() && position >= line_base[tap][line + 1])) begin
            fail($sformatf("tap %0d record %0d: line %0d has no pixel at column %0d", tap, index - tap_first[tap], line, column), FAILURE_LATENCY);
            return;
        end
        applied = pixel_cycle[tap][position];

        // Exempt records that follow a stall by less than the backlog's drain time.
        // The FIFOs and top buffers hold 160 records, which drain at only one a cycle net at the densest lattice.
        window_start = applied > STALL_SHADOW ? applied - STALL_SHADOW : 0;
        window_end = arrival + 1 < cycle_count ? arrival + 1 : cycle_count;
        low_count = ready_low_before[window_end] - ready_low_before[window_start < cycle_count ? window_start : cycle_count];
        if (low_count > 0) begin
            latency_exempt++;
            return;
        end
        if (arrival - applied > latency_worst)
            latency_worst = arrival - applied;
        if (arrival - applied > LATENCY_LIMIT) begin
            message = $sformatf("tap %0d record %0d reached rec_data %0d cycles after its pixel (line %0d column %0d, cycle %0d), above %0d: %s",
                                tap, index - tap_first[tap], arrival - applied, line, column, applied, LATENCY_LIMIT,
                                record_fields(expected_words[index][47:0]));
            latency_failures++;
            fail(message, FAILURE_LATENCY);
        end
    endfunction

    // Pass over a tap's expected records of epochs before this one, which only a tolerant epoch may lose at its reset
    function automatic void pass_over(int tap, int epoch);
        int missing = 0;
        int first;

        while (tap_pointer[tap] < tap_end[tap] && entry_epoch(tap_pointer[tap]) < epoch) begin
            if (!epoch_strict(entry_epoch(tap_pointer[tap]))) begin
                records_lost++;
            end else begin
                if (missing == 0)
                    first = tap_pointer[tap];
                missing++;
            end
            tap_pointer[tap]++;
        end
        if (missing > 0) begin
            fail($sformatf("tap %0d record %0d never arrived: expected %s", tap, first - tap_first[tap], expected_fields(first)), FAILURE_RECORD);
            fail($sformatf("tap %0d: %0d records never arrived in epochs that must keep every record, the first in epoch %0d",
                           tap, missing, entry_epoch(first)), FAILURE_RECORD);
        end
    endfunction

    // Match one received record against its tap's expected list
    function automatic void check_record(logic [47:0] record, int arrival);
        int tap = int'(record[46:45]);
        int epoch = epoch_at(arrival);
        int pointer;
        int found = -1;
        bit strict = epoch_strict(epoch);

        records_checked++;
        pass_over(tap, epoch);
        pointer = tap_pointer[tap];

        for (int i = pointer; i < tap_end[tap] && entry_epoch(i) == epoch && found < 0; i++)
            if (expected_words[i][47:0] == record)
                found = i;

        if (pointer >= tap_end[tap] || entry_epoch(pointer) != epoch) begin
            fail($sformatf("tap %0d received an unexpected record in epoch %0d after all %0d of its expected records: %s",
                           tap, epoch, pointer - tap_first[tap], record_fields(record)), FAILURE_RECORD);
            return;
        end

        if (strict && found != pointer) begin
            if (found < 0) begin
                fail($sformatf("tap %0d record %0d mismatch: expected %s; received %s",
                               tap, pointer - tap_first[tap], expected_fields(pointer), record_fields(record)), FAILURE_RECORD);

                // Take a record found nowhere later as a wrong copy of the expected one, to keep the order
                found = pointer;
            end else begin
                fail($sformatf("tap %0d records %0d to %0d never arrived before record %0d, the first of them: %s",
                               tap, pointer - tap_first[tap], found - 1 - tap_first[tap], found - tap_first[tap],
                               expected_fields(pointer)), FAILURE_RECORD);
            end
        end else if (found < 0) begin
            fail($sformatf("tap %0d received a record that is not in order in epoch %0d (next expected record %0d: %s): %s",
                           tap, epoch, pointer - tap_first[tap], expected_fields(pointer), record_fields(record)), FAILURE_RECORD);
            return;
        end else begin
            records_lost += found - pointer;
        end
        tap_pointer[tap] = found + 1;

        if (epoch == last_epoch) begin
            if (expected_words[found][47:0] == record)
                check_latency(found, arrival);
            if (!line_first_arrival.exists(int'(expected_words[found][79:64])) && expected_words[found][63:48] != 16'hFFFF)
                line_first_arrival[int'(expected_words[found][79:64])] = arrival - int'(expected_words[found][63:48]);
        end
    endfunction

    // Check the beat sampled at this edge
    function automatic void check_beat();
        bit accepted = rec_valid && applied_word[56];
        bit core_held = core_low_words > CORE_RESET_CYCLES;
        bit core_settling = edge_index - 1 - core_last_low <= CORE_RESET_CYCLES;

        // Skip beats before the first core reset has cleared the top, because their contents are undefined
        if (edge_index - 1 < outputs_defined) begin
            held_valid = 0;
            held_data = rec_data;
            beat_waiting = 0;
            return;
        end

        if (core_held && rec_valid)
            fail("rec_valid is high while the core is held in reset", FAILURE_RECORD);

        if (held_valid && !core_settling && (!rec_valid || rec_data != held_data))
            fail($sformatf("rec_valid or rec_data changed before rec_ready took the beat (held %h, now valid %0d data %h)",
                           held_data, rec_valid, rec_data), FAILURE_RECORD);

        // Check rec_data between beats, where it keeps the last beat, and in a core reset, which clears it
        if (core_held && rec_data != 96'd0)
            fail($sformatf("rec_data is %h while the core is held in reset", rec_data), FAILURE_RECORD);
        else if (!core_settling && !rec_valid && rec_data != held_data)
            fail($sformatf("rec_data changed from %h to %h with rec_valid low", held_data, rec_data), FAILURE_RECORD);
        held_valid = rec_valid && !applied_word[56] && !core_settling;
        held_data = rec_data;

        if (rec_valid && !beat_waiting) begin
            beat_waiting = 1;
            beat_since = edge_index - 1;
        end
        if (!rec_valid)
            beat_waiting = 0;
        if (!accepted)
            return;
        beat_waiting = 0;
        quiet_cycles = 0;

        if (!rec_data[47]) begin
            fail($sformatf("beat with slot 0 empty: %h", rec_data), FAILURE_RECORD);
            return;
        end
        check_record(rec_data[47:0], beat_since);
        if (rec_data[95]) begin
            double_beats++;
            check_record(rec_data[95:48], beat_since);
        end else begin
            single_beats++;
            if (rec_data[95:48] != 48'd0)
                fail($sformatf("single-record beat with slot 1 not all zero: %h", rec_data[95:48]), FAILURE_RECORD);
        end
    endfunction

    // Check one write response against its operation
    function automatic void finish_write();
        logic [127:0] operation = axi_words[write_index];

        // Bit 64 allows either OKAY or SLVERR, for a write that meets a reset
        if (axi_bresp != operation[75:74] && !(operation[64] && (axi_bresp == 2'd0 || axi_bresp == 2'd2)))
            fail($sformatf("operation %0d: write to %h gave response %0d, expected %0d",
                           write_index, operation[87:76], axi_bresp, operation[75:74]), FAILURE_REGISTER);
        $display("cycle %0d: operation %0d wrote %h to %h (strobes %b) from cycle %0d, response %0d",
                 edge_index, write_index, operation[63:32], operation[87:76], operation[91:88], write_started, axi_bresp);
        check_pair_order(write_index);
        write_busy = 0;
        axi_finished++;
    endfunction

    // Check one read response against its operation
    function automatic void finish_read();
        logic [127:0] operation = axi_words[read_index];
        logic [31:0] total;
        bit response_ok;

        // Bit 64 allows SLVERR with data 0 besides the expected answer, for a read that meets a core reset or a swap.
        // Bit 65 allows either of two whole values, in bits 63:32 and 31:0, for a register that may change as it is read.
        response_ok = axi_rresp == operation[75:74] && (operation[95:92] != 4'd1 || operation[70] ||
                      (operation[65] ? (axi_rdata == operation[63:32] || axi_rdata == operation[31:0])
                                     : ((axi_rdata ^ operation[63:32]) & operation[31:0]) == 0));
        if (operation[64] && axi_rresp == 2'd2 && axi_rdata == 32'd0)
            response_ok = 1;

        // Bits 70 and 71 add up a counter read in several transfers, whose total must match
        if (operation[71]) begin
            total = read_sum + axi_rdata;
            read_sum = 0;
            if (axi_rresp == operation[75:74] && ((total ^ operation[63:32]) & operation[31:0]) != 0)
                fail($sformatf("operation %0d: reads of %h add up to %h, expected %h under mask %h",
                               read_index, operation[87:76], total, operation[63:32], operation[31:0]), FAILURE_REGISTER);
            response_ok = axi_rresp == operation[75:74];
        end else if (operation[70]) begin
            read_sum += axi_rdata;
        end

        if (!response_ok && operation[65])
            fail($sformatf("operation %0d: read of %h returned %h with response %0d, expected %h or %h with response %0d",
                           read_index, operation[87:76], axi_rdata, axi_rresp, operation[63:32], operation[31:0],
                           operation[75:74]), FAILURE_REGISTER);
        else if (axi_rresp != operation[75:74] && !response_ok)
            fail($sformatf("operation %0d: read of %h gave response %0d, expected %0d",
                           read_index, operation[87:76], axi_rresp, operation[75:74]), FAILURE_REGISTER);
        else if (operation[95:92] == 4'd1 && !response_ok)
            fail($sformatf("operation %0d: read of %h returned %h, expected %h under mask %h",
                           read_index, operation[87:76], axi_rdata, operation[63:32], operation[31:0]), FAILURE_REGISTER);
        $display("cycle %0d: operation %0d read %h from %h from cycle %0d, response %0d",
                 edge_index, read_index, axi_rdata, operation[87:76], read_started, axi_rresp);
        check_pair_order(read_index);
        read_busy = 0;
        axi_finished++;
    endfunction

    // Check that the two operations of a pair are answered in the order of the case
    function automatic void check_pair_order(int index);
        if (answer_first < 0)
            return;
        if (index != answer_first)
            fail($sformatf("operation %0d was answered before operation %0d, which was offered with it and should go first",
                           index, answer_first), FAILURE_REGISTER);
        answer_first = -1;
    endfunction

    // Check handshakes and responses at an aclk edge
    function automatic void check_axi();
        bit core_held = core_low_words > CORE_RESET_CYCLES;
        bit axi_held = axi_low_words > AXI_RESET_CYCLES;
        bit axi_closed = axi_low_words >= AXI_READY_CLOSED;
        bit axi_settling = edge_index - 1 - axi_last_low <= AXI_RESET_CYCLES + 1;

        if ((core_held || axi_closed) && (axi_awready || axi_wready || axi_arready))
            fail($sformatf("an AXI ready is high while the %s is held in reset (awready %0d wready %0d arready %0d)",
                           core_held ? "core" : "AXI interface", axi_awready, axi_wready, axi_arready), FAILURE_REGISTER);
        if (axi_held && (axi_bvalid || axi_rvalid))
            fail("bvalid or rvalid is high while the AXI interface is held in reset", FAILURE_REGISTER);

        // Check the response outputs, which are low in an AXI reset and otherwise change only with their valid
        if (axi_held && (axi_rdata != 32'd0 || axi_rresp != 2'd0 || axi_bresp != 2'd0))
            fail($sformatf("AXI outputs are not low while the AXI interface is held in reset (rdata %h rresp %0d bresp %0d)",
                           axi_rdata, axi_rresp, axi_bresp), FAILURE_REGISTER);
        if (!axi_settling && !axi_rvalid && (axi_rdata != response_data || axi_rresp != read_response))
            fail($sformatf("rdata or rresp changed with rvalid low (from %h and %0d to %h and %0d)",
                           response_data, read_response, axi_rdata, axi_rresp), FAILURE_REGISTER);
        if (!axi_settling && !axi_bvalid && axi_bresp != write_response)
            fail($sformatf("bresp changed with bvalid low (from %0d to %0d)", write_response, axi_bresp), FAILURE_REGISTER);

        // Check that a response waiting for its ready stays on the bus unchanged, through a core reset too
        if (!axi_settling && write_waiting && (!axi_bvalid || axi_bresp != write_response))
            fail($sformatf("a write response left the bus before bready took it (bvalid %0d, bresp %0d, was %0d)",
                           axi_bvalid, axi_bresp, write_response), FAILURE_REGISTER);
        if (!axi_settling && read_waiting && (!axi_rvalid || axi_rdata != response_data || axi_rresp != read_response))
            fail($sformatf("a read response left the bus before rready took it (rvalid %0d, rdata %h, rresp %0d, was %h and %0d)",
                           axi_rvalid, axi_rdata, axi_rresp, response_data, read_response), FAILURE_REGISTER);
        if (write_waiting && axi_bvalid && core_low_words > 0)
            responses_held_in_reset++;
        if (read_waiting && axi_rvalid && core_low_words > 0)
            responses_held_in_reset++;
        write_waiting = axi_bvalid && !axi_bready;
        read_waiting = axi_rvalid && !axi_rready;
        response_data = axi_rdata;
        read_response = axi_rresp;
        write_response = axi_bresp;

        // Follow the write in flight
        if (write_busy) begin
            if (axi_bvalid && !(aw_done && w_done))
                fail($sformatf("operation %0d: bvalid before the address and data were accepted", write_index), FAILURE_REGISTER);
            if (axi_awvalid && axi_awready)
                aw_done = 1;
            if (axi_wvalid && axi_wready)
                w_done = 1;
            if (axi_bvalid && write_delay > 0)
                write_delay--;
            else if (axi_bvalid && axi_bready)
                finish_write();
        end

        // Follow the read in flight
        if (read_busy) begin
            if (axi_rvalid && !ar_done)
                fail($sformatf("operation %0d: rvalid before the address was accepted", read_index), FAILURE_REGISTER);
            if (axi_arvalid && axi_arready)
                ar_done = 1;
            if (axi_rvalid && read_delay > 0)
                read_delay--;
            else if (axi_rvalid && axi_rready)
                finish_read();
        end

        if ((write_busy && edge_index - write_started > AXI_TIMEOUT) || (read_busy && edge_index - read_started > AXI_TIMEOUT)) begin
            fail($sformatf("operation %0d on %h did not complete within %0d cycles", write_busy ? write_index : read_index,
                           axi_words[write_busy ? write_index : read_index][87:76], AXI_TIMEOUT), FAILURE_REGISTER);
            finish_run();
        end
    endfunction

    // Start one operation and put its address and data on the bus
    task automatic start_operation(int index);
        logic [127:0] operation = axi_words[index];

        if (operation[95:92] == 4'd0) begin
            write_busy = 1;
            write_index = index;
            write_started = edge_index;
            aw_done = 0;
            w_done = 0;
            hold_data = operation[67];
            hold_address = operation[68];
            hold_cycles = operation[67] || operation[68] ? HOLD_CYCLES : 0;
            write_delay = operation[69] ? RESPONSE_DELAY : 0;
            axi_awaddr <= operation[87:76];
            axi_wdata <= operation[63:32];
            axi_wstrb <= operation[91:88];
        end else begin
            read_busy = 1;
            read_index = index;
            read_started = edge_index;
            ar_done = 0;
            read_delay = operation[69] ? RESPONSE_DELAY : 0;
            axi_araddr <= operation[87:76];
        end
    endtask

    // Drive the register port for the aclk cycle that starts at this edge
    task automatic drive_axi(logic [63:0] word);
        logic [127:0] operation;
        int phase;
        bit phase_ok;

        // Hold the manager in reset with aresetn and give up the operations in flight
        // Bit 60 keeps the manager running through the AXI reset, with its transfers still offered.
        if (!word[58] && !word[60]) begin
            if (write_busy || read_busy) begin
                $display("note: operation %0d on %h was given up because aresetn asserted while it was in flight",
                         write_busy ? write_index : read_index, axi_words[write_busy ? write_index : read_index][87:76]);
                axi_abandoned += int'(write_busy) + int'(read_busy);
                axi_finished += int'(write_busy) + int'(read_busy);
                write_busy = 0;
                read_busy = 0;
                answer_first = -1;
            end
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
            axi_bready <= 1'b0;
            axi_arvalid <= 1'b0;
            axi_rready <= 1'b0;
            return;
        end

        // Start the next operation at its cycle and requested phase, with its partner if the case pairs them
        if (!write_busy && !read_busy && axi_next < axi_count) begin
            operation = axi_words[axi_next];
            phase = int'(operation[73:72]);
            phase_ok = phase == 0 || (phase == 1 && edge_index % 4 == 0) || (phase == 2 && edge_index % 4 == 2);
            if (edge_index >= int'(operation[127:96]) && phase_ok) begin
                if (operation[95:92] > 4'd2 || phase == 3 ||
                    (operation[66] && (axi_next + 1 >= axi_count || (axi_words[axi_next + 1][95:92] == 4'd0) == (operation[95:92] == 4'd0)))) begin
                    fail($sformatf("operation %0d has an unknown op or phase code, or a partner of its own kind: %h", axi_next, operation), FAILURE_REGISTER);
                    finish_run();
                    return;
                end
                start_operation(axi_next);
                if (operation[66]) begin
                    answer_first = axi_next;
                    start_operation(axi_next + 1);
                    axi_next++;
                end
                axi_next++;
            end
        end

        // Hold one valid of a write back for a while, as a manager may
        if (hold_cycles > 0)
            hold_cycles--;
        axi_awvalid <= write_busy && !aw_done && !(hold_address && hold_cycles > 0);
        axi_wvalid <= write_busy && !w_done && !(hold_data && hold_cycles > 0);
        axi_bready <= write_busy && write_delay == 0;
        axi_arvalid <= read_busy && !ar_done;
        axi_rready <= read_busy && read_delay == 0;
    endtask

    // Apply one stimulus word to the pixel ports, rec_ready, the resets and test_mode
    task automatic drive_word(logic [63:0] word);
        for (int k = 0; k < 4; k++) begin
            pix_valid[k] <= word[14 * k + 13];
            pix_line_start[k] <= word[14 * k + 12];
            pix_data[k] <= word[14 * k +: 12];
        end
        rec_ready <= word[56];
        rst_n <= word[57];
        aresetn <= word[58];
        test_mode <= word[59];
    endtask

    // Report the records that never arrived
    function automatic void check_missing();
        for (int k = 0; k < 4; k++)
            pass_over(k, last_epoch + 1);
    endfunction

    // Print the mean cycles per line at the cluster output
    // Each line's first record time, less the column of its last window pixel, is fitted by least squares over the line numbers.
    // Subtracting the column keeps cluster positions that drift along the line out of the figure.
    function automatic void report_line_cycles();
        real count = 0.0;
        real sum_line = 0.0;
        real sum_time = 0.0;
        real sum_line_line = 0.0;
        real sum_line_time = 0.0;
        real spread;

        foreach (line_first_arrival[line]) begin
            count += 1.0;
            sum_line += real'(line);
            sum_time += real'(line_first_arrival[line]);
            sum_line_line += real'(line) * real'(line);
            sum_line_time += real'(line) * real'(line_first_arrival[line]);
        end
        spread = count * sum_line_line - sum_line * sum_line;
        if (count < 2.0 || spread <= 0.0) begin
            fail("the workload made records in fewer than two lines, so line_cycles cannot be measured");
            return;
        end
        $display("records arrived in %0d lines", line_first_arrival.num());
        $display("FIGURE line_cycles %0.1f", (count * sum_line_time - sum_line * sum_time) / spread);
    endfunction

    // Decide whether the drain is over
    function automatic bit run_done();
        if (edge_index < cycle_count || axi_finished < axi_count)
            return 0;
        if (!epoch_strict(last_epoch))
            return quiet_cycles >= QUIET_CYCLES;
        for (int k = 0; k < 4; k++)
            if (tap_pointer[k] < tap_end[k] && entry_epoch(tap_end[k] - 1) == last_epoch)
                return 0;
        return 1;
    endfunction

    // Set up the run
    initial begin
        errors = 0;
        first_error = "";
        stopped = 0;
        edge_index = -PREAMBLE_CYCLES;
        write_busy = 0;
        read_busy = 0;
        write_waiting = 0;
        read_waiting = 0;
        hold_cycles = 0;
        write_delay = 0;
        read_delay = 0;
        answer_first = -1;
        read_sum = '0;
        axi_next = 0;
        axi_finished = 0;
        axi_abandoned = 0;
        responses_held_in_reset = 0;
        records_checked = 0;
        records_lost = 0;
        latency_worst = 0;
        latency_exempt = 0;
        latency_unbounded = 0;
        latency_failures = 0;
        for (int i = 0; i < 4; i++)
            failures_of_kind[i] = 0;
        single_beats = 0;
        double_beats = 0;
        beat_waiting = 0;
        held_valid = 0;
        held_data = '0;
        response_data = '0;
        read_response = '0;
        write_response = '0;
        drain_cycles = 0;
        quiet_cycles = 0;
        settle_cycles = 0;
        core_low_words = 0;
        axi_low_words = 0;
        core_last_low = 0;
        axi_last_low = 0;
        axi_awaddr = '0;
        axi_awvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        axi_araddr = '0;
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;

        // Read the plusargs
        if (!$value$plusargs("test=%s", test_name))
            fail("no +test=NAME given");
        if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
            fail("no +period_ns=N given");
        if (errors > 0)
            finish_run();
        else
            $display("test %s, clk period %0.3f ns, aclk period %0.3f ns", test_name, period_ns, 2.0 * period_ns);

        // Load and index the case
        if (!stopped)
            load_cases();
        if (!stopped)
            index_expected();
        if (!stopped)
            index_stimulus();
        if (!stopped)
            index_lines();

        // Release both resets for the preamble
        applied_word = cycle_words[0];
        rst_n = 1'b1;
        aresetn = 1'b1;
        test_mode = 1'b0;
        rec_ready = 1'b0;
        pix_valid = '0;
        pix_line_start = '0;
        for (int k = 0; k < 4; k++)
            pix_data[k] = '0;

        // Run clk, and aclk rising with clk on even edges
        #(period_ns / 2.0);
        while (!stopped) begin
            clk = 1'b1;
            aclk = ~aclk;
            #(period_ns / 2.0);
            clk = 1'b0;
            #(period_ns / 2.0);
        end
    end

    // Check one cycle and apply the next
    task automatic step();
        logic [63:0] word;

        // Check what the design showed in the cycle before this edge
        if (edge_index > 0) begin
            check_beat();
            if (edge_index % 2 == 0)
                check_axi();
        end
        if (stopped)
            return;

        // Apply this cycle's word, or hold the resets with rec_ready high while draining
        if (edge_index < cycle_count)
            word = cycle_words[edge_index];
        else
            word = {5'd0, cycle_words[cycle_count - 1][58:57], 1'b1, 56'd0};
        drive_word(word);
        if (edge_index % 2 == 0)
            drive_axi(word);
        applied_word = word;

        // Count the words for which each reset has been low
        core_low_words = word[57] ? 0 : core_low_words + 1;
        axi_low_words = word[58] ? 0 : axi_low_words + 1;
        if (!word[57])
            core_last_low = edge_index;
        if (!word[58])
            axi_last_low = edge_index;

        // Report progress
        if (edge_index > 0 && edge_index % PROGRESS_INTERVAL == 0)
            $display("cycle %0d: %0d records checked (%0d single-record beats), %0d of %0d register operations done, %0d faults so far",
                     edge_index, records_checked, single_beats, axi_finished, axi_count, errors);

        // End the run once drained, or at the watchdog
        if (edge_index >= cycle_count) begin
            drain_cycles++;
            quiet_cycles++;
            if (run_done())
                settle_cycles++;
            if (settle_cycles >= SETTLE_CYCLES || drain_cycles > DRAIN_LIMIT) begin
                if (settle_cycles < SETTLE_CYCLES)
                    fail($sformatf("watchdog: the run did not drain within %0d cycles after the last stimulus word (%0d of %0d register operations done)",
                                   DRAIN_LIMIT, axi_finished, axi_count));
                check_missing();
                $display("%0d records checked in %0d single-record and %0d two-record beats, %0d records allowed lost",
                         records_checked, single_beats, double_beats, records_lost);
                $display("worst latency %0d cycles, %0d records exempt by rec_ready low, %0d of short sweeps without a bound, %0d register operations given up",
                         latency_worst, latency_exempt, latency_unbounded, axi_abandoned);
                $display("%0d aclk cycles with a response waiting on the bus while rst_n was low", responses_held_in_reset);
                if (test_name == "workload")
                    report_line_cycles();
                finish_run();
            end
        end
    endtask

    // Check and drive at every rising edge of clk
    always @(posedge clk) begin
        // Run the preamble with both resets released and apply word 0 after its last edge.
        // Every synchronized reset net then leaves its two-state start value of 0 and falls again at word 0, so that the asynchronous resets act in Verilator too.
        if (edge_index < 0) begin
            if (edge_index == -1)
                drive_word(cycle_words[0]);
        end else if (!stopped) begin
            step();
        end
        edge_index++;
    end

endmodule
