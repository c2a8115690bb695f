// The SRAM block with the dont-touch synchronizer, less the register at address pin 0

module macro_sync (core_clk, test_clk, test_mode, scan_en, en, data, din, dout, flag, scan_in, scan_out);
  input core_clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input en;
  input data;
  input din;
  output dout;
  output flag;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire tm_n, ck, tie_si, tie_se, tie_so, d_q0, q0, q1, q2, q3, q4, q5, q6, q7;
  wire ce_n, we_n, r0, r1;
  wire s1, s2, flag_d;
  wire [7:0] addr;
  wire [31:0] wd;
  wire [31:0] rd;

  // clock mux
  INVx1_ASAP7_75t_R u_tm_inv (.A(test_mode), .Y(tm_n));
  AO22x1_ASAP7_75t_R u_core_mux (.A1(core_clk), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(ck));

  // ties left by scan replacement
  TIELOx1_ASAP7_75t_R u_tie_si (.L(tie_si));
  TIELOx1_ASAP7_75t_R u_tie_se (.L(tie_se));
  TIELOx1_ASAP7_75t_R u_tie_so (.L(tie_so));
  assign scan_out[0] = tie_so;

  // datapath
  NAND2xp5_ASAP7_75t_R u_q_in (.A(data), .B(en), .Y(d_q0));
  SDFHx1_ASAP7_75t_R q_reg_0 (.CLK(ck), .D(d_q0), .SE(tie_se), .SI(tie_si), .QN(q0));
  SDFHx1_ASAP7_75t_R q_reg_1 (.CLK(ck), .D(q0), .SE(tie_se), .SI(tie_si), .QN(q1));
  SDFHx1_ASAP7_75t_R q_reg_2 (.CLK(ck), .D(q1), .SE(tie_se), .SI(tie_si), .QN(q2));
  SDFHx1_ASAP7_75t_R q_reg_3 (.CLK(ck), .D(q2), .SE(tie_se), .SI(tie_si), .QN(q3));
  SDFHx1_ASAP7_75t_R q_reg_4 (.CLK(ck), .D(q3), .SE(tie_se), .SI(tie_si), .QN(q4));
  SDFHx1_ASAP7_75t_R q_reg_5 (.CLK(ck), .D(q4), .SE(tie_se), .SI(tie_si), .QN(q5));
  SDFHx1_ASAP7_75t_R q_reg_6 (.CLK(ck), .D(q5), .SE(tie_se), .SI(tie_si), .QN(q6));
  SDFHx1_ASAP7_75t_R q_reg_7 (.CLK(ck), .D(q6), .SE(tie_se), .SI(tie_si), .QN(q7));

  // registers at the SRAM pins
  SDFHx1_ASAP7_75t_R ce_reg (.CLK(ck), .D(en), .SE(tie_se), .SI(tie_si), .QN(ce_n));
  SDFHx1_ASAP7_75t_R we_reg (.CLK(ck), .D(data), .SE(tie_se), .SI(tie_si), .QN(we_n));
  SDFHx1_ASAP7_75t_R addr_reg_1 (.CLK(ck), .D(q4), .SE(tie_se), .SI(tie_si), .QN(addr[1]));
  SDFHx1_ASAP7_75t_R rd_reg_0 (.CLK(ck), .D(rd[0]), .SE(tie_se), .SI(tie_si), .QN(r0));
  SDFHx1_ASAP7_75t_R rd_reg_1 (.CLK(ck), .D(rd[1]), .SE(tie_se), .SI(tie_si), .QN(r1));
  fakeram7_256x32 u_ram (.clk(ck), .ce_in(ce_n), .we_in(we_n), .addr_in(addr), .wd_in(wd), .rd_out(rd));
  NAND2xp5_ASAP7_75t_R u_dout (.A(r0), .B(r1), .Y(dout));

  // two-stage synchronizer on din, and the register behind it
  SDFHx1_ASAP7_75t_R sync_1 (.CLK(ck), .D(din), .SE(tie_se), .SI(tie_si), .QN(s1));
  SDFHx1_ASAP7_75t_R sync_2 (.CLK(ck), .D(s1), .SE(tie_se), .SI(tie_si), .QN(s2));
  NAND2xp5_ASAP7_75t_R u_flag_in (.A(s2), .B(q7), .Y(flag_d));
  SDFHx1_ASAP7_75t_R flag_reg (.CLK(ck), .D(flag_d), .SE(tie_se), .SI(tie_si), .QN(flag));
endmodule
