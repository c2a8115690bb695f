// Code histogram

module histogram #(
    parameter int SYMBOL_BITS = 8,
    parameter int RUN_BITS    = 8,
    parameter int COUNT_BITS  = 8,
    localparam int LITERALS   = 1 << SYMBOL_BITS,
    localparam int AUXES      = RUN_BITS + 1,
    localparam int SYMBOLS    = LITERALS + AUXES,
    localparam int INDEX_BITS = $clog2(SYMBOLS),
    localparam int AUX_BITS   = $clog2(AUXES)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   clear,

    input  logic                   literal_hit,
    input  logic [SYMBOL_BITS-1:0] literal,
    input  logic                   aux_hit,
    input  logic [AUX_BITS-1:0]    aux,

    // The bus reads only between blocks, when nothing is counted, so it
    // shares the banks' read ports with the increments.
    input  logic                   read,
    input  logic [INDEX_BITS-1:0]  read_index,
    output logic [COUNT_BITS-1:0]  read_count
);

    logic [LITERALS-1:0][COUNT_BITS-1:0] literal_count;
    logic [AUXES-1:0][COUNT_BITS-1:0]    aux_count;
    logic [SYMBOL_BITS-1:0]              literal_select;
    logic [AUX_BITS-1:0]                 aux_select;
    logic [COUNT_BITS-1:0]               literal_now;
    logic [COUNT_BITS-1:0]               aux_now;

    assign literal_select = read ? SYMBOL_BITS'(read_index) : literal;
    assign aux_select     = read ? AUX_BITS'(read_index - INDEX_BITS'(LITERALS)) : aux;
    assign literal_now    = literal_count[literal_select];
    assign aux_now        = (32'(aux_select) < AUXES) ? aux_count[aux_select] : '0;

    // One incrementer per bank; counts stop at their maximum
    always_ff @(posedge clk) begin
        if (rst || clear)
            literal_count <= '0;
        else if (literal_hit && literal_now != '1)
            literal_count[literal] <= literal_now + 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst || clear)
            aux_count <= '0;
        else if (aux_hit && aux_now != '1)
            aux_count[aux] <= aux_now + 1'b1;
    end

    assign read_count = (read_index < INDEX_BITS'(LITERALS)) ? literal_now
                      : (read_index < INDEX_BITS'(SYMBOLS)) ? aux_now : '0;

endmodule
