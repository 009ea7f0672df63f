// Mask tiles and row fetches

module mask (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         edge_clear,
  input  logic         scan_en,
  input  logic         snap_valid,
  input  logic [61:0]  snap_tile,
  input  logic [247:0] snap_row,
  input  logic         rows_fetch_start,
  output logic         rows_fetch_done,
  output logic         mask_valid,
  output logic [4:0]   mask_seam,
  output logic [63:0]  mask_data,
  input  logic         tile_write_req,
  input  logic [1:0]   tile_write_tile,
  input  logic [7:0]   tile_write_row,
  input  logic [63:0]  tile_write_data,
  output logic         tile_write_done
);

  localparam logic [4:0] LastSeam = 5'd30;

  logic        unit_enable;
  logic        unit_clk;
  logic        busy;

  logic        fetching;
  logic [4:0]  seam;
  logic [4:0]  issue_seam;
  logic [63:0]  tile_choices;
  logic [255:0] row_choices;
  logic        issue;
  logic [1:0]  issue_tile;
  logic [7:0]  issue_row;

  logic        write_issued;
  logic        write_take;
  logic [3:0]  enable_next;
  logic [3:0]  enable;
  logic [3:0]  write_flag;
  logic [7:0]  address [4];
  logic [63:0] din;
  logic [63:0] dout [4];

  logic        read_valid;
  logic [4:0]  read_seam;
  logic        read_pair;
  logic        memory_valid;
  logic [4:0]  memory_seam;
  logic        memory_pair;
  logic [3:0]  select;
  logic        capture_valid;
  logic [4:0]  capture_seam;
  logic        capture_pair;
  logic [63:0] capture [2];

  // Clock the unit while a snapshot, a tile write or its own work is pending
  assign busy = fetching | read_valid | memory_valid | capture_valid | mask_valid | rows_fetch_done
              | write_issued | tile_write_done;

  // Keep the unit clocked through a synchronous clear
  // The unit has no asynchronous reset. Its registers, the gate's enable and the registers at the
  // memory pins take the core reset only at a clock edge, so that no input of the memory pins moves
  // between edges. The unit clock runs while the clear is held.
  always_ff @(posedge clk) begin
    unit_enable <= edge_clear | snap_valid | tile_write_req | busy;
  end

  hsu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Issue one seam a cycle, seam 0 on the start pulse
  assign issue      = rows_fetch_start | fetching;
  assign issue_seam = fetching ? seam : 5'd0;
  // Pad the snapshot to 32 seams so that no read reaches past its end
  assign tile_choices = {2'd0, snap_tile};
  assign row_choices  = {8'd0, snap_row};
  assign issue_tile   = tile_choices[2*issue_seam +: 2];
  assign issue_row    = row_choices[8*issue_seam +: 8];

  always_ff @(posedge unit_clk) begin
    if (edge_clear) begin
      fetching <= 1'b0;
    end else if (issue) begin
      fetching <= issue_seam != LastSeam;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      seam <= issue_seam + 5'd1;
    end
  end

  // Give a tile write any memory that no fetch uses in this cycle
  assign write_take = tile_write_req & ~write_issued & ~tile_write_done
                    & ~(issue & (issue_tile == tile_write_tile));

  always_ff @(posedge unit_clk) begin
    if (edge_clear) begin
      write_issued    <= 1'b0;
      tile_write_done <= 1'b0;
    end else begin
      write_issued    <= write_take;
      tile_write_done <= write_issued;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_take) begin
      din <= tile_write_data;
    end
  end

  // Load the control registers at the memory pins
  for (genvar t = 0; t < 4; t++) begin : g_tile
    assign enable_next[t] = (issue & (issue_tile == t)) | (write_take & (tile_write_tile == t));

    always_ff @(posedge unit_clk) begin
      if (edge_clear) begin
        enable[t]     <= 1'b0;
        write_flag[t] <= 1'b0;
      end else begin
        enable[t]     <= enable_next[t];
        write_flag[t] <= write_take & (tile_write_tile == t);
      end
    end

    always_ff @(posedge unit_clk) begin
      if (issue && issue_tile == t) begin
        address[t] <= issue_row;
      end else if (write_take && tile_write_tile == t) begin
        address[t] <= tile_write_row;
      end
    end

    line_sram u_memory (
      .clk        (unit_clk),
      .enable     (enable[t]),
      .write      (write_flag[t]),
      .address    (address[t]),
      .write_data (din),
      .read_data  (dout[t])
    );
  end

  // Follow each row through the memory
  always_ff @(posedge unit_clk) begin
    if (edge_clear) begin
      read_valid    <= 1'b0;
      memory_valid  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid    <= issue;
      memory_valid  <= read_valid;
      capture_valid <= memory_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    select       <= enable & ~write_flag;
    read_seam    <= issue_seam;
    read_pair    <= issue_tile[1];
    memory_seam  <= read_seam;
    memory_pair  <= read_pair;
    capture_seam <= memory_seam;
    capture_pair <= memory_pair;
  end

  // Capture each pair's selected memory
  always_ff @(posedge unit_clk) begin
    capture[0] <= (dout[0] & {64{select[0]}}) | (dout[1] & {64{select[1]}});
    capture[1] <= (dout[2] & {64{select[2]}}) | (dout[3] & {64{select[3]}});
  end

  // Drive the mask bus
  always_ff @(posedge unit_clk) begin
    if (edge_clear) begin
      mask_valid      <= 1'b0;
      rows_fetch_done <= 1'b0;
    end else begin
      mask_valid      <= capture_valid;
      rows_fetch_done <= mask_valid & (mask_seam == LastSeam);
    end
  end

  always_ff @(posedge unit_clk) begin
    mask_seam <= capture_seam;
    mask_data <= capture_pair ? capture[1] : capture[0];
  end

  // Fetches start only under a held snapshot, and never twice
  fetch_start_legal : assert property (@(posedge clk) disable iff (!rst_n) !rows_fetch_start || (snap_valid && unit_enable && !fetching));

endmodule
