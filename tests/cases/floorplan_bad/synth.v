module dmt_port (rx_clk_0, clk_core, rx_data_0, scan_en, scan_in, scan_out);
  input rx_clk_0;
  input clk_core;
  input [0:0] rx_data_0;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  DFFHQNx1_ASAP7_75t_R lane_q (.CLK(rx_clk_0), .D(rx_data_0[0]), .QN(lane_n));
  DFFHQNx1_ASAP7_75t_R core_q (.CLK(clk_core), .D(lane_n), .QN(core_n));
  DFFHQNx1_ASAP7_75t_R meta_q (.CLK(clk_core), .D(core_n), .QN(meta_n));
endmodule
