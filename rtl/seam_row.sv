// Seam mask rows

module seam_row (
  input  logic        clk,
  input  logic        row_load,
  input  logic [63:0] row_data,
  input  logic        release_line,
  input  logic [4:0]  left_head,
  input  logic [4:0]  right_head,
  output logic [63:0] row
);

  logic [63:0] next_row;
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

  // Hold the next row and make it current at the release
  always_ff @(posedge clk) begin
    if (row_load) begin
      next_row <= row_data;
    end
    if (release_line) begin
      row <= (next_row | left_alone) & ~right_alone;
    end
  end

endmodule
