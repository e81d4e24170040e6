// Reset synchronizer

module rex_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg [1:0] stage;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= 2'b00;
        else
            stage <= {stage[0], 1'b1};
    end

    // Pass the port straight through in test mode so that scan controls the reset
    assign rst_n_out = test_mode ? rst_n : stage[1];

endmodule
