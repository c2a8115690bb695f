// Entropy coder

module entropy_coder #(
    parameter int RUN_BITS      = 8,
    parameter int MAX_CODE_BITS = 15,
    parameter int COUNT_BITS    = 8,
    parameter int WORD_BITS     = 32,
    parameter int TOKEN_DEPTH   = 4,
    parameter int OUTPUT_DEPTH  = 8,
    parameter int SCAN_CHAINS   = 18
) (
    input  logic                   coder_clk,
    input  logic                   coder_rst_n,
    input  logic                   in_valid,
    output logic                   in_ready,
    input  logic [7:0]             in_data,
    input  logic                   in_last,
    output logic                   out_phase,
    output logic                   out_valid,
    input  logic                   out_ready,
    output logic [WORD_BITS-1:0]   out_data,
    output logic                   out_last,

    input  logic                   bus_clk,
    input  logic                   bus_rst_n,
    input  logic                   bus_sel,
    input  logic                   bus_write,
    input  logic [7:0]             bus_addr,
    input  logic [31:0]            bus_wdata,
    output logic [31:0]            bus_rdata,
    output logic                   bus_ready,

    input  logic                   test_clk,
    input  logic                   test_mode,
    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    localparam int SYMBOL_BITS  = 8;
    localparam int SYMBOLS      = (1 << SYMBOL_BITS) + RUN_BITS + 1;
    localparam int INDEX_BITS   = $clog2(SYMBOLS);
    localparam int LENGTH_BITS  = $clog2(MAX_CODE_BITS + 1);
    localparam int COMMAND_BITS = 3 + INDEX_BITS + LENGTH_BITS;
    localparam int BLOCK_BITS   = 16;
    localparam int STATUS_BITS  = 3 + BLOCK_BITS;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // Clock muxes, built from kit cells
    logic coder_select_n;
    logic bus_select_n;
    logic half_select_n;
    logic coder_gclk;
    logic bus_gclk;
    logic half_gclk;

    INVx1_ASAP7_75t_R u_coder_clk_mux_inv (.A(test_mode), .Y(coder_select_n));
    AO22x2_ASAP7_75t_R u_coder_clk_mux (
        .A1 (coder_clk), .A2 (coder_select_n),
        .B1 (test_clk),  .B2 (test_mode),
        .Y  (coder_gclk)
    );

    INVx1_ASAP7_75t_R u_bus_clk_mux_inv (.A(test_mode), .Y(bus_select_n));
    AO22x2_ASAP7_75t_R u_bus_clk_mux (
        .A1 (bus_clk),  .A2 (bus_select_n),
        .B1 (test_clk), .B2 (test_mode),
        .Y  (bus_gclk)
    );

    // Half-rate clock. The divider has no reset and runs through a coder
    // reset, so that the half-rate registers see that reset. Its data copy
    // feeds the logic, so the divider output drives the clock mux alone. The
    // copy toggles through an if statement, which lets a four-state
    // simulator settle its unknown power-up value.
    (* keep *) logic half_divider;
    (* keep *) logic half_divider_copy;

    always_ff @(posedge coder_gclk) begin
        if (half_divider_copy)
            half_divider_copy <= 1'b0;
        else
            half_divider_copy <= 1'b1;
    end

    always_ff @(posedge coder_gclk)
        half_divider <= ~half_divider_copy;

    INVx1_ASAP7_75t_R u_half_clk_mux_inv (.A(test_mode), .Y(half_select_n));
    AO22x2_ASAP7_75t_R u_half_clk_mux (
        .A1 (half_divider), .A2 (half_select_n),
        .B1 (test_clk),     .B2 (test_mode),
        .Y  (half_gclk)
    );

    // The phase output is high in the coder cycle that ends with a rising
    // edge of the half-rate clock.
    always_ff @(posedge coder_gclk)
        out_phase <= half_divider_copy;

    // Resets
    logic coder_rst;
    logic bus_rst;

    reset_synchronizer u_coder_reset (.clk(coder_gclk), .rst_n(coder_rst_n), .rst(coder_rst));
    reset_synchronizer u_bus_reset (.clk(bus_gclk), .rst_n(bus_rst_n), .rst(bus_rst));

    // Control bits, each static while it matters, through two stages each
    logic [1:0]      control;
    logic [1:0][1:0] control_sync_stage;

    always_ff @(posedge coder_gclk)
        control_sync_stage <= {control_sync_stage[0], control};

    // Crossings
    logic                    command_send;
    logic [COMMAND_BITS-1:0] command_word;
    logic                    command_idle;
    logic [31:0]             command_result;
    logic                    command_pending;
    logic [COMMAND_BITS-1:0] command_data;
    logic                    command_start;
    logic                    command_done;
    logic [31:0]             command_response;
    logic [STATUS_BITS-1:0]  status_word;
    logic                    status_idle;
    logic                    status_valid;
    logic [STATUS_BITS-1:0]  status_data;

    command_crossing #(
        .WIDTH          (COMMAND_BITS),
        .RESPONSE_WIDTH (32)
    ) u_command_crossing (
        .src_clk      (bus_gclk),
        .src_rst      (bus_rst),
        .src_send     (command_send),
        .src_data     (command_word),
        .src_idle     (command_idle),
        .src_response (command_result),
        .dst_clk      (coder_gclk),
        .dst_rst      (coder_rst),
        .dst_pending  (command_pending),
        .dst_data     (command_data),
        .dst_start    (command_start),
        .dst_done     (command_done),
        .dst_response (command_response)
    );

    status_crossing #(
        .WIDTH      (STATUS_BITS),
        .CLEAR_MASK ({3'b111, BLOCK_BITS'(0)})
    ) u_status_crossing (
        .src_clk   (coder_gclk),
        .src_rst   (coder_rst),
        .src_data  (status_word),
        .src_idle  (status_idle),
        .dst_clk   (bus_gclk),
        .dst_rst   (bus_rst),
        .dst_valid (status_valid),
        .dst_data  (status_data)
    );

    // Register bus
    coder_registers #(
        .SYMBOL_BITS   (SYMBOL_BITS),
        .RUN_BITS      (RUN_BITS),
        .MAX_CODE_BITS (MAX_CODE_BITS),
        .COUNT_BITS    (COUNT_BITS),
        .INDEX_BITS    (INDEX_BITS),
        .LENGTH_BITS   (LENGTH_BITS)
    ) u_bus (
        .clk              (bus_gclk),
        .rst              (bus_rst),
        .bus_sel          (bus_sel),
        .bus_write        (bus_write),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_rdata        (bus_rdata),
        .bus_ready        (bus_ready),
        .control          (control),
        .command_send     (command_send),
        .command_word     (command_word),
        .command_idle     (command_idle),
        .command_response (command_result),
        .status_valid     (status_valid),
        .status_data      (status_data)
    );

    // Coder
    logic                 word_push;
    logic                 word_room;
    logic                 word_room_ahead;
    logic [WORD_BITS-1:0] word_data;
    logic                 word_last;

    coder_core #(
        .SYMBOL_BITS   (SYMBOL_BITS),
        .RUN_BITS      (RUN_BITS),
        .MAX_CODE_BITS (MAX_CODE_BITS),
        .COUNT_BITS    (COUNT_BITS),
        .WORD_BITS     (WORD_BITS),
        .TOKEN_DEPTH   (TOKEN_DEPTH)
    ) u_core (
        .clk              (coder_gclk),
        .rst              (coder_rst),
        .scan_en          (scan_en),
        .control          (control_sync_stage[1]),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .in_data          (in_data),
        .in_last          (in_last),
        .word_push        (word_push),
        .word_room        (word_room),
        .room_ahead       (word_room_ahead),
        .word_data        (word_data),
        .word_last        (word_last),
        .command_pending  (command_pending),
        .command_word     (command_data),
        .command_start    (command_start),
        .command_done     (command_done),
        .command_response (command_response),
        .status_data      (status_word),
        .status_idle      (status_idle)
    );

    // Output FIFO, read on the half-rate clock
    output_fifo #(
        .WIDTH (WORD_BITS + 1),
        .DEPTH (OUTPUT_DEPTH)
    ) u_output (
        .clk        (coder_gclk),
        .rst        (coder_rst),
        .phase      (~out_phase),
        .push       (word_push),
        .push_data  ({word_last, word_data}),
        .room       (word_room),
        .room_ahead (word_room_ahead),
        .half_clk   (half_gclk),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   ({out_last, out_data})
    );

endmodule
