// Fire triggers and line release

module fire #(
  parameter int LANE_GROUPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             hd_fire,
  input  logic                   head_valid,
  input  logic                   head_bar,
  input  logic                   head_discard,
  input  logic                   line_ready,
  output logic                   release_now,
  output logic [LANE_GROUPS-1:0] release_lanes,
  output logic [LANE_GROUPS-1:0] release_lanes_bar,
  output logic [1:0]             fire_drop,
  output logic [1:0]             late_fire,
  output logic                   fire_held
);

  logic [1:0] fire_in;
  logic       held_bar;
  logic       release_line;
  logic       release_bar;
  logic [1:0] backlog [2];

  logic       holding;
  logic       holding_bar;
  logic [1:0] drops [2];
  logic [1:0] late_now;
  logic [2:0] drop_total [2];

  // Sample the triggers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_in <= '0;
    end else begin
      fire_in <= hd_fire;
    end
  end

  // Apply the fire rules, bar 0 first
  always_comb begin
    holding = fire_held;
    holding_bar = held_bar;
    drops[0] = '0;
    drops[1] = '0;
    late_now = '0;
    if (fire_held && head_discard) begin
      holding = 1'b0;
      drops[held_bar] = drops[held_bar] + 2'd1;
    end
    for (int bar = 0; bar < 2; bar++) begin
      if (fire_in[bar]) begin
        if (holding) begin
          drops[bar] = drops[bar] + 2'd1;
        end else if (head_valid && !head_discard && head_bar == 1'(bar)) begin
          holding = 1'b1;
          holding_bar = 1'(bar);
          late_now[bar] = !line_ready;
        end else begin
          drops[bar] = drops[bar] + 2'd1;
        end
      end
    end
    release_now = holding && line_ready;
  end

  // Add the drops to those still owed.
  // A cancel and a new fire can drop two fires of one bar in a cycle, and the
  // second pulse then follows a cycle later.
  always_comb begin
    for (int bar = 0; bar < 2; bar++) begin
      drop_total[bar] = 3'(backlog[bar]) + 3'(drops[bar]);
    end
  end

  // Hold the fire and count drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_held <= 1'b0;
      held_bar <= 1'b0;
      fire_drop <= '0;
      late_fire <= '0;
      backlog[0] <= '0;
      backlog[1] <= '0;
    end else begin
      fire_held <= holding && !release_now;
      held_bar <= holding_bar;
      late_fire <= late_now;
      for (int bar = 0; bar < 2; bar++) begin
        fire_drop[bar] <= drop_total[bar] != 3'd0;
        if (drop_total[bar] == 3'd0) begin
          backlog[bar] <= '0;
        end else if (drop_total[bar] > 3'd3) begin
          backlog[bar] <= 2'd3;
        end else begin
          backlog[bar] <= 2'(drop_total[bar] - 3'd1);
        end
      end
    end
  end

  // Carry the release along the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_line <= 1'b0;
      release_bar <= 1'b0;
      release_lanes <= '0;
      release_lanes_bar <= '0;
    end else begin
      release_line <= release_now;
      release_bar <= holding_bar;
      release_lanes <= {LANE_GROUPS{release_line}};
      release_lanes_bar <= {LANE_GROUPS{release_bar}};
    end
  end

endmodule
