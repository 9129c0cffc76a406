module vpe_register_file (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [13:0]      s_axil_awaddr,
    input  logic             s_axil_awvalid,
    output logic             s_axil_awready,
    input  logic [31:0]      s_axil_wdata,
    input  logic [3:0]       s_axil_wstrb,
    input  logic             s_axil_wvalid,
    output logic             s_axil_wready,
    output logic [1:0]       s_axil_bresp,
    output logic             s_axil_bvalid,
    input  logic             s_axil_bready,
    input  logic [13:0]      s_axil_araddr,
    input  logic             s_axil_arvalid,
    output logic             s_axil_arready,
    output logic [31:0]      s_axil_rdata,
    output logic [1:0]       s_axil_rresp,
    output logic             s_axil_rvalid,
    input  logic             s_axil_rready,

    output logic [31:0]      shift_word,
    output logic             count_clear,
    input  logic [3:0][15:0] framing_errors,
    input  logic             core_in_reset,
    input  logic             aligned,
    input  logic [1:0]       release_symbol,
    input  logic [2:0]       fifo_overflow,
    input  logic             bad_tid,

    output logic             cfg_request,
    output logic             cfg_write,
    output logic [2:0]       cfg_store,
    output logic [8:0]       cfg_tone,
    output logic [31:0]      cfg_wdata,
    output logic [3:0]       cfg_wstrb,
    input  logic             cfg_done,
    input  logic [31:0]      cfg_rdata
);

    localparam logic [31:0] IDENTIFIER = 32'h5650_4501;
    localparam logic [31:0] SHIFT_DEFAULT = 32'h7777_7777;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // fabric status into the register clock
    logic [2:0] overflow_sync;
    logic       bad_tid_sync;

    vpe_sync #(
        .WIDTH (4)
    ) u_status_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({bad_tid, fifo_overflow}),
        .q     ({bad_tid_sync, overflow_sync})
    );

    // access admission
    // A coefficient access waits while the core domain is in reset, and
    // until the store has dropped the done of the previous access.
    logic write_window;
    logic read_window;
    logic write_admit;
    logic read_admit;

    assign write_window = s_axil_awaddr[13:12] != 2'b00;
    assign read_window = s_axil_araddr[13:12] != 2'b00;
    assign write_admit = s_axil_awvalid & s_axil_wvalid & ~(write_window & (core_in_reset | cfg_done));
    assign read_admit = s_axil_arvalid & ~(read_window & (core_in_reset | cfg_done));

    // order of presentation
    // A write is presented once its address and data are both valid. Waiting
    // accesses are taken in the order in which they were presented, and the
    // write first when a read and a write are presented in the same cycle.
    // read_first makes that choice for the state machine and the payload
    // capture alike, and the chosen access is taken once it is admitted.
    logic write_presented;
    logic read_older;
    logic read_first;

    assign write_presented = s_axil_awvalid & s_axil_wvalid;
    assign read_first = s_axil_arvalid & (read_older | ~write_presented);

    // access state
    typedef enum logic [2:0] {
        IDLE,
        WRITE_ACCEPT,
        READ_ACCEPT,
        WINDOW_WAIT,
        WRITE_RESPONSE,
        READ_RESPONSE
    } access_state_t;

    access_state_t state;
    logic [11:0]   word_address;
    logic          window;

    assign window = word_address[11:10] != 2'b00;
    assign cfg_store = 3'(word_address[11:9] - 3'd2);
    assign cfg_tone = word_address[8:0];

    // register decode
    logic        mapped;
    logic [31:0] register_rdata;

    always_comb begin
        mapped = 1'b1;
        register_rdata = 32'h0;
        case (word_address)
            12'h000: register_rdata = IDENTIFIER;
            12'h001: register_rdata = 32'h0;
            12'h002: register_rdata = shift_word;
            12'h003: register_rdata = {24'h0, bad_tid_sync, overflow_sync, release_symbol, aligned, core_in_reset};
            12'h004: register_rdata = {16'h0, framing_errors[0]};
            12'h005: register_rdata = {16'h0, framing_errors[1]};
            12'h006: register_rdata = {16'h0, framing_errors[2]};
            12'h007: register_rdata = {16'h0, framing_errors[3]};
            default: mapped = 1'b0;
        endcase
    end

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= OKAY;
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= OKAY;
            cfg_request <= 1'b0;
            cfg_write <= 1'b0;
            count_clear <= 1'b0;
            shift_word <= SHIFT_DEFAULT;
        end else begin
            count_clear <= 1'b0;
            case (state)
                IDLE: begin
                    if (read_first) begin
                        if (read_admit) begin
                            s_axil_arready <= 1'b1;
                            cfg_write <= 1'b0;
                            state <= READ_ACCEPT;
                        end
                    end else if (write_admit) begin
                        s_axil_awready <= 1'b1;
                        s_axil_wready <= 1'b1;
                        cfg_write <= 1'b1;
                        state <= WRITE_ACCEPT;
                    end
                end
                WRITE_ACCEPT: begin
                    s_axil_awready <= 1'b0;
                    s_axil_wready <= 1'b0;
                    if (window) begin
                        cfg_request <= 1'b1;
                        state <= WINDOW_WAIT;
                    end else begin
                        if (word_address == 12'h001) begin
                            count_clear <= cfg_wdata[0] & cfg_wstrb[0];
                        end
                        if (word_address == 12'h002) begin
                            for (int b = 0; b < 4; b++) begin
                                if (cfg_wstrb[b]) begin
                                    shift_word[8 * b +: 8] <= cfg_wdata[8 * b +: 8];
                                end
                            end
                        end
                        s_axil_bresp <= mapped ? OKAY : SLVERR;
                        s_axil_bvalid <= 1'b1;
                        state <= WRITE_RESPONSE;
                    end
                end
                READ_ACCEPT: begin
                    s_axil_arready <= 1'b0;
                    if (window) begin
                        cfg_request <= 1'b1;
                        state <= WINDOW_WAIT;
                    end else begin
                        s_axil_rresp <= mapped ? OKAY : SLVERR;
                        s_axil_rvalid <= 1'b1;
                        state <= READ_RESPONSE;
                    end
                end
                WINDOW_WAIT: begin
                    if (cfg_done) begin
                        cfg_request <= 1'b0;
                        if (cfg_write) begin
                            s_axil_bresp <= OKAY;
                            s_axil_bvalid <= 1'b1;
                            state <= WRITE_RESPONSE;
                        end else begin
                            s_axil_rresp <= OKAY;
                            s_axil_rvalid <= 1'b1;
                            state <= READ_RESPONSE;
                        end
                    end
                end
                WRITE_RESPONSE: begin
                    if (s_axil_bready) begin
                        s_axil_bvalid <= 1'b0;
                        state <= IDLE;
                    end
                end
                READ_RESPONSE: begin
                    if (s_axil_rready) begin
                        s_axil_rvalid <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read_older: the waiting read was presented before the write that is
    // presented now. It is set at an edge at which the read waits and no write
    // waits, or the waiting write is taken, and it holds until the read is
    // taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_older <= 1'b0;
        end else begin
            read_older <= s_axil_arvalid & ~s_axil_arready
                & (read_older | ~write_presented | s_axil_awready);
        end
    end

    // access payload
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            if (!read_first && write_admit) begin
                word_address <= s_axil_awaddr[13:2];
                cfg_wdata <= s_axil_wdata;
                cfg_wstrb <= s_axil_wstrb;
            end else begin
                word_address <= s_axil_araddr[13:2];
            end
        end
    end

    // read data
    always_ff @(posedge clk) begin
        if (state == READ_ACCEPT) begin
            s_axil_rdata <= register_rdata;
        end else if (state == WINDOW_WAIT) begin
            s_axil_rdata <= cfg_rdata;
        end
    end

endmodule
