module fde_link (
  input rx_clk,
  input core_clk,
  input scan_en,
  input [1:0] serdes_rx_data,
  input [3:0] scan_in,
  output [3:0] scan_out,
  output cfg_ack
);
  wire q0;
  wire q1;
  RM_IHPSG13_2P_256x32_c2_bm_bist u_rx_buf_ram ();
  RM_IHPSG13_2P_256x32_c2_bm_bist u_tx_buf_ram ();
  sg13g2_sdfrbpq_1 rx_reg (.CLK(rx_clk), .D(serdes_rx_data[0]), .RESET_B(serdes_rx_data[1]), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 core_reg (.CLK(core_clk), .D(q0), .RESET_B(serdes_rx_data[1]), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_buf_1 out_buf (.A(q1), .X(cfg_ack));
  sg13g2_tielo tie_0 (.L_LO(scan_out[0]));
  sg13g2_tielo tie_1 (.L_LO(scan_out[1]));
  sg13g2_tielo tie_2 (.L_LO(scan_out[2]));
  sg13g2_tielo tie_3 (.L_LO(scan_out[3]));
endmodule
