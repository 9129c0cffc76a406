module vpe_crc32 (
    input  logic [31:0] crc_in,
    input  logic [63:0] data,
    output logic [31:0] crc_out
);

    // reflected ieee 802.3 polynomial, least significant bit first
    localparam logic [31:0] POLYNOMIAL = 32'hedb88320;

    // Each output bit is the parity of a fixed set of state and data bits.
    // The sets are found at elaboration from the bit-serial update, so that
    // synthesis sees flat parity trees and not a 64-step chain.
    function automatic logic [31:0][95:0] parity_sets();
        logic [31:0][95:0] sets;
        logic [31:0]       state;
        logic [63:0]       word;

        for (int i = 0; i < 96; i++) begin
            state = (i < 32) ? 32'd1 << i : 32'd0;
            word = (i < 32) ? 64'd0 : 64'd1 << (i - 32);
            for (int b = 0; b < 64; b++) begin
                state = (state >> 1) ^ (POLYNOMIAL & {32{state[0] ^ word[b]}});
            end
            for (int j = 0; j < 32; j++) begin
                sets[j][i] = state[j];
            end
        end
        return sets;
    endfunction

    localparam logic [31:0][95:0] PARITY_SETS = parity_sets();

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            crc_out[j] = ^({data, crc_in} & PARITY_SETS[j]);
        end
    end

endmodule
