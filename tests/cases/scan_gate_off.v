// Scan chains behind a closed clock gate

module hsu (core_clk, core_rst_n, reg_clk, reg_rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input reg_clk;
  input reg_rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire gated_clk;
  wire first_q;
  wire third_q;
  wire third_q_n;

  // Tie the gate's test enable low in place of scan_en
  sg13g2_tielo tie (.L_LO(low));
  sg13g2_slgcp_1 gate (.CLK(core_clk), .GATE(low), .SCE(low), .GCLK(gated_clk));

  // Chain 0 passes the closed gate
  sg13g2_sdfrbpq_1 first (.CLK(core_clk), .D(data_in), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first_q));
  sg13g2_sdfrbpq_1 second (.CLK(gated_clk), .D(first_q), .RESET_B(core_rst_n), .SCD(first_q), .SCE(scan_en), .Q(scan_out[0]));

  // Chain 1 shifts on reg_clk through an inverter
  sg13g2_sdfrbpq_1 third (.CLK(reg_clk), .D(data_in), .RESET_B(reg_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(third_q));
  sg13g2_inv_1 invert (.A(third_q), .Y(third_q_n));
  sg13g2_sdfrbpq_1 fourth (.CLK(reg_clk), .D(third_q), .RESET_B(reg_rst_n), .SCD(third_q_n), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_buf_1 output_buffer (.A(third_q), .X(data_out));
endmodule
