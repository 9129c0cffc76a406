module vpe_fabric_egress #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             fab_rst_core_n,
    input  logic             fab_clk,
    input  logic             fab_rst_n,
    input  logic             scan_en,

    input  logic             release_valid,
    input  logic [8:0]       release_tone,
    input  logic             result_valid,
    input  logic [2:0][31:0] result_data,
    input  logic [1:0]       result_symbol,
    input  logic [8:0]       result_tone,

    output logic [63:0]      m_fab_tdata,
    output logic             m_fab_tvalid,
    output logic [1:0]       m_fab_tdest,
    output logic [2:0]       m_fab_tuser,
    output logic             m_fab_tlast,
    input  logic [2:0]       m_fab_credit,

    output logic [6:0]       fab_space
);

    localparam int LEVEL_WIDTH = $clog2(FIFO_DEPTH) + 1;

    // even tone of each pair
    // The next even tone can replace these words at the edge that writes the
    // last data beat of the pair. That write still takes the old words, and
    // results come at least three cycles apart, so nothing is lost.
    logic [2:0][31:0] even_data;
    logic             even_valid;
    logic [7:0]       even_pair;
    logic [1:0]       even_symbol;
    logic             result_odd;
    logic             pair_start;

    assign result_odd = result_tone[0];
    assign pair_start = result_valid & result_odd & even_valid & (even_pair == result_tone[8:1]) & (even_symbol == result_symbol);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            even_valid <= 1'b0;
        end else if (result_valid) begin
            even_valid <= ~result_odd;
        end
    end

    always_ff @(posedge core_clk) begin
        if (result_valid & ~result_odd) begin
            even_data <= result_data;
            even_pair <= result_tone[8:1];
            even_symbol <= result_symbol;
        end
    end

    // odd tone and beat marks
    logic [2:0][31:0] odd_data;
    logic [1:0]       beat_symbol;
    logic             beat_first;
    logic             beat_last;

    always_ff @(posedge core_clk) begin
        if (pair_start) begin
            odd_data <= result_data;
            beat_symbol <= result_symbol;
            beat_first <= result_tone[8:1] == 8'd0;
            beat_last <= result_tone == 9'd511;
        end
    end

    // beat sequence
    // Steps 0 to 2 write the data beats for lines 1 to 3, and after the pair
    // of tones 510 and 511 steps 3 to 5 write their CRC beats.
    logic       beat_active;
    logic [2:0] beat_step;
    logic       beat_crc;
    logic [1:0] beat_line;

    assign beat_crc = beat_step >= 3'd3;
    assign beat_line = beat_crc ? 2'(beat_step - 3'd3) : beat_step[1:0];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            beat_active <= 1'b0;
            beat_step <= 3'd0;
        end else if (pair_start) begin
            beat_active <= 1'b1;
            beat_step <= 3'd0;
        end else if (beat_active) begin
            beat_active <= ~(beat_step == 3'd5 | beat_step == 3'd2 & ~beat_last);
            beat_step <= beat_step + 3'd1;
        end
    end

    // crc over the data beats
    logic [2:0][31:0] crc_state;
    logic [31:0]      crc_in;
    logic [31:0]      crc_out;
    logic [63:0]      data_beat;

    assign data_beat = {odd_data[beat_line], even_data[beat_line]};
    assign crc_in = beat_first ? 32'hffffffff : crc_state[beat_line];

    vpe_crc32 u_crc32 (
        .crc_in  (crc_in),
        .data    (data_beat),
        .crc_out (crc_out)
    );

    always_ff @(posedge core_clk) begin
        if (beat_active & ~beat_crc) begin
            crc_state[beat_line] <= crc_out;
        end
    end

    // fifo write
    logic [63:0]            beat_data;
    logic [69:0]            write_word;
    logic [LEVEL_WIDTH-1:0] fifo_level;

    assign beat_data = beat_crc ? {32'h0, ~crc_state[beat_line]} : data_beat;
    assign write_word = {beat_data, beat_line + 2'd1, beat_symbol, beat_first & ~beat_crc, beat_crc};

    // fifo read side
    logic        fifo_read;
    logic        fifo_empty;
    logic [69:0] read_word;

    vpe_async_fifo #(
        .WIDTH           (70),
        .DEPTH           (FIFO_DEPTH)
    ) u_fifo (
        .wr_clk          (core_clk),
        .wr_rst_n        (fab_rst_core_n),
        .scan_en         (scan_en),
        .wr_en           (beat_active),
        .wr_data         (write_word),
        .wr_full         (),
        .wr_level        (fifo_level),
        .wr_read_pointer (),
        .rd_clk          (fab_clk),
        .rd_rst_n        (fab_rst_n),
        .rd_en           (fifo_read),
        .rd_empty        (fifo_empty),
        .rd_data         (read_word)
    );

    // space for released tones
    // Every odd tone reserves its three beats at release and tone 511 six,
    // and the reservation passes to the beat sequence when the result arrives.
    function automatic logic [2:0] tone_beats(input logic [8:0] tone);
        if (tone == 9'd511) begin
            return 3'd6;
        end else if (tone[0]) begin
            return 3'd3;
        end
        return 3'd0;
    endfunction

    // The sum is taken from one registered snapshot, a cycle late. That is safe
    // because the store releases at most every third cycle, so no reservation
    // is missed, and a late snapshot only under-counts the space.
    logic [4:0] reserved;
    logic [4:0] reserved_next;
    logic [2:0] pending;
    logic [7:0] occupied;
    logic [7:0] committed;
    logic [7:0] free;

    assign reserved_next = reserved + (release_valid ? 5'(tone_beats(release_tone)) : 5'd0) - (result_valid ? 5'(tone_beats(result_tone)) : 5'd0);
    assign pending = beat_active ? (beat_last ? 3'd6 : 3'd3) - beat_step : 3'd0;
    assign committed = occupied + 8'(reserved);
    assign free = 8'(FIFO_DEPTH) - committed;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reserved <= 5'd0;
            occupied <= 8'd0;
            fab_space <= 7'd0;
        end else begin
            reserved <= reserved_next;
            occupied <= 8'(fifo_level) + 8'(pending) + (pair_start ? 8'(tone_beats(result_tone)) : 8'd0);
            fab_space <= free[7] ? 7'd0 : free[6:0];
        end
    end

    // prefetch from the fifo read register
    logic       prefetch_valid;
    logic       prefetch_send;
    logic [1:0] prefetch_line;
    logic [7:0] credit [3];
    logic [2:0] credit_pulse;
    logic [2:0] credit_nonzero;

    for (genvar d = 0; d < 3; d++) begin : g_credit_nonzero
        assign credit_nonzero[d] = credit[d] != 8'd0;
    end

    assign prefetch_line = read_word[5:4];
    assign prefetch_send = prefetch_valid & credit_nonzero[prefetch_line - 2'd1];
    assign fifo_read = ~fifo_empty & (~prefetch_valid | prefetch_send);

    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            prefetch_valid <= 1'b0;
            m_fab_tvalid <= 1'b0;
        end else begin
            prefetch_valid <= fifo_read | prefetch_valid & ~prefetch_send;
            m_fab_tvalid <= prefetch_send;
        end
    end

    // port registers
    always_ff @(posedge fab_clk) begin
        {m_fab_tdata, m_fab_tdest, m_fab_tuser, m_fab_tlast} <= read_word;
    end

    // credits per destination
    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            credit_pulse <= 3'd0;
            for (int d = 0; d < 3; d++) begin
                credit[d] <= 8'd0;
            end
        end else begin
            credit_pulse <= m_fab_credit;
            for (int d = 0; d < 3; d++) begin
                credit[d] <= credit[d] + 8'(credit_pulse[d]) - 8'(prefetch_send & prefetch_line == 2'(d + 1));
            end
        end
    end

endmodule
