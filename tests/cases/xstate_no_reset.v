// Acknowledge from a register without reset

module hsu (core_clk, core_rst_n, reg_clk, reg_rst_n, ras_tready, hd_valid, reg_ack);
  input core_clk;
  input core_rst_n;
  input reg_clk;
  input reg_rst_n;
  output ras_tready;
  output [1:0] hd_valid;
  output reg_ack;
  wire high;
  wire ready_d;
  wire ack_q;

  // Reset registers on core_clk
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 ready (.CLK(core_clk), .D(high), .RESET_B(core_rst_n), .Q(ras_tready));
  sg13g2_dfrbpq_1 valid0 (.CLK(core_clk), .D(ras_tready), .RESET_B(core_rst_n), .Q(hd_valid[0]));
  sg13g2_dfrbpq_1 valid1 (.CLK(core_clk), .D(hd_valid[0]), .RESET_B(core_rst_n), .Q(hd_valid[1]));

  // Hold the acknowledge in a register whose reset is tied off, so it keeps its power-up value
  sg13g2_dfrbpq_1 ack (.CLK(reg_clk), .D(ack_q), .RESET_B(high), .Q(ack_q));
  sg13g2_buf_1 ack_buffer (.A(ack_q), .X(reg_ack));
endmodule
