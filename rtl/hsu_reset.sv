// Reset distribution

module hsu_reset (
  input  logic core_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_edge_clear,
  output logic reg_reset_n,
  output logic reg_port_clear
);

  logic reg_own_reset_n;
  logic reg_core_reset_n;
  logic reg_port_running;

  // Core reset in the core domain
  hsu_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Core reset taken at a core clock edge
  // Every register whose output reaches the tile memories' pins, or the enable of the clock gate that
  // clocks them, is cleared synchronously by this level, so that a core reset never moves those pins
  // between clock edges. It is core_reset_n passed through two registers without reset: it rises two
  // edges after core_reset_n falls and falls two edges after core_reset_n rises. In test_mode it
  // follows the reset pin.
  logic [1:0] core_seen_n;

  always_ff @(posedge core_clk) begin
    core_seen_n <= {core_seen_n[0], core_reset_n};
  end

  assign core_edge_clear = test_mode ? ~core_reset_n : ~core_seen_n[1];

  // Register port reset in the register port domain
  hsu_reset_sync u_reg_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_own_reset_n)
  );

  // Core reset in the register port domain
  hsu_reset_sync u_core_to_reg_sync (
    .clk       (reg_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_core_reset_n)
  );

  assign reg_reset_n = reg_own_reset_n & reg_core_reset_n;

  // Register port reset in the core domain
  // The level only clears the core half of the handshake, and it does so synchronously, so that a
  // register or tile write that is under way completes whole.
  hsu_sync2 u_reg_to_core_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (reg_rst_n),
    .q     (reg_port_running)
  );

  assign reg_port_clear = ~reg_port_running;

endmodule
