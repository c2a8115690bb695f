// Stitched block whose port synchronizer hop holds two SLVT hold cells

module vt_swap (core_clk, test_clk, test_mode, scan_en, en, data, din, dout, scan_in, scan_out);
  input core_clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input en;
  input data;
  input din;
  output dout;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire tm_n, root, ck;
  wire d_f0, f0, f1, f2, f3, s1, s2, h0, h1;

  // clock mux
  INVx1_ASAP7_75t_R u_tm_inv (.A(test_mode), .Y(tm_n));
  AO22x1_ASAP7_75t_R u_core_mux (.A1(core_clk), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(root));
  BUFx4_ASAP7_75t_R u_core_buf (.A(root), .Y(ck));

  // datapath
  NAND2xp5_ASAP7_75t_R u_f_in (.A(data), .B(en), .Y(d_f0));
  SDFHx1_ASAP7_75t_R f_0 (.CLK(ck), .D(d_f0), .SE(scan_en), .SI(scan_in[0]), .QN(f0));
  SDFHx1_ASAP7_75t_R f_1 (.CLK(ck), .D(f0), .SE(scan_en), .SI(f0), .QN(f1));
  SDFHx1_ASAP7_75t_R f_2 (.CLK(ck), .D(f1), .SE(scan_en), .SI(f1), .QN(f2));
  SDFHx1_ASAP7_75t_R f_3 (.CLK(ck), .D(f2), .SE(scan_en), .SI(f2), .QN(f3));

  // two-stage synchronizer on din, two scan-only hold cells between its stages
  SDFHx1_ASAP7_75t_R sync_1 (.CLK(ck), .D(din), .SE(scan_en), .SI(f3), .QN(s1));
  HB1xp67_ASAP7_75t_SL hold_0 (.A(s1), .Y(h0));
  HB1xp67_ASAP7_75t_SL hold_1 (.A(h0), .Y(h1));
  SDFHx1_ASAP7_75t_R sync_2 (.CLK(ck), .D(s1), .SE(scan_en), .SI(h1), .QN(s2));
  NAND2xp5_ASAP7_75t_R u_dout (.A(s2), .B(f3), .Y(dout));
  assign scan_out[0] = s2;
endmodule
