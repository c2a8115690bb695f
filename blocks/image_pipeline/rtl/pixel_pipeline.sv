// Pixel domain

module pixel_pipeline #(
    parameter int PLANES     = 3,
    parameter int KERNEL     = 5,
    parameter int PIXEL_BITS = 8,
    parameter int COEF_BITS  = 8,
    parameter int LINE_WORDS = 256,
    parameter int SIZE_BITS  = 10,
    parameter int SHIFT_BITS = 5,
    parameter int COUNT_BITS = 16,
    parameter int DROP       = 0,
    localparam int TAPS        = PLANES * KERNEL * KERNEL,
    localparam int PLANE_TAPS  = KERNEL * KERNEL,
    localparam int CONFIG_BITS = 1 + SHIFT_BITS + 2 * SIZE_BITS + TAPS * COEF_BITS,
    localparam int STATUS_BITS = 3 + COUNT_BITS,
    localparam int DATA_BITS   = PLANES * PIXEL_BITS,
    localparam int ADDR_BITS   = $clog2(LINE_WORDS),
    localparam int LINES       = KERNEL - 1,
    localparam int SLOT_BITS   = (LINES > 1) ? $clog2(LINES) : 1,
    localparam int LEVELS      = $clog2(PLANE_TAPS),
    localparam int LATENCY     = 7 + LEVELS / 2 + LEVELS % 2,
    localparam int FIFO_DEPTH  = 1 << $clog2(LATENCY + 4)
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   in_valid,
    output logic                   in_ready,
    input  logic [DATA_BITS-1:0]   in_data,
    input  logic                   in_sof,
    input  logic                   in_eol,

    output logic                   out_valid,
    input  logic                   out_ready,
    output logic [DATA_BITS-1:0]   out_data,
    output logic                   out_sof,
    output logic                   out_eol,

    input  logic                   config_pending,
    output logic                   config_take,
    input  logic [CONFIG_BITS-1:0] config_data,

    output logic                   status_send,
    output logic [STATUS_BITS-1:0] status_data,
    input  logic                   status_idle
);

    // Active configuration
    logic                              enable;
    logic [SHIFT_BITS-1:0]             shift;
    logic [SIZE_BITS-1:0]              height;
    logic [SIZE_BITS-1:0]              width;
    logic [TAPS-1:0][COEF_BITS-1:0]    coef;
    logic                              busy;
    logic                              at_origin;
    logic                              adopt;

    logic [SIZE_BITS-1:0]              x;
    logic [SIZE_BITS-1:0]              y;
    logic [SLOT_BITS-1:0]              slot;

    assign at_origin   = x == '0 && y == '0;
    assign adopt       = config_pending && at_origin && !busy;
    assign config_take = adopt;

    // Take a delivered configuration at the next frame start
    always_ff @(posedge clk) begin
        if (rst)
            enable <= 1'b0;
        else if (adopt)
            enable <= config_data[CONFIG_BITS-1];
    end

    always_ff @(posedge clk)
        if (adopt)
            {shift, height, width, coef} <= config_data[CONFIG_BITS-2:0];

    // Accept a pixel
    logic [$clog2(FIFO_DEPTH):0]        credits;
    logic accept;
    logic last_x;
    logic last_y;
    logic produce;

    assign in_ready = !rst && enable && !(config_pending && at_origin) && 32'(credits) < FIFO_DEPTH;
    assign accept   = in_valid && in_ready;
    assign last_x   = x == width - 1'b1;
    assign last_y   = y == height - 1'b1;
    assign produce  = x >= SIZE_BITS'(KERNEL - 1) && y >= SIZE_BITS'(KERNEL - 1);

    always_ff @(posedge clk) begin
        if (rst) begin
            x    <= '0;
            y    <= '0;
            slot <= '0;
        end else if (accept) begin
            x <= last_x ? '0 : x + 1'b1;
            if (last_x) begin
                y    <= last_y ? '0 : y + 1'b1;
                slot <= (last_y || slot == SLOT_BITS'(LINES - 1)) ? '0 : slot + 1'b1;
            end
        end
    end

    // Stages before the window
    logic [3:1]                 stage_valid;
    logic [3:1]                 stage_odd;
    logic [3:1]                 stage_produce;
    logic [3:1]                 stage_sof;
    logic [3:1]                 stage_eol;
    logic [3:1][SLOT_BITS-1:0]  stage_slot;
    logic [3:1][DATA_BITS-1:0]  stage_pixel;
    logic [2:0]                 window_tag;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
            window_tag  <= '0;
        end else begin
            stage_valid <= {stage_valid[2:1], accept};
            window_tag  <= {stage_eol[3], stage_sof[3], stage_valid[3] & stage_produce[3]};
        end
    end

    always_ff @(posedge clk) begin
        stage_odd     <= {stage_odd[2:1], x[0]};
        stage_produce <= {stage_produce[2:1], produce};
        stage_sof     <= {stage_sof[2:1], x == SIZE_BITS'(KERNEL - 1) && y == SIZE_BITS'(KERNEL - 1)};
        stage_eol     <= {stage_eol[2:1], last_x};
        stage_slot    <= {stage_slot[2:1], slot};
        stage_pixel   <= {stage_pixel[2:1], in_data};
    end

    // Planes
    logic [PLANES-1:0][2:0]            result_tag;
    logic [PLANES-1:0]                 plane_busy;
    logic [PLANES-1:0][PIXEL_BITS-1:0] result;

    for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
        logic [PLANE_TAPS-1:0][PIXEL_BITS-1:0] window;

        line_window #(
            .KERNEL     (KERNEL),
            .PIXEL_BITS (PIXEL_BITS),
            .ADDR_BITS  (ADDR_BITS),
            .DROP       (DROP)
        ) u_lines (
            .clk          (clk),
            .rst          (rst),
            .read_cmd     (accept && !x[0]),
            .write_cmd    (accept && x[0]),
            .addr         (x[ADDR_BITS:1]),
            .write_slot   (slot),
            .pixel        (in_data[plane*PIXEL_BITS +: PIXEL_BITS]),
            .read_done    (stage_valid[2] && !stage_odd[2]),
            .column_valid (stage_valid[3]),
            .column_odd   (stage_odd[3]),
            .column_slot  (stage_slot[3]),
            .column_pixel (stage_pixel[3][plane*PIXEL_BITS +: PIXEL_BITS]),
            .window       (window)
        );

        filter_plane #(
            .KERNEL     (KERNEL),
            .PIXEL_BITS (PIXEL_BITS),
            .COEF_BITS  (COEF_BITS),
            .SHIFT_BITS (SHIFT_BITS)
        ) u_filter (
            .clk     (clk),
            .rst     (rst),
            .window  (window),
            .coef    (coef[plane*PLANE_TAPS +: PLANE_TAPS]),
            .shift   (shift),
            .tag_in  (window_tag),
            .tag_out (result_tag[plane]),
            .busy    (plane_busy[plane]),
            .result  (result[plane])
        );
    end

    assign busy = |stage_valid || window_tag[0] || plane_busy[0];

    // Output FIFO and its credits
    logic fifo_empty;
    logic pop;

    assign out_valid = !rst && !fifo_empty;
    assign pop       = out_valid && out_ready;

    output_fifo #(
        .WIDTH (DATA_BITS + 2),
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .push      (result_tag[0][0]),
        .push_data ({result_tag[0][2:1], result}),
        .pop       (pop),
        .empty     (fifo_empty),
        .pop_data  ({out_eol, out_sof, out_data})
    );

    always_ff @(posedge clk) begin
        if (rst)
            credits <= '0;
        else
            credits <= credits + $bits(credits)'(accept && produce) - $bits(credits)'(pop);
    end

    // Status back to the bus domain
    logic [COUNT_BITS-1:0] frame_count;
    logic                  sof_error;
    logic                  eol_error;
    logic                  restart;
    logic                  sof_seen;
    logic                  eol_seen;

    assign sof_error   = accept && (in_sof != at_origin);
    assign eol_error   = accept && (in_eol != last_x);
    assign status_send = status_idle;
    assign status_data = {restart, eol_seen, sof_seen, frame_count};

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_count <= '0;
            restart     <= 1'b1;
            sof_seen    <= 1'b0;
            eol_seen    <= 1'b0;
        end else begin
            if (accept && last_x && last_y)
                frame_count <= frame_count + 1'b1;
            if (status_idle) begin
                restart  <= 1'b0;
                sof_seen <= sof_error;
                eol_seen <= eol_error;
            end else begin
                sof_seen <= sof_seen | sof_error;
                eol_seen <= eol_seen | eol_error;
            end
        end
    end

endmodule
