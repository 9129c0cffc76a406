module vpe_async_fifo #(
    parameter int WIDTH = 68,
    parameter int DEPTH = 16
) (
    input  logic                   wr_clk,
    input  logic                   wr_rst_n,
    input  logic                   scan_en,
    input  logic                   wr_en,
    input  logic [WIDTH-1:0]       wr_data,
    output logic                   wr_full,
    output logic [$clog2(DEPTH):0] wr_level,
    output logic [$clog2(DEPTH):0] wr_read_pointer,

    input  logic                   rd_clk,
    input  logic                   rd_rst_n,
    input  logic                   rd_en,
    output logic                   rd_empty,
    output logic [WIDTH-1:0]       rd_data
);

    localparam int ADDR = $clog2(DEPTH);

    logic [ADDR:0]                write_binary;
    logic [ADDR:0]                write_binary_next;
    logic [ADDR:0]                write_gray;
    logic [ADDR:0]                write_gray_sync;
    logic [ADDR:0]                read_binary;
    logic [ADDR:0]                read_binary_next;
    logic [ADDR:0]                read_gray;
    logic [ADDR:0]                read_gray_sync;
    logic [ADDR:0]                read_binary_sync;
    logic                         write_take;
    logic                         read_take;
    logic [WIDTH-1:0]             storage [DEPTH];

    // write pointer
    assign write_take = wr_en & ~wr_full;
    assign write_binary_next = write_binary + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write_take) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // storage, one gated clock per entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] word;

        vpe_clock_gate u_clock_gate (
            .clk         (wr_clk),
            .enable      (write_take && (write_binary[ADDR-1:0] == ADDR'(entry))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= wr_data;
        end

        assign storage[entry] = word;
    end

    // read pointer as seen by the write side
    vpe_sync #(
        .WIDTH (ADDR + 1)
    ) u_read_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    for (genvar bit_index = 0; bit_index <= ADDR; bit_index++) begin : g_read_binary
        assign read_binary_sync[bit_index] = ^read_gray_sync[ADDR:bit_index];
    end

    assign wr_full = (write_gray[ADDR:ADDR-1] == ~read_gray_sync[ADDR:ADDR-1])
                   && (write_gray[ADDR-2:0] == read_gray_sync[ADDR-2:0]);
    assign wr_level = write_binary - read_binary_sync;
    assign wr_read_pointer = read_binary_sync;

    // write pointer as seen by the read side
    vpe_sync #(
        .WIDTH (ADDR + 1)
    ) u_write_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // read pointer and read register
    assign rd_empty = (read_gray == write_gray_sync);
    assign read_take = rd_en & ~rd_empty;
    assign read_binary_next = read_binary + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (read_take) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // storage words cross into rd_clk here, qualified by the synchronized write pointer
    always_ff @(posedge rd_clk) begin
        if (read_take) begin
            rd_data <= storage[read_binary[ADDR-1:0]];
        end
    end

    // checks
    always @(posedge wr_clk) begin
        if (wr_rst_n && write_take) begin
            level_bound: assert (wr_level < (ADDR + 1)'(DEPTH));
        end
    end

endmodule
