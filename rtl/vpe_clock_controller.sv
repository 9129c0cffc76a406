module vpe_clock_controller (
    input  logic func_clk,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic scan_en,
    output logic clk_out
);

    // scan enable into the functional clock
    logic scan_en_meta;
    logic scan_en_sync;

    always_ff @(posedge func_clk) begin
        scan_en_meta <= scan_en;
        scan_en_sync <= scan_en_meta;
    end

    // capture pulse count
    // The count clears while scan_en is high, so these flops need no reset
    // and the gate opens only once per capture.
    logic [1:0] pulse_count;
    logic       capture_window;

    assign capture_window = ~scan_en_sync & ~pulse_count[1];

    always_ff @(posedge func_clk) begin
        if (scan_en_sync) begin
            pulse_count <= 2'd0;
        end else if (capture_window) begin
            pulse_count <= pulse_count + 2'd1;
        end
    end

    // functional clock gate
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = ~test_mode | capture_window;

    sky130_fd_sc_hd__dlclkp_4 u_gate (
        .CLK  (func_clk),
        .GATE (gate_enable),
        .GCLK (gated_clk)
    );

    // root mux
    // Both inputs are low whenever scan_en changes in test mode, because the
    // tester holds scan_clk low and the gate is closed.
    logic scan_select;

    assign scan_select = test_mode & scan_en;

    vpe_clock_mux u_mux (
        .clk0    (gated_clk),
        .clk1    (scan_clk),
        .select  (scan_select),
        .clk_out (clk_out)
    );

endmodule
