module vpe_line_writer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        item_valid,
    input  logic [31:0] item_data,
    input  logic        item_first,
    input  logic        item_last,
    input  logic [1:0]  item_symbol,
    output logic        item_accept,

    input  logic        aligning,
    input  logic        align_track,
    input  logic        align_exit,
    input  logic [1:0]  align_symbol,
    output logic        started,
    output logic [1:0]  current_symbol,

    input  logic        release_last,
    output logic        release_ready,

    input  logic        count_clear,
    output logic [15:0] framing_errors,

    output logic        write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data
);

    typedef enum logic [1:0] {
        RUN     = 2'd0,
        FILL    = 2'd1,
        DISCARD = 2'd2
    } state_t;

    state_t      state;
    state_t      state_next;
    logic [1:0]  write_symbol;
    logic [8:0]  write_tone;
    logic        tone_zero;
    logic        tone_last;
    logic        fill_more;
    logic        fill_more_next;
    logic        write_allowed;
    logic [10:0] distance;
    logic [10:0] distance_last;
    logic        write_last;
    logic        ready_now;
    logic        ready_ahead;
    logic        error;
    logic        error_seen;
    logic        write;
    logic [1:0]  symbol_step;
    logic        mismatch;

    // item decision
    assign symbol_step = item_symbol - write_symbol;
    assign mismatch = item_first | (item_symbol != write_symbol) | (item_last != tone_last);

    always_comb begin
        item_accept = 1'b0;
        write = 1'b0;
        error = 1'b0;
        state_next = state;
        fill_more_next = fill_more;

        if (aligning) begin
            item_accept = item_valid & ~align_exit;
        end else if (state == FILL) begin
            write = write_allowed;
            if (write_allowed && tone_last) begin
                fill_more_next = 1'b0;
                if (!fill_more) begin
                    state_next = DISCARD;
                end
            end
        end else if (item_valid) begin
            if (!tone_zero) begin
                if (!mismatch) begin
                    write = write_allowed;
                    item_accept = write_allowed;
                end else begin
                    // a tone-0 item is kept and starts the next symbol after the fill
                    error = 1'b1;
                    item_accept = ~item_first;
                    state_next = FILL;
                    fill_more_next = 1'b0;
                end
            end else if (!item_first) begin
                item_accept = 1'b1;
                if (state == RUN) begin
                    error = 1'b1;
                    state_next = FILL;
                    fill_more_next = 1'b0;
                end
            end else begin
                case (symbol_step)
                    2'd0: begin
                        write = write_allowed;
                        item_accept = write_allowed;
                        if (write_allowed) begin
                            state_next = RUN;
                        end
                    end
                    2'd1, 2'd2: begin
                        error = 1'b1;
                        state_next = FILL;
                        fill_more_next = symbol_step[1];
                    end
                    default: begin
                        item_accept = 1'b1;
                        state_next = DISCARD;
                    end
                endcase
            end
        end
    end

    // store port 0
    assign write_enable = write;
    assign write_address = write_tone;
    assign write_data = (state == FILL) ? 32'd0 : item_data;

    // write count and state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= DISCARD;
            write_symbol <= '0;
            write_tone <= '0;
            tone_zero <= 1'b1;
            tone_last <= 1'b0;
            fill_more <= 1'b0;
        end else if (align_exit) begin
            state <= DISCARD;
            write_symbol <= align_symbol;
            write_tone <= '0;
            tone_zero <= 1'b1;
            tone_last <= 1'b0;
            fill_more <= 1'b0;
        end else begin
            state <= state_next;
            fill_more <= fill_more_next;
            if (write) begin
                {write_symbol, write_tone} <= {write_symbol, write_tone} + 11'd1;
                tone_zero <= tone_last;
                tone_last <= (write_tone == 9'd510);
            end
        end
    end

    // release distance w - r, kept one cycle late so that this cycle's write and release only reach registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_last <= '0;
            write_last <= 1'b0;
        end else if (align_exit) begin
            distance_last <= '0;
            write_last <= 1'b0;
        end else begin
            distance_last <= distance;
            write_last <= write;
        end
    end

    always_comb begin
        if (write_last && !release_last) begin
            distance = distance_last + 11'd1;
            ready_now = distance_last <= 11'd511;
            ready_ahead = (distance_last <= 11'd510) || (distance_last == 11'd2047);
        end else if (release_last && !write_last) begin
            distance = distance_last - 11'd1;
            ready_now = (distance_last >= 11'd2) && (distance_last <= 11'd513);
            ready_ahead = (distance_last >= 11'd1) && (distance_last <= 11'd512);
        end else begin
            distance = distance_last;
            ready_now = (distance_last >= 11'd1) && (distance_last <= 11'd512);
            ready_ahead = distance_last <= 11'd511;
        end
    end

    assign release_ready = write ? ready_ahead : ready_now;

    // the read of a tone must be taken at an earlier edge than its overwrite, so the last release is not counted yet
    assign write_allowed = write_last ? ((distance_last <= 11'd510) || (distance_last == 11'd2047)) : (distance_last <= 11'd511);

    // alignment tracking
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            current_symbol <= '0;
        end else begin
            started <= align_track & (started | (item_accept & item_first));
            if (aligning && item_accept && item_first) begin
                current_symbol <= item_symbol;
            end
        end
    end

    // framing errors, saturating
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_seen <= 1'b0;
            framing_errors <= '0;
        end else begin
            error_seen <= error;
            if (count_clear) begin
                framing_errors <= '0;
            end else if (error_seen && (framing_errors != 16'hFFFF)) begin
                framing_errors <= framing_errors + 16'd1;
            end
        end
    end

    // checks
    always @(posedge clk) begin
        if (rst_n && write) begin
            write_ahead: assert (distance < 11'd512);
        end
        if (rst_n && (write_last || release_last)) begin
            distance_bound: assert (distance <= 11'd512);
        end
    end

endmodule
