// Subpixel fit divider

module rex_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [23:0] dividend,
    input  wire [24:0] divisor,
    output wire [24:0] divisor_held,
    output wire [7:0]  quotient
);

    reg  [26:0] remainder;
    reg  [24:0] divisor_value;
    reg  [7:0]  quotient_bits;

    // Non-restoring step: subtract from a remainder at or above zero, add to a negative one
    wire        add = remainder[26];
    wire [26:0] partial = remainder + ({2'b00, divisor_value} ^ {27{~add}}) + {26'd0, ~add};

    // Load, then one quotient bit per cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 27'd0;
            divisor_value <= 25'd0;
            quotient_bits <= 8'd0;
        end else if (load) begin
            remainder <= {3'b000, dividend};
            divisor_value <= divisor;
            quotient_bits <= 8'd0;
        end else begin
            remainder <= {partial[25:0], 1'b0};
            quotient_bits <= {quotient_bits[6:0], ~partial[26]};
        end
    end

    assign divisor_held = divisor_value;
    assign quotient = quotient_bits;

endmodule
