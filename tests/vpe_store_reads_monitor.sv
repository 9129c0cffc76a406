// Port 1 reads of the ten stores, against the rules of the Chameleon-VPE specification, sections "Sample store and
// release" (Release rule), "Alignment after reset" and "Resets". No output shows a read whose data is not used, so
// the reads are watched at the macros.

package vpe_store_reads_pkg;

    int stores;
    int reads;
    bit split;
    logic [8:0] address;

endpackage

module vpe_store_read_port (
    input wire       clk1,
    input wire       csb1,
    input wire [8:0] addr1
);

    import vpe_store_reads_pkg::*;

    initial stores++;

    // the macro takes csb1 and addr1 at the rising edge, so they are sampled half a cycle ahead
    always @(negedge clk1) begin
        if (csb1 !== 1'b1) begin
            if (reads > 0 && addr1 !== address)
                split = 1;
            address = addr1;
            reads++;
        end
    end

endmodule

module vpe_store_reads_monitor (
    input wire core_clk,
    input wire core_rst_n,
    input wire fab_rst_n,
    input wire test_mode
);

    import vpe_store_reads_pkg::*;

    localparam int STORES = 10;
    localparam int CORE_STAGES = 4;
    localparam int SPACING = 3;
    localparam int PRINTED = 10;

    // fab_rst_n reaches the store through two stages on core_clk, so a tone released before the store sees the
    // reset is read up to two edges after the port is first seen low, and that read continues the sequence
    localparam int FAB_IN_FLIGHT = 2;

    logic [CORE_STAGES-1:0] core_stage = '0;
    bit started;
    bit restart = 1;
    bit core_low;
    bit fab_low;
    int core_edge;
    int fab_seen_edge = -1000;
    int last_read_edge = -1000;
    logic [8:0] last_address;
    int checked;
    int core_resets;
    int restarts;
    int errors;

    function automatic void report(input string message);
        errors++;
        if (errors <= PRINTED)
            $display("STORE-READS ERROR at %0.3f ns (core edge %0d): %s", $realtime, core_edge, message);
    endfunction

    always @(posedge core_clk) begin
        bit held;
        bit continuing;
        core_edge++;

        // core domain held in reset in the cycle that ends at this edge
        held = test_mode ? !core_rst_n : !core_stage[CORE_STAGES-1];
        core_stage = {core_stage[CORE_STAGES-2:0], core_rst_n};
        if (held) begin
            if (!core_low)
                core_resets++;
            started = 1;
            restart = 1;
        end
        core_low = held;

        // fab reset, seen by the core side
        if (!fab_rst_n && !fab_low) begin
            fab_seen_edge = core_edge;
            restart = 1;
        end
        fab_low = !fab_rst_n;

        // reads taken at this edge
        if (started && reads > 0) begin
            checked++;
            if (reads != STORES || stores != STORES || split)
                report($sformatf("%0d of the %0d stores read port 1%s", reads, stores,
                                 split ? ", at different addresses" : ""));
            if (held)
                report($sformatf("tone %0d read inside the core reset", address));
            if (core_edge - last_read_edge < SPACING)
                report($sformatf("tone %0d read %0d edges after tone %0d", address, core_edge - last_read_edge,
                                 last_address));
            continuing = core_edge <= fab_seen_edge + FAB_IN_FLIGHT && last_read_edge < fab_seen_edge;
            if (restart && !continuing) begin
                if (address != 9'd0)
                    report($sformatf("tone %0d read first after a reset", address));
                restarts++;
                restart = 0;
            end else if (address != last_address + 9'd1) begin
                report($sformatf("tone %0d read after tone %0d", address, last_address));
            end
            last_read_edge = core_edge;
            last_address = address;
        end
        reads = 0;
        split = 0;
    end

    final begin
        if (!started)
            report("the core domain was never reset");
        else if (stores != STORES)
            report($sformatf("%0d stores are watched, not %0d", stores, STORES));
        $display("STORE-READS %s: %0d reads checked, %0d core resets, %0d starts at tone 0, %0d errors",
                 errors == 0 ? "PASS" : "FAIL", checked, core_resets, restarts, errors);
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 vpe_store_read_port u_store_read_port (
    .clk1  (clk1),
    .csb1  (csb1),
    .addr1 (addr1)
);

bind vpe vpe_store_reads_monitor u_store_reads_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .test_mode  (test_mode)
);
