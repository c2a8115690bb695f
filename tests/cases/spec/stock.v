// Two gate-built clock muxes, stitched by the stock flow

module stock (pix_clk, bus_clk, test_clk, test_mode, scan_en, en, din, dout, flag, scan_in, scan_out);
  input pix_clk;
  input bus_clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input en;
  input din;
  output dout;
  output flag;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire tm_n, pix_root, pix_ck, bus_root, bus_ck, bus_gck, bus_ck_n;
  wire p0, p1, p2, p3, p4, p5, n0, n1, n2;
  wire b0, b1, b2, b3, g0, g1, i0, i1, m0, k0, d_g0, d_p0, d_b0;
  wire si0_buf, so0_buf, so0_pre, p2_scan, b0_scan_a, b0_scan_b, b1_shared;

  // clock muxes
  INVx1_ASAP7_75t_R u_tm_inv (.A(test_mode), .Y(tm_n));
  AO22x1_ASAP7_75t_R u_pix_mux (.A1(pix_clk), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(pix_root));
  BUFx4_ASAP7_75t_R u_pix_buf (.A(pix_root), .Y(pix_ck));
  AO22x1_ASAP7_75t_R u_bus_mux (.A1(bus_clk), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(bus_root));
  BUFx2_ASAP7_75t_R u_bus_buf (.A(bus_root), .Y(bus_ck));
  ICGx1_ASAP7_75t_R u_bus_icg (.CLK(bus_ck), .ENA(en), .SE(scan_en), .GCLK(bus_gck));
  INVx1_ASAP7_75t_R u_bus_inv (.A(bus_ck), .Y(bus_ck_n));

  // stock chain 0: port buffer, pixel falling then rising, one scan-only buffer,
  // and a scan-only buffer in front of the scan-out port's own buffer
  BUFx2_ASAP7_75t_R u_si_buf_0 (.A(scan_in[0]), .Y(si0_buf));
  SDFLx1_ASAP7_75t_R \u_pix/neg_reg[0] (.CLK(pix_ck), .D(p5), .SE(scan_en), .SI(si0_buf), .QN(n0));
  SDFLx1_ASAP7_75t_R \u_pix/neg_reg[1] (.CLK(pix_ck), .D(n0), .SE(scan_en), .SI(n0), .QN(n1));
  SDFLx1_ASAP7_75t_R \u_pix/neg_reg[2] (.CLK(pix_ck), .D(n1), .SE(scan_en), .SI(n1), .QN(n2));
  NAND2xp5_ASAP7_75t_R u_pix_in (.A(din), .B(en), .Y(d_p0));
  SDFHx1_ASAP7_75t_R \u_pix/line_reg[0] (.CLK(pix_ck), .D(d_p0), .SE(scan_en), .SI(n2), .QN(p0));
  SDFHx1_ASAP7_75t_R \u_pix/line_reg[1] (.CLK(pix_ck), .D(p0), .SE(scan_en), .SI(p0), .QN(p1));
  SDFHx1_ASAP7_75t_R \u_pix/line_reg[2] (.CLK(pix_ck), .D(p1), .SE(scan_en), .SI(p1), .QN(p2));
  BUFx2_ASAP7_75t_R u_scan_buf_0 (.A(p2), .Y(p2_scan));
  SDFHx1_ASAP7_75t_R \u_pix/line_reg[3] (.CLK(pix_ck), .D(p2), .SE(scan_en), .SI(p2_scan), .QN(p3));
  SDFHx1_ASAP7_75t_R \u_pix/line_reg[4] (.CLK(pix_ck), .D(p3), .SE(scan_en), .SI(p3), .QN(p4));
  SDFHx1_ASAP7_75t_R \u_pix/line_reg[5] (.CLK(pix_ck), .D(p4), .SE(scan_en), .SI(p4), .QN(p5));
  BUFx2_ASAP7_75t_R u_scan_buf_3 (.A(p5), .Y(so0_pre));
  BUFx2_ASAP7_75t_R u_so_buf_0 (.A(so0_pre), .Y(so0_buf));
  assign scan_out[0] = so0_buf;

  // stock chain 1: bus tree from the port, two scan-only buffers in a row,
  // a buffer shared with functional logic, and no buffer at the scan-out port
  NAND2xp5_ASAP7_75t_R u_bus_in (.A(n2), .B(en), .Y(d_b0));
  SDFHx1_ASAP7_75t_R u_bus_q_0 (.CLK(bus_ck), .D(d_b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  BUFx2_ASAP7_75t_R u_scan_buf_1 (.A(b0), .Y(b0_scan_a));
  BUFx2_ASAP7_75t_R u_scan_buf_2 (.A(b0_scan_a), .Y(b0_scan_b));
  SDFHx1_ASAP7_75t_R u_bus_q_1 (.CLK(bus_ck), .D(b0), .SE(scan_en), .SI(b0_scan_b), .QN(b1));
  BUFx2_ASAP7_75t_R u_shared_buf (.A(b1), .Y(b1_shared));
  SDFHx1_ASAP7_75t_R u_bus_q_2 (.CLK(bus_ck), .D(b1_shared), .SE(scan_en), .SI(b1_shared), .QN(b2));
  SDFHx1_ASAP7_75t_R u_bus_q_3 (.CLK(bus_ck), .D(b2), .SE(scan_en), .SI(b2), .QN(b3));
  NAND2xp5_ASAP7_75t_R u_bus_g_in (.A(b3), .B(en), .Y(d_g0));
  SDFHx1_ASAP7_75t_R u_bus_g_0 (.CLK(bus_gck), .D(d_g0), .SE(scan_en), .SI(b3), .QN(g0));
  SDFHx1_ASAP7_75t_R u_bus_g_1 (.CLK(bus_gck), .D(g0), .SE(scan_en), .SI(g0), .QN(g1));
  SDFHx1_ASAP7_75t_R u_bus_inv_0 (.CLK(bus_ck_n), .D(g1), .SE(scan_en), .SI(g1), .QN(i0));
  SDFHx1_ASAP7_75t_R u_bus_inv_1 (.CLK(bus_ck_n), .D(i0), .SE(scan_en), .SI(i0), .QN(i1));
  SDFLx1_ASAP7_75t_R u_bus_neg_0 (.CLK(bus_ck), .D(i1), .SE(scan_en), .SI(i1), .QN(m0));
  SDFLx1_ASAP7_75t_R u_bus_invneg_0 (.CLK(bus_ck_n), .D(m0), .SE(scan_en), .SI(m0), .QN(k0));
  BUFx2_ASAP7_75t_R u_dout (.A(k0), .Y(dout));
  NAND2xp5_ASAP7_75t_R u_flag (.A(b1_shared), .B(en), .Y(flag));
  assign scan_out[1] = k0;
endmodule
