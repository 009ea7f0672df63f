// Read engine

module readout #(
  parameter int LANE_NOZZLES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         edge_clear,
  input  logic         scan_en,
  input  logic         line_start,
  input  logic         line_start_bar,
  input  logic         line_done,
  input  logic         line_done_half,
  input  logic         line_discard,
  output logic         half_free,
  output logic         half_free_half,
  input  logic         snap_valid,
  input  logic [11:0]  snap_web,
  input  logic [159:0] snap_head,
  input  logic         snap_bar,
  output logic         snap_release,
  output logic         rows_fetch_start,
  input  logic         rows_fetch_done,
  input  logic         mask_valid,
  input  logic [4:0]   mask_seam,
  input  logic [63:0]  mask_data,
  output logic [7:0]   read_enable,
  output logic [63:0]  read_address,
  output logic         read_half,
  input  logic [511:0] bank_bus,
  input  logic [1:0]   hd_fire,
  output logic [31:0]  hd_valid,
  input  logic [31:0]  hd_ready,
  output logic [511:0] hd_data,
  output logic [31:0]  hd_bar,
  output logic [1:0]   fire_drop,
  output logic [1:0]   late_fire,
  output logic         printing,
  output logic         fire_held
);

  localparam int LANES = 32;
  localparam int LANE_GROUPS = 4;
  localparam int LANES_PER_GROUP = LANES / LANE_GROUPS;
  localparam int POINTER_BITS = 2 + $clog2(LANE_NOZZLES / 8);

  logic                         active;
  logic [LANES:0]               gate_enable;
  logic                         xbar_clk;
  logic [LANES-1:0]             lane_clk;

  logic                         setup_start;
  logic                         setup_done;
  logic                         group_valid;
  logic [19:0]                  group_rank;
  logic [47:0]                  group_slot;
  logic [19:0]                  group_shift;
  logic [19:0]                  group_head;
  logic [2:0]                   first_rotation;

  logic                         fetch_start;
  logic                         fetch_half;
  logic                         fetching;
  logic                         prefetch_done;
  logic                         lanes_idle;

  logic                         head_valid;
  logic                         head_bar;
  logic                         head_discard;
  logic                         line_ready;
  logic                         release_now;
  logic [LANE_GROUPS-1:0]       release_lanes;
  logic [LANE_GROUPS-1:0]       release_lanes_bar;

  logic [LANES-1:0]             room;
  logic [LANES-1:0]             credit;
  logic [LANES-1:0]             word_written;
  logic [LANES*POINTER_BITS-1:0] read_at;
  logic [LANES*16-1:0]          groups;
  logic [LANES-1:0]             finished;
  logic [4:0]                   next_shift [LANES];
  logic [4:0]                   next_head [LANES];
  logic [63:0]                  row [LANES];

  // Refuse lane widths the read schedule does not cover.
  // The setup and the crossbar turns are built for 32 nozzles a word, one bank word a turn.
  if (LANE_NOZZLES != 32) begin : unsupported_width
    $error("readout: LANE_NOZZLES = %0d is not supported, the read schedule needs 32", LANE_NOZZLES);
  end

  // Gate the lanes and the crossbar while no line is in hand
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= '0;
    end else begin
      gate_enable <= {(LANES + 1){active}};
    end
  end

  hsu_clock_gate u_xbar_gate (
    .clk        (clk),
    .enable     (gate_enable[LANES]),
    .test_enable(scan_en),
    .gated_clk  (xbar_clk)
  );

  // Sequence lines, snapshots and the printed half
  read_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .edge_clear      (edge_clear),
    .line_start      (line_start),
    .line_start_bar  (line_start_bar),
    .line_done       (line_done),
    .line_done_half  (line_done_half),
    .line_discard    (line_discard),
    .half_free       (half_free),
    .half_free_half  (half_free_half),
    .snap_valid      (snap_valid),
    .snap_release    (snap_release),
    .rows_fetch_start(rows_fetch_start),
    .rows_fetch_done (rows_fetch_done),
    .setup_start     (setup_start),
    .setup_done      (setup_done),
    .fetch_start     (fetch_start),
    .fetch_half      (fetch_half),
    .fetching        (fetching),
    .prefetch_done   (prefetch_done),
    .lanes_idle      (lanes_idle),
    .head_valid      (head_valid),
    .head_bar        (head_bar),
    .head_discard    (head_discard),
    .line_ready      (line_ready),
    .release_now     (release_now),
    .release_lanes   (release_lanes[0]),
    .lanes_finished  (&finished),
    .printing        (printing),
    .active          (active)
  );

  // Apply the fire rules
  fire #(
    .LANE_GROUPS(LANE_GROUPS)
  ) u_fire (
    .clk              (clk),
    .rst_n            (rst_n),
    .hd_fire          (hd_fire),
    .head_valid       (head_valid),
    .head_bar         (head_bar),
    .head_discard     (head_discard),
    .line_ready       (line_ready),
    .release_now      (release_now),
    .release_lanes    (release_lanes),
    .release_lanes_bar(release_lanes_bar),
    .fire_drop        (fire_drop),
    .late_fire        (late_fire),
    .fire_held        (fire_held)
  );

  // Assign classes and rotations
  line_setup u_setup (
    .clk           (xbar_clk),
    .rst_n         (rst_n),
    .start         (setup_start),
    .web           (snap_web),
    .head          (snap_head),
    .group_valid   (group_valid),
    .group_rank    (group_rank),
    .group_slot    (group_slot),
    .group_shift   (group_shift),
    .group_head    (group_head),
    .first_rotation(first_rotation),
    .done          (setup_done)
  );

  // Schedule bank reads and select words for the lanes
  xbar #(
    .LANE_NOZZLES(LANE_NOZZLES)
  ) u_xbar (
    .clk           (xbar_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .root_clk      (clk),
    .region_enable (gate_enable[LANES]),
    .setup_valid   (group_valid),
    .setup_rank    (group_rank),
    .setup_slot    (group_slot),
    .first_rotation(first_rotation),
    .fetch_start   (fetch_start),
    .fetch_half    (fetch_half),
    .lanes_idle    (lanes_idle),
    .fetching      (fetching),
    .prefetch_done (prefetch_done),
    .room          (room),
    .credit        (credit),
    .word_written  (word_written),
    .read_at       (read_at),
    .groups        (groups),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_half     (read_half),
    .bank_bus      (bank_bus)
  );

  // Lanes
  for (genvar index = 0; index < LANES; index++) begin : lanes
    localparam int GROUP = index / LANES_PER_GROUP;

    logic [4:0]  chain_shift;
    logic [4:0]  chain_head;
    logic [63:0] left_row;

    if (index + 4 < LANES) begin : from_lane
      assign chain_shift = next_shift[index + 4];
      assign chain_head = next_head[index + 4];
    end else begin : from_setup
      assign chain_shift = group_shift[5 * (index - 28) +: 5];
      assign chain_head = group_head[5 * (index - 28) +: 5];
    end

    hsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_enable[index]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[index])
    );

    // Hold the rows of the seam right of this lane
    if (index < LANES - 1) begin : seam
      seam_row u_row (
        .scan_en     (scan_en),
        .root_clk    (clk),
        .region_enable(gate_enable[index]),
        .row_load    (mask_valid && mask_seam == 5'(index)),
        .row_data    (mask_data),
        .left_head   (next_head[index]),
        .right_head  (next_head[index + 1]),
        .row         (row[index])
      );
    end else begin : no_seam
      assign row[index] = '0;
    end

    if (index > 0) begin : left
      assign left_row = row[index - 1];
    end else begin : no_left
      assign left_row = '0;
    end

    lane #(
      .LANE        (index),
      .LANE_NOZZLES(LANE_NOZZLES)
    ) u_lane (
      .clk         (lane_clk[index]),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .root_clk    (clk),
      .region_enable(gate_enable[index]),
      .chain_load  (group_valid),
      .chain_shift (chain_shift),
      .chain_head  (chain_head),
      .next_shift  (next_shift[index]),
      .next_head   (next_head[index]),
      .left_row    (left_row),
      .right_row   (row[index]),
      .word_written(word_written[index]),
      .read_at     (read_at[POINTER_BITS * index +: POINTER_BITS]),
      .group       (groups[16 * index +: 16]),
      .credit      (credit[index]),
      .room        (room[index]),
      .release_line(release_lanes[GROUP]),
      .release_bar (release_lanes_bar[GROUP]),
      .finished    (finished[index]),
      .hd_valid    (hd_valid[index]),
      .hd_ready    (hd_ready[index]),
      .hd_data     (hd_data[16 * index +: 16]),
      .hd_bar      (hd_bar[index])
    );
  end

`ifndef SYNTHESIS
  logic checking;

  // Start checking once the reset is released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // Check that the snapshot belongs to the next line
  assert property (@(posedge clk) disable iff (!checking) rows_fetch_start |-> snap_bar == head_bar)
    else $error("readout: snapshot bar differs from the next line");
`endif

endmodule
