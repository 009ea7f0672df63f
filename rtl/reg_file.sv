// Register file and line snapshot

module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         edge_clear,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         request,
  output logic         acknowledge,
  input  logic         access_write,
  input  logic [9:0]   access_address,
  input  logic [31:0]  access_data,
  output logic [31:0]  read_data,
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

  localparam logic [31:0] Identity = 32'h4853_5501;

  localparam logic [9:0] AddrId          = 10'h000;
  localparam logic [9:0] AddrStatus      = 10'h001;
  localparam logic [9:0] AddrLineErr     = 10'h002;
  localparam logic [9:0] AddrFireDrop    = 10'h003;
  localparam logic [9:0] AddrLineCount   = 10'h004;
  localparam logic [9:0] AddrTileDataLow = 10'h008;
  localparam logic [9:0] AddrTileDataHigh = 10'h009;
  localparam logic [9:0] AddrTileWrite   = 10'h00A;
  localparam logic [9:0] AddrWeb0        = 10'h010;
  localparam logic [9:0] AddrWeb1        = 10'h011;

  typedef enum logic [1:0] {
    Idle,
    Access,
    TileWait,
    Acknowledge
  } state_t;

  state_t state;
  logic   abandoned;

  logic        regfile_enable;
  logic        regfile_clk;
  logic        take_snapshot;
  logic        take_bar;

  logic [11:0] web [2];
  logic [4:0]  head [2][32];
  logic [1:0]  seam_tile [2][31];
  logic [7:0]  seam_phase [2][31];
  logic [7:0]  line_count [2];
  logic [31:0] tile_data_low;
  logic [31:0] tile_data_high;

  logic [4:0]  sticky;
  logic [15:0] line_error_count;
  logic [15:0] fire_drop_count [2];

  logic        start_access;
  logic        write_strobe;
  logic        head_select;
  logic        seam_select;
  logic [4:0]  index;
  logic        bank;
  logic [31:0] read_value;

  // Decode the access
  assign start_access = (state == Idle) & request & ~clear;
  assign write_strobe = (state == Access) & access_write;
  assign bank         = access_address[5];
  assign index        = access_address[4:0];
  assign head_select  = access_address[9:6] == 4'b0001;
  assign seam_select  = (access_address[9:6] == 4'b0010) & (index != 5'd31);

  // Step the handshake
  // A register port reset clears this side synchronously. A tile write that was handed to the mask
  // unit is left to finish, so that its row is written whole, but it is not acknowledged. The core
  // reset clears it at a clock edge too, since tile_write_req drives the tile memories' pins through
  // the mask unit.
  always_ff @(posedge clk) begin
    if (edge_clear) begin
      state          <= Idle;
      abandoned      <= 1'b0;
      acknowledge    <= 1'b0;
      tile_write_req <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (start_access) begin
            state <= Access;
          end
        end
        Access: begin
          if (clear) begin
            state <= Idle;
          end else if (access_write && access_address == AddrTileWrite) begin
            state          <= TileWait;
            tile_write_req <= 1'b1;
          end else begin
            state       <= Acknowledge;
            acknowledge <= 1'b1;
          end
        end
        TileWait: begin
          if (tile_write_done) begin
            tile_write_req <= 1'b0;
            abandoned      <= 1'b0;
            if (clear || abandoned) begin
              state <= Idle;
            end else begin
              state       <= Acknowledge;
              acknowledge <= 1'b1;
            end
          end else if (clear) begin
            abandoned <= 1'b1;
          end
        end
        default: begin
          if (clear || !request) begin
            state       <= Idle;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Open the register file clock for an access or a snapshot
  // No reset, since the gate clocks the tile write's registers and a clear between edges could cut a
  // short pulse on its clock.
  always_ff @(posedge clk) begin
    regfile_enable <= start_access | line_done;
    take_snapshot  <= line_done;
    take_bar       <= line_done_bar;
  end

  hsu_clock_gate u_regfile_gate (
    .clk         (clk),
    .enable      (regfile_enable),
    .test_enable (scan_en),
    .gated_clk   (regfile_clk)
  );

  // Write the configuration registers
  always_ff @(posedge regfile_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        web[b] <= 12'd0;
        for (int h = 0; h < 32; h++) begin
          head[b][h] <= 5'd0;
        end
        for (int k = 0; k < 31; k++) begin
          seam_tile[b][k]  <= 2'd0;
          seam_phase[b][k] <= 8'd0;
        end
      end
    end else if (write_strobe) begin
      if (access_address == AddrWeb0) begin
        web[0] <= access_data[11:0];
      end
      if (access_address == AddrWeb1) begin
        web[1] <= access_data[11:0];
      end
      if (head_select) begin
        head[bank][index] <= access_data[4:0];
      end
      for (int k = 0; k < 31; k++) begin
        if (seam_select && index == 5'(k)) begin
          seam_tile[bank][k]  <= access_data[1:0];
          seam_phase[bank][k] <= access_data[15:8];
        end
      end
    end
  end

  // Keep the tile data through every reset
  // A tile write cut by a reset is performed again once the reset ends, from the same TILE_DATA.
  always_ff @(posedge regfile_clk) begin
    if (write_strobe && access_address == AddrTileDataLow) begin
      tile_data_low <= access_data;
    end
    if (write_strobe && access_address == AddrTileDataHigh) begin
      tile_data_high <= access_data;
    end
  end

  // Advance the line count of the snapshot's bar
  // A LINE_COUNT write in the same cycle wins, as if it came just after the advance.
  always_ff @(posedge regfile_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count[0] <= 8'd0;
      line_count[1] <= 8'd0;
    end else if (write_strobe && access_address == AddrLineCount) begin
      line_count[0] <= access_data[7:0];
      line_count[1] <= access_data[15:8];
    end else if (take_snapshot) begin
      line_count[take_bar] <= line_count[take_bar] + 8'd1;
    end
  end

  // Sample the configuration for the line
  always_ff @(posedge regfile_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_bar  <= 1'b0;
      snap_web  <= 12'd0;
      snap_head <= 160'd0;
    end else if (take_snapshot) begin
      snap_bar <= take_bar;
      snap_web <= web[take_bar];
      for (int h = 0; h < 32; h++) begin
        snap_head[5*h +: 5] <= head[take_bar][h];
      end
    end
  end

  // Sample the rows and tiles for the mask unit
  // These drive the tile memories' pins, so they have no reset. They are read only under a valid
  // snapshot.
  always_ff @(posedge regfile_clk) begin
    if (take_snapshot) begin
      for (int k = 0; k < 31; k++) begin
        snap_tile[2*k +: 2] <= seam_tile[take_bar][k];
        snap_row[8*k +: 8]  <= line_count[take_bar] + seam_phase[take_bar][k];
      end
    end
  end

  // Hold the snapshot until the read side releases it
  always_ff @(posedge clk) begin
    if (edge_clear) begin
      snap_valid <= 1'b0;
    end else if (take_snapshot) begin
      snap_valid <= 1'b1;
    end else if (snap_release) begin
      snap_valid <= 1'b0;
    end
  end

  // Latch the row and tile of a tile write
  // No reset, as for the tile data. They are read only while tile_write_req is high.
  always_ff @(posedge regfile_clk) begin
    if (write_strobe && access_address == AddrTileWrite) begin
      tile_write_tile <= access_data[9:8];
      tile_write_row  <= access_data[7:0];
    end
  end

  assign tile_write_data = {tile_data_high, tile_data_low};

  // Set and clear the sticky status bits
  // An event in the cycle of its clear is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      if (write_strobe && access_address == AddrStatus) begin
        sticky <= (sticky & ~access_data[4:0]) | {late_fire, fire_drop, line_error};
      end else begin
        sticky <= sticky | {late_fire, fire_drop, line_error};
      end
    end
  end

  // Count discarded lines and dropped fires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_error_count <= 16'd0;
    end else if (write_strobe && access_address == AddrLineErr) begin
      line_error_count <= {15'd0, line_error};
    end else if (line_error && line_error_count != 16'hFFFF) begin
      line_error_count <= line_error_count + 16'd1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_fire_drop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fire_drop_count[b] <= 16'd0;
      end else if (write_strobe && access_address == AddrFireDrop) begin
        fire_drop_count[b] <= {15'd0, fire_drop[b]};
      end else if (fire_drop[b] && fire_drop_count[b] != 16'hFFFF) begin
        fire_drop_count[b] <= fire_drop_count[b] + 16'd1;
      end
    end
  end

  // Select the read value
  // Address 31 of the seam block is unmapped. Seams are picked by comparison,
  // so that no read reaches past the end of the arrays.
  always_comb begin
    read_value = 32'd0;
    if (head_select) begin
      read_value[4:0] = head[bank][index];
    end else if (seam_select) begin
      for (int k = 0; k < 31; k++) begin
        if (index == 5'(k)) begin
          read_value[1:0]  = seam_tile[bank][k];
          read_value[15:8] = seam_phase[bank][k];
        end
      end
    end else begin
      case (access_address)
        AddrId:           read_value = Identity;
        AddrStatus:       read_value = {20'd0, fire_held, printing, half_full, 3'd0, sticky};
        AddrLineErr:      read_value = {16'd0, line_error_count};
        AddrFireDrop:     read_value = {fire_drop_count[1], fire_drop_count[0]};
        AddrLineCount:    read_value = {16'd0, line_count[1], line_count[0]};
        AddrTileDataLow:  read_value = tile_data_low;
        AddrTileDataHigh: read_value = tile_data_high;
        AddrWeb0:         read_value = {20'd0, web[0]};
        AddrWeb1:         read_value = {20'd0, web[1]};
        default:          read_value = 32'd0;
      endcase
    end
  end

  // Hold the read value while the acknowledge is high
  always_ff @(posedge regfile_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else if (state == Access && !access_write) begin
      read_data <= read_value;
    end
  end

  // A line never ends while its predecessor's snapshot is held
  snapshot_free : assert property (@(posedge clk) disable iff (!rst_n) !(line_done && (snap_valid || take_snapshot)));

endmodule
