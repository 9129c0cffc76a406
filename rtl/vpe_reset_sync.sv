module vpe_reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic rst_in_n,
    output logic rst_out_n
);

    // no asynchronous clear, so that assertion is synchronous as well as release
    logic [1:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[0], rst_in_n};
    end

    // the tester drives the domain reset directly in test mode
    assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
