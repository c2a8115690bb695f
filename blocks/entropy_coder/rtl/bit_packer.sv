// Bit packer

module bit_packer #(
    parameter int TOKEN_BITS  = 37,
    parameter int WORD_BITS   = 32,
    localparam int FILL_BITS  = $clog2(WORD_BITS + TOKEN_BITS + 1),
    localparam int ACCUMULATOR_BITS = WORD_BITS + TOKEN_BITS
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    token_valid,
    output logic                    token_take,
    input  logic [TOKEN_BITS-1:0]   token_bits,
    input  logic [FILL_BITS-1:0]    token_length,
    input  logic                    token_end,
    output logic                    idle,

    output logic                    word_push,
    input  logic                    word_room,
    input  logic                    room_ahead,
    output logic                    sure_take,
    output logic [WORD_BITS-1:0]    word_data,
    output logic                    word_last
);

    // The accumulator holds the stream MSB first from its top bit down
    logic [ACCUMULATOR_BITS-1:0] accumulator;
    logic [FILL_BITS-1:0]        fill;
    logic                        closing;
    logic [FILL_BITS-1:0]        base;
    logic [ACCUMULATOR_BITS-1:0] shifted;
    logic [ACCUMULATOR_BITS-1:0] kept;
    logic [FILL_BITS-1:0]        filled;

    // Send a full word whenever there is room for it, and take a token
    // whenever what stays behind is less than a word. While a block closes,
    // its zero padding counts as filled.
    assign idle       = fill == '0 && !closing;
    assign word_push  = fill >= FILL_BITS'(WORD_BITS) && word_room;
    assign word_data  = accumulator[ACCUMULATOR_BITS-1 -: WORD_BITS];
    assign word_last  = closing && fill == FILL_BITS'(WORD_BITS);
    assign base       = word_push ? fill - FILL_BITS'(WORD_BITS) : fill;
    assign token_take = token_valid && !closing && base < FILL_BITS'(WORD_BITS);

    // Take that is certain from registers alone: with the room ahead, a full
    // word leaves at this edge whenever one is held.
    assign sure_take = token_valid && !closing
                     && (fill < FILL_BITS'(WORD_BITS) || (fill < FILL_BITS'(2 * WORD_BITS) && room_ahead));

    assign kept    = word_push ? accumulator << WORD_BITS : accumulator;
    assign shifted = {token_bits, (ACCUMULATOR_BITS-TOKEN_BITS)'(0)} >> base;
    assign filled  = base + token_length;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill    <= '0;
            closing <= 1'b0;
        end else if (token_take && token_end) begin
            fill    <= (filled + FILL_BITS'(WORD_BITS - 1)) & ~FILL_BITS'(WORD_BITS - 1);
            closing <= filled != '0;
        end else if (token_take) begin
            fill    <= filled;
        end else if (word_push) begin
            fill    <= base;
            closing <= closing && base != '0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            accumulator <= '0;
        else if (token_take)
            accumulator <= kept | shifted;
        else
            accumulator <= kept;
    end

endmodule
