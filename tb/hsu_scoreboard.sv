// Head port scoreboard and port checks

package hsu_scoreboard;
  import hsu_model::*;

  // Limits and margins
  localparam int LATENCY_LIMIT = 9;
  localparam int READOUT_LIMIT = 280;
  localparam int LINE_GAP = 64;
  localparam int READOUT_GAP = 56;
  localparam int FIRE_SPACING = 336;
  localparam int READY_RISE_LIMIT = 4;
  localparam int READY_RISE_EDGE = 4;
  localparam int BUFFERED_REST_CYCLES = 400;
  localparam int STATUS_LAG_CYCLES = 16;
  localparam int EVENT_SLACK = 4;
  localparam int MAX_VERSIONS = 16;

  // A freed half shows on ras_tready after exactly this many cycles. From the older of two buffered
  // lines, ras_tready is low at the three edges after its last head beat and high at the fourth.
  localparam int FREE_TOLERANCE = 3;

  // One packet for the raster port
  class raster_packet;
    bit [255:0] data[$];
    bit bar[$];
    int last;
  endclass

  class scoreboard;
    register_model registers;
    line_tracker tracker;
    realtime period_ns;
    int errors;

    line_record lane_line[HEADS];
    line_record lane_last[HEADS];
    bit valid_before[HEADS];
    bit ready_before[HEADS];
    head_beat_t data_before[HEADS];
    bit bar_before[HEADS];

    bit core_in_reset;
    bit release_seen;
    longint ready_grace_until;
    longint ready_low_until = -1;
    realtime release_ns;
    realtime last_raster_ns;
    bit release_timed;
    int edges_since_release;
    int timed_releases;

    row_t seam_rows[SEAMS][MAX_VERSIONS];
    int versions[SEAMS];

    int max_latency;
    int timely_fires;
    int max_readout;
    int lines_checked;
    int lines_covered;
    int ambiguous_lines;
    longint head_beats;

    function new(realtime core_period_ns);
      period_ns = core_period_ns;
      registers = new(STATUS_LAG_CYCLES * core_period_ns);
      tracker = new(registers, EVENT_SLACK, LINE_GAP, READOUT_GAP);
      max_latency = -1;
      max_readout = -1;
    endfunction

    // Report a failed check
    function void fail(string message);
      errors++;
      if (errors == 1) $display("BENCH FAIL");
      $error("%s", message);
    endfunction

    function void take_problems();
      while (tracker.problems.size() > 0) fail(tracker.problems.pop_front());
    endfunction

    // Resets
    function void core_reset_assert(realtime time_ns);
      core_in_reset = 1;
      ready_low_until = -1;
      tracker.core_reset();
      registers.core_reset(time_ns);
      foreach (lane_line[i]) begin
        lane_line[i] = null;
        lane_last[i] = null;
        valid_before[i] = 0;
      end
    endfunction

    function void core_reset_release(realtime time_ns);
      core_in_reset = 0;
      release_seen = 1;
      release_ns = time_ns;
    endfunction

    // Line that a lane prints next
    function line_record lane_current(int lane);
      bit after;
      if (lane_line[lane] != null && !lane_line[lane].discarded) return lane_line[lane];
      after = lane_last[lane] == null;
      foreach (tracker.lines[i]) begin
        line_record line;
        line = tracker.lines[i];
        if (!after) begin
          if (line == lane_last[lane]) after = 1;
          continue;
        end
        if (line.discarded) continue;
        if (line.complete) lane_line[lane] = line;
        return line;
      end
      return null;
    endfunction

    // Sample the head ports at a rising edge of core_clk
    function void head_sample(longint at_cycle, realtime time_ns, bit in_reset, bit [31:0] valid, bit [31:0] ready,
                              bit [511:0] data, bit [31:0] bar);
      registers.drop_cycle(at_cycle, time_ns);
      if (in_reset) begin
        if (valid != 0) fail($sformatf("hd_valid is 0x%08h at cycle %0d during core reset", valid, at_cycle));
        foreach (valid_before[i]) valid_before[i] = 0;
        return;
      end
      for (int lane = 0; lane < HEADS; lane++) begin
        head_beat_t beat;
        line_record line;
        beat = data[16 * lane +: 16];
        if (valid_before[lane] && !ready_before[lane]) begin
          if (!valid[lane])
            fail($sformatf("lane %0d drops hd_valid at cycle %0d before hd_ready", lane, at_cycle));
          else if (beat != data_before[lane] || bar[lane] != bar_before[lane])
            fail($sformatf("lane %0d changes hd_data or hd_bar at cycle %0d while stalled", lane, at_cycle));
        end
        valid_before[lane] = valid[lane];
        ready_before[lane] = ready[lane];
        data_before[lane] = beat;
        bar_before[lane] = bar[lane];
        if (!valid[lane]) continue;
        line = lane_current(lane);
        if (line == null) begin
          fail($sformatf("lane %0d shows hd_valid at cycle %0d with no line to print", lane, at_cycle));
          continue;
        end
        if (line.lane_first_valid[lane] < 0) begin
          string problem;
          line.lane_first_valid[lane] = at_cycle;
          problem = tracker.first_valid(line, at_cycle, time_ns);
          if (problem != "") fail(problem);
        end
        if (bar[lane] != line.bar[0])
          fail($sformatf("lane %0d shows hd_bar %0d at cycle %0d for line %0d of bar %0d",
                         lane, bar[lane], at_cycle, line.id, line.bar));
        if (!ready[lane]) continue;
        line.received[lane][line.lane_beats[lane]] = beat;
        line.received_cycle[lane][line.lane_beats[lane]] = at_cycle;
        line.lane_beats[lane]++;
        head_beats++;
        if (line.lane_beats[lane] == HEAD_BEATS) begin
          line.lane_done_cycle[lane] = at_cycle;
          lane_last[lane] = line;
          lane_line[lane] = null;
          if (all_lanes_done(line)) finish_line(line, at_cycle, time_ns, ready == '1);
        end
      end
      if (ready != '1)
        foreach (tracker.lines[i])
          if (tracker.lines[i].released && !tracker.lines[i].done) tracker.lines[i].stalled = 1;
    endfunction

    function bit all_lanes_done(line_record line);
      foreach (line.lane_beats[i]) if (line.lane_beats[i] < HEAD_BEATS) return 0;
      return 1;
    endfunction

    // Sample the raster port at a rising edge of core_clk
    function void raster_sample(longint at_cycle, realtime time_ns, bit in_reset, bit valid, bit ready,
                                bit [255:0] data, bit bar, bit last);
      int full;
      realtime previous_ns;
      previous_ns = last_raster_ns;
      last_raster_ns = time_ns;
      if (in_reset) begin
        if (ready) fail($sformatf("ras_tready is high at cycle %0d during core reset", at_cycle));
        return;
      end
      if (release_seen) begin
        release_seen = 0;
        ready_grace_until = at_cycle + READY_RISE_LIMIT - 1;
        release_timed = previous_ns < release_ns && time_ns > release_ns;
        edges_since_release = 0;
      end

      // Time the rise of ras_tready from a core reset released between two edges
      if (release_timed) begin
        edges_since_release++;
        if (ready && edges_since_release < READY_RISE_EDGE)
          fail($sformatf("ras_tready is high at cycle %0d, rising edge %0d after core_rst_n rose at %0.3f ns, expected low until edge %0d",
                         at_cycle, edges_since_release, release_ns, READY_RISE_EDGE));
        if (!ready && edges_since_release == READY_RISE_EDGE)
          fail($sformatf("ras_tready is low at cycle %0d, rising edge %0d after core_rst_n rose at %0.3f ns, expected high",
                         at_cycle, edges_since_release, release_ns));
        if (edges_since_release >= READY_RISE_EDGE) begin
          release_timed = 0;
          timed_releases++;
        end
      end
      full = tracker.full_halves();
      if (ready && at_cycle <= ready_low_until)
        fail($sformatf("ras_tready is high at cycle %0d, %0d cycles after the last head beat of the older buffered line",
                       at_cycle, at_cycle - (ready_low_until - FREE_TOLERANCE)));
      if (ready && full >= 2)
        fail($sformatf("ras_tready is high at cycle %0d while both halves hold lines not read out", at_cycle));
      if (!ready && full < 2 && at_cycle > ready_grace_until)
        fail($sformatf("ras_tready is low at cycle %0d while a half is free", at_cycle));
      if (valid && ready) void'(tracker.accept_beat(at_cycle, time_ns, data, bar, last));
      take_problems();
    endfunction

    // Sample the fire inputs at a rising edge of core_clk
    function void fire_sample(longint at_cycle, realtime time_ns, bit in_reset, bit [1:0] bits);
      if (in_reset || bits == 0) return;
      tracker.fire(bits, at_cycle, time_ns, period_ns);
      take_problems();
    endfunction

    // Check a line once every port has taken its last beat
    function void finish_line(line_record line, longint at_cycle, realtime time_ns, bit heads_ready);
      // Hold ras_tready low for the lag only where both halves held lines and every port was ready
      if (heads_ready && tracker.full_halves() >= 2) ready_low_until = at_cycle + FREE_TOLERANCE;
      tracker.line_done(line, at_cycle, time_ns);
      ready_grace_until = at_cycle + FREE_TOLERANCE > ready_grace_until ? at_cycle + FREE_TOLERANCE : ready_grace_until;
      check_data(line);
      check_timing(line);
      lines_checked++;
    endfunction

    // Compare one lane with the model for a pair of seam rows
    function bit lane_matches(line_record line, bar_config setup, int lane, row_t left_row, row_t right_row);
      head_beat_t expected[HEAD_BEATS];
      head_port_beats(line.data, setup, left_row, right_row, lane, expected);
      foreach (expected[n]) if (expected[n] != line.received[lane][n]) return 0;
      return 1;
    endfunction

    // Find seam rows, one per seam, that explain every lane
    function bit lanes_explained(line_record line, bar_config setup);
      bit reach[SEAMS][MAX_VERSIONS];
      bit any;
      for (int i = 0; i < versions[0]; i++) reach[0][i] = lane_matches(line, setup, 0, '0, seam_rows[0][i]);
      for (int h = 1; h < HEADS - 1; h++) begin
        for (int i = 0; i < versions[h]; i++) begin
          reach[h][i] = 0;
          for (int j = 0; j < versions[h - 1] && !reach[h][i]; j++)
            if (reach[h - 1][j] && lane_matches(line, setup, h, seam_rows[h - 1][j], seam_rows[h][i])) reach[h][i] = 1;
        end
      end
      any = 0;
      for (int j = 0; j < versions[SEAMS - 1] && !any; j++)
        if (reach[SEAMS - 1][j] && lane_matches(line, setup, HEADS - 1, seam_rows[SEAMS - 1][j], '0)) any = 1;
      return any;
    endfunction

    // Check the data of every lane against the model
    function void check_data(line_record line);
      bar_config matched;
      bit ambiguous;
      if (line.configs.size() == 0) begin
        fail($sformatf("bench: line %0d has no sampled configuration", line.id));
        return;
      end
      matched = null;
      ambiguous = line.configs.size() > 1;
      foreach (line.configs[c]) begin
        for (int k = 0; k < SEAMS; k++) begin
          row_t candidates[$];
          bit row_known;
          registers.row_candidates(line.configs[c].tile[k], line.configs[c].row(k), line.last_ns,
                                   line.first_valid_ns, candidates, row_known);
          if (!row_known) begin
            fail($sformatf("bench: line %0d seam %0d uses tile %0d row %0d, which was never written from known data",
                           line.id, k, line.configs[c].tile[k], line.configs[c].row(k)));
            return;
          end
          if (candidates.size() > MAX_VERSIONS) begin
            fail($sformatf("bench: line %0d seam %0d has %0d versions of its row", line.id, k, candidates.size()));
            return;
          end
          versions[k] = candidates.size();
          foreach (candidates[i]) seam_rows[k][i] = candidates[i];
          if (versions[k] > 1) ambiguous = 1;
        end
        if (lanes_explained(line, line.configs[c])) begin
          matched = line.configs[c];
          break;
        end
      end
      if (ambiguous) ambiguous_lines++;
      if (matched == null) begin
        report_mismatch(line);
        return;
      end
      if (line.data.nonzero) check_coverage(line, matched);
    endfunction

    // Print the first differences against the most likely configuration
    function void report_mismatch(line_record line);
      bar_config setup;
      row_t rows[SEAMS];
      int shown;
      setup = line.configs[0];
      for (int k = 0; k < SEAMS; k++) begin
        row_t candidates[$];
        bit row_known;
        registers.row_candidates(setup.tile[k], setup.row(k), line.last_ns, line.first_valid_ns, candidates,
                                 row_known);
        rows[k] = candidates[0];
      end
      shown = 0;
      for (int h = 0; h < HEADS && shown < 3; h++) begin
        head_beat_t expected[HEAD_BEATS];
        int wrong;
        int first;
        head_port_beats(line.data, setup, h > 0 ? rows[h - 1] : '0, h < HEADS - 1 ? rows[h] : '0, h, expected);
        wrong = 0;
        first = -1;
        foreach (expected[n]) begin
          if (expected[n] != line.received[h][n]) begin
            wrong++;
            if (first < 0) first = n;
          end
        end
        if (wrong == 0) continue;
        shown++;
        $display("  line %0d bar %0d lane %0d: %0d of 256 beats differ, first beat %0d at cycle %0d: expected 0x%04h, seen 0x%04h",
                 line.id, line.bar, h, wrong, first, line.received_cycle[h][first], expected[first],
                 line.received[h][first]);
      end
      fail($sformatf("line %0d (bar %0d, %s) differs from the model on the head ports",
                     line.id, line.bar, setup.describe()));
    endfunction

    // Count the prints of every nozzle directly
    function void check_coverage(line_record line, bar_config setup);
      byte prints[LINE_NOZZLES];
      byte covered[LINE_NOZZLES];
      int faults;
      faults = 0;
      foreach (prints[x]) prints[x] = 0;
      for (int h = 0; h < HEADS; h++) begin
        int first;
        first = setup.start(h);
        for (int n = 0; n < HEAD_BEATS; n++) begin
          for (int j = 0; j < HEAD_BEAT_NOZZLES; j++) begin
            int x;
            bit [1:0] code;
            code = line.received[h][n][2 * j +: 2];
            x = first + HEAD_BEAT_NOZZLES * n + j;
            if (code == 0) continue;
            if (x < 0 || x >= LINE_NOZZLES) begin
              if (faults < 3) $display("  line %0d lane %0d prints nozzle %0d, outside the line", line.id, h, x);
              faults++;
            end else begin
              prints[x]++;
              if (code != line.data.code[x]) begin
                if (faults < 3)
                  $display("  line %0d lane %0d prints code %0d at nozzle %0d, the line has %0d",
                           line.id, h, code, x, line.data.code[x]);
                faults++;
              end
            end
          end
        end
      end
      foreach (covered[x]) covered[x] = 0;
      for (int h = 0; h < HEADS; h++)
        for (int x = setup.start(h); x < setup.start(h) + HEAD_NOZZLES; x++)
          if (x >= 0 && x < LINE_NOZZLES) covered[x] = 1;
      foreach (prints[x]) begin
        if (prints[x] != covered[x]) begin
          if (faults < 3) $display("  line %0d nozzle %0d is printed %0d times", line.id, x, prints[x]);
          faults++;
        end
      end
      if (faults > 0) fail($sformatf("line %0d fails the direct print count with %0d faults", line.id, faults));
      lines_covered++;
    endfunction

    // Whether a fire falls under the latency guarantee
    function bit fire_timely(line_record line);
      line_record previous;
      if (!line.fired) return 0;
      if (line.fire_timely) return 1;
      previous = line.previous;
      return line.complete && line.fire_cycle - line.last_cycle >= LINE_GAP
          && previous != null && previous.fired && !previous.stalled
          && line.fire_cycle - previous.fire_cycle >= FIRE_SPACING;
    endfunction

    // Check latency and readout of a line
    function void check_timing(line_record line);
      int latency;
      int worst;
      int worst_lane;
      int late_lanes;
      bit timely;
      if (!line.fired) return;
      timely = fire_timely(line);
      worst = 0;
      worst_lane = 0;
      late_lanes = 0;
      for (int lane = 0; lane < HEADS; lane++) begin
        latency = int'(line.lane_first_valid[lane] - line.fire_cycle);
        if (latency <= 0)
          fail($sformatf("lane %0d shows line %0d at cycle %0d, before its fire at cycle %0d",
                         lane, line.id, line.lane_first_valid[lane], line.fire_cycle));
        if (latency > LATENCY_LIMIT) late_lanes++;
        if (latency > worst) begin
          worst = latency;
          worst_lane = lane;
        end
      end
      if (timely) begin
        timely_fires++;
        if (worst > max_latency) max_latency = worst;
        if (worst > LATENCY_LIMIT)
          fail($sformatf("line %0d: fire at cycle %0d reaches lane %0d after %0d cycles, limit %0d, %0d lanes late",
                         line.id, line.fire_cycle, worst_lane, worst, LATENCY_LIMIT, late_lanes));
        if (!line.stalled) begin
          int readout;
          readout = int'(line.done_cycle - line.fire_cycle);
          if (readout > max_readout) max_readout = readout;
          // Print the figure ahead of the failure, since the first error ends the run
          if (readout > READOUT_LIMIT) begin
            $display("FIGURE readout_cycles %0d", readout);
            fail($sformatf("line %0d: readout takes %0d cycles from the fire, limit %0d",
                           line.id, readout, READOUT_LIMIT));
          end
        end
      end
    endfunction

    // Register port events
    function void write_begin(bit [9:0] address, word_t data, realtime time_ns);
      registers.write_begin(address, data, time_ns);
    endfunction

    function void write_end(realtime time_ns);
      registers.write_end(time_ns);
    endfunction

    function void write_dropped(realtime time_ns);
      registers.write_dropped(time_ns);
    endfunction

    function void read_done(bit [9:0] address, word_t value, realtime request_ns, realtime ack_ns);
      string problem;
      problem = registers.check_read(address, value, request_ns, ack_ns);
      if (problem != "") fail($sformatf("read at %0.1f ns: %s", ack_ns, problem));
      registers.settle_from_read(address, value, ack_ns);
    endfunction

    // Lines that still wait for their readout
    function int lines_pending();
      int total;
      total = 0;
      foreach (tracker.lines[i])
        if (!tracker.lines[i].discarded && !tracker.lines[i].done) total++;
      return total;
    endfunction
  endclass

  scoreboard board;

endpackage
