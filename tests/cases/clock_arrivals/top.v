module arrival_top (clk, in, en, out);
  input clk;
  input in;
  input en;
  output out;
  wire clk_root;
  wire clk_gated;
  wire low;
  wire q_in;
  wire d_mid;
  wire q_mid;
  wire q_gated;
  wire d_out;
  wire q_out;

  BUFx4_ASAP7_75t_R u_root (.A(clk), .Y(clk_root));
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(en), .SE(low), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R u_in (.CLK(clk_root), .D(in), .QN(q_in));
  INVx1_ASAP7_75t_R u_mid_d (.A(q_in), .Y(d_mid));
  DFFHQNx1_ASAP7_75t_R u_mid (.CLK(clk_root), .D(d_mid), .QN(q_mid));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(clk_gated), .D(q_mid), .QN(q_gated));
  INVx1_ASAP7_75t_R u_out_d (.A(q_gated), .Y(d_out));
  DFFHQNx1_ASAP7_75t_R u_out (.CLK(clk_root), .D(d_out), .QN(q_out));
  BUFx2_ASAP7_75t_R u_drive (.A(q_out), .Y(out));
endmodule
