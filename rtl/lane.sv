// Head lane

module lane #(
  parameter int LANE = 0,
  parameter int LANE_NOZZLES = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                root_clk,
  input  logic                                region_enable,
  input  logic                                chain_load,
  input  logic [4:0]                          chain_shift,
  input  logic [4:0]                          chain_head,
  output logic [4:0]                          next_shift,
  output logic [4:0]                          next_head,
  input  logic [63:0]                         left_row,
  input  logic [63:0]                         right_row,
  input  logic                                word_written,
  output logic [1+$clog2(LANE_NOZZLES / 8):0] read_at,
  input  logic [15:0]                         group,
  input  logic                                credit,
  output logic                                room,
  input  logic                                release_line,
  input  logic                                release_bar,
  output logic                                finished,
  output logic                                hd_valid,
  input  logic                                hd_ready,
  output logic [15:0]                         hd_data,
  output logic                                hd_bar
);

  localparam int GROUP_BITS = $clog2(LANE_NOZZLES / 8);
  localparam int SHIFT_BITS = $clog2(LANE_NOZZLES);
  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 2;
  localparam int POINTER_BITS = ENTRY_BITS + GROUP_BITS;

  logic [ENTRY_BITS-1:0]   read_pointer;
  logic [2:0]              stored;
  logic [2:0]              credits;
  logic                    running;
  logic                    armed;
  logic                    advanced;
  logic [7:0]              keep_plus;
  logic [7:0]              keep_held;
  logic [7:0]              keep_use;
  logic [7:0]              seam_beat;
  logic [7:0]              beat_ahead;
  logic                    tail;
  logic [POINTER_BITS-1:0] group_pointer;
  logic [7:0]              beat;
  logic [15:0]             previous;
  logic [4:0]              shift;
  logic [4:0]              head;
  logic                    port_last;
  logic [7:0]              keep;

  logic                    idle;
  logic [POINTER_BITS-1:0] start_group;
  logic                    crossing;
  logic                    available;
  logic                    last_beat;
  logic                    skip_read;
  logic                    advance;
  logic                    port_free;
  logic                    cut_now;
  logic                    pop_on_cut;
  logic [ENTRY_BITS-1:0]   pointer_hold;
  logic [ENTRY_BITS-1:0]   pointer_cut;
  logic [2:0]              stored_hold;
  logic [2:0]              stored_cut;
  logic [2:0]              credits_hold;
  logic [2:0]              credits_cut;
  logic [15:0]             window;

  // Load the next line's shift and head offset from the setup chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_shift <= '0;
      next_head <= '0;
    end else if (chain_load) begin
      next_shift <= chain_shift;
      next_head <= chain_head;
    end
  end

  // Read one 8-nozzle group a beat, or the first group while idle
  assign idle = !running && !tail && !armed;
  assign start_group = {read_pointer, next_shift[SHIFT_BITS-1:3]};
  assign read_at = idle ? start_group : group_pointer;
  assign crossing = group_pointer[POINTER_BITS-1:GROUP_BITS] != read_pointer;
  assign available = crossing ? stored >= 3'd2 : stored >= 3'd1;
  assign last_beat = beat == 8'd255;
  assign skip_read = last_beat && shift[SHIFT_BITS-1:0] == '0;

  // Keep the port handshake last in every path.
  // hd_ready arrives at half the period, so each count below is computed for
  // both outcomes of the beat and hd_ready only picks one of them.
  assign advance = running && (skip_read || available);
  assign port_free = !hd_valid || hd_ready;
  assign cut_now = advance && port_free;

  // Pop a word when the read moves past it, and the last word of a line a
  // cycle after the last beat. The last beat of an aligned line reads nothing.
  assign pop_on_cut = crossing && !skip_read;
  assign room = credits < 3'(DEPTH);

  // Count both outcomes of the beat
  assign pointer_hold = read_pointer + ENTRY_BITS'(tail);
  assign pointer_cut = read_pointer + ENTRY_BITS'(tail || pop_on_cut);
  assign stored_hold = stored + 3'(word_written) - 3'(tail);
  assign stored_cut = stored + 3'(word_written) - 3'(tail || pop_on_cut);
  assign credits_hold = credits + 3'(credit) - 3'(tail);
  assign credits_cut = credits + 3'(credit) - 3'(tail || pop_on_cut);

  // Cut the beat at the fine shift
  assign window = 16'({group, previous} >> (2 * shift[2:0]));

  // Step pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      stored <= '0;
      credits <= '0;
      running <= 1'b0;
      armed <= 1'b0;
      advanced <= 1'b0;
      tail <= 1'b0;
      group_pointer <= '0;
      beat <= '0;
      beat_ahead <= 8'd1;
      shift <= '0;
      head <= '0;
      hd_bar <= 1'b0;
    end else begin
      read_pointer <= cut_now ? pointer_cut : pointer_hold;
      stored <= cut_now ? stored_cut : stored_hold;
      credits <= cut_now ? credits_cut : credits_hold;
      if (idle) begin
        shift <= next_shift;
        head <= next_head;
        group_pointer <= start_group + 1'b1;
        beat <= '0;
        beat_ahead <= 8'd1;
        if (release_line) begin
          armed <= 1'b1;
          hd_bar <= release_bar;
        end
      end
      if (armed) begin
        armed <= 1'b0;
        running <= 1'b1;
      end
      advanced <= cut_now;
      if (cut_now) begin
        group_pointer <= group_pointer + 1'b1;
        beat <= beat_ahead;
        beat_ahead <= beat_ahead + 8'd1;
        if (last_beat) begin
          running <= 1'b0;
          tail <= 1'b1;
        end
      end
      if (tail) begin
        tail <= 1'b0;
      end
    end
  end

  // Gate the clock of the two data words in place of hold multiplexers.
  // This also keeps hd_ready's fan-out small. Both gates hang on the ungated
  // clock, one gate from the root.
  logic previous_clk;
  logic port_clk;

  hsu_clock_gate u_previous_gate (
    .clk        (root_clk),
    .enable     (region_enable && (idle || cut_now)),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  hsu_clock_gate u_port_gate (
    .clk        (root_clk),
    .enable     (region_enable && cut_now),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= group;
  end

  // Hold the mask of the beat in waiting
  assign keep_use = advanced ? keep_plus : keep_held;

  always_ff @(posedge clk) begin
    keep_plus <= keep;
    keep_held <= running ? keep_use : keep;
  end

  // Blend the seams one beat ahead.
  // The mask of the next beat is computed from the beat count alone and chosen
  // by whether the port took a beat, so no seam logic sits behind hd_ready.
  // The cycle between the release and the first beat loads the mask of beat 0
  // from the new rows. Nozzles outside the line need no blanking, as their
  // words arrive as zeros.
  assign seam_beat = running ? beat_ahead : beat;

  lane_seam #(
    .LANE(LANE)
  ) u_seam (
    .beat     (seam_beat),
    .head     (head),
    .left_row (left_row),
    .right_row(right_row),
    .keep     (keep)
  );

  // Load the beat into the head port register
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_data <= '0;
    end else begin
      for (int nozzle = 0; nozzle < 8; nozzle++) begin
        hd_data[2 * nozzle +: 2] <= window[2 * nozzle +: 2] & {2{keep_use[nozzle]}};
      end
    end
  end

  // Drive the head port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
      port_last <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (cut_now) begin
        hd_valid <= 1'b1;
        port_last <= last_beat;
      end else if (hd_ready) begin
        hd_valid <= 1'b0;
      end
      if (idle && release_line) begin
        finished <= 1'b0;
      end else if (hd_valid && hd_ready && port_last) begin
        finished <= 1'b1;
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

  // Check the buffer bounds
  assert property (@(posedge clk) disable iff (!checking) stored <= 3'(DEPTH))
    else $error("lane %0d: buffer overflow", LANE);
  assert property (@(posedge clk) disable iff (!checking) credits <= 3'(DEPTH))
    else $error("lane %0d: credit overflow", LANE);
  assert property (@(posedge clk) disable iff (!checking) !(release_line && !idle))
    else $error("lane %0d: release while busy", LANE);
`endif

endmodule
