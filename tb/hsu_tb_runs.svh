// Runs of the hsu testbench

  // Common steps of the runs
  function automatic bit bar_pending(int bar);
    foreach (packets[i]) if (packets[i].bar[0] == bar[0]) return 1;
    return raster.busy && raster.current_bar == bar[0];
  endfunction

  // Wait until every queued line of a bar has sampled its configuration
  task automatic wait_sampled(int bar);
    while (bar_pending(bar)) @(posedge core_clk);
  endtask

  function automatic line_record newest_line();
    if (board.tracker.lines.size() == 0) return null;
    return board.tracker.lines[board.tracker.lines.size() - 1];
  endfunction

  // Queue a line and return its record once its first beat is taken
  task automatic send_line(int bar, output line_record line, input bit nonzero = 0);
    int lines_before;
    lines_before = board.tracker.next_id;
    queue_line(bar, nonzero);
    while (board.tracker.next_id == lines_before) @(posedge core_clk);
    line = newest_line();
  endtask

  task automatic wait_complete(line_record line);
    while (!line.complete && !line.discarded && !line.flushed) @(posedge core_clk);
  endtask

  task automatic wait_done(line_record line, int limit_cycles = 5000);
    longint start;
    start = cycle;
    while (!line.done && !line.flushed && cycle - start < limit_cycles) @(posedge core_clk);
    if (!line.done && !line.flushed)
      board.fail($sformatf("line %0d is not read out %0d cycles after %0d", line.id, limit_cycles, start));
  endtask

  // Fire so that the fire is sampled at a given cycle
  task automatic fire_at(bit [1:0] bits, longint at_cycle);
    while (cycle < at_cycle - 1) @(posedge core_clk);
    pulse_fire(bits);
  endtask

  // Fire once the line meets the latency conditions
  task automatic fire_timely(bit [1:0] bits, line_record line);
    longint at_cycle;
    wait_complete(line);
    if (line.previous != null) wait_done(line.previous);
    at_cycle = line.last_cycle + LINE_GAP;
    if (line.previous != null && line.previous.done_cycle + READOUT_GAP > at_cycle)
      at_cycle = line.previous.done_cycle + READOUT_GAP;
    if (at_cycle < cycle + 1) at_cycle = cycle + 1;
    fire_at(bits, at_cycle);
  endtask

  task automatic clear_status();
    write_register(ADDR_STATUS, 32'h0000_001F);
    write_register(ADDR_LINE_ERR_COUNT, $urandom);
    write_register(ADDR_FIRE_DROP_COUNT, $urandom);
  endtask

  task automatic expect_drops(int bar0, int bar1, string what);
    expect_register(ADDR_FIRE_DROP_COUNT, 32'hFFFF_FFFF, word_t'(bar0) | (word_t'(bar1) << 16), what);
  endtask

  task automatic wait_port_idle();
    while (port_locked) @(negedge reg_clk);
  endtask

  // Good lines of a bar since the last core reset
  function automatic int completed_since_reset(int bar);
    int total;
    total = 0;
    foreach (board.tracker.lines[i]) if (board.tracker.lines[i].complete && board.tracker.lines[i].bar == bar) total++;
    return total;
  endfunction

  // Give every head of a bar a random offset
  task automatic randomize_heads(int bar);
    for (int h = 0; h < HEADS; h++) write_head(bar, h, int'($urandom_range(31)) - 16);
  endtask

  // Forget what a core reset cleared
  task automatic note_core_reset();
    expected_count = '{0, 0};
  endtask

  task automatic load_rows(int tiles[$], int first, int count);
    int rows[$];
    for (int r = 0; r < count; r++) rows.push_back((first + r) % 256);
    write_pool(tiles, rows);
  endtask

  // Run workload: both bars alternating at the fastest legal line rate
  task automatic run_workload();
    int lines;
    line_record first;
    line_record last;
    longint span;
    lines = 12;
    phase("load the mask tiles");
    load_rows('{0, 1, 2, 3}, 0, 10);
    phase("configure both bars with fixed offsets");
    write_web(0, 37);
    write_web(1, -23);
    for (int b = 0; b < 2; b++) begin
      randomize_heads(b);
      for (int k = 0; k < SEAMS; k++) write_seam(b, k, $urandom_range(3), $urandom_range(3));
    end
    wait_port_idle();
    phase($sformatf("print %0d lines back to back, fired as soon as allowed", lines));
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    polling = 1;
    for (int i = 0; i < lines; i++) queue_line(i % 2);
    drain();
    polling = 0;
    wait_port_idle();
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    first = board.tracker.lines[0];
    last = board.tracker.lines[board.tracker.lines.size() - 1];
    if (board.lines_checked != lines)
      board.fail($sformatf("%0d of %0d lines were printed", board.lines_checked, lines));
    span = last.done_cycle - first.first_cycle;
    phase($sformatf("%0d cycles from the first raster beat to the last head beat, %0d status reads", span, polls));
    $display("FIGURE line_cycles %0d", (span + lines - 1) / lines);
  endtask

  // Run idle: quiet data ports, register port polling
  task automatic run_idle();
    phase("poll STATUS with the raster and head ports quiet");
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    polling = 1;
    wait_cycles(4000);
    polling = 0;
    wait_port_idle();
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    phase($sformatf("%0d status reads", polls));
    if (polls < 20) board.fail($sformatf("only %0d status reads in the idle run", polls));
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "idle");
  endtask

  // Set every head offset of a bar, writing only those that change
  task automatic write_heads(int bar, int offsets[HEADS]);
    for (int h = 0; h < HEADS; h++) begin
      word_t now;
      now = board.registers.config_field[head_address(bar, h)].current_max();
      if (now != (word_t'(offsets[h]) & HEAD_MASK)) write_head(bar, h, offsets[h]);
    end
  endtask

  task automatic offsets_line(int bar, int web, int offsets[HEADS], bit nonzero, string label);
    wait_sampled(bar);
    phase($sformatf("bar %0d: %s", bar, label));
    write_web(bar, web);
    write_heads(bar, offsets);
    repeat (5) write_seam(bar, $urandom_range(30), random_pool_tile(), phase_for_row(bar, random_pool_row(10)));
    queue_line(bar, nonzero);
  endtask

  // Run offsets: random and extreme web and head offsets
  task automatic run_offsets();
    int offsets[HEADS];
    int value;
    phase("load the mask tiles");
    load_rows('{0, 1, 2, 3}, 0, 16);
    foreach (offsets[h]) offsets[h] = int'($urandom_range(31)) - 16;
    offsets_line(0, -2048, offsets, 1, "web -2048");
    foreach (offsets[h]) offsets[h] = int'($urandom_range(31)) - 16;
    offsets_line(1, 2047, offsets, 1, "web +2047");
    foreach (offsets[h]) offsets[h] = -16;
    offsets_line(0, int'($urandom_range(4095)) - 2048, offsets, 1, "every head at -16");
    foreach (offsets[h]) offsets[h] = 15;
    offsets_line(1, int'($urandom_range(4095)) - 2048, offsets, 1, "every head at +15");
    foreach (offsets[h]) offsets[h] = (h % 4 < 3) ? 15 : -16;
    offsets_line(0, 16, offsets, 1, "web +16, heads h mod 4 below 3 at +15 and the rest at -16");
    value = 0;
    foreach (offsets[h]) begin
      offsets[h] = value;
      case (h % 3)
        0: value = value + 15;
        1: value = value;
        default: value = value - 16;
      endcase
      if (value > 15) value = 15;
      if (value < -16) value = -16;
    end
    offsets_line(1, int'($urandom_range(200)) - 100, offsets, 1, "neighbours differing by +15, 0 and -16");
    foreach (offsets[h]) offsets[h] = 0;
    offsets[1] = 8;
    offsets_line(0, 0, offsets, 1, "web 0, head 1 at +8 and the rest at 0");
    foreach (offsets[h]) offsets[h] = -16;
    offsets_line(1, int'($urandom_range(4095)) - 2048, offsets, 1, "every head at -16");
    foreach (offsets[h]) offsets[h] = 15;
    offsets_line(0, int'($urandom_range(4095)) - 2048, offsets, 1, "every head at +15");
    for (int i = 0; i < 8; i++) begin
      foreach (offsets[h]) offsets[h] = int'($urandom_range(31)) - 16;
      offsets_line(i % 2 == 0 ? 1 : 0, int'($urandom_range(4095)) - 2048, offsets, 1,
                   "random web and head offsets");
    end
    drain();

    phase("restart the line counts and choose new tiles and phases for every seam");
    write_line_count(0, 0);
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < SEAMS; k++) write_seam(b, k, random_pool_tile(), phase_for_row(b, random_pool_row(10)));
    for (int i = 0; i < 4; i++) begin
      string label;
      label = "every head at +15, another web";
      if (i % 2 == 0) label = "every head at -16, another web";
      foreach (offsets[h]) offsets[h] = (i % 2 == 0) ? -16 : 15;
      offsets_line(i % 2, int'($urandom_range(4095)) - 2048, offsets, 1, label);
      foreach (offsets[h]) offsets[h] = (h % 4 < 3) ? 15 : -16;
      offsets_line(1 - i % 2, 16 + 32 * (int'($urandom_range(127)) - 64), offsets, 1,
                   "heads h mod 4 below 3 at +15 and the rest at -16, web 16 modulo 32");
    end
    for (int i = 0; i < 6; i++) begin
      foreach (offsets[h]) offsets[h] = int'($urandom_range(31)) - 16;
      offsets_line(i % 2, int'($urandom_range(4095)) - 2048, offsets, i % 3 != 0, "random web and head offsets");
    end
    drain();

    phase("restart the line counts for head starts at and beside multiples of 32 nozzles");
    write_line_count(0, 0);
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < SEAMS; k++) write_seam(b, k, random_pool_tile(), phase_for_row(b, random_pool_row(10)));
    foreach (offsets[h]) offsets[h] = (h % 8 < 4) ? 2 : 0;
    offsets_line(0, 30 + 32 * (int'($urandom_range(127)) - 64), offsets, 1,
                 "web 30 modulo 32, heads h mod 8 below 4 at +2 and the rest at 0");
    foreach (offsets[h]) offsets[h] = (h % 8 < 4) ? -2 : 0;
    offsets_line(1, 2 + 32 * (int'($urandom_range(127)) - 64), offsets, 1,
                 "web 2 modulo 32, heads h mod 8 below 4 at -2 and the rest at 0");
    for (int i = 0; i < 4; i++) begin
      int fraction;
      fraction = $urandom_range(31);
      foreach (offsets[h]) offsets[h] = offset_near_multiple(fraction);
      offsets_line(i % 2, fraction + 32 * (int'($urandom_range(127)) - 64), offsets, 1,
                   $sformatf("web %0d modulo 32, every head start within one nozzle of a multiple of 32", fraction));
    end
    foreach (offsets[h]) offsets[h] = $urandom_range(3);
    for (int k = 0; k < SEAMS; k++) write_seam(0, k, random_pool_tile(), phase_for_row(0, random_pool_row(4)));
    offsets_line(0, int'($urandom_range(4095)) - 2048, offsets, 1,
                 "every head between 0 and +3, new rows on every seam");
    drain();
  endtask

  // Head offset that puts a head start within one nozzle of a multiple of 32, for a web of that fraction
  function automatic int offset_near_multiple(int fraction);
    int choices[$];
    for (int offset = -16; offset <= 15; offset++) begin
      int sum;
      sum = fraction + offset;
      if ((sum >= -1 && sum <= 1) || (sum >= 31 && sum <= 33)) choices.push_back(offset);
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // Head offset that puts a head start on a multiple of 32 nozzles, for a web of that fraction
  function automatic int offset_on_grid(int fraction);
    return fraction <= 16 ? -fraction : 32 - fraction;
  endfunction

  // Head offset that keeps a head start off the multiples of 32 nozzles
  function automatic int offset_off_grid(int fraction);
    int offset;
    do offset = int'($urandom_range(31)) - 16; while ((fraction + offset) % 32 == 0);
    return offset;
  endfunction

  // Beats a head must send before the rest of its line lies within four words of 32 nozzles
  function automatic int buffered_rest_beat(bar_config setup, int lane);
    int first;
    int last_word;
    first = setup.start(lane);
    last_word = (first + HEAD_NOZZLES - 1 + 32 * 4096) / 32 - 4096;
    return (32 * (last_word - 3) - first + 7) / 8;
  endfunction

  function automatic int first_short_lane(line_record line, int held_lane);
    for (int lane = 0; lane < HEADS; lane++)
      if (lane != held_lane && line.lane_beats[lane] < HEAD_BEATS) return lane;
    return -1;
  endfunction

  // Hold a lane once the rest of its line fits in its buffer, and expect every other lane to finish the line
  task automatic hold_buffered_rest(line_record line, int lane);
    int beat;
    int short_lane;
    longint start;
    wait_complete(line);
    if (line.configs.size() != 1) begin
      board.fail($sformatf("bench: line %0d has %0d possible configurations", line.id, line.configs.size()));
      return;
    end
    beat = buffered_rest_beat(line.configs[0], lane);
    if (line.lane_beats[lane] > beat)
      board.fail($sformatf("bench: lane %0d of line %0d passed beat %0d before it could be held", lane, line.id, beat));
    while (line.lane_beats[lane] < beat && !line.flushed) begin
      @(posedge core_clk);
      #(0.1);
    end
    heads.hold[lane] = 1'b1;
    start = cycle;
    short_lane = first_short_lane(line, lane);
    while (short_lane >= 0 && cycle - start < BUFFERED_REST_CYCLES) begin
      @(posedge core_clk);
      #(0.1);
      short_lane = first_short_lane(line, lane);
    end
    if (short_lane >= 0)
      board.fail($sformatf("line %0d: lane %0d is held after beat %0d with the rest of its line in its buffer, and lane %0d stops at beat %0d",
                           line.id, lane, beat, short_lane, line.lane_beats[short_lane]));
    heads.hold[lane] = 1'b0;
    wait_done(line);
  endtask

  // Time ras_tready against the last head beat of the older of two buffered lines
  task automatic time_freed_half(int round);
    line_record older;
    line_record newer;
    line_record waiting;
    longint last_beat;
    int lag;
    fire_gate = 0;
    send_line(round % 2, older, 1);
    send_line(1 - round % 2, newer);
    queue_line(round % 2);
    wait_complete(newer);
    wait_cycles(20 + round);
    if (ras_tready) board.fail("ras_tready is high with both halves holding lines");
    fire_gate = 1;
    wait_done(older);
    last_beat = older.done_cycle;
    while (board.tracker.next_id == newer.id + 1) @(posedge core_clk);
    waiting = newest_line();
    lag = int'(waiting.first_cycle - last_beat) - 1;
    phase($sformatf("last head beat of line %0d at cycle %0d, first beat of line %0d taken at cycle %0d, lag %0d cycles",
                    older.id, last_beat, waiting.id, waiting.first_cycle, lag));
    if (lag != FREE_TOLERANCE)
      board.fail($sformatf("ras_tready lags the freed half by %0d cycles, expected %0d", lag, FREE_TOLERANCE));
    drain();
  endtask

  // Run backpressure: random hd_ready and long stalls on one lane
  task automatic run_backpressure();
    int percent[3];
    int fractions[2];
    int counts[2];
    line_record previous;
    percent = '{90, 55, 25};
    phase("load the mask tiles and configure both bars");
    load_rows('{0, 1}, 0, 16);
    for (int b = 0; b < 2; b++) begin
      write_web(b, int'($urandom_range(4095)) - 2048);
      randomize_heads(b);
    end

    // Seams stay at tile 0 and phase 0 here, and take their rows once the counts restart
    phase("ras_tready after the older of two buffered lines is read out, hd_ready high");
    for (int round = 0; round < 2; round++) time_freed_half(round);
    write_line_count(0, 0);
    for (int b = 0; b < 2; b++)
      repeat (10) write_seam(b, $urandom_range(30), random_pool_tile(), phase_for_row(b, random_pool_row(10)));
    wait_port_idle();
    phase("print 8 lines with hd_ready random on every lane and gaps in the raster stream");
    heads.ready_percent = 70;
    raster.gap_percent = 10;
    for (int i = 0; i < 8; i++) queue_line(i % 2, i % 3 == 0);
    wait_cycles(1500);
    phase("hold lane 13 stalled for 2500 cycles");
    heads.stall_lane = 13;
    heads.stall_cycles = 2500;
    wait_cycles(4000);
    phase("hold lane 0 stalled for 1200 cycles with every other lane ready");
    heads.ready_percent = 100;
    heads.stall_lane = 0;
    heads.stall_cycles = 1200;
    wait_cycles(600);
    heads.ready_percent = 40;
    drain(60000);
    foreach (percent[i]) begin
      phase($sformatf("print 2 lines with hd_ready high %0d%% of the time on every lane", percent[i]));
      heads.ready_percent = percent[i];
      queue_line(0, 1);
      queue_line(1, 1);
      drain(30000);
    end

    phase("stall each lane in turn for 120 cycles");
    heads.ready_percent = 100;
    for (int i = 0; i < 4; i++) queue_line(i % 2, 1);
    for (int lane = 0; lane < HEADS; lane++) begin
      heads.stall_lane = lane;
      heads.stall_cycles = 120;
      wait_cycles(130);
    end
    drain(20000);
    raster.gap_percent = 0;

    // Put one head on the word grid at a time, so that its lane reads one word less than the others.
    // Each lane is held once on each bar, whose webs differ, and the next line arrives during the hold.
    phase("hold each lane once the rest of its line fits in its buffer, with that head alone on the word grid");
    heads.ready_percent = 100;
    heads.stall_lane = -1;
    counts = expected_count;
    for (int b = 0; b < 2; b++) begin
      fractions[b] = $urandom_range(31);
      write_web(b, fractions[b] + 32 * (int'($urandom_range(127)) - 64));
      for (int h = 0; h < HEADS; h++) write_head(b, h, offset_off_grid(fractions[b]));
    end
    previous = null;
    for (int n = 0; n <= 2 * HEADS; n++) begin
      line_record line;
      line = null;
      if (n < 2 * HEADS) begin
        int bar;
        int lane;
        bar = n % 2;
        lane = n / 2;
        if (previous != null) wait_complete(previous);
        write_line_count(counts[0], counts[1]);
        if (lane > 0) write_head(bar, lane - 1, offset_off_grid(fractions[bar]));
        write_head(bar, lane, offset_on_grid(fractions[bar]));
        send_line(bar, line, lane % 2);
      end
      if (previous != null) hold_buffered_rest(previous, (n - 1) / 2);
      previous = line;
    end
    drain();
  endtask

  // Run raster_errors: short, long and bar-changing lines and a core reset mid-line
  task automatic run_raster_errors();
    line_record line;
    phase("load the mask tiles and configure both bars");
    load_rows('{0, 1}, 0, 12);
    for (int b = 0; b < 2; b++) begin
      write_web(b, int'($urandom_range(4095)) - 2048);
      randomize_heads(b);
      repeat (6) write_seam(b, $urandom_range(30), random_pool_tile(), phase_for_row(b, random_pool_row(6)));
    end
    wait_port_idle();

    phase("a good line, a short line of 300 beats and a good line, fires held back");
    fire_gate = 0;
    queue_line(0, 1);
    queue_bad(1, 300, 299);
    queue_line(1);
    wait_raster_idle();
    wait_cycles(200);
    fire_gate = 1;
    drain();
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 1, "short line");
    expect_register(ADDR_STATUS, 32'h1, 1, "short line");

    phase("a good line, then a long line of 600 beats into the other half");
    fire_gate = 0;
    queue_line(0, 1);
    queue_bad(0, 600, 599);
    queue_line(1);
    wait_raster_idle();
    wait_cycles(100);
    fire_gate = 1;
    drain();
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 2, "long line");

    phase("a line whose bar changes at beat 250, and one whose last beat changes bar");
    fire_gate = 0;
    queue_line(1);
    queue_bad(1, LINE_BEATS, LINE_BEATS - 1, 250);
    queue_bad(0, LINE_BEATS, LINE_BEATS - 1, LINE_BEATS - 1);
    queue_line(0, 1);
    wait_raster_idle();
    fire_gate = 1;
    drain();
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 4, "bar change");

    phase("clear the error status");
    clear_status();
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 0, "cleared count");
    expect_register(ADDR_STATUS, 32'h1F, 0, "cleared status");

    phase("core reset at beat 200 of a line, the DMA resumes with the rest");
    queue_line(0);
    wait_beats(200);
    #(0.3 * core_period_ns);
    pulse_reset(1, 0, 100.0);
    note_core_reset();
    wait_raster_idle();
    phase("a good line after the reset");
    queue_line(0, 1);
    queue_line(1);
    drain();
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 1, "line cut by the reset");
    expect_register(ADDR_LINE_COUNT, 32'hFFFF, 32'h0101, "lines after the reset");
  endtask

  // Run fires: fire order, spacing, early, wrong-bar, double and cancelled fires
  task automatic run_fires();
    word_t value;
    line_record first;
    line_record second;
    longint at_cycle;
    phase("load the mask tiles and configure both bars");
    load_rows('{0, 2}, 0, 16);
    for (int b = 0; b < 2; b++) begin
      write_web(b, int'($urandom_range(4095)) - 2048);
      randomize_heads(b);
      repeat (6) write_seam(b, $urandom_range(30), random_pool_tile(), phase_for_row(b, random_pool_row(10)));
    end
    wait_port_idle();
    auto_fire = 0;

    phase("a fire for each bar with no line");
    pulse_fire(2'b01);
    wait_cycles(10);
    pulse_fire(2'b10);
    wait_cycles(10);
    expect_drops(1, 1, "fires with no line");
    expect_register(ADDR_STATUS, 32'h0000_0E06, 32'h6, "fires with no line");
    clear_status();

    phase("a job whose first line is for bar 1 while bar 0 fires first");
    send_line(1, first);
    send_line(0, second);
    wait_complete(second);
    fire_at(2'b01, second.last_cycle + LINE_GAP);
    wait_cycles(100);
    pulse_fire(2'b10);
    wait_done(first);
    fire_timely(2'b01, second);
    wait_done(second);
    expect_drops(1, 0, "job starting with bar 1");
    clear_status();

    phase("fires for bar 0 then bar 1, exactly T(fire) apart");
    send_line(0, first);
    send_line(1, second);
    wait_complete(second);
    at_cycle = second.last_cycle + LINE_GAP;
    fire_at(2'b01, at_cycle);
    fire_at(2'b10, at_cycle + FIRE_SPACING);
    wait_done(second);

    phase("fires for bar 1 then bar 0, exactly T(fire) apart");
    send_line(1, first);
    send_line(0, second);
    wait_complete(second);
    at_cycle = second.last_cycle + LINE_GAP;
    if (first.previous != null && first.previous.done_cycle + READOUT_GAP > at_cycle)
      at_cycle = first.previous.done_cycle + READOUT_GAP;
    fire_at(2'b10, at_cycle);
    fire_at(2'b01, at_cycle + FIRE_SPACING);
    wait_done(second);
    expect_drops(0, 0, "fires T(fire) apart");

    phase("an early fire, a second fire while it is held and one after its line");
    send_line(0, first);
    wait_beats(100);
    pulse_fire(2'b01);
    expect_register(ADDR_STATUS, 32'h0000_0818, 32'h0000_0808, "early fire");
    pulse_fire(2'b01);
    wait_done(first);
    wait_cycles(50);
    pulse_fire(2'b01);
    wait_cycles(10);
    expect_drops(2, 0, "second fires");
    expect_register(ADDR_STATUS, 32'h0000_0C1F, 32'h0000_000A, "second fires");
    clear_status();

    phase("a fire held high for three cycles");
    send_line(1, first);
    wait_complete(first);
    fire_at(2'b10, first.last_cycle + LINE_GAP);
    #(0.1);
    hd_fire = 2'b10;
    repeat (2) @(posedge core_clk);
    #(0.1);
    hd_fire = 2'b00;
    wait_done(first);
    expect_drops(0, 2, "fire held high");
    clear_status();

    phase("counters and status cleared while fires are dropped every cycle");
    #(0.1);
    hd_fire = 2'b11;
    fork
      begin
        write_register(ADDR_FIRE_DROP_COUNT, $urandom);
        write_register(ADDR_STATUS, 32'h0000_0006);
        read_register(ADDR_FIRE_DROP_COUNT, value);
        read_register(ADDR_STATUS, value);
      end
      wait_cycles(40);
    join
    @(negedge core_clk);
    hd_fire = 2'b00;
    wait_cycles(10);
    read_register(ADDR_FIRE_DROP_COUNT, value);
    phase($sformatf("FIRE_DROP_COUNT reads %0d and %0d", value[15:0], value[31:16]));
    clear_status();

    phase("a fire for the wrong bar");
    send_line(1, first);
    wait_complete(first);
    fire_at(2'b01, first.last_cycle + LINE_GAP);
    wait_cycles(20);
    fire_timely(2'b10, first);
    wait_done(first);
    expect_drops(1, 0, "wrong bar");
    clear_status();

    phase("both fire bits in one cycle, next line for bar 0 then for bar 1");
    send_line(0, first);
    send_line(1, second);
    wait_complete(second);
    fire_timely(2'b11, first);
    wait_done(first);
    fire_timely(2'b11, second);
    wait_done(second);
    expect_drops(1, 1, "both bits");
    clear_status();

    phase("a fire held for a line that turns out short");
    queue_bad(0, 300, 299);
    wait_beats(100);
    pulse_fire(2'b01);
    wait_raster_idle();
    wait_cycles(20);
    expect_drops(1, 0, "cancelled fire");
    send_line(0, first);
    wait_complete(first);
    wait_cycles(400);
    if (first.released) board.fail("the line after a cancelled fire was released without its own fire");
    expect_register(ADDR_STATUS, 32'h0000_0800, 32'h0, "after the cancelled fire");
    fire_timely(2'b01, first);
    wait_done(first);
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 1, "cancelled fire");

    drops_across_cancels(6);
    clear_with_waiting_drop();

    phase("both fire bits high for 65,540 cycles with no line, so that both counts saturate");
    @(negedge core_clk);
    hd_fire = 2'b11;
    wait_cycles(65540);
    @(negedge core_clk);
    hd_fire = 2'b00;
    wait_cycles(20);
    expect_drops(16'hFFFF, 16'hFFFF, "saturated counts");
    clear_status();
    expect_drops(0, 0, "cleared counts");
    auto_fire = 1;
  endtask

  // Hold hd_fire[0] high across short lines of bar 0, each of which cancels the fire that holds it
  task automatic drops_across_cancels(int lines);
    int holds_before;
    int drops_before;
    int lost_before;
    int dropped;
    int lost;
    int expected;
    word_t value;
    phase($sformatf("hd_fire[0] held high across %0d short lines of bar 0", lines));
    wait_cycles(20);
    write_register(ADDR_FIRE_DROP_COUNT, 32'h0);
    expect_drops(0, 0, "quiet clear");
    holds_before = board.tracker.holds[0];
    drops_before = board.tracker.drops[0];
    lost_before = board.registers.drops_lost[0];
    board.tracker.exact_fires = 1;
    @(negedge core_clk);
    hd_fire = 2'b01;
    for (int i = 0; i < lines; i++) queue_bad(0, 3 + 2 * i, 2 + 2 * i);
    wait_raster_idle();
    wait_cycles(4);
    @(negedge core_clk);
    hd_fire = 2'b00;
    wait_cycles(10);
    board.tracker.exact_fires = 0;

    // Expect the model's count, which takes one drop a cycle and loses any beyond three waiting
    dropped = board.tracker.drops[0] - drops_before;
    lost = board.registers.drops_lost[0] - lost_before;
    expected = dropped - lost;
    phase($sformatf("%0d fires held and %0d dropped, at most %0d drops waiting so far, %0d lost, FIRE_DROP_COUNT bar 0 expected %0d",
                    board.tracker.holds[0] - holds_before, dropped, board.registers.drops_most_waiting[0], lost,
                    expected));
    if (board.tracker.holds[0] - holds_before != lines)
      board.fail($sformatf("bench: %0d of %0d short lines held the fire", board.tracker.holds[0] - holds_before, lines));
    if (!board.registers.counter[COUNT_FIRE_DROP0].certain()
        || board.registers.counter[COUNT_FIRE_DROP0].current_max() != word_t'(expected))
      board.fail($sformatf("bench: the model's FIRE_DROP_COUNT bar 0 is not exactly %0d", expected));
    read_register(ADDR_FIRE_DROP_COUNT, value);
    phase($sformatf("FIRE_DROP_COUNT reads %0d and %0d", value[15:0], value[31:16]));
    if (value != word_t'(expected))
      board.fail($sformatf("FIRE_DROP_COUNT reads 0x%08h after fires held high across %0d cancels, expected %0d for bar 0 and 0 for bar 1",
                           value, lines, expected));
    clear_status();
  endtask

  // Clear FIRE_DROP_COUNT while bar 0 has a drop waiting
  // Both bits of hd_fire stay high, so both bars drop a fire in every cycle around the write, and bar 0
  // also holds the drop left by a cancelled fire. Whatever the cycle of the write, bar 0 then reads one
  // more than bar 1.
  task automatic clear_with_waiting_drop();
    longint first_cycle;
    longint last_cycle;
    word_t value;
    bit matched;
    phase("FIRE_DROP_COUNT cleared while a drop of bar 0 waits");
    wait_cycles(20);
    board.tracker.exact_fires = 1;
    @(negedge core_clk);
    hd_fire = 2'b11;
    queue_bad(0, 40, 39);
    wait_raster_idle();
    wait_cycles(4);
    first_cycle = cycle;
    write_register(ADDR_FIRE_DROP_COUNT, $urandom);
    last_cycle = cycle;
    wait_cycles(4);
    @(negedge core_clk);
    hd_fire = 2'b00;
    wait_cycles(10);
    board.tracker.exact_fires = 0;
    read_register(ADDR_FIRE_DROP_COUNT, value);
    phase($sformatf("FIRE_DROP_COUNT reads %0d and %0d after a clear between cycles %0d and %0d",
                    value[15:0], value[31:16], first_cycle, last_cycle));

    // Find a cycle of the write that explains both counts
    matched = 0;
    for (longint c = first_cycle; c <= last_cycle && !matched; c++)
      if (value[15:0] == board.registers.drops_after_clear(0, c) && value[31:16] == board.registers.drops_after_clear(1, c))
        matched = 1;
    if (!matched || value[15:0] != value[31:16] + 1)
      board.fail($sformatf("FIRE_DROP_COUNT reads %0d and %0d, which no cycle of the clear explains with the waiting drop counted after it",
                           value[15:0], value[31:16]));
    clear_status();
  endtask

  // Read back every listed register
  task automatic read_all_registers();
    word_t value;
    for (int a = 0; a < 5; a++) read_register(10'(a), value);
    for (int a = 8; a < 11; a++) read_register(10'(a), value);
    read_register(ADDR_WEB, value);
    read_register(ADDR_WEB + 10'd1, value);
    for (int b = 0; b < 2; b++) for (int h = 0; h < HEADS; h++) read_register(head_address(b, h), value);
    for (int b = 0; b < 2; b++) for (int k = 0; k < SEAMS; k++) read_register(seam_address(b, k), value);
  endtask

  // Keep lines coming while the run works on registers
  task automatic keep_lines(int count);
    for (int i = 0; i < count; i++) begin
      while (packets.size() > 1) @(posedge core_clk);
      queue_line(i % 2, i % 4 == 1);
    end
  endtask

  // Write tile rows until told to stop
  bit tile_writes_on = 0;
  task automatic tile_writes(int tile, int first_row, int rows);
    int n;
    n = 0;
    while (tile_writes_on) begin
      write_register(n % 2 == 0 ? ADDR_TILE_DATA_LO : ADDR_TILE_DATA_HI, $urandom);
      write_register(ADDR_TILE_WRITE, word_t'((first_row + n % rows) % 256) | (word_t'(tile) << 8));
      n++;
    end
  endtask

  // Run registers: register and tile traffic during printing
  task automatic run_registers();
    bit [9:0] unmapped[$];
    word_t value;
    line_record line;
    phase("load the mask tiles");
    load_rows('{0, 1, 2, 3}, 0, 16);

    phase("read every register after reset while lines print");
    fork
      keep_lines(3);
    join_none
    read_all_registers();
    drain();

    phase("write every register with random data and read it back during printing");
    fork
      keep_lines(4);
    join_none
    write_register(ADDR_TILE_DATA_LO, $urandom);
    write_register(ADDR_TILE_DATA_HI, $urandom);
    for (int b = 0; b < 2; b++) begin
      write_register(ADDR_WEB + 10'(b), $urandom);
      for (int h = 0; h < HEADS; h++) write_register(head_address(b, h), $urandom);
      for (int k = 0; k < SEAMS; k++)
        write_register(seam_address(b, k), ($urandom & ~32'hFF00)
                       | (word_t'(phase_for_row(b, random_pool_row(6))) << 8));
    end
    read_all_registers();
    drain();

    phase("unmapped addresses and read-only fields");
    unmapped = '{10'h005, 10'h006, 10'h007, 10'h00B, 10'h00C, 10'h00F, 10'h012, 10'h020, 10'h03F, 10'h09F,
                 10'h0BF, 10'h0C0, 10'h0FF, 10'h100, 10'h2A5, 10'h3FF};
    foreach (unmapped[i]) write_register(unmapped[i], $urandom);
    foreach (unmapped[i]) read_register(unmapped[i], value);
    write_register(ADDR_ID, $urandom);
    write_register(ADDR_TILE_WRITE, 32'h0000_0000);
    write_register(ADDR_STATUS, 32'hFFFF_FFE0);
    read_all_registers();

    phase("configuration changed for every line");
    for (int i = 0; i < 6; i++) begin
      int bar;
      bar = i % 2;
      if (i >= 2) wait_sampled(bar);
      configure_random(bar, 4, 4, 8);
      queue_line(bar, i % 2);
    end
    drain();

    phase("configuration writes racing the last beat of a line");
    for (int i = 0; i < 6; i++) begin
      int bar;
      bar = i % 2;
      wait_sampled(bar);
      send_line(bar, line, 1);
      wait_beats(LINE_BEATS - 24 + 4 * i);
      case (i % 3)
        0: write_web(bar, int'($urandom_range(4095)) - 2048);
        1: write_head(bar, $urandom_range(31), int'($urandom_range(31)) - 16);
        default: write_seam(bar, $urandom_range(30), random_pool_tile(), phase_for_row(bar, random_pool_row(4)) + 1);
      endcase
    end
    drain();

    phase("every seam on one tile");
    wait_sampled(0);
    value = phase_for_row(0, random_pool_row(4));
    for (int k = 0; k < SEAMS; k++) write_seam(0, k, 2, value);
    queue_line(0, 1);
    wait_sampled(1);
    for (int k = 0; k < SEAMS; k++) write_seam(1, k, 1, phase_for_row(1, random_pool_row(4)));
    queue_line(1, 1);
    drain();

    for (int round = 0; round < 3; round++) begin
      int first_row;
      phase($sformatf("tile writes while the rows of a line are fetched, round %0d", round));
      first_row = random_pool_row(6);
      value = phase_for_row(0, first_row);
      for (int k = 0; k < SEAMS; k++) write_seam(0, k, 3, (value + k % 4) % 256);
      wait_port_idle();
      fire_gate = 0;
      send_line(0, line, 1);
      wait_beats(300 + 60 * round);
      tile_writes_on = 1;
      fork
        tile_writes(3, first_row + 1, 4);
      join_none
      wait_complete(line);
      wait_cycles(150 * round);
      fire_gate = 1;
      wait_done(line);
      wait_cycles(150);
      tile_writes_on = 0;
      wait_port_idle();
      queue_line(0, 1);
      drain();
    end

    phase("LINE_COUNT writes during printing");
    wait_sampled(0);
    wait_sampled(1);
    write_line_count(3, 5);
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < SEAMS; k++) write_seam(b, k, k % 4, phase_for_row(b, 4 + k % 3));
    expect_register(ADDR_LINE_COUNT, 32'hFFFF, 32'h0503, "LINE_COUNT written");
    queue_line(0);
    queue_line(1, 1);
    wait_beats(LINE_BEATS + 485);
    write_register(ADDR_LINE_COUNT, word_t'(expected_count[0] + 1) | (word_t'(expected_count[1] + 1) << 8));
    expected_count[0] = expected_count[0] + 1;
    expected_count[1] = expected_count[1] + 1;
    read_register(ADDR_LINE_COUNT, value);
    drain();
    write_line_count(value[7:0], value[15:8]);
    queue_line(0, 1);
    queue_line(1);
    drain();
    expect_register(ADDR_LINE_COUNT, 32'hFFFF, word_t'(expected_count[0]) | (word_t'(expected_count[1]) << 8),
                    "LINE_COUNT after lines");

    phase("LINE_ERR_COUNT cleared while short lines arrive");
    for (int i = 0; i < 12; i++) queue_bad(i % 2, 3 + i, 2 + i);
    wait_beats(20);
    write_register(ADDR_LINE_ERR_COUNT, $urandom);
    read_register(ADDR_LINE_ERR_COUNT, value);
    wait_raster_idle();
    read_register(ADDR_LINE_ERR_COUNT, value);
    phase($sformatf("LINE_ERR_COUNT reads %0d", value[15:0]));
    write_register(ADDR_LINE_ERR_COUNT, $urandom);

    phase("each counter cleared only by a write to its own address");
    auto_fire = 0;
    queue_bad(1, 100, 99);
    wait_raster_idle();
    pulse_fire(2'b01);
    wait_cycles(4);
    pulse_fire(2'b10);
    wait_cycles(20);
    write_register(ADDR_STATUS, 32'h0000_001F);
    write_register(ADDR_TILE_DATA_LO, $urandom);
    write_register(ADDR_ID, $urandom);
    write_register(10'h005, $urandom);
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 1, "short line");
    expect_drops(1, 1, "fires with no line");
    write_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 0, "LINE_ERR_COUNT written");
    expect_drops(1, 1, "LINE_ERR_COUNT written");
    queue_bad(0, 50, 49);
    wait_raster_idle();
    wait_cycles(20);
    write_register(ADDR_FIRE_DROP_COUNT, 32'h0);
    expect_drops(0, 0, "FIRE_DROP_COUNT written");
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 1, "FIRE_DROP_COUNT written");
    expect_register(ADDR_STATUS, 32'h1F, 32'h1, "status after the counters were written");
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h1, 0, "cleared status");
    auto_fire = 1;
  endtask

  // Start an access in the background and report when it ends
  bit background_done = 0;
  task automatic background_access(bit write, bit [9:0] address, word_t data);
    word_t value;
    background_done = 0;
    fork
      begin
        if (write) write_register(address, data);
        else read_register(address, value);
        background_done = 1;
      end
    join_none
    while (!reg_req) @(negedge reg_clk);
  endtask

  // Run resets: each reset alone and both in the middle of traffic
  task automatic run_resets();
    line_record line;
    word_t value;
    phase("load the mask tiles and configure both bars");
    load_rows('{0}, 0, 16);
    load_rows('{1, 2}, 0, 10);
    for (int b = 0; b < 2; b++) begin
      write_web(b, int'($urandom_range(4095)) - 2048);
      randomize_heads(b);
      repeat (6) write_seam(b, $urandom_range(30), 1 + $urandom_range(1), phase_for_row(b, random_pool_row(6)));
    end
    wait_port_idle();

    phase("core reset in mid traffic, with a write held across it");
    queue_line(0, 1);
    send_line(1, line);
    wait_beats(150);
    background_access(1, ADDR_WEB + 10'd1, 32'h0000_0A5A);
    master.resets_with_port = 0;
    repeat (3) @(posedge reg_clk);
    #(0.37 * reg_period_ns);
    pulse_reset(1, 0, 150.0);
    note_core_reset();
    wait (background_done);
    expect_register(ADDR_WEB + 10'd1, 32'hFFFF_FFFF, 32'h0000_0A5A, "write held across a core reset");
    expect_register(ADDR_HEAD + 10'd3, 32'hFFFF_FFFF, 0, "registers after a core reset");
    wait_raster_idle();
    expect_register(ADDR_LINE_ERR_COUNT, 32'hFFFF_FFFF, 1, "line cut by the core reset");
    queue_line(0, 1);
    queue_line(1, 1);
    drain();

    phase("a read in the first reg_clk cycle after a core reset");
    pulse_reset(1, 0, 90.0);
    note_core_reset();
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read right after a core reset");
    pulse_reset(1, 0, 90.0);
    write_register(ADDR_HEAD + 10'd7, 32'h0000_0015);
    expect_register(ADDR_HEAD + 10'd7, 32'hFFFF_FFFF, 32'h15, "write right after a core reset");

    phase("a read held across a core reset");
    background_access(0, ADDR_HEAD + 10'd7, 0);
    repeat (2) @(posedge reg_clk);
    pulse_reset(1, 0, 120.0);
    wait (background_done);

    phase("a request raised during a core reset");
    fork
      pulse_reset(1, 0, 200.0);
      begin
        #(60.0);
        write_register(ADDR_WEB, 32'h0000_0123);
      end
    join
    expect_register(ADDR_WEB, 32'hFFFF_FFFF, 32'h123, "request raised during a core reset");
    note_core_reset();
    write_register(ADDR_HEAD + 10'd7, 32'h0000_0015);

    phase("port reset in mid traffic, dropping a write");
    master.resets_with_port = 1;
    write_register(ADDR_WEB + 10'd1, 32'h0000_05A5);
    for (int i = 0; i < 5; i++) queue_line(i % 2, i % 2);
    wait_beats(700);
    background_access(1, ADDR_WEB + 10'd1, 32'h0000_0A5A);
    repeat (6) @(posedge reg_clk);
    #(0.61 * reg_period_ns);
    pulse_reset(0, 1, 100.0);
    read_register(ADDR_WEB + 10'd1, value);
    if (value != 32'h5A5 && value != 32'hA5A)
      board.fail($sformatf("a write dropped by the port reset left WEB[1] at 0x%08h", value));
    phase($sformatf("the dropped write left WEB[1] at 0x%03h", value));
    expect_register(ADDR_WEB, 32'hFFFF_FFFF, 32'h123, "registers after a port reset");
    expect_register(ADDR_HEAD + 10'd7, 32'hFFFF_FFFF, 32'h15, "registers after a port reset");

    phase("port reset with the request held across it");
    master.resets_with_port = 0;
    background_access(1, head_address(1, 5), 32'h0000_000B);
    repeat (4) @(posedge reg_clk);
    pulse_reset(0, 1, 100.0);
    wait (background_done);
    master.resets_with_port = 1;
    expect_register(head_address(1, 5), 32'hFFFF_FFFF, 32'h0B, "write held across a port reset");
    drain(20000);

    phase("both resets in mid traffic, dropping a write");
    for (int i = 0; i < 3; i++) queue_line(i % 2, 1);
    wait_beats(800);
    background_access(1, seam_address(0, 4), 32'h0000_0301);
    repeat (5) @(posedge reg_clk);
    pulse_reset(1, 1, 120.0);
    note_core_reset();
    expect_register(seam_address(0, 4), 32'hFFFF_FFFF, 0, "write dropped by both resets");
    wait_raster_idle();
    expected_count[0] = completed_since_reset(0);
    queue_line(0, 1);
    drain();

    phase("core reset while a line waits for its fire, a fire with no line, then an early fire for the next line");
    fire_gate = 0;
    send_line(0, line, 1);
    wait_complete(line);
    wait_cycles(150);
    read_register(ADDR_STATUS, value);
    if (value[11:10] != 2'b00 || $countones(value[9:8]) != 1)
      board.fail($sformatf("STATUS reads 0x%08h with one line waiting for its fire", value));
    pulse_reset(1, 0, 90.0);
    note_core_reset();
    auto_fire = 0;
    fire_gate = 1;

    // The reset emptied both halves, so this fire finds no line and prints nothing
    wait_cycles(8);
    pulse_fire(2'b01);
    wait_cycles(300);
    expect_drops(1, 0, "fire after a core reset dropped the waiting line");
    expect_register(ADDR_STATUS, 32'h0000_0F1F, 32'h0000_0002, "fire after a core reset dropped the waiting line");
    send_line(0, line, 1);
    wait_beats(100);
    pulse_fire(2'b01);
    wait_done(line);
    auto_fire = 1;

    phase("a tile write dropped by a port reset");
    write_register(ADDR_TILE_DATA_LO, $urandom);
    write_register(ADDR_TILE_DATA_HI, $urandom);
    value = phase_for_row(0, 5);
    background_access(1, ADDR_TILE_WRITE, 32'h0000_0005);
    repeat (7) @(posedge reg_clk);
    pulse_reset(0, 1, 90.0);
    for (int k = 0; k < SEAMS; k++) write_seam(0, k, 0, value);
    queue_line(0, 1);
    drain();

    phase("a tile write dropped by both resets");
    write_register(ADDR_TILE_DATA_LO, $urandom);
    write_register(ADDR_TILE_DATA_HI, $urandom);
    background_access(1, ADDR_TILE_WRITE, 32'h0000_0106);
    repeat (8) @(posedge reg_clk);
    pulse_reset(1, 1, 90.0);
    note_core_reset();
    for (int k = 0; k < SEAMS; k++) write_seam(0, k, 1, phase_for_row(0, 6));
    queue_line(0, 1);
    drain();
  endtask

  // Keep the raster busy with lines until told to stop
  bit traffic_on = 0;
  task automatic traffic();
    int n;
    n = 0;
    while (traffic_on) begin
      if (packets.size() == 0 && core_rst_n) begin
        queue_line(n % 2, n % 3 == 0);
        n++;
      end
      @(posedge core_clk);
    end
  endtask

  // Run reset_min: resets of minimum length swept over a register transfer
  task automatic run_reset_min();
    string kinds[3];
    realtime length_ns;
    kinds = '{"core", "both", "port"};
    length_ns = 4.0 * (reg_period_ns > core_period_ns ? reg_period_ns : core_period_ns);
    phase("load the mask tiles");
    load_rows('{0}, 0, 16);
    load_rows('{1, 2}, 0, 8);

    phase("random traffic lines_before the sweep");
    for (int b = 0; b < 2; b++) begin
      write_web(b, int'($urandom_range(4095)) - 2048);
      randomize_heads(b);
      repeat (4) write_seam(b, $urandom_range(30), 1 + $urandom_range(1), phase_for_row(b, random_pool_row(4)));
    end
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_cycles(300 + $urandom_range(900));

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        string access;
        access = "read";
        if (write) access = "write";
        phase($sformatf("%s reset of %0.1f ns started in each reg_clk cycle of a %s", kinds[kind], length_ns,
                        access));
        for (int k = 0; k < 18; k++) begin
          bit [9:0] target;
          word_t value;
          target = head_address(k % 2, k);
          master.resets_with_port = kind != 0;
          background_access(write, target, $urandom);
          repeat (k) @(posedge reg_clk);
          #(0.05 * $urandom_range(19) * reg_period_ns);
          pulse_reset(kind != 2, kind != 0, length_ns);
          if (kind != 2) note_core_reset();
          if (kind == 0) wait (background_done);
          expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "first read after a reset");
          read_register(target, value);
          wait (background_done);
        end
      end
    end
    phase($sformatf("port reset of %0.1f ns started in each reg_clk cycle of a tile write that meets row fetches",
                    length_ns));
    master.resets_with_port = 1;
    for (int k = 0; k < 18; k++) begin
      write_register(ADDR_TILE_DATA_LO, $urandom);
      write_register(ADDR_TILE_DATA_HI, $urandom);
      while (!(raster.busy && raster.beat_index >= LINE_BEATS - 3)) @(negedge reg_clk);
      background_access(1, ADDR_TILE_WRITE, word_t'(k % 8) | (32'd1 << 8));
      repeat (k) @(posedge reg_clk);
      #(0.05 * $urandom_range(19) * reg_period_ns);
      pulse_reset(0, 1, length_ns);
      expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "first read after a reset");
      wait (background_done);
    end
    traffic_on = 0;
    drain(20000);

    phase($sformatf("port reset of %0.1f ns in a tile write started in each reg_clk cycle after a line's last beat",
                    length_ns));
    master.resets_with_port = 1;

    // Put every seam of bar 0 on tile 1, so that the row fetches of each line hold back a tile write to it
    for (int k = 0; k < SEAMS; k++) write_seam(0, k, 1, 0);

    // Start the tile writes over the 64 cycles from a line's last beat to its fire, where its rows are fetched
    for (int j = 0; j < 21; j++) begin
      line_record line;
      bit [9:0] target;
      word_t value;
      write_line_count(0, 0);
      write_register(ADDR_TILE_DATA_LO, $urandom);
      write_register(ADDR_TILE_DATA_HI, $urandom);
      send_line(0, line, 1);
      wait_complete(line);
      repeat (j) @(posedge reg_clk);
      background_access(1, ADDR_TILE_WRITE, word_t'(1 + j % 7) | (32'd1 << 8));

      // Reset the port one to three reg_clk cycles into the tile write
      repeat (1 + j % 3) @(posedge reg_clk);
      #(0.05 * $urandom_range(19) * reg_period_ns);
      pulse_reset(0, 1, length_ns);

      // Write and read back a register in the first reg_clk cycle after the reset
      target = head_address(1, j);
      value = (board.registers.config_field[target].current_max() + 1 + $urandom_range(30)) & HEAD_MASK;
      write_register(target, value);
      expect_register(target, 32'hFFFF_FFFF, value, "write in the first reg_clk cycle after a port reset");
      wait (background_done);
      drain();
    end
  endtask

  // Run mask_rows: per-bar line counts across the wrap
  task automatic run_mask_rows();
    int rows[$];
    for (int r = 248; r < 256; r++) rows.push_back(r);
    for (int r = 0; r < 10; r++) rows.push_back(r);
    phase("load the mask tiles");
    write_pool('{0, 1}, rows);
    raster.gap_percent = 5;
    phase("set the line counts near the wrap");
    write_line_count(254, 251);
    for (int b = 0; b < 2; b++) begin
      write_web(b, int'($urandom_range(4095)) - 2048);
      for (int k = 0; k < SEAMS; k++) write_seam(b, k, k % 2, $urandom_range(3));
    end
    expect_register(ADDR_LINE_COUNT, 32'hFFFF, 32'hFBFE, "line counts near the wrap");
    for (int i = 0; i < 14; i++) begin
      int bar;
      bar = i % 2;
      wait_sampled(bar);
      repeat (6) write_seam(bar, $urandom_range(30), $urandom_range(1), $urandom_range(3));
      if (i == 6) begin
        phase("a short line does not advance the count");
        queue_bad(bar, 200, 199);
      end
      if (i % 4 == 3) begin
        word_t value;
        read_register(ADDR_LINE_COUNT, value);
        phase($sformatf("line counts %0d and %0d", value[7:0], value[15:8]));
      end
      queue_line(bar, i % 3 == 0);
    end
    drain();
    expect_register(ADDR_LINE_COUNT, 32'hFFFF, word_t'((254 + 7) % 256) | (word_t'((251 + 7) % 256) << 8),
                    "line counts after the wrap");
  endtask

  // Edges after a line's last beat over which its row fetches are swept
  // With no line in print, this design issues the 31 fetches from about 17 to 48 cycles after the last
  // beat and takes the last row about 52 cycles after it. The sweep keeps a margin on both sides.
  localparam int FETCH_FIRST_CYCLE = 14;
  localparam int FETCH_LAST_CYCLE = 56;

  // Check the tiles through printed lines
  // Lines 0 to 8 after a count of 0 put seams 0 to 28 on every row of tile 0, and seams 29 and 30 on
  // rows 0 to 8 of tiles 1 and 2. The scoreboard takes each row as the model's stores allow, so a row
  // cut by a reset must hold its old or new value whole.
  task automatic check_tiles(string label);
    phase($sformatf("print 9 lines that fetch every row of tile 0, %s", label));
    fire_gate = 1;
    write_line_count(0, 0);
    for (int k = 0; k < SEAMS - 2; k++) write_seam(0, k, 0, 9 * k);
    write_seam(0, SEAMS - 2, 1, 0);
    write_seam(0, SEAMS - 1, 2, 0);
    repeat (9) queue_line(0, 1);
    drain();
  endtask

  // Assert core_rst_n for the shortest allowed time at a fraction of a core_clk cycle after the edge
  task automatic reset_at(real fraction, realtime length_ns);
    #(fraction * core_period_ns);
    pulse_reset(1, 0, length_ns);
    note_core_reset();
  endtask

  // Run reset_tiles: core resets of minimum length across tile writes and row fetches
  task automatic run_reset_tiles();
    real fractions[3];
    realtime length_ns;
    int write_cycles;
    int row;
    int offsets_seen[int];
    fractions = '{0.05, 0.45, 0.95};
    length_ns = 4.0 * (reg_period_ns > core_period_ns ? reg_period_ns : core_period_ns);
    master.resets_with_port = 0;
    master.drops_on_core_reset = 1;

    phase("load every row of tile 0 and rows 0 to 8 of tiles 1 and 2");
    load_rows('{0}, 0, 256);
    load_rows('{1, 2}, 0, 9);
    check_tiles("before the resets");

    phase("time a tile write from reg_req to reg_ack");
    write_register(ADDR_TILE_DATA_LO, $urandom);
    write_register(ADDR_TILE_DATA_HI, $urandom);
    write_register(ADDR_TILE_WRITE, 32'h0000_00FF);
    write_cycles = int'((master.ack_rise_ns - master.open_request_ns) / core_period_ns) + 1;
    phase($sformatf("the tile write takes %0d core_clk cycles to reg_ack", write_cycles));

    // Cover the access from reg_req to a few cycles past reg_ack, one row of tile 0 for each reset
    row = 0;
    foreach (fractions[f]) begin
      phase($sformatf("core reset %0.2f of a cycle after each of the %0d edges from reg_req of a tile write",
                      fractions[f], write_cycles + 6));
      for (int k = 0; k <= write_cycles + 5; k++) begin
        write_register(ADDR_TILE_DATA_LO, $urandom);
        write_register(ADDR_TILE_DATA_HI, $urandom);
        background_access(1, ADDR_TILE_WRITE, word_t'(row));
        @(posedge core_clk);
        repeat (k) @(posedge core_clk);
        reset_at(fractions[f], length_ns);
        wait (background_done);
        row++;
      end
    end
    check_tiles("after resets across tile writes");

    // Each line puts all 31 seams on one row of tile 0, a new row for every reset
    foreach (fractions[f]) begin
      phase($sformatf("core reset %0.2f of a cycle after each of the edges %0d to %0d from a line's last beat",
                      fractions[f], FETCH_FIRST_CYCLE, FETCH_LAST_CYCLE));
      fire_gate = 0;
      for (int k = FETCH_FIRST_CYCLE; k <= FETCH_LAST_CYCLE; k++) begin
        line_record line;
        write_line_count(row % 256, 0);
        send_line(0, line);
        wait_complete(line);
        while (cycle < line.last_cycle + k) @(posedge core_clk);
        offsets_seen[int'(cycle - line.last_cycle)] = 1;
        reset_at(fractions[f], length_ns);
        row++;
      end
    end
    phase($sformatf("resets came at %0d distinct cycle offsets from the last beat", offsets_seen.num()));
    check_tiles("after resets across row fetches");
    master.drops_on_core_reset = 0;
  endtask

  // Code that a lane sends for a line nozzle it covers
  function automatic bit [1:0] lane_code(line_record line, bar_config setup, int lane, int x);
    int n;
    n = x - setup.start(lane);
    return line.received[lane][n / HEAD_BEAT_NOZZLES][2 * (n % HEAD_BEAT_NOZZLES) +: 2];
  endfunction

  // Read a seam's row back from a printed line
  // Every nozzle of the line must carry a drop and both heads must cover the whole blend region, so that
  // each mask bit shows as the head that prints its nozzle. A nozzle printed by both heads or by neither
  // leaves the row unread.
  function automatic bit seam_row_shown(line_record line, int seam, output row_t row);
    bar_config setup;
    setup = line.configs[0];
    row = '0;
    for (int i = 0; i < BLEND_NOZZLES; i++) begin
      int x;
      bit left;
      bit right;
      x = setup.blend_start(seam) + i;
      left = lane_code(line, setup, seam, x) != 0;
      right = lane_code(line, setup, seam + 1, x) != 0;
      if (left == right) return 0;
      row[i] = left;
    end
    return 1;
  endfunction

  // Cases of run tile_write_reset, one seam each
  typedef struct {
    string label;
    int tile;
    int row;
    row_t old_row;
    row_t new_row;
  } held_case;

  held_case held_cases[$];
  int retake_shortest;
  int retake_longest;

  // Store a row, then write it again with reg_req held through a reset
  // A reset before reg_ack drops the access and one after reg_ack cuts the handshake. In both cases the
  // block takes the held request again once the reset ends, so the row must hold the new TILE_DATA.
  task automatic held_tile_write(bit after_ack, bit both, int edges, real fraction, realtime length_ns,
                                 int tile, int row, row_t old_row, row_t new_row);
    word_t command;
    realtime request_ns;
    string label;
    command = word_t'(row) | (word_t'(tile) << 8);

    // Store the old row and load the new data
    write_register(ADDR_TILE_DATA_LO, old_row[31:0]);
    write_register(ADDR_TILE_DATA_HI, old_row[63:32]);
    write_register(ADDR_TILE_WRITE, command);
    write_register(ADDR_TILE_DATA_LO, new_row[31:0]);
    write_register(ADDR_TILE_DATA_HI, new_row[63:32]);

    // Raise reg_req and assert the reset at the chosen offset
    master.holds_after_ack = after_ack;
    background_done = 0;
    fork
      begin
        write_register(ADDR_TILE_WRITE, command);
        background_done = 1;
      end
    join_none
    wait (reg_req);
    request_ns = $realtime;
    if (after_ack) wait (reg_ack);
    repeat (edges) @(posedge reg_clk);
    @(posedge core_clk);
    #(fraction * core_period_ns);
    if (!after_ack && (reg_ack || master.ack_rise_ns > request_ns))
      board.fail($sformatf("bench: the reset meant for before reg_ack comes %0.1f ns after it",
                           $realtime - master.ack_rise_ns));
    label = $sformatf("tile %0d row 0x%02h, %s reset %0.1f ns, %0.2f reg_clk cycles after reg_req", tile, row,
                      both ? "both" : "core", length_ns, ($realtime - request_ns) / reg_period_ns);
    if (after_ack)
      label = {label, $sformatf(" and %0.2f after reg_ack", ($realtime - master.ack_rise_ns) / reg_period_ns)};
    else
      label = {label, ", before reg_ack"};
    pulse_reset(1, both, length_ns);
    note_core_reset();
    master.holds_after_ack = 0;
    wait (background_done);
    if (!master.retaken)
      board.fail($sformatf("bench: the held TILE_WRITE to %s was not taken again", label));
    phase($sformatf("seam %0d: %s; reg_ack %0d reg_clk edges after the reset ended", held_cases.size() + 1, label,
                    master.retake_edges));
    if (master.retake_edges < retake_shortest) retake_shortest = master.retake_edges;
    if (master.retake_edges > retake_longest) retake_longest = master.retake_edges;
    held_cases.push_back('{label, tile, row, old_row, new_row});
  endtask

  // Print one line whose seams 1 to N read the rows of the cases, then check each row as printed
  task automatic check_held_rows();
    line_record line;
    int good;
    for (int k = 0; k < SEAMS; k++) begin
      if (k >= 1 && k <= held_cases.size())
        write_seam(0, k, held_cases[k - 1].tile, phase_for_row(0, held_cases[k - 1].row));
      else write_seam(0, k, 0, phase_for_row(0, 0));
    end
    wait_port_idle();
    send_line(0, line, 1);
    wait_done(line);
    if (!line.done) return;
    good = 0;
    foreach (held_cases[i]) begin
      row_t shown;
      string outcome;
      if (!seam_row_shown(line, i + 1, shown)) begin
        board.fail($sformatf("seam %0d (%s): the blend region has nozzles printed twice or never", i + 1,
                             held_cases[i].label));
        continue;
      end
      if (shown == held_cases[i].new_row) begin
        good++;
        continue;
      end
      outcome = $sformatf("0x%016h", shown);
      if (shown == held_cases[i].old_row) outcome = {outcome, ", the row as it was"};
      else if (shown == '0) outcome = {outcome, ", a row of zeros"};
      board.fail($sformatf("seam %0d (%s) prints row %s, expected the written 0x%016h", i + 1, held_cases[i].label,
                           outcome, held_cases[i].new_row));
    end
    phase($sformatf("%0d of %0d rows hold the data written through the reset", good, held_cases.size()));
    held_cases.delete();
  endtask

  // Run tile_write_reset: a TILE_WRITE whose reg_req is held through a core reset, alone or with the port reset
  task automatic run_tile_write_reset();
    real fractions[3];
    int edges[8];
    realtime length_ns;
    int count;
    fractions = '{0.1, 0.45, 0.8};
    edges = '{2, 0, 1, 3, 4, 2, 0, 1};
    length_ns = 4.0 * (reg_period_ns > core_period_ns ? reg_period_ns : core_period_ns);
    retake_shortest = 1000;
    retake_longest = 0;
    master.resets_with_port = 0;
    master.drops_on_core_reset = 0;

    // Seams without a case read tile 0 row 0
    phase("load tile 0 row 0 and time a tile write from reg_req to reg_ack");
    write_register(ADDR_TILE_DATA_LO, $urandom);
    write_register(ADDR_TILE_DATA_HI, $urandom);
    write_register(ADDR_TILE_WRITE, 32'h0000_0000);
    write_register(ADDR_TILE_WRITE, 32'h0000_0000);
    phase($sformatf("the tile write takes %0d reg_clk cycles from reg_req to reg_ack", master.access_edges));

    count = 0;
    for (int after_ack = 0; after_ack < 2; after_ack++) begin
      phase($sformatf("reg_req held through a reset %s reg_ack, each case on a seam of its own",
                      after_ack ? "after" : "before"));
      for (int both = 0; both < 2; both++) begin
        foreach (edges[n]) begin
          row_t old_row;
          row_t new_row;
          int tile;
          int row;

          // Give every case a tile, a row and data of its own
          tile = (3 + count) % 4;
          row = (8'hC9 + 37 * count) % 256;
          do old_row = {$urandom, $urandom}; while (old_row == '0);
          do new_row = {$urandom, $urandom}; while (new_row == '0 || new_row == old_row);
          if (count == 0) new_row = 64'h46C4_1CED_4542_B671;
          held_tile_write(after_ack, both, edges[n], fractions[n % 3], n % 2 == 0 ? length_ns : 2.5 * length_ns,
                          tile, row, old_row, new_row);
          count++;
        end
      end
      phase("print a line that reads every row written through a reset");
      check_held_rows();
    end
    phase($sformatf("%0d held tile writes, each acknowledged %0d to %0d reg_clk edges after its reset ended",
                    count, retake_shortest, retake_longest));
    master.resets_with_port = 1;
  endtask
