// Head port sink

module hsu_head_sink (
  input  logic        core_clk,
  output logic [31:0] hd_ready
);

  int ready_percent = 100;
  int stall_lane = -1;
  longint stall_cycles = 0;
  bit [31:0] hold = '0;

  initial hd_ready = '1;

  // Draw hd_ready for every lane away from the sampling edge
  always @(negedge core_clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (hold[lane]) hd_ready[lane] <= 1'b0;
      else if (lane == stall_lane && stall_cycles > 0) hd_ready[lane] <= 1'b0;
      else if (ready_percent >= 100) hd_ready[lane] <= 1'b1;
      else hd_ready[lane] <= ($urandom_range(99) < ready_percent);
    end
    if (stall_cycles > 0) stall_cycles--;
  end

endmodule
