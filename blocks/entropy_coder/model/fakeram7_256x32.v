// Code table macro model

// Behavioral model with the macro's own ports. A write replaces the word,
// and read data is undefined after any cycle that is not a read, so the
// design captures it in the cycle after the read.
module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [31:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [31:0] words [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            words[addr_in] <= wd_in;
            rd_out         <= 32'bx;
        end else if (ce_in) begin
            rd_out <= words[addr_in];
        end else begin
            rd_out <= 32'bx;
        end
    end

endmodule
