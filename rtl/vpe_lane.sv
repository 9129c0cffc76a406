module vpe_lane #(
    parameter int LANE = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             in_valid,
    input  logic [3:0][31:0] in_samples,
    input  logic [1:0][15:0] in_coefficients,
    input  logic [1:0]       in_symbol,
    input  logic [8:0]       in_tone,
    input  logic [3:0]       in_shift,

    output logic             result_valid,
    output logic [31:0]      result_data,
    output logic [1:0]       result_symbol,
    output logic [8:0]       result_tone
);

    // stage valid bits
    // bit 0 distribution, bits 1 to 3 first to third product, bit 4 final sum
    logic [4:0] stage_valid;
    logic       lane_clk;

    vpe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (in_valid | (|stage_valid)),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[3:0], in_valid};
        end
    end

    // distribution
    // The operand slots shift by one each cycle, so the multipliers always
    // take slot 0 and no select sits in front of them.
    logic [31:0]       own_sample;
    logic [2:0][31:0]  operand_sample;
    logic [1:0]        distribution_symbol;
    logic [8:0]        distribution_tone;
    logic [3:0]        distribution_shift;

    always_ff @(posedge lane_clk) begin
        if (in_valid) begin
            own_sample <= in_samples[LANE];
            for (int i = 0; i < 3; i++) begin
                operand_sample[i] <= in_samples[i < LANE ? i : i + 1];
            end
            distribution_symbol <= in_symbol;
            distribution_tone <= in_tone;
            distribution_shift <= in_shift;
        end else begin
            operand_sample[0] <= operand_sample[1];
            operand_sample[1] <= operand_sample[2];
        end
    end

    // coefficient for the next product
    // The captures present one coefficient per store and cycle. The lane's
    // three coefficients lie in two stores, and the second comes from the
    // first of them in an even lane and from the second in an odd lane.
    logic [15:0] operand_coefficient;

    always_ff @(posedge lane_clk) begin
        if (in_valid) begin
            operand_coefficient <= in_coefficients[0];
        end else if (stage_valid[0]) begin
            operand_coefficient <= in_coefficients[LANE % 2];
        end else begin
            operand_coefficient <= in_coefficients[1];
        end
    end

    // products
    // Every product stage keeps the radix-4 Booth terms of the real and
    // imaginary sums in carry-save form, so no carry propagates before the
    // accumulation. The vectors are 27 bits wide because the two halves of a
    // carry-save pair cannot be sign-extended on their own.
    function automatic logic [26:0] booth_term(input logic [15:0] sample, input logic [2:0] bits, input logic subtract, input int k);
        logic [26:0] magnitude;
        logic        negative;
        logic [26:0] extended;

        extended = {{11{sample[15]}}, sample};
        negative = bits[2] ^ subtract;
        if (bits == 3'b011 || bits == 3'b100) begin
            magnitude = extended << 1;
        end else if (bits[1] ^ bits[0]) begin
            magnitude = extended;
        end else begin
            magnitude = '0;
        end
        if (negative) begin
            magnitude = ~magnitude;
        end
        return magnitude << (2 * k);
    endfunction

    function automatic logic [53:0] carry_save(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    // nine vectors to two in four levels
    function automatic logic [53:0] compress(input logic [7:0][26:0] terms, input logic [26:0] correction);
        logic [53:0] first;
        logic [53:0] second;
        logic [53:0] third;
        logic [53:0] fourth;
        logic [53:0] fifth;
        logic [53:0] sixth;

        first = carry_save(terms[0], terms[1], terms[2]);
        second = carry_save(terms[3], terms[4], terms[5]);
        third = carry_save(terms[6], terms[7], correction);
        fourth = carry_save(first[26:0], first[53:27], second[26:0]);
        fifth = carry_save(second[53:27], third[26:0], third[53:27]);
        sixth = carry_save(fourth[26:0], fourth[53:27], fifth[26:0]);
        return carry_save(sixth[26:0], sixth[53:27], fifth[53:27]);
    endfunction

    logic [15:0]      sample_i;
    logic [15:0]      sample_q;
    logic [7:0]       coefficient_i;
    logic [7:0]       coefficient_q;
    logic [8:0]       digits_i;
    logic [8:0]       digits_q;
    logic [7:0][26:0] terms_i;
    logic [7:0][26:0] terms_q;
    logic [26:0]      correction_i;
    logic [26:0]      correction_q;
    logic [53:0]      tree_i;
    logic [53:0]      tree_q;
    logic [26:0]      product_sum_i;
    logic [26:0]      product_carry_i;
    logic [26:0]      product_sum_q;
    logic [26:0]      product_carry_q;

    assign sample_i = operand_sample[0][31:16];
    assign sample_q = operand_sample[0][15:0];
    assign coefficient_i = operand_coefficient[15:8];
    assign coefficient_q = operand_coefficient[7:0];
    assign digits_i = {coefficient_i, 1'b0};
    assign digits_q = {coefficient_q, 1'b0};

    // real part ci * xi - cq * xq, imaginary part ci * xq + cq * xi
    // An inverted term needs one added at its lowest bit, and these bits
    // of two products fit in one vector.
    always_comb begin
        correction_i = '0;
        correction_q = '0;
        for (int k = 0; k < 4; k++) begin
            terms_i[k] = booth_term(sample_i, digits_i[2 * k +: 3], 1'b0, k);
            terms_i[4 + k] = booth_term(sample_q, digits_q[2 * k +: 3], 1'b1, k);
            terms_q[k] = booth_term(sample_q, digits_i[2 * k +: 3], 1'b0, k);
            terms_q[4 + k] = booth_term(sample_i, digits_q[2 * k +: 3], 1'b0, k);
            correction_i[2 * k +: 2] = {digits_i[2 * k + 2] & ~digits_q[2 * k + 2], digits_i[2 * k + 2] ^ ~digits_q[2 * k + 2]};
            correction_q[2 * k +: 2] = {digits_i[2 * k + 2] & digits_q[2 * k + 2], digits_i[2 * k + 2] ^ digits_q[2 * k + 2]};
        end
        tree_i = compress(terms_i, correction_i);
        tree_q = compress(terms_q, correction_q);
    end

    always_ff @(posedge lane_clk) begin
        product_sum_i <= tree_i[26:0];
        product_carry_i <= tree_i[53:27];
        product_sum_q <= tree_q[26:0];
        product_carry_q <= tree_q[53:27];
    end

    // accumulation
    // The rounding constant of the output shift enters with the own sample,
    // so the output path holds no adder.
    logic signed [26:0] rounding;
    logic signed [26:0] own_i;
    logic signed [26:0] own_q;
    logic signed [26:0] base_i;
    logic signed [26:0] base_q;
    logic signed [26:0] sum_i;
    logic signed [26:0] sum_q;
    logic signed [26:0] accumulator_i;
    logic signed [26:0] accumulator_q;

    always_comb begin
        rounding = '0;
        if (stage_valid[1] && distribution_shift != 4'd0) begin
            rounding[5'(distribution_shift) - 5'd1] = 1'b1;
        end
    end

    assign own_i = {{4{own_sample[31]}}, own_sample[31:16], 7'b0};
    assign own_q = {{4{own_sample[15]}}, own_sample[15:0], 7'b0};
    assign base_i = stage_valid[1] ? own_i : accumulator_i;
    assign base_q = stage_valid[1] ? own_q : accumulator_q;
    assign sum_i = base_i + rounding + product_sum_i + product_carry_i;
    assign sum_q = base_q + rounding + product_sum_q + product_carry_q;

    always_ff @(posedge lane_clk) begin
        accumulator_i <= sum_i;
        accumulator_q <= sum_q;
    end

    // result tag
    logic [1:0] output_symbol;
    logic [8:0] output_tone;
    logic [3:0] output_shift;

    always_ff @(posedge lane_clk) begin
        if (stage_valid[1]) begin
            output_symbol <= distribution_symbol;
            output_tone <= distribution_tone;
            output_shift <= distribution_shift;
        end
    end

    // shift and saturate
    logic signed [26:0] shifted_i;
    logic signed [26:0] shifted_q;
    logic [15:0]        saturated_i;
    logic [15:0]        saturated_q;

    assign shifted_i = accumulator_i >>> output_shift;
    assign shifted_q = accumulator_q >>> output_shift;

    always_comb begin
        if (shifted_i > 27'sd32767) begin
            saturated_i = 16'h7fff;
        end else if (shifted_i < -27'sd32768) begin
            saturated_i = 16'h8000;
        end else begin
            saturated_i = shifted_i[15:0];
        end
        if (shifted_q > 27'sd32767) begin
            saturated_q = 16'h7fff;
        end else if (shifted_q < -27'sd32768) begin
            saturated_q = 16'h8000;
        end else begin
            saturated_q = shifted_q[15:0];
        end
    end

    assign result_valid = stage_valid[4];
    assign result_data = {saturated_i, saturated_q};
    assign result_symbol = output_symbol;
    assign result_tone = output_tone;

endmodule
