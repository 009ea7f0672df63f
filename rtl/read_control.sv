// Read control

module read_control (
  input  logic clk,
  input  logic rst_n,
  input  logic edge_clear,
  input  logic line_start,
  input  logic line_start_bar,
  input  logic line_done,
  input  logic line_done_half,
  input  logic line_discard,
  output logic half_free,
  output logic half_free_half,
  input  logic snap_valid,
  output logic snap_release,
  output logic rows_fetch_start,
  input  logic rows_fetch_done,
  output logic setup_start,
  input  logic setup_done,
  output logic fetch_start,
  output logic fetch_half,
  input  logic fetching,
  input  logic prefetch_done,
  output logic lanes_idle,
  output logic head_valid,
  output logic head_bar,
  output logic head_discard,
  output logic line_ready,
  input  logic release_now,
  input  logic release_lanes,
  input  logic lanes_finished,
  output logic printing,
  output logic active
);

  logic [1:0] entry_valid;
  logic [1:0] entry_bar;
  logic [1:0] entry_complete;
  logic [1:0] entry_half;
  logic [1:0] valid_next;
  logic [1:0] bar_next;
  logic [1:0] complete_next;
  logic [1:0] half_next;

  logic       next_busy;
  logic       setup_started;
  logic       setup_finished;
  logic       rows_started;
  logic       rows_finished;
  logic       rows_go;
  logic       snapshot_released;
  logic       accept;
  logic       setup_go;
  logic       release_snapshot;

  logic       printing_half;
  logic [1:0] arm_delay;
  logic       armed;
  logic       lanes_finished_seen;
  logic       line_freed;

  // Update the queue of lines not yet released
  always_comb begin
    logic tail;
    valid_next = entry_valid;
    bar_next = entry_bar;
    complete_next = entry_complete;
    half_next = entry_half;
    if (release_now) begin
      valid_next = {1'b0, valid_next[1]};
      bar_next = {1'b0, bar_next[1]};
      complete_next = {1'b0, complete_next[1]};
      half_next = {1'b0, half_next[1]};
    end
    if (line_start) begin
      tail = valid_next[0];
      valid_next[tail] = 1'b1;
      bar_next[tail] = line_start_bar;
      complete_next[tail] = 1'b0;
    end
    tail = valid_next[1];
    if (line_done) begin
      complete_next[tail] = 1'b1;
      half_next[tail] = line_done_half;
    end
    if (line_discard) begin
      valid_next[tail] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_bar <= '0;
      entry_complete <= '0;
      entry_half <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_bar <= bar_next;
      entry_complete <= complete_next;
      entry_half <= half_next;
    end
  end

  // Show the fire rules the next line, counting a line whose first beat was just taken
  assign head_valid = entry_valid[0] || line_start;
  assign head_bar = entry_valid[0] ? entry_bar[0] : line_start_bar;
  assign head_discard = line_discard && (entry_valid[0] ? !entry_complete[0] && !line_start : line_start);
  assign fetch_half = entry_half[0];

  // Claim the next-line registers for a snapshot
  assign accept = snap_valid && !next_busy;
  assign setup_go = snap_valid && (accept || next_busy) && !setup_started && !fetching;
  assign setup_start = setup_go;
  assign fetch_start = setup_done;
  assign release_snapshot = next_busy && setup_finished && rows_finished && !snapshot_released;

  // Fetch the mask rows once the printed line is out of every lane.
  // Each seam has a single row register, which the printed line uses to its
  // last beat, and the rows are written with the new line's head offsets.
  assign rows_go = next_busy && setup_finished && !rows_started && !printing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_busy <= 1'b0;
      setup_started <= 1'b0;
      setup_finished <= 1'b0;
      rows_started <= 1'b0;
      rows_finished <= 1'b0;
      snapshot_released <= 1'b0;
      snap_release <= 1'b0;
    end else begin
      snap_release <= release_snapshot;
      if (release_lanes) begin
        next_busy <= 1'b0;
        setup_started <= 1'b0;
        setup_finished <= 1'b0;
        rows_started <= 1'b0;
        rows_finished <= 1'b0;
        snapshot_released <= 1'b0;
      end else begin
        if (rows_go) begin
          rows_started <= 1'b1;
        end
        if (accept) begin
          next_busy <= 1'b1;
        end
        if (setup_go) begin
          setup_started <= 1'b1;
        end
        if (setup_done) begin
          setup_finished <= 1'b1;
        end
        if (rows_fetch_done) begin
          rows_finished <= 1'b1;
        end
        if (release_snapshot) begin
          snapshot_released <= 1'b1;
        end
      end
    end
  end

  // Start the row fetch at a clock edge
  // The start pulse drives the tile memories' pins through the mask unit, so it takes the core reset
  // synchronously, as the mask unit does.
  always_ff @(posedge clk) begin
    if (edge_clear) begin
      rows_fetch_start <= 1'b0;
    end else begin
      rows_fetch_start <= rows_go;
    end
  end

  // Judge the head line ready for release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= entry_valid[0] && entry_complete[0] && next_busy && setup_finished && rows_finished
                    && prefetch_done && !printing && !release_now;
    end
  end

  // Track the printed line until every lane has sent its last beat.
  // The finished flags of the lanes count only two cycles after the release
  // has reached the lanes, when the previous line's flags are cleared.
  assign line_freed = printing && armed && lanes_finished_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      printing <= 1'b0;
      printing_half <= 1'b0;
      arm_delay <= '0;
      armed <= 1'b0;
      lanes_finished_seen <= 1'b0;
      half_free <= 1'b0;
      half_free_half <= 1'b0;
    end else begin
      arm_delay <= {arm_delay[0], release_lanes};
      lanes_finished_seen <= lanes_finished;
      half_free <= line_freed;
      half_free_half <= printing_half;
      if (release_now) begin
        printing <= 1'b1;
        printing_half <= entry_half[0];
        armed <= 1'b0;
      end else if (line_freed) begin
        printing <= 1'b0;
        armed <= 1'b0;
      end else if (arm_delay[1]) begin
        armed <= 1'b1;
      end
    end
  end

  assign lanes_idle = !printing;
  assign active = |entry_valid || printing || fetching || next_busy || snap_valid;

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

  // Check the line events against the queue
  assert property (@(posedge clk) disable iff (!checking) !(line_start && entry_valid[1] && !release_now))
    else $error("read control: line start with a full queue");
  assert property (@(posedge clk) disable iff (!checking) !(line_done && !valid_next[0]))
    else $error("read control: line done without a line");
  assert property (@(posedge clk) disable iff (!checking) !(release_now && !(entry_valid[0] && entry_complete[0])))
    else $error("read control: release of an incomplete line");
`endif

endmodule
