// Status crossing

module status_crossing #(
    parameter int WIDTH = 8,
    parameter logic [WIDTH-1:0] CLEAR_MASK = '0
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_idle,

    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic             dst_valid,
    output logic [WIDTH-1:0] dst_data
);

    logic             request;
    logic [WIDTH-1:0] held;
    logic [1:0]       ack_sync_stage;
    logic [1:0]       req_sync_stage;
    logic             acknowledge;

    // Sender side, which sends a new word whenever the last one is taken
    assign src_idle = ~src_rst & (request == ack_sync_stage[1]);

    always_ff @(posedge src_clk) begin
        if (src_rst)
            request <= 1'b0;
        else if (src_idle)
            request <= ~request;
    end

    // The held word is not reset, so that a word in flight stays stable
    // through a sender reset. Only the CLEAR_MASK bits (event flags) are
    // cleared, and an event can then only be lost.
    always_ff @(posedge src_clk) begin
        if (src_rst)
            held <= held & ~CLEAR_MASK;
        else if (src_idle)
            held <= src_data;
    end

    always_ff @(posedge src_clk)
        ack_sync_stage <= {ack_sync_stage[0], acknowledge};

    // Receiver side. Every word is taken at once, and in reset unread, so a
    // receiver reset absorbs a word in flight.
    always_ff @(posedge dst_clk)
        req_sync_stage <= {req_sync_stage[0], request};

    always_ff @(posedge dst_clk)
        acknowledge <= req_sync_stage[1];

    assign dst_valid = ~dst_rst & (req_sync_stage[1] != acknowledge);
    assign dst_data  = held;

endmodule
