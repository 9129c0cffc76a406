module vpe_fabric_ingress #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic             fab_clk,
    input  logic             fab_rst_n,
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             fab_rst_core_n,
    input  logic             scan_en,

    input  logic [63:0]      s_fab_tdata,
    input  logic             s_fab_tvalid,
    input  logic [1:0]       s_fab_tid,
    input  logic [2:0]       s_fab_tuser,
    input  logic             s_fab_tlast,
    output logic [2:0]       s_fab_credit,

    output logic [2:0]       item_valid,
    output logic [2:0][31:0] item_data,
    output logic [2:0]       item_first,
    output logic [2:0]       item_last,
    output logic [2:0][1:0]  item_symbol,
    input  logic [2:0]       item_accept,

    output logic [2:0]       overflow,
    output logic             bad_tid
);

    localparam int POINTER = $clog2(FIFO_DEPTH) + 1;

    // the pool starts FIFO_DEPTH entries behind the read pointer, so the announcement is the first FIFO_DEPTH credits
    localparam logic [POINTER-1:0] CREDIT_START = POINTER'(FIFO_DEPTH);

    logic                          core_active;
    logic [4:0]                    announce_count;
    logic                          announce;
    logic [2:0]                    fifo_write;
    logic [2:0]                    fifo_full;
    logic [2:0]                    credit_due;
    logic [2:0][POINTER-1:0]       credited;
    logic [2:0][POINTER-1:0]       read_pointer;

    // announcement delay after the fab domain leaves reset
    assign announce = announce_count[4];

    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            announce_count <= '0;
        end else if (!announce) begin
            announce_count <= announce_count + 1'b1;
        end
    end

    // the FIFOs keep their words while the core domain is in reset
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_active <= 1'b0;
        end else begin
            core_active <= 1'b1;
        end
    end

    for (genvar peer = 0; peer < 3; peer++) begin : g_peer
        logic               fifo_empty;
        logic [67:0]        word;
        logic               pop;
        logic               holding;
        logic               second;

        // beat write, tid 1 to 3 selects the FIFO
        assign fifo_write[peer] = s_fab_tvalid & (s_fab_tid == 2'(peer + 1));

        vpe_async_fifo #(
            .WIDTH           (68),
            .DEPTH           (FIFO_DEPTH)
        ) u_fifo (
            .wr_clk          (fab_clk),
            .wr_rst_n        (fab_rst_n),
            .scan_en         (scan_en),
            .wr_en           (fifo_write[peer]),
            .wr_data         ({s_fab_tlast, s_fab_tuser, s_fab_tdata}),
            .wr_full         (fifo_full[peer]),
            .wr_level        (),
            .wr_read_pointer (read_pointer[peer]),
            .rd_clk          (core_clk),
            .rd_rst_n        (fab_rst_core_n),
            .rd_en           (pop),
            .rd_empty        (fifo_empty),
            .rd_data         (word)
        );

        // credit return
        assign credit_due[peer] = announce & (credited[peer] != read_pointer[peer]);

        // unpack, low word first
        assign pop = core_active & ~fifo_empty & (~holding | (second & item_accept[peer]));

        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                holding <= 1'b0;
                second <= 1'b0;
            end else if (pop) begin
                holding <= 1'b1;
                second <= 1'b0;
            end else if (holding && item_accept[peer]) begin
                holding <= ~second;
                second <= ~second;
            end
        end

        assign item_valid[peer] = holding;
        assign item_data[peer] = second ? word[63:32] : word[31:0];
        assign item_first[peer] = ~second & word[64];
        assign item_last[peer] = second & word[67];
        assign item_symbol[peer] = word[66:65];

        // checks
        always @(posedge fab_clk) begin
            if (fab_rst_n && credit_due[peer]) begin
                credit_bound: assert ((read_pointer[peer] - credited[peer]) <= POINTER'(FIFO_DEPTH));
            end
        end
    end

    // credit pulses and sticky status
    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            for (int peer = 0; peer < 3; peer++) begin
                credited[peer] <= CREDIT_START;
            end
            s_fab_credit <= '0;
            overflow <= '0;
            bad_tid <= 1'b0;
        end else begin
            for (int peer = 0; peer < 3; peer++) begin
                credited[peer] <= credited[peer] + POINTER'(credit_due[peer]);
            end
            s_fab_credit <= credit_due;
            overflow <= overflow | (fifo_write & fifo_full);
            bad_tid <= bad_tid | (s_fab_tvalid & (s_fab_tid == 2'd0));
        end
    end

endmodule
