// Raster stream source

module hsu_raster_source (
  input  logic         core_clk,
  output logic [255:0] ras_tdata,
  output logic         ras_tuser,
  output logic         ras_tlast,
  output logic         ras_tvalid,
  input  logic         ras_tready
);

  int gap_percent = 0;
  int beats_sent = 0;
  int beat_index = 0;
  bit busy = 0;
  bit current_bar = 0;

  initial begin
    ras_tdata = '0;
    ras_tuser = 1'b0;
    ras_tlast = 1'b0;
    ras_tvalid = 1'b0;
  end

  // Send one packet beat by beat; a beat stays on the port until it is taken
  task automatic send(input bit [255:0] data[$], input bit bar[$], input int last_beat);
    busy = 1;
    current_bar = bar[0];
    for (int n = 0; n < data.size(); n++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        @(negedge core_clk);
        ras_tvalid = 1'b0;
      end
      @(negedge core_clk);
      beat_index = n;
      ras_tdata = data[n];
      ras_tuser = bar[n];
      ras_tlast = (n == last_beat);
      ras_tvalid = 1'b1;
      do @(posedge core_clk); while (!ras_tready);
      beats_sent++;
    end
    @(negedge core_clk);
    ras_tvalid = 1'b0;
    ras_tlast = 1'b0;
    busy = 0;
  endtask

endmodule
