module vpe_coefficient_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             release_valid,
    input  logic [8:0]       release_tone,
    output logic [5:0][31:0] coefficient_rdata,

    input  logic             cfg_request,
    input  logic             cfg_write,
    input  logic [2:0]       cfg_store,
    input  logic [8:0]       cfg_tone,
    input  logic [31:0]      cfg_wdata,
    input  logic [3:0]       cfg_wstrb,
    output logic             cfg_done,
    output logic [31:0]      cfg_rdata
);

    // access issue
    // A write to the tone that port 1 reads in this cycle waits one cycle,
    // because the macro gives undefined data for a write and a read of one
    // address in one cycle. The lanes then read the old word.
    logic access_issued;
    logic access_captured;
    logic read_conflict;
    logic access_issue;

    assign read_conflict = cfg_write & release_valid & (release_tone == cfg_tone);
    assign access_issue = cfg_request & ~cfg_done & ~access_issued & ~read_conflict;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_issued <= 1'b0;
            access_captured <= 1'b0;
            cfg_done <= 1'b0;
        end else begin
            access_issued <= access_issue;
            access_captured <= access_issued;
            if (access_captured) begin
                cfg_done <= 1'b1;
            end else if (!cfg_request) begin
                cfg_done <= 1'b0;
            end
        end
    end

    // stores
    logic [5:0][31:0] access_rdata;

    for (genvar m = 0; m < 6; m++) begin : g_store
        vpe_sram u_sram (
            .clk        (clk),
            .scan_en    (scan_en),
            .p0_enable  (access_issue && cfg_store == 3'(m)),
            .p0_write   (cfg_write),
            .p0_mask    (cfg_wstrb),
            .p0_address (cfg_tone),
            .p0_wdata   (cfg_wdata),
            .p0_rdata   (access_rdata[m]),
            .p1_enable  (release_valid),
            .p1_address (release_tone),
            .p1_rdata   (coefficient_rdata[m])
        );
    end

    // read data
    // Port-0 data arrives after the falling edge, so each store's word is taken
    // by a register beside its pins before the select that crosses the die.
    logic [5:0][31:0] access_word;

    for (genvar m = 0; m < 6; m++) begin : g_capture
        always_ff @(posedge clk) begin
            if (access_issued && cfg_store == 3'(m)) begin
                access_word[m] <= access_rdata[m];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (access_captured) begin
            cfg_rdata <= access_word[cfg_store];
        end
    end

endmodule
