`timescale 1ns/1ps

module vpe_scan_shift_tb;

    localparam real CORE_PERIOD = 11.111;
    localparam real FAB_PERIOD = 16.0;
    localparam real FAB_OFFSET = 3.7;
    localparam real SCAN_PERIOD = 40.0;
    localparam real STROBE = 10.0;
    localparam int  MAX_CYCLES = 16384;

    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        fab_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'h00;

    logic [7:0]  scan_out;
    logic        s_line_tready;
    logic [31:0] m_line_tdata;
    logic        m_line_tvalid;
    logic [2:0]  m_line_tuser;
    logic        m_line_tlast;
    logic [2:0]  s_fab_credit;
    logic [63:0] m_fab_tdata;
    logic        m_fab_tvalid;
    logic [1:0]  m_fab_tdest;
    logic [2:0]  m_fab_tuser;
    logic        m_fab_tlast;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;

    // the reset ports stay deasserted, since test mode takes them straight to the flops
    vpe dut (
        .core_clk       (core_clk),
        .axi_clk        (axi_clk),
        .fab_clk        (fab_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (1'b1),
        .axi_rst_n      (1'b1),
        .fab_rst_n      (1'b1),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_line_tdata   (32'h0),
        .s_line_tvalid  (1'b0),
        .s_line_tready  (s_line_tready),
        .s_line_tuser   (3'h0),
        .s_line_tlast   (1'b0),
        .m_line_tdata   (m_line_tdata),
        .m_line_tvalid  (m_line_tvalid),
        .m_line_tready  (1'b1),
        .m_line_tuser   (m_line_tuser),
        .m_line_tlast   (m_line_tlast),
        .s_fab_tdata    (64'h0),
        .s_fab_tvalid   (1'b0),
        .s_fab_tid      (2'h0),
        .s_fab_tuser    (3'h0),
        .s_fab_tlast    (1'b0),
        .s_fab_credit   (s_fab_credit),
        .m_fab_tdata    (m_fab_tdata),
        .m_fab_tvalid   (m_fab_tvalid),
        .m_fab_tdest    (m_fab_tdest),
        .m_fab_tuser    (m_fab_tuser),
        .m_fab_tlast    (m_fab_tlast),
        .m_fab_credit   (3'h0),
        .s_axil_awaddr  (14'h0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'h0),
        .s_axil_wstrb   (4'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (14'h0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1)
    );

    // functional clocks
    // They keep running in test mode, as on the tester, because the clock
    // controllers count on them.
    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b1;
            axi_clk = ~axi_clk;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        #(FAB_OFFSET);
        forever begin
            fab_clk = 1'b1;
            #(FAB_PERIOD / 2.0);
            fab_clk = 1'b0;
            #(FAB_PERIOD / 2.0);
        end
    end

    // stimulus
    logic [7:0] stimulus [MAX_CYCLES];
    string      stimulus_file;
    string      response_file;
    int         cycles;
    int         response;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $display("SHIFT ERROR: +stimulus, +response and +cycles are required");
            $finish;
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $display("SHIFT ERROR: %0d cycles, the bench holds 1 to %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $display("SHIFT ERROR: cannot write %s", response_file);
            $finish;
        end

        // test mode entry, with scan_en and scan_clk low as the tester does it
        #100.0;
        test_mode = 1'b1;
        #100.0;
        scan_en = 1'b1;
        #200.0;

        // shift
        // Each cycle starts on the falling edge of scan_clk. scan_out is strobed
        // and the next scan_in bits applied before the rising edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(STROBE);
            $fdisplay(response, "%b", scan_out);
            scan_in = stimulus[cycle];
            #(SCAN_PERIOD / 2.0 - STROBE);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
        end
        $fclose(response);
        $display("SHIFT DONE: %0d cycles", cycles);
        $finish;
    end

endmodule
