// Line buffer bank pair

module bank_pair (
  input  logic        clk,
  input  logic        memory_clk,
  input  logic        write_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_half,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic        read_half,
  input  logic [7:0]  read_address,
  output logic [63:0] bank_word
);

  logic [1:0]  enable_next;
  logic [1:0]  write_next;
  logic [1:0]  enable;
  logic [1:0]  write_flag;
  logic [7:0]  address [2];
  logic [63:0] din;
  logic [63:0] dout [2];
  logic [1:0]  select;
  logic        read_issued;
  logic        channel_enable;
  logic        channel_clk;
  logic [63:0] capture;
  logic [63:0] launch;

  // Pick the access of each half
  assign write_next[0]  = write & ~write_half;
  assign write_next[1]  = write & write_half;
  assign enable_next[0] = write_next[0] | (read & ~read_half);
  assign enable_next[1] = write_next[1] | (read & read_half);

  // Load the control registers at the memory pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 2'b00;
      write_flag <= 2'b00;
    end else begin
      enable     <= enable_next;
      write_flag <= write_next;
    end
  end

  // Load the address of each half when it is accessed
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (write_next[h]) begin
        address[h] <= write_address;
      end else if (enable_next[h]) begin
        address[h] <= read_address;
      end
    end
  end

  // Load the write data shared by both halves
  always_ff @(posedge write_clk) begin
    din <= write_data;
  end

  // Memories of half 0 and half 1
  for (genvar h = 0; h < 2; h++) begin : g_half
    line_sram u_memory (
      .clk        (memory_clk),
      .enable     (enable[h]),
      .write      (write_flag[h]),
      .address    (address[h]),
      .write_data (din),
      .read_data  (dout[h])
    );
  end

  // Note the half that reads and open the channel for two edges
  assign read_issued = (enable[0] & ~write_flag[0]) | (enable[1] & ~write_flag[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select         <= 2'b00;
      channel_enable <= 1'b0;
    end else begin
      select         <= enable & ~write_flag;
      channel_enable <= read_issued | select[0] | select[1];
    end
  end

  hsu_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  // Capture the selected half, then launch onto the bank bus
  always_ff @(posedge channel_clk) begin
    capture <= (dout[0] & {64{select[0]}}) | (dout[1] & {64{select[1]}});
    launch  <= capture;
  end

  assign bank_word = launch;

  // The read half is never the write half
  halves_apart : assert property (@(posedge clk) disable iff (!rst_n) !(write && read && (write_half == read_half)));

endmodule
