// Command crossing with response

module command_crossing #(
    parameter int WIDTH          = 16,
    parameter int RESPONSE_WIDTH = 32
) (
    input  logic                      src_clk,
    input  logic                      src_rst,
    input  logic                      src_send,
    input  logic [WIDTH-1:0]          src_data,
    output logic                      src_idle,
    output logic [RESPONSE_WIDTH-1:0] src_response,

    input  logic                      dst_clk,
    input  logic                      dst_rst,
    output logic                      dst_pending,
    output logic [WIDTH-1:0]          dst_data,
    input  logic                      dst_start,
    input  logic                      dst_done,
    input  logic [RESPONSE_WIDTH-1:0] dst_response
);

    logic                      request;
    logic [WIDTH-1:0]          held;
    logic [1:0]                ack_sync_stage;
    logic                      ack_seen;
    logic [1:0]                req_sync_stage;
    logic                      acknowledge;
    logic                      withdrawn;
    logic [RESPONSE_WIDTH-1:0] response;

    // Sender side. The request is a level that stays high until the
    // acknowledge returns, and a new one waits until the acknowledge has
    // fallen again.
    assign src_idle = ~src_rst & ~request & ~ack_sync_stage[1];

    always_ff @(posedge src_clk) begin
        if (src_rst)
            request <= 1'b0;
        else if (src_send && src_idle)
            request <= 1'b1;
        else if (ack_sync_stage[1])
            request <= 1'b0;
    end

    always_ff @(posedge src_clk)
        if (src_send && src_idle)
            held <= src_data;

    always_ff @(posedge src_clk)
        ack_sync_stage <= {ack_sync_stage[0], acknowledge};

    // Copy the response when the acknowledge arrives; it has been stable
    // for the two synchronizer cycles.
    always_ff @(posedge src_clk) begin
        if (src_rst)
            ack_seen <= 1'b0;
        else
            ack_seen <= ack_sync_stage[1];
    end

    always_ff @(posedge src_clk) begin
        if (src_rst)
            src_response <= '0;
        else if (ack_sync_stage[1] && !ack_seen)
            src_response <= response;
    end

    // Receiver side
    always_ff @(posedge dst_clk)
        req_sync_stage <= {req_sync_stage[0], request};

    // A request that falls while its command runs was withdrawn by a sender
    // reset. Its completion is then not acknowledged, so that a later
    // request is never taken for done.
    always_ff @(posedge dst_clk) begin
        if (dst_rst || dst_start)
            withdrawn <= 1'b0;
        else if (!req_sync_stage[1])
            withdrawn <= 1'b1;
    end

    always_ff @(posedge dst_clk) begin
        if (dst_rst)
            acknowledge <= 1'b0;
        else if (dst_done && !withdrawn && req_sync_stage[1])
            acknowledge <= 1'b1;
        else if (!req_sync_stage[1])
            acknowledge <= 1'b0;
    end

    always_ff @(posedge dst_clk)
        if (dst_done)
            response <= dst_response;

    assign dst_pending = ~dst_rst & req_sync_stage[1] & ~acknowledge;
    assign dst_data    = held;

endmodule
