// Register bus and register file

module coder_registers #(
    parameter int SYMBOL_BITS   = 8,
    parameter int RUN_BITS      = 8,
    parameter int MAX_CODE_BITS = 15,
    parameter int COUNT_BITS    = 8,
    parameter int INDEX_BITS    = 9,
    parameter int LENGTH_BITS   = 4,
    localparam int COMMAND_BITS = 3 + INDEX_BITS + LENGTH_BITS,
    localparam int BLOCK_BITS   = 16,
    localparam int STATUS_BITS  = 3 + BLOCK_BITS
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    bus_sel,
    input  logic                    bus_write,
    input  logic [7:0]              bus_addr,
    input  logic [31:0]             bus_wdata,
    output logic [31:0]             bus_rdata,
    output logic                    bus_ready,

    output logic [1:0]              control,

    output logic                    command_send,
    output logic [COMMAND_BITS-1:0] command_word,
    input  logic                    command_idle,
    input  logic [31:0]             command_response,

    input  logic                    status_valid,
    input  logic [STATUS_BITS-1:0]  status_data
);

    localparam logic [7:0] ADDR_CONTROL     = 8'h00;
    localparam logic [7:0] ADDR_COMMAND     = 8'h01;
    localparam logic [7:0] ADDR_INDEX       = 8'h02;
    localparam logic [7:0] ADDR_LENGTH      = 8'h03;
    localparam logic [7:0] ADDR_RESULT      = 8'h04;
    localparam logic [7:0] ADDR_STATUS      = 8'h05;
    localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h06;
    localparam logic [7:0] ADDR_INFO        = 8'h07;

    logic [INDEX_BITS-1:0]  index;
    logic [LENGTH_BITS-1:0] length;
    logic [2:0]             flags;
    logic [BLOCK_BITS-1:0]  block_count;

    // Decode the access. A command write waits while the last command is
    // still running, which lasts until the coder is between blocks.
    logic command_write;
    logic access;
    logic write;
    logic read;

    assign command_write = bus_sel && bus_write && bus_addr == ADDR_COMMAND;
    assign bus_ready     = ~rst & ~(command_write & ~command_idle);
    assign access        = bus_sel & bus_ready;
    assign write         = access & bus_write;
    assign read          = access & ~bus_write;

    // Configuration registers
    always_ff @(posedge clk) begin
        if (rst) begin
            control <= '0;
            index   <= '0;
            length  <= '0;
        end else if (write) begin
            case (bus_addr)
                ADDR_CONTROL: control <= bus_wdata[1:0];
                ADDR_INDEX:   index   <= bus_wdata[INDEX_BITS-1:0];
                ADDR_LENGTH:  length  <= bus_wdata[LENGTH_BITS-1:0];
                default: ;
            endcase
        end
    end

    // Start a command with the index and length written before it
    assign command_send = write && bus_addr == ADDR_COMMAND;
    assign command_word = {bus_wdata[2:0], index, length};

    // Status from the coder domain
    always_ff @(posedge clk) begin
        if (rst) begin
            flags       <= '0;
            block_count <= '0;
        end else begin
            if (status_valid)
                block_count <= status_data[BLOCK_BITS-1:0];
            flags <= (flags & ~((write && bus_addr == ADDR_STATUS) ? bus_wdata[2:0] : 3'b000))
                   | (status_valid ? status_data[STATUS_BITS-1 -: 3] : 3'b000);
        end
    end

    // Read data leaves on the falling edge, so a read completes in one cycle
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (bus_addr)
            ADDR_CONTROL:     read_value[1:0] = control;
            ADDR_COMMAND:     read_value[0] = ~command_idle;
            ADDR_INDEX:       read_value[INDEX_BITS-1:0] = index;
            ADDR_LENGTH:      read_value[LENGTH_BITS-1:0] = length;
            ADDR_RESULT:      read_value = command_response;
            ADDR_STATUS:      read_value[2:0] = flags;
            ADDR_BLOCK_COUNT: read_value[BLOCK_BITS-1:0] = block_count;
            ADDR_INFO:        read_value = {8'(MAX_CODE_BITS), 8'(RUN_BITS), 8'(COUNT_BITS), 8'(SYMBOL_BITS)};
            default: ;
        endcase
    end

    always_ff @(negedge clk) begin
        if (rst)
            bus_rdata <= '0;
        else if (read)
            bus_rdata <= read_value;
    end

endmodule
