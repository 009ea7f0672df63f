// Tile memory pins cleared at a clock edge

module memory_reset_safe (core_clk, core_rst_n, scan_en, test_mode, request, write_request, row, read_data);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input request;
  input write_request;
  input [1:0] row;
  output [63:0] read_data;
  wire high;
  wire low;
  wire stage1;
  wire stage2;
  wire core_reset_n;
  wire reset_buffered;
  wire seen_n;
  wire port_reset_n;
  wire unit_request;
  wire unit_enable;
  wire unit_clk;
  wire unit_clk_buffered;
  wire unit_enable_reset_n;
  wire enable_reset_n;
  wire enable_next;
  wire write_next;
  wire enable;
  wire write_flag;
  wire [1:0] address;
  wire [1:0] din;
  wire chain_in;

  // Constants
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_unit_enable (.L_HI(unit_enable_reset_n));
  sg13g2_tiehi tie_enable (.L_HI(enable_reset_n));

  // Reset synchronizer and its test mux
  sg13g2_dfrbpq_1 \u_reset.stage1  (.CLK(core_clk), .D(high), .RESET_B(core_rst_n), .Q(stage1));
  sg13g2_dfrbpq_1 \u_reset.stage2  (.CLK(core_clk), .D(stage1), .RESET_B(core_rst_n), .Q(stage2));
  sg13g2_mux2_1 \u_reset.test_mux  (.A0(stage2), .A1(core_rst_n), .S(test_mode), .X(core_reset_n));
  sg13g2_buf_2 reset_tree (.A(core_reset_n), .X(reset_buffered));

  // Reset level taken at a clock edge, passed by a test mux held in functional mode
  sg13g2_dfrbpq_1 \u_reset.seen_n  (.CLK(core_clk), .D(reset_buffered), .RESET_B(high), .Q(seen_n));
  sg13g2_mux2_1 \u_reset.port_mux  (.A0(seen_n), .A1(core_rst_n), .S(test_mode), .X(port_reset_n));

  // Clock gate enabled by a flop cleared through its D input by the clocked reset level
  sg13g2_and2_1 unit_clear (.A(request), .B(port_reset_n), .X(unit_request));
  sg13g2_dfrbpq_1 \u_mask.unit_enable$_DFF_P_  (.CLK(core_clk), .D(unit_request), .RESET_B(unit_enable_reset_n), .Q(unit_enable));
  sg13g2_slgcp_1 \u_mask.u_unit_gate.u_gate  (.CLK(core_clk), .GATE(unit_enable), .SCE(scan_en), .GCLK(unit_clk));
  sg13g2_buf_4 clock_tree (.A(unit_clk), .X(unit_clk_buffered));

  // Memory controls cleared through D by the clocked reset level, the write flag on its clear pin too
  sg13g2_and2_1 enable_clear (.A(request), .B(port_reset_n), .X(enable_next));
  sg13g2_dfrbpq_1 \u_mask.enable[0]$_DFF_P_  (.CLK(unit_clk_buffered), .D(enable_next), .RESET_B(enable_reset_n), .Q(enable));
  sg13g2_and2_1 write_clear (.A(write_request), .B(port_reset_n), .X(write_next));
  sg13g2_dfrbpq_1 \u_mask.write_flag[0]$_DFF_PN0_  (.CLK(unit_clk_buffered), .D(write_next), .RESET_B(port_reset_n), .Q(write_flag));

  // Scan chain from a flop on the reset tree, shifted only with scan_en
  sg13g2_dfrbpq_1 \u_readout.busy$_DFF_PN0_  (.CLK(core_clk), .D(request), .RESET_B(reset_buffered), .Q(chain_in));

  // Address and data with their clear tied off
  sg13g2_dfrbpq_1 \u_mask.address[0][0]$_DFF_P_  (.CLK(unit_clk_buffered), .D(row[0]), .RESET_B(high), .Q(address[0]));
  sg13g2_dfrbpq_1 \u_mask.address[0][1]$_DFF_P_  (.CLK(unit_clk_buffered), .D(row[1]), .RESET_B(high), .Q(address[1]));
  sg13g2_sdfrbpq_1 \u_mask.din[0]$_DFF_P_  (.CLK(unit_clk_buffered), .D(request), .SCD(chain_in), .SCE(scan_en),
    .RESET_B(high), .Q(din[0]));
  sg13g2_inv_1 din_invert (.A(din[0]), .Y(din[1]));

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_mask.g_tile[0].u_memory.u_memory  (
    .A_DLY(high),
    .A_ADDR({6'h00, address}),
    .A_WEN(write_flag),
    .A_REN(enable),
    .A_MEN(enable),
    .A_BM(64'hffffffffffffffff),
    .A_CLK(unit_clk_buffered),
    .A_DIN({62'h0, din[1:0]}),
    .A_BIST_EN(low),
    .A_BIST_ADDR(8'h00),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_MEN(low),
    .A_BIST_BM(64'h0),
    .A_BIST_CLK(low),
    .A_BIST_DIN(64'h0),
    .A_DOUT(read_data)
  );
endmodule
