// Two registers behind a test-enabled clock gate

module gated_case (clk, scan_en, enable, d, q);
  input clk, scan_en, enable, d;
  output q;
  wire gclk, q_first;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(gclk), .D(d), .QN(q_first));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(gclk), .D(q_first), .QN(q));
endmodule
