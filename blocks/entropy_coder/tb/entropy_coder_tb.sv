// Entropy coder bench top

`timescale 1ns/1ps

module entropy_coder_tb;

    localparam int RUN_BITS      = 8;
    localparam int MAX_CODE_BITS = 15;
    localparam int COUNT_BITS    = 8;
    localparam int WORD_BITS     = 32;
    localparam int SCAN_CHAINS   = 18;

    logic                   coder_clk, coder_rst_n, in_valid, in_ready, in_last;
    logic                   out_phase, out_valid, out_ready, out_last;
    logic [7:0]             in_data;
    logic [WORD_BITS-1:0]   out_data;
    logic                   bus_clk, bus_rst_n, bus_sel, bus_write, bus_ready;
    logic [7:0]             bus_addr;
    logic [31:0]            bus_wdata, bus_rdata;
    logic                   test_clk, test_mode, scan_en;
    logic [SCAN_CHAINS-1:0] scan_in, scan_out;

    entropy_coder dut (.*);

    coder_bench #(
        .RUN_BITS      (RUN_BITS),
        .MAX_CODE_BITS (MAX_CODE_BITS),
        .COUNT_BITS    (COUNT_BITS),
        .WORD_BITS     (WORD_BITS),
        .SCAN_CHAINS   (SCAN_CHAINS)
    ) bench (.*);

endmodule
