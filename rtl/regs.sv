// Register port and register file

module regs (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_edge_clear,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_port_clear,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         line_done,
  input  logic         line_done_bar,
  input  logic         line_error,
  input  logic [1:0]   fire_drop,
  input  logic [1:0]   late_fire,
  input  logic [1:0]   half_full,
  input  logic         printing,
  input  logic         fire_held,
  output logic         snap_valid,
  output logic [11:0]  snap_web,
  output logic [159:0] snap_head,
  output logic         snap_bar,
  output logic [61:0]  snap_tile,
  output logic [247:0] snap_row,
  input  logic         snap_release,
  output logic         tile_write_req,
  output logic [1:0]   tile_write_tile,
  output logic [7:0]   tile_write_row,
  output logic [63:0]  tile_write_data,
  input  logic         tile_write_done
);

  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_reg;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;

  // Register port side
  reg_front u_front (
    .clk            (reg_clk),
    .rst_n          (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge_reg),
    .read_data      (read_data)
  );

  // Request into the core
  hsu_sync2 u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Acknowledge back to the register port
  hsu_sync2 u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_reg)
  );

  // Core side
  reg_file u_file (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .edge_clear      (core_edge_clear),
    .scan_en         (scan_en),
    .clear           (reg_port_clear),
    .request         (request_core),
    .acknowledge     (acknowledge),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .line_done       (line_done),
    .line_done_bar   (line_done_bar),
    .line_error      (line_error),
    .fire_drop       (fire_drop),
    .late_fire       (late_fire),
    .half_full       (half_full),
    .printing        (printing),
    .fire_held       (fire_held),
    .snap_valid      (snap_valid),
    .snap_web        (snap_web),
    .snap_head       (snap_head),
    .snap_bar        (snap_bar),
    .snap_tile       (snap_tile),
    .snap_row        (snap_row),
    .snap_release    (snap_release),
    .tile_write_req  (tile_write_req),
    .tile_write_tile (tile_write_tile),
    .tile_write_row  (tile_write_row),
    .tile_write_data (tile_write_data),
    .tile_write_done (tile_write_done)
  );

endmodule
