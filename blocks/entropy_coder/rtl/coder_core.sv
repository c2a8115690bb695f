// Coder domain

module coder_core #(
    parameter int SYMBOL_BITS   = 8,
    parameter int RUN_BITS      = 8,
    parameter int MAX_CODE_BITS = 15,
    parameter int COUNT_BITS    = 8,
    parameter int WORD_BITS     = 32,
    parameter int TOKEN_DEPTH   = 4,
    localparam int SYMBOLS      = (1 << SYMBOL_BITS) + RUN_BITS + 1,
    localparam int INDEX_BITS   = $clog2(SYMBOLS),
    localparam int LENGTH_BITS  = $clog2(MAX_CODE_BITS + 1),
    localparam int AUX_BITS     = $clog2(RUN_BITS + 1),
    localparam int CLASS_BITS   = (RUN_BITS > 1) ? $clog2(RUN_BITS) : 1,
    localparam int EXTRA_BITS   = (RUN_BITS > 1) ? RUN_BITS - 1 : 1,
    localparam int TOKEN_BITS   = 2 * MAX_CODE_BITS + RUN_BITS - 1,
    localparam int FILL_BITS    = $clog2(WORD_BITS + TOKEN_BITS + 1),
    localparam int COMMAND_BITS = 3 + INDEX_BITS + LENGTH_BITS,
    localparam int BLOCK_BITS   = 16,
    localparam int STATUS_BITS  = 3 + BLOCK_BITS
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,
    input  logic [1:0]              control,

    input  logic                    in_valid,
    output logic                    in_ready,
    input  logic [SYMBOL_BITS-1:0]  in_data,
    input  logic                    in_last,

    output logic                    word_push,
    input  logic                    word_room,
    input  logic                    room_ahead,
    output logic [WORD_BITS-1:0]    word_data,
    output logic                    word_last,

    input  logic                    command_pending,
    input  logic [COMMAND_BITS-1:0] command_word,
    output logic                    command_start,
    output logic                    command_done,
    output logic [31:0]             command_response,

    output logic [STATUS_BITS-1:0]  status_data,
    input  logic                    status_idle
);

    logic enable;
    logic counting;

    assign enable   = control[0];
    assign counting = control[1];

    // Run-length stage. A pending command closes the input at the next block
    // boundary, and a command inside a block keeps it closed until it has run.
    logic                   engine_busy;
    logic                   run_open;
    logic                   run_idle;
    logic                   run_ending;
    logic                   token_valid;
    logic                   token_take;
    logic                   token_end;
    logic [SYMBOL_BITS-1:0] token_symbol;
    logic [RUN_BITS-1:0]    token_repeats;

    logic paused_command;

    assign run_open = enable && !engine_busy && !paused_command && !(command_pending && run_idle);

    run_length #(
        .SYMBOL_BITS (SYMBOL_BITS),
        .RUN_BITS    (RUN_BITS)
    ) u_run_length (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (in_valid),
        .in_open       (run_open),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_last       (in_last),
        .run_idle      (run_idle),
        .run_ending    (run_ending),
        .token_valid   (token_valid),
        .token_take    (token_take),
        .token_end     (token_end),
        .token_symbol  (token_symbol),
        .token_repeats (token_repeats)
    );

    // Split a run into its literal and, for repeats, a run class with extra
    // bits. The end of a block looks up the end code alone.
    logic                  has_literal;
    logic                  has_aux;
    logic [AUX_BITS-1:0]   aux_index;
    logic [CLASS_BITS-1:0] run_class;
    logic [EXTRA_BITS-1:0] extra;

    always_comb begin
        run_class = '0;
        for (int bit_index = 1; bit_index < RUN_BITS; bit_index++)
            if (token_repeats[bit_index])
                run_class = CLASS_BITS'(bit_index);
    end

    assign has_literal = !token_end;
    assign has_aux     = token_end || token_repeats != '0;
    assign aux_index   = token_end ? AUX_BITS'(RUN_BITS) : AUX_BITS'(run_class);
    assign extra       = EXTRA_BITS'(token_repeats) & ~(EXTRA_BITS'(1) << run_class);

    // Issue a lookup only when the token FIFO has room for every token in
    // flight, because the macro pipeline does not stall. The entry that the
    // packer surely frees at this edge counts as room. The exact take waits
    // on the output FIFO's half-rate read pointer, which is too late for the
    // lookup and the histogram.
    logic [$clog2(TOKEN_DEPTH):0] in_flight;
    logic                         packer_take;
    logic                         packer_sure_take;

    assign token_take = token_valid && (32'(in_flight) < TOKEN_DEPTH || packer_sure_take);

    always_ff @(posedge clk) begin
        if (rst)
            in_flight <= '0;
        else
            in_flight <= in_flight + $bits(in_flight)'(token_take) - $bits(in_flight)'(packer_take);
    end

    // Tables
    logic [31:0]            literal_entry;
    logic [31:0]            aux_entry;
    logic                   overflow_event;
    logic                   command_allowed;
    logic                   packer_idle;
    logic [INDEX_BITS-1:0]  count_index;
    logic                   count_clear;
    logic [COUNT_BITS-1:0]  count_value;

    // A command runs between blocks once the packer is empty, or inside a
    // block once the packer has taken every closed run.
    assign command_allowed = !token_valid && in_flight == '0
                           && ((run_idle && packer_idle)
                               || ((!enable || paused_command) && !run_idle && !run_ending));

    // Hold a command seen inside a block with ENABLE at 0 until it starts.
    // A stalled output keeps it waiting, and ENABLE may return meanwhile.
    always_ff @(posedge clk) begin
        if (rst || command_start || !command_pending)
            paused_command <= 1'b0;
        else if (!enable && !engine_busy && !run_idle && !run_ending)
            paused_command <= 1'b1;
    end

    code_tables #(
        .SYMBOL_BITS   (SYMBOL_BITS),
        .RUN_BITS      (RUN_BITS),
        .MAX_CODE_BITS (MAX_CODE_BITS),
        .COUNT_BITS    (COUNT_BITS)
    ) u_tables (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .lookup           (token_take),
        .lookup_literal   (token_symbol),
        .lookup_aux       (aux_index),
        .literal_entry    (literal_entry),
        .aux_entry        (aux_entry),
        .command_pending  (command_pending),
        .command_word     (command_word),
        .command_allowed  (command_allowed),
        .command_start    (command_start),
        .command_done     (command_done),
        .command_response (command_response),
        .engine_busy      (engine_busy),
        .overflow_event   (overflow_event),
        .count_index      (count_index),
        .count_clear      (count_clear),
        .count_value      (count_value)
    );

    histogram #(
        .SYMBOL_BITS (SYMBOL_BITS),
        .RUN_BITS    (RUN_BITS),
        .COUNT_BITS  (COUNT_BITS)
    ) u_histogram (
        .clk         (clk),
        .rst         (rst),
        .clear       (count_clear),
        .literal_hit (token_take && counting && has_literal),
        .literal     (token_symbol),
        .aux_hit     (token_take && counting && has_aux),
        .aux         (aux_index),
        .read        (engine_busy),
        .read_index  (count_index),
        .read_count  (count_value)
    );

    // Carry each token beside its lookup, three cycles
    logic [2:0]                   stage_valid;
    logic [2:0]                   stage_end;
    logic [2:0]                   stage_literal;
    logic [2:0]                   stage_aux;
    logic [2:0][CLASS_BITS-1:0]   stage_class;
    logic [2:0][EXTRA_BITS-1:0]   stage_extra;

    always_ff @(posedge clk) begin
        if (rst)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[1:0], token_take};
    end

    always_ff @(posedge clk) begin
        stage_end     <= {stage_end[1:0], token_end};
        stage_literal <= {stage_literal[1:0], has_literal};
        stage_aux     <= {stage_aux[1:0], has_aux};
        stage_class   <= {stage_class[1:0], token_end ? CLASS_BITS'(0) : run_class};
        stage_extra   <= {stage_extra[1:0], token_end ? EXTRA_BITS'(0) : extra};
    end

    // Assemble the codes and extra bits of a token, MSB first
    localparam int CODE_FIELD = 16;

    logic [LENGTH_BITS-1:0] literal_length;
    logic [LENGTH_BITS-1:0] aux_length;
    logic [FILL_BITS-1:0]   extra_length;
    logic [TOKEN_BITS-1:0]  literal_code;
    logic [TOKEN_BITS-1:0]  aux_code;
    logic [TOKEN_BITS-1:0]  extra_code;
    logic [TOKEN_BITS-1:0]  assembled;
    logic [FILL_BITS-1:0]   assembled_length;
    logic                   missing;

    assign literal_length = stage_literal[2] ? literal_entry[CODE_FIELD +: LENGTH_BITS] : '0;
    assign aux_length     = stage_aux[2] ? aux_entry[CODE_FIELD +: LENGTH_BITS] : '0;
    assign extra_length   = (stage_aux[2] && !stage_end[2]) ? FILL_BITS'(stage_class[2]) : '0;

    logic [CODE_FIELD-1:0] literal_mask;
    logic [CODE_FIELD-1:0] aux_mask;

    assign literal_mask = ~({CODE_FIELD{1'b1}} << literal_length);
    assign aux_mask     = ~({CODE_FIELD{1'b1}} << aux_length);
    assign literal_code = TOKEN_BITS'(literal_entry[CODE_FIELD-1:0] & literal_mask);
    assign aux_code     = TOKEN_BITS'(aux_entry[CODE_FIELD-1:0] & aux_mask);
    assign extra_code   = TOKEN_BITS'(stage_extra[2]);

    assign assembled = (literal_code << (FILL_BITS'(TOKEN_BITS) - FILL_BITS'(literal_length)))
                     | (aux_code << (FILL_BITS'(TOKEN_BITS) - FILL_BITS'(literal_length) - FILL_BITS'(aux_length)))
                     | (extra_code << (FILL_BITS'(TOKEN_BITS) - FILL_BITS'(literal_length) - FILL_BITS'(aux_length)
                                       - extra_length));
    assign assembled_length = FILL_BITS'(literal_length) + FILL_BITS'(aux_length) + extra_length;
    assign missing = stage_valid[2]
                   && ((stage_literal[2] && literal_length == '0) || (stage_aux[2] && aux_length == '0));

    // Token FIFO in front of the packer
    localparam int TOKEN_WIDTH = TOKEN_BITS + FILL_BITS + 1;

    logic [TOKEN_DEPTH-1:0][TOKEN_WIDTH-1:0] token_entry;
    logic [$clog2(TOKEN_DEPTH)-1:0]          token_write;
    logic [$clog2(TOKEN_DEPTH)-1:0]          token_read;
    logic [$clog2(TOKEN_DEPTH):0]            token_count;
    logic [TOKEN_BITS-1:0]                   packer_bits;
    logic [FILL_BITS-1:0]                    packer_length;
    logic                                    packer_end;

    always_ff @(posedge clk)
        if (stage_valid[2])
            token_entry[token_write] <= {stage_end[2], assembled_length, assembled};

    always_ff @(posedge clk) begin
        if (rst) begin
            token_write <= '0;
            token_read  <= '0;
            token_count <= '0;
        end else begin
            if (stage_valid[2])
                token_write <= token_write + 1'b1;
            if (packer_take)
                token_read <= token_read + 1'b1;
            token_count <= token_count + $bits(token_count)'(stage_valid[2]) - $bits(token_count)'(packer_take);
        end
    end

    assign {packer_end, packer_length, packer_bits} = token_entry[token_read];

    // Pack the stream into words
    bit_packer #(
        .TOKEN_BITS (TOKEN_BITS),
        .WORD_BITS  (WORD_BITS)
    ) u_packer (
        .clk          (clk),
        .rst          (rst),
        .token_valid  (token_count != '0),
        .token_take   (packer_take),
        .token_bits   (packer_bits),
        .token_length (packer_length),
        .token_end    (packer_end),
        .idle         (packer_idle),
        .word_push    (word_push),
        .word_room    (word_room),
        .room_ahead   (room_ahead),
        .sure_take    (packer_sure_take),
        .word_data    (word_data),
        .word_last    (word_last)
    );

    // Status for the bus domain
    logic [BLOCK_BITS-1:0] block_count;
    logic                  restart;
    logic                  missing_seen;
    logic                  overflow_seen;

    assign status_data = {restart, overflow_seen, missing_seen, block_count};

    always_ff @(posedge clk) begin
        if (rst) begin
            block_count   <= '0;
            restart       <= 1'b1;
            missing_seen  <= 1'b0;
            overflow_seen <= 1'b0;
        end else begin
            if (word_push && word_last)
                block_count <= block_count + 1'b1;
            if (status_idle) begin
                restart       <= 1'b0;
                missing_seen  <= missing;
                overflow_seen <= overflow_event;
            end else begin
                missing_seen  <= missing_seen | missing;
                overflow_seen <= overflow_seen | overflow_event;
            end
        end
    end

endmodule
