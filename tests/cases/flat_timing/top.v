module flat_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire launch;
  wire first;
  wire middle;
  wire second;
  wire capture;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(in), .QN(launch));
  flat_part u_part0 (.clk(clk), .d(launch), .q(first));
  INVx1_ASAP7_75t_R u_middle (.A(first), .Y(middle));
  flat_part u_part1 (.clk(clk), .d(middle), .q(second));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(second), .QN(capture));
  INVx1_ASAP7_75t_R u_out (.A(capture), .Y(out));
endmodule
