module vpe_line_egress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        release_valid,
    input  logic        result_valid,
    input  logic [31:0] result_data,
    input  logic [1:0]  result_symbol,
    input  logic [8:0]  result_tone,

    output logic [31:0] m_line_tdata,
    output logic        m_line_tvalid,
    input  logic        m_line_tready,
    output logic [2:0]  m_line_tuser,
    output logic        m_line_tlast,

    output logic        line_room
);

    // result beat
    logic [35:0] result_beat;

    assign result_beat = {result_data, result_symbol, result_tone == 9'd0, result_tone == 9'd511};

    // skid entries behind the port register
    logic [2:0][35:0] skid_beat;
    logic [1:0]       skid_count;
    logic             port_free;
    logic             skid_pop;
    logic             skid_push;

    assign port_free = ~m_line_tvalid | m_line_tready;
    assign skid_pop = port_free & (skid_count != 2'd0);
    assign skid_push = result_valid & (~port_free | skid_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_line_tvalid <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (port_free) begin
                m_line_tvalid <= skid_pop | result_valid;
            end
            skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
        end
    end

    // port register
    // The marks are reset and change only with a beat, so they are never unknown.
    always_ff @(posedge clk) begin
        if (skid_pop) begin
            m_line_tdata <= skid_beat[0][35:4];
        end else if (port_free && result_valid) begin
            m_line_tdata <= result_beat[35:4];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_line_tuser <= 3'd0;
            m_line_tlast <= 1'b0;
        end else if (skid_pop) begin
            {m_line_tuser, m_line_tlast} <= skid_beat[0][3:0];
        end else if (port_free && result_valid) begin
            {m_line_tuser, m_line_tlast} <= result_beat[3:0];
        end
    end

    // skid shift and fill
    logic [1:0] skid_write_index;

    assign skid_write_index = skid_pop ? skid_count - 2'd1 : skid_count;

    always_ff @(posedge clk) begin
        if (skid_pop) begin
            skid_beat[0] <= skid_beat[1];
            skid_beat[1] <= skid_beat[2];
        end
        if (skid_push) begin
            skid_beat[skid_write_index] <= result_beat;
        end
    end

    // room for results in flight
    // A tone holds its entry from its release until it leaves the port,
    // because the lanes cannot be stopped.
    logic [2:0] in_flight;
    logic [2:0] in_flight_next;
    logic [2:0] occupied_next;

    assign in_flight_next = in_flight + 3'(release_valid) - 3'(result_valid);

    always_comb begin
        occupied_next = 3'(skid_count) + 3'(m_line_tvalid);
        if (result_valid) begin
            occupied_next = occupied_next + 3'd1;
        end
        if (m_line_tvalid & m_line_tready) begin
            occupied_next = occupied_next - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 3'd0;
            line_room <= 1'b0;
        end else begin
            in_flight <= in_flight_next;
            line_room <= (4'(in_flight_next) + 4'(occupied_next)) < 4'd4;
        end
    end

endmodule
