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
  localparam int RIGHT_SEAM_BEAT = 248;

  logic              right_side;
  logic signed [9:0] byte_index;
  logic [63:0]       used_row;
  logic [15:0]       pair;
  logic [7:0]        window;

  // Pick a byte of a row extended by ones below and zeros above
  function automatic logic [7:0] row_byte(input logic [63:0] source, input logic signed [9:0] index);
    if (index < 0) begin
      row_byte = 8'hFF;
    end else if (index > 10'sd7) begin
      row_byte = 8'h00;
    end else begin
      row_byte = source[8 * index[2:0] +: 8];
    end
  endfunction

  // Select the mask bits of the beat
  assign right_side = beat[7];
  assign used_row = right_side ? right_row : left_row;
  assign byte_index = $signed({2'b00, beat})
                    + 10'($signed(head[4:3]))
                    - (right_side ? 10'(RIGHT_SEAM_BEAT) : 10'sd0);
  assign pair = {row_byte(used_row, byte_index + 10'sd1), row_byte(used_row, byte_index)};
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
