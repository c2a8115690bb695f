// Good case after the stock repairs and a close, with cells of both
module scan_case (test_clk, pix_clk, bus_clk, test_mode, scan_en, din, dout, scan_in, scan_out);
  input test_clk, pix_clk, bus_clk, test_mode, scan_en, din;
  output dout;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire test_mode_n, pix_root, bus_root, pix_clk_buf, bus_clk_buf, bus_gclk, se_buf, tie_lo;
  wire f0_qn, f1_qn, f2_qn, f3_qn, f4_qn, lock_q, and_y;
  wire g0_qn, g1_qn, hold_y, nand_y;
  wire stock_hold_y, tool_hold_y, rebuffer_y, wire_y, slew_y;

  // clock muxes and trees
  TIELOx1_ASAP7_75t_R u_tie_lo (.L(tie_lo));
  INVx1_ASAP7_75t_R u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_pix_clk_mux (.A1(pix_clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode), .Y(pix_root));
  AO22x1_ASAP7_75t_R u_bus_clk_mux (.A1(bus_clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode), .Y(bus_root));
  BUFx4_ASAP7_75t_R u_pix_cts (.A(pix_root), .Y(pix_clk_buf));
  BUFx4_ASAP7_75t_R u_bus_cts (.A(bus_root), .Y(bus_clk_buf));
  ICGx1_ASAP7_75t_R u_bus_icg (.CLK(bus_clk_buf), .ENA(din), .SE(scan_en), .GCLK(bus_gclk));
  BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en), .Y(se_buf));

  // chain0: falling pixel piece, rising pixel piece with stock and tool cells, lockup, rising bus piece
  SDFLx1_ASAP7_75t_R \u_pix_reg[0] (.CLK(pix_clk_buf), .D(din), .SE(se_buf), .SI(scan_in[0]), .QN(f0_qn));
  HB1xp67_ASAP7_75t_R hold12 (.A(f0_qn), .Y(stock_hold_y));
  SDFHx1_ASAP7_75t_R \u_pix_reg[1] (.CLK(pix_clk_buf), .D(and_y), .SE(se_buf), .SI(stock_hold_y), .QN(f1_qn));
  BUFx2_ASAP7_75t_R rebuffer7 (.A(f1_qn), .Y(rebuffer_y));
  HB1xp67_ASAP7_75t_R miskolc_r1_hold_0 (.A(rebuffer_y), .Y(tool_hold_y));
  SDFHx1_ASAP7_75t_L u_pix_last (.CLK(pix_clk_buf), .D(f0_qn), .SE(se_buf), .SI(tool_hold_y), .QN(f2_qn));
  DLLx1_ASAP7_75t_R u_lockup0 (.CLK(pix_clk_buf), .D(f2_qn), .Q(lock_q));
  SDFHx1_ASAP7_75t_R \u_bus_reg[0] (.CLK(bus_clk_buf), .D(f2_qn), .SE(se_buf), .SI(lock_q), .QN(f3_qn));
  SDFHx2_ASAP7_75t_SL \u_bus_reg[1] (.CLK(bus_gclk), .D(f3_qn), .SE(se_buf), .SI(f3_qn), .QN(f4_qn));
  BUFx2_ASAP7_75t_R wire5 (.A(f4_qn), .Y(wire_y));
  BUFx2_ASAP7_75t_R u_scan_out0_buf (.A(wire_y), .Y(scan_out[0]));

  // chain1: one rising bus piece with a hold buffer and a tool buffer that also feeds D
  SDFHx1_ASAP7_75t_R u_cfg_a (.CLK(bus_clk_buf), .D(nand_y), .SE(se_buf), .SI(scan_in[1]), .QN(g0_qn));
  BUFx2_ASAP7_75t_R miskolc_repair1_slew_0 (.A(g0_qn), .Y(slew_y));
  SDFHx1_ASAP7_75t_R u_cfg_b (.CLK(bus_gclk), .D(slew_y), .SE(se_buf), .SI(slew_y), .QN(g1_qn));
  BUFx2_ASAP7_75t_R u_hold0 (.A(g1_qn), .Y(hold_y));
  SDFHx1_ASAP7_75t_R u_cfg_c (.CLK(bus_clk_buf), .D(tie_lo), .SE(se_buf), .SI(hold_y), .QN(scan_out[1]));

  // functional logic
  AND2x2_ASAP7_75t_R u_and (.A(din), .B(f3_qn), .Y(and_y));
  NAND2xp5_ASAP7_75t_R u_nand (.A(f1_qn), .B(g1_qn), .Y(nand_y));
  INVx1_ASAP7_75t_R u_out_inv (.A(f4_qn), .Y(dout));

  // physical-only cells
  TAPCELL_ASAP7_75t_R u_tap0 ();
  FILLERxp5_ASAP7_75t_R u_fill0 ();
endmodule
