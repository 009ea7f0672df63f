// Protocol assertions on the ports

module hsu_port_checks (
  input logic         core_clk,
  input logic         reg_clk,
  input logic         core_rst_n,
  input logic         reg_rst_n,
  input logic         ras_tready,
  input logic [31:0]  hd_valid,
  input logic [31:0]  hd_ready,
  input logic [511:0] hd_data,
  input logic [31:0]  hd_bar,
  input logic         reg_req,
  input logic         reg_ack,
  input logic         checks_on
);
  import hsu_scoreboard::*;

  // Hold each head beat until it is taken
  for (genvar lane = 0; lane < 32; lane++) begin : lanes
    hold_beat: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
      hd_valid[lane] && !hd_ready[lane] |=> hd_valid[lane] && $stable(hd_data[16 * lane +: 16]) && $stable(hd_bar[lane]))
      else board.fail($sformatf("assertion: lane %0d changes a beat before hd_ready at %0.1f ns", lane, $realtime));
  end

  // Keep the core outputs low during core reset
  quiet_in_reset: assert property (@(posedge core_clk) disable iff (!checks_on)
    !core_rst_n |-> !ras_tready && hd_valid == '0)
    else board.fail($sformatf("assertion: ras_tready or hd_valid high during core reset at %0.1f ns", $realtime));

  // Keep reg_ack low during either reset
  ack_low_in_reset: assert property (@(posedge reg_clk) disable iff (!checks_on)
    (!core_rst_n || !reg_rst_n) |-> !reg_ack)
    else board.fail($sformatf("assertion: reg_ack high during a reset at %0.1f ns", $realtime));

  // Raise reg_ack only on a request
  ack_on_request: assert property (@(posedge reg_clk) disable iff (!core_rst_n || !reg_rst_n || !checks_on)
    $rose(reg_ack) |-> $past(reg_req))
    else board.fail($sformatf("assertion: reg_ack rises without reg_req at %0.1f ns", $realtime));

endmodule
