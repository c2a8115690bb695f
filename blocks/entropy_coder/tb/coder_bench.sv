// Entropy coder bench

`timescale 1ns/1ps

module coder_bench #(
    parameter int RUN_BITS      = 8,
    parameter int MAX_CODE_BITS = 15,
    parameter int COUNT_BITS    = 8,
    parameter int WORD_BITS     = 32,
    parameter int SCAN_CHAINS   = 18
) (
    output logic                   coder_clk,
    output logic                   coder_rst_n,
    output logic                   in_valid,
    input  logic                   in_ready,
    output logic [7:0]             in_data,
    output logic                   in_last,
    input  logic                   out_phase,
    input  logic                   out_valid,
    output logic                   out_ready,
    input  logic [WORD_BITS-1:0]   out_data,
    input  logic                   out_last,

    output logic                   bus_clk,
    output logic                   bus_rst_n,
    output logic                   bus_sel,
    output logic                   bus_write,
    output logic [7:0]             bus_addr,
    output logic [31:0]            bus_wdata,
    input  logic [31:0]            bus_rdata,
    input  logic                   bus_ready,

    output logic                   test_clk,
    output logic                   test_mode,
    output logic                   scan_en,
    output logic [SCAN_CHAINS-1:0] scan_in,
    input  logic [SCAN_CHAINS-1:0] scan_out
);

    localparam logic [7:0] ADDR_CONTROL     = 8'h00;
    localparam logic [7:0] ADDR_COMMAND     = 8'h01;
    localparam logic [7:0] ADDR_INDEX       = 8'h02;
    localparam logic [7:0] ADDR_LENGTH      = 8'h03;
    localparam logic [7:0] ADDR_RESULT      = 8'h04;
    localparam logic [7:0] ADDR_STATUS      = 8'h05;
    localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h06;
    localparam logic [7:0] ADDR_INFO        = 8'h07;

    localparam int OP_WRITE_LENGTH = 1;
    localparam int OP_READ_ENTRY   = 2;
    localparam int OP_BUILD        = 3;
    localparam int OP_READ_COUNT   = 4;
    localparam int OP_CLEAR_COUNTS = 5;

    localparam int LITERALS  = 256;
    localparam int SYMBOLS   = LITERALS + RUN_BITS + 1;
    localparam int END_CODE  = LITERALS + RUN_BITS;
    localparam int MAX_RUN   = 1 << RUN_BITS;
    localparam logic [31:0] INFO = {8'(MAX_CODE_BITS), 8'(RUN_BITS), 8'(COUNT_BITS), 8'd8};

    // Run settings
    string test_name;
    int    seed;
    int    draw_seed;
    real   coder_period;
    real   bus_period;
    real   coder_skew;
    real   bus_skew;
    bit    stalls;
    real   access_limit;
    int    failures;

    // Code table: lengths as written and the canonical codes of the model
    int    code_length [SYMBOLS];
    int    code_value  [SYMBOLS];
    int    used_literal [$];
    bit    table_valid;

    // Expected words, each with its last flag on top
    logic [WORD_BITS:0] expected [$];
    int    expected_count [SYMBOLS];
    int    blocks_done;
    int    blocks_aborted;
    int    words_seen;
    int    coder_cycle;
    int    first_input_cycle;
    int    last_output_cycle;

    // Symbol transfers of the block in progress
    int    block_symbols;
    int    first_symbol_cycle;
    int    last_symbol_cycle;

    // Symbol offered and word taken in the first cycle after a reset
    bit offer_now;
    bit ready_now;

    task automatic fail(input string message);
        $display("FAIL at %0t: %s", $realtime, message);
        failures++;
    endtask

    // End the run on a stall, so that it fails instead of waiting for the
    // watchdog
    task automatic stop_run(input string message);
        fail(message);
        $display("%0d words checked, %0d blocks counted", words_seen, blocks_done);
        $display("BENCH FAIL");
        $finish;
    endtask

    // Clocks
    initial begin
        coder_clk = 1'b0;
        bus_clk   = 1'b0;
        test_clk  = 1'b0;
    end

    always @(posedge coder_clk)
        coder_cycle <= coder_cycle + 1;

    // Drive points, a fifth of a period after each rising edge
    real coder_drive_time;
    real bus_drive_time;

    task automatic coder_align();
        if ($realtime != coder_drive_time) begin
            @(posedge coder_clk);
            #(coder_skew);
            coder_drive_time = $realtime;
        end
    endtask

    task automatic bus_align();
        if ($realtime != bus_drive_time) begin
            @(posedge bus_clk);
            #(bus_skew);
            bus_drive_time = $realtime;
        end
    endtask

    task automatic bus_wait(input int cycles);
        repeat (cycles) @(posedge bus_clk);
        #(bus_skew);
        bus_drive_time = $realtime;
    endtask

    // Register bus access; gives up when the bus domain enters reset and
    // stops the run when bus_ready stays low for longer than access_limit
    task automatic bus_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] value, output bit done);
        bit  ready;
        bit  in_reset;
        real start;
        bus_align();
        start = $realtime;
        bus_sel   = 1'b1;
        bus_write = write;
        bus_addr  = addr;
        bus_wdata = data;
        done = 1'b0;
        in_reset = 1'b0;
        while (!done && !in_reset) begin
            @(posedge bus_clk);
            ready    = bus_ready;
            in_reset = !bus_rst_n;
            value    = bus_rdata;
            #(bus_skew);
            bus_drive_time = $realtime;
            done = ready && !in_reset;
            if (!done && !in_reset && $realtime - start > access_limit)
                stop_run($sformatf("bus stalled: %s of register %02h with bus_ready low for %0.1f ns",
                                   write ? "write" : "read", addr, $realtime - start));
        end
        bus_sel = 1'b0;
    endtask

    task automatic bus_write_word(input logic [7:0] addr, input int data);
        logic [31:0] unused;
        bit          done;
        bus_access(1'b1, addr, data, unused, done);
    endtask

    task automatic bus_read_word(input logic [7:0] addr, output logic [31:0] value);
        bit done;
        bus_access(1'b0, addr, '0, value, done);
    endtask

    task automatic bus_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] want);
        logic [31:0] value;
        bus_read_word(addr, value);
        if ((value & mask) !== want)
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", addr, value, want, mask));
    endtask

    // Poll COMMAND until the command in flight has completed
    task automatic wait_command(input int opcode);
        logic [31:0] value;
        real start;
        start = $realtime;
        value = 32'h1;
        while (value[0] === 1'b1 && bus_rst_n) begin
            if ($realtime - start > access_limit)
                stop_run($sformatf("command %0d still running after %0.1f ns", opcode, $realtime - start));
            bus_read_word(ADDR_COMMAND, value);
        end
    endtask

    // Run one command and wait for its result
    task automatic run_command(input int opcode, input int index, input int length, output logic [31:0] result);
        bus_write_word(ADDR_INDEX, index);
        bus_write_word(ADDR_LENGTH, length);
        bus_write_word(ADDR_COMMAND, opcode);
        wait_command(opcode);
        bus_read_word(ADDR_RESULT, result);
    endtask

    // Draw code lengths that form a prefix code, with some literals unused
    task automatic draw_lengths(input bit every_literal = 1'b0);
        int used;
        int start;
        int kraft;
        used_literal.delete();
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
            code_length[symbol] = 0;
        used = $urandom_range(12, LITERALS);
        for (int count = 0; count < used; count++)
            code_length[$urandom_range(0, LITERALS - 1)] = 1;
        if (every_literal)
            for (int symbol = 0; symbol < LITERALS; symbol++)
                code_length[symbol] = 1;
        for (int symbol = LITERALS; symbol < SYMBOLS; symbol++)
            code_length[symbol] = 1;
        used = 0;
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
            used += code_length[symbol];
        start = 0;
        while ((1 << start) < used)
            start++;
        kraft = 0;
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
            if (code_length[symbol] != 0) begin
                code_length[symbol] = start;
                kraft += 1 << (MAX_CODE_BITS - start);
            end

        // Shorten and lengthen codes at random while the Kraft sum allows
        for (int step = 0; step < 4 * SYMBOLS; step++) begin
            int symbol;
            int weight;
            symbol = $urandom_range(0, SYMBOLS - 1);
            weight = 1 << (MAX_CODE_BITS - code_length[symbol]);
            if (code_length[symbol] == 0) begin
                // unused symbol, left out
            end else if ($urandom_range(0, 1) && code_length[symbol] > 1 && kraft + weight <= (1 << MAX_CODE_BITS)) begin
                kraft += weight;
                code_length[symbol]--;
            end else if (code_length[symbol] < MAX_CODE_BITS) begin
                code_length[symbol]++;
                kraft -= weight / 2;
            end
        end
        for (int symbol = 0; symbol < LITERALS; symbol++)
            if (code_length[symbol] != 0)
                used_literal.push_back(symbol);
    endtask

    // Canonical codes in symbol order, as the reference for the build
    task automatic model_codes();
        int count [MAX_CODE_BITS + 1];
        int next  [MAX_CODE_BITS + 1];
        int code;
        for (int bits = 0; bits <= MAX_CODE_BITS; bits++)
            count[bits] = 0;
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
            if (code_length[symbol] != 0)
                count[code_length[symbol]]++;
        code = 0;
        next[0] = 0;
        for (int bits = 1; bits <= MAX_CODE_BITS; bits++) begin
            code = (code + count[bits - 1]) << 1;
            next[bits] = code;
        end
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            code_value[symbol] = 0;
            if (code_length[symbol] != 0) begin
                code_value[symbol] = next[code_length[symbol]];
                next[code_length[symbol]]++;
            end
        end
    endtask

    // Load the lengths, build the table and check the build's result
    task automatic program_table(input bit every_literal = 1'b0);
        draw_lengths(every_literal);
        load_table();
    endtask

    task automatic load_table();
        logic [31:0] result;
        model_codes();
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            bus_write_word(ADDR_INDEX, symbol);
            bus_write_word(ADDR_LENGTH, code_length[symbol]);
            bus_write_word(ADDR_COMMAND, OP_WRITE_LENGTH);
        end
        run_command(OP_BUILD, 0, 0, result);
        if (result !== 32'h0)
            fail($sformatf("build of a prefix code reports %08h", result));
        table_valid = 1'b1;
        $display("[%0t] table built, %0d literals coded", $realtime, used_literal.size());
    endtask

    function automatic logic [31:0] table_entry(input int symbol);
        return (32'(code_length[symbol]) << 16) | 32'(code_value[symbol]);
    endfunction

    task automatic check_entries(input int samples);
        for (int count = 0; count < samples; count++) begin
            int symbol;
            logic [31:0] result;
            symbol = (samples >= SYMBOLS) ? count : $urandom_range(0, SYMBOLS - 1);
            run_command(OP_READ_ENTRY, symbol, 0, result);
            if (result !== ((32'(code_length[symbol]) << 16) | 32'(code_value[symbol])))
                fail($sformatf("entry %0d reads %08h, expected length %0d code %0h", symbol, result,
                               code_length[symbol], code_value[symbol]));
        end
    endtask

    // Reference model of one block: runs, codes, padding and words
    bit stream [$];
    int symbols [$];

    // Runs closed before a paused command are coded with the tables saved
    // here, the later ones with the tables that the command left
    int pause_symbols;
    int closed_length [SYMBOLS];
    int closed_value  [SYMBOLS];

    task automatic model_block();
        int position;
        stream.delete();
        position = 0;
        while (position < symbols.size()) begin
            int run;
            int symbol;
            bit closed;
            symbol = symbols[position];
            run = 1;
            while (position + run < symbols.size() && symbols[position + run] == symbol && run < MAX_RUN)
                run++;
            closed = position + run < pause_symbols;
            put_code(symbol, closed);
            if (run > 1) begin
                int repeats;
                int class_index;
                repeats = run - 1;
                class_index = 0;
                while ((2 << class_index) <= repeats)
                    class_index++;
                put_code(LITERALS + class_index, closed);
                for (int bit_index = class_index - 1; bit_index >= 0; bit_index--)
                    stream.push_back(repeats[bit_index]);
            end
            position += run;
        end
        put_code(END_CODE);
        while (stream.size() % WORD_BITS != 0)
            stream.push_back(1'b0);
        for (int word = 0; word < stream.size() / WORD_BITS; word++) begin
            logic [WORD_BITS-1:0] value;
            for (int bit_index = 0; bit_index < WORD_BITS; bit_index++)
                value[WORD_BITS - 1 - bit_index] = stream[word * WORD_BITS + bit_index];
            expected.push_back({word == stream.size() / WORD_BITS - 1, value});
        end
    endtask

    task automatic put_code(input int symbol, input bit closed = 1'b0);
        int length;
        int value;
        length = closed ? closed_length[symbol] : code_length[symbol];
        value  = closed ? closed_value[symbol] : code_value[symbol];
        expected_count[symbol]++;
        for (int bit_index = length - 1; bit_index >= 0; bit_index--)
            stream.push_back(value[bit_index]);
    endtask

    // Draw a block with runs of every class
    task automatic draw_block();
        draw_runs(($urandom_range(0, 7) == 0) ? $urandom_range(1, 3) : $urandom_range(10, 160));
    endtask

    task automatic draw_runs(input int size);
        symbols.delete();
        while (symbols.size() < size) begin
            int symbol;
            int run;
            symbol = used_literal[$urandom_range(0, used_literal.size() - 1)];
            case ($urandom_range(0, 9))
                0:       run = $urandom_range(MAX_RUN - 2, MAX_RUN + 40);
                1, 2:    run = $urandom_range(2, 20);
                default: run = 1;
            endcase
            repeat (run)
                symbols.push_back(symbol);
        end
    endtask

    // Input and output held by the stalled pause
    bit hold_input;
    bit hold_output;

    // Send one block, closing it with in_last. Its words are expected from
    // the start, because the first ones leave before the block ends.
    task automatic send_block(output bit aborted);
        draw_block();
        send_symbols(aborted);
    endtask

    task automatic send_symbols(output bit aborted, input bit model_later = 1'b0);
        int accepted_count;
        if (!model_later)
            model_block();
        aborted = 1'b0;
        accepted_count = 0;
        block_symbols = 0;
        coder_align();
        for (int index = 0; index < symbols.size() && !aborted; index++) begin
            bit accepted;
            in_data  = 8'(symbols[index]);
            in_last  = index == symbols.size() - 1;
            accepted = 1'b0;
            while (!accepted && !aborted) begin
                in_valid  = !hold_input && (!stalls || offer_now || $urandom_range(0, 3) != 0);
                offer_now = 1'b0;
                @(posedge coder_clk);
                accepted = in_valid && in_ready;
                aborted  = !coder_rst_n;
                #(coder_skew);
                coder_drive_time = $realtime;
            end
            if (accepted) begin
                accepted_count++;
                block_symbols++;
                if (block_symbols == 1)
                    first_symbol_cycle = coder_cycle;
                last_symbol_cycle = coder_cycle;
            end
            if (accepted && first_input_cycle < 0)
                first_input_cycle = coder_cycle;
        end
        in_valid = 1'b0;
        in_last  = 1'b0;
        if (aborted && accepted_count > 0)
            blocks_aborted++;
        else if (!aborted)
            blocks_done++;
    endtask

    // Check every word at the coder edge that ends a phase
    always begin
        @(posedge coder_clk);
        if (out_phase === 1'b1 && out_valid === 1'b1 && out_ready) begin
            if (expected.size() == 0) begin
                fail($sformatf("unexpected word %h", out_data));
            end else begin
                logic [WORD_BITS:0] want;
                want = expected.pop_front();
                if ({out_last, out_data} !== want)
                    fail($sformatf("word %0d is last %b data %h, expected last %b data %h",
                                   words_seen, out_last, out_data, want[WORD_BITS], want[WORD_BITS-1:0]));
            end
            words_seen++;
            last_output_cycle = coder_cycle;
        end
        #(coder_skew);
        out_ready = !hold_output && (!stalls || !coder_rst_n || ready_now || $urandom_range(0, 3) != 0);
        ready_now = 1'b0;
    end

    // Ports stay closed while their domain is in reset
    int coder_reset_cycles;
    int bus_reset_cycles;

    always @(posedge coder_clk) begin
        coder_reset_cycles <= coder_rst_n ? 0 : coder_reset_cycles + 1;
        if (coder_reset_cycles >= 2 && (in_ready !== 1'b0 || out_valid !== 1'b0))
            fail("coder port open during coder reset");
    end

    always @(posedge bus_clk) begin
        bus_reset_cycles <= bus_rst_n ? 0 : bus_reset_cycles + 1;
        if (bus_reset_cycles >= 2 && bus_ready !== 1'b0)
            fail("bus port open during bus reset");
    end

    // Reset of one domain alone
    real slower;

    task automatic coder_reset();
        @(posedge coder_clk);
        #(coder_skew);
        coder_rst_n = 1'b0;
        $display("[%0t] coder reset asserted after %0d words", $realtime, words_seen);
        #(slower * $urandom_range(8, 12));
        @(posedge coder_clk);
        #(coder_skew);
        expected.delete();
        blocks_done = 0;
        offer_now = 1'b1;
        ready_now = 1'b1;
        coder_rst_n = 1'b1;
        coder_drive_time = $realtime;
        $display("[%0t] coder reset released", $realtime);

        // Use the bus port in its first cycle after the release too
        fork
            begin
                bus_expect(ADDR_INFO, 32'hffff_ffff, INFO);
                bus_write_word(ADDR_INDEX, 7);
                bus_expect(ADDR_INDEX, 32'hffff_ffff, 7);
            end
        join_none
    endtask

    task automatic bus_traffic(input int accesses);
        for (int count = 0; count < accesses && bus_rst_n; count++) begin
            int symbol;
            logic [31:0] value;
            bit done;
            symbol = $urandom_range(0, SYMBOLS - 1);
            case ($urandom_range(0, 2))
                0: bus_access(1'b1, ADDR_INDEX, symbol, value, done);
                1: bus_access(1'b1, ADDR_COMMAND, OP_READ_ENTRY, value, done);
                default: begin
                    bus_access(1'b0, ADDR_INFO, '0, value, done);
                    if (done && value !== INFO)
                        fail($sformatf("INFO reads %08h", value));
                end
            endcase
        end
    endtask

    // An odd seed resets the bus domain while a rebuild of the same table
    // runs in the coder domain, so that the rebuild's completion must not
    // acknowledge the next command.
    task automatic bus_reset();
        logic [31:0] result;
        fork
            begin
                if (seed % 2 == 1)
                    bus_write_word(ADDR_COMMAND, OP_BUILD);
                bus_traffic(1000);
            end
            begin
                if (seed % 2 == 1)
                    #(coder_period * $urandom_range(400, 700));
                else
                    #(bus_period * $urandom_range(5, 40));
                @(posedge bus_clk);
                #(bus_skew);
                bus_rst_n = 1'b0;
                $display("[%0t] bus reset asserted", $realtime);
            end
        join
        bus_sel = 1'b0;
        #(slower * $urandom_range(8, 12));
        @(posedge bus_clk);
        #(bus_skew);
        bus_rst_n = 1'b1;
        bus_drive_time = $realtime;
        offer_now = 1'b1;
        ready_now = 1'b1;
        $display("[%0t] bus reset released", $realtime);

        // Write and read from the first cycle after the reset, then a command
        // that may have to wait for one still in flight
        bus_write_word(ADDR_CONTROL, 32'h3);
        bus_expect(ADDR_CONTROL, 32'hffff_ffff, 32'h3);
        bus_expect(ADDR_STATUS, 32'hffff_ffff, 0);
        run_command(OP_READ_ENTRY, END_CODE, 0, result);
        if (result !== ((32'(code_length[END_CODE]) << 16) | 32'(code_value[END_CODE])))
            fail($sformatf("end code entry reads %08h after the bus reset", result));
        $display("[%0t] bus domain enabled again", $realtime);
    endtask

    // Wait for every word to leave
    task automatic drain();
        int  idle;
        real start;
        idle = 0;
        start = $realtime;
        while (idle < 100) begin
            if ($realtime - start > access_limit)
                stop_run($sformatf("output stalled with %0d words expected", expected.size()));
            @(posedge coder_clk);
            idle = (expected.size() == 0 && !out_valid) ? idle + 1 : 0;
        end
        bus_wait(20);
    endtask

    // Compare the histogram with the model, then clear it
    task automatic check_counts();
        logic [31:0] result;
        int want;
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            // Read every coded symbol and a sample of the others
            if (code_length[symbol] != 0 || symbol % 16 == 0) begin
                run_command(OP_READ_COUNT, symbol, 0, result);
                want = (expected_count[symbol] < (1 << COUNT_BITS)) ? expected_count[symbol] : (1 << COUNT_BITS) - 1;
                if (result !== 32'(want))
                    fail($sformatf("count %0d reads %0d, expected %0d", symbol, result, want));
            end
        end
        run_command(OP_CLEAR_COUNTS, 0, 0, result);
        run_command(OP_READ_COUNT, END_CODE, 0, result);
        if (result !== 0)
            fail($sformatf("end code count reads %0d after the clear", result));
        $display("[%0t] histogram checked and cleared", $realtime);
    endtask

    // Hold a block open with ENABLE 0, write two READ_ENTRY commands inside
    // it, the second while the first is still in flight, then set ENABLE
    // again
    task automatic pause_block();
        int  held;
        int  first_symbol;
        int  second_symbol;
        real start;

        // Clear ENABLE after the second symbol
        wait (block_symbols >= 2);
        bus_write_word(ADDR_CONTROL, 32'h0);
        repeat (8) @(posedge coder_clk);
        held = block_symbols;
        $display("[%0t] ENABLE cleared after %0d of %0d symbols", $realtime, held, symbols.size());
        if (held >= symbols.size())
            fail("block closed before ENABLE fell");

        // Write both commands, changing INDEX between them
        first_symbol  = used_literal[$urandom_range(0, used_literal.size() - 1)];
        second_symbol = $urandom_range(LITERALS, END_CODE);
        bus_write_word(ADDR_INDEX, first_symbol);
        bus_write_word(ADDR_COMMAND, OP_READ_ENTRY);
        bus_expect(ADDR_COMMAND, 32'h1, 32'h1);
        bus_write_word(ADDR_INDEX, second_symbol);
        start = $realtime;
        bus_write_word(ADDR_COMMAND, OP_READ_ENTRY);
        $display("[%0t] second COMMAND write held for %0d bus cycles", $realtime,
                 $rtoi(($realtime - start) / bus_period + 0.5) - 1);

        // Check both answers, the first before the second command completes
        bus_expect(ADDR_RESULT, 32'hffff_ffff, table_entry(first_symbol));
        wait_command(OP_READ_ENTRY);
        bus_expect(ADDR_RESULT, 32'hffff_ffff, table_entry(second_symbol));
        if (block_symbols != held)
            fail($sformatf("%0d symbols taken with ENABLE 0", block_symbols - held));
        $display("[%0t] entries %0d and %0d read inside the block", $realtime, first_symbol, second_symbol);

        // Resume the block and wait for its last symbol
        bus_write_word(ADDR_CONTROL, 32'h1);
        start = $realtime;
        while (block_symbols < symbols.size()) begin
            if ($realtime - start > access_limit)
                stop_run($sformatf("block held at symbol %0d of %0d after ENABLE was set", block_symbols,
                                   symbols.size()));
            @(posedge coder_clk);
        end
        $display("[%0t] block resumed and closed", $realtime);
    endtask

    // Clear the code of one literal inside a block while the output is
    // stalled, so that the command cannot start before ENABLE is set again
    task automatic stalled_pause(input int delay);
        int  literal;
        bit  placed;
        bit  aborted;
        logic [31:0] result;

        // Code every literal and pick one whose code is not all zeros
        program_table(1'b1);
        bus_write_word(ADDR_CONTROL, 32'h1);
        do
            literal = $urandom_range(0, LITERALS - 1);
        while (code_value[literal] == 0);

        // Draw 160 symbols with the literal from the 70th on
        symbols.delete();
        placed = 1'b0;
        while (symbols.size() < 160) begin
            int symbol;
            int run;
            do
                symbol = $urandom_range(0, LITERALS - 1);
            while (symbols.size() < 69 && symbol == literal);
            if (symbols.size() >= 69 && (!placed || $urandom_range(0, 3) == 0)) begin
                symbol = literal;
                placed = 1'b1;
            end
            run = ($urandom_range(0, 4) == 0) ? $urandom_range(2, 5) : 1;
            if (symbols.size() < 69 && symbols.size() + run > 69)
                run = 69 - symbols.size();
            repeat (run)
                symbols.push_back(symbol);
        end
        while (symbols.size() > 160)
            void'(symbols.pop_back());

        // Hold the output from the start of the block
        hold_output = 1'b1;
        fork
            send_symbols(aborted, 1'b1);
            pause_stalled_block(literal, delay);
        join
        drain();

        // Read back the cleared entry
        run_command(OP_READ_ENTRY, literal, 0, result);
        if (result !== table_entry(literal))
            fail($sformatf("entry %0d reads %08h after the block, expected %08h", literal, result,
                           table_entry(literal)));
    endtask

    task automatic pause_stalled_block(input int literal, input int delay);
        int  quiet;
        int  held;
        int  early;
        int  cycles;
        real start;
        logic [31:0] value;

        // Wait until the full output FIFO has kept the input closed for 64 cycles
        quiet = 0;
        start = $realtime;
        while (quiet < 64) begin
            @(posedge coder_clk);
            quiet = in_ready ? 0 : quiet + 1;
            if (block_symbols >= symbols.size() || $realtime - start > access_limit)
                stop_run($sformatf("input did not stall with out_ready low, %0d of %0d symbols taken",
                                   block_symbols, symbols.size()));
        end

        // Stop offering
        hold_input = 1'b1;
        repeat (2) @(posedge coder_clk);
        held = block_symbols;
        $display("[%0t] input stalled after %0d of %0d symbols", $realtime, held, symbols.size());
        early = 0;
        for (int index = 0; index < held; index++)
            early += symbols[index] == literal;
        if (early != 0)
            fail($sformatf("literal %0d taken %0d times before the pause", literal, early));

        // Clear ENABLE and write the WRITE_LENGTH, which must not be held
        bus_write_word(ADDR_CONTROL, 32'h0);
        bus_write_word(ADDR_INDEX, literal);
        bus_write_word(ADDR_LENGTH, code_length[literal]);
        start = $realtime;
        bus_write_word(ADDR_COMMAND, OP_WRITE_LENGTH);
        cycles = $rtoi(($realtime - start) / bus_period + 0.5) - 1;
        if (cycles != 0)
            fail($sformatf("COMMAND write held for %0d bus cycles", cycles));

        // Set ENABLE again while the output is still stalled
        if (delay > 0)
            bus_wait(delay);
        bus_write_word(ADDR_CONTROL, 32'h1);
        $display("[%0t] WRITE_LENGTH of literal %0d written with ENABLE 0, ENABLE set %0d bus cycles later",
                 $realtime, literal, delay);

        // Expect the old tables up to the last closed run and the cleared code after it
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            closed_length[symbol] = code_length[symbol];
            closed_value[symbol]  = code_value[symbol];
        end
        code_value[literal] = 0;
        pause_symbols = held;
        model_block();
        pause_symbols = 0;

        // Free the output, then expect the command done
        repeat (300) @(posedge coder_clk);
        hold_output = 1'b0;
        $display("[%0t] out_ready raised", $realtime);
        repeat (200) @(posedge coder_clk);
        bus_read_word(ADDR_COMMAND, value);
        if (value[0] !== 1'b0)
            fail("WRITE_LENGTH still pending 200 cycles after the output moved");
        else
            $display("[%0t] WRITE_LENGTH completed inside the block", $realtime);
        if (block_symbols != held)
            fail($sformatf("%0d symbols taken during the pause", block_symbols - held));

        // Send the rest of the block
        hold_input = 1'b0;
        start = $realtime;
        while (block_symbols < symbols.size()) begin
            if ($realtime - start > access_limit)
                stop_run($sformatf("block held at symbol %0d of %0d after the pause", block_symbols,
                                   symbols.size()));
            @(posedge coder_clk);
        end
        $display("[%0t] block resumed and closed", $realtime);
    endtask

    // Send a block of one-symbol runs of two literals coded with the given
    // length, and check that it goes at one symbol a cycle
    task automatic short_runs(input int bits);
        int first_literal;
        int second_literal;
        int cycles;
        bit aborted;

        // Code the two literals and the end symbol alone
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
            code_length[symbol] = 0;
        first_literal  = $urandom_range(0, LITERALS - 1);
        second_literal = (first_literal + $urandom_range(1, LITERALS - 1)) % LITERALS;
        code_length[first_literal]  = bits;
        code_length[second_literal] = bits;
        code_length[END_CODE]       = bits;
        used_literal.delete();
        used_literal.push_back(first_literal);
        used_literal.push_back(second_literal);
        load_table();

        // Alternate the literals, so that every run is one symbol long
        symbols.delete();
        for (int index = 0; index < 3000; index++)
            symbols.push_back((index % 2 == 0) ? first_literal : second_literal);
        send_symbols(aborted);
        cycles = last_symbol_cycle - first_symbol_cycle + 1;
        $display("FIGURE code length %0d: %0d symbols in %0d cycles, %0.3f symbols a cycle", bits,
                 symbols.size(), cycles, real'(symbols.size()) / cycles);
        if (cycles != symbols.size())
            fail($sformatf("%0d symbols of %0d bits took %0d cycles", symbols.size(), bits, cycles));
        drain();
    endtask

    // Watchdog
    initial begin
        #(600000.0);
        $display("watchdog expired with %0d words seen and %0d expected", words_seen, expected.size());
        $display("BENCH FAIL");
        $finish;
    end

    // Main sequence
    initial begin
        int blocks;
        bit aborted;
        logic [31:0] result;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", coder_period))
            coder_period = 1.0;
        if (!$value$plusargs("bus_period_ns=%f", bus_period))
            bus_period = 2.0;
        $timeformat(-9, 1, " ns", 0);
        coder_skew = 0.2 * coder_period;
        bus_skew   = 0.2 * bus_period;
        slower     = (coder_period > bus_period) ? coder_period : bus_period;

        // Stop a run after about 8 us without progress. A build takes about
        // 1,300 coder cycles, and the longest wait of the runs, a command
        // behind a build or a block, is near 1.1 us.
        access_limit = 10000.0 * coder_period + 100.0 * bus_period;

        $display("test %s seed %0d coder period %0.3f ns bus period %0.3f ns", test_name, seed, coder_period, bus_period);
        draw_seed = seed;
        void'($urandom(draw_seed));
        stalls = test_name != "workload" && test_name != "short_runs";

        // Start the clocks once the periods are known
        fork
            forever #(coder_period / 2.0) coder_clk = ~coder_clk;
            forever #(bus_period / 2.0) bus_clk = ~bus_clk;
            forever #(coder_period) test_clk = ~test_clk;
        join_none

        failures           = 0;
        blocks_done        = 0;
        blocks_aborted     = 0;
        words_seen         = 0;
        first_input_cycle  = -1;
        last_output_cycle  = 0;
        coder_cycle        = 0;
        block_symbols      = 0;
        first_symbol_cycle = 0;
        last_symbol_cycle  = 0;
        offer_now          = 1'b0;
        ready_now          = 1'b0;
        hold_input         = 1'b0;
        hold_output        = 1'b0;
        pause_symbols      = 0;
        table_valid        = 1'b0;
        coder_drive_time   = -1.0;
        bus_drive_time     = -1.0;
        coder_reset_cycles = 0;
        bus_reset_cycles   = 0;
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
            expected_count[symbol] = 0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        in_valid  = 1'b0;
        in_data   = '0;
        in_last   = 1'b0;
        out_ready = 1'b0;
        bus_sel   = 1'b0;
        bus_write = 1'b0;
        bus_addr  = '0;
        bus_wdata = '0;

        // Reset both domains together
        coder_rst_n = 1'b0;
        bus_rst_n   = 1'b0;
        #(12.0 * slower);
        @(posedge bus_clk);
        #(bus_skew);
        bus_rst_n = 1'b1;
        @(posedge coder_clk);
        #(coder_skew);
        coder_rst_n = 1'b1;

        // Identify the block and clear the power-up restart flag
        bus_expect(ADDR_INFO, 32'hffff_ffff, INFO);
        bus_wait(20);
        bus_expect(ADDR_STATUS, 32'h7, 32'h4);
        bus_write_word(ADDR_STATUS, 32'h4);
        bus_expect(ADDR_STATUS, 32'h7, 32'h0);
        $display("[%0t] block identified", $realtime);

        // First table, then enable the coder with counting on
        program_table();
        bus_write_word(ADDR_CONTROL, 32'h3);
        bus_expect(ADDR_CONTROL, 32'hffff_ffff, 32'h3);
        coder_align();
        repeat (5) @(posedge coder_clk);

        blocks = (test_name == "workload") ? 12 : 20;
        if (test_name == "workload" || test_name == "stalls") begin
            for (int count = 0; count < blocks; count++) begin
                send_block(aborted);
                $display("[%0t] block %0d sent", $realtime, count);
            end
        end else if (test_name == "tables") begin
            // Entries read back, a command waiting for a block boundary, a
            // rejected table and a new table
            check_entries(SYMBOLS);
            fork
                for (int count = 0; count < 3; count++)
                    send_block(aborted);
                begin
                    bus_wait(30);
                    check_entries(4);
                end
            join
            drain();
            for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
                bus_write_word(ADDR_INDEX, symbol);
                bus_write_word(ADDR_LENGTH, 1);
                bus_write_word(ADDR_COMMAND, OP_WRITE_LENGTH);
            end
            run_command(OP_BUILD, 0, 0, result);
            if (result !== 32'h1)
                fail($sformatf("build of an oversubscribed code reports %08h", result));
            bus_wait(20);
            bus_expect(ADDR_STATUS, 32'h7, 32'h2);
            bus_write_word(ADDR_STATUS, 32'h2);
            $display("[%0t] oversubscribed code flagged", $realtime);
            program_table();
            check_entries(SYMBOLS);
            for (int count = 0; count < 4; count++)
                send_block(aborted);
        end else if (test_name == "counts") begin
            for (int count = 0; count < 4; count++)
                send_block(aborted);
            drain();
            check_counts();
            for (int symbol = 0; symbol < SYMBOLS; symbol++)
                expected_count[symbol] = 0;
            bus_write_word(ADDR_CONTROL, 32'h1);
            send_block(aborted);
            drain();
            run_command(OP_READ_COUNT, END_CODE, 0, result);
            if (result !== 0)
                fail($sformatf("end code counted %0d times with counting off", result));
        end else if (test_name == "coder_reset") begin
            send_block(aborted);
            fork
                for (int count = 0; count < 4; count++)
                    send_block(aborted);
                begin
                    #(coder_period * $urandom_range(20, 120));
                    coder_reset();
                end
            join
            if (blocks_aborted == 0)
                fail("no block in progress at the coder reset");
            // Offer a symbol in the first cycle after the reset
            for (int count = 0; count < 3; count++)
                send_block(aborted);
            drain();
            bus_expect(ADDR_STATUS, 32'h4, 32'h4);
            check_entries(6);
        end else if (test_name == "bus_reset") begin
            fork
                for (int count = 0; count < blocks; count++)
                    send_block(aborted);
                bus_reset();
            join
        end else if (test_name == "paused_block") begin
            bus_write_word(ADDR_CONTROL, 32'h1);
            send_block(aborted);
            draw_runs($urandom_range(100, 400));
            block_symbols = 0;
            fork
                send_symbols(aborted);
                pause_block();
            join
            send_block(aborted);
        end else if (test_name == "stalled_pause") begin
            stalled_pause(0);
            stalled_pause(3);
            stalled_pause(40);
        end else if (test_name == "short_runs") begin
            bus_write_word(ADDR_CONTROL, 32'h1);
            short_runs(2);
            short_runs(4);
            short_runs(8);
            short_runs(12);
            short_runs(MAX_CODE_BITS);
        end else begin
            fail({"unknown test ", test_name});
        end

        // Final checks
        drain();
        bus_expect(ADDR_BLOCK_COUNT, 32'hffff_ffff, 32'(blocks_done));
        bus_expect(ADDR_STATUS, 32'h3, 32'h0);
        if (words_seen == 0)
            fail("no word seen");
        if (test_name == "workload")
            $display("FIGURE cycles %0d", last_output_cycle - first_input_cycle);
        $display("%0d words checked, %0d blocks counted", words_seen, blocks_done);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
