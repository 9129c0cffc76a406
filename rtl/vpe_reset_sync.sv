module vpe_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic test_mode,
    input  logic rst_in_n,
    output logic rst_out_n,
    output logic rst_early_n
);

    // no asynchronous clear, so that assertion is synchronous as well as release
    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], rst_in_n};
    end

    // the tester drives the domain reset directly in test mode
    assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

    // early view, low from the second stage until the last stage rises
    assign rst_early_n = test_mode ? rst_in_n : stage[1] & stage[STAGES-1];

endmodule
