// Run-length stage

module run_length #(
    parameter int SYMBOL_BITS = 8,
    parameter int RUN_BITS    = 8
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   in_valid,
    input  logic                   in_open,
    output logic                   in_ready,
    input  logic [SYMBOL_BITS-1:0] in_data,
    input  logic                   in_last,

    output logic                   run_idle,
    output logic                   run_ending,
    output logic                   token_valid,
    input  logic                   token_take,
    output logic                   token_end,
    output logic [SYMBOL_BITS-1:0] token_symbol,
    output logic [RUN_BITS-1:0]    token_repeats
);

    logic                   run_valid;
    logic [SYMBOL_BITS-1:0] run_symbol;
    logic [RUN_BITS-1:0]    run_repeats;
    logic                   ending;
    logic                   token_free;
    logic                   accept;
    logic                   extend;

    // A symbol is taken only while the token register can take the run it
    // may close, and never while the end of a block is being sent.
    assign token_free = ~token_valid | token_take;
    assign in_ready   = ~rst & in_open & ~ending & token_free;
    assign accept     = in_valid & in_ready;
    assign run_idle   = ~run_valid & ~ending;
    assign run_ending = ending;
    assign extend     = run_valid && in_data == run_symbol && run_repeats != '1;

    // Collect the run
    always_ff @(posedge clk) begin
        if (rst) begin
            run_valid <= 1'b0;
            ending    <= 1'b0;
        end else if (accept) begin
            run_valid <= 1'b1;
            ending    <= in_last;
        end else if (ending && token_free) begin
            run_valid <= 1'b0;
            ending    <= run_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            run_symbol  <= in_data;
            run_repeats <= extend ? run_repeats + 1'b1 : '0;
        end
    end

    // Send a closed run, then the end of the block
    always_ff @(posedge clk) begin
        if (rst)
            token_valid <= 1'b0;
        else if (accept)
            token_valid <= run_valid && !extend;
        else if (ending && token_free)
            token_valid <= 1'b1;
        else if (token_take)
            token_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (accept && run_valid && !extend) begin
            token_end     <= 1'b0;
            token_symbol  <= run_symbol;
            token_repeats <= run_repeats;
        end else if (!accept && ending && token_free) begin
            token_end     <= !run_valid;
            token_symbol  <= run_symbol;
            token_repeats <= run_repeats;
        end
    end

endmodule
