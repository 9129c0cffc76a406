`timescale 1ns/1ps

module vpe_tb;

    // equal to the default FIFO_DEPTH of vpe, which the bench leaves as it is
    localparam int FIFO_DEPTH = 16;

    localparam int TONES = 512;
    localparam int PAIRS = 256;
    localparam int SYMBOLS = 24;
    localparam int MAX_BEATS = 16384;
    localparam int FAB_CAPACITY = 8192;
    localparam int LOG_CAPACITY = 64;
    localparam int MARKED_CAPACITY = 64;
    localparam int PEER_STORE_DELAY = 48;
    localparam int RECEIVER_DEPTH = 16;
    localparam int RECEIVER_ANNOUNCE = 16;
    localparam int CREDIT_RETURN_DELAY = 3;
    localparam int ANNOUNCE_EARLIEST = 16;
    localparam int RESET_SETTLE = 3;
    localparam int CORE_RESET_EDGES = 4;
    localparam int AXI_RESET_EDGES = 2;
    localparam int FAB_RESET_EDGES = 2;
    localparam int LINE_SLACK = 40;
    localparam int FAB_SLACK = 400;
    localparam int LINE_SETTLE = 48;
    localparam int FAB_SETTLE = 160;
    localparam int ERROR_LIMIT = 5;
    localparam int GOAL_CYCLES_PER_SYMBOL = 1536;
    localparam int GOAL_LATENCY = 16;
    localparam int SYMBOL_PERIOD = 1875;
    localparam real DRIVE = 1.0;
    localparam real RESET_DRIVE = 0.5;

    localparam logic [13:0] ADDRESS_ID = 14'h0000;
    localparam logic [13:0] ADDRESS_CONTROL = 14'h0004;
    localparam logic [13:0] ADDRESS_SHIFT = 14'h0008;
    localparam logic [13:0] ADDRESS_STATUS = 14'h000c;
    localparam logic [13:0] ADDRESS_FRAMING = 14'h0010;
    localparam logic [31:0] ID_VALUE = 32'h5650_4501;
    localparam logic [31:0] SHIFT_DEFAULT = 32'h7777_7777;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam int ORDER_CAPACITY = 48;
    localparam int ORDER_PATIENCE = 4000;
    localparam int ORDER_PRESENTED = 0;
    localparam int ORDER_TAKEN = 1;
    localparam int ORDER_ANSWERED = 2;

    `include "vpe_tb_model.svh"

    // ports
    logic        core_clk;
    logic        axi_clk;
    logic        fab_clk;
    logic        scan_clk;
    logic        core_rst_n;
    logic        axi_rst_n;
    logic        fab_rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic [31:0] s_line_tdata;
    logic        s_line_tvalid;
    logic        s_line_tready;
    logic [2:0]  s_line_tuser;
    logic        s_line_tlast;
    logic [31:0] m_line_tdata;
    logic        m_line_tvalid;
    logic        m_line_tready;
    logic [2:0]  m_line_tuser;
    logic        m_line_tlast;
    logic [63:0] s_fab_tdata;
    logic        s_fab_tvalid;
    logic [1:0]  s_fab_tid;
    logic [2:0]  s_fab_tuser;
    logic        s_fab_tlast;
    logic [2:0]  s_fab_credit;
    logic [63:0] m_fab_tdata;
    logic        m_fab_tvalid;
    logic [1:0]  m_fab_tdest;
    logic [2:0]  m_fab_tuser;
    logic        m_fab_tlast;
    logic [2:0]  m_fab_credit;
    logic [13:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [13:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;

    vpe dut (
        .core_clk       (core_clk),
        .axi_clk        (axi_clk),
        .fab_clk        (fab_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (core_rst_n),
        .axi_rst_n      (axi_rst_n),
        .fab_rst_n      (fab_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_line_tdata   (s_line_tdata),
        .s_line_tvalid  (s_line_tvalid),
        .s_line_tready  (s_line_tready),
        .s_line_tuser   (s_line_tuser),
        .s_line_tlast   (s_line_tlast),
        .m_line_tdata   (m_line_tdata),
        .m_line_tvalid  (m_line_tvalid),
        .m_line_tready  (m_line_tready),
        .m_line_tuser   (m_line_tuser),
        .m_line_tlast   (m_line_tlast),
        .s_fab_tdata    (s_fab_tdata),
        .s_fab_tvalid   (s_fab_tvalid),
        .s_fab_tid      (s_fab_tid),
        .s_fab_tuser    (s_fab_tuser),
        .s_fab_tlast    (s_fab_tlast),
        .s_fab_credit   (s_fab_credit),
        .m_fab_tdata    (m_fab_tdata),
        .m_fab_tvalid   (m_fab_tvalid),
        .m_fab_tdest    (m_fab_tdest),
        .m_fab_tuser    (m_fab_tuser),
        .m_fab_tlast    (m_fab_tlast),
        .m_fab_credit   (m_fab_credit),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready)
    );

    // run control
    string test_name;
    string cases_directory;
    real core_period;
    real core_high;
    real fab_phase;
    real fab_drift_step;
    int fab_drift_every;
    real fab_phase_jump;
    int data_seed;
    int unsigned random_state;
    real watchdog_ns;
    int errors;
    bit judged;

    // edge counts and reset tracking
    int core_edge;
    int fab_edge;
    int axi_edge;
    int core_reset_edges;
    int core_since_rise;
    int fab_reset_edges;
    int fab_since_rise;
    int axi_reset_edges;
    int axi_since_rise;
    int last_disturb_edge;
    int core_reset_fall_edge;
    int core_reset_rise_edge;
    int fab_reset_fall_edge;
    int fab_reset_rise_edge;
    real last_core_edge_time;

    // stimulus and model state
    logic [31:0] sample_table [4][SYMBOLS][TONES];
    logic [31:0] coef_word [6][TONES];
    logic [31:0] coef_old [6][TONES];
    int coef_change_edge [6][TONES];
    int coef_settle_edge [6][TONES];
    logic [31:0] shift_now;
    logic [31:0] shift_old;
    int shift_change_edge;
    int shift_settle_edge;
    int symbol_base;
    int take_edge [4][SYMBOLS][TONES];
    int line_appear [SYMBOLS][TONES];
    logic [31:0] line_value [SYMBOLS][TONES];
    logic [31:0] fab_value [3][SYMBOLS][TONES];
    bit fab_value_seen [3][SYMBOLS][TONES];
    int max_symbol_sent [4];
    int marked_count [4];
    int marked_symbol [4][MARKED_CAPACITY];
    int marked_edge [4][MARKED_CAPACITY];
    int start_rise_edge;
    bit line_skip [4][SYMBOLS];

    // local line sender
    logic [35:0] local_queue [$];
    int local_tag [$];
    int local_taken_count;
    bit line_taken_flag;

    // fabric sender
    // arrays of queues are avoided, since Verilator mixes up their elements under a variable index
    logic [71:0] fab_queue [3][FAB_CAPACITY];
    int fab_tag [3][FAB_CAPACITY];
    int fab_head [3];
    int fab_tail [3];
    int sender_credit [3];
    int credits_lost [3];
    int zero_credit_cycles [3];
    int fab_beats_sent [3];
    bit fab_sender_enable;
    int fab_hold_until;
    int fab_round_robin;
    bit fab_driving;
    int fab_driving_line;
    int fab_driving_tag;
    real pending_take_time [$];
    int pending_take_line [$];
    int pending_take_tag [$];
    bit probe_ignored;
    bit probe_taken;
    bit credit_probe;
    int credit_pulse_edge [3];
    int announce_first [3];
    int announce_run [3];
    bit announce_broken [3];
    bit overflow_armed [3];
    bit overflow_sent [3];
    int phase_bins [8];

    // fabric receiver
    int receiver_granted [3];
    int receiver_received [3];
    int receiver_pending [3];
    int receiver_due [3][FAB_CAPACITY];
    int receiver_due_head [3];
    int receiver_due_tail [3];
    bit receiver_announced;
    bit receiver_hold;

    // m_line_tready control
    int ready_low_until;
    int ready_random_percent;
    int ready_trigger_delay;
    int ready_trigger_length;

    // m_line monitor
    bit line_prev_valid;
    bit line_prev_ready;
    logic [35:0] line_prev_beat;
    int line_appear_edge;
    int line_appear_spacing;
    int line_beats;
    int line_tone0_edges [$];
    int local_lead_max;
    int peer_lead_max;

    // scoreboards
    bit vector_mode;
    bit model_mode;
    logic [31:0] config_words [16];
    logic [31:0] coefficient_vectors [6 * TONES];
    logic [35:0] local_vectors [MAX_BEATS];
    logic [71:0] fabric_vectors [MAX_BEATS];
    logic [35:0] expected_local [MAX_BEATS];
    logic [71:0] expected_fabric [MAX_BEATS];
    int local_vector_count;
    int fabric_vector_count;
    int expected_local_count;
    int expected_fabric_count;
    int line_vector_index;
    int fab_vector_index;

    bit line_open;
    int line_frame_symbol;
    logic [1:0] line_frame_number;
    int line_tone;
    int line_frame_start;
    bit line_have_previous;
    int line_previous_symbol;
    int line_previous_start;
    int line_log_symbol [$];
    int line_log_start [$];
    bit line_log_complete [$];

    bit fab_open [3];
    int fab_frame_symbol [3];
    logic [1:0] fab_frame_number [3];
    int fab_pair [3];
    logic [31:0] fab_crc [3];
    int fab_frame_start [3];
    bit fab_have_previous [3];
    int fab_previous_symbol [3];
    int fab_previous_start [3];
    int fab_log_symbol [3][LOG_CAPACITY];
    int fab_log_start [3][LOG_CAPACITY];
    bit fab_log_complete [3][LOG_CAPACITY];
    int fab_log_count [3];
    int fab_beats_received;

    // axi master and monitor
    bit axi_ready_random;
    bit axi_aborted;
    int axi_write_outstanding;
    int axi_read_outstanding;
    bit axi_prev_bvalid;
    bit axi_prev_bready;
    logic [1:0] axi_prev_bresp;
    bit axi_prev_rvalid;
    bit axi_prev_rready;
    logic [31:0] axi_prev_rdata;
    logic [1:0] axi_prev_rresp;
    int axi_last_aw_edge;
    int axi_last_ar_edge;
    int axi_last_b_edge;
    int axi_last_r_edge;

    // access order script
    int order_count;
    string order_label [ORDER_CAPACITY];
    bit order_write [ORDER_CAPACITY];
    logic [13:0] order_address [ORDER_CAPACITY];
    logic [31:0] order_data [ORDER_CAPACITY];
    int order_after [ORDER_CAPACITY];
    int order_after_event [ORDER_CAPACITY];
    int order_delay [ORDER_CAPACITY];
    int order_address_delay [ORDER_CAPACITY];
    int order_data_delay [ORDER_CAPACITY];
    int order_address_cycle [ORDER_CAPACITY];
    int order_data_cycle [ORDER_CAPACITY];
    int order_address_presented [ORDER_CAPACITY];
    int order_data_presented [ORDER_CAPACITY];
    int order_address_taken [ORDER_CAPACITY];
    int order_data_taken [ORDER_CAPACITY];
    int order_taken_cycle [ORDER_CAPACITY];
    int order_answered [ORDER_CAPACITY];
    int order_answered_cycle [ORDER_CAPACITY];
    logic [1:0] order_response [ORDER_CAPACITY];
    logic [31:0] order_read_data [ORDER_CAPACITY];
    int order_meet_count;
    int order_meet_read [ORDER_CAPACITY];
    int order_meet_write [ORDER_CAPACITY];
    int order_bready_after;
    int order_bready_event;
    int order_bready_delay;
    int order_rready_after;
    int order_rready_event;
    int order_rready_delay;
    int order_aw_index;
    int order_w_index;
    int order_ar_index;

    // reporting

    task automatic report_error(input string message);
        errors++;
        $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_edge, message);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
            $finish;
        end
    endtask

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s found %0d errors", test_name, errors);
        $finish;
    endtask

    function automatic int unsigned next_random();
        random_state = mix32(random_state + 32'h9e37_79b9);
        return random_state;
    endfunction

    function automatic logic [1:0] number_of(input int symbol);
        return 2'((symbol_base + symbol) & 3);
    endfunction

    function automatic logic [13:0] coefficient_address(input int store, input int tone);
        return 14'(32'h1000 + store * 32'h800 + tone * 4);
    endfunction

    function automatic int overflow_line_ready();
        for (int l = 0; l < 3; l++)
            if (overflow_armed[l] && !overflow_sent[l] && zero_credit_cycles[l] >= 100 && fab_waiting(l) > 0)
                return l;
        return -1;
    endfunction

    function automatic int fab_waiting(input int line);
        return fab_tail[line] - fab_head[line];
    endfunction

    task automatic fab_push(input int line, input logic [71:0] beat, input int tag);
        fab_queue[line][fab_tail[line] % FAB_CAPACITY] = beat;
        fab_tag[line][fab_tail[line] % FAB_CAPACITY] = tag;
        fab_tail[line]++;
    endtask

    // reset windows

    // Every reset port changes half a nanosecond after an edge of its clock, so the domain enters and leaves reset
    // exactly at the edge that the synchronizer's depth gives. A sample taken after an edge of that span shows what the
    // next edge would transfer, and that edge still lies within the reset.
    function automatic bit core_held();
        return core_reset_edges >= CORE_RESET_EDGES || (core_rst_n && core_since_rise < CORE_RESET_EDGES);
    endfunction

    function automatic bit axi_held();
        return axi_reset_edges >= AXI_RESET_EDGES || (axi_rst_n && axi_since_rise < AXI_RESET_EDGES);
    endfunction

    function automatic bit fab_held();
        return fab_reset_edges >= FAB_RESET_EDGES || (fab_rst_n && fab_since_rise < FAB_RESET_EDGES);
    endfunction

    // clocks

    task automatic core_clock_loop();
        core_clk = 0;
        axi_clk = 0;
        #(core_period - core_high);
        forever begin
            core_clk = 1;
            axi_clk = ~axi_clk;
            #(core_high);
            core_clk = 0;
            #(core_period - core_high);
        end
    endtask

    // fab_clk drifts against core_clk by a small step every few cycles, and a test can add a jump
    task automatic fab_clock_loop();
        int cycle;
        real extra;
        fab_clk = 0;
        cycle = 0;
        #(fab_phase);
        forever begin
            fab_clk = 1;
            #(8.0);
            fab_clk = 0;
            cycle++;
            extra = fab_phase_jump;
            fab_phase_jump = 0.0;
            if (cycle % fab_drift_every == 0)
                extra = extra + fab_drift_step;
            #(8.0 + extra);
        end
    endtask

    // edge counters and drivers

    always @(posedge core_clk) begin
        core_edge = core_edge + 1;
        last_core_edge_time = $realtime;
        if (core_rst_n) begin
            core_reset_edges = 0;
            core_since_rise = core_since_rise + 1;
        end else begin
            core_reset_edges = core_reset_edges + 1;
            core_since_rise = 0;
        end
        while (pending_take_time.size() > 0 && pending_take_time[0] < $realtime) begin
            record_fab_take(pending_take_line[0], pending_take_tag[0], $realtime - pending_take_time[0]);
            void'(pending_take_time.pop_front());
            void'(pending_take_line.pop_front());
            void'(pending_take_tag.pop_front());
        end
        #(DRIVE);
        core_drive();
    end

    always @(negedge core_clk) begin
        core_sample();
    end

    always @(posedge fab_clk) begin
        fab_edge = fab_edge + 1;
        if (fab_rst_n) begin
            fab_reset_edges = 0;
            fab_since_rise = fab_since_rise + 1;
        end else begin
            fab_reset_edges = fab_reset_edges + 1;
            fab_since_rise = 0;
        end
        if (fab_driving) begin
            pending_take_time.push_back($realtime);
            pending_take_line.push_back(fab_driving_line);
            pending_take_tag.push_back(fab_driving_tag);
        end
        #(DRIVE);
        fab_drive();
    end

    always @(negedge fab_clk) begin
        fab_sample();
    end

    always @(posedge axi_clk) begin
        axi_edge = axi_edge + 1;
        if (axi_rst_n) begin
            axi_reset_edges = 0;
            axi_since_rise = axi_since_rise + 1;
        end else begin
            axi_reset_edges = axi_reset_edges + 1;
            axi_since_rise = 0;
        end
    end

    // a fabric beat counts from the first core edge after the fab edge that took it
    task automatic record_fab_take(input int line, input int tag, input real delay);
        int symbol;
        int pair;
        int bin;
        if (tag < 0)
            return;
        symbol = tag / PAIRS;
        pair = tag % PAIRS;
        if (symbol < SYMBOLS) begin
            take_edge[line][symbol][2 * pair] = core_edge;
            take_edge[line][symbol][2 * pair + 1] = core_edge;
        end
        if (pair == 0)
            record_marked(line, symbol, core_edge);
        bin = int'($floor(delay / core_period * 8.0));
        if (bin >= 0 && bin < 8)
            phase_bins[bin]++;
    endtask

    task automatic record_marked(input int line, input int symbol, input int taken);
        if (marked_count[line] < MARKED_CAPACITY) begin
            marked_symbol[line][marked_count[line]] = symbol;
            marked_edge[line][marked_count[line]] = taken;
            marked_count[line]++;
        end
    endtask

    task automatic core_drive();
        // local line
        if (!s_line_tvalid || line_taken_flag) begin
            if (local_queue.size() > 0) begin
                {s_line_tlast, s_line_tuser, s_line_tdata} = local_queue[0];
                s_line_tvalid = 1;
            end else begin
                s_line_tvalid = 0;
            end
        end
        line_taken_flag = 0;

        // output ready
        if (ready_random_percent > 0 && core_edge >= ready_low_until && (next_random() % 100) < ready_random_percent)
            ready_low_until = core_edge + 1 + int'(next_random() % 12);
        m_line_tready = (core_edge >= ready_low_until);
    endtask

    task automatic core_sample();
        logic [35:0] beat;
        bit taken;
        int tag;
        if (!judged)
            return;

        // no transfer while the core domain is in reset, from the edge after the one at which it enters reset up to the
        // edge at which it leaves
        if (core_held()) begin
            if (s_line_tready)
                report_error("s_line_tready high while the core domain is in reset");
            if (m_line_tvalid)
                report_error("m_line_tvalid high while the core domain is in reset");
        end

        // local line input
        if (s_line_tvalid && s_line_tready) begin
            tag = local_tag[0];
            if (tag >= 0 && tag / TONES < SYMBOLS) begin
                take_edge[0][tag / TONES][tag % TONES] = core_edge + 1;
                if (tag % TONES == 0 && tag / TONES > max_symbol_sent[0])
                    max_symbol_sent[0] = tag / TONES;
                if (tag % TONES == 0)
                    record_marked(0, tag / TONES, core_edge + 1);
            end
            void'(local_queue.pop_front());
            void'(local_tag.pop_front());
            local_taken_count++;
            line_taken_flag = 1;
        end

        // local line output
        beat = {m_line_tlast, m_line_tuser, m_line_tdata};
        if (line_prev_valid && !line_prev_ready && core_rst_n && core_since_rise > RESET_SETTLE) begin
            if (!m_line_tvalid)
                report_error("m_line_tvalid fell before the beat was taken");
            else if (beat !== line_prev_beat)
                report_error($sformatf("m_line beat changed from %h to %h before it was taken", line_prev_beat, beat));
        end
        if (m_line_tvalid && (!line_prev_valid || line_prev_ready)) begin
            line_appear_spacing = core_edge - line_appear_edge;
            line_appear_edge = core_edge;
        end
        if (ready_trigger_length > 0 && line_prev_valid && line_prev_ready) begin
            if (ready_trigger_delay == 0) begin
                ready_low_until = core_edge + 1 + ready_trigger_length;
                ready_trigger_length = 0;
            end else begin
                ready_trigger_delay--;
            end
        end
        taken = m_line_tvalid && m_line_tready;
        if (taken)
            line_output_beat(beat, line_appear_edge);
        line_prev_valid = m_line_tvalid;
        line_prev_ready = m_line_tready;
        line_prev_beat = beat;

        if (!axi_clk)
            axi_monitor();
    endtask

    task automatic fab_drive();
        int line;
        logic [71:0] beat;
        s_fab_tvalid = 0;
        fab_driving = 0;
        m_fab_credit = 0;
        if (!fab_rst_n) begin
            // the fabric sender is reset with the fab domain and loses what it held
            for (int l = 0; l < 3; l++) begin
                sender_credit[l] = 0;
                fab_head[l] = fab_tail[l];
                zero_credit_cycles[l] = 0;
            end
            return;
        end

        // sender
        // A beat of tid 0 sets BAD_TID only if the fab domain takes it. Those at the edges up to the one at which the
        // domain leaves reset must be ignored, and the one at the edge after it must be taken.
        if (probe_ignored && fab_since_rise < FAB_RESET_EDGES) begin
            drive_bad_tid();
            probe_ignored = (fab_since_rise < FAB_RESET_EDGES - 1);
        end else if (probe_taken && fab_since_rise == FAB_RESET_EDGES) begin
            drive_bad_tid();
            probe_taken = 0;
        end else if (overflow_line_ready() >= 0) begin
            // a copy of the next beat without a credit must meet a full FIFO and be dropped
            line = overflow_line_ready();
            beat = fab_queue[line][fab_head[line] % FAB_CAPACITY];
            {s_fab_tid, s_fab_tlast, s_fab_tuser, s_fab_tdata} = beat[69:0];
            s_fab_tvalid = 1;
            overflow_sent[line] = 1;
            $display("note: beat sent to line %0d without a credit at %0.3f ns", line + 1, $realtime);
        end else if (fab_sender_enable && fab_edge > fab_hold_until) begin
            for (int i = 0; i < 3; i++) begin
                line = (fab_round_robin + i) % 3;
                if (sender_credit[line] > 0 && fab_waiting(line) > 0) begin
                    beat = fab_queue[line][fab_head[line] % FAB_CAPACITY];
                    fab_driving_tag = fab_tag[line][fab_head[line] % FAB_CAPACITY];
                    fab_head[line]++;
                    {s_fab_tid, s_fab_tlast, s_fab_tuser, s_fab_tdata} = beat[69:0];
                    s_fab_tvalid = 1;
                    sender_credit[line]--;
                    fab_beats_sent[line]++;
                    if (beat[69:68] == 2'd0) begin
                        credits_lost[line]++;
                        fab_driving_tag = -1;
                    end
                    fab_driving = 1;
                    fab_driving_line = line + 1;
                    if (fab_driving_tag >= 0 && fab_driving_tag % PAIRS == 0 && fab_driving_tag / PAIRS > max_symbol_sent[line + 1])
                        max_symbol_sent[line + 1] = fab_driving_tag / PAIRS;
                    fab_round_robin = (line + 1) % 3;
                    break;
                end
            end
        end

        // receiver credits
        // Probe pulses at the edges up to the one at which the fab domain leaves reset are ignored, and the one after counts.
        if (credit_probe && fab_since_rise <= FAB_RESET_EDGES) begin
            m_fab_credit = 3'b111;
            if (fab_since_rise == FAB_RESET_EDGES) begin
                for (int d = 0; d < 3; d++)
                    receiver_granted[d]++;
                credit_probe = 0;
            end
        end
        if (!receiver_announced && fab_since_rise >= RECEIVER_ANNOUNCE) begin
            for (int d = 0; d < 3; d++)
                receiver_pending[d] += RECEIVER_DEPTH;
            receiver_announced = 1;
        end
        for (int d = 0; d < 3; d++) begin
            while (receiver_due_tail[d] > receiver_due_head[d] && receiver_due[d][receiver_due_head[d] % FAB_CAPACITY] <= fab_edge) begin
                receiver_due_head[d]++;
                receiver_pending[d]++;
            end
            if (!receiver_hold && !m_fab_credit[d] && receiver_pending[d] > 0) begin
                m_fab_credit[d] = 1;
                receiver_pending[d]--;
                receiver_granted[d]++;
            end
        end
    endtask

    task automatic drive_bad_tid();
        s_fab_tdata = 64'h0bad_0bad_0bad_0bad;
        s_fab_tid = 2'd0;
        s_fab_tuser = 3'b000;
        s_fab_tlast = 0;
        s_fab_tvalid = 1;
    endtask

    task automatic fab_sample();
        int destination;
        if (!judged)
            return;

        // no credit and no beat while the fab domain is in reset
        if (fab_held()) begin
            if (s_fab_credit != 0)
                report_error("s_fab_credit pulses while the fab domain is in reset");
            if (m_fab_tvalid)
                report_error("m_fab_tvalid high while the fab domain is in reset");
        end
        for (int k = 0; k < 3; k++)
            if (s_fab_credit[k])
                credit_pulse_edge[k] = fab_edge;

        // the fabric receiver is reset with the fab domain
        if (!fab_rst_n) begin
            for (int d = 0; d < 3; d++) begin
                receiver_granted[d] = 0;
                receiver_received[d] = 0;
                receiver_pending[d] = 0;
                receiver_due_head[d] = receiver_due_tail[d];
                fab_open[d] = 0;
            end
            receiver_announced = 0;
            for (int k = 0; k < 3; k++) begin
                announce_first[k] = -1;
                announce_run[k] = 0;
                announce_broken[k] = 0;
            end
            return;
        end

        // credits returned by the block
        for (int k = 0; k < 3; k++) begin
            if (s_fab_credit[k]) begin
                if (fab_since_rise < ANNOUNCE_EARLIEST)
                    report_error($sformatf("credit for line %0d only %0d fab cycles after fab_rst_n rose", k + 1, fab_since_rise));
                if (announce_first[k] < 0) begin
                    announce_first[k] = fab_since_rise;
                    announce_run[k] = 1;
                end else if (announce_run[k] < FIFO_DEPTH) begin
                    if (fab_since_rise == announce_first[k] + announce_run[k])
                        announce_run[k]++;
                    else
                        announce_broken[k] = 1;
                end
                sender_credit[k]++;
                if (sender_credit[k] + credits_lost[k] > FIFO_DEPTH)
                    report_error($sformatf("sender holds %0d credits for line %0d, more than FIFO_DEPTH %0d",
                                           sender_credit[k] + credits_lost[k], k + 1, FIFO_DEPTH));
            end
            if (sender_credit[k] == 0 && fab_waiting(k) > 0)
                zero_credit_cycles[k]++;
            else
                zero_credit_cycles[k] = 0;
        end

        // beats to the peers
        if (m_fab_tvalid) begin
            destination = m_fab_tdest;
            if (destination == 0) begin
                report_error("m_fab beat with tdest 0");
            end else begin
                receiver_received[destination - 1]++;
                if (receiver_received[destination - 1] > receiver_granted[destination - 1])
                    report_error($sformatf("m_fab beat to line %0d without a credit (%0d beats, %0d credits)", destination,
                                           receiver_received[destination - 1], receiver_granted[destination - 1]));
                receiver_due[destination - 1][receiver_due_tail[destination - 1] % FAB_CAPACITY] = fab_edge + CREDIT_RETURN_DELAY;
                receiver_due_tail[destination - 1]++;
                fab_output_beat({2'b00, m_fab_tdest, m_fab_tlast, m_fab_tuser, m_fab_tdata}, core_edge);
            end
        end
    endtask

    // model comparison

    // 1: new value only, 2: old value only, 3: either
    function automatic int version_choice(input int change_edge, input int settle_edge, input int seen_edge, input int margin);
        if (change_edge < 0)
            return 1;
        if (seen_edge < change_edge + 8)
            return 2;
        if (settle_edge >= 0 && seen_edge > settle_edge + margin)
            return 1;
        return 3;
    endfunction

    function automatic logic [31:0] lane_expected(input int k, input int symbol, input int tone);
        logic [31:0] samples [4];
        logic [31:0] words [6];
        for (int j = 0; j < 4; j++)
            samples[j] = sample_table[j][symbol][tone];
        for (int m = 0; m < 6; m++)
            words[m] = coef_word[m][tone];
        return lane_result(k, samples, words, int'((shift_now >> (4 * (tone / 64))) & 32'hf));
    endfunction

    function automatic bit lane_matches(input int k, input int symbol, input int tone, input logic [31:0] value,
                                        input int seen_edge, input int margin);
        logic [31:0] samples [4];
        logic [31:0] words [6];
        int choice [7];
        bit settled;
        bit usable;
        bit use_old;
        int shift;
        if (symbol < 0 || symbol >= SYMBOLS)
            return 0;
        for (int j = 0; j < 4; j++)
            samples[j] = sample_table[j][symbol][tone];
        settled = 1;
        for (int m = 0; m < 6; m++) begin
            choice[m] = version_choice(coef_change_edge[m][tone], coef_settle_edge[m][tone], seen_edge, margin);
            if (choice[m] != 1)
                settled = 0;
        end
        choice[6] = version_choice(shift_change_edge, shift_settle_edge, seen_edge, margin);
        if (choice[6] != 1)
            settled = 0;
        if (settled)
            return lane_expected(k, symbol, tone) == value;
        for (int combination = 0; combination < 128; combination++) begin
            usable = 1;
            for (int m = 0; m < 7; m++) begin
                use_old = combination[m];
                if (use_old && choice[m] == 1)
                    usable = 0;
                if (!use_old && choice[m] == 2)
                    usable = 0;
            end
            if (!usable)
                continue;
            for (int m = 0; m < 6; m++)
                words[m] = combination[m] ? coef_old[m][tone] : coef_word[m][tone];
            shift = int'(((combination[6] ? shift_old : shift_now) >> (4 * (tone / 64))) & 32'hf);
            if (lane_result(k, samples, words, shift) == value)
                return 1;
        end
        return 0;
    endfunction

    function automatic int newest_common_symbol();
        int newest;
        newest = max_symbol_sent[0];
        for (int k = 1; k < 4; k++)
            if (max_symbol_sent[k] < newest)
                newest = max_symbol_sent[k];
        return newest;
    endfunction

    // the absolute symbol of a frame is the one whose tone 0 gives the value seen
    function automatic int resolve_symbol(input int k, input logic [1:0] number, input logic [63:0] values, input int pairs,
                                          input int seen_edge, input int margin, input int preferred);
        int newest;
        newest = newest_common_symbol();
        if (preferred >= 0 && preferred <= newest && number_of(preferred) == number
            && lane_matches(k, preferred, 0, values[31:0], seen_edge, margin)
            && (pairs == 1 || lane_matches(k, preferred, 1, values[63:32], seen_edge, margin)))
            return preferred;
        for (int symbol = newest; symbol >= 0 && symbol >= newest - 7; symbol--) begin
            if (number_of(symbol) != number)
                continue;
            if (!lane_matches(k, symbol, 0, values[31:0], seen_edge, margin))
                continue;
            if (pairs == 2 && !lane_matches(k, symbol, 1, values[63:32], seen_edge, margin))
                continue;
            return symbol;
        end
        return -1;
    endfunction

    // names the symbols that each line contributed to a tone 0 that matches no single symbol
    function automatic string mixed_symbols(input int k, input logic [31:0] value);
        logic [31:0] samples [4];
        logic [31:0] words [6];
        int newest;
        int shift;
        newest = 0;
        for (int j = 0; j < 4; j++)
            if (max_symbol_sent[j] > newest)
                newest = max_symbol_sent[j];
        for (int m = 0; m < 6; m++)
            words[m] = coef_word[m][0];
        shift = int'(shift_now & 32'hf);
        // symbol -1 stands for a zero-filled sample
        for (int a0 = newest; a0 >= -1 && a0 > newest - 7; a0--)
            for (int a1 = newest; a1 >= -1 && a1 > newest - 7; a1--)
                for (int a2 = newest; a2 >= -1 && a2 > newest - 7; a2--)
                    for (int a3 = newest; a3 >= -1 && a3 > newest - 7; a3--) begin
                        samples[0] = (a0 < 0) ? 32'h0 : sample_table[0][a0][0];
                        samples[1] = (a1 < 0) ? 32'h0 : sample_table[1][a1][0];
                        samples[2] = (a2 < 0) ? 32'h0 : sample_table[2][a2][0];
                        samples[3] = (a3 < 0) ? 32'h0 : sample_table[3][a3][0];
                        if (lane_result(k, samples, words, shift) == value)
                            return $sformatf(", it combines symbols %0d %0d %0d %0d of lines 0 to 3 (-1: zero)", a0, a1, a2, a3);
                    end
        return "";
    endfunction

    task automatic line_output_beat(input logic [35:0] beat, input int appear);
        logic first;
        logic last;
        logic [1:0] number;
        logic [31:0] value;
        int symbol;
        first = beat[32];
        number = beat[34:33];
        last = beat[35];
        value = beat[31:0];
        line_beats++;

        if (vector_mode) begin
            if (line_vector_index >= expected_local_count)
                report_error($sformatf("m_line beat %0d is beyond the %0d expected: %h", line_vector_index, expected_local_count, beat));
            else if (beat !== expected_local[line_vector_index])
                report_error($sformatf("m_line beat %0d: expected %h, seen %h", line_vector_index,
                                       expected_local[line_vector_index], beat));
            line_vector_index++;
        end

        if (first) begin
            line_tone0_edges.push_back(appear);
            if (line_open) begin
                if (last_disturb_edge < line_frame_start - LINE_SLACK)
                    report_error($sformatf("m_line frame of symbol %0d restarted after tone %0d without tlast", line_frame_symbol, line_tone));
            end
            symbol = -1;
            if (model_mode) begin
                symbol = resolve_symbol(0, number, {32'h0, value}, 1, appear, LINE_SETTLE,
                                        line_have_previous ? line_previous_symbol + 1 : -1);
                if (symbol < 0) begin
                    report_error($sformatf("m_line tone 0 %h (symbol number %0d) matches no symbol sent on all four lines%s", value, number,
                                           mixed_symbols(0, value)));
                end else if (line_have_previous) begin
                    if (symbol <= line_previous_symbol)
                        report_error($sformatf("m_line symbol %0d follows symbol %0d", symbol, line_previous_symbol));
                    else if (symbol != line_previous_symbol + 1 && last_disturb_edge < line_previous_start - LINE_SLACK)
                        report_error($sformatf("m_line symbol %0d follows symbol %0d with no reset between", symbol, line_previous_symbol));
                end
            end
            line_open = 1;
            line_frame_symbol = symbol;
            line_frame_number = number;
            line_tone = 0;
            line_frame_start = appear;
            if (symbol >= 0) begin
                line_have_previous = 1;
                line_previous_symbol = symbol;
                line_previous_start = appear;
            end
            line_log_symbol.push_back(symbol);
            line_log_start.push_back(appear);
            line_log_complete.push_back(0);
        end else begin
            if (!line_open) begin
                report_error($sformatf("m_line beat %h outside a frame", beat));
                return;
            end
            if (line_frame_start < core_reset_fall_edge && core_reset_rise_edge > core_reset_fall_edge && appear > core_reset_rise_edge)
                report_error("m_line frame continues after a core reset");
            line_tone++;
        end

        if (line_tone > TONES - 1)
            report_error("m_line frame longer than 512 tones");
        if (number != line_frame_number)
            report_error($sformatf("m_line symbol number changes inside a frame at tone %0d", line_tone));
        if (last != (line_tone == TONES - 1))
            report_error($sformatf("m_line tlast is %0d at tone %0d", last, line_tone));
        if (model_mode && line_frame_symbol >= 0 && line_tone < TONES) begin
            line_appear[line_frame_symbol][line_tone] = appear;
            line_value[line_frame_symbol][line_tone] = value;
            if (!lane_matches(0, line_frame_symbol, line_tone, value, appear, LINE_SETTLE))
                report_error($sformatf("m_line symbol %0d tone %0d: expected %h, seen %h", line_frame_symbol, line_tone,
                                       lane_expected(0, line_frame_symbol, line_tone), value));
            if (local_taken_count - (line_frame_symbol * TONES + line_tone + 1) > local_lead_max)
                local_lead_max = local_taken_count - (line_frame_symbol * TONES + line_tone + 1);
            if (2 * fab_beats_sent[1] - (line_frame_symbol * TONES + line_tone + 1) > peer_lead_max)
                peer_lead_max = 2 * fab_beats_sent[1] - (line_frame_symbol * TONES + line_tone + 1);
        end
        if (last) begin
            line_open = 0;
            line_log_complete[line_log_complete.size() - 1] = 1;
        end
    endtask

    task automatic fab_output_beat(input logic [71:0] beat, input int seen);
        int destination;
        int index;
        logic first;
        logic last;
        logic [1:0] number;
        logic [63:0] data;
        int symbol;
        int pair;
        destination = beat[69:68];
        index = destination - 1;
        first = beat[64];
        number = beat[66:65];
        last = beat[67];
        data = beat[63:0];
        fab_beats_received++;

        if (vector_mode) begin
            if (fab_vector_index >= expected_fabric_count)
                report_error($sformatf("m_fab beat %0d is beyond the %0d expected: %h", fab_vector_index, expected_fabric_count, beat));
            else if (beat !== expected_fabric[fab_vector_index])
                report_error($sformatf("m_fab beat %0d: expected %h, seen %h", fab_vector_index, expected_fabric[fab_vector_index], beat));
            fab_vector_index++;
        end

        // frame check beat
        if (last) begin
            if (!fab_open[index]) begin
                report_error($sformatf("m_fab CRC beat to line %0d outside a frame", destination));
                return;
            end
            if (fab_pair[index] != PAIRS - 1)
                report_error($sformatf("m_fab CRC beat to line %0d after %0d data beats", destination, fab_pair[index] + 1));
            if (first || number != fab_frame_number[index])
                report_error($sformatf("m_fab CRC beat to line %0d has tuser %b", destination, beat[66:64]));
            if (data !== {32'h0, ~fab_crc[index]})
                report_error($sformatf("m_fab CRC to line %0d for symbol %0d: expected %h, seen %h", destination,
                                       fab_frame_symbol[index], ~fab_crc[index], data));
            fab_open[index] = 0;
            fab_log_complete[index][(fab_log_count[index] - 1) % LOG_CAPACITY] = 1;
            return;
        end

        if (first) begin
            if (fab_open[index] && last_disturb_edge < fab_frame_start[index] - FAB_SLACK)
                report_error($sformatf("m_fab frame to line %0d restarted after %0d beats without a CRC beat", destination,
                                       fab_pair[index] + 1));
            symbol = -1;
            if (model_mode) begin
                symbol = resolve_symbol(destination, number, data, 2, seen, FAB_SETTLE,
                                        fab_have_previous[index] ? fab_previous_symbol[index] + 1 : -1);
                if (symbol < 0) begin
                    report_error($sformatf("m_fab first beat %h to line %0d matches no symbol sent on all four lines", data, destination));
                end else if (fab_have_previous[index]) begin
                    if (symbol <= fab_previous_symbol[index])
                        report_error($sformatf("m_fab symbol %0d to line %0d follows symbol %0d", symbol, destination,
                                               fab_previous_symbol[index]));
                    else if (symbol != fab_previous_symbol[index] + 1 && last_disturb_edge < fab_previous_start[index] - FAB_SLACK)
                        report_error($sformatf("m_fab symbol %0d to line %0d follows symbol %0d with no reset between", symbol,
                                               destination, fab_previous_symbol[index]));
                end
            end
            fab_open[index] = 1;
            fab_frame_symbol[index] = symbol;
            fab_frame_number[index] = number;
            fab_pair[index] = 0;
            fab_crc[index] = 32'hffff_ffff;
            fab_frame_start[index] = seen;
            if (symbol >= 0) begin
                fab_have_previous[index] = 1;
                fab_previous_symbol[index] = symbol;
                fab_previous_start[index] = seen;
            end
            fab_log_symbol[index][fab_log_count[index] % LOG_CAPACITY] = symbol;
            fab_log_start[index][fab_log_count[index] % LOG_CAPACITY] = seen;
            fab_log_complete[index][fab_log_count[index] % LOG_CAPACITY] = 0;
            fab_log_count[index]++;
        end else begin
            if (!fab_open[index]) begin
                report_error($sformatf("m_fab beat %h to line %0d outside a frame", data, destination));
                return;
            end
            fab_pair[index]++;
            if (fab_pair[index] > PAIRS - 1) begin
                report_error($sformatf("m_fab frame to line %0d has more than 256 data beats", destination));
                fab_open[index] = 0;
                return;
            end
        end

        if (number != fab_frame_number[index])
            report_error($sformatf("m_fab symbol number changes inside a frame to line %0d", destination));
        fab_crc[index] = crc32_update(fab_crc[index], data, 8);
        pair = fab_pair[index];
        symbol = fab_frame_symbol[index];
        if (model_mode && symbol >= 0) begin
            if (symbol < SYMBOLS) begin
                fab_value[index][symbol][2 * pair] = data[31:0];
                fab_value[index][symbol][2 * pair + 1] = data[63:32];
                fab_value_seen[index][symbol][2 * pair] = 1;
                fab_value_seen[index][symbol][2 * pair + 1] = 1;
            end
            if (!lane_matches(destination, symbol, 2 * pair, data[31:0], seen, FAB_SETTLE)
                || !lane_matches(destination, symbol, 2 * pair + 1, data[63:32], seen, FAB_SETTLE))
                report_error($sformatf("m_fab line %0d symbol %0d tones %0d and %0d: expected %h %h, seen %h", destination, symbol,
                                       2 * pair, 2 * pair + 1, lane_expected(destination, symbol, 2 * pair + 1),
                                       lane_expected(destination, symbol, 2 * pair), data));
        end
    endtask

    // axi4-lite

    task automatic axi_monitor();
        if (axi_held()) begin
            if (s_axil_awready || s_axil_wready || s_axil_arready)
                report_error("AXI ready high while the axi domain is in reset");
            if (s_axil_bvalid || s_axil_rvalid)
                report_error("AXI response valid while the axi domain is in reset");
            axi_write_outstanding = 0;
            axi_read_outstanding = 0;
            axi_prev_bvalid = 0;
            axi_prev_rvalid = 0;
            return;
        end
        if (core_held()) begin
            if (s_axil_awvalid && s_axil_awready && s_axil_awaddr >= 14'h1000)
                report_error($sformatf("coefficient write to %h taken while the core domain is in reset", s_axil_awaddr));
            if (s_axil_arvalid && s_axil_arready && s_axil_araddr >= 14'h1000)
                report_error($sformatf("coefficient read of %h taken while the core domain is in reset", s_axil_araddr));
        end

        // a response is held until it is taken, also after the port falls and until the domain enters reset
        if (axi_prev_bvalid && !axi_prev_bready && (!s_axil_bvalid || s_axil_bresp !== axi_prev_bresp))
            report_error("AXI write response withdrawn or changed before bready");
        if (axi_prev_rvalid && !axi_prev_rready
            && (!s_axil_rvalid || s_axil_rresp !== axi_prev_rresp || s_axil_rdata !== axi_prev_rdata))
            report_error("AXI read response withdrawn or changed before rready");
        if (s_axil_awvalid && s_axil_awready)
            axi_write_outstanding++;
        if (s_axil_arvalid && s_axil_arready)
            axi_read_outstanding++;
        if (s_axil_bvalid && !(axi_prev_bvalid && !axi_prev_bready)) begin
            if (axi_write_outstanding <= 0 && !(s_axil_awvalid && s_axil_awready))
                report_error("AXI write response without a write");
        end
        if (s_axil_rvalid && !(axi_prev_rvalid && !axi_prev_rready)) begin
            if (axi_read_outstanding <= 0 && !(s_axil_arvalid && s_axil_arready))
                report_error("AXI read response without a read");
        end
        if (s_axil_bvalid && s_axil_bresp != OKAY && s_axil_bresp != SLVERR)
            report_error($sformatf("AXI write response %b", s_axil_bresp));
        if (s_axil_rvalid && s_axil_rresp != OKAY && s_axil_rresp != SLVERR)
            report_error($sformatf("AXI read response %b", s_axil_rresp));
        if (s_axil_bvalid && s_axil_bready)
            axi_write_outstanding--;
        if (s_axil_rvalid && s_axil_rready)
            axi_read_outstanding--;
        axi_prev_bvalid = s_axil_bvalid;
        axi_prev_bready = s_axil_bready;
        axi_prev_bresp = s_axil_bresp;
        axi_prev_rvalid = s_axil_rvalid;
        axi_prev_rready = s_axil_rready;
        axi_prev_rdata = s_axil_rdata;
        axi_prev_rresp = s_axil_rresp;
    endtask

    task automatic axi_drive_point();
        @(posedge axi_clk);
        #(DRIVE);
    endtask

    task automatic axi_sample_point();
        do
            @(negedge core_clk);
        while (axi_clk !== 1'b0);
    endtask

    // a watchdog bounds every handshake, and coefficient accesses may wait out a core reset
    task automatic axi_access(input bit do_write, input logic [13:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input bit do_read, input logic [13:0] read_address, input bit start_now,
                              output logic [1:0] write_response, output logic [31:0] read_data, output logic [1:0] read_response);
        bit aw_done;
        bit w_done;
        bit ar_done;
        bit b_done;
        bit r_done;
        int waited;
        int held;
        int ready_delay;
        if (!start_now)
            axi_drive_point();
        axi_aborted = 0;
        aw_done = !do_write;
        w_done = !do_write;
        ar_done = !do_read;
        b_done = !do_write;
        r_done = !do_read;
        write_response = 2'bxx;
        read_response = 2'bxx;
        read_data = 32'hx;
        ready_delay = axi_ready_random ? int'(next_random() % 4) : 0;
        if (do_write) begin
            s_axil_awaddr = write_address;
            s_axil_awvalid = 1;
            s_axil_wdata = write_data;
            s_axil_wstrb = strobe;
            s_axil_wvalid = 1;
        end
        if (do_read) begin
            s_axil_araddr = read_address;
            s_axil_arvalid = 1;
        end
        s_axil_bready = (ready_delay == 0);
        s_axil_rready = (ready_delay == 0);
        waited = 0;
        held = 0;
        while (!(aw_done && w_done && ar_done && b_done && r_done)) begin
            axi_sample_point();
            if (!axi_rst_n) begin
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
                s_axil_arvalid = 0;
                axi_aborted = 1;
                return;
            end
            if (s_axil_awvalid && s_axil_awready) begin
                aw_done = 1;
                axi_last_aw_edge = core_edge + 1;
            end
            if (s_axil_wvalid && s_axil_wready)
                w_done = 1;
            if (s_axil_arvalid && s_axil_arready) begin
                ar_done = 1;
                axi_last_ar_edge = core_edge + 1;
            end
            if (s_axil_bvalid && s_axil_bready) begin
                b_done = 1;
                write_response = s_axil_bresp;
                axi_last_b_edge = core_edge + 1;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                r_done = 1;
                read_response = s_axil_rresp;
                read_data = s_axil_rdata;
                axi_last_r_edge = core_edge + 1;
            end
            axi_drive_point();
            if (aw_done)
                s_axil_awvalid = 0;
            if (w_done)
                s_axil_wvalid = 0;
            if (ar_done)
                s_axil_arvalid = 0;
            waited++;

            // a random delay holds the response ready low while the response waits
            if (s_axil_bvalid || s_axil_rvalid)
                held++;
            if (held >= ready_delay) begin
                s_axil_bready = 1;
                s_axil_rready = 1;
            end
            if (waited > 20000) begin
                report_error($sformatf("AXI access (write %h, read %h) not finished after 20000 axi cycles", write_address, read_address));
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
                s_axil_arvalid = 0;
                return;
            end
        end
        s_axil_bready = 1;
        s_axil_rready = 1;
    endtask

    task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
        logic [31:0] unused_data;
        logic [1:0] unused_response;
        axi_access(1, address, data, strobe, 0, 14'h0, 0, response, unused_data, unused_response);
    endtask

    task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
        logic [1:0] unused_response;
        axi_access(0, 14'h0, 32'h0, 4'h0, 1, address, 0, unused_response, data, response);
    endtask

    task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== expected_response)
            report_error($sformatf("AXI read of %h: response %b, expected %b", address, response, expected_response));
        else if ((data & mask) !== (expected & mask))
            report_error($sformatf("AXI read of %h: expected %h (mask %h), seen %h", address, expected, mask, data));
    endtask

    task automatic expect_write(input logic [13:0] address, input logic [31:0] data, input logic [1:0] expected_response);
        logic [1:0] response;
        axi_write(address, data, 4'hf, response);
        if (response !== expected_response)
            report_error($sformatf("AXI write of %h to %h: response %b, expected %b", data, address, response, expected_response));
    endtask

    // a coefficient word change is tracked so that tones read near it may use either word
    task automatic write_coefficient(input int store, input int tone, input logic [31:0] data, input logic [3:0] strobe,
                                     input bit tracked);
        logic [1:0] response;
        logic [31:0] merged;
        merged = coef_word[store][tone];
        for (int b = 0; b < 4; b++)
            if (strobe[b])
                merged[8 * b +: 8] = data[8 * b +: 8];
        coef_old[store][tone] = coef_word[store][tone];
        coef_word[store][tone] = merged;
        coef_change_edge[store][tone] = tracked ? core_edge : -1;
        coef_settle_edge[store][tone] = -1;
        axi_write(coefficient_address(store, tone), data, strobe, response);
        if (axi_aborted)
            return;
        if (tracked)
            coef_settle_edge[store][tone] = axi_last_b_edge;
        if (response !== OKAY)
            report_error($sformatf("coefficient write to store %0d tone %0d: response %b", store, tone, response));
    endtask

    task automatic program_shift(input logic [31:0] value);
        expect_write(ADDRESS_SHIFT, value, OKAY);
        shift_now = value;
        shift_old = value;
        shift_change_edge = -1;
    endtask

    task automatic load_coefficients();
        for (int m = 0; m < 6; m++)
            for (int t = 0; t < TONES; t++)
                write_coefficient(m, t, coef_word[m][t], 4'hf, 0);
    endtask

    // stimulus

    task automatic fill_generated_data();
        for (int k = 0; k < 4; k++)
            for (int a = 0; a < SYMBOLS; a++)
                for (int t = 0; t < TONES; t++)
                    sample_table[k][a][t] = generated_sample(k, a, t, data_seed);
        for (int m = 0; m < 6; m++)
            for (int t = 0; t < TONES; t++)
                coef_word[m][t] = hash3(m, t, 77, data_seed);
    endtask

    function automatic logic [31:0] generated_shift();
        logic [31:0] value;
        value = 0;
        for (int g = 0; g < 8; g++)
            value[4 * g +: 4] = 4'(6 + (next_random() % 3));
        if (value == SHIFT_DEFAULT)
            value[3:0] = 4'd8;
        return value;
    endfunction

    task automatic push_local(input int symbol, input int tone);
        local_queue.push_back({tone == TONES - 1, number_of(symbol), tone == 0, sample_table[0][symbol][tone]});
        local_tag.push_back(symbol * TONES + tone);
    endtask

    task automatic push_peer(input int line, input int symbol, input int pair);
        if (!fab_rst_n)
            return;
        fab_push(line - 1, {2'b00, 2'(line), pair == PAIRS - 1, number_of(symbol), pair == 0,
                            sample_table[line][symbol][2 * pair + 1], sample_table[line][symbol][2 * pair]}, symbol * PAIRS + pair);
    endtask

    task automatic push_symbol(input int line, input int symbol);
        if (line == 0) begin
            for (int t = 0; t < TONES; t++)
                push_local(symbol, t);
        end else begin
            for (int n = 0; n < PAIRS; n++)
                push_peer(line, symbol, n);
        end
    endtask

    // a paced line follows a real-time schedule: tone t of symbol a is produced at start + offset + a * period + t * period / 512
    // core cycles and never sent earlier, while a backlog that the block stalled may leave faster
    task automatic feeder(input int line, input int first, input int last, input int start, input int offset, input int period);
        for (int a = first; a <= last; a++) begin
            if (line_skip[line][a])
                continue;
            if (period == 0) begin
                push_symbol(line, a);
            end else if (line == 0) begin
                for (int t = 0; t < TONES; t++) begin
                    while (core_edge < start + offset + a * period + t * period / TONES)
                        @(posedge core_clk);
                    push_local(a, t);
                end
            end else begin
                for (int n = 0; n < PAIRS; n++) begin
                    while (core_edge < start + offset + a * period + (2 * n + 1) * period / TONES)
                        @(posedge core_clk);
                    push_peer(line, a, n);
                end
            end
        end
    endtask

    task automatic start_feeders(input int last, input int period [4], input int offset [4]);
        int start;
        start = core_edge;
        for (int k = 0; k < 4; k++) begin
            automatic int line = k;
            fork
                feeder(line, 0, last, start, offset[line], period[line]);
            join_none
        end
    endtask

    // waiting

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_fab(input int cycles);
        repeat (cycles) @(posedge fab_clk);
    endtask

    function automatic bit line_complete(input int symbol);
        for (int i = 0; i < line_log_symbol.size(); i++)
            if (line_log_symbol[i] == symbol && line_log_complete[i])
                return 1;
        return 0;
    endfunction

    function automatic bit fab_complete(input int symbol);
        bit found;
        for (int d = 0; d < 3; d++) begin
            found = 0;
            for (int i = 0; i < fab_log_count[d] && i < LOG_CAPACITY; i++)
                if (fab_log_symbol[d][i] == symbol && fab_log_complete[d][i])
                    found = 1;
            if (!found)
                return 0;
        end
        return 1;
    endfunction

    task automatic wait_symbol_out(input int symbol, input int limit);
        int waited;
        waited = 0;
        while (!(line_complete(symbol) && fab_complete(symbol))) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                report_error($sformatf("symbol %0d not complete on m_line and m_fab after %0d core cycles (m_line beats %0d, m_fab beats %0d)",
                                       symbol, limit, line_beats, fab_beats_received));
                finish_run();
            end
        end
    endtask

    task automatic wait_line_output(input int symbol, input int tone, input int limit);
        int waited;
        waited = 0;
        while (line_appear[symbol][tone] < 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                report_error($sformatf("symbol %0d tone %0d not seen on m_line after %0d core cycles", symbol, tone, limit));
                finish_run();
            end
        end
    endtask

    task automatic wait_inputs_idle();
        int waited;
        waited = 0;
        while (local_queue.size() > 0 || s_line_tvalid || fab_waiting(0) > 0 || fab_waiting(1) > 0 || fab_waiting(2) > 0
               || fab_driving) begin
            @(posedge core_clk);
            waited++;
            if (waited > 20000) begin
                report_error("stimulus not taken after 20000 core cycles");
                finish_run();
            end
        end
    endtask

    task automatic first_symbol_after(input int after_edge, output int line_symbol, output int fab_symbol [3]);
        line_symbol = -1;
        for (int i = 0; i < line_log_symbol.size(); i++)
            if (line_log_start[i] > after_edge) begin
                line_symbol = line_log_symbol[i];
                break;
            end
        for (int d = 0; d < 3; d++) begin
            fab_symbol[d] = -1;
            for (int i = 0; i < fab_log_count[d] && i < LOG_CAPACITY; i++)
                if (fab_log_start[d][i] > after_edge) begin
                    fab_symbol[d] = fab_log_symbol[d][i];
                    break;
                end
        end
    endtask

    task automatic wait_resumed(input int after_edge, input int limit, output int line_symbol);
        int fab_symbol [3];
        int start;
        start = core_edge;
        first_symbol_after(after_edge, line_symbol, fab_symbol);
        while (line_symbol < 0 || !line_complete(line_symbol) || !fab_complete(line_symbol)) begin
            wait_core(100);
            first_symbol_after(after_edge, line_symbol, fab_symbol);
            if (core_edge > start + limit) begin
                report_error($sformatf("no complete symbol on m_line and m_fab %0d core cycles after core cycle %0d", limit, after_edge));
                finish_run();
            end
        end
    endtask

    task automatic expect_first_symbol_after(input int after_edge, input int expected, input string what);
        int line_symbol;
        int fab_symbol [3];
        first_symbol_after(after_edge, line_symbol, fab_symbol);
        if (line_symbol != expected)
            report_error($sformatf("%s: first m_line symbol is %0d, expected %0d", what, line_symbol, expected));
        for (int d = 0; d < 3; d++)
            if (fab_symbol[d] != expected)
                report_error($sformatf("%s: first m_fab symbol to line %0d is %0d, expected %0d", what, d + 1, fab_symbol[d], expected));
    endtask

    // window of core edges in which the store takes a marked item that its port took at a given edge. A peer item
    // waits for the pointer synchronizer and the words ahead of it in the FIFO, which a core reset holds until gate.
    function automatic void marked_window(input int line, input int index, input int gate, output int low, output int high);
        int taken;
        taken = marked_edge[line][index];
        if (line == 0) begin
            low = taken;
            high = taken + 3;
        end else begin
            low = (taken + 1 > gate) ? taken + 1 : gate;
            high = ((taken > gate) ? taken : gate) + PEER_STORE_DELAY;
        end
    endfunction

    function automatic bit marked_in(input int line, input int index, input int first, input int gate, input int align_low,
                                     input int symbol);
        int low;
        int high;
        if (index < first || number_of(marked_symbol[line][index]) != number_of(symbol))
            return 0;
        marked_window(line, index, gate, low, high);
        return high >= align_low;
    endfunction

    // the store leaves ALIGN in the first cycle in which every line has taken a marked item since ALIGN began and all
    // show one symbol number N, and resumes with the symbol after N. The take windows leave a few candidates near a
    // symbol boundary, and the resumed symbol must be one that can come first. A core reset keeps the FIFOs, so the
    // last marked peer item taken before kept_before may still reach the store. A fab reset empties them, and peer
    // items taken at the port up to peer_cut may have been lost.
    task automatic check_alignment(input int align_low, input int align_high, input int kept_before, input int peer_cut,
                                   input int resumed, input string what);
        localparam int NEVER = 1 << 30;
        int gate;
        int first [4];
        int index [4];
        int low [4];
        int high [4];
        int next_low [4];
        int next_high [4];
        int number;
        int possible_low;
        int possible_high;
        int definite_low;
        int definite_high;
        bit sure;
        bit skip;
        int earliest_definite;
        int candidate_symbol [$];
        int candidate_start [$];
        string accepted;
        bit found;
        earliest_definite = NEVER;
        gate = (kept_before >= 0) ? align_high : -NEVER;
        for (int k = 0; k < 4; k++) begin
            first[k] = 0;
            if (k > 0 && kept_before >= 0) begin
                for (int i = 0; i < marked_count[k]; i++)
                    if (marked_edge[k][i] < kept_before)
                        first[k] = i;

                // a FIFO that took FIFO_DEPTH more words of the line had popped the marked one
                if (marked_count[k] > 0 && marked_edge[k][first[k]] < kept_before && marked_symbol[k][first[k]] < SYMBOLS
                    && take_edge[k][marked_symbol[k][first[k]]][2 * FIFO_DEPTH] >= 0
                    && take_edge[k][marked_symbol[k][first[k]]][2 * FIFO_DEPTH] < kept_before)
                    first[k]++;
            end
        end
        for (int i0 = 0; i0 < marked_count[0]; i0++) begin
            if (!marked_in(0, i0, first[0], gate, align_low, marked_symbol[0][i0]))
                continue;
            for (int i1 = 0; i1 < marked_count[1]; i1++) begin
                if (!marked_in(1, i1, first[1], gate, align_low, marked_symbol[0][i0]))
                    continue;
                for (int i2 = 0; i2 < marked_count[2]; i2++) begin
                    if (!marked_in(2, i2, first[2], gate, align_low, marked_symbol[0][i0]))
                        continue;
                    for (int i3 = 0; i3 < marked_count[3]; i3++) begin
                        if (!marked_in(3, i3, first[3], gate, align_low, marked_symbol[0][i0]))
                            continue;
                        index = '{i0, i1, i2, i3};
                        number = int'(number_of(marked_symbol[0][i0]));
                        skip = 0;
                        sure = 1;
                        for (int k = 0; k < 4 && !skip; k++) begin
                            if (int'(number_of(marked_symbol[k][index[k]])) != number) begin
                                skip = 1;
                                break;
                            end
                            marked_window(k, index[k], gate, low[k], high[k]);
                            if (high[k] < align_low) begin
                                skip = 1;
                                break;
                            end
                            if (low[k] < align_high || (k > 0 && (marked_edge[k][index[k]] <= peer_cut
                                                                  || marked_edge[k][index[k]] < kept_before)))
                                sure = 0;
                            if (index[k] + 1 < marked_count[k]) begin
                                marked_window(k, index[k] + 1, gate, next_low[k], next_high[k]);
                            end else begin
                                next_low[k] = NEVER;
                                next_high[k] = NEVER;
                            end
                            if (low[k] >= next_high[0] || next_high[k] <= low[0])
                                skip = 1;
                        end
                        if (skip)
                            continue;
                        possible_low = low[0];
                        possible_high = next_high[0];
                        definite_low = high[0];
                        definite_high = next_low[0];
                        for (int k = 1; k < 4; k++) begin
                            possible_low = (low[k] > possible_low) ? low[k] : possible_low;
                            possible_high = (next_high[k] < possible_high) ? next_high[k] : possible_high;
                            definite_low = (high[k] > definite_low) ? high[k] : definite_low;
                            definite_high = (next_low[k] < definite_high) ? next_low[k] : definite_high;
                        end
                        if (possible_low >= possible_high)
                            continue;
                        candidate_symbol.push_back(marked_symbol[0][i0] + 1);
                        candidate_start.push_back(possible_low);
                        if (sure && definite_low < definite_high && definite_low < earliest_definite)
                            earliest_definite = definite_low;
                    end
                end
            end
        end
        accepted = "";
        found = 0;
        for (int c = 0; c < candidate_symbol.size(); c++)
            if (candidate_start[c] <= earliest_definite) begin
                accepted = {accepted, $sformatf(" %0d", candidate_symbol[c])};
                if (candidate_symbol[c] == resumed)
                    found = 1;
            end
        $display("%s: the alignment rule gives symbol%s, the block resumed with %0d", what, accepted, resumed);
        if (!found)
            report_error($sformatf("%s: the block resumed with symbol %0d, the alignment rule gives%s", what, resumed,
                                   accepted == "" ? " no symbol" : accepted));
    endtask

    // resets

    task automatic start_block();
        core_rst_n = 0;
        axi_rst_n = 0;
        fab_rst_n = 0;
        wait_core(24);
        wait_fab(16);
        judged = 1;
        @(posedge fab_clk);
        #(RESET_DRIVE);
        fab_rst_n = 1;
        @(posedge axi_clk);
        #(RESET_DRIVE);
        axi_rst_n = 1;
        core_rst_n = 1;
        start_rise_edge = core_edge;
        check_announcement();
    endtask

    // the sender waits until the announcement must be over, so the count is exact. It sends from the edge after
    // fab_hold_until, because the check below may wake at that edge before or after the edge counter moves.
    task automatic check_announcement();
        fab_hold_until = fab_edge + ANNOUNCE_EARLIEST + FIFO_DEPTH + 40;
        fab_sender_enable = 1;
        while (fab_edge < fab_hold_until)
            @(posedge fab_clk);
        for (int k = 0; k < 3; k++) begin
            if (sender_credit[k] != FIFO_DEPTH)
                report_error($sformatf("line %0d announced %0d credits after fab reset, expected FIFO_DEPTH %0d", k + 1,
                                       sender_credit[k], FIFO_DEPTH));
            if (announce_first[k] < 16 || announce_first[k] > 19 || announce_first[k] != announce_first[0]
                || announce_run[k] != FIFO_DEPTH || announce_broken[k])
                report_error($sformatf("line %0d announcement starts at fab edge %0d after the rise with %0d consecutive pulses%s",
                                       k + 1, announce_first[k], announce_run[k], announce_broken[k] ? ", broken" : ""));
        end
    endtask

    task automatic core_reset(input int cycles);
        @(posedge core_clk);
        #(RESET_DRIVE);
        core_reset_now(cycles);
    endtask

    // the caller is half a nanosecond past a core_clk edge
    task automatic core_reset_now(input int cycles);
        core_rst_n = 0;
        last_disturb_edge = core_edge;
        core_reset_fall_edge = core_edge;
        wait_core(cycles);
        #(RESET_DRIVE);
        core_rst_n = 1;
        core_reset_rise_edge = core_edge;
    endtask

    task automatic fab_reset(input real duration_ns);
        @(posedge fab_clk);
        #(RESET_DRIVE);
        fab_reset_now(duration_ns);
        check_announcement();
    endtask

    // the caller is half a nanosecond past a fab_clk edge
    task automatic fab_reset_now(input real duration_ns);
        fab_rst_n = 0;
        last_disturb_edge = core_edge;
        fab_reset_fall_edge = core_edge;
        #(duration_ns);
        @(posedge fab_clk);
        #(RESET_DRIVE);
        fab_rst_n = 1;
        fab_reset_rise_edge = core_edge;
    endtask

    // end of run

    task automatic final_checks(input logic [3:0] status_flags, input int framing [4]);
        int waited;
        bit settled;
        wait_core(400);
        if (line_log_symbol.size() > 0 && line_log_symbol[0] >= 0)
            check_alignment(start_rise_edge + CORE_RESET_EDGES - 2, start_rise_edge + CORE_RESET_EDGES + 1, -1, -1, line_log_symbol[0],
                            "start-up");
        if (local_queue.size() > 0 || fab_waiting(0) > 0 || fab_waiting(1) > 0 || fab_waiting(2) > 0)
            report_error($sformatf("stimulus left unsent: local %0d, peers %0d %0d %0d", local_queue.size(), fab_waiting(0),
                                   fab_waiting(1), fab_waiting(2)));
        if (line_open)
            report_error($sformatf("m_line frame of symbol %0d left open at tone %0d", line_frame_symbol, line_tone));
        for (int d = 0; d < 3; d++)
            if (fab_open[d])
                report_error($sformatf("m_fab frame to line %0d left open after %0d beats", d + 1, fab_pair[d] + 1));

        // every credit is back with the sender
        waited = 0;
        settled = 0;
        while (!settled && waited < 2000) begin
            settled = 1;
            for (int k = 0; k < 3; k++)
                if (sender_credit[k] + credits_lost[k] != FIFO_DEPTH)
                    settled = 0;
            @(posedge fab_clk);
            waited++;
        end
        for (int k = 0; k < 3; k++)
            if (sender_credit[k] + credits_lost[k] != FIFO_DEPTH)
                report_error($sformatf("line %0d: sender holds %0d credits at rest (%0d lost to tid 0), expected FIFO_DEPTH %0d",
                                       k + 1, sender_credit[k], credits_lost[k], FIFO_DEPTH));

        expect_read(ADDRESS_STATUS, {24'h0, status_flags, 4'b0010}, 32'hffff_fff3, OKAY);
        for (int k = 0; k < 4; k++)
            expect_read(14'(ADDRESS_FRAMING + 4 * k), 32'(framing[k]), 32'hffff_ffff, OKAY);
    endtask

    // vectors from the reference model

    function automatic bit readable(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    task automatic load_case(input string name);
        string folder;
        int line;
        int previous_line;
        int count [4];
        folder = {cases_directory, "/", name, "/"};
        foreach (config_words[i])
            config_words[i] = 32'hffff_ffff;
        if (!readable({folder, "config.hex"}) || !readable({folder, "coefficients.hex"}) || !readable({folder, "local.hex"})
            || !readable({folder, "fabric.hex"}) || !readable({folder, "expected_local.hex"}) || !readable({folder, "expected_fabric.hex"})) begin
            report_error({"vectors missing in ", folder});
            finish_run();
        end
        $readmemh({folder, "config.hex"}, config_words);
        $readmemh({folder, "coefficients.hex"}, coefficient_vectors);
        $readmemh({folder, "local.hex"}, local_vectors);
        $readmemh({folder, "fabric.hex"}, fabric_vectors);
        $readmemh({folder, "expected_local.hex"}, expected_local);
        $readmemh({folder, "expected_fabric.hex"}, expected_fabric);
        if (config_words[6] === 32'hffff_ffff || config_words[3] > MAX_BEATS || config_words[4] > MAX_BEATS
            || config_words[5] > MAX_BEATS || config_words[6] > MAX_BEATS || config_words[1] > SYMBOLS) begin
            report_error({"config.hex unreadable or too large in ", folder});
            finish_run();
        end
        symbol_base = int'(config_words[2] & 3);
        local_vector_count = config_words[3];
        fabric_vector_count = config_words[4];
        expected_local_count = config_words[5];
        expected_fabric_count = config_words[6];
        for (int m = 0; m < 6; m++)
            for (int t = 0; t < TONES; t++)
                coef_word[m][t] = coefficient_vectors[TONES * m + t];

        // samples by position, for the model check of clean cases
        for (int k = 0; k < 4; k++)
            count[k] = 0;
        for (int i = 0; i < local_vector_count; i++)
            if (i / TONES < SYMBOLS)
                sample_table[0][i / TONES][i % TONES] = local_vectors[i][31:0];
        previous_line = 3;
        for (int i = 0; i < fabric_vector_count; i++) begin
            line = fabric_vectors[i][69:68];
            if (line == 0)
                line = previous_line % 3 + 1;
            if (count[line] / PAIRS < SYMBOLS) begin
                sample_table[line][count[line] / PAIRS][2 * (count[line] % PAIRS)] = fabric_vectors[i][31:0];
                sample_table[line][count[line] / PAIRS][2 * (count[line] % PAIRS) + 1] = fabric_vectors[i][63:32];
            end
            count[line]++;
            previous_line = line;
        end
    endtask

    // a beat with tid 0 takes the place, and the credit, of the line whose turn it is
    task automatic queue_case_stimulus();
        int line;
        int previous_line;
        int count [4];
        for (int k = 0; k < 4; k++)
            count[k] = 0;
        for (int i = 0; i < local_vector_count; i++) begin
            local_queue.push_back(local_vectors[i]);
            local_tag.push_back(i);
        end
        previous_line = 3;
        for (int i = 0; i < fabric_vector_count; i++) begin
            line = fabric_vectors[i][69:68];
            if (line == 0)
                line = previous_line % 3 + 1;
            fab_push(line - 1, fabric_vectors[i], count[line]);
            count[line]++;
            previous_line = line;
        end
    endtask

    // framing errors counted by the line write rules, from the items as sent
    function automatic int framing_count(input int line);
        int count;
        int state;
        int expected_number;
        int tone;
        int items;
        int d;
        bit first;
        bit last;
        int number;
        bit again;
        logic [71:0] beat;
        count = 0;
        state = 0;
        expected_number = (symbol_base + 1) & 3;
        tone = 0;
        items = (line == 0) ? local_vector_count : 2 * fabric_vector_count;
        for (int i = 0; i < items; i++) begin
            if (line == 0) begin
                first = local_vectors[i][32];
                last = local_vectors[i][35];
                number = local_vectors[i][34:33];
            end else begin
                beat = fabric_vectors[i / 2];
                if (beat[69:68] != 2'(line))
                    continue;
                first = (i % 2 == 0) ? beat[64] : 1'b0;
                last = (i % 2 == 1) ? beat[67] : 1'b0;
                number = beat[66:65];
            end
            again = 1;
            while (again) begin
                again = 0;
                if (state == 0 || tone == 0) begin
                    if (!first) begin
                        if (state == 1) begin
                            count++;
                            expected_number = (expected_number + 1) & 3;
                            state = 0;
                        end
                    end else begin
                        d = (number - expected_number) & 3;
                        if (d == 0) begin
                            state = 1;
                            tone = 1;
                        end else if (d == 3) begin
                            state = 0;
                        end else begin
                            count++;
                            expected_number = (expected_number + d) & 3;
                            tone = 0;
                            state = 1;
                            again = 1;
                        end
                    end
                end else begin
                    if (first || number != expected_number || last != (tone == TONES - 1)) begin
                        count++;
                        expected_number = (expected_number + 1) & 3;
                        tone = 0;
                        if (first)
                            again = 1;
                        else
                            state = 0;
                    end else begin
                        tone++;
                        if (tone == TONES) begin
                            tone = 0;
                            expected_number = (expected_number + 1) & 3;
                        end
                    end
                end
            end
        end
        return count;
    endfunction

    task automatic run_case(input string name, input bit check_model, output int framing [4]);
        int waited;
        load_case(name);
        start_block();
        program_shift(config_words[0]);
        load_coefficients();
        vector_mode = 1;
        model_mode = check_model;
        queue_case_stimulus();
        waited = 0;
        while (line_vector_index < expected_local_count || fab_vector_index < expected_fabric_count) begin
            @(posedge core_clk);
            waited++;
            if (waited > 4000 * TONES) begin
                report_error($sformatf("%0d of %0d m_line beats and %0d of %0d m_fab beats after %0d core cycles", line_vector_index,
                                       expected_local_count, fab_vector_index, expected_fabric_count, waited));
                finish_run();
            end
        end
        for (int k = 0; k < 4; k++)
            framing[k] = framing_count(k);
    endtask

    // runs

    task automatic run_workload();
        int framing [4];
        int interval;
        int worst;
        run_case("workload", 1, framing);
        worst = 0;
        for (int i = 2; i < line_tone0_edges.size(); i++) begin
            interval = line_tone0_edges[i] - line_tone0_edges[i - 1];
            if (interval > worst)
                worst = interval;
        end
        if (line_tone0_edges.size() < 3)
            report_error("workload gave fewer than three symbols, so no steady state");
        $display("FIGURE cycles_per_symbol %0d", worst);
        if (worst > GOAL_CYCLES_PER_SYMBOL)
            report_error($sformatf("%0d core cycles per symbol, the specification allows %0d", worst, GOAL_CYCLES_PER_SYMBOL));
        final_checks(4'b0000, framing);
    endtask

    task automatic run_saturation();
        int framing [4];
        run_case("saturation", 1, framing);
        final_checks(4'b0000, framing);
    endtask

    task automatic run_framing(input string name, input logic [3:0] status_flags);
        int framing [4];
        int counted;
        logic [1:0] response;
        logic [1:0] read_response;
        logic [31:0] data;
        run_case(name, 0, framing);
        $display("framing errors expected per line: %0d %0d %0d %0d", framing[0], framing[1], framing[2], framing[3]);
        final_checks(status_flags, framing);

        // only CLEAR_COUNTS with its strobe clears the counts
        // A read of CONTROL follows a write of 1 elsewhere, so that a clear decoded from a later access to the
        // CONTROL address shows as lost counts.
        expect_write(ADDRESS_ID, 32'h1, OKAY);
        expect_read(ADDRESS_CONTROL, 32'h0, 32'hffff_ffff, OKAY);
        for (int k = 0; k < 4; k++)
            expect_read(14'(ADDRESS_FRAMING + 4 * k), 32'(framing[k]), 32'hffff_ffff, OKAY);
        expect_write(ADDRESS_ID, 32'hffff_ffff, OKAY);
        expect_write(ADDRESS_STATUS, 32'hffff_ffff, OKAY);
        for (int k = 0; k < 4; k++)
            expect_write(14'(ADDRESS_FRAMING + 4 * k), 32'hffff_ffff, OKAY);
        expect_write(14'h0020, 32'hffff_ffff, SLVERR);
        expect_write(ADDRESS_CONTROL, 32'hffff_fffe, OKAY);
        axi_write(ADDRESS_CONTROL, 32'h1, 4'b1110, response);
        if (response !== OKAY)
            report_error($sformatf("AXI write of CONTROL without byte 0: response %b, expected %b", response, OKAY));
        for (int k = 0; k < 4; k++)
            expect_read(14'(ADDRESS_FRAMING + 4 * k), 32'(framing[k]), 32'hffff_ffff, OKAY);

        // a count read presented with the clear follows its response and reads 0
        counted = 0;
        for (int k = 1; k < 4; k++)
            if (framing[k] > framing[counted])
                counted = k;
        axi_access(1, ADDRESS_CONTROL, 32'h1, 4'hf, 1, 14'(ADDRESS_FRAMING + 4 * counted), 0, response, data, read_response);
        if (response !== OKAY || read_response !== OKAY || data !== 32'h0)
            report_error($sformatf("FRAMING_ERRORS_%0d read with the clear: %h (responses %b %b), expected 0", counted, data,
                                   response, read_response));
        for (int k = 0; k < 4; k++)
            expect_read(14'(ADDRESS_FRAMING + 4 * k), 32'h0, 32'hffff_ffff, OKAY);
        lost_symbols(name == "framing_local" ? 0 : 3, status_flags);
    endtask

    // the line skips one symbol and later two, so the d rule fills one and then two symbols with zeros
    task automatic lost_symbols(input int line, input logic [3:0] status_flags);
        int first;
        int framing [4];
        first = int'(config_words[1]);
        vector_mode = 0;
        model_mode = 1;
        for (int k = 0; k < 4; k++)
            for (int a = first; a < first + 7; a++)
                for (int t = 0; t < TONES; t++)
                    sample_table[k][a][t] = generated_sample(k, a, t, data_seed);
        foreach (framing[k])
            framing[k] = 0;
        framing[line] = 2;
        for (int a = first; a < first + 7; a++) begin
            if (a == first + 1 || a == first + 3 || a == first + 4)
                for (int t = 0; t < TONES; t++)
                    sample_table[line][a][t] = 0;
            for (int k = 0; k < 4; k++)
                if (k != line || (a != first + 1 && a != first + 3 && a != first + 4))
                    push_symbol(k, a);
        end
        wait_symbol_out(first + 6, 12 * GOAL_CYCLES_PER_SYMBOL);
        for (int a = first + 1; a < first + 5; a++)
            if (!line_complete(a) || !fab_complete(a))
                report_error($sformatf("symbol %0d missing after lost symbols", a));
        final_checks(status_flags, framing);

        // later accesses after a clear leave the new counts
        expect_write(ADDRESS_SHIFT, shift_now, OKAY);
        expect_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, OKAY);
        expect_write(ADDRESS_CONTROL, 32'h0, OKAY);
        for (int k = 0; k < 4; k++)
            expect_read(14'(ADDRESS_FRAMING + 4 * k), 32'(framing[k]), 32'hffff_ffff, OKAY);
    endtask

    task automatic prepare_generated();
        fill_generated_data();
        start_block();
        program_shift(generated_shift());
        load_coefficients();
        model_mode = 1;
    endtask

    task automatic run_latency();
        localparam int MEASURED = 64;
        int last_line;
        int latency;
        int newest;
        int worst;
        int worst_local;
        int worst_first;
        int worst_second;
        int phases_met;
        prepare_generated();
        for (int k = 0; k < 4; k++)
            push_symbol(k, 0);
        wait_inputs_idle();
        wait_core(100);

        // one pair of tones at a time, with the last sample on each line in turn
        for (int n = 0; n < MEASURED; n++) begin
            last_line = n % 4;
            if (last_line != 0) begin
                push_local(1, 2 * n);
                push_local(1, 2 * n + 1);
            end
            for (int p = 1; p < 4; p++)
                if (p != last_line)
                    push_peer(p, 1, n);
            wait_inputs_idle();
            wait_core(16);
            if (last_line == 0) begin
                push_local(1, 2 * n);
                wait_line_output(1, 2 * n, 200);
                wait_core(8);
                push_local(1, 2 * n + 1);
                wait_line_output(1, 2 * n + 1, 200);
            end else begin
                fab_phase_jump = (n * 2.371) - 16.0 * $floor(n * 2.371 / 16.0);
                wait_fab(3);
                push_peer(last_line, 1, n);
                wait_line_output(1, 2 * n + 1, 200);
            end
            wait_core(8);
        end

        worst = 0;
        worst_local = 0;
        worst_first = 0;
        worst_second = 0;
        for (int t = 0; t < 2 * MEASURED; t++) begin
            newest = take_edge[0][1][t];
            for (int k = 1; k < 4; k++)
                if (take_edge[k][1][t] > newest)
                    newest = take_edge[k][1][t];
            latency = line_appear[1][t] - newest;
            if ((t / 2) % 4 == 0) begin
                if (latency > worst_local)
                    worst_local = latency;
            end else if (t % 2 == 0) begin
                if (latency > worst_first)
                    worst_first = latency;
            end else begin
                if (latency > worst_second)
                    worst_second = latency;
            end
            if (latency > worst)
                worst = latency;
        end
        phases_met = 0;
        for (int b = 0; b < 8; b++)
            if (phase_bins[b] > 0)
                phases_met++;
        $display("latency: local beat last %0d, peer beat last %0d (first tone) and %0d (second tone), %0d of 8 fab_clk phases",
                 worst_local, worst_first, worst_second, phases_met);
        $display("FIGURE latency_cycles %0d", worst);
        if (worst > GOAL_LATENCY)
            report_error($sformatf("latency %0d core cycles, the specification allows %0d", worst, GOAL_LATENCY));
        if (phases_met < 6)
            report_error($sformatf("fabric beats met only %0d of 8 fab_clk phases", phases_met));

        // the rest of the symbol
        for (int t = 2 * MEASURED; t < TONES; t++)
            push_local(1, t);
        for (int p = 1; p < 4; p++)
            for (int n = MEASURED; n < PAIRS; n++)
                push_peer(p, 1, n);
        wait_symbol_out(1, 20000);
        final_checks(4'b0000, '{0, 0, 0, 0});
    endtask

    task automatic run_reset_core();
        localparam int LAST = 11;
        int lead;
        int waited;
        int line_symbol;
        int fab_symbol [3];
        logic [1:0] write_response;
        int period [4];
        int offset [4];
        logic [31:0] data;
        logic [1:0] response;
        prepare_generated();
        coefficient_reset_sweep();

        period = '{SYMBOL_PERIOD, SYMBOL_PERIOD, SYMBOL_PERIOD, SYMBOL_PERIOD};
        offset = '{600, 750, 0, 900};
        start_feeders(LAST, period, offset);
        wait_symbol_out(3, 6 * SYMBOL_PERIOD);

        // the output stalls, so the release stops and line 2, which leads in real time, waits at its write-ahead limit
        // while the local line builds a backlog
        ready_low_until = core_edge + 100 * SYMBOL_PERIOD;
        while (local_queue.size() < 300)
            @(posedge core_clk);
        wait_core(100);
        lead = 2 * fab_beats_sent[1] - (line_frame_symbol * TONES + line_tone + 1);
        $display("line 2 is %0d tones ahead of the output and holds %0d credits when the core reset starts", lead, sender_credit[1]);
        if (lead < 448 || sender_credit[1] != 0)
            report_error("line 2 is not held at its write-ahead limit");
        fork
            begin
                core_reset(80);
                ready_low_until = 0;
                if (!s_line_tvalid)
                    report_error("no local beat waits in the first cycle after the core reset");
            end
            begin
                while (core_reset_edges < CORE_RESET_EDGES)
                    @(posedge core_clk);
                axi_read(ADDRESS_STATUS, data, response);
                if (response !== OKAY || data[1:0] !== 2'b01)
                    report_error($sformatf("STATUS %h (response %b) while the core domain is in reset", data, response));

                // a coefficient write and read presented during the reset wait for its end
                coef_old[1][200] = coef_word[1][200];
                coef_word[1][200] = ~coef_old[1][200];
                coef_change_edge[1][200] = core_edge;
                coef_settle_edge[1][200] = -1;
                axi_access(1, coefficient_address(1, 200), coef_word[1][200], 4'hf, 1, coefficient_address(2, 100), 0,
                           write_response, data, response);
                coef_settle_edge[1][200] = axi_last_b_edge;
                if (write_response !== OKAY || response !== OKAY || data !== coef_word[2][100])
                    report_error($sformatf("coefficient access across the core reset: responses %b %b, read %h, expected %h",
                                           write_response, response, data, coef_word[2][100]));
                if (axi_last_aw_edge <= core_reset_rise_edge + CORE_RESET_EDGES
                    || axi_last_ar_edge <= core_reset_rise_edge + CORE_RESET_EDGES)
                    report_error("coefficient access was taken before the core domain left reset");
                expect_read(coefficient_address(1, 200), coef_word[1][200], 32'hffff_ffff, OKAY);
            end
        join
        $display("core reset from core cycle %0d to %0d", core_reset_fall_edge, core_reset_rise_edge);
        wait_resumed(core_reset_rise_edge, 8 * SYMBOL_PERIOD, line_symbol);
        $display("after the core reset the block resumed with symbol %0d", line_symbol);
        expect_first_symbol_after(core_reset_rise_edge, line_symbol, "core reset");
        check_alignment(core_reset_rise_edge + CORE_RESET_EDGES - 2, core_reset_rise_edge + CORE_RESET_EDGES + 1,
                        core_reset_fall_edge, -1, line_symbol, "core reset");

        // A short core reset while the release runs at full rate with results in flight. After an output stall the
        // lines are ahead, and once the buffer has drained the m_line beats appear every third cycle. The port falls
        // three cycles after such a beat, so the reset meets the release at the same phase in every run.
        while (!line_open || line_tone < 300)
            @(posedge core_clk);
        ready_low_until = core_edge + 150;
        waited = 0;
        do begin
            @(posedge core_clk);
            #(RESET_DRIVE);
            waited++;
        end while (waited < 2000 && !(core_edge > ready_low_until && line_appear_edge == core_edge - 3 && line_appear_spacing == 3));
        if (waited >= 2000)
            report_error("m_line beats did not appear every third cycle after the output stall");
        core_reset_now(6);
        $display("core reset from core cycle %0d, with m_line beats at %0d and %0d before it", core_reset_fall_edge,
                 core_reset_fall_edge - 6, core_reset_fall_edge - 3);
        wait_resumed(core_reset_rise_edge, 4 * SYMBOL_PERIOD, line_symbol);
        $display("after the core reset in mid-frame the block resumed with symbol %0d", line_symbol);
        expect_first_symbol_after(core_reset_rise_edge, line_symbol, "core reset in mid-frame");
        check_alignment(core_reset_rise_edge + CORE_RESET_EDGES - 2, core_reset_rise_edge + CORE_RESET_EDGES + 1,
                        core_reset_fall_edge, -1, line_symbol, "core reset in mid-frame");
        wait_symbol_out(LAST, 4 * SYMBOL_PERIOD);
        final_checks(4'b0000, '{0, 0, 0, 0});
    endtask

    // The core domain is in reset from the edge CORE_RESET_EDGES after the port falls up to the edge as many after it
    // rises, so a coefficient handshake at an edge from fall + CORE_RESET_EDGES + 1 to rise + CORE_RESET_EDGES was taken
    // in reset. The port falls at every core cycle from a few before the access is presented to after its response, so
    // the handshake meets the start of the reset at both phases of axi_clk.
    task automatic coefficient_reset_sweep();
        localparam int EARLIEST = 1 - CORE_RESET_EDGES;
        int store;
        int tone;
        int presented;
        int delay;
        int fall;
        int rise;
        int taken;
        int answered;
        int span;
        int last_delay;
        int reset_cycles;
        int after_handshake;
        int in_progress [2];
        bit reached [2][64];
        bit axi_phase_met [2];
        logic [31:0] data;
        logic [31:0] word;
        logic [31:0] read_data;
        logic [3:0] strobe;
        logic [1:0] write_response;
        logic [1:0] response;
        bit do_write;
        string kind;
        axi_phase_met = '{0, 0};

        for (int phase = 0; phase < 2; phase++) begin
            do_write = (phase == 0);
            kind = "write";
            if (!do_write)
                kind = "read";
            in_progress[phase] = 0;
            foreach (reached[phase][j])
                reached[phase][j] = 0;

            // span of an access without a reset
            store = 2 + phase;
            tone = 400 + phase;
            axi_drive_point();
            presented = core_edge;
            axi_access(do_write, coefficient_address(store, tone), coef_word[store][tone], 4'hf, !do_write,
                       coefficient_address(store, tone), 1, write_response, read_data, response);
            taken = do_write ? axi_last_aw_edge : axi_last_ar_edge;
            answered = do_write ? axi_last_b_edge : axi_last_r_edge;
            span = answered - taken;
            $display("coefficient %s: handshake %0d and response %0d core cycles after it is presented", kind, taken - presented,
                     answered - presented);

            // a reset from every cycle around the access
            last_delay = answered - presented + 2;
            for (int step = 0; EARLIEST + step <= last_delay; step++) begin
                delay = EARLIEST + step;
                store = step % 6;
                tone = 3 + 11 * step + 200 * phase;
                strobe = (step % 4 == 0) ? 4'b0110 : 4'hf;
                data = next_random();
                word = coef_word[store][tone];
                for (int b = 0; b < 4; b++)
                    if (strobe[b])
                        word[8 * b +: 8] = data[8 * b +: 8];
                reset_cycles = 4 + step % 3;
                axi_drive_point();
                presented = core_edge + 4;
                fork
                    begin
                        axi_drive_point();
                        axi_drive_point();
                        axi_access(do_write, coefficient_address(store, tone), data, strobe, !do_write,
                                   coefficient_address(store, tone), 1, write_response, read_data, response);
                    end
                    begin
                        do begin
                            @(posedge core_clk);
                            #(RESET_DRIVE);
                        end while (core_edge < presented + delay);
                        core_rst_n = 0;
                        last_disturb_edge = core_edge;
                        core_reset_fall_edge = core_edge;
                        wait_core(reset_cycles);
                        #(RESET_DRIVE);
                        core_rst_n = 1;
                        core_reset_rise_edge = core_edge;
                    end
                join
                fall = core_reset_fall_edge;
                rise = core_reset_rise_edge;
                taken = do_write ? axi_last_aw_edge : axi_last_ar_edge;
                answered = do_write ? axi_last_b_edge : axi_last_r_edge;

                // the first axi_clk edge that sees the access lies one or two core cycles before the domain enters reset
                if (presented + 2 >= fall + CORE_RESET_EDGES - 2 && presented + 2 <= fall + CORE_RESET_EDGES - 1)
                    axi_phase_met[(presented - fall) % 2] = 1;

                // outcome of the access in progress
                if (do_write) begin
                    if (write_response !== OKAY)
                        report_error($sformatf("coefficient write with a core reset %0d cycles after it: response %b", delay,
                                               write_response));
                    coef_word[store][tone] = word;
                end else if (response !== OKAY || read_data !== coef_word[store][tone]) begin
                    report_error($sformatf("coefficient read with a core reset %0d cycles after it: %h (response %b), expected %h",
                                           delay, read_data, response, coef_word[store][tone]));
                end
                if (taken > fall + CORE_RESET_EDGES && taken <= rise + CORE_RESET_EDGES)
                    report_error($sformatf("coefficient %s taken at core edge %0d, while the core domain is in reset (port low from %0d to %0d)",
                                           kind, taken, fall, rise));

                // done rises 6 cycles (12 for a read) after the handshake at the earliest, so a reset that takes
                // effect by then clears the request, and the access is sent again after the reset
                if (taken <= fall + CORE_RESET_EDGES && answered > fall + CORE_RESET_EDGES) begin
                    after_handshake = fall + CORE_RESET_EDGES - taken;
                    in_progress[phase]++;
                    if (after_handshake < 64)
                        reached[phase][after_handshake] = 1;
                    if (after_handshake <= (do_write ? 6 : 12) && answered <= rise + CORE_RESET_EDGES)
                        report_error($sformatf("coefficient %s taken at core edge %0d answered at %0d, before the core reset from %0d to %0d ended",
                                               kind, taken, answered, fall, rise));
                end
                $display("%s, reset port low from core edge %0d to %0d: handshake at %0d, response at %0d", kind, fall, rise, taken,
                         answered);
                expect_read(coefficient_address(store, tone), coef_word[store][tone], 32'hffff_ffff, OKAY);
            end
            for (int j = 0; j < span; j++)
                if (!reached[phase][j])
                    report_error($sformatf("no core reset took effect %0d cycles after the handshake of a coefficient %s", j, kind));
            $display("%0d coefficient %ss were in progress when the core reset took effect", in_progress[phase], kind);
        end
        if (!axi_phase_met[0] || !axi_phase_met[1])
            report_error("no coefficient access met the start of a core reset at both phases of axi_clk");

        // register accesses proceed during a core reset, and a coefficient access waits for its end
        fork
            core_reset(60);
            begin
                while (core_reset_edges < CORE_RESET_EDGES)
                    @(posedge core_clk);
                axi_read(ADDRESS_STATUS, data, response);
                if (response !== OKAY || data[1:0] !== 2'b01)
                    report_error($sformatf("STATUS %h (response %b) while the core domain is in reset", data, response));
                expect_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, OKAY);
                program_shift(generated_shift());
                expect_read(ADDRESS_SHIFT, shift_now, 32'hffff_ffff, OKAY);
                expect_read(ADDRESS_FRAMING, 32'h0, 32'hffff_ffff, OKAY);
                expect_read(14'h0020, 32'h0, 32'hffff_ffff, SLVERR);
                if (core_rst_n)
                    report_error("register accesses did not finish within the core reset");
                word = ~coef_word[0][77];
                axi_access(1, coefficient_address(0, 77), word, 4'hf, 1, coefficient_address(0, 77), 0, write_response, read_data,
                           response);
                coef_word[0][77] = word;
                if (write_response !== OKAY || response !== OKAY || read_data !== word)
                    report_error($sformatf("coefficient access presented in the core reset: read %h (responses %b %b), expected %h",
                                           read_data, write_response, response, word));
                if (axi_last_aw_edge <= core_reset_rise_edge + CORE_RESET_EDGES || axi_last_ar_edge <= axi_last_b_edge)
                    report_error($sformatf("coefficient write and read presented in the core reset taken at core edges %0d and %0d, the port rose after %0d",
                                           axi_last_aw_edge, axi_last_ar_edge, core_reset_rise_edge));
            end
        join

        // accesses in the first axi cycle after the port rises, and in the first after the domain has left reset
        for (int i = 0; i < 4; i++) begin
            store = 5 - i;
            tone = 500 - 3 * i;
            word = next_random();
            core_reset(4 + i % 2);
            do
                axi_drive_point();
            while (i >= 2 && core_edge < core_reset_rise_edge + CORE_RESET_EDGES);
            presented = core_edge;
            axi_access(1, coefficient_address(store, tone), word, 4'hf, 1, coefficient_address(store, tone), 1, write_response,
                       read_data, response);
            coef_word[store][tone] = word;
            $display("coefficient write presented %0d cycles after the port rose, taken %0d cycles after it", presented - core_reset_rise_edge,
                     axi_last_aw_edge - core_reset_rise_edge);
            if (axi_last_aw_edge <= core_reset_rise_edge + CORE_RESET_EDGES)
                report_error($sformatf("coefficient write taken at core edge %0d, before the core domain left reset", axi_last_aw_edge));
            if (write_response !== OKAY || response !== OKAY || read_data !== word)
                report_error($sformatf("coefficient access after the core reset: read %h (responses %b %b), expected %h", read_data,
                                       write_response, response, word));
            expect_read(coefficient_address(store, tone), word, 32'hffff_ffff, OKAY);
        end
    endtask

    task automatic run_reset_axi();
        localparam int LAST = 6;
        localparam int STORE = 3;
        localparam int TONE = 250;
        int period [4];
        int offset [4];
        logic [1:0] write_response;
        logic [31:0] data;
        logic [1:0] response;
        logic [31:0] old_word;
        logic [31:0] new_word;
        prepare_generated();
        period = '{0, 0, 0, 0};
        offset = '{0, 0, 0, 0};
        start_feeders(LAST, period, offset);
        wait_symbol_out(2, 20000);
        wait_core(300);

        // the reset meets a coefficient write in progress, which may or may not take effect
        old_word = coef_word[STORE][TONE];
        new_word = ~old_word;
        fork
            write_coefficient(STORE, TONE, new_word, 4'hf, 1);
            begin
                axi_drive_point();
                axi_drive_point();
                axi_rst_n = 0;
                shift_old = shift_now;
                shift_now = SHIFT_DEFAULT;
                shift_change_edge = core_edge;
                shift_settle_edge = core_edge + 2 * RESET_SETTLE;
            end
        join
        repeat (12) @(posedge axi_clk);
        #(RESET_DRIVE);
        axi_rst_n = 1;

        // a read presented in the first cycle after the reset
        axi_access(0, 14'h0, 32'h0, 4'h0, 1, ADDRESS_SHIFT, 1, write_response, data, response);
        if (response !== OKAY || data !== SHIFT_DEFAULT)
            report_error($sformatf("SHIFT read first after axi reset: %h (response %b), expected %h", data, response, SHIFT_DEFAULT));
        expect_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, OKAY);
        expect_read(ADDRESS_STATUS, 32'h0000_0002, 32'hffff_fff3, OKAY);
        axi_read(coefficient_address(STORE, TONE), data, response);
        if (response !== OKAY || (data !== old_word && data !== new_word))
            report_error($sformatf("coefficient written across the axi reset reads %h, expected %h or %h", data, old_word, new_word));
        $display("coefficient write across the axi reset %s", data === new_word ? "took effect" : "was lost");
        coef_word[STORE][TONE] = data;
        coef_old[STORE][TONE] = (data === new_word) ? old_word : new_word;
        coef_settle_edge[STORE][TONE] = core_edge;
        for (int i = 0; i < 12; i++)
            expect_read(coefficient_address(i % 6, 37 * i), coef_word[i % 6][37 * i], 32'hffff_ffff, OKAY);

        // a read response that waits for rready when the port falls stays valid up to the edge at which the domain
        // enters reset, and not after it
        hold_read_response();
        @(posedge axi_clk);
        #(RESET_DRIVE);
        axi_rst_n = 0;
        repeat (6) @(posedge axi_clk);
        #(RESET_DRIVE);
        axi_rst_n = 1;
        s_axil_rready = 1;
        expect_read(ADDRESS_SHIFT, SHIFT_DEFAULT, 32'hffff_ffff, OKAY);

        wait_symbol_out(LAST, 20000);
        final_checks(4'b0000, '{0, 0, 0, 0});
        test_mode_resets();
    endtask

    // a read of ID whose response waits, with rready low, at the return
    task automatic hold_read_response();
        int waited;
        axi_drive_point();
        s_axil_araddr = ADDRESS_ID;
        s_axil_arvalid = 1;
        s_axil_rready = 0;
        waited = 0;
        do begin
            axi_sample_point();
            if (s_axil_arvalid && s_axil_arready) begin
                axi_drive_point();
                s_axil_arvalid = 0;
                axi_sample_point();
            end
            waited++;
        end while (!s_axil_rvalid && waited < 100);
        if (!s_axil_rvalid)
            report_error("no read response to hold");
    endtask

    // in test mode the resets bypass their synchronizers and act with the clocks stopped
    task automatic test_mode_resets();
        wait_core(20);
        if (!s_line_tready)
            report_error("s_line_tready low on an idle local line");
        hold_read_response();
        judged = 0;
        test_mode = 1;
        wait_core(4);
        if (!s_axil_rvalid || !s_line_tready)
            report_error("outputs changed when test_mode rose");
        axi_rst_n = 0;
        core_rst_n = 0;
        #(1.0);
        if (s_axil_rvalid)
            report_error("s_axil_rvalid stays high after axi_rst_n falls in test mode");
        if (s_line_tready)
            report_error("s_line_tready stays high after core_rst_n falls in test mode");
        test_mode = 0;
        s_axil_rready = 1;
    endtask

    task automatic run_reset_fab();
        localparam int PERIOD = SYMBOL_PERIOD;
        localparam int LAST = 11;
        int period [4];
        int offset [4];
        int start;
        int rise;
        int symbol;
        int line_symbol;
        int fab_symbol [3];
        int cut;
        int cut_pulses;
        prepare_generated();
        period = '{PERIOD, PERIOD, PERIOD, PERIOD};
        offset = '{100, 180, 260, 340};
        start = core_edge;
        start_feeders(LAST, period, offset);
        wait_symbol_out(2, 8 * PERIOD);
        wait_core(500);

        // A short reset in mid-frame, and a second one that falls while the block announces its credits after the
        // first. The announcement goes on up to the edge at which the fab domain enters reset. The sender keeps its
        // beats until the second announcement is over.
        fab_hold_until = 1 << 30;
        @(posedge fab_clk);
        #(RESET_DRIVE);
        fab_reset_now(16.0 * 40);
        do
            @(posedge fab_clk);
        while (announce_run[0] < 4 && fab_since_rise < 40);
        if (announce_run[0] < 4)
            report_error("no credit announcement after the short fab reset");
        #(RESET_DRIVE);
        cut = fab_edge;
        cut_pulses = announce_run[0];

        // probes at the second rise, while the receiver holds back its own credits
        probe_ignored = 1;
        credit_probe = 1;
        receiver_hold = 1;
        fork
            fab_reset_now(16.0 * 40);
            begin
                wait_fab(FAB_RESET_EDGES + 2);
                for (int k = 0; k < 3; k++)
                    if (credit_pulse_edge[k] != cut + FAB_RESET_EDGES - 1)
                        report_error($sformatf("line %0d: the announcement ended at fab edge %0d, the port fell after edge %0d",
                                               k + 1, credit_pulse_edge[k], cut));
            end
        join
        $display("fab reset after fab edge %0d, %0d pulses into the announcement, last pulse at edge %0d", cut, cut_pulses,
                 credit_pulse_edge[0]);
        check_announcement();
        rise = core_edge;
        expect_read(ADDRESS_STATUS, 32'h0, 32'h0000_00f0, OKAY);
        check_first_credit();
        wait_resumed(rise, 5 * PERIOD, line_symbol);
        $display("after the short fab reset the block resumed with symbol %0d", line_symbol);
        check_alignment(fab_reset_fall_edge + 1, fab_reset_fall_edge + 4, -1, fab_reset_rise_edge, line_symbol, "short fab reset");

        // reset longer than a symbol, from tone 200 of the local input, and a beat of tid 0 in the first cycle after it
        symbol = max_symbol_sent[0] + 1;
        while (take_edge[0][symbol][200] < 0)
            @(posedge core_clk);
        probe_taken = 1;
        fab_reset(25000.0);
        rise = core_edge;
        expect_read(ADDRESS_STATUS, 32'h0000_0080, 32'h0000_00f0, OKAY);
        wait_symbol_out(LAST, 10 * PERIOD);
        first_symbol_after(rise, line_symbol, fab_symbol);
        $display("after the long fab reset from symbol %0d the block resumed with symbol %0d", symbol, line_symbol);
        if (line_symbol < 0 || line_symbol > LAST)
            report_error("the block did not resume after the long fab reset");
        expect_first_symbol_after(rise, line_symbol, "long fab reset");
        check_alignment(fab_reset_fall_edge + 1, fab_reset_fall_edge + 4, -1, fab_reset_rise_edge, line_symbol, "long fab reset");
        final_checks(4'b1000, '{0, 0, 0, 0});
    endtask

    // the receiver granted one credit to each destination in the first cycle after the fab domain left reset and holds
    // back the rest, so the block sends exactly one beat to each
    task automatic check_first_credit();
        int waited;
        waited = 0;
        while ((receiver_received[0] == 0 || receiver_received[1] == 0 || receiver_received[2] == 0) && waited < 5 * SYMBOL_PERIOD) begin
            @(posedge core_clk);
            waited++;
        end
        wait_fab(100);
        $display("m_fab beats on the credits of the first cycle after the fab reset: %0d %0d %0d", receiver_received[0],
                 receiver_received[1], receiver_received[2]);
        for (int d = 0; d < 3; d++)
            if (receiver_granted[d] != 1 || receiver_received[d] != 1)
                report_error($sformatf("line %0d: %0d m_fab beats on %0d credits granted after the fab reset", d + 1,
                                       receiver_received[d], receiver_granted[d]));
        receiver_hold = 0;
    endtask

    task automatic run_line_ahead();
        localparam int LAST = 7;
        int period [4];
        int offset [4];
        prepare_generated();
        overflow_armed[1] = 1;
        period = '{0, SYMBOL_PERIOD, 0, SYMBOL_PERIOD};
        offset = '{0, 0, 0, 200};
        start_feeders(LAST, period, offset);
        wait_symbol_out(LAST, (LAST + 3) * SYMBOL_PERIOD);
        $display("local line lead %0d tones, line 2 lead %0d tones", local_lead_max, peer_lead_max);
        if (local_lead_max < 448 || peer_lead_max < 448)
            report_error("the lines did not run a symbol ahead");
        if (!overflow_sent[1])
            report_error("line 2 never reached a full FIFO");
        final_checks(4'b0010, '{0, 0, 0, 0});
    endtask

    task automatic run_backpressure();
        localparam int LAST = 9;
        int period [4];
        int offset [4];
        int count;
        int interval;
        prepare_generated();
        period = '{0, 0, 0, 0};
        offset = '{0, 0, 0, 0};
        start_feeders(LAST, period, offset);
        wait_symbol_out(1, 20000);

        // short random stalls
        ready_random_percent = 4;
        wait_symbol_out(3, 20000);
        ready_random_percent = 0;

        // long stalls right after a beat is taken, while reads are in flight
        for (int i = 0; i < 3; i++) begin
            ready_trigger_delay = i;
            ready_trigger_length = 300 - 80 * i;
            wait_core(700);
        end

        // peers withhold their credits for longer than a symbol, and every peer FIFO fills
        for (int l = 0; l < 3; l++)
            overflow_armed[l] = 1;
        receiver_hold = 1;
        wait_fab(2500);
        receiver_hold = 0;
        for (int l = 0; l < 3; l++)
            if (!overflow_sent[l])
                report_error($sformatf("line %0d never reached a full FIFO", l + 1));
        wait_symbol_out(LAST, 30000);

        count = line_tone0_edges.size();
        for (int i = count - 2; i < count; i++) begin
            interval = line_tone0_edges[i] - line_tone0_edges[i - 1];
            $display("cycles per symbol after the stalls: %0d", interval);
            if (interval > GOAL_CYCLES_PER_SYMBOL)
                report_error($sformatf("full rate did not resume: %0d core cycles per symbol", interval));
        end
        final_checks(4'b0111, '{0, 0, 0, 0});
    endtask

    task automatic register_checks();
        logic [1:0] write_response;
        logic [1:0] read_response;
        logic [31:0] data;

        // defaults and read-only registers
        expect_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, OKAY);
        expect_read(ADDRESS_SHIFT, SHIFT_DEFAULT, 32'hffff_ffff, OKAY);
        expect_read(ADDRESS_STATUS, 32'h0, 32'hffff_fff3, OKAY);
        for (int k = 0; k < 4; k++)
            expect_read(14'(ADDRESS_FRAMING + 4 * k), 32'h0, 32'hffff_ffff, OKAY);
        expect_write(ADDRESS_ID, 32'h0, OKAY);
        expect_write(ADDRESS_STATUS, 32'hffff_ffff, OKAY);
        for (int k = 0; k < 4; k++)
            expect_write(14'(ADDRESS_FRAMING + 4 * k), 32'hffff_ffff, OKAY);
        expect_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, OKAY);
        expect_read(ADDRESS_STATUS, 32'h0, 32'hffff_fff3, OKAY);
        for (int k = 0; k < 4; k++)
            expect_read(14'(ADDRESS_FRAMING + 4 * k), 32'h0, 32'hffff_ffff, OKAY);
        expect_write(ADDRESS_CONTROL, 32'h1, OKAY);
        expect_read(ADDRESS_CONTROL, 32'h0, 32'hffff_ffff, OKAY);

        // read and write
        expect_write(ADDRESS_SHIFT, 32'h1234_5678, OKAY);
        expect_read(ADDRESS_SHIFT, 32'h1234_5678, 32'hffff_ffff, OKAY);
        expect_write(ADDRESS_SHIFT, 32'hfedc_ba98, OKAY);
        expect_read(ADDRESS_SHIFT, 32'hfedc_ba98, 32'hffff_ffff, OKAY);
        axi_write(ADDRESS_SHIFT, 32'h0123_4567, 4'b0110, write_response);
        if (write_response !== OKAY)
            report_error("SHIFT write with byte strobes was refused");
        expect_read(ADDRESS_SHIFT, 32'hfe23_4598, 32'hffff_ffff, OKAY);
        expect_read(14'(ADDRESS_SHIFT + 3), 32'hfe23_4598, 32'hffff_ffff, OKAY);
        expect_write(14'(ADDRESS_SHIFT + 2), 32'hfedc_ba98, OKAY);
        expect_read(ADDRESS_SHIFT, 32'hfedc_ba98, 32'hffff_ffff, OKAY);

        // addresses outside the map
        for (int i = 0; i < 5; i++) begin
            logic [13:0] address;
            case (i)
                0: address = 14'h0020;
                1: address = 14'h0024;
                2: address = 14'h0100;
                3: address = 14'h0800;
                default: address = 14'h0ffc;
            endcase
            expect_read(address, 32'h0, 32'hffff_ffff, SLVERR);
            expect_write(address, 32'hffff_ffff, SLVERR);
        end
        expect_read(ADDRESS_SHIFT, 32'hfedc_ba98, 32'hffff_ffff, OKAY);

        // a read and a write in the same cycle: the write goes first
        axi_access(1, ADDRESS_SHIFT, 32'h5566_7788, 4'hf, 1, ADDRESS_SHIFT, 0, write_response, data, read_response);
        if (write_response !== OKAY || read_response !== OKAY || data !== 32'h5566_7788)
            report_error($sformatf("SHIFT write and read in one cycle: read %h (responses %b %b), expected the written 55667788",
                                   data, write_response, read_response));
        if (axi_last_ar_edge <= axi_last_b_edge)
            report_error($sformatf("the read was taken at core edge %0d, not after the response of the write presented with it (%0d)",
                                   axi_last_ar_edge, axi_last_b_edge));
        write_coefficient(4, 9, 32'h0102_0304, 4'hf, 0);
        axi_access(1, coefficient_address(4, 9), 32'ha1b2_c3d4, 4'hf, 1, coefficient_address(4, 9), 0, write_response, data,
                   read_response);
        coef_word[4][9] = 32'ha1b2_c3d4;
        if (write_response !== OKAY || read_response !== OKAY || data !== 32'ha1b2_c3d4)
            report_error($sformatf("coefficient write and read in one cycle: read %h (responses %b %b), expected a1b2c3d4",
                                   data, write_response, read_response));

        // byte strobes
        write_coefficient(1, 300, 32'haabb_ccdd, 4'hf, 0);
        write_coefficient(1, 300, 32'h1122_3344, 4'b0101, 0);
        expect_read(coefficient_address(1, 300), 32'haa22_cc44, 32'hffff_ffff, OKAY);
        write_coefficient(5, 511, 32'h5a5a_5a5a, 4'b1000, 0);
        expect_read(coefficient_address(5, 511), coef_word[5][511], 32'hffff_ffff, OKAY);
        expect_read(coefficient_address(0, 0), coef_word[0][0], 32'hffff_ffff, OKAY);
    endtask

    // access order

    task automatic order_start();
        order_count = 0;
        order_meet_count = 0;
        order_bready_after = -1;
        order_bready_event = ORDER_PRESENTED;
        order_bready_delay = 0;
        order_rready_after = -1;
        order_rready_event = ORDER_PRESENTED;
        order_rready_delay = 0;
    endtask

    // an access is presented a delay after an event of an earlier one, or after the start when after is -1
    function automatic int order_add(input bit write, input string label, input logic [13:0] address, input logic [31:0] data,
                                     input int after, input int after_event, input int delay);
        int i;
        i = order_count;
        order_count++;
        order_label[i] = label;
        order_write[i] = write;
        order_address[i] = address;
        order_data[i] = data;
        order_after[i] = after;
        order_after_event[i] = after_event;
        order_delay[i] = delay;
        order_address_delay[i] = 0;
        order_data_delay[i] = 0;
        order_address_cycle[i] = -1;
        order_data_cycle[i] = -1;
        order_address_presented[i] = -1;
        order_data_presented[i] = -1;
        order_address_taken[i] = -1;
        order_data_taken[i] = -1;
        order_taken_cycle[i] = -1;
        order_answered[i] = -1;
        order_answered_cycle[i] = -1;
        order_response[i] = 2'bxx;
        order_read_data[i] = 32'hx;
        return i;
    endfunction

    // bready or rready stays low until the event
    task automatic order_hold(input bit write_response, input int after, input int after_event, input int delay);
        if (write_response) begin
            order_bready_after = after;
            order_bready_event = after_event;
            order_bready_delay = delay;
        end else begin
            order_rready_after = after;
            order_rready_event = after_event;
            order_rready_delay = delay;
        end
    endtask

    // a read that must have waited together with a write, or with the write after it in the order presented when write is -1
    task automatic order_meet(input int read, input int write);
        order_meet_read[order_meet_count] = read;
        order_meet_write[order_meet_count] = write;
        order_meet_count++;
    endtask

    // a write counts as presented once both its address and its data are valid
    function automatic int order_presented(input int i);
        if (!order_write[i])
            return order_address_presented[i];
        if (order_address_presented[i] < 0 || order_data_presented[i] < 0)
            return -1;
        return (order_address_presented[i] > order_data_presented[i]) ? order_address_presented[i] : order_data_presented[i];
    endfunction

    function automatic int order_taken(input int i);
        if (!order_write[i])
            return order_address_taken[i];
        if (order_address_taken[i] < 0 || order_data_taken[i] < 0)
            return -1;
        return (order_address_taken[i] > order_data_taken[i]) ? order_address_taken[i] : order_data_taken[i];
    endfunction

    function automatic int order_event_cycle(input int i, input int after_event);
        if (after_event == ORDER_TAKEN)
            return order_taken_cycle[i];
        if (after_event == ORDER_ANSWERED)
            return order_answered_cycle[i];
        if (!order_write[i])
            return order_address_cycle[i];
        if (order_address_cycle[i] < 0 || order_data_cycle[i] < 0)
            return -1;
        return (order_address_cycle[i] > order_data_cycle[i]) ? order_address_cycle[i] : order_data_cycle[i];
    endfunction

    function automatic bit order_due(input int after, input int after_event, input int delay, input int cycle);
        int known;
        if (after < 0)
            return cycle >= delay;
        known = order_event_cycle(after, after_event);
        return known >= 0 && cycle >= known + delay;
    endfunction

    function automatic int order_next(input bit write, input bit data_channel);
        for (int i = 0; i < order_count; i++)
            if (order_write[i] == write && (data_channel ? order_data_cycle[i] : order_address_cycle[i]) < 0)
                return i;
        return -1;
    endfunction

    // presentation order, the write first when a read and a write are presented at the same edge
    function automatic bit order_before(input int a, input int b);
        return order_presented(a) < order_presented(b) || (order_presented(a) == order_presented(b) && order_write[a] && !order_write[b]);
    endfunction

    // An access presented now can be taken at the second core edge from here, the next edge of axi_clk.
    task automatic order_drive(input int cycle);
        int i;
        if (order_aw_index >= 0 && order_address_taken[order_aw_index] >= 0) begin
            s_axil_awvalid = 0;
            order_aw_index = -1;
        end
        if (order_w_index >= 0 && order_data_taken[order_w_index] >= 0) begin
            s_axil_wvalid = 0;
            order_w_index = -1;
        end
        if (order_ar_index >= 0 && order_address_taken[order_ar_index] >= 0) begin
            s_axil_arvalid = 0;
            order_ar_index = -1;
        end

        // two passes, so that an access may follow one presented in the same cycle
        repeat (2) begin
            i = order_next(1, 0);
            if (order_aw_index < 0 && i >= 0 && order_due(order_after[i], order_after_event[i], order_delay[i] + order_address_delay[i], cycle)) begin
                s_axil_awaddr = order_address[i];
                s_axil_awvalid = 1;
                order_address_cycle[i] = cycle;
                order_address_presented[i] = core_edge + 2;
                order_aw_index = i;
            end
            i = order_next(1, 1);
            if (order_w_index < 0 && i >= 0 && order_due(order_after[i], order_after_event[i], order_delay[i] + order_data_delay[i], cycle)) begin
                s_axil_wdata = order_data[i];
                s_axil_wstrb = 4'hf;
                s_axil_wvalid = 1;
                order_data_cycle[i] = cycle;
                order_data_presented[i] = core_edge + 2;
                order_w_index = i;
            end
            i = order_next(0, 0);
            if (order_ar_index < 0 && i >= 0 && order_due(order_after[i], order_after_event[i], order_delay[i], cycle)) begin
                s_axil_araddr = order_address[i];
                s_axil_arvalid = 1;
                order_address_cycle[i] = cycle;
                order_address_presented[i] = core_edge + 2;
                order_ar_index = i;
            end
        end
        s_axil_bready = order_due(order_bready_after, order_bready_event, order_bready_delay, cycle);
        s_axil_rready = order_due(order_rready_after, order_rready_event, order_rready_delay, cycle);
    endtask

    // a response belongs to the oldest access of its kind that has been taken and not answered
    task automatic order_answer(input bit write, input int cycle, input logic [1:0] response, input logic [31:0] data);
        for (int i = 0; i < order_count; i++)
            if (order_write[i] == write && order_taken(i) >= 0 && order_answered[i] < 0) begin
                order_answered[i] = core_edge + 1;
                order_answered_cycle[i] = cycle + 1;
                order_response[i] = response;
                order_read_data[i] = data;
                return;
            end
    endtask

    task automatic order_observe(input int cycle);
        if (s_axil_awvalid && s_axil_awready)
            order_address_taken[order_aw_index] = core_edge + 1;
        if (s_axil_wvalid && s_axil_wready)
            order_data_taken[order_w_index] = core_edge + 1;
        if (s_axil_arvalid && s_axil_arready)
            order_address_taken[order_ar_index] = core_edge + 1;
        for (int i = 0; i < order_count; i++)
            if (order_taken_cycle[i] < 0 && order_taken(i) >= 0)
                order_taken_cycle[i] = cycle + 1;
        if (s_axil_bvalid && s_axil_bready)
            order_answer(1, cycle, s_axil_bresp, 32'h0);
        if (s_axil_rvalid && s_axil_rready)
            order_answer(0, cycle, s_axil_rresp, s_axil_rdata);
    endtask

    task automatic order_check(input string name);
        int expected [$];
        int taken [$];
        int position;
        int i;
        int j;
        int write;
        logic [31:0] value;
        string source;
        string summary;
        for (int n = 0; n < order_count; n++) begin
            position = 0;
            while (position < expected.size() && !order_before(n, expected[position]))
                position++;
            expected.insert(position, n);
            position = 0;
            while (position < taken.size() && order_taken(taken[position]) <= order_taken(n))
                position++;
            taken.insert(position, n);
        end

        // taken as presented
        for (int k = 0; k < order_count; k++)
            if (taken[k] != expected[k]) begin
                i = expected[k];
                j = taken[k];
                report_error($sformatf("%s: %s presented at core edge %0d was taken at %0d, after %s presented at %0d and taken at %0d",
                                       name, order_label[i], order_presented(i), order_taken(i), order_label[j], order_presented(j),
                                       order_taken(j)));
                break;
            end

        // one access at a time, a write's address and data together
        for (int k = 1; k < order_count; k++)
            if (order_taken(taken[k]) <= order_answered[taken[k - 1]])
                report_error($sformatf("%s: %s was taken at core edge %0d, before the response of %s was taken at %0d", name,
                                       order_label[taken[k]], order_taken(taken[k]), order_label[taken[k - 1]], order_answered[taken[k - 1]]));
        for (int n = 0; n < order_count; n++)
            if (order_write[n] && order_address_taken[n] != order_data_taken[n])
                report_error($sformatf("%s: %s address taken at core edge %0d and data at %0d", name, order_label[n],
                                       order_address_taken[n], order_data_taken[n]));

        // a read returns the last write presented before it
        for (int k = 0; k < order_count; k++) begin
            i = expected[k];
            if (order_response[i] !== OKAY)
                report_error($sformatf("%s: %s response %b", name, order_label[i], order_response[i]));
            if (order_write[i])
                continue;
            value = 32'hx;
            source = "no write";
            for (int m = 0; m < k; m++)
                if (order_write[expected[m]] && order_address[expected[m]] == order_address[i]) begin
                    value = order_data[expected[m]];
                    source = order_label[expected[m]];
                end
            if (order_read_data[i] !== value)
                report_error($sformatf("%s: %s read %h, expected %h written by %s", name, order_label[i], order_read_data[i], value,
                                       source));
        end

        // a case counts only where the read and the write waited at one edge
        for (int m = 0; m < order_meet_count; m++) begin
            i = order_meet_read[m];
            write = order_meet_write[m];
            for (int k = 0; k < order_count - 1 && write < 0; k++)
                if (expected[k] == i)
                    for (int n = k + 1; n < order_count && write < 0; n++)
                        if (order_write[expected[n]])
                            write = expected[n];
            if (write < 0)
                report_error($sformatf("%s: no write follows %s, so its order was not tested", name, order_label[i]));
            else if (order_presented(write) > order_taken(i) || order_presented(i) > order_taken(write))
                report_error($sformatf("%s: %s and %s never waited together, so their order was not tested", name, order_label[i],
                                       order_label[write]));
        end

        summary = "";
        for (int k = 0; k < order_count; k++)
            summary = {summary, $sformatf(" %s@%0d", order_label[taken[k]], order_taken(taken[k]))};
        $display("access order, %s:%s", name, summary);
    endtask

    task automatic order_run(input string name);
        int cycle;
        bit finished;
        order_aw_index = -1;
        order_w_index = -1;
        order_ar_index = -1;
        axi_drive_point();
        cycle = 0;
        do begin
            order_drive(cycle);
            axi_sample_point();
            order_observe(cycle);
            axi_drive_point();
            cycle++;
            finished = 1;
            for (int i = 0; i < order_count; i++)
                if (order_answered[i] < 0)
                    finished = 0;
        end while (!finished && cycle < ORDER_PATIENCE);
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_arvalid = 0;
        s_axil_bready = 1;
        s_axil_rready = 1;
        if (!finished)
            report_error($sformatf("%s: accesses not answered after %0d axi cycles", name, ORDER_PATIENCE));
        else
            order_check(name);
    endtask

    // a master whose read and write channels run apart
    task automatic access_order_checks();
        localparam int STORE = 2;
        localparam int TONE = 301;
        localparam int PACED = 12;
        localparam int KEPT = 24;
        localparam int KEPT_WORD = 16;
        logic [13:0] word;
        logic [31:0] saved;
        int first;
        int held;
        int read;
        int second;
        int writes [KEPT];
        word = coefficient_address(STORE, TONE);
        saved = coef_word[STORE][TONE];

        // a read and a write presented together, and the next write presented after the first response
        for (int c = 0; c < 2; c++) begin
            order_start();
            first = order_add(1, "W1", c ? word : ADDRESS_SHIFT, 32'h1357_9bdf + c, -1, ORDER_PRESENTED, 0);
            read = order_add(0, "R1", c ? word : ADDRESS_SHIFT, 32'h0, -1, ORDER_PRESENTED, 0);
            second = order_add(1, "W2", c ? word : ADDRESS_SHIFT, 32'h2468_ace0 + c, first, ORDER_ANSWERED, 0);
            void'(order_add(0, "R2", c ? word : ADDRESS_SHIFT, 32'h0, second, ORDER_ANSWERED, 0));
            order_meet(read, second);
            order_run(c ? "coefficient word, read and write together" : "SHIFT, read and write together");
        end

        // a read presented alone behind a held write response, and a write presented while it waits
        for (int c = 0; c < 2; c++) begin
            order_start();
            first = order_add(1, "W0", ADDRESS_SHIFT, 32'h0f1e_2d3c + c, -1, ORDER_PRESENTED, 0);
            read = order_add(0, "R1", ADDRESS_SHIFT, 32'h0, first, ORDER_TAKEN, 0);
            second = order_add(1, "W2", c ? word : ADDRESS_SHIFT, 32'h4b5a_6978 + c, read, ORDER_PRESENTED, 1);
            void'(order_add(0, "R2", c ? word : ADDRESS_SHIFT, 32'h0, second, ORDER_ANSWERED, 0));
            order_hold(1, second, ORDER_PRESENTED, 2);
            order_meet(read, second);
            order_run(c ? "SHIFT read first behind a held write response, then a coefficient write"
                        : "SHIFT, read first behind a held write response");
        end

        // the same behind a held read response, on the coefficient word
        order_start();
        first = order_add(1, "W0", word, 32'h8796_a5b4, -1, ORDER_PRESENTED, 0);
        held = order_add(0, "R0", word, 32'h0, first, ORDER_ANSWERED, 0);
        read = order_add(0, "R1", word, 32'h0, held, ORDER_TAKEN, 0);
        second = order_add(1, "W2", word, 32'hc3d2_e1f0, read, ORDER_PRESENTED, 1);
        void'(order_add(0, "R2", word, 32'h0, second, ORDER_ANSWERED, 0));
        order_hold(0, second, ORDER_PRESENTED, 2);
        order_meet(read, second);
        order_run("coefficient word, read first behind a held read response");

        // a waiting write whose address or data comes after the read
        for (int c = 0; c < 2; c++) begin
            order_start();
            first = order_add(1, "W0", c ? word : ADDRESS_SHIFT, 32'h1122_3344 + c, -1, ORDER_PRESENTED, 0);
            second = order_add(1, "W2", c ? word : ADDRESS_SHIFT, 32'h5566_7788 + c, first, ORDER_TAKEN, 0);
            if (c)
                order_address_delay[second] = 2;
            else
                order_data_delay[second] = 2;
            read = order_add(0, "R1", c ? word : ADDRESS_SHIFT, 32'h0, first, ORDER_TAKEN, 1);
            void'(order_add(0, "R2", c ? word : ADDRESS_SHIFT, 32'h0, second, ORDER_ANSWERED, 0));
            order_hold(1, second, ORDER_PRESENTED, 2);
            order_meet(read, second);
            order_run(c ? "coefficient word, write address after the read" : "SHIFT, write data after the read");
        end

        // a read and a write presented together while the slave is busy
        for (int c = 0; c < 2; c++) begin
            order_start();
            first = order_add(1, "W0", ADDRESS_SHIFT, 32'h99aa_bbcc + c, -1, ORDER_PRESENTED, 0);
            read = order_add(0, "R1", ADDRESS_SHIFT, 32'h0, first, ORDER_TAKEN, 0);
            second = order_add(1, "W2", c ? word : ADDRESS_SHIFT, 32'hddee_ff00 + c, first, ORDER_TAKEN, 0);
            void'(order_add(0, "R2", c ? word : ADDRESS_SHIFT, 32'h0, second, ORDER_ANSWERED, 0));
            order_hold(1, second, ORDER_PRESENTED, 2);
            order_meet(read, second);
            order_run(c ? "SHIFT read and coefficient write together behind a held write response"
                        : "SHIFT, read and write together behind a held write response");
        end

        // a read presented at once after another read, behind a write that waits from before it
        order_start();
        first = order_add(1, "W0", ADDRESS_SHIFT, 32'h3c4b_5a69, -1, ORDER_PRESENTED, 0);
        held = order_add(0, "R0", ADDRESS_SHIFT, 32'h0, first, ORDER_TAKEN, 0);
        second = order_add(1, "W2", word, 32'h7887_9669, held, ORDER_PRESENTED, 1);
        read = order_add(0, "R1", word, 32'h0, held, ORDER_TAKEN, 0);
        order_hold(1, second, ORDER_PRESENTED, 2);
        order_meet(read, second);
        order_run("SHIFT read, then a coefficient write, then a coefficient read presented as the first read is taken");

        // a read among writes that each follow the response of the one before
        order_start();
        for (int k = 0; k < PACED; k++)
            writes[k] = order_add(1, $sformatf("W%0d", k + 1), ADDRESS_SHIFT, mix32(32'(k)), k ? writes[k - 1] : -1, ORDER_ANSWERED, 0);
        read = order_add(0, "R", ADDRESS_SHIFT, 32'h0, writes[4], ORDER_TAKEN, 0);
        order_meet(read, writes[5]);
        order_run("SHIFT, read during writes paced by their responses");

        // a read among writes kept presented, each following the address handshake of the one before
        for (int c = 0; c < 2; c++) begin
            order_start();
            for (int k = 0; k < (c ? KEPT_WORD : KEPT); k++)
                writes[k] = order_add(1, $sformatf("W%0d", k + 1), c ? word : ADDRESS_SHIFT, mix32(32'(100 * c + k)),
                                      k ? writes[k - 1] : -1, ORDER_TAKEN, 0);
            read = order_add(0, "R", c ? word : ADDRESS_SHIFT, 32'h0, writes[c ? 4 : 8], ORDER_TAKEN, c ? 0 : 1);
            order_meet(read, -1);
            order_run(c ? "coefficient word, read during writes kept presented" : "SHIFT, read during writes kept presented");
        end

        write_coefficient(STORE, TONE, saved, 4'hf, 0);
    endtask

    // register accesses while the data flows, including a shift change that tones near it may or may not use
    task automatic traffic_register_checks();
        logic [1:0] write_response;
        logic [1:0] read_response;
        logic [31:0] data;
        logic [31:0] value;
        expect_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, OKAY);
        expect_read(ADDRESS_STATUS, 32'h0000_0002, 32'hffff_fff3, OKAY);
        expect_read(ADDRESS_CONTROL, 32'h0, 32'hffff_ffff, OKAY);
        for (int k = 0; k < 4; k++)
            expect_read(14'(ADDRESS_FRAMING + 4 * k), 32'h0, 32'hffff_ffff, OKAY);
        expect_read(14'h0040, 32'h0, 32'hffff_ffff, SLVERR);
        expect_write(14'h0fc0, 32'h1, SLVERR);
        expect_write(ADDRESS_STATUS, 32'h0, OKAY);
        value = generated_shift();
        shift_old = shift_now;
        shift_now = value;
        shift_change_edge = core_edge;
        shift_settle_edge = -1;
        axi_access(1, ADDRESS_SHIFT, value, 4'hf, 1, ADDRESS_SHIFT, 0, write_response, data, read_response);
        shift_settle_edge = axi_last_b_edge;
        if (write_response !== OKAY || read_response !== OKAY || data !== value)
            report_error($sformatf("SHIFT write and read in one cycle during traffic: read %h, expected %h", data, value));
        for (int i = 0; i < 6; i++)
            expect_read(coefficient_address(i, 500 - 61 * i), coef_word[i][500 - 61 * i], 32'hffff_ffff, OKAY);
    endtask

    // store m holds coefficients 2m and 2m + 1 of the row-major list, and coefficient i belongs to lane i / 3
    function automatic bit store_feeds_lane(input int store, input int k);
        return (2 * store) / 3 == k || (2 * store + 1) / 3 == k;
    endfunction

    // 1: the lanes used the old word, 2: the new word, 3: no lane can tell them apart, 0: neither, or not seen
    function automatic int word_used(input int store, input int symbol, input int tone, input logic [31:0] prior [6],
                                     input logic [31:0] after);
        logic [31:0] samples [4];
        logic [31:0] words [6];
        logic [31:0] value;
        logic [31:0] old_result;
        logic [31:0] new_result;
        int shift;
        int verdict;
        int lane_verdict;
        verdict = 3;
        for (int j = 0; j < 4; j++)
            samples[j] = sample_table[j][symbol][tone];
        shift = int'((shift_now >> (4 * (tone / 64))) & 32'hf);
        for (int k = 0; k < 4; k++) begin
            if (!store_feeds_lane(store, k))
                continue;
            if (k == 0) begin
                if (line_appear[symbol][tone] < 0)
                    return 0;
                value = line_value[symbol][tone];
            end else begin
                if (!fab_value_seen[k - 1][symbol][tone])
                    return 0;
                value = fab_value[k - 1][symbol][tone];
            end
            words = prior;
            old_result = lane_result(k, samples, words, shift);
            words[store] = after;
            new_result = lane_result(k, samples, words, shift);
            if (old_result == new_result) begin
                if (value != old_result)
                    return 0;
                continue;
            end
            if (value == old_result)
                lane_verdict = 1;
            else if (value == new_result)
                lane_verdict = 2;
            else
                return 0;
            if (verdict != 3 && verdict != lane_verdict)
                return 0;
            verdict = lane_verdict;
        end
        return verdict;
    endfunction

    // a write is presented p cycles before port 1 takes its tone's address, 7 edges before m_line_tvalid rises with the
    // tone. Its request starts at the address handshake H at the earliest and 10 edges before the response B at the
    // latest, because done is seen at the next axi edge and bvalid is a register. The write meets the lane read when
    // port 1 takes the address at the request's edge 7, so a read before H + 7 gets the old word and one after B - 3
    // the new word.
    task automatic coefficient_hold_sweep(input int first);
        localparam int EARLIEST = -3;
        localparam int LATEST = 30;
        localparam int PHASES = LATEST - EARLIEST + 1;
        localparam int WRITES = 6 * PHASES;
        localparam int READ_AFTER_APPEAR = 7;
        localparam int OLD = 1;
        localparam int NEW = 2;
        localparam int SYMBOLS_SENT = 12;
        int last;
        int reference_symbol;
        int reference_edge;
        int axi_parity;
        int symbol;
        int tone;
        int start;
        int store;
        int phase;
        int index;
        int read_edge;
        int verdict;
        int later;
        int boundary;
        int first_boundary;
        int free_from [TONES];
        int write_store [WRITES];
        int write_tone [WRITES];
        int write_symbol [WRITES];
        int write_presented [WRITES];
        int write_taken [WRITES];
        int write_answered [WRITES];
        logic [31:0] write_prior [WRITES][6];
        logic [31:0] write_after [WRITES];
        logic [31:0] prior [6];
        logic [31:0] data;
        logic [3:0] strobe;
        logic [1:0] response;
        int outcome [6][PHASES];
        int held [6];
        string pattern;
        last = first + SYMBOLS_SENT - 1;
        for (int k = 0; k < 4; k++) begin
            automatic int line = k;
            fork
                feeder(line, first, last, core_edge, 0, 0);
            join_none
        end
        wait_symbol_out(first + 1, 20000);

        // the release runs at one tone every three cycles, so tone t of symbol n appears at a known edge
        reference_symbol = line_previous_symbol;
        reference_edge = line_previous_start;
        axi_drive_point();
        axi_parity = core_edge % 2;
        foreach (free_from[t])
            free_from[t] = 0;
        symbol = reference_symbol + 1;
        tone = 0;
        index = 0;

        // sweep
        for (int p = EARLIEST; p <= LATEST; p++)
            for (int m = 0; m < 6; m++) begin
                forever begin
                    start = reference_edge + GOAL_CYCLES_PER_SYMBOL * (symbol - reference_symbol) + 3 * tone - READ_AFTER_APPEAR - p;
                    if (free_from[tone] <= symbol && start >= core_edge + 4 && ((start - axi_parity) & 1) == 0)
                        break;
                    tone++;
                    if (tone == TONES) begin
                        tone = 0;
                        symbol++;
                    end
                end
                if (symbol >= last) begin
                    report_error($sformatf("the sweep needs symbols after %0d", last));
                    finish_run();
                end

                // the write is presented at the axi edge after the one waited for
                while (core_edge < start - 2)
                    axi_drive_point();
                if (core_edge != start - 2)
                    report_error($sformatf("write %0d presented at core edge %0d instead of %0d", index, core_edge + 2, start));

                strobe = (index % 3 == 0) ? 4'hf : ((index % 3 == 1) ? 4'b0101 : 4'b1010);
                data = next_random();
                for (int b = 0; b < 4; b++)
                    if (data[8 * b +: 8] == coef_word[m][tone][8 * b +: 8])
                        data[8 * b +: 8] = ~data[8 * b +: 8];
                for (int s = 0; s < 6; s++)
                    write_prior[index][s] = coef_word[s][tone];
                write_store[index] = m;
                write_tone[index] = tone;
                write_symbol[index] = symbol;
                write_presented[index] = start;
                write_coefficient(m, tone, data, strobe, 1);
                write_taken[index] = axi_last_aw_edge;
                write_answered[index] = axi_last_b_edge;
                write_after[index] = coef_word[m][tone];
                expect_read(coefficient_address(m, tone), write_after[index], 32'hffff_ffff, OKAY);
                free_from[tone] = symbol + 2;
                index++;
            end
        $display("%0d writes swept up to symbol %0d", WRITES, symbol);
        wait_symbol_out(last, (last - symbol + 2) * SYMBOL_PERIOD);

        // outcome of every write at its own tone, and in the next symbol
        foreach (outcome[m, p])
            outcome[m][p] = 0;
        for (int w = 0; w < WRITES; w++) begin
            store = write_store[w];
            tone = write_tone[w];
            symbol = write_symbol[w];
            for (int s = 0; s < 6; s++)
                prior[s] = write_prior[w][s];
            read_edge = line_appear[symbol][tone] - READ_AFTER_APPEAR;
            phase = read_edge - write_presented[w];
            verdict = word_used(store, symbol, tone, prior, write_after[w]);
            later = word_used(store, symbol + 1, tone, prior, write_after[w]);
            if (verdict == 0)
                report_error($sformatf("store %0d tone %0d symbol %0d: the lanes used neither the old word %h nor the new word %h",
                                       store, tone, symbol, prior[store], write_after[w]));
            if (later != NEW && later != 3)
                report_error($sformatf("store %0d tone %0d: symbol %0d, released after the write's response, did not use the new word %h",
                                       store, tone, symbol + 1, write_after[w]));
            if (read_edge < write_taken[w] + 7 && verdict == NEW)
                report_error($sformatf("store %0d tone %0d: read at core edge %0d, before the request can reach cycle 7 (taken at %0d), but the lanes used the new word",
                                       store, tone, read_edge, write_taken[w]));
            if (read_edge > write_answered[w] - 3 && verdict == OLD)
                report_error($sformatf("store %0d tone %0d: read at core edge %0d, after the write reached its store (response at %0d), but the lanes used the old word %h, not %h",
                                       store, tone, read_edge, write_answered[w], prior[store], write_after[w]));
            if (phase < EARLIEST || phase > LATEST) begin
                report_error($sformatf("store %0d tone %0d: presented %0d cycles before its read, outside the sweep", store, tone, phase));
                continue;
            end
            if (outcome[store][phase - EARLIEST] != 0)
                report_error($sformatf("store %0d: two writes at phase %0d", store, phase));
            outcome[store][phase - EARLIEST] = verdict;
        end

        // the held case is the latest phase with the old word, next to the earliest with the new one
        first_boundary = LATEST + 1;
        for (int m = 0; m < 6; m++) begin
            held[m] = 0;
            boundary = EARLIEST - 1;
            pattern = "";
            for (int p = EARLIEST; p <= LATEST; p++) begin
                pattern = {pattern, outcome[m][p - EARLIEST] == OLD ? "o" : (outcome[m][p - EARLIEST] == NEW ? "n" : "?")};
                if (outcome[m][p - EARLIEST] == OLD)
                    boundary = p;
            end
            $display("store %0d, phases %0d to %0d (o old word, n new word): %s", m, EARLIEST, LATEST, pattern);
            for (int p = EARLIEST; p <= LATEST; p++)
                if (outcome[m][p - EARLIEST] != 3 && (outcome[m][p - EARLIEST] == OLD) != (p <= boundary))
                    report_error($sformatf("store %0d: the lanes used the %s word at phase %0d, against the order of the sweep",
                                           m, outcome[m][p - EARLIEST] == OLD ? "old" : "new", p));
            if (boundary < EARLIEST || boundary >= LATEST || outcome[m][boundary + 1 - EARLIEST] != NEW) begin
                report_error($sformatf("store %0d: the sweep did not reach the write that meets the lane read", m));
                continue;
            end
            if (first_boundary > LATEST)
                first_boundary = boundary;
            else if (boundary != first_boundary)
                report_error($sformatf("store %0d meets the lane read at phase %0d, store 0 at %0d", m, boundary, first_boundary));
            for (int w = 0; w < WRITES; w++) begin
                read_edge = line_appear[write_symbol[w]][write_tone[w]] - READ_AFTER_APPEAR;
                if (write_store[w] != m || read_edge - write_presented[w] != boundary)
                    continue;
                if (read_edge < write_taken[w] + 7 || read_edge > write_answered[w] - 3)
                    report_error($sformatf("store %0d: the old word at phase %0d lies outside the cycles in which the write can meet the read (%0d to %0d)",
                                           m, boundary, write_taken[w] + 7, write_answered[w] - 3));
                else
                    held[m]++;
                $display("store %0d tone %0d symbol %0d: write held at phase %0d, taken at %0d, read at %0d, response at %0d",
                         m, write_tone[w], write_symbol[w], boundary, write_taken[w], read_edge, write_answered[w]);
            end
        end
        for (int m = 0; m < 6; m++)
            if (held[m] == 0)
                report_error($sformatf("no write to store %0d met the lane read of its address", m));
        final_checks(4'b0000, '{0, 0, 0, 0});
    endtask

    task automatic run_coefficients();
        localparam int LAST = 6;
        localparam int WRITES = 32;
        int period [4];
        int offset [4];
        int tone0;
        int target;
        int tone;
        int store;
        int skipped;
        int sweep_symbol;
        fill_generated_data();
        start_block();
        load_coefficients();
        register_checks();
        access_order_checks();
        program_shift(generated_shift());
        model_mode = 1;
        period = '{0, 0, 0, 0};
        offset = '{0, 0, 0, 0};
        start_feeders(LAST, period, offset);
        wait_symbol_out(1, 20000);
        axi_ready_random = 1;

        // writes swept across the cycle in which the lanes read the same tone of the next symbol
        while (line_tone0_edges.size() < 3)
            @(posedge core_clk);
        tone0 = line_tone0_edges[line_tone0_edges.size() - 1];
        sweep_symbol = line_previous_symbol + 1;
        skipped = 0;
        for (int w = 0; w < WRITES; w++) begin
            tone = 40 + 14 * w;
            store = w % 6;
            target = tone0 + GOAL_CYCLES_PER_SYMBOL + 3 * tone - 8 + (w - 22);
            if (core_edge > target) begin
                skipped++;
                continue;
            end
            while (core_edge < target)
                @(posedge core_clk);
            write_coefficient(store, tone, next_random(), 4'hf, 1);
        end
        if (skipped > WRITES / 4)
            report_error($sformatf("%0d of %0d coefficient writes missed their read", skipped, WRITES));
        traffic_register_checks();
        for (int w = 0; w < WRITES; w++)
            expect_read(coefficient_address(w % 6, 40 + 14 * w), coef_word[w % 6][40 + 14 * w], 32'hffff_ffff, OKAY);
        begin
            int earliest;
            int latest;
            int distance;
            earliest = 1000000;
            latest = -1000000;
            for (int w = 0; w < WRITES; w++) begin
                tone = 40 + 14 * w;
                if (coef_change_edge[w % 6][tone] < 0 || line_appear[sweep_symbol][tone] < 0)
                    continue;
                distance = coef_change_edge[w % 6][tone] - (line_appear[sweep_symbol][tone] - 8);
                if (distance < earliest)
                    earliest = distance;
                if (distance > latest)
                    latest = distance;
            end
            $display("coefficient writes presented from %0d to %0d core cycles after the release of their tone", earliest, latest);
        end
        axi_ready_random = 0;
        wait_symbol_out(LAST, 30000);
        final_checks(4'b0000, '{0, 0, 0, 0});

        // the release count rests at tone 0 of the symbol after the last one
        expect_read(ADDRESS_STATUS, {28'h0, number_of(LAST + 1), 2'b10}, 32'hffff_ffff, OKAY);

        // writes at every phase around the lane read
        coefficient_hold_sweep(LAST + 1);
    endtask

    task automatic run_startup();
        localparam int PERIOD = SYMBOL_PERIOD;
        localparam int LAST = 13;
        int period [4];
        int offset [4];
        int start;
        prepare_generated();

        // line 1 starts four symbols after the others, and later three symbols late after a core reset
        for (int a = 0; a < 4; a++)
            line_skip[1][a] = 1;
        for (int a = 8; a < 11; a++)
            line_skip[1][a] = 1;
        period = '{PERIOD, PERIOD, PERIOD, PERIOD};
        offset = '{0, 110, 210, 300};
        start = core_edge;
        start_feeders(LAST, period, offset);
        wait_symbol_out(6, 10 * PERIOD);
        $display("line 1 four symbols late: the block started with symbol %0d", line_log_symbol[0]);
        expect_first_symbol_after(0, 5, "line 1 four symbols late");
        while (core_edge < start + 9 * PERIOD + 320)
            @(posedge core_clk);
        core_reset(60);
        wait_symbol_out(LAST, 8 * PERIOD);
        begin
            int line_symbol;
            int fab_symbol [3];
            first_symbol_after(core_reset_rise_edge, line_symbol, fab_symbol);
            $display("line 1 three symbols late after a core reset: the block resumed with symbol %0d", line_symbol);
        end
        expect_first_symbol_after(core_reset_rise_edge, 12, "line 1 three symbols late");
        check_alignment(core_reset_rise_edge + CORE_RESET_EDGES - 2, core_reset_rise_edge + CORE_RESET_EDGES + 1, core_reset_fall_edge, -1,
                        12, "line 1 three symbols late");
        final_checks(4'b0000, '{0, 0, 0, 0});
    endtask

    // setup

    task automatic initialize();
        errors = 0;
        judged = 0;
        core_edge = 0;
        fab_edge = 0;
        axi_edge = 0;
        core_reset_edges = 0;
        core_since_rise = 0;
        fab_reset_edges = 0;
        fab_since_rise = 0;
        axi_reset_edges = 0;
        axi_since_rise = 0;
        last_disturb_edge = -1000000;
        core_reset_fall_edge = -1000000;
        core_reset_rise_edge = -1000000;
        fab_reset_fall_edge = -1000000;
        fab_reset_rise_edge = -1000000;
        start_rise_edge = 0;
        last_core_edge_time = 0.0;
        fab_phase_jump = 0.0;
        scan_clk = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = 8'h00;
        core_rst_n = 0;
        axi_rst_n = 0;
        fab_rst_n = 0;
        s_line_tdata = 0;
        s_line_tvalid = 0;
        s_line_tuser = 0;
        s_line_tlast = 0;
        m_line_tready = 1;
        s_fab_tdata = 0;
        s_fab_tvalid = 0;
        s_fab_tid = 0;
        s_fab_tuser = 0;
        s_fab_tlast = 0;
        m_fab_credit = 0;
        s_axil_awaddr = 0;
        s_axil_awvalid = 0;
        s_axil_wdata = 0;
        s_axil_wstrb = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 1;
        s_axil_araddr = 0;
        s_axil_arvalid = 0;
        s_axil_rready = 1;
        shift_now = SHIFT_DEFAULT;
        shift_old = SHIFT_DEFAULT;
        shift_change_edge = -1;
        shift_settle_edge = -1;
        symbol_base = 0;
        for (int m = 0; m < 6; m++)
            for (int t = 0; t < TONES; t++) begin
                coef_word[m][t] = 0;
                coef_old[m][t] = 0;
                coef_change_edge[m][t] = -1;
                coef_settle_edge[m][t] = -1;
            end
        for (int k = 0; k < 4; k++) begin
            max_symbol_sent[k] = -1;
            marked_count[k] = 0;
            for (int a = 0; a < SYMBOLS; a++) begin
                line_skip[k][a] = 0;
                for (int t = 0; t < TONES; t++) begin
                    take_edge[k][a][t] = -1;
                    sample_table[k][a][t] = 0;
                end
            end
        end
        for (int a = 0; a < SYMBOLS; a++)
            for (int t = 0; t < TONES; t++) begin
                line_appear[a][t] = -1;
                line_value[a][t] = 0;
                for (int d = 0; d < 3; d++) begin
                    fab_value[d][a][t] = 0;
                    fab_value_seen[d][a][t] = 0;
                end
            end
        local_taken_count = 0;
        line_taken_flag = 0;
        for (int l = 0; l < 3; l++) begin
            sender_credit[l] = 0;
            credits_lost[l] = 0;
            zero_credit_cycles[l] = 0;
            fab_beats_sent[l] = 0;
            receiver_granted[l] = 0;
            receiver_received[l] = 0;
            receiver_pending[l] = 0;
            fab_head[l] = 0;
            fab_tail[l] = 0;
            receiver_due_head[l] = 0;
            receiver_due_tail[l] = 0;
            fab_log_count[l] = 0;
            fab_open[l] = 0;
            fab_frame_symbol[l] = -1;
            fab_frame_number[l] = 0;
            fab_pair[l] = -1;
            fab_crc[l] = 0;
            fab_frame_start[l] = 0;
            fab_have_previous[l] = 0;
            fab_previous_symbol[l] = -1;
            fab_previous_start[l] = 0;
        end
        for (int b = 0; b < 8; b++)
            phase_bins[b] = 0;
        for (int k = 0; k < 3; k++) begin
            announce_first[k] = -1;
            announce_run[k] = 0;
            announce_broken[k] = 0;
            credit_pulse_edge[k] = -1;
        end
        fab_sender_enable = 0;
        fab_hold_until = 0;
        fab_round_robin = 0;
        fab_driving = 0;
        fab_driving_line = 0;
        fab_driving_tag = -1;
        probe_ignored = 0;
        probe_taken = 0;
        credit_probe = 0;
        for (int l = 0; l < 3; l++) begin
            overflow_armed[l] = 0;
            overflow_sent[l] = 0;
        end
        receiver_announced = 0;
        receiver_hold = 0;
        ready_low_until = 0;
        ready_random_percent = 0;
        ready_trigger_delay = 0;
        ready_trigger_length = 0;
        line_prev_valid = 0;
        line_prev_ready = 0;
        line_prev_beat = 0;
        line_appear_edge = 0;
        line_appear_spacing = 0;
        line_beats = 0;
        local_lead_max = 0;
        peer_lead_max = 0;
        vector_mode = 0;
        model_mode = 0;
        local_vector_count = 0;
        fabric_vector_count = 0;
        expected_local_count = 0;
        expected_fabric_count = 0;
        line_vector_index = 0;
        fab_vector_index = 0;
        line_open = 0;
        line_frame_symbol = -1;
        line_frame_number = 0;
        line_tone = 0;
        line_frame_start = 0;
        line_have_previous = 0;
        line_previous_symbol = -1;
        line_previous_start = 0;
        fab_beats_received = 0;
        axi_ready_random = 0;
        axi_aborted = 0;
        axi_write_outstanding = 0;
        axi_read_outstanding = 0;
        axi_prev_bvalid = 0;
        axi_prev_bready = 0;
        axi_prev_bresp = 0;
        axi_prev_rvalid = 0;
        axi_prev_rready = 0;
        axi_prev_rdata = 0;
        axi_prev_rresp = 0;
        axi_last_aw_edge = 0;
        axi_last_ar_edge = 0;
        axi_last_b_edge = 0;
        axi_last_r_edge = 0;
    endtask

    initial begin
        int test_index;
        initialize();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 11.111;
        if (!$value$plusargs("cases=%s", cases_directory))
            cases_directory = "tests/cases";
        core_high = $floor(core_period * 500.0) / 1000.0;
        case (test_name)
            "workload": test_index = 0;
            "latency": test_index = 1;
            "reset_core": test_index = 2;
            "reset_axi": test_index = 3;
            "reset_fab": test_index = 4;
            "line_ahead": test_index = 5;
            "backpressure": test_index = 6;
            "coefficients": test_index = 7;
            "framing_local": test_index = 8;
            "framing_peer": test_index = 9;
            "saturation": test_index = 10;
            "startup": test_index = 11;
            default: test_index = -1;
        endcase
        data_seed = 1000 + test_index;
        random_state = 32'(7919 * (test_index + 3));
        fab_phase = 1.3 + 3.7 * (test_index + 1) - 16.0 * $floor((1.3 + 3.7 * (test_index + 1)) / 16.0);
        fab_drift_step = 0.613 + 0.05 * test_index;
        fab_drift_every = 53;
        watchdog_ns = 2.0e6;
        fork
            core_clock_loop();
            fab_clock_loop();
            begin
                #(watchdog_ns);
                report_error($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
                finish_run();
            end
        join_none
        $display("test %s, core_clk %0.3f ns, fab_clk phase %0.3f ns", test_name, core_period, fab_phase);
        if ($test$plusargs("trace"))
            fork
                forever begin
                    wait_core(2000);
                    $display("trace %0d fab %0d q %0d %0d %0d en %0d hold %0d: local taken %0d queued %0d, peers sent %0d %0d %0d credits %0d %0d %0d, m_line %0d, m_fab %0d",
                             core_edge, fab_edge, fab_waiting(0), fab_waiting(1), fab_waiting(2), fab_sender_enable, fab_hold_until, local_taken_count, local_queue.size(), fab_beats_sent[0], fab_beats_sent[1], fab_beats_sent[2],
                             sender_credit[0], sender_credit[1], sender_credit[2], line_beats, fab_beats_received);
                end
            join_none
        case (test_name)
            "workload": run_workload();
            "latency": run_latency();
            "reset_core": run_reset_core();
            "reset_axi": run_reset_axi();
            "reset_fab": run_reset_fab();
            "line_ahead": run_line_ahead();
            "backpressure": run_backpressure();
            "coefficients": run_coefficients();
            "framing_local": run_framing("framing_local", 4'b0000);
            "framing_peer": run_framing("framing_peer", 4'b1000);
            "saturation": run_saturation();
            "startup": run_startup();
            default: report_error({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
