`timescale 1ns/1fs

module vpe_clock_controller_tb;

    localparam real CORE_PERIOD = 11.111;
    localparam real FAB_PERIOD = 16.0;
    localparam real FAB_OFFSET = 2.9;
    localparam real SCAN_PERIOD = 40.0;
    localparam int SHIFT_PULSES = 4;
    localparam real PHASE_STEP = 0.25;
    localparam int FUNC_CYCLES = 20;
    localparam int CAPTURE_PULSES = 2;
    localparam int REPORT_LIMIT = 20;

    // the tester's minimum wait, 6 cycles of the slower clock after scan_en falls
    localparam real CAPTURE_WAIT = 6.0 * FAB_PERIOD;

    typedef enum int {UNJUDGED, FUNC, TEST_IDLE, SHIFT, CAPTURE, REGISTER_PULSE} segment_t;

    string controller_name [2] = '{"core", "fab"};
    real   period [2] = '{CORE_PERIOD, FAB_PERIOD};

    logic [1:0] func_clk = 2'b00;
    logic       scan_clk = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    wire  [1:0] clk_out;

    core_controller u_core (
        .func_clk  (func_clk[0]),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (clk_out[0])
    );

    fab_controller u_fab (
        .func_clk  (func_clk[1]),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (clk_out[1])
    );

    // clocks
    // Each generator notes the time of its edge before making it, so a
    // monitor that wakes on the resulting output edge finds it already noted.
    real last_rise [2] = '{-1.0, -1.0};
    real last_fall [2] = '{-1.0, -1.0};
    real scan_rise = -1.0;
    real scan_fall = -1.0;
    int  func_rises [2];
    int  scan_rises;

    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            last_rise[0] = $realtime;
            func_rises[0]++;
            func_clk[0] = 1'b1;
            #(CORE_PERIOD / 2.0);
            last_fall[0] = $realtime;
            func_clk[0] = 1'b0;
        end
    end

    initial begin
        #(FAB_OFFSET);
        forever begin
            last_rise[1] = $realtime;
            func_rises[1]++;
            func_clk[1] = 1'b1;
            #(FAB_PERIOD / 2.0);
            last_fall[1] = $realtime;
            func_clk[1] = 1'b0;
            #(FAB_PERIOD / 2.0);
        end
    end

    task automatic scan_pulse();
        scan_rise = $realtime;
        scan_rises++;
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_fall = $realtime;
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);
    endtask

    // output monitors
    segment_t segment = UNJUDGED;
    int       errors;
    int       rises [2];
    int       falls [2];
    real      pulse_start [2];
    real      shortest_pulse [2] = '{1.0e9, 1.0e9};
    real      longest_pulse [2] = '{0.0, 0.0};
    int       capture_pulses [2];

    task automatic error(input int c, input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("error: %s controller, %s, at %0.3f ns (%s)", controller_name[c], message, $realtime,
                     segment.name());
        end
    endtask

    for (genvar c = 0; c < 2; c++) begin : g_monitor
        always @(clk_out[c]) begin
            if (segment != UNJUDGED) begin
                if (clk_out[c] !== 1'b0 && clk_out[c] !== 1'b1) begin
                    error(c, $sformatf("output is %b", clk_out[c]));
                end else if (segment == REGISTER_PULSE || segment == CAPTURE) begin
                    if ($realtime == scan_rise || $realtime == scan_fall) begin
                        error(c, "a scan_clk edge leaks through");
                    end
                end
                if (clk_out[c] === 1'b1) begin
                    rises[c]++;
                    pulse_start[c] = $realtime;
                    case (segment)
                        FUNC, CAPTURE: begin
                            if ($realtime != last_rise[c]) error(c, "rising edge without a functional rising edge");
                        end
                        SHIFT: begin
                            if ($realtime != scan_rise) error(c, "rising edge without a scan_clk rising edge");
                        end
                        default: error(c, "rising edge");
                    endcase
                end else if (clk_out[c] === 1'b0) begin
                    falls[c]++;
                    case (segment)
                        FUNC, TEST_IDLE, CAPTURE: begin
                            if ($realtime != last_fall[c]) error(c, "falling edge without a functional falling edge");
                        end
                        SHIFT: begin
                            if ($realtime != scan_fall) error(c, "falling edge without a scan_clk falling edge");
                        end
                        default: error(c, "falling edge");
                    endcase
                    if (segment == CAPTURE) begin
                        shortest_pulse[c] = ($realtime - pulse_start[c] < shortest_pulse[c]) ?
                                            $realtime - pulse_start[c] : shortest_pulse[c];
                        longest_pulse[c] = ($realtime - pulse_start[c] > longest_pulse[c]) ?
                                           $realtime - pulse_start[c] : longest_pulse[c];
                    end
                end
            end
        end
    end

    // segments
    int segment_func_rises [2];
    int segment_scan_rises;

    task automatic begin_segment(input segment_t next);
        for (int c = 0; c < 2; c++) begin
            case (segment)
                FUNC: begin
                    if (rises[c] != func_rises[c] - segment_func_rises[c]) begin
                        error(c, $sformatf("%0d of %0d functional pulses passed", rises[c],
                                           func_rises[c] - segment_func_rises[c]));
                    end
                end
                SHIFT: begin
                    if (rises[c] != scan_rises - segment_scan_rises) begin
                        error(c, $sformatf("%0d of %0d shift pulses passed", rises[c],
                                           scan_rises - segment_scan_rises));
                    end
                end
                CAPTURE: begin
                    capture_pulses[c] += rises[c];
                    if (rises[c] != CAPTURE_PULSES || falls[c] != CAPTURE_PULSES) begin
                        error(c, $sformatf("%0d rising and %0d falling edges in capture", rises[c], falls[c]));
                    end
                end
                default: ;
            endcase
            rises[c] = 0;
            falls[c] = 0;
            segment_func_rises[c] = func_rises[c];
        end
        segment_scan_rises = scan_rises;
        segment = next;
    endtask

    // capture sequence
    int trials;
    int phases [2];

    task automatic trial(input int target, input real phase, input bit judged);
        begin_segment(judged ? SHIFT : UNJUDGED);
        scan_en = 1'b1;
        #(SCAN_PERIOD / 4.0);
        repeat (SHIFT_PULSES) scan_pulse();

        @(posedge func_clk[target]);
        #(phase);
        begin_segment(CAPTURE);
        scan_en = 1'b0;
        #(CAPTURE_WAIT);

        begin_segment(REGISTER_PULSE);
        scan_pulse();
        trials++;
    endtask

    initial begin
        #1.0;
        begin_segment(FUNC);
        #(FUNC_CYCLES * CORE_PERIOD);

        // The count has no reset and stays unknown in a four-state simulation
        // until scan_en has been high for two functional cycles.
        begin_segment(UNJUDGED);
        test_mode = 1'b1;
        #(SCAN_PERIOD);
        trial(0, 0.0, 1'b0);

        for (int target = 0; target < 2; target++) begin
            for (real phase = 0.0; phase < period[target]; phase += PHASE_STEP) begin
                trial(target, phase, 1'b1);
                phases[target]++;
            end
        end

        // leave test mode and enter it again
        begin_segment(FUNC);
        test_mode = 1'b0;
        #(FUNC_CYCLES * CORE_PERIOD + 3.3);
        begin_segment(TEST_IDLE);
        test_mode = 1'b1;
        #(5.0 * FAB_PERIOD);
        trial(1, 0.0, 1'b1);
        trial(0, 0.0, 1'b1);
        begin_segment(UNJUDGED);

        for (int c = 0; c < 2; c++) begin
            $display("%s controller: %0d capture pulses in %0d captures, width %0.3f to %0.3f ns (period %0.3f ns)",
                     controller_name[c], capture_pulses[c], trials, shortest_pulse[c], longest_pulse[c],
                     period[c]);
        end
        if (errors != 0) begin
            $display("CONTROLLER FAIL: %0d errors in %0d captures", errors, trials);
        end else if (trials == 0 || capture_pulses[0] != CAPTURE_PULSES * trials
                     || capture_pulses[1] != CAPTURE_PULSES * trials) begin
            $display("CONTROLLER FAIL: pulse count does not match the captures");
        end else begin
            $display("CONTROLLER PASS: %0d captures, scan_en falling at %0d core_clk and %0d fab_clk phases",
                     trials, phases[0], phases[1]);
        end
        $finish;
    end

endmodule
