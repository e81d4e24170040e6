// Cluster record FIFO

module rex_cluster_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  cfg_tap,
    input  wire        record_valid,
    input  wire [41:0] record_data,
    output reg         clu_valid,
    output reg  [47:0] clu_data,
    input  wire        clu_credit,
    output reg         stat_overflow
);

    // Pointers, fill level and credits
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;
    reg [5:0] fill;
    reg [3:0] credit;
    reg       credit_return;

    wire full = fill[5];
    wire write = record_valid && !full;
    wire send = (fill != 6'd0) && (credit != 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            fill <= 6'd0;
            credit <= 4'd8;
            credit_return <= 1'b0;
            clu_valid <= 1'b0;
            stat_overflow <= 1'b0;
        end else begin
            credit_return <= clu_credit;
            clu_valid <= send;
            stat_overflow <= record_valid && full;
            if (write)
                write_pointer <= write_pointer + 5'd1;
            if (send)
                read_pointer <= read_pointer + 5'd1;
            fill <= fill + {5'd0, write} - {5'd0, send};
            credit <= credit + {3'd0, credit_return} - {3'd0, send};
        end
    end

    // Storage, one clock gate for each entry
    // The present bit, the tap and the three upper column bits are constant, so they are not stored.
    wire [1343:0] storage;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_entry
            wire       gclk;
            reg [41:0] word;

            rex_clock_gate u_gate (
                .clk         (clk),
                .enable      (write && (write_pointer == g)),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n)
                    word <= 42'd0;
                else
                    word <= record_data;
            end

            assign storage[42*g +: 42] = word;
        end
    endgenerate

    // Output register
    wire clk_output;

    rex_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gclk        (clk_output)
    );

    // Record fields: edge, flags, row, column, intensity
    wire [41:0] head = storage[42*read_pointer +: 42];

    always @(posedge clk_output or negedge rst_n) begin
        if (!rst_n)
            clu_data <= 48'd0;
        else
            clu_data <= {1'b1, cfg_tap, head[41:25], 3'd0, head[24:0]};
    end

endmodule
