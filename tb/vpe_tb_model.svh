function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
endfunction

function automatic logic [31:0] hash3(input int a, input int b, input int c, input int seed);
    return mix32(mix32(mix32(32'(a) ^ 32'(seed)) ^ 32'(b)) ^ 32'(c));
endfunction

// 14-bit signed I and Q, so that most results stay inside 16 bits
function automatic logic [31:0] generated_sample(input int line, input int symbol, input int tone, input int seed);
    logic [31:0] h;
    logic [15:0] i_part;
    logic [15:0] q_part;
    h = hash3(line, symbol, tone, seed);
    i_part = {{2{h[13]}}, h[13:0]};
    q_part = {{2{h[29]}}, h[29:16]};
    return {i_part, q_part};
endfunction

// coefficient c_kj sits at index 3k + (j < k ? j : j - 1) of the row-major list
function automatic logic [15:0] coefficient_of(input int k, input int j, input logic [31:0] words [6]);
    int index;
    logic [31:0] word;
    index = 3 * k + ((j < k) ? j : j - 1);
    word = words[index / 2];
    return (index % 2) ? word[31:16] : word[15:0];
endfunction

function automatic logic [15:0] shift_round_saturate(input longint accumulator, input int shift);
    longint value;
    if (shift == 0)
        value = accumulator;
    else
        value = (accumulator + (longint'(1) << (shift - 1))) >>> shift;
    if (value > 32767)
        value = 32767;
    if (value < -32768)
        value = -32768;
    return value[15:0];
endfunction

function automatic logic [31:0] lane_result(input int k, input logic [31:0] samples [4], input logic [31:0] words [6],
                                            input int shift);
    longint real_part;
    longint imag_part;
    longint sample_i;
    longint sample_q;
    longint coef_i;
    longint coef_q;
    logic [15:0] c;
    real_part = longint'($signed(samples[k][31:16])) <<< 7;
    imag_part = longint'($signed(samples[k][15:0])) <<< 7;
    for (int j = 0; j < 4; j++) begin
        if (j == k)
            continue;
        c = coefficient_of(k, j, words);
        coef_i = longint'($signed(c[15:8]));
        coef_q = longint'($signed(c[7:0]));
        sample_i = longint'($signed(samples[j][31:16]));
        sample_q = longint'($signed(samples[j][15:0]));
        real_part = real_part + coef_i * sample_i - coef_q * sample_q;
        imag_part = imag_part + coef_i * sample_q + coef_q * sample_i;
    end
    return {shift_round_saturate(real_part, shift), shift_round_saturate(imag_part, shift)};
endfunction

// reflected IEEE 802.3 polynomial, bytes least significant first
function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic [63:0] data, input int bytes);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int b = 0; b < 8 * bytes; b++) begin
        feedback = state[0] ^ data[b];
        state = state >> 1;
        if (feedback)
            state = state ^ 32'hedb8_8320;
    end
    return state;
endfunction
