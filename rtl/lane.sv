// Head lane

module lane #(
  parameter int LANE = 0,
  parameter int LANE_NOZZLES = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,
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
  logic                    cut_now;
  logic                    pop;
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
  assign idle = !running && !tail;
  assign start_group = {read_pointer, next_shift[SHIFT_BITS-1:3]};
  assign read_at = idle ? start_group : group_pointer;
  assign crossing = group_pointer[POINTER_BITS-1:GROUP_BITS] != read_pointer;
  assign available = crossing ? stored >= 3'd2 : stored >= 3'd1;
  assign last_beat = beat == 8'd255;
  assign skip_read = last_beat && shift[SHIFT_BITS-1:0] == '0;
  assign cut_now = running && (!hd_valid || hd_ready) && (skip_read || available);

  // Pop a word when the read moves past it, and the last word of a line a
  // cycle after the last beat. The last beat of an aligned line reads nothing.
  assign pop = (cut_now && crossing && !skip_read) || tail;
  assign room = credits < 3'(DEPTH);

  // Cut the beat at the fine shift
  assign window = 16'({group, previous} >> (2 * shift[2:0]));

  // Step pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      stored <= '0;
      credits <= '0;
      running <= 1'b0;
      tail <= 1'b0;
      group_pointer <= '0;
      beat <= '0;
      shift <= '0;
      head <= '0;
      hd_bar <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + 3'(word_written) - 3'(pop);
      credits <= credits + 3'(credit) - 3'(pop);
      if (idle) begin
        shift <= next_shift;
        head <= next_head;
        group_pointer <= start_group + 1'b1;
        beat <= '0;
        if (release_line) begin
          running <= 1'b1;
          hd_bar <= release_bar;
        end
      end
      if (cut_now) begin
        group_pointer <= group_pointer + 1'b1;
        beat <= beat + 8'd1;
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

  always_ff @(posedge clk) begin
    if (idle || cut_now) begin
      previous <= group;
    end
  end

  // Blend the seams.
  // Nozzles outside the line need no blanking, as their words arrive as zeros.
  lane_seam #(
    .LANE(LANE)
  ) u_seam (
    .beat     (beat),
    .head     (head),
    .left_row (left_row),
    .right_row(right_row),
    .keep     (keep)
  );

  // Drive the head port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
      hd_data <= '0;
      port_last <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (cut_now) begin
        hd_valid <= 1'b1;
        for (int nozzle = 0; nozzle < 8; nozzle++) begin
          hd_data[2 * nozzle +: 2] <= window[2 * nozzle +: 2] & {2{keep[nozzle]}};
        end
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
