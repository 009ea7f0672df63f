// Line buffer

module lbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_even,
  input  logic         write_odd,
  input  logic         write_half,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [7:0]   read_enable,
  input  logic [63:0]  read_address,
  input  logic         read_half,
  output logic [511:0] bank_bus
);

  logic memory_enable;
  logic memory_clk;
  logic write_even_clk;
  logic write_odd_clk;

  // Clock the memories only when an access is due
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= write_even | write_odd | (|read_enable);
    end
  end

  hsu_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // Clock the write data of banks 0 to 3 on even beats and of banks 4 to 7 on odd beats
  hsu_clock_gate u_write_even_gate (
    .clk         (clk),
    .enable      (write_even),
    .test_enable (scan_en),
    .gated_clk   (write_even_clk)
  );

  hsu_clock_gate u_write_odd_gate (
    .clk         (clk),
    .enable      (write_odd),
    .test_enable (scan_en),
    .gated_clk   (write_odd_clk)
  );

  // Bank pairs
  for (genvar b = 0; b < 8; b++) begin : g_pair
    bank_pair u_pair (
      .clk           (clk),
      .memory_clk    (memory_clk),
      .write_clk     (b < 4 ? write_even_clk : write_odd_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write         (b < 4 ? write_even : write_odd),
      .write_half    (write_half),
      .write_address (write_address),
      .write_data    (write_data[64*(b%4) +: 64]),
      .read          (read_enable[b]),
      .read_half     (read_half),
      .read_address  (read_address[8*b +: 8]),
      .bank_word     (bank_bus[64*b +: 64])
    );
  end

endmodule
