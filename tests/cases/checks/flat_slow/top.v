module dmt_top(clk_core, din, dout);
  input clk_core;
  input din;
  output dout;
  wire launch_q;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_core), .D(din), .QN(launch_q));
  dmt_port u_port0 (.clk_core(clk_core), .a(launch_q), .y(dout));
endmodule
