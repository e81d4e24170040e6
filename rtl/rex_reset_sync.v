// Reset synchronizer

module rex_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg [1:0] stage;

    // Sample the reset on both edges
    // The stages have no reset of their own, because an asynchronous clear would let the output fall between clock edges.
    // They settle on the second clock edge with the reset low, and the clock must run during reset.
    always @(posedge clk) begin
        stage <= {stage[0], rst_n};
    end

    // Pass the port straight through in test mode so that scan controls the reset
    assign rst_n_out = test_mode ? rst_n : stage[1];

endmodule
