// Output FIFO into the half-rate domain

module output_fifo #(
    parameter int WIDTH = 33,
    parameter int DEPTH = 8,
    localparam int POINTER_BITS = $clog2(DEPTH)
) (
    // coder clock side
    input  logic             clk,
    input  logic             rst,
    input  logic             phase,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             room,
    output logic             room_ahead,

    // half-rate side
    input  logic             half_clk,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [POINTER_BITS:0]       write_pointer;
    logic [POINTER_BITS:0]       published_pointer;
    logic                        published_reset;
    logic [POINTER_BITS:0]       read_pointer;
    logic                        half_rst;
    logic                        held;
    logic                        open;
    logic                        offered;
    logic                        head_valid;
    logic                        load;

    // Write side
    always_ff @(posedge clk)
        if (push)
            entry[write_pointer[POINTER_BITS-1:0]] <= push_data;

    always_ff @(posedge clk) begin
        if (rst)
            write_pointer <= '0;
        else if (push)
            write_pointer <= write_pointer + 1'b1;
    end

    assign room = ~rst && (write_pointer - read_pointer) != (POINTER_BITS+1)'(DEPTH);

    // Register a room that holds through the next cycle whatever this cycle
    // pushes, so that the lookup's credit never waits on the half-rate read
    // pointer in the same cycle.
    always_ff @(posedge clk) begin
        if (rst)
            room_ahead <= 1'b0;
        else
            room_ahead <= (write_pointer - read_pointer) < (POINTER_BITS+1)'(DEPTH - 1);
    end

    // Publish the write pointer and the reset only at coder edges where the
    // half-rate clock falls (phase high), so that the half-rate registers
    // never sample a value that changes at their own edge.
    always_ff @(posedge clk) begin
        if (phase) begin
            published_pointer <= write_pointer;
            published_reset   <= rst;
        end
    end

    // Read side on the half-rate clock
    always_ff @(posedge half_clk)
        half_rst <= published_reset;

    // The port closes with the coder reset itself, ahead of the half-rate
    // registers, which take the reset a few edges later. The half-rate
    // registers see only the published reset, so a word offered while the
    // port closes is dropped with the rest of the stream.
    assign open       = ~published_reset & ~half_rst;
    assign offered    = held & open;
    assign out_valid  = offered & ~rst;
    assign head_valid = published_pointer != read_pointer;
    assign load       = head_valid && open && (!held || out_ready);

    always_ff @(posedge half_clk) begin
        if (half_rst) begin
            read_pointer <= '0;
            held         <= 1'b0;
        end else begin
            if (load)
                read_pointer <= read_pointer + 1'b1;
            if (load)
                held <= 1'b1;
            else if (offered && out_ready)
                held <= 1'b0;
        end
    end

    always_ff @(posedge half_clk)
        if (load)
            out_data <= entry[read_pointer[POINTER_BITS-1:0]];

endmodule
