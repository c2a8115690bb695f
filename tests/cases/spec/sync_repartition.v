// One tree with port synchronizers, the second stage clocked on the other edge

module sync (core_clk, test_clk, test_mode, scan_en, en, data, din, din_lone, dout, flag, scan_in, scan_out);
  input core_clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input en;
  input data;
  input din;
  input din_lone;
  output dout;
  output flag;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire tm_n, ck, tie_si, tie_se, tie_so;
  wire d_q0, q0, q1, q2, q3, q4, q5, q6, q7;
  wire s1, s2, lone_d, lone, ck_n;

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

  // two-stage synchronizer on din
  SDFHx1_ASAP7_75t_R sync_1 (.CLK(ck), .D(din), .SE(tie_se), .SI(tie_si), .QN(s1));
  INVx1_ASAP7_75t_R u_ck_inv (.A(ck), .Y(ck_n));
  SDFHx1_ASAP7_75t_R sync_2 (.CLK(ck_n), .D(s1), .SE(tie_se), .SI(tie_si), .QN(s2));
  NAND2xp5_ASAP7_75t_R u_dout (.A(s2), .B(q7), .Y(dout));

  // single-stage synchronizer behind a buffer
  BUFx2_ASAP7_75t_R u_lone_buf (.A(din_lone), .Y(lone_d));
  SDFHx1_ASAP7_75t_R sync_lone (.CLK(ck), .D(lone_d), .SE(tie_se), .SI(tie_si), .QN(lone));
  NAND2xp5_ASAP7_75t_R u_flag (.A(lone), .B(q3), .Y(flag));
endmodule
