module dmt_top (clk_core, rx_data_0, res_valid, scan_in, scan_out);
  input clk_core;
  input [0:0] rx_data_0;
  output res_valid;
  input [36:0] scan_in;
  output [36:0] scan_out;
  dmt_port u_port0 (.rx_data_0(rx_data_0[0]));
  dmt_port u_port1 ();
  dmt_port u_port2 ();
  dmt_port u_port3 ();
  fakeram7_256x256 \u_table.g_bank[0].u_ram  ();
  DFFHQNx1_ASAP7_75t_R result_q (.CLK(clk_core), .D(rx_data_0[0]), .QN(res_valid));
endmodule
