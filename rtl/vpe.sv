module vpe #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic        core_clk,
    input  logic        axi_clk,
    input  logic        fab_clk,
    input  logic        scan_clk,
    input  logic        core_rst_n,
    input  logic        axi_rst_n,
    input  logic        fab_rst_n,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [31:0] s_line_tdata,
    input  logic        s_line_tvalid,
    output logic        s_line_tready,
    input  logic [2:0]  s_line_tuser,
    input  logic        s_line_tlast,

    output logic [31:0] m_line_tdata,
    output logic        m_line_tvalid,
    input  logic        m_line_tready,
    output logic [2:0]  m_line_tuser,
    output logic        m_line_tlast,

    input  logic [63:0] s_fab_tdata,
    input  logic        s_fab_tvalid,
    input  logic [1:0]  s_fab_tid,
    input  logic [2:0]  s_fab_tuser,
    input  logic        s_fab_tlast,
    output logic [2:0]  s_fab_credit,

    output logic [63:0] m_fab_tdata,
    output logic        m_fab_tvalid,
    output logic [1:0]  m_fab_tdest,
    output logic [2:0]  m_fab_tuser,
    output logic        m_fab_tlast,
    input  logic [2:0]  m_fab_credit,

    input  logic [13:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [13:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready
);

    // clock roots
    logic core_tree_clk;
    logic axi_tree_clk;
    logic fab_tree_clk;

    vpe_clock_controller u_core_clock_controller (
        .func_clk   (core_clk),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .clk_out    (core_tree_clk)
    );

    vpe_clock_controller u_fab_clock_controller (
        .func_clk   (fab_clk),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .clk_out    (fab_tree_clk)
    );

    vpe_clock_mux u_axi_test_mux (
        .clk0       (axi_clk),
        .clk1       (scan_clk),
        .select     (test_mode),
        .clk_out    (axi_tree_clk)
    );

    // reset synchronizers
    logic core_reset_n;
    logic core_reset_early_n;
    logic axi_reset_n;
    logic fab_reset_n;
    logic fab_reset_core_n;

    // The core logic takes its reset from the fourth stage and the register
    // file from the second, because a ready raised at one axi_clk edge is taken
    // at the next, two core_clk cycles later, and no coefficient access may be
    // taken while the core domain is in reset.
    vpe_reset_sync #(
        .STAGES      (4)
    ) u_core_reset_sync (
        .clk         (core_tree_clk),
        .test_mode   (test_mode),
        .rst_in_n    (core_rst_n),
        .rst_out_n   (core_reset_n),
        .rst_early_n (core_reset_early_n)
    );

    vpe_reset_sync u_axi_reset_sync (
        .clk         (axi_tree_clk),
        .test_mode   (test_mode),
        .rst_in_n    (axi_rst_n),
        .rst_out_n   (axi_reset_n),
        .rst_early_n ()
    );

    vpe_reset_sync u_fab_reset_sync (
        .clk         (fab_tree_clk),
        .test_mode   (test_mode),
        .rst_in_n    (fab_rst_n),
        .rst_out_n   (fab_reset_n),
        .rst_early_n ()
    );

    // fab_rst_n also clears the core side of every FIFO
    vpe_reset_sync u_fab_reset_core_sync (
        .clk         (core_tree_clk),
        .test_mode   (test_mode),
        .rst_in_n    (fab_rst_n),
        .rst_out_n   (fab_reset_core_n),
        .rst_early_n ()
    );

    // ingress
    logic              local_item_valid;
    logic [31:0]       local_item_data;
    logic              local_item_first;
    logic              local_item_last;
    logic [1:0]        local_item_symbol;
    logic              local_item_accept;

    logic [2:0]        peer_item_valid;
    logic [2:0][31:0]  peer_item_data;
    logic [2:0]        peer_item_first;
    logic [2:0]        peer_item_last;
    logic [2:0][1:0]   peer_item_symbol;
    logic [2:0]        peer_item_accept;

    logic [2:0]        fifo_overflow;
    logic              bad_tid;

    vpe_line_ingress u_line_ingress (
        .clk            (core_tree_clk),
        .rst_n          (core_reset_n),
        .s_line_tdata   (s_line_tdata),
        .s_line_tvalid  (s_line_tvalid),
        .s_line_tready  (s_line_tready),
        .s_line_tuser   (s_line_tuser),
        .s_line_tlast   (s_line_tlast),
        .item_valid     (local_item_valid),
        .item_data      (local_item_data),
        .item_first     (local_item_first),
        .item_last      (local_item_last),
        .item_symbol    (local_item_symbol),
        .item_accept    (local_item_accept)
    );

    vpe_fabric_ingress #(
        .FIFO_DEPTH     (FIFO_DEPTH)
    ) u_fabric_ingress (
        .fab_clk        (fab_tree_clk),
        .fab_rst_n      (fab_reset_n),
        .core_clk       (core_tree_clk),
        .core_rst_n     (core_reset_n),
        .fab_rst_core_n (fab_reset_core_n),
        .scan_en        (scan_en),
        .s_fab_tdata    (s_fab_tdata),
        .s_fab_tvalid   (s_fab_tvalid),
        .s_fab_tid      (s_fab_tid),
        .s_fab_tuser    (s_fab_tuser),
        .s_fab_tlast    (s_fab_tlast),
        .s_fab_credit   (s_fab_credit),
        .item_valid     (peer_item_valid),
        .item_data      (peer_item_data),
        .item_first     (peer_item_first),
        .item_last      (peer_item_last),
        .item_symbol    (peer_item_symbol),
        .item_accept    (peer_item_accept),
        .overflow       (fifo_overflow),
        .bad_tid        (bad_tid)
    );

    // sample store and release
    logic [31:0]       shift_word;
    logic              count_clear;
    logic [3:0][15:0]  framing_errors;
    logic              aligned;
    logic [1:0]        count_symbol;
    logic [1:0]        release_symbol;
    logic [8:0]        release_tone;
    logic [3:0]        release_shift;
    logic              release_valid;
    logic              release_next_valid;
    logic [8:0]        release_next_tone;
    logic              line_room;
    logic [6:0]        fab_space;
    logic [3:0][31:0]  sample_rdata;

    vpe_sample_store u_sample_store (
        .clk                (core_tree_clk),
        .rst_n              (core_reset_n),
        .fab_rst_n          (fab_reset_core_n),
        .scan_en            (scan_en),
        .item_valid         ({peer_item_valid, local_item_valid}),
        .item_data          ({peer_item_data, local_item_data}),
        .item_first         ({peer_item_first, local_item_first}),
        .item_last          ({peer_item_last, local_item_last}),
        .item_symbol        ({peer_item_symbol, local_item_symbol}),
        .item_accept        ({peer_item_accept, local_item_accept}),
        .shift_word         (shift_word),
        .line_room          (line_room),
        .fab_space          (fab_space),
        .release_valid      (release_valid),
        .release_tone       (release_tone),
        .release_next_valid (release_next_valid),
        .release_next_tone  (release_next_tone),
        .release_symbol     (release_symbol),
        .release_shift      (release_shift),
        .sample_rdata       (sample_rdata),
        .count_clear        (count_clear),
        .framing_errors     (framing_errors),
        .aligned            (aligned),
        .count_symbol       (count_symbol)
    );

    // coefficient store
    logic              cfg_request;
    logic              cfg_write;
    logic [2:0]        cfg_store;
    logic [8:0]        cfg_tone;
    logic [31:0]       cfg_wdata;
    logic [3:0]        cfg_wstrb;
    logic              cfg_done;
    logic [31:0]       cfg_rdata;
    logic [5:0][31:0]  coefficient_rdata;

    vpe_coefficient_store u_coefficient_store (
        .clk                (core_tree_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .release_valid      (release_valid),
        .release_tone       (release_tone),
        .release_next_valid (release_next_valid),
        .release_next_tone  (release_next_tone),
        .coefficient_rdata  (coefficient_rdata),
        .cfg_request        (cfg_request),
        .cfg_write          (cfg_write),
        .cfg_store          (cfg_store),
        .cfg_tone           (cfg_tone),
        .cfg_wdata          (cfg_wdata),
        .cfg_wstrb          (cfg_wstrb),
        .cfg_done           (cfg_done),
        .cfg_rdata          (cfg_rdata)
    );

    // read capture
    logic              capture_valid;
    logic [3:0][31:0]  capture_sample;
    logic [5:0][15:0]  capture_coefficient;
    logic [1:0]        capture_symbol;
    logic [8:0]        capture_tone;
    logic [3:0]        capture_shift;

    vpe_read_capture u_read_capture (
        .clk                 (core_tree_clk),
        .rst_n               (core_reset_n),
        .release_valid       (release_valid),
        .release_symbol      (release_symbol),
        .release_tone        (release_tone),
        .release_shift       (release_shift),
        .sample_rdata        (sample_rdata),
        .coefficient_rdata   (coefficient_rdata),
        .capture_valid       (capture_valid),
        .capture_sample      (capture_sample),
        .capture_coefficient (capture_coefficient),
        .capture_symbol      (capture_symbol),
        .capture_tone        (capture_tone),
        .capture_shift       (capture_shift)
    );

    // precoder lanes
    logic [3:0]        result_valid;
    logic [3:0][31:0]  result_data;
    logic [3:0][1:0]   result_symbol;
    logic [3:0][8:0]   result_tone;

    // coefficient list c01 c02 c03 c10 c12 c13 c20 c21 c23 c30 c31 c32, two per store
    // Coefficients 3k to 3k + 2 of lane k lie in stores 3k / 2 and 3k / 2 + 1, rounded down.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        vpe_lane #(
            .LANE            (lane)
        ) u_lane (
            .clk             (core_tree_clk),
            .rst_n           (core_reset_n),
            .scan_en         (scan_en),
            .in_valid        (capture_valid),
            .in_samples      (capture_sample),
            .in_coefficients (capture_coefficient[3 * lane / 2 +: 2]),
            .in_symbol       (capture_symbol),
            .in_tone         (capture_tone),
            .in_shift        (capture_shift),
            .result_valid    (result_valid[lane]),
            .result_data     (result_data[lane]),
            .result_symbol   (result_symbol[lane]),
            .result_tone     (result_tone[lane])
        );
    end

    // egress
    vpe_line_egress u_line_egress (
        .clk            (core_tree_clk),
        .rst_n          (core_reset_n),
        .release_valid  (release_valid),
        .result_valid   (result_valid[0]),
        .result_data    (result_data[0]),
        .result_symbol  (result_symbol[0]),
        .result_tone    (result_tone[0]),
        .m_line_tdata   (m_line_tdata),
        .m_line_tvalid  (m_line_tvalid),
        .m_line_tready  (m_line_tready),
        .m_line_tuser   (m_line_tuser),
        .m_line_tlast   (m_line_tlast),
        .line_room      (line_room)
    );

    vpe_fabric_egress #(
        .FIFO_DEPTH     (FIFO_DEPTH)
    ) u_fabric_egress (
        .core_clk       (core_tree_clk),
        .core_rst_n     (core_reset_n),
        .fab_rst_core_n (fab_reset_core_n),
        .fab_clk        (fab_tree_clk),
        .fab_rst_n      (fab_reset_n),
        .scan_en        (scan_en),
        .release_valid  (release_valid),
        .release_tone   (release_tone),
        .result_valid   (result_valid[1]),
        .result_data    (result_data[3:1]),
        .result_symbol  (result_symbol[1]),
        .result_tone    (result_tone[1]),
        .m_fab_tdata    (m_fab_tdata),
        .m_fab_tvalid   (m_fab_tvalid),
        .m_fab_tdest    (m_fab_tdest),
        .m_fab_tuser    (m_fab_tuser),
        .m_fab_tlast    (m_fab_tlast),
        .m_fab_credit   (m_fab_credit),
        .fab_space      (fab_space)
    );

    // register file
    vpe_register_file u_register_file (
        .clk             (axi_tree_clk),
        .rst_n           (axi_reset_n),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .shift_word      (shift_word),
        .count_clear     (count_clear),
        .framing_errors  (framing_errors),
        .core_in_reset   (~core_reset_early_n),
        .aligned         (aligned),
        .release_symbol  (count_symbol),
        .fifo_overflow   (fifo_overflow),
        .bad_tid         (bad_tid),
        .cfg_request     (cfg_request),
        .cfg_write       (cfg_write),
        .cfg_store       (cfg_store),
        .cfg_tone        (cfg_tone),
        .cfg_wdata       (cfg_wdata),
        .cfg_wstrb       (cfg_wstrb),
        .cfg_done        (cfg_done),
        .cfg_rdata       (cfg_rdata)
    );

    // chains are stitched in the flow
    assign scan_out = '0;

endmodule
