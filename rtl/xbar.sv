// Crossbar read schedule and lane selects

module xbar #(
  parameter int LANE_NOZZLES = 32,
  localparam int POINTER_BITS = 2 + $clog2(LANE_NOZZLES / 8)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              root_clk,
  input  logic                              region_enable,
  input  logic                              setup_valid,
  input  logic [19:0]                       setup_rank,
  input  logic [47:0]                       setup_slot,
  input  logic [2:0]                        first_rotation,
  input  logic                              fetch_start,
  input  logic                              fetch_half,
  input  logic                              lanes_idle,
  output logic                              fetching,
  output logic                              prefetch_done,
  input  logic [31:0]                       room,
  output logic [31:0]                       credit,
  output logic [31:0]                       word_written,
  input  logic [32 * POINTER_BITS-1:0]      read_at,
  output logic [32 * 16-1:0]                groups,
  output logic [7:0]                        read_enable,
  output logic [63:0]                       read_address,
  output logic                              read_half,
  input  logic [511:0]                      bank_bus
);

  localparam int LANES = 32;
  localparam int BANKS = 8;
  localparam int CLASSES = 4;
  localparam int BROADCAST_STAGES = 4;
  localparam int WINDOW_WORDS = 64;
  localparam int LAST_ADDRESS = 248;

  logic [1:0]               phase;
  logic [2:0]               rotation_base;
  logic                     half;
  logic [6:0]               turn [CLASSES];
  logic [CLASSES-1:0]       finished;
  logic [CLASSES-1:0]       halted;
  logic signed [8:0]        slot_start [LANES];
  logic [1:0]               slot_delay [LANES];
  logic                     slot_long [LANES];

  logic                     take_valid;
  logic                     take_done;
  logic [1:0]               take_class;
  logic [7:0]               take_slots;
  logic                     take_any_now;
  logic [7:0]               take_now;

  logic                     fetch_valid;
  logic                     fetch_done;
  logic [1:0]               fetch_class;
  logic [7:0]               fetch_slots;
  logic [7:0]               fetch_zero;
  logic [2:0]               fetch_rotation;
  logic [7:0]               fetch_read;
  logic [7:0]               fetch_address [BANKS];
  logic [7:0]               zero_now;
  logic [7:0]               read_now;
  logic [7:0]               address_now [BANKS];

  logic [BROADCAST_STAGES-1:0] flight_valid;
  logic [1:0]               flight_class [BROADCAST_STAGES];
  logic [7:0]               flight_slots [BROADCAST_STAGES];
  logic [7:0]               flight_zero [BROADCAST_STAGES];
  logic [2:0]               flight_rotation [BROADCAST_STAGES];

  logic [31:0]              lane_ready;
  logic                     issue;
  logic [4:0]               rank [LANES];

  // Count phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Store the slot table.
  // Slot 4r + c belongs to the lane of class c that reads bank first - r in turn 0.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      for (int position = 0; position < 4; position++) begin
        if (setup_valid && setup_rank[5 * position +: 5] == 5'(slot)) begin
          slot_start[slot] <= $signed(setup_slot[12 * position + 3 +: 9]);
          slot_delay[slot] <= setup_slot[12 * position + 1 +: 2];
          slot_long[slot] <= setup_slot[12 * position];
        end
      end
    end
  end

  // Find the takers of the class two slots ahead
  always_comb begin
    logic [1:0] class_next;
    logic [6:0] last;
    logic [4:0] slot;
    class_next = phase + 2'd2;
    take_any_now = 1'b0;
    for (int r = 0; r < BANKS; r++) begin
      slot = {3'(r), class_next};
      last = 7'(WINDOW_WORDS) + 7'(slot_delay[slot]) + 7'(slot_long[slot]);
      take_now[r] = turn[class_next] >= 7'(slot_delay[slot]) && turn[class_next] < last;
      take_any_now = take_any_now || turn[class_next] < last;
    end
  end

  // Form bank addresses of the class one slot ahead
  always_comb begin
    logic [6:0]        current_turn;
    logic [2:0]        rotation;
    logic [3:0]        sum;
    logic signed [9:0] address [BANKS];
    logic [2:0]        bank [BANKS];
    logic [2:0]        r;
    current_turn = turn[take_class];
    for (int s = 0; s < BANKS; s++) begin
      rotation = rotation_base - 3'(s);
      sum = {1'b0, rotation} + {1'b0, current_turn[2:0]};
      bank[s] = sum[2:0];
      address[s] = 10'(slot_start[{3'(s), take_class}]) + 10'(current_turn[6:3]) + 10'(sum[3]);
      zero_now[s] = address[s] < 0 || address[s] > 10'(LAST_ADDRESS) || (address[s] == 10'(LAST_ADDRESS) && bank[s] > 3'd1);
    end
    for (int b = 0; b < BANKS; b++) begin
      r = rotation_base + current_turn[2:0] - 3'(b);
      read_now[b] = take_slots[r] && !zero_now[r];
      address_now[b] = address[r][7:0];
    end
  end

  // Step the two look-ahead stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_done <= 1'b0;
      take_class <= '0;
      take_slots <= '0;
      fetch_valid <= 1'b0;
      fetch_done <= 1'b0;
      fetch_class <= '0;
      fetch_slots <= '0;
      fetch_zero <= '0;
      fetch_rotation <= '0;
      fetch_read <= '0;
    end else begin
      take_valid <= fetching && !finished[phase + 2'd2] && take_any_now;
      take_done <= fetching && !finished[phase + 2'd2] && !take_any_now;
      take_class <= phase + 2'd2;
      take_slots <= fetching ? take_now : '0;
      fetch_valid <= take_valid;
      fetch_done <= take_done;
      fetch_class <= take_class;
      fetch_slots <= take_slots;
      fetch_zero <= zero_now;
      fetch_rotation <= rotation_base + turn[take_class][2:0];
      fetch_read <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      fetch_address[b] <= address_now[b];
    end
  end

  // Decide the turn of the current class
  assign issue = fetch_valid && &lane_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      half <= 1'b0;
      rotation_base <= '0;
      finished <= '0;
      halted <= '0;
      for (int c = 0; c < CLASSES; c++) begin
        turn[c] <= '0;
      end
      read_enable <= '0;
      read_half <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetching <= 1'b1;
        half <= fetch_half;
        rotation_base <= first_rotation;
        finished <= '0;
        halted <= '0;
        for (int c = 0; c < CLASSES; c++) begin
          turn[c] <= '0;
        end
      end else begin
        if (&finished) begin
          fetching <= 1'b0;
        end
        if (issue) begin
          turn[fetch_class] <= turn[fetch_class] + 7'd1;
        end
        if (fetch_done) begin
          finished[fetch_class] <= 1'b1;
        end
        if (fetch_valid || fetch_done) begin
          halted[fetch_class] <= fetch_done || (!issue && lanes_idle);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        read_enable[b] <= issue && fetch_read[b];
      end
      read_half <= half;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int b = 0; b < BANKS; b++) begin
        read_address[8 * b +: 8] <= fetch_address[b];
      end
    end
  end

  // Report the prefetch done once every class has stopped on a full lane.
  // Words of the last turns may still be in flight, but they land before the
  // release reaches the lanes.
  assign prefetch_done = fetching && &(halted | finished);

  // Broadcast each turn to the lane selects until its words arrive.
  // The first stage adds the credits, the last reaches the selects one cycle
  // before the words are on the bank buses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      for (int stage = 0; stage < BROADCAST_STAGES; stage++) begin
        flight_class[stage] <= '0;
        flight_slots[stage] <= '0;
        flight_zero[stage] <= '0;
        flight_rotation[stage] <= '0;
      end
    end else begin
      flight_valid[0] <= issue;
      flight_class[0] <= fetch_class;
      flight_slots[0] <= fetch_slots;
      flight_zero[0] <= fetch_zero;
      flight_rotation[0] <= fetch_rotation;
      for (int stage = 1; stage < BROADCAST_STAGES; stage++) begin
        flight_valid[stage] <= flight_valid[stage - 1];
        flight_class[stage] <= flight_class[stage - 1];
        flight_slots[stage] <= flight_slots[stage - 1];
        flight_zero[stage] <= flight_zero[stage - 1];
        flight_rotation[stage] <= flight_rotation[stage - 1];
      end
    end
  end

  // Lane selects and word buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : select
    logic [4:0] chain_in;

    if (lane + 4 < LANES) begin : from_lane
      assign chain_in = rank[lane + 4];
    end else begin : from_setup
      assign chain_in = setup_rank[5 * (lane - 28) +: 5];
    end

    xbar_select #(
      .LANE_NOZZLES(LANE_NOZZLES)
    ) u_select (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .root_clk       (root_clk),
      .region_enable  (region_enable),
      .chain_load     (setup_valid),
      .chain_in       (chain_in),
      .rank           (rank[lane]),
      .take_valid     (take_valid),
      .take_class     (take_class),
      .take_slots     (take_slots),
      .room           (room[lane]),
      .lane_ready     (lane_ready[lane]),
      .issue_valid    (flight_valid[0]),
      .issue_class    (flight_class[0]),
      .issue_slots    (flight_slots[0]),
      .credit         (credit[lane]),
      .arrive_valid   (flight_valid[BROADCAST_STAGES - 1]),
      .arrive_class   (flight_class[BROADCAST_STAGES - 1]),
      .arrive_slots   (flight_slots[BROADCAST_STAGES - 1]),
      .arrive_zero    (flight_zero[BROADCAST_STAGES - 1]),
      .arrive_rotation(flight_rotation[BROADCAST_STAGES - 1]),
      .bank_bus       (bank_bus),
      .word_written   (word_written[lane]),
      .read_at        (read_at[POINTER_BITS * lane +: POINTER_BITS]),
      .group          (groups[16 * lane +: 16])
    );
  end

endmodule
