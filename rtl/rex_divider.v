// Subpixel fit divider

module rex_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [24:0] difference,
    input  wire [24:0] slope,
    output wire [7:0]  quotient
);

    reg  [26:0] remainder;
    reg  [24:0] divisor_value;
    reg  [8:0]  quotient_bits;

    // Each control flop drives one register, and each has its own always block marked keep,
    // so that synthesis does not merge the copies of all four dividers into one net.
    reg         load_divisor;
    reg         load_remainder;
    reg         adjust_divisor;
    reg         adjust_remainder;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_divisor <= 1'b0;
        else
            load_divisor <= start;
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_remainder <= 1'b0;
        else
            load_remainder <= start;
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            adjust_divisor <= 1'b0;
        else
            adjust_divisor <= load_divisor;
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            adjust_remainder <= 1'b0;
        else
            adjust_remainder <= load_remainder;
    end

    // Non-restoring step: subtract from a remainder at or above zero, add to a negative one
    wire        add = remainder[26];
    wire [26:0] partial = remainder + ({2'b00, divisor_value} ^ {27{~add}}) + {26'd0, ~add};

    // Divisor: the doubled peak difference, less the slope a cycle later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            divisor_value <= 25'd0;
        else if (load_divisor)
            divisor_value <= difference;
        else if (adjust_divisor)
            divisor_value <= divisor_value - slope;
    end

    // Remainder: the slope's ones' complement magnitude, completed a cycle later, then one quotient bit per cycle
    // The quotient starts as a single marker bit and stops shifting once the marker reaches bit 8.
    wire [23:0] magnitude = remainder[23:0] + {23'd0, slope[24]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 27'd0;
            quotient_bits <= 9'd0;
        end else if (load_remainder) begin
            remainder <= {3'b000, slope[23:0] ^ {24{slope[24]}}};
        end else if (adjust_remainder) begin
            remainder <= {3'b000, magnitude};
            quotient_bits <= 9'd1;
        end else begin
            remainder <= {partial[25:0], 1'b0};
            if (!quotient_bits[8])
                quotient_bits <= {quotient_bits[7:0], ~partial[26]};
        end
    end

    assign quotient = quotient_bits[7:0];

endmodule
