module vpe_read_capture (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              release_valid,
    input  logic [1:0]        release_symbol,
    input  logic [8:0]        release_tone,
    input  logic [3:0]        release_shift,
    input  logic [3:0][31:0]  sample_rdata,
    input  logic [5:0][31:0]  coefficient_rdata,

    output logic              capture_valid,
    output logic [3:0][31:0]  capture_sample,
    output logic [5:0][15:0]  capture_coefficient,
    output logic [1:0]        capture_symbol,
    output logic [8:0]        capture_tone,
    output logic [3:0]        capture_shift
);

    // tag through the macro read cycle
    logic       read_valid;
    logic [1:0] read_symbol;
    logic [8:0] read_tone;
    logic [3:0] read_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_valid <= release_valid;
            capture_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_symbol <= release_symbol;
        read_tone <= release_tone;
        read_shift <= release_shift;
        capture_symbol <= read_symbol;
        capture_tone <= read_tone;
        capture_shift <= read_shift;
    end

    // sample capture flops
    // These load on every edge with no logic in front, because the macro
    // data is valid only until one nanosecond after the next rising edge and
    // the lanes take it in the following cycle.
    always_ff @(posedge clk) begin
        capture_sample <= sample_rdata;
    end

    // coefficient capture, one coefficient per store and cycle
    for (genvar store = 0; store < 6; store++) begin : g_coefficient
        vpe_coefficient_capture #(
            .STORE       (store)
        ) u_capture (
            .clk         (clk),
            .read_valid  (read_valid),
            .read_data   (coefficient_rdata[store]),
            .coefficient (capture_coefficient[store])
        );
    end

endmodule
