module vpe_line_ingress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] s_line_tdata,
    input  logic        s_line_tvalid,
    output logic        s_line_tready,
    input  logic [2:0]  s_line_tuser,
    input  logic        s_line_tlast,

    output logic        item_valid,
    output logic [31:0] item_data,
    output logic        item_first,
    output logic        item_last,
    output logic [1:0]  item_symbol,
    input  logic        item_accept
);

    // beat layout {tlast, tuser, tdata}
    logic [35:0] port_beat;
    logic [35:0] head_beat;
    logic [35:0] skid_beat;
    logic        head_valid;
    logic        skid_valid;
    logic        take;
    logic        head_free;
    logic        skid_valid_next;

    assign port_beat = {s_line_tlast, s_line_tuser, s_line_tdata};
    assign take = s_line_tvalid & s_line_tready;
    assign head_free = ~head_valid | item_accept;

    // the skid entry fills only when the head is held, and tready is low while it is full
    assign skid_valid_next = head_free ? 1'b0 : (skid_valid | take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            s_line_tready <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= skid_valid | take;
            end
            skid_valid <= skid_valid_next;
            s_line_tready <= ~skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free && (skid_valid || take)) begin
            head_beat <= skid_valid ? skid_beat : port_beat;
        end
        if (!head_free && take) begin
            skid_beat <= port_beat;
        end
    end

    assign item_valid = head_valid;
    assign item_data = head_beat[31:0];
    assign item_first = head_beat[32];
    assign item_symbol = head_beat[34:33];
    assign item_last = head_beat[35];

endmodule
