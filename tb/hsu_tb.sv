// Top-level testbench of hsu

module hsu_tb;
  import hsu_model::*;
  import hsu_scoreboard::*;

  // Clocks and resets
  realtime core_period_ns;
  realtime reg_period_ns;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  // Ports
  logic [255:0] ras_tdata;
  logic ras_tuser;
  logic ras_tlast;
  logic ras_tvalid;
  logic ras_tready;
  logic [31:0] hd_valid;
  logic [31:0] hd_ready;
  logic [511:0] hd_data;
  logic [31:0] hd_bar;
  logic [1:0] hd_fire;
  logic reg_req;
  logic reg_we;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  bit checks_on = 0;

  hsu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ras_tdata(ras_tdata),
    .ras_tuser(ras_tuser),
    .ras_tlast(ras_tlast),
    .ras_tvalid(ras_tvalid),
    .ras_tready(ras_tready),
    .hd_valid(hd_valid),
    .hd_ready(hd_ready),
    .hd_data(hd_data),
    .hd_bar(hd_bar),
    .hd_fire(hd_fire),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hsu_raster_source raster (
    .core_clk(core_clk),
    .ras_tdata(ras_tdata),
    .ras_tuser(ras_tuser),
    .ras_tlast(ras_tlast),
    .ras_tvalid(ras_tvalid),
    .ras_tready(ras_tready)
  );

  hsu_head_sink heads (
    .core_clk(core_clk),
    .hd_ready(hd_ready)
  );

  hsu_register_master master (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  hsu_port_checks checks (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .ras_tready(ras_tready),
    .hd_valid(hd_valid),
    .hd_ready(hd_ready),
    .hd_data(hd_data),
    .hd_bar(hd_bar),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .checks_on(checks_on)
  );

  // Run state
  string test_name;
  int seed;
  longint cycle = 0;
  realtime watchdog_ns;
  realtime core_reset_ns = -1.0;
  bit port_locked = 0;
  bit auto_fire = 1;
  bit fire_gate = 1;
  bit polling = 0;
  int polls = 0;
  raster_packet packets[$];
  int expected_count[2] = '{0, 0};
  int pool_tiles[$];
  int pool_rows[$];

  // Start the clocks
  // Run reg_clk 0.4% slow of 20 ns so that its phase against core_clk drifts through every value.
  // Each clock toggles in an always block of its own, since a forked clock
  // loop stops the simulator's build when it records activity.
  real core_start_ns;
  real reg_start_ns;
  bit clocks_set = 0;

  initial begin
    core_period_ns = 6.6667;
    reg_period_ns = 20.08;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_start_ns = 1.0 + 0.001 * $urandom_range(999);
    reg_start_ns = core_start_ns + 0.01 * $urandom_range(1999);
    clocks_set = 1;
  end

  always begin
    wait (clocks_set);
    if ($realtime < core_start_ns) begin
      #(core_start_ns - $realtime);
    end
    #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  always begin
    wait (clocks_set);
    if ($realtime < reg_start_ns) begin
      #(reg_start_ns - $realtime);
    end
    #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // Sample the core-domain ports, heads before raster before fires
  // Every driver changes its inputs on the falling edge, so that no gated clock inside the block races them.
  always @(posedge core_clk) begin
    cycle++;
    if (board != null && checks_on && $realtime != core_reset_ns) begin
      board.head_sample(cycle, $realtime, !core_rst_n, hd_valid, hd_ready, hd_data, hd_bar);
      board.raster_sample(cycle, $realtime, !core_rst_n, ras_tvalid, ras_tready, ras_tdata, ras_tuser, ras_tlast);
      board.fire_sample(cycle, $realtime, !core_rst_n, hd_fire);
    end
  end

  // Tell the scoreboard about core resets as they happen; a reset that falls on an edge skips that sample
  always @(negedge core_rst_n) begin
    core_reset_ns = $realtime;
    if (board != null) board.core_reset_assert($realtime);
  end
  always @(posedge core_rst_n) if (board != null) board.core_reset_release($realtime);

  // Feed queued packets back to back
  initial begin
    forever begin
      raster_packet packet;
      wait (packets.size() > 0);
      packet = packets.pop_front();
      raster.send(packet.data, packet.bar, packet.last);
    end
  end

  // Fire each waiting line once the latency conditions allow
  initial begin
    bit driven;
    hd_fire = 2'b00;
    driven = 0;
    forever begin
      @(negedge core_clk);
      if (driven) hd_fire = 2'b00;
      driven = 0;
      if (board != null && auto_fire && fire_gate && core_rst_n) begin
        line_record line;
        line = next_to_fire();
        if (line != null && fire_allowed(line, cycle + 1)) begin
          hd_fire[line.bar] = 1'b1;
          driven = 1;
        end
      end
    end
  end

  function automatic line_record next_to_fire();
    foreach (board.tracker.lines[i]) begin
      line_record line;
      line = board.tracker.lines[i];
      if (line.discarded || line.released) continue;
      if (!line.complete || line.fired || board.tracker.held != null) return null;
      return line;
    end
    return null;
  endfunction

  function automatic bit fire_allowed(line_record line, longint at_cycle);
    if (at_cycle - line.last_cycle < LINE_GAP) return 0;
    if (line.previous != null && (!line.previous.done || at_cycle - line.previous.done_cycle < READOUT_GAP)) return 0;
    return 1;
  endfunction

  // Poll STATUS while asked to
  initial begin
    forever begin
      word_t value;
      wait (polling);
      read_register(ADDR_STATUS, value);
      polls++;
    end
  end

  // End a hung run with the watchdog
  initial begin
    watchdog_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("watchdog: the run did not finish within %0.0f ns", watchdog_ns);
    if (board != null) board.fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Report a phase
  task automatic phase(string text);
    $display("[%0.0f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, text);
  endtask

  // Register port, one access at a time
  task automatic write_register(bit [9:0] address, word_t data);
    while (port_locked) @(negedge reg_clk);
    port_locked = 1;
    master.write(address, data);
    port_locked = 0;
  endtask

  task automatic read_register(bit [9:0] address, output word_t value);
    while (port_locked) @(negedge reg_clk);
    port_locked = 1;
    master.read(address, value);
    port_locked = 0;
  endtask

  task automatic expect_register(bit [9:0] address, word_t mask, word_t expected, string what);
    word_t value;
    read_register(address, value);
    if ((value & mask) != expected)
      board.fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, address, value, expected, mask));
  endtask

  // Configuration writes
  task automatic write_web(int bar, int web);
    write_register(ADDR_WEB + 10'(bar), word_t'(web) & WEB_MASK);
  endtask

  task automatic write_head(int bar, int h, int offset);
    write_register(head_address(bar, h), word_t'(offset) & HEAD_MASK);
  endtask

  task automatic write_seam(int bar, int k, int tile, int phase_value);
    word_t junk;
    junk = $urandom & ~SEAM_MASK;
    write_register(seam_address(bar, k), junk | word_t'(tile) | (word_t'(phase_value & 255) << 8));
  endtask

  task automatic write_line_count(int count0, int count1);
    write_register(ADDR_LINE_COUNT, word_t'(count0 & 255) | (word_t'(count1 & 255) << 8));
    expected_count[0] = count0 & 255;
    expected_count[1] = count1 & 255;
  endtask

  // Load rows of the tiles, changing one data word per row
  task automatic write_pool(int tiles[$], int rows[$]);
    int written;
    pool_tiles = tiles;
    pool_rows = rows;
    written = 0;
    foreach (tiles[t]) begin
      foreach (rows[r]) begin
        if (written == 0 || written % 2 == 0) write_register(ADDR_TILE_DATA_LO, $urandom);
        if (written == 0 || written % 2 == 1) write_register(ADDR_TILE_DATA_HI, $urandom);
        write_register(ADDR_TILE_WRITE, word_t'(rows[r] & 255) | (word_t'(tiles[t]) << 8));
        written++;
      end
    end
  endtask

  // Phase that puts a seam of the next line of a bar on a row
  function automatic int phase_for_row(int bar, int row);
    return (row - expected_count[bar] + 512) % 256;
  endfunction

  function automatic int random_pool_tile();
    return pool_tiles[$urandom_range(pool_tiles.size() - 1)];
  endfunction

  // Row of the pool with room for two earlier and the given number of later lines
  function automatic int random_pool_row(int room);
    return pool_rows[2 + $urandom_range(pool_rows.size() - 3 - room)];
  endfunction

  // Random configuration of a bar within the pool
  task automatic configure_random(int bar, int heads_to_change, int seams_to_change, int room);
    write_web(bar, int'($urandom_range(4095)) - 2048);
    repeat (heads_to_change) write_head(bar, $urandom_range(31), int'($urandom_range(31)) - 16);
    repeat (seams_to_change)
      write_seam(bar, $urandom_range(30), random_pool_tile(), phase_for_row(bar, random_pool_row(room)));
  endtask

  // Raster packets
  function automatic raster_packet make_packet(raster_line line, int bar, int beats = LINE_BEATS,
                                               int last = LINE_BEATS - 1, int bar_change_at = -1);
    raster_packet packet;
    packet = new;
    for (int n = 0; n < beats; n++) begin
      bit [255:0] data;
      if (n < LINE_BEATS) data = line.beat(n);
      else data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      packet.data.push_back(data);
      packet.bar.push_back((bar_change_at >= 0 && n >= bar_change_at) ? !bar[0] : bar[0]);
    end
    packet.last = last;
    return packet;
  endfunction

  function automatic raster_line random_line(bit nonzero);
    raster_line line;
    line = new;
    line.fill_random(nonzero);
    return line;
  endfunction

  task automatic queue_line(int bar, bit nonzero = 0);
    packets.push_back(make_packet(random_line(nonzero), bar));
    expected_count[bar] = (expected_count[bar] + 1) % 256;
  endtask

  task automatic queue_bad(int bar, int beats, int last, int bar_change_at = -1);
    packets.push_back(make_packet(random_line(0), bar, beats, last, bar_change_at));
  endtask

  // Wait until the raster port has sent every queued packet
  task automatic wait_raster_idle();
    while (packets.size() > 0 || raster.busy) @(posedge core_clk);
  endtask

  // Wait until every good line has been printed
  task automatic drain(int limit_cycles = 20000);
    longint start;
    start = cycle;
    wait_raster_idle();
    while (board.lines_pending() > 0 && cycle - start < limit_cycles) @(posedge core_clk);
    if (board.lines_pending() > 0)
      board.fail($sformatf("%0d lines still wait for their readout after %0d cycles", board.lines_pending(),
                           limit_cycles));
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until the raster port has taken a number of beats of the current packet
  task automatic wait_beats(int count);
    int start;
    start = raster.beats_sent;
    while (raster.beats_sent - start < count) @(posedge core_clk);
  endtask

  // Fire by hand at the next rising edge
  task automatic pulse_fire(bit [1:0] bits);
    @(negedge core_clk);
    #(0.1);
    hd_fire = bits;
    @(posedge core_clk);
    #(0.1);
    hd_fire = 2'b00;
  endtask

  // Resets
  task automatic pulse_reset(bit core, bit port, realtime length_ns);
    if (core) core_reset_ns = $realtime;
    master.reset_ns = $realtime;
    if (core) core_rst_n = 1'b0;
    if (port) reg_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (port) reg_rst_n = 1'b1;
  endtask

  // Start with both resets; judge the ports only once they have acted, because from a random start a
  // flop with an asynchronous reset clears only at its first clock edge when its reset net sees no edge.
  task automatic start_run();
    board = new(core_period_ns);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fire_gate = 1;
    auto_fire = 1;
    #(0.5);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    checks_on = 1;
    master.checks_on = 1;
    #(40.0 + 0.01 * $urandom_range(2000));
    reg_rst_n = 1'b1;
    #(0.01 * $urandom_range(2000));
    core_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Summary and verdict
  task automatic finish_run();
    phase($sformatf("%0d lines checked, %0d by direct count, %0d with a choice of rows or values, %0d head beats",
                    board.lines_checked, board.lines_covered, board.ambiguous_lines, board.head_beats));
    phase($sformatf("%0d lines discarded, fires held %0d/%0d, dropped %0d/%0d, late %0d/%0d",
                    board.tracker.discards, board.tracker.holds[0], board.tracker.holds[1],
                    board.tracker.drops[0], board.tracker.drops[1], board.tracker.lates[0], board.tracker.lates[1]));
    phase($sformatf("%0d core reset releases timed against the rise of ras_tready", board.timed_releases));
    if (master.accesses > 0)
      phase($sformatf("%0d timed register accesses, %0d to %0d reg_clk cycles from reg_req to reg_ack, %0.1f on average",
                      master.accesses, master.shortest_access, master.longest_access,
                      real'(master.total_access_cycles) / master.accesses));
    if (board.timely_fires > 0) begin
      phase($sformatf("%0d fires under the latency guarantee, longest readout %0d cycles",
                      board.timely_fires, board.max_readout));
      $display("FIGURE fire_latency_cycles %0d", board.max_latency);
    end
    if (board.max_readout >= 0) $display("FIGURE readout_cycles %0d", board.max_readout);
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  `include "hsu_tb_runs.svh"

  // Choose and start the run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("hsu_tb: run %s, seed %0d", test_name, seed);
    start_run();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "offsets": run_offsets();
      "backpressure": run_backpressure();
      "raster_errors": run_raster_errors();
      "fires": run_fires();
      "registers": run_registers();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "mask_rows": run_mask_rows();
      "reset_tiles": run_reset_tiles();
      "tile_write_reset": run_tile_write_reset();
      default: board.fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
