// Image pipeline bench

`timescale 1ns/1ps

module pipeline_bench #(
    parameter int PLANES      = 3,
    parameter int KERNEL      = 5,
    parameter int PIXEL_BITS  = 8,
    parameter int COEF_BITS   = 8,
    parameter int SCAN_CHAINS = 16,
    localparam int DATA_BITS  = PLANES * PIXEL_BITS,
    localparam int TAPS       = PLANES * KERNEL * KERNEL
) (
    output logic                   pix_clk,
    output logic                   pix_rst_n,
    output logic                   in_valid,
    input  logic                   in_ready,
    output logic [DATA_BITS-1:0]   in_data,
    output logic                   in_sof,
    output logic                   in_eol,
    input  logic                   out_valid,
    output logic                   out_ready,
    input  logic [DATA_BITS-1:0]   out_data,
    input  logic                   out_sof,
    input  logic                   out_eol,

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
    localparam logic [7:0] ADDR_WIDTH       = 8'h01;
    localparam logic [7:0] ADDR_HEIGHT      = 8'h02;
    localparam logic [7:0] ADDR_SHIFT       = 8'h03;
    localparam logic [7:0] ADDR_COMMIT      = 8'h04;
    localparam logic [7:0] ADDR_STATUS      = 8'h05;
    localparam logic [7:0] ADDR_FRAME_COUNT = 8'h06;
    localparam logic [7:0] ADDR_INFO        = 8'h07;
    localparam logic [7:0] ADDR_SCRATCH     = 8'h08;
    localparam logic [7:0] ADDR_COEF        = 8'h80;

    localparam int MAX_WIDTH  = 20;
    localparam int MAX_HEIGHT = 8;
    localparam int ENTRY_BITS = DATA_BITS + 2;

    // Run settings
    string test_name;
    int    seed;
    real   pix_period;
    real   bus_period;
    real   pix_skew;
    real   bus_skew;
    bit    stalls;
    int    failures;

    // Configuration staged in the registers and the one each frame uses
    int    coef_next [TAPS];
    int    shift_next;
    int    width_next;
    int    height_next;
    int    coef_frame [TAPS];
    int    shift_frame;
    int    width_frame;
    int    height_frame;

    // Frame store and expected outputs
    logic [DATA_BITS-1:0]  frame [MAX_HEIGHT][MAX_WIDTH];
    logic [ENTRY_BITS-1:0] expected [$];
    int    frames_done;
    int    outputs_seen;
    bit    sending;
    int    first_input_cycle;
    int    last_output_cycle;
    int    pix_cycle;

    // Pixel offered and output taken in the first cycle after a reset
    bit offer_now;
    bit ready_now;

    // Commit requested by the pixel driver during a frame
    bit commit_request;
    bit commit_done;

    // Report a mismatch
    task automatic fail(input string message);
        $display("FAIL at %0t: %s", $realtime, message);
        failures++;
    endtask

    // Clocks
    initial begin
        pix_clk  = 1'b0;
        bus_clk  = 1'b0;
        test_clk = 1'b0;
    end

    always @(posedge pix_clk)
        pix_cycle <= pix_cycle + 1;

    // Drive points, a fifth of a period after each rising edge
    real pix_drive_time;
    real bus_drive_time;

    task automatic pix_align();
        if ($realtime != pix_drive_time) begin
            @(posedge pix_clk);
            #(pix_skew);
            pix_drive_time = $realtime;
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

    // Register bus access; gives up when the bus domain enters reset
    task automatic bus_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] value, output bit done);
        bit ready;
        bit in_reset;
        bus_align();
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

    // Pick a random configuration
    task automatic draw_config();
        for (int tap = 0; tap < TAPS; tap++)
            coef_next[tap] = $signed($urandom_range(0, (1 << COEF_BITS) - 1) << (32 - COEF_BITS)) >>> (32 - COEF_BITS);
        shift_next  = ($urandom_range(0, 7) == 0) ? 0 : $urandom_range(COEF_BITS - 2, COEF_BITS + 4);
        width_next  = 2 * $urandom_range((KERNEL + 1) / 2 + 4, MAX_WIDTH / 2);
        height_next = $urandom_range(KERNEL + 1, MAX_HEIGHT);
    endtask

    task automatic program_config();
        bus_write_word(ADDR_WIDTH, width_next);
        bus_write_word(ADDR_HEIGHT, height_next);
        bus_write_word(ADDR_SHIFT, shift_next);
        for (int tap = 0; tap < TAPS; tap++)
            bus_write_word(ADDR_COEF + 8'(tap), coef_next[tap]);
        bus_write_word(ADDR_CONTROL, 1);
    endtask

    task automatic adopt_config();
        for (int tap = 0; tap < TAPS; tap++)
            coef_frame[tap] = coef_next[tap];
        shift_frame  = shift_next;
        width_frame  = width_next;
        height_frame = height_next;
    endtask

    // Reference model of one frame
    task automatic model_frame();
        for (int row = 0; row + KERNEL <= height_frame; row++) begin
            for (int col = 0; col + KERNEL <= width_frame; col++) begin
                logic [DATA_BITS-1:0] pixel;
                for (int plane = 0; plane < PLANES; plane++) begin
                    longint sum;
                    longint value;
                    sum = 0;
                    for (int r = 0; r < KERNEL; r++)
                        for (int c = 0; c < KERNEL; c++)
                            sum += longint'(coef_frame[(plane * KERNEL + r) * KERNEL + c])
                                 * longint'(frame[row + r][col + c][plane * PIXEL_BITS +: PIXEL_BITS]);
                    if (shift_frame > 0)
                        sum += longint'(1) << (shift_frame - 1);
                    value = sum >>> shift_frame;
                    if (value < 0)
                        value = 0;
                    if (value > (1 << PIXEL_BITS) - 1)
                        value = (1 << PIXEL_BITS) - 1;
                    pixel[plane * PIXEL_BITS +: PIXEL_BITS] = PIXEL_BITS'(value);
                end
                expected.push_back({col + KERNEL == width_frame, row == 0 && col == 0, pixel});
            end
        end
    endtask

    // Send one frame; markers may be damaged on purpose
    task automatic send_frame(input int commit_at, input int bad_sof, input int bad_eol, output bit aborted);
        for (int row = 0; row < height_frame; row++)
            for (int col = 0; col < width_frame; col++)
                for (int plane = 0; plane < PLANES; plane++)
                    frame[row][col][plane * PIXEL_BITS +: PIXEL_BITS] = PIXEL_BITS'($urandom);
        model_frame();
        aborted = 1'b0;
        pix_align();
        for (int index = 0; index < width_frame * height_frame && !aborted; index++) begin
            int row;
            int col;
            bit accepted;
            row = index / width_frame;
            col = index % width_frame;
            if (index == commit_at)
                commit_request = 1'b1;
            in_data  = frame[row][col];
            in_sof   = (index == 0) ^ (index == bad_sof);
            in_eol   = (col == width_frame - 1) ^ (index == bad_eol);
            accepted = 1'b0;
            while (!accepted && !aborted) begin
                in_valid  = !stalls || offer_now || $urandom_range(0, 3) != 0;
                offer_now = 1'b0;
                @(posedge pix_clk);
                accepted = in_valid && in_ready;
                aborted  = !pix_rst_n;
                #(pix_skew);
                pix_drive_time = $realtime;
            end
            if (accepted && first_input_cycle < 0)
                first_input_cycle = pix_cycle;
        end
        in_valid = 1'b0;
        if (!aborted)
            frames_done++;
    endtask

    // Check every output
    always begin
        @(posedge pix_clk);
        if (out_valid && out_ready) begin
            if (expected.size() == 0) begin
                fail($sformatf("unexpected output %h", out_data));
            end else begin
                logic [ENTRY_BITS-1:0] want;
                want = expected.pop_front();
                if ({out_eol, out_sof, out_data} !== want)
                    fail($sformatf("output %0d is eol %b sof %b data %h, expected eol %b sof %b data %h",
                                   outputs_seen, out_eol, out_sof, out_data,
                                   want[ENTRY_BITS-1], want[ENTRY_BITS-2], want[DATA_BITS-1:0]));
            end
            outputs_seen++;
            last_output_cycle = pix_cycle;
        end
        #(pix_skew);
        out_ready = !stalls || !pix_rst_n || ready_now || $urandom_range(0, 3) != 0;
        ready_now = 1'b0;
    end

    // Ports stay closed while their domain is in reset
    int pix_reset_cycles;
    int bus_reset_cycles;

    always @(posedge pix_clk) begin
        pix_reset_cycles <= pix_rst_n ? 0 : pix_reset_cycles + 1;
        if (pix_reset_cycles >= 3 && (in_ready || out_valid))
            fail("pixel port open during pixel reset");
    end

    always @(posedge bus_clk) begin
        bus_reset_cycles <= bus_rst_n ? 0 : bus_reset_cycles + 1;
        if (bus_reset_cycles >= 3 && bus_ready)
            fail("bus port open during bus reset");
    end

    // Reset of one domain alone
    task automatic pixel_reset();
        real slower;
        slower = (pix_period > bus_period) ? pix_period : bus_period;
        @(posedge pix_clk);
        #(pix_skew);
        pix_rst_n = 1'b0;
        $display("[%0t] pixel reset asserted after %0d outputs", $realtime, outputs_seen);
        #(slower * $urandom_range(8, 12));
        @(posedge pix_clk);
        #(pix_skew);
        expected.delete();
        frames_done = 0;
        offer_now = 1'b1;
        ready_now = 1'b1;
        pix_rst_n = 1'b1;
        pix_drive_time = $realtime;
        $display("[%0t] pixel reset released", $realtime);

        // Use the bus port in its first cycle after the release too
        fork
            begin
                bus_expect(ADDR_INFO, 32'hffff_ffff, {8'(COEF_BITS), 8'(PIXEL_BITS), 8'(KERNEL), 8'(PLANES)});
                bus_write_word(ADDR_SHIFT, shift_next);
            end
        join_none
    endtask

    // Bus traffic that a bus reset interrupts
    task automatic bus_traffic(input int accesses);
        for (int count = 0; count < accesses && bus_rst_n; count++) begin
            logic [31:0] value;
            bit          done;
            int          tap;
            tap = $urandom_range(0, TAPS - 1);
            if ($urandom_range(0, 1))
                bus_access(1'b1, ADDR_COEF + 8'(tap), coef_next[tap], value, done);
            else begin
                bus_access(1'b0, ADDR_COEF + 8'(tap), '0, value, done);
                if (done && value !== 32'(coef_next[tap]))
                    fail($sformatf("coefficient %0d reads %08h, expected %08h", tap, value, 32'(coef_next[tap])));
            end
        end
    endtask

    task automatic bus_reset();
        real slower;
        slower = (pix_period > bus_period) ? pix_period : bus_period;
        fork
            bus_traffic(1000);
            begin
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

        // Write and read from the first cycle after the reset
        if (test_name == "scratch")
            bus_expect(ADDR_SCRATCH, 32'hffff_ffff, 0);
        bus_write_word(ADDR_SHIFT, shift_next);
        bus_expect(ADDR_SHIFT, 32'hffff_ffff, shift_next);
        bus_expect(ADDR_CONTROL, 32'hffff_ffff, 0);
        bus_expect(ADDR_COEF, 32'hffff_ffff, 0);
        bus_expect(ADDR_STATUS, 32'hffff_ffff, 0);
        program_config();
        bus_write_word(ADDR_COMMIT, 1);
        $display("[%0t] bus domain reprogrammed", $realtime);
    endtask

    // Wait for the pipeline to drain
    task automatic drain();
        int idle;
        idle = 0;
        while (idle < 200) begin
            @(posedge pix_clk);
            idle = (expected.size() == 0 && !out_valid) ? idle + 1 : 0;
        end
        bus_wait(20);
    endtask

    // Watchdog
    initial begin
        #(200000.0);
        $display("watchdog expired with %0d outputs seen and %0d expected", outputs_seen, expected.size());
        $display("BENCH FAIL");
        $finish;
    end

    // Main sequence
    initial begin
        int frames;
        bit aborted;
        logic [31:0] value;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", pix_period))
            pix_period = 1.0;
        if (!$value$plusargs("bus_period_ns=%f", bus_period))
            bus_period = 2.0;
        $timeformat(-9, 1, " ns", 0);
        pix_skew = 0.2 * pix_period;
        bus_skew = 0.2 * bus_period;
        $display("test %s seed %0d pixel period %0.3f ns bus period %0.3f ns", test_name, seed, pix_period, bus_period);
        void'($urandom(seed));
        stalls = test_name != "workload";

        // Start the clocks once the periods are known
        fork
            forever #(pix_period / 2.0) pix_clk = ~pix_clk;
            forever #(bus_period / 2.0) bus_clk = ~bus_clk;
            forever #(pix_period) test_clk = ~test_clk;
        join_none

        failures          = 0;
        frames_done       = 0;
        outputs_seen      = 0;
        first_input_cycle = -1;
        last_output_cycle = 0;
        pix_cycle         = 0;
        commit_request    = 1'b0;
        commit_done       = 1'b0;
        offer_now         = 1'b0;
        ready_now         = 1'b0;
        pix_drive_time    = -1.0;
        bus_drive_time    = -1.0;
        pix_reset_cycles  = 0;
        bus_reset_cycles  = 0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        in_valid  = 1'b0;
        in_data   = '0;
        in_sof    = 1'b0;
        in_eol    = 1'b0;
        out_ready = 1'b0;
        bus_sel   = 1'b0;
        bus_write = 1'b0;
        bus_addr  = '0;
        bus_wdata = '0;

        // Reset both domains together
        pix_rst_n = 1'b0;
        bus_rst_n = 1'b0;
        #(12.0 * ((pix_period > bus_period) ? pix_period : bus_period));
        @(posedge bus_clk);
        #(bus_skew);
        bus_rst_n = 1'b1;
        @(posedge pix_clk);
        #(pix_skew);
        pix_rst_n = 1'b1;

        // Identify the block and clear the power-up restart flag
        bus_expect(ADDR_INFO, 32'hffff_ffff, {8'(COEF_BITS), 8'(PIXEL_BITS), 8'(KERNEL), 8'(PLANES)});
        bus_wait(20);
        bus_expect(ADDR_STATUS, 32'h7, 32'h4);
        bus_write_word(ADDR_STATUS, 32'h4);
        bus_expect(ADDR_STATUS, 32'h7, 32'h0);
        $display("[%0t] block identified", $realtime);

        // First configuration
        draw_config();
        program_config();
        bus_write_word(ADDR_COMMIT, 1);
        adopt_config();
        bus_expect(ADDR_WIDTH, 32'hffff_ffff, width_next);
        pix_align();
        repeat (10) @(posedge pix_clk);

        frames = (test_name == "workload") ? 4 : 6;
        if (test_name == "workload" || test_name == "stalls") begin
                for (int count = 0; count < frames; count++) begin
                    send_frame(-1, -1, -1, aborted);
                    $display("[%0t] frame %0d sent", $realtime, count);
                end
        end else if (test_name == "config") begin
                for (int count = 0; count < frames; count++) begin
                    draw_config();
                    program_config();
                    fork
                        send_frame(5, -1, -1, aborted);
                        begin
                            wait (commit_request);
                            bus_write_word(ADDR_COMMIT, 1);
                            commit_request = 1'b0;
                        end
                    join
                    adopt_config();
                    $display("[%0t] frame %0d sent, next %0d x %0d shift %0d", $realtime, count,
                             width_frame, height_frame, shift_frame);
                end
                send_frame(-1, -1, -1, aborted);
        end else if (test_name == "errors") begin
                send_frame(-1, -1, -1, aborted);
                send_frame(-1, 0, -1, aborted);
                drain();
                bus_expect(ADDR_STATUS, 32'h7, 32'h1);
                bus_write_word(ADDR_STATUS, 32'h1);
                send_frame(-1, width_frame + 3, width_frame + 2, aborted);
                drain();
                bus_expect(ADDR_STATUS, 32'h7, 32'h3);
                bus_write_word(ADDR_STATUS, 32'h3);
                send_frame(-1, -1, -1, aborted);
                drain();
                bus_expect(ADDR_STATUS, 32'h7, 32'h0);
                $display("[%0t] marker errors flagged and cleared", $realtime);
        end else if (test_name == "pixel_reset") begin
                send_frame(-1, -1, -1, aborted);
                fork
                    send_frame(-1, -1, -1, aborted);
                    begin
                        #(pix_period * $urandom_range(10, 60));
                        pixel_reset();
                    end
                join
                if (!aborted)
                    fail("frame not interrupted by the pixel reset");
                // Offer a pixel in the first cycle after the reset
                for (int count = 0; count < 3; count++)
                    send_frame(-1, -1, -1, aborted);
                drain();
                bus_expect(ADDR_STATUS, 32'h7, 32'h4);
        end else if (test_name == "bus_reset") begin
                fork
                    for (int count = 0; count < frames; count++)
                        send_frame(-1, -1, -1, aborted);
                    bus_reset();
                join
        end else if (test_name == "scratch") begin
                // Netlist drop: SCRATCH, then a bus reset in mid-traffic
                bus_expect(ADDR_SCRATCH, 32'hffff_ffff, 0);
                for (int count = 0; count < 8; count++) begin
                    value = $urandom;
                    bus_write_word(ADDR_SCRATCH, value);
                    bus_expect(ADDR_SCRATCH, 32'hffff_ffff, value);
                end
                fork
                    for (int count = 0; count < frames; count++)
                        send_frame(-1, -1, -1, aborted);
                    begin
                        bus_reset();
                        bus_write_word(ADDR_SCRATCH, 32'h5a5a_a5a5);
                        bus_expect(ADDR_SCRATCH, 32'hffff_ffff, 32'h5a5a_a5a5);
                    end
                join
        end else begin
            fail({"unknown test ", test_name});
        end

        // Final checks
        drain();
        bus_expect(ADDR_FRAME_COUNT, 32'hffff_ffff, 32'(frames_done));
        if (test_name != "pixel_reset")
            bus_expect(ADDR_STATUS, 32'h3, 32'h0);
        if (outputs_seen == 0)
            fail("no output seen");
        if (test_name == "workload")
            $display("FIGURE cycles %0d", last_output_cycle - first_input_cycle);
        $display("%0d outputs checked, %0d frames counted", outputs_seen, frames_done);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
