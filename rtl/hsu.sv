// Head stitching and overlap blend unit

module hsu #(
  parameter int LANE_NOZZLES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [255:0] ras_tdata,
  input  logic         ras_tuser,
  input  logic         ras_tlast,
  input  logic         ras_tvalid,
  output logic         ras_tready,
  output logic [31:0]  hd_valid,
  input  logic [31:0]  hd_ready,
  output logic [511:0] hd_data,
  output logic [31:0]  hd_bar,
  input  logic [1:0]   hd_fire,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic         core_reset_n;
  logic         core_edge_clear;
  logic         reg_reset_n;
  logic         reg_port_clear;

  // Line events
  logic         line_start;
  logic         line_start_bar;
  logic         line_done;
  logic         line_done_half;
  logic         line_done_bar;
  logic         line_discard;
  logic [1:0]   half_full;
  logic         half_free;
  logic         half_free_half;

  // Line buffer write and read
  logic         write_even;
  logic         write_odd;
  logic         write_half;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic [7:0]   read_enable;
  logic [63:0]  read_address;
  logic         read_half;
  logic [511:0] bank_bus;

  // Snapshot and mask rows
  logic         snap_valid;
  logic [11:0]  snap_web;
  logic [159:0] snap_head;
  logic         snap_bar;
  logic [61:0]  snap_tile;
  logic [247:0] snap_row;
  logic         snap_release;
  logic         rows_fetch_start;
  logic         rows_fetch_done;
  logic         mask_valid;
  logic [4:0]   mask_seam;
  logic [63:0]  mask_data;

  // Tile writes
  logic         tile_write_req;
  logic [1:0]   tile_write_tile;
  logic [7:0]   tile_write_row;
  logic [63:0]  tile_write_data;
  logic         tile_write_done;

  // Status
  logic [1:0]   fire_drop;
  logic [1:0]   late_fire;
  logic         printing;
  logic         fire_held;

  hsu_reset u_reset (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .core_reset_n    (core_reset_n),
    .core_edge_clear (core_edge_clear),
    .reg_reset_n     (reg_reset_n),
    .reg_port_clear  (reg_port_clear)
  );

  regs u_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_edge_clear (core_edge_clear),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_reset_n),
    .reg_port_clear  (reg_port_clear),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .line_done       (line_done),
    .line_done_bar   (line_done_bar),
    .line_error      (line_discard),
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

  ras_in u_ras (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .ras_tdata      (ras_tdata),
    .ras_tuser      (ras_tuser),
    .ras_tlast      (ras_tlast),
    .ras_tvalid     (ras_tvalid),
    .ras_tready     (ras_tready),
    .line_start     (line_start),
    .line_start_bar (line_start_bar),
    .line_done      (line_done),
    .line_done_half (line_done_half),
    .line_done_bar  (line_done_bar),
    .line_discard   (line_discard),
    .half_full      (half_full),
    .half_free      (half_free),
    .half_free_half (half_free_half),
    .write_even     (write_even),
    .write_odd      (write_odd),
    .write_half     (write_half),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  lbuf u_lbuf (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_even    (write_even),
    .write_odd     (write_odd),
    .write_half    (write_half),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_half     (read_half),
    .bank_bus      (bank_bus)
  );

  mask u_mask (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .edge_clear       (core_edge_clear),
    .scan_en          (scan_en),
    .snap_valid       (snap_valid),
    .snap_tile        (snap_tile),
    .snap_row         (snap_row),
    .rows_fetch_start (rows_fetch_start),
    .rows_fetch_done  (rows_fetch_done),
    .mask_valid       (mask_valid),
    .mask_seam        (mask_seam),
    .mask_data        (mask_data),
    .tile_write_req   (tile_write_req),
    .tile_write_tile  (tile_write_tile),
    .tile_write_row   (tile_write_row),
    .tile_write_data  (tile_write_data),
    .tile_write_done  (tile_write_done)
  );

  readout #(
    .LANE_NOZZLES (LANE_NOZZLES)
  ) u_readout (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .edge_clear       (core_edge_clear),
    .scan_en          (scan_en),
    .line_start       (line_start),
    .line_start_bar   (line_start_bar),
    .line_done        (line_done),
    .line_done_half   (line_done_half),
    .line_discard     (line_discard),
    .half_free        (half_free),
    .half_free_half   (half_free_half),
    .snap_valid       (snap_valid),
    .snap_web         (snap_web),
    .snap_head        (snap_head),
    .snap_bar         (snap_bar),
    .snap_release     (snap_release),
    .rows_fetch_start (rows_fetch_start),
    .rows_fetch_done  (rows_fetch_done),
    .mask_valid       (mask_valid),
    .mask_seam        (mask_seam),
    .mask_data        (mask_data),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_half        (read_half),
    .bank_bus         (bank_bus),
    .hd_fire          (hd_fire),
    .hd_valid         (hd_valid),
    .hd_ready         (hd_ready),
    .hd_data          (hd_data),
    .hd_bar           (hd_bar),
    .fire_drop        (fire_drop),
    .late_fire        (late_fire),
    .printing         (printing),
    .fire_held        (fire_held)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
