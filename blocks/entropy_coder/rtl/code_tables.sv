// Code tables and their command engine

module code_tables #(
    parameter int SYMBOL_BITS   = 8,
    parameter int RUN_BITS      = 8,
    parameter int MAX_CODE_BITS = 15,
    parameter int COUNT_BITS    = 8,
    localparam int LITERALS     = 1 << SYMBOL_BITS,
    localparam int SYMBOLS      = LITERALS + RUN_BITS + 1,
    localparam int INDEX_BITS   = $clog2(SYMBOLS),
    localparam int LENGTH_BITS  = $clog2(MAX_CODE_BITS + 1),
    localparam int AUX_BITS     = $clog2(RUN_BITS + 1),
    localparam int COMMAND_BITS = 3 + INDEX_BITS + LENGTH_BITS,
    localparam int TALLY_BITS   = INDEX_BITS + 1,
    localparam int NEXT_BITS    = MAX_CODE_BITS + 1
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    // lookup
    input  logic                        lookup,
    input  logic [SYMBOL_BITS-1:0]      lookup_literal,
    input  logic [AUX_BITS-1:0]         lookup_aux,
    output logic [31:0]                 literal_entry,
    output logic [31:0]                 aux_entry,

    // commands
    input  logic                        command_pending,
    input  logic [COMMAND_BITS-1:0]     command_word,
    input  logic                        command_allowed,
    output logic                        command_start,
    output logic                        command_done,
    output logic [31:0]                 command_response,
    output logic                        engine_busy,
    output logic                        overflow_event,

    // histogram access
    output logic [INDEX_BITS-1:0]       count_index,
    output logic                        count_clear,
    input  logic [COUNT_BITS-1:0]       count_value
);

    localparam logic [2:0] OP_WRITE_LENGTH = 3'd1;
    localparam logic [2:0] OP_READ_ENTRY   = 3'd2;
    localparam logic [2:0] OP_BUILD        = 3'd3;
    localparam logic [2:0] OP_READ_COUNT   = 3'd4;
    localparam logic [2:0] OP_CLEAR_COUNTS = 3'd5;

    typedef enum logic [3:0] {
        IDLE, WRITE, READ, READ_WAIT, READ_TAKE, COUNT_READ, CLEAR,
        TALLY, SUM, ASSIGN, ASSIGN_WAIT, ASSIGN_TAKE, ASSIGN_WRITE, DONE
    } state_t;

    state_t                 state;
    logic [2:0]             opcode;
    logic [INDEX_BITS-1:0]  index;
    logic [LENGTH_BITS-1:0] length;
    logic                   overflow;

    // Engine port to the macros
    logic                   engine_read;
    logic                   engine_write;
    logic [INDEX_BITS-1:0]  engine_index;
    logic [31:0]            engine_data;

    // Macros with registered pins
    logic [1:0]             ram_ce;
    logic [1:0]             ram_we;
    logic [1:0][7:0]        ram_addr;
    logic [1:0][31:0]       ram_wdata;
    logic [1:0][31:0]       ram_rdata;
    logic                   engine_aux;

    assign engine_aux = engine_index >= INDEX_BITS'(LITERALS);

    always_ff @(posedge clk) begin
        if (rst) begin
            ram_ce <= '0;
        end else if (engine_read || engine_write) begin
            ram_ce <= engine_aux ? 2'b10 : 2'b01;
        end else begin
            ram_ce <= {lookup, lookup};
        end
    end

    always_ff @(posedge clk) begin
        ram_we <= (engine_write && !engine_aux) ? 2'b01 : (engine_write && engine_aux) ? 2'b10 : 2'b00;
        if (engine_read || engine_write) begin
            ram_addr[0]  <= 8'(engine_index);
            ram_addr[1]  <= 8'(engine_index - INDEX_BITS'(LITERALS));
            ram_wdata[0] <= engine_data;
            ram_wdata[1] <= engine_data;
        end else begin
            ram_addr[0] <= 8'(lookup_literal);
            ram_addr[1] <= 8'(lookup_aux);
        end
    end

    fakeram7_256x32 u_literal_ram (
        .clk     (clk),
        .ce_in   (ram_ce[0]),
        .we_in   (ram_we[0]),
        .addr_in (ram_addr[0]),
        .wd_in   (ram_wdata[0]),
        .rd_out  (ram_rdata[0])
    );

    fakeram7_256x32 u_aux_ram (
        .clk     (clk),
        .ce_in   (ram_ce[1]),
        .we_in   (ram_we[1]),
        .addr_in (ram_addr[1]),
        .wd_in   (ram_wdata[1]),
        .rd_out  (ram_rdata[1])
    );

    // Capture read data in the cycle after the read
    logic [1:0] read_done;

    always_ff @(posedge clk) begin
        if (rst)
            read_done <= '0;
        else
            read_done <= ram_ce & ~ram_we;
    end

    always_ff @(posedge clk) begin
        if (read_done[0])
            literal_entry <= ram_rdata[0];
        if (read_done[1])
            aux_entry <= ram_rdata[1];
    end

    // Command engine
    logic [2:0]             tally_valid;
    logic [2:0]             tally_aux;
    logic                   tally_issued;
    logic                   entry_aux;
    logic [LENGTH_BITS-1:0] entry_length;
    logic [LENGTH_BITS-1:0] sum_length;
    logic                   last_index;
    logic                   last_length;

    assign command_start = state == IDLE && command_pending && command_allowed;
    assign engine_busy   = state != IDLE;
    assign last_index    = index == INDEX_BITS'(SYMBOLS - 1);
    assign last_length   = sum_length == LENGTH_BITS'(MAX_CODE_BITS - 1);
    assign entry_aux     = (state == TALLY) ? tally_aux[2] : index >= INDEX_BITS'(LITERALS);
    assign entry_length  = entry_aux ? aux_entry[16 +: LENGTH_BITS] : literal_entry[16 +: LENGTH_BITS];

    // Engine states; a read's entry is ready three states after its issue
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (command_start) begin
                        case (command_word[COMMAND_BITS-1 -: 3])
                            OP_WRITE_LENGTH: state <= WRITE;
                            OP_READ_ENTRY:   state <= READ;
                            OP_BUILD:        state <= TALLY;
                            OP_READ_COUNT:   state <= COUNT_READ;
                            OP_CLEAR_COUNTS: state <= CLEAR;
                            default:         state <= DONE;
                        endcase
                    end
                WRITE:        state <= DONE;
                READ:         state <= READ_WAIT;
                READ_WAIT:    state <= READ_TAKE;
                READ_TAKE:    state <= DONE;
                COUNT_READ:   state <= DONE;
                CLEAR:        state <= DONE;
                TALLY:        if (tally_issued && tally_valid == '0) state <= SUM;
                SUM:          if (last_length) state <= ASSIGN;
                ASSIGN:       state <= ASSIGN_WAIT;
                ASSIGN_WAIT:  state <= ASSIGN_TAKE;
                ASSIGN_TAKE:  state <= ASSIGN_WRITE;
                ASSIGN_WRITE: if (last_index) state <= DONE; else state <= ASSIGN;
                DONE:         state <= IDLE;
                default:      state <= IDLE;
            endcase
        end
    end

    // Walk the indices, once for the tally and once for the assignment
    always_ff @(posedge clk) begin
        if (command_start) begin
            opcode       <= command_word[COMMAND_BITS-1 -: 3];
            index        <= command_word[LENGTH_BITS +: INDEX_BITS];
            length       <= command_word[LENGTH_BITS-1:0];
            tally_issued <= 1'b0;
            if (command_word[COMMAND_BITS-1 -: 3] == OP_BUILD)
                index <= '0;
        end else if (state == TALLY && !tally_issued) begin
            if (last_index)
                tally_issued <= 1'b1;
            else
                index <= index + 1'b1;
        end else if (state == SUM) begin
            index <= '0;
        end else if (state == ASSIGN_WRITE && !last_index) begin
            index <= index + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tally_valid <= '0;
        end else begin
            tally_valid <= {tally_valid[1:0], state == TALLY && !tally_issued};
        end
    end

    always_ff @(posedge clk)
        tally_aux <= {tally_aux[1:0], index >= INDEX_BITS'(LITERALS)};

    // Canonical code registers, clocked through a clock gate only while a
    // build runs. In shift mode the gate's test enable passes every test
    // clock edge.
    logic build_enable;
    logic build_clk;

    assign build_enable = command_start || state == TALLY || state == SUM || state == ASSIGN_WRITE;

    ICGx1_ASAP7_75t_R u_build_clk_gate (
        .CLK  (clk),
        .ENA  (build_enable),
        .SE   (scan_en),
        .GCLK (build_clk)
    );

    logic [MAX_CODE_BITS:0][TALLY_BITS-1:0] tally;
    logic [MAX_CODE_BITS:0][NEXT_BITS-1:0]  next_code;
    logic [NEXT_BITS:0]                     code;
    logic [NEXT_BITS:0]                     subtotal;
    logic [NEXT_BITS-1:0]                   assigned;

    assign subtotal = code + (NEXT_BITS+1)'(tally[sum_length]);
    assign assigned = next_code[entry_length];

    // Count the codes of each length
    always_ff @(posedge build_clk) begin
        if (command_start)
            tally <= '0;
        else if (state == TALLY && tally_valid[2] && entry_length != '0)
            tally[entry_length] <= tally[entry_length] + 1'b1;
    end

    // Find the first code of each length, then hand the codes out in symbol
    // order
    always_ff @(posedge build_clk) begin
        if (state != SUM) begin
            sum_length <= '0;
            code       <= '0;
        end else begin
            sum_length <= sum_length + 1'b1;
            code       <= subtotal << 1;
        end
    end

    always_ff @(posedge build_clk) begin
        if (state == SUM)
            next_code[sum_length + 1'b1] <= NEXT_BITS'(subtotal << 1);
        else if (state == ASSIGN_WRITE && entry_length != '0)
            next_code[entry_length] <= assigned + 1'b1;
    end

    // Flag a set of lengths that no prefix code can have
    always_ff @(posedge clk) begin
        if (command_start)
            overflow <= 1'b0;
        else if (state == SUM && subtotal > ((NEXT_BITS+1)'(1) << sum_length))
            overflow <= 1'b1;
        else if (state == ASSIGN_WRITE && entry_length != '0 && assigned >= (NEXT_BITS'(1) << entry_length))
            overflow <= 1'b1;
    end

    always_comb begin
        engine_read  = 1'b0;
        engine_write = 1'b0;
        engine_index = index;
        engine_data  = '0;
        case (state)
            WRITE: begin
                engine_write = 1'b1;
                engine_data  = 32'(length) << 16;
            end
            READ, ASSIGN:
                engine_read = 1'b1;
            TALLY:
                engine_read = !tally_issued;
            ASSIGN_WRITE: begin
                engine_write = 1'b1;
                engine_data  = (32'(entry_length) << 16)
                             | ((entry_length != '0) ? 32'(MAX_CODE_BITS'(assigned)) : 32'(0));
            end
            default: ;
        endcase
    end

    // Answer the command
    always_comb begin
        case (opcode)
            OP_READ_ENTRY: command_response = entry_aux ? aux_entry : literal_entry;
            OP_READ_COUNT: command_response = 32'(count_value);
            OP_BUILD:      command_response = 32'(overflow);
            default:       command_response = '0;
        endcase
    end

    assign command_done   = state == DONE;
    assign overflow_event = command_done && opcode == OP_BUILD && overflow;
    assign count_index    = index;
    assign count_clear    = state == CLEAR;

endmodule
