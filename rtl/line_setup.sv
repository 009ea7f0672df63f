// Line setup

module line_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [11:0]  web,
  input  logic [159:0] head,
  output logic         group_valid,
  output logic [19:0]  group_rank,
  output logic [47:0]  group_slot,
  output logic [19:0]  group_shift,
  output logic [19:0]  group_head,
  output logic [2:0]   first_rotation,
  output logic         done
);

  localparam int LANES = 32;
  localparam int BANKS = 8;
  localparam int FIRST_GROUP_STEP = 4;
  localparam int LAST_STEP = FIRST_GROUP_STEP + 7;

  logic       busy;
  logic [3:0] step;
  logic [5:0] bank_count [BANKS];
  logic [5:0] count_now [BANKS];
  logic [5:0] lanes_above [BANKS];
  logic [5:0] above_now [BANKS];
  logic [2:0] start_bank;
  logic [2:0] start_now;
  logic [4:0] next_rank [BANKS];
  logic [7:0] address_base;
  logic [2:0] group;
  logic [2:0] load_group;
  logic [19:0] group_heads;
  logic [19:0] group_rank_now;
  logic [47:0] group_slot_now;
  logic [19:0] group_shift_now;
  logic [19:0] group_head_now;
  logic [2:0]  group_delay_now [4];
  logic [2:0]  group_bank_now [4];

  // Add the web fraction to a head offset
  function automatic logic signed [6:0] offset_sum(input logic [4:0] web_low, input logic [4:0] offset);
    offset_sum = $signed({2'b00, web_low}) + $signed({{2{offset[4]}}, offset});
  endfunction

  // Find the word carry of that sum
  function automatic logic [1:0] offset_carry(input logic [4:0] web_low, input logic [4:0] offset);
    logic signed [6:0] sum;
    sum = offset_sum(web_low, offset);
    offset_carry = 2'(sum >>> 5);
  endfunction

  // Find the bank of lane 4g+p relative to the web's word, before its own carry
  function automatic logic [2:0] base_bank(input int position);
    base_bank = 3'(8 - 2 * position);
  endfunction

  // Sequence the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 4'd1;
      busy <= step != 4'(LAST_STEP);
    end
  end

  assign group = 3'(step - 4'(FIRST_GROUP_STEP));
  assign load_group = 3'(step - 4'(FIRST_GROUP_STEP - 1));

  // Fetch the head offsets of the next group a step ahead
  always_ff @(posedge clk) begin
    if (busy && step >= 4'(FIRST_GROUP_STEP - 1)) begin
      group_heads <= head[20 * load_group +: 20];
    end
  end

  // Count lanes per start bank
  always_comb begin
    logic [1:0] carry;
    logic [3:0] tally;
    for (int x = 0; x < BANKS; x++) begin
      count_now[x] = '0;
    end
    for (int position = 0; position < 4; position++) begin
      for (int delta = -1; delta <= 1; delta++) begin
        tally = '0;
        for (int g = 0; g < LANES / 4; g++) begin
          carry = offset_carry(web[4:0], head[5 * (4 * g + position) +: 5]);
          tally = tally + 4'(carry == 2'(delta));
        end
        count_now[3'(base_bank(position) + 3'(delta))] = count_now[3'(base_bank(position) + 3'(delta))] + 6'(tally);
      end
    end
  end

  // Sum the lanes above each bank
  always_comb begin
    above_now[BANKS - 1] = '0;
    for (int x = BANKS - 2; x >= 0; x--) begin
      above_now[x] = above_now[x + 1] + bank_count[x + 1];
    end
  end

  // Pick the start bank of the walk, where the surplus is lowest
  always_comb begin
    logic signed [7:0] surplus;
    logic signed [7:0] lowest;
    lowest = 8'sd127;
    start_now = '0;
    for (int x = 0; x < BANKS; x++) begin
      surplus = $signed({2'b00, lanes_above[x]}) - 8'(4 * (BANKS - 1 - x));
      if (surplus < lowest) begin
        lowest = surplus;
        start_now = 3'(x);
      end
    end
  end

  // Rank the lanes of one group.
  // Lanes are ranked bank by bank down from the start bank, and rank 4r + c
  // reads bank start - r in turn 0 with class c. No lane then waits more than
  // two turns for its first word.
  always_comb begin
    logic signed [6:0] sum;
    logic signed [8:0] inner;
    logic [2:0]        bank [4];
    logic [4:0]        rank;
    logic [2:0]        rotation;
    logic [2:0]        delay;
    logic [8:0]        address;
    for (int position = 0; position < 4; position++) begin
      sum = offset_sum(web[4:0], group_heads[5 * position +: 5]);
      bank[position] = base_bank(position) + 3'($signed(sum[6:5]));
      rank = next_rank[bank[position]];
      for (int earlier = 0; earlier < position; earlier++) begin
        rank = rank + 5'(bank[earlier] == bank[position]);
      end
      rotation = rank[4:2];
      delay = bank[position] - start_bank + rotation;
      // Lane 4g+p starts at word 248g + 62p + web/32 + carry, and 248g adds 31g to the address
      inner = 9'(62 * position) + 9'($signed(web[11:5])) + 9'($signed(sum[6:5])) - 9'(delay);
      address = 9'(address_base) + 9'(inner >>> 3);
      group_rank_now[5 * position +: 5] = rank;
      group_slot_now[12 * position +: 12] = {address, delay[1:0], sum[4:0] != 5'd0};
      group_shift_now[5 * position +: 5] = sum[4:0];
      group_head_now[5 * position +: 5] = group_heads[5 * position +: 5];
      group_delay_now[position] = delay;
      group_bank_now[position] = bank[position];
    end
  end

  // Step through counting, walk start and ranking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < BANKS; x++) begin
        bank_count[x] <= '0;
        lanes_above[x] <= '0;
        next_rank[x] <= '0;
      end
      start_bank <= '0;
      first_rotation <= '0;
      address_base <= '0;
      group_valid <= 1'b0;
      group_rank <= '0;
      group_slot <= '0;
      group_shift <= '0;
      group_head <= '0;
      done <= 1'b0;
    end else begin
      group_valid <= 1'b0;
      done <= 1'b0;
      if (busy && step == 4'd0) begin
        for (int x = 0; x < BANKS; x++) begin
          bank_count[x] <= count_now[x];
        end
      end
      if (busy && step == 4'd1) begin
        for (int x = 0; x < BANKS; x++) begin
          lanes_above[x] <= above_now[x];
        end
      end
      if (busy && step == 4'd2) begin
        start_bank <= start_now;
      end
      if (busy && step == 4'd3) begin
        for (int x = 0; x < BANKS; x++) begin
          next_rank[x] <= 5'(lanes_above[x] - lanes_above[start_bank]);
        end
        first_rotation <= start_bank + web[7:5];
        address_base <= '0;
      end
      if (busy && step >= 4'(FIRST_GROUP_STEP)) begin
        for (int x = 0; x < BANKS; x++) begin
          next_rank[x] <= next_rank[x]
            + 5'(group_bank_now[0] == 3'(x))
            + 5'(group_bank_now[1] == 3'(x))
            + 5'(group_bank_now[2] == 3'(x))
            + 5'(group_bank_now[3] == 3'(x));
        end
        address_base <= address_base + 8'd31;
        group_valid <= 1'b1;
        group_rank <= group_rank_now;
        group_slot <= group_slot_now;
        group_shift <= group_shift_now;
        group_head <= group_head_now;
        done <= step == 4'(LAST_STEP);
      end
    end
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

  // Check the delay bound that sizes the lane buffers
  for (genvar position = 0; position < 4; position++) begin : delay_check
    assert property (@(posedge clk) disable iff (!checking) busy && step >= 4'(FIRST_GROUP_STEP) |-> group_delay_now[position] <= 3'd2)
      else $error("line setup: lane %0d has delay %0d", 4 * group + position, group_delay_now[position]);
  end
`endif

endmodule
