// Divided clock behind a clock mux
module divided_case(coder_clk, test_clk, test_mode, d, q);
  input coder_clk, test_clk, test_mode, d;
  output q;
  wire c1, c2, c3, c4, c5, div, tm_n, hclk, h1, l_q;

  // coder clock tree
  BUFx2_ASAP7_75t_R u_b1(.A(coder_clk), .Y(c1));
  BUFx2_ASAP7_75t_R u_b2(.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R u_b3(.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R u_b4(.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R u_b5(.A(c4), .Y(c5));

  // divider and half-rate clock mux
  DFFHQNx1_ASAP7_75t_R u_divider(.CLK(c4), .D(div), .QN(div));
  INVx1_ASAP7_75t_R u_select(.A(test_mode), .Y(tm_n));
  AO22x2_ASAP7_75t_R u_half_mux(.A1(div), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(hclk));
  BUFx2_ASAP7_75t_R u_b6(.A(hclk), .Y(h1));

  // coder-to-half-rate transfer
  DFFHQNx1_ASAP7_75t_R u_launch(.CLK(c5), .D(d), .QN(l_q));
  DFFHQNx1_ASAP7_75t_R u_capture(.CLK(h1), .D(l_q), .QN(q));
endmodule
