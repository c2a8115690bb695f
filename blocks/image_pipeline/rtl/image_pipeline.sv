// Image pipeline

// DROP selects the later netlist drop. Its default comes from this macro, so
// that a bench or a sign-off run can build the drop without overriding a
// parameter of the top.
`ifndef IMAGE_PIPELINE_DROP
`define IMAGE_PIPELINE_DROP 0
`endif

module image_pipeline #(
    parameter int PLANES      = 3,
    parameter int KERNEL      = 5,
    parameter int PIXEL_BITS  = 8,
    parameter int COEF_BITS   = 6,
    parameter int LINE_WORDS  = 256,
    parameter int SCAN_CHAINS = 24,
    parameter int DROP        = `IMAGE_PIPELINE_DROP
) (
    input  logic                         pix_clk,
    input  logic                         pix_rst_n,
    input  logic                         in_valid,
    output logic                         in_ready,
    input  logic [PLANES*PIXEL_BITS-1:0] in_data,
    input  logic                         in_sof,
    input  logic                         in_eol,
    output logic                         out_valid,
    input  logic                         out_ready,
    output logic [PLANES*PIXEL_BITS-1:0] out_data,
    output logic                         out_sof,
    output logic                         out_eol,

    input  logic                         bus_clk,
    input  logic                         bus_rst_n,
    input  logic                         bus_sel,
    input  logic                         bus_write,
    input  logic [7:0]                   bus_addr,
    input  logic [31:0]                  bus_wdata,
    output logic [31:0]                  bus_rdata,
    output logic                         bus_ready,

    input  logic                         test_clk,
    input  logic                         test_mode,
    input  logic                         scan_en,
    input  logic [SCAN_CHAINS-1:0]       scan_in,
    output logic [SCAN_CHAINS-1:0]       scan_out
);

    localparam int SIZE_BITS   = $clog2(2 * LINE_WORDS) + 1;
    localparam int SHIFT_BITS  = 5;
    localparam int COUNT_BITS  = (DROP != 0) ? 24 : 32;
    localparam int TAPS        = PLANES * KERNEL * KERNEL;
    localparam int CONFIG_BITS = 1 + SHIFT_BITS + 2 * SIZE_BITS + TAPS * COEF_BITS;
    localparam int STATUS_BITS = 3 + COUNT_BITS;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // Clock muxes, built from kit cells
    logic pix_select_n;
    logic bus_select_n;
    logic pix_gclk;
    logic bus_gclk;

    INVx1_ASAP7_75t_R u_pix_clk_mux_inv (.A(test_mode), .Y(pix_select_n));
    AO22x2_ASAP7_75t_R u_pix_clk_mux (
        .A1 (pix_clk),  .A2 (pix_select_n),
        .B1 (test_clk), .B2 (test_mode),
        .Y  (pix_gclk)
    );

    INVx1_ASAP7_75t_R u_bus_clk_mux_inv (.A(test_mode), .Y(bus_select_n));
    AO22x2_ASAP7_75t_R u_bus_clk_mux (
        .A1 (bus_clk),  .A2 (bus_select_n),
        .B1 (test_clk), .B2 (test_mode),
        .Y  (bus_gclk)
    );

    // Resets
    logic pix_rst;
    logic bus_rst;

    reset_sync u_pix_reset (.clk(pix_gclk), .rst_n(pix_rst_n), .rst(pix_rst));
    reset_sync u_bus_reset (.clk(bus_gclk), .rst_n(bus_rst_n), .rst(bus_rst));

    // Crossings
    logic                   config_send;
    logic                   config_load;
    logic [CONFIG_BITS-1:0] config_word;
    logic                   config_idle;
    logic                   config_pending;
    logic                   config_take;
    logic [CONFIG_BITS-1:0] config_data;
    logic                   status_send;
    logic [STATUS_BITS-1:0] status_word;
    logic                   status_idle;
    logic                   status_pending;
    logic [STATUS_BITS-1:0] status_data;

    toggle_handshake #(
        .WIDTH (CONFIG_BITS)
    ) u_config_handshake (
        .src_clk   (bus_gclk),
        .src_rst   (bus_rst),
        .src_send  (config_send),
        .src_load  (config_load),
        .src_data  (config_word),
        .src_idle  (config_idle),
        .dst_clk   (pix_gclk),
        .dst_rst   (pix_rst),
        .dst_pending (config_pending),
        .dst_take    (config_take),
        .dst_data    (config_data)
    );

    toggle_handshake #(
        .WIDTH      (STATUS_BITS),
        .CLEAR_MASK ({3'b111, COUNT_BITS'(0)})
    ) u_status_handshake (
        .src_clk   (pix_gclk),
        .src_rst   (pix_rst),
        .src_send  (status_send),
        .src_load  (1'b1),
        .src_data  (status_word),
        .src_idle  (status_idle),
        .dst_clk   (bus_gclk),
        .dst_rst   (bus_rst),
        .dst_pending (status_pending),
        .dst_take    (status_pending),
        .dst_data    (status_data)
    );

    // Register bus
    bus_registers #(
        .PLANES     (PLANES),
        .KERNEL     (KERNEL),
        .PIXEL_BITS (PIXEL_BITS),
        .COEF_BITS  (COEF_BITS),
        .SIZE_BITS  (SIZE_BITS),
        .SHIFT_BITS (SHIFT_BITS),
        .COUNT_BITS (COUNT_BITS),
        .DROP       (DROP)
    ) u_bus (
        .clk          (bus_gclk),
        .rst          (bus_rst),
        .bus_sel      (bus_sel),
        .bus_write    (bus_write),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_rdata    (bus_rdata),
        .bus_ready    (bus_ready),
        .config_send  (config_send),
        .config_load  (config_load),
        .config_data  (config_word),
        .config_idle  (config_idle),
        .status_valid (status_pending),
        .status_data  (status_data)
    );

    // Pixel pipeline
    pixel_pipeline #(
        .PLANES     (PLANES),
        .KERNEL     (KERNEL),
        .PIXEL_BITS (PIXEL_BITS),
        .COEF_BITS  (COEF_BITS),
        .LINE_WORDS (LINE_WORDS),
        .SIZE_BITS  (SIZE_BITS),
        .SHIFT_BITS (SHIFT_BITS),
        .COUNT_BITS (COUNT_BITS),
        .DROP       (DROP)
    ) u_pixel (
        .clk          (pix_gclk),
        .rst          (pix_rst),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_data      (in_data),
        .in_sof       (in_sof),
        .in_eol       (in_eol),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_sof      (out_sof),
        .out_eol      (out_eol),
        .config_pending (config_pending),
        .config_take  (config_take),
        .config_data  (config_data),
        .status_send  (status_send),
        .status_data  (status_word),
        .status_idle  (status_idle)
    );

endmodule
