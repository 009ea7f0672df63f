// Lane seam blend mask

module lane_seam #(
  parameter int LANE = 0
) (
  input  logic [7:0]  beat,
  input  logic [4:0]  head,
  input  logic [63:0] left_row,
  input  logic [63:0] right_row,
  output logic [7:0]  keep
);

  localparam int LAST_LANE = 31;

  logic              right_side;
  logic              in_zone;
  logic signed [5:0] byte_index;
  logic [63:0]       used_row;
  logic [15:0]       pair;
  logic [7:0]        window;

  // Pick a byte of a row extended by ones below and zeros above
  function automatic logic [7:0] row_byte(input logic [63:0] source, input logic signed [5:0] index);
    if (index < 0) begin
      row_byte = 8'hFF;
    end else if (index > 6'sd7) begin
      row_byte = 8'h00;
    end else begin
      row_byte = source[8 * index[2:0] +: 8];
    end
  endfunction

  // Place the beat in its seam zone.
  // Only beats 0 to 15 and 240 to 255 can touch a blend region, so the byte
  // index needs the low four bits of the beat alone.
  assign right_side = beat[7];
  assign in_zone = right_side ? beat[6:4] == 3'b111 : beat[6:4] == 3'b000;
  assign used_row = right_side ? right_row : left_row;
  assign byte_index = $signed({2'b00, beat[3:0]})
                    + 6'($signed(head[4:3]))
                    - (right_side ? 6'sd8 : 6'sd0);

  // Select the mask bits of the beat
  always_comb begin
    if (!in_zone) begin
      pair = right_side ? 16'hFFFF : 16'h0000;
    end else begin
      pair = {row_byte(used_row, byte_index + 6'sd1), row_byte(used_row, byte_index)};
    end
  end

  assign window = 8'(pair >> head[2:0]);

  // Keep the nozzles this head prints
  always_comb begin
    if (right_side) begin
      keep = LANE == LAST_LANE ? 8'hFF : window;
    end else begin
      keep = LANE == 0 ? 8'hFF : ~window;
    end
  end

endmodule
