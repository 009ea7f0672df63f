// Raster input and line checks

module ras_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] ras_tdata,
  input  logic         ras_tuser,
  input  logic         ras_tlast,
  input  logic         ras_tvalid,
  output logic         ras_tready,
  output logic         line_start,
  output logic         line_start_bar,
  output logic         line_done,
  output logic         line_done_half,
  output logic         line_done_bar,
  output logic         line_discard,
  output logic [1:0]   half_full,
  input  logic         half_free,
  input  logic         half_free_half,
  output logic         write_even,
  output logic         write_odd,
  output logic         write_half,
  output logic [7:0]   write_address,
  output logic [255:0] write_data
);

  localparam logic [8:0] LastBeat = 9'd496;

  logic       ready;
  logic [8:0] beat_index;
  logic       line_bar;
  logic       line_bad;
  logic       line_half;
  logic [1:0] full;

  logic       accept;
  logic       first_beat;
  logic       at_last_beat;
  logic       bar_change;
  logic       short_line;
  logic       long_line;
  logic       good_end;
  logic       discard;
  logic       write_beat;
  logic [1:0] freed;
  logic [1:0] filled;
  logic [1:0] full_next;

  // Classify the beat at the pins
  assign accept       = ras_tvalid & ready;
  assign first_beat   = beat_index == 9'd0;
  assign at_last_beat = beat_index == LastBeat;
  assign bar_change   = ~first_beat & (ras_tuser != line_bar);
  assign short_line   = ras_tlast & ~at_last_beat;
  assign long_line    = ~ras_tlast & at_last_beat;
  assign good_end     = accept & ras_tlast & at_last_beat & ~line_bad & ~bar_change;
  assign discard      = accept & ~line_bad & (bar_change | short_line | long_line);
  assign write_beat   = accept & ~line_bad;

  // Track the two halves
  assign freed[0]  = half_free & ~half_free_half;
  assign freed[1]  = half_free & half_free_half;
  assign filled[0] = good_end & ~line_half;
  assign filled[1] = good_end & line_half;
  assign full_next = (full & ~freed) | filled;

  // Drop ready in the cycle after a beat that fills the second half
  // Ready looks at the beat on the pins, so every beat that is taken can be written at once and the
  // input register needs no second entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      full  <= 2'b00;
    end else begin
      ready <= ~(full_next[0] & full_next[1]);
      full  <= full_next;
    end
  end

  // Follow the line in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 9'd0;
      line_bar   <= 1'b0;
      line_bad   <= 1'b0;
      line_half  <= 1'b0;
    end else if (accept) begin
      if (first_beat) begin
        line_bar <= ras_tuser;
      end
      if (ras_tlast) begin
        beat_index <= 9'd0;
        line_bad   <= 1'b0;
      end else if (discard) begin
        line_bad <= 1'b1;
      end else if (!line_bad) begin
        beat_index <= beat_index + 9'd1;
      end
      if (good_end) begin
        line_half <= ~line_half;
      end
    end
  end

  // Register line events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start   <= 1'b0;
      line_done    <= 1'b0;
      line_discard <= 1'b0;
      write_even   <= 1'b0;
      write_odd    <= 1'b0;
    end else begin
      line_start   <= accept & first_beat;
      line_done    <= good_end;
      line_discard <= discard;
      write_even   <= write_beat & ~beat_index[0];
      write_odd    <= write_beat & beat_index[0];
    end
  end

  // Register the beat and its place in the half
  always_ff @(posedge clk) begin
    write_data     <= ras_tdata;
    write_address  <= beat_index[8:1];
    write_half     <= line_half;
    line_start_bar <= ras_tuser;
    line_done_half <= line_half;
    line_done_bar  <= line_bar;
  end

  assign ras_tready = ready;
  assign half_full  = full;

  // A line starts only in a free half
  start_in_free_half : assert property (@(posedge clk) disable iff (!rst_n) !(accept && first_beat && full[line_half]));

endmodule
