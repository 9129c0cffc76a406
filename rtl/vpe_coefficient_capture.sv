module vpe_coefficient_capture #(
    parameter int STORE = 0
) (
    input  logic        clk,

    input  logic        read_valid,
    input  logic [31:0] read_data,

    output logic [15:0] coefficient
);

    // Coefficient 2 * STORE sits in bits 15:0 and 2 * STORE + 1 in bits 31:16.
    // The lane that uses coefficient c takes it in phase c mod 3, and in the
    // phase that uses neither half the low half is passed.
    localparam int HIGH_PHASE = (2 * STORE + 1) % 3;

    // capture flops
    // The enable is the only logic in front of these flops, because the macro
    // data is valid only until one nanosecond after the next rising edge. The
    // words are held through the tone's three cycles, since releases are at
    // least three cycles apart.
    logic [31:0] word;

    always_ff @(posedge clk) begin
        if (read_valid) begin
            word <= read_data;
        end
    end

    // phase within the tone, one bit per cycle
    logic [2:0] phase;

    always_ff @(posedge clk) begin
        phase <= {phase[1:0], read_valid};
    end

    assign coefficient = phase[HIGH_PHASE] ? word[31:16] : word[15:0];

endmodule
