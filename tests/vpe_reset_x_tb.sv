`timescale 1ns/1fs

module vpe_reset_x_tb;

    localparam real CORE_PERIOD = 11.111;
    localparam real FAB_PERIOD = 16.0;
    localparam real FAB_OFFSET = 3.7;
    localparam real SCAN_PERIOD = 40.0;
    localparam real RESET_RELEASE = 300.0;
    // every reset synchronizer has taken its low input by then
    localparam real CHECK_START = 200.0;
    localparam real RUN_END = 3000.0;

    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        fab_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        axi_rst_n = 1'b0;
    logic        fab_rst_n = 1'b0;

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

    // every input other than clocks and resets at its idle value
    vpe dut (
        .core_clk       (core_clk),
        .axi_clk        (axi_clk),
        .fab_clk        (fab_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (core_rst_n),
        .axi_rst_n      (axi_rst_n),
        .fab_rst_n      (fab_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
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

    // clocks
    // axi_clk is toggled in the same step as core_clk, so that its rising
    // edges are the same events and not one delta cycle later.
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

    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    // resets
    // +skip_reset=NAME leaves that reset port high throughout, a bad
    // stimulus that the check must report.
    string skip_reset;

    initial begin
        if (!$value$plusargs("skip_reset=%s", skip_reset)) begin
            skip_reset = "";
        end
        if (skip_reset == "core_rst_n") core_rst_n = 1'b1;
        if (skip_reset == "axi_rst_n") axi_rst_n = 1'b1;
        if (skip_reset == "fab_rst_n") fab_rst_n = 1'b1;
        #(RESET_RELEASE);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        fab_rst_n = 1'b1;
    end

    // unknown control outputs
    localparam int PORTS = 14;

    string port_name [PORTS] = '{"s_line_tready", "m_line_tvalid", "m_line_tuser", "m_line_tlast", "scan_out",
                                 "s_fab_credit", "m_fab_tvalid", "s_axil_awready", "s_axil_wready",
                                 "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid",
                                 "s_axil_rresp"};
    int    samples;
    int    unknown_count [PORTS];
    real   unknown_first [PORTS];
    string unknown_value [PORTS];

    task automatic judge(input int port, input logic [7:0] value, input int width);
        string bits;
        bit    unknown;
        bits = "";
        unknown = 1'b0;
        for (int i = width - 1; i >= 0; i--) begin
            bits = {bits, $sformatf("%b", value[i])};
            unknown |= value[i] !== 1'b0 && value[i] !== 1'b1;
        end
        samples++;
        if (unknown) begin
            if (unknown_count[port] == 0) begin
                unknown_first[port] = $realtime;
                unknown_value[port] = bits;
            end
            unknown_count[port]++;
        end
    endtask

    always @(negedge core_clk) begin
        if ($realtime >= CHECK_START) begin
            judge(0, s_line_tready, 1);
            judge(1, m_line_tvalid, 1);
            judge(2, m_line_tuser, 3);
            judge(3, m_line_tlast, 1);
            judge(4, scan_out, 8);
        end
    end

    always @(negedge fab_clk) begin
        if ($realtime >= CHECK_START) begin
            judge(5, s_fab_credit, 3);
            judge(6, m_fab_tvalid, 1);
        end
    end

    always @(negedge axi_clk) begin
        if ($realtime >= CHECK_START) begin
            judge(7, s_axil_awready, 1);
            judge(8, s_axil_wready, 1);
            judge(9, s_axil_bvalid, 1);
            judge(10, s_axil_bresp, 2);
            judge(11, s_axil_arready, 1);
            judge(12, s_axil_rvalid, 1);
            judge(13, s_axil_rresp, 2);
        end
    end

    // verdict
    initial begin
        int unknown;
        #(RUN_END);
        unknown = 0;
        for (int port = 0; port < PORTS; port++) begin
            if (unknown_count[port] != 0) begin
                unknown += unknown_count[port];
                $display("unknown %s: %0d samples, first %s at %0.3f ns", port_name[port], unknown_count[port],
                         unknown_value[port], unknown_first[port]);
            end
        end
        if (samples == 0) begin
            $display("RESET-X FAIL: no output was sampled");
        end else if (unknown != 0) begin
            $display("RESET-X FAIL: %0d of %0d samples unknown from %0.1f ns (reset released at %0.1f ns)",
                     unknown, samples, CHECK_START, RESET_RELEASE);
        end else begin
            $display("RESET-X PASS: %0d samples of %0d control ports from %0.1f to %0.1f ns, none unknown",
                     samples, PORTS, CHECK_START, RUN_END);
        end
        $finish;
    end

endmodule
