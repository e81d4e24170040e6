// Record merge

module rex_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   record_valid,
    input  wire [191:0] record_data,
    output reg  [3:0]   record_credit,

    output reg          rec_valid,
    output reg  [95:0]  rec_data,
    input  wire         rec_ready
);

    wire [3:0]      available;
    wire [191:0]    head;

    reg  [1:0]      next_tap;
    reg             first_found;
    reg             second_found;
    reg  [1:0]      first_tap;
    reg  [1:0]      second_tap;
    reg  [1:0]      candidate;
    reg  [3:0]      take;

    reg             skid_valid;
    reg  [95:0]     skid_data;

    wire            produce = first_found && !skid_valid;
    wire [95:0]     beat = {second_found ? head[48*second_tap +: 48] : 48'd0, head[48*first_tap +: 48]};

    genvar buffer_tap;
    genvar buffer_slot;
    integer index;

    generate
        for (buffer_tap = 0; buffer_tap < 4; buffer_tap = buffer_tap + 1) begin : g_tap
            reg  [3:0]   write_pointer;
            reg  [3:0]   read_pointer;
            wire [383:0] slots;

            // Record buffer, one clock gate per slot
            for (buffer_slot = 0; buffer_slot < 8; buffer_slot = buffer_slot + 1) begin : g_slot
                wire        slot_clock;
                reg  [47:0] slot_data;

                rex_clock_gate u_slot_clock_gate (
                    .clk         (clk),
                    .enable      (record_valid[buffer_tap] && write_pointer[2:0] == buffer_slot),
                    .test_enable (scan_en),
                    .gclk        (slot_clock)
                );

                always @(posedge slot_clock or negedge rst_n) begin
                    if (!rst_n)
                        slot_data <= 48'd0;
                    else
                        slot_data <= record_data[48*buffer_tap +: 48];
                end

                assign slots[48*buffer_slot +: 48] = slot_data;
            end

            // Buffer pointers
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer <= 4'd0;
                    read_pointer <= 4'd0;
                end else begin
                    if (record_valid[buffer_tap])
                        write_pointer <= write_pointer + 4'd1;
                    if (take[buffer_tap])
                        read_pointer <= read_pointer + 4'd1;
                end
            end

            // Oldest record
            assign available[buffer_tap] = write_pointer != read_pointer;
            assign head[48*buffer_tap +: 48] = slots[48*read_pointer[2:0] +: 48];
        end
    endgenerate

    // Round-robin choice of two taps
    always @* begin
        first_found = 1'b0;
        second_found = 1'b0;
        first_tap = 2'd0;
        second_tap = 2'd0;
        for (index = 0; index < 4; index = index + 1) begin
            candidate = next_tap + index[1:0];
            if (available[candidate]) begin
                if (!first_found) begin
                    first_found = 1'b1;
                    first_tap = candidate;
                end else if (!second_found) begin
                    second_found = 1'b1;
                    second_tap = candidate;
                end
            end
        end
    end

    // Records taken
    always @* begin
        take = 4'd0;
        if (produce) begin
            take[first_tap] = 1'b1;
            if (second_found)
                take[second_tap] = 1'b1;
        end
    end

    // Credits and next start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_credit <= 4'd0;
            next_tap <= 2'd0;
        end else begin
            record_credit <= take;
            if (produce)
                next_tap <= (second_found ? second_tap : first_tap) + 2'd1;
        end
    end

    // Output and skid registers
    // rec_ready only loads registers and never reaches the choice logic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            rec_data <= 96'd0;
            skid_valid <= 1'b0;
            skid_data <= 96'd0;
        end else if (!rec_valid || rec_ready) begin
            if (skid_valid) begin
                rec_valid <= 1'b1;
                rec_data <= skid_data;
                skid_valid <= 1'b0;
            end else begin
                rec_valid <= produce;
                if (produce)
                    rec_data <= beat;
            end
        end else if (produce) begin
            skid_valid <= 1'b1;
            skid_data <= beat;
        end
    end

endmodule
