// Seam mask rows

module seam_row (
  input  logic        scan_en,
  input  logic        root_clk,
  input  logic        region_enable,
  input  logic        row_load,
  input  logic [63:0] row_data,
  input  logic [4:0]  left_head,
  input  logic [4:0]  right_head,
  output logic [63:0] row
);

  logic [63:0] left_alone;
  logic [63:0] right_alone;

  // Find the bits that only one of the two heads covers.
  // Those bits are forced to 1 where only the left head reaches and to 0 where
  // only the right one does, so each lane reads the row with its own offset only.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      left_alone[i] = i < int'($signed(right_head));
      right_alone[i] = i > 63 + int'($signed(left_head));
    end
  end

  // Gate the clock of the row register in place of hold multiplexers.
  // The gate hangs on the ungated clock, one gate from the root.
  logic row_clk;

  hsu_clock_gate u_row_gate (
    .clk        (root_clk),
    .enable     (region_enable && row_load),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  // Load the row of the next line
  always_ff @(posedge row_clk) begin
    row <= (row_data | left_alone) & ~right_alone;
  end

endmodule
