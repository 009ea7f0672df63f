// Lane bank select and word buffer

module xbar_select #(
  parameter int LANE_NOZZLES = 32
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   root_clk,
  input  logic                                   region_enable,
  input  logic                                   chain_load,
  input  logic [4:0]                             chain_in,
  output logic [4:0]                             rank,
  input  logic                                   take_valid,
  input  logic [1:0]                             take_class,
  input  logic [7:0]                             take_slots,
  input  logic                                   room,
  output logic                                   lane_ready,
  input  logic                                   issue_valid,
  input  logic [1:0]                             issue_class,
  input  logic [7:0]                             issue_slots,
  output logic                                   credit,
  input  logic                                   arrive_valid,
  input  logic [1:0]                             arrive_class,
  input  logic [7:0]                             arrive_slots,
  input  logic [7:0]                             arrive_zero,
  input  logic [2:0]                             arrive_rotation,
  input  logic [511:0]                           bank_bus,
  output logic                                   word_written,
  input  logic [1+$clog2(LANE_NOZZLES / 8):0]    read_at,
  output logic [15:0]                            group
);

  localparam int BANKS = 8;
  localparam int DEPTH = 4;
  localparam int WORD_BITS = 2 * LANE_NOZZLES;
  localparam int GROUP_BITS = $clog2(LANE_NOZZLES / 8);
  localparam int ENTRY_BITS = 2;

  logic [1:0]            lane_class;
  logic [2:0]            lane_slot;
  logic                  take_next;
  logic                  arriving;
  logic [2:0]            bank;
  logic [BANKS-1:0]      select;
  logic                  load;
  logic [ENTRY_BITS-1:0] write_pointer;
  logic [WORD_BITS-1:0]  selected;
  // The word slots are a packed vector, not an array, since each slot has a
  // clock of its own and an array with four write clocks is no memory.
  logic [DEPTH-1:0][WORD_BITS-1:0] buffer;

  assign lane_class = rank[1:0];
  assign lane_slot = rank[4:2];

  // Load the rank from the setup chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank <= '0;
    end else if (chain_load) begin
      rank <= chain_in;
    end
  end

  // Flag a word this lane takes in the coming turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_next <= 1'b0;
    end else begin
      take_next <= take_valid && take_class == lane_class && take_slots[lane_slot];
    end
  end

  assign lane_ready = room || !take_next;
  assign credit = issue_valid && issue_class == lane_class && issue_slots[lane_slot];

  // Decode the bank of an arriving word
  assign arriving = arrive_valid && arrive_class == lane_class && arrive_slots[lane_slot];
  assign bank = arrive_rotation - lane_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      select <= '0;
      write_pointer <= '0;
    end else begin
      load <= arriving;
      for (int b = 0; b < BANKS; b++) begin
        select[b] <= arriving && !arrive_zero[lane_slot] && bank == 3'(b);
      end
      if (load) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // Select the bank word, zero outside the line
  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | ({WORD_BITS{select[b]}} & bank_bus[64 * b +: WORD_BITS]);
    end
  end

  // Store it straight from the bank bus.
  // Each word slot has its own clock gate in place of a hold multiplexer on
  // every bit, which saves about a sixth of the crossbar's area. The slot
  // gates hang on the ungated clock beside the crossbar's own gate, so that
  // every gated clock is one gate from the root.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : slots
    logic slot_clk;

    hsu_clock_gate u_gate (
      .clk        (root_clk),
      .enable     (region_enable && load && write_pointer == ENTRY_BITS'(slot)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      buffer[slot] <= selected;
    end
  end

  assign word_written = load;

  // Read the group the lane asks for
  assign group = buffer[read_at[GROUP_BITS +: ENTRY_BITS]][16 * read_at[GROUP_BITS-1:0] +: 16];

endmodule
