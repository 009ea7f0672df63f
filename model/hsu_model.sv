// Reference model of hsu

package hsu_model;

  // Line geometry
  localparam int LINE_NOZZLES = 63552;
  localparam int HEADS = 32;
  localparam int SEAMS = 31;
  localparam int HEAD_NOZZLES = 2048;
  localparam int HEAD_PITCH = 1984;
  localparam int BLEND_NOZZLES = 64;
  localparam int LINE_BEATS = 497;
  localparam int BEAT_NOZZLES = 128;
  localparam int HEAD_BEATS = 256;
  localparam int HEAD_BEAT_NOZZLES = 8;
  localparam int TILE_ROWS = 256;

  // Register map
  localparam bit [9:0] ADDR_ID = 10'h000;
  localparam bit [9:0] ADDR_STATUS = 10'h001;
  localparam bit [9:0] ADDR_LINE_ERR_COUNT = 10'h002;
  localparam bit [9:0] ADDR_FIRE_DROP_COUNT = 10'h003;
  localparam bit [9:0] ADDR_LINE_COUNT = 10'h004;
  localparam bit [9:0] ADDR_TILE_DATA_LO = 10'h008;
  localparam bit [9:0] ADDR_TILE_DATA_HI = 10'h009;
  localparam bit [9:0] ADDR_TILE_WRITE = 10'h00A;
  localparam bit [9:0] ADDR_WEB = 10'h010;
  localparam bit [9:0] ADDR_HEAD = 10'h040;
  localparam bit [9:0] ADDR_SEAM = 10'h080;
  localparam bit [31:0] ID_VALUE = 32'h4853_5501;
  localparam bit [31:0] WEB_MASK = 32'h0000_0FFF;
  localparam bit [31:0] HEAD_MASK = 32'h0000_001F;
  localparam bit [31:0] SEAM_MASK = 32'h0000_FF03;

  // Status fields
  localparam int STATUS_HALF_FULL = 8;
  localparam int STATUS_PRINTING = 10;
  localparam int STATUS_FIRE_HELD = 11;

  // Sticky bits and counters by index
  localparam int STICKY_LINE_ERR = 0;
  localparam int STICKY_FIRE_DROP0 = 1;
  localparam int STICKY_LATE_FIRE0 = 3;
  localparam int COUNT_LINE_ERR = 0;
  localparam int COUNT_FIRE_DROP0 = 1;
  localparam int COUNT_FIRE_DROP1 = 2;

  localparam realtime NEVER = 1.0e18;
  localparam int MAX_WAITING_DROPS = 3;

  typedef bit [15:0] head_beat_t;
  typedef bit [31:0] word_t;
  typedef bit [63:0] row_t;

  // Classify register addresses
  function automatic bit is_config_register(bit [9:0] address);
    return address == ADDR_TILE_DATA_LO || address == ADDR_TILE_DATA_HI
        || address == ADDR_WEB || address == ADDR_WEB + 10'd1
        || (address >= ADDR_HEAD && address < ADDR_HEAD + 10'd64)
        || (address >= ADDR_SEAM && address < ADDR_SEAM + 10'd31)
        || (address >= ADDR_SEAM + 10'd32 && address < ADDR_SEAM + 10'd63);
  endfunction

  function automatic bit is_tile_data(bit [9:0] address);
    return address == ADDR_TILE_DATA_LO || address == ADDR_TILE_DATA_HI;
  endfunction

  function automatic word_t config_mask(bit [9:0] address);
    if (address == ADDR_WEB || address == ADDR_WEB + 10'd1) return WEB_MASK;
    if (address >= ADDR_HEAD && address < ADDR_HEAD + 10'd64) return HEAD_MASK;
    if (address >= ADDR_SEAM && address < ADDR_SEAM + 10'd64) return SEAM_MASK;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit [9:0] head_address(int bar, int head);
    return ADDR_HEAD + 10'(32 * bar + head);
  endfunction

  function automatic bit [9:0] seam_address(int bar, int seam);
    return ADDR_SEAM + 10'(32 * bar + seam);
  endfunction

  function automatic int sign_extend(word_t value, int bits);
    int shift;
    shift = 32 - bits;
    return int'(value << shift) >>> shift;
  endfunction

  // Raster line content
  class raster_line;
    bit [1:0] code[LINE_NOZZLES];
    bit nonzero;

    function void fill_random(bit nonzero_codes);
      nonzero = nonzero_codes;
      for (int x = 0; x < LINE_NOZZLES; x += 16) begin
        bit [31:0] bits;
        bits = $urandom;
        for (int i = 0; i < 16 && x + i < LINE_NOZZLES; i++) begin
          bit [1:0] value;
          value = bits[2 * i +: 2];
          if (nonzero_codes && value == 2'd0) value = 2'(1 + ((x + i) % 3));
          code[x + i] = value;
        end
      end
    endfunction

    function bit [255:0] beat(int index);
      bit [255:0] data;
      data = '0;
      for (int i = 0; i < BEAT_NOZZLES; i++) begin
        int x;
        x = BEAT_NOZZLES * index + i;
        if (x < LINE_NOZZLES) data[2 * i +: 2] = code[x];
      end
      return data;
    endfunction

    function void store_beat(int index, bit [255:0] data);
      for (int i = 0; i < BEAT_NOZZLES; i++) begin
        int x;
        x = BEAT_NOZZLES * index + i;
        if (x < LINE_NOZZLES) code[x] = data[2 * i +: 2];
      end
    endfunction
  endclass

  // Configuration sampled for one line
  class bar_config;
    int web;
    int head[HEADS];
    int tile[SEAMS];
    int phase[SEAMS];
    int count;

    function bar_config copy();
      bar_config other;
      other = new;
      other.web = web;
      other.head = head;
      other.tile = tile;
      other.phase = phase;
      other.count = count;
      return other;
    endfunction

    function int start(int h);
      return HEAD_PITCH * h + web + head[h];
    endfunction

    function int blend_start(int seam);
      return HEAD_PITCH * (seam + 1) + web;
    endfunction

    function int row(int seam);
      return (count + phase[seam]) % TILE_ROWS;
    endfunction

    function string describe();
      return $sformatf("web %0d count %0d head0 %0d head31 %0d tile0 %0d phase0 %0d",
                       web, count, head[0], head[31], tile[0], phase[0]);
    endfunction
  endclass

  // Decide whether head h prints line nozzle x
  function automatic bit head_prints(bar_config setup, row_t left_row, row_t right_row, int h, int x);
    int region;
    int other;
    if (h > 0) begin
      region = setup.blend_start(h - 1);
      if (x < region) return 0;
      if (x < region + BLEND_NOZZLES) begin
        other = setup.start(h - 1);
        if (x >= other && x < other + HEAD_NOZZLES && left_row[x - region]) return 0;
      end
    end
    if (h < HEADS - 1) begin
      region = setup.blend_start(h);
      if (x >= region + BLEND_NOZZLES) return 0;
      if (x >= region) begin
        other = setup.start(h + 1);
        if (x >= other && x < other + HEAD_NOZZLES && !right_row[x - region]) return 0;
      end
    end
    return 1;
  endfunction

  // Compute the 256 expected beats of one head port
  function automatic void head_port_beats(raster_line line, bar_config setup, row_t left_row, row_t right_row,
                                          int h, output head_beat_t beats[HEAD_BEATS]);
    int first;
    first = setup.start(h);
    for (int n = 0; n < HEAD_BEATS; n++) begin
      head_beat_t word;
      word = '0;
      for (int j = 0; j < HEAD_BEAT_NOZZLES; j++) begin
        int x;
        x = first + HEAD_BEAT_NOZZLES * n + j;
        if (x >= 0 && x < LINE_NOZZLES && head_prints(setup, left_row, right_row, h, x))
          word[2 * j +: 2] = line.code[x];
      end
      beats[n] = word;
    end
  endfunction

  // One step of a value timeline
  class timeline_entry;
    realtime time_ns;
    word_t values[$];
  endclass

  // Values a register field may hold over time
  class value_timeline;
    timeline_entry entries[$];

    function new(word_t initial_value = 0);
      word_t values[$];
      values.push_back(initial_value);
      set(0.0, values);
    endfunction

    function void set(realtime time_ns, word_t values[$]);
      timeline_entry entry;
      int position;
      entry = new;
      entry.time_ns = time_ns;
      foreach (values[i]) begin
        bit seen;
        seen = 0;
        foreach (entry.values[j]) if (entry.values[j] == values[i]) seen = 1;
        if (!seen) entry.values.push_back(values[i]);
      end
      position = entries.size();
      while (position > 0 && entries[position - 1].time_ns > time_ns) position--;
      entries.insert(position, entry);
    endfunction

    function void set_one(realtime time_ns, word_t value);
      word_t values[$];
      values.push_back(value);
      set(time_ns, values);
    endfunction

    function void current(output word_t values[$]);
      values = entries[entries.size() - 1].values;
    endfunction

    function word_t current_max();
      word_t values[$];
      word_t largest;
      current(values);
      largest = 0;
      foreach (values[i]) if (values[i] > largest) largest = values[i];
      return largest;
    endfunction

    function bit certain();
      return entries[entries.size() - 1].values.size() == 1;
    endfunction

    function void over(realtime start_ns, realtime end_ns, output word_t values[$]);
      values.delete();
      for (int i = 0; i < entries.size(); i++) begin
        realtime ends_ns;
        ends_ns = (i + 1 < entries.size()) ? entries[i + 1].time_ns : NEVER;
        if (ends_ns <= entries[i].time_ns) continue;
        if (entries[i].time_ns > end_ns || ends_ns <= start_ns) continue;
        foreach (entries[i].values[j]) begin
          bit seen;
          seen = 0;
          foreach (values[k]) if (values[k] == entries[i].values[j]) seen = 1;
          if (!seen) values.push_back(entries[i].values[j]);
        end
      end
    endfunction
  endclass

  function automatic string list_values(word_t values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      if (i > 0) text = {text, " or "};
      text = {text, $sformatf("0x%0h", values[i])};
    end
    return text;
  endfunction

  // One store into a tile row
  class tile_store;
    realtime request_ns;
    realtime ack_ns;
    bit defined;
    row_t values[$];
  endclass

  // Stores into one tile row in order
  class row_history;
    tile_store stores[$];
  endclass

  // Register file, tiles, status and counters
  // Reads of status and counters are judged over a window that opens a few cycles before reg_req rose,
  // because the block may show a port event some cycles after the port saw it.
  class register_model;
    value_timeline config_field[int];
    value_timeline line_count[2];
    value_timeline sticky[5];
    value_timeline counter[3];
    value_timeline half_full;
    value_timeline printing;
    value_timeline fire_held;
    row_history rows[int];
    realtime tile_data_defined_ns[2];
    realtime event_ns[$];
    int event_field[$];
    realtime status_lag_ns;

    bit write_open;
    bit [9:0] write_address;
    word_t write_data;
    realtime write_request_ns;
    bit count_advanced[2];
    tile_store open_store;

    int half_full_lines;
    int lines_printing;
    bit fire_is_held;
    bit held_may_release;

    // Dropped fires: those handled in the coming cycle, those waiting, the most that waited, those
    // lost, and the cycles in which each bar's count took one
    int drops_due[2];
    int drops_waiting[2];
    int drops_most_waiting[2];
    int drops_lost[2];
    longint drop_counted[2][$];

    function new(realtime lag_ns);
      status_lag_ns = lag_ns;
      for (int a = 0; a < 1024; a++) if (is_config_register(10'(a))) config_field[a] = new(0);
      foreach (line_count[i]) line_count[i] = new(0);
      foreach (sticky[i]) sticky[i] = new(0);
      foreach (counter[i]) counter[i] = new(0);
      half_full = new(0);
      printing = new(0);
      fire_held = new(0);
      tile_data_defined_ns = '{NEVER, NEVER};
    endfunction

    // Clear the core domain
    // TILE_DATA_LO and TILE_DATA_HI keep their value through every reset.
    function void core_reset(realtime time_ns);
      foreach (config_field[a]) if (!is_tile_data(10'(a))) config_field[a].set_one(time_ns, 0);
      foreach (line_count[i]) line_count[i].set_one(time_ns, 0);
      foreach (sticky[i]) sticky[i].set_one(time_ns, 0);
      foreach (counter[i]) counter[i].set_one(time_ns, 0);
      half_full_lines = 0;
      lines_printing = 0;
      fire_is_held = 0;
      held_may_release = 0;
      drops_due = '{0, 0};
      drops_waiting = '{0, 0};
      foreach (drop_counted[b]) drop_counted[b].delete();
      update_readonly(time_ns);
      if (write_open) close_open_store();
      write_open = 0;
    endfunction

    // Show read-only status from the line counts
    function void update_readonly(realtime time_ns);
      word_t values[$];
      half_full.set_one(time_ns, half_full_lines);
      values.delete();
      if (lines_printing == 0) values.push_back(0);
      if (lines_printing > 0 || held_may_release) values.push_back(1);
      printing.set(time_ns, values);
      values.delete();
      if (!fire_is_held || held_may_release) values.push_back(0);
      if (fire_is_held) values.push_back(1);
      fire_held.set(time_ns, values);
    endfunction

    function void set_sticky(int index, realtime time_ns, bit surely);
      word_t values[$];
      sticky[index].current(values);
      if (!(values.size() == 1 && values[0] == 1)) begin
        if (surely) values.delete();
        values.push_back(1);
        sticky[index].set(time_ns, values);
      end
      event_ns.push_back(time_ns);
      event_field.push_back(index);
    endfunction

    function void step_counter(int index, realtime time_ns);
      word_t values[$];
      counter[index].current(values);
      foreach (values[i]) if (values[i] != 16'hFFFF) values[i]++;
      counter[index].set(time_ns, values);
      event_ns.push_back(time_ns);
      event_field.push_back(8 + index);
    endfunction

    // Sticky sets (fields 0 to 4) and counter steps (8 to 10) since a time
    function int events_since(int field, realtime since_ns);
      int total;
      total = 0;
      foreach (event_ns[i]) if (event_field[i] == field && event_ns[i] >= since_ns) total++;
      return total;
    endfunction

    // Line events
    function void line_discarded(realtime time_ns);
      set_sticky(STICKY_LINE_ERR, time_ns, 1);
      step_counter(COUNT_LINE_ERR, time_ns);
    endfunction

    // Note a fire dropped in the coming cycle; drop_cycle counts it
    function void fire_dropped(int bar, realtime time_ns);
      set_sticky(STICKY_FIRE_DROP0 + bar, time_ns, 1);
      drops_due[bar]++;
    endfunction

    // Count the drops of one cycle
    // Each bar's count takes one drop a cycle. The rest wait for the following cycles, at most
    // MAX_WAITING_DROPS of them, and any further drop is lost.
    function void drop_cycle(longint cycle, realtime time_ns);
      for (int b = 0; b < 2; b++) begin
        int total;
        total = drops_waiting[b] + drops_due[b];
        drops_due[b] = 0;
        if (total == 0) continue;
        step_counter(COUNT_FIRE_DROP0 + b, time_ns);
        drop_counted[b].push_back(cycle);
        drops_waiting[b] = total - 1;
        if (drops_waiting[b] > drops_most_waiting[b]) drops_most_waiting[b] = drops_waiting[b];
        if (drops_waiting[b] > MAX_WAITING_DROPS) begin
          drops_lost[b] += drops_waiting[b] - MAX_WAITING_DROPS;
          drops_waiting[b] = MAX_WAITING_DROPS;
        end
      end
    endfunction

    // Count a bar reads after a clear in a given cycle: one for a drop counted in that cycle, and
    // every drop counted after it
    function int drops_after_clear(int bar, longint cycle);
      int total;
      total = 0;
      for (int i = drop_counted[bar].size() - 1; i >= 0 && drop_counted[bar][i] >= cycle; i--) total++;
      return total > 16'hFFFF ? 16'hFFFF : total;
    endfunction

    function void late_fire(int bar, realtime time_ns, bit surely);
      set_sticky(STICKY_LATE_FIRE0 + bar, time_ns, surely);
    endfunction

    function void advance_count(int bar, realtime time_ns);
      word_t values[$];
      line_count[bar].current(values);
      foreach (values[i]) values[i] = (values[i] + 1) % TILE_ROWS;
      line_count[bar].set(time_ns, values);
      if (write_open && write_address == ADDR_LINE_COUNT) count_advanced[bar] = 1;
    endfunction

    // Start a register write
    function void write_begin(bit [9:0] address, word_t data, realtime time_ns);
      word_t values[$];
      write_open = 1;
      write_address = address;
      write_data = data;
      write_request_ns = time_ns;
      count_advanced = '{0, 0};
      if (is_config_register(address)) begin
        config_field[address].current(values);
        values.push_back(data & config_mask(address));
        config_field[address].set(time_ns, values);
      end else if (address == ADDR_LINE_COUNT) begin
        for (int b = 0; b < 2; b++) begin
          line_count[b].current(values);
          values.push_back(word_t'(data[8 * b +: 8]));
          line_count[b].set(time_ns, values);
        end
      end else if (address == ADDR_STATUS) begin
        for (int i = 0; i < 5; i++) begin
          if (data[i]) begin
            sticky[i].current(values);
            values.push_back(0);
            sticky[i].set(time_ns, values);
          end
        end
      end else if (address == ADDR_LINE_ERR_COUNT || address == ADDR_FIRE_DROP_COUNT) begin
        for (int i = 0; i < 3; i++) begin
          if ((i == COUNT_LINE_ERR) == (address == ADDR_LINE_ERR_COUNT)) begin
            counter[i].current(values);
            values.push_back(0);
            counter[i].set(time_ns, values);
          end
        end
      end else if (address == ADDR_TILE_WRITE) begin
        word_t low[$];
        word_t high[$];
        int index;
        config_field[ADDR_TILE_DATA_LO].current(low);
        config_field[ADDR_TILE_DATA_HI].current(high);
        index = TILE_ROWS * int'(data[9:8]) + int'(data[7:0]);
        open_store = new;
        open_store.request_ns = time_ns;
        open_store.ack_ns = NEVER;
        open_store.defined = tile_data_defined_ns[0] < NEVER && tile_data_defined_ns[1] < NEVER;
        foreach (high[h]) foreach (low[l]) open_store.values.push_back({high[h], low[l]});
        if (!rows.exists(index)) rows[index] = new;
        rows[index].stores.push_back(open_store);
      end
    endfunction

    // Finish a register write at its acknowledge
    function void write_end(realtime time_ns);
      word_t values[$];
      if (!write_open) return;
      write_open = 0;
      if (is_config_register(write_address)) begin
        config_field[write_address].set_one(time_ns, write_data & config_mask(write_address));
        if (is_tile_data(write_address) && tile_data_defined_ns[write_address[0]] == NEVER)
          tile_data_defined_ns[write_address[0]] = time_ns;
      end else if (write_address == ADDR_LINE_COUNT) begin
        for (int b = 0; b < 2; b++) begin
          values.delete();
          values.push_back(word_t'(write_data[8 * b +: 8]));
          if (count_advanced[b]) values.push_back((word_t'(write_data[8 * b +: 8]) + 1) % TILE_ROWS);
          line_count[b].set(time_ns, values);
        end
      end else if (write_address == ADDR_STATUS) begin
        for (int i = 0; i < 5; i++) begin
          if (write_data[i]) begin
            values.delete();
            values.push_back(0);
            if (events_since(i, write_request_ns - status_lag_ns) > 0) values.push_back(1);
            sticky[i].set(time_ns, values);
          end
        end
      end else if (write_address == ADDR_LINE_ERR_COUNT || write_address == ADDR_FIRE_DROP_COUNT) begin
        for (int i = 0; i < 3; i++) begin
          if ((i == COUNT_LINE_ERR) == (write_address == ADDR_LINE_ERR_COUNT)) begin
            int steps;
            steps = events_since(8 + i, write_request_ns - status_lag_ns);
            values.delete();
            for (int v = 0; v <= steps; v++) values.push_back(v);
            counter[i].set(time_ns, values);
          end
        end
      end else if (write_address == ADDR_TILE_WRITE) begin
        open_store.ack_ns = time_ns;
      end
    endfunction

    // Leave a write that a reset dropped with either outcome
    function void write_dropped(realtime time_ns);
      if (write_open) close_open_store();
      write_open = 0;
    endfunction

    function void close_open_store();
      if (write_address == ADDR_TILE_WRITE) open_store.ack_ns = NEVER;
    endfunction

    // Settle a field once a read has shown its value
    function void settle_from_read(bit [9:0] address, word_t value, realtime time_ns);
      if (is_config_register(address) && !config_field[address].certain())
        config_field[address].set_one(time_ns, value);
    endfunction

    // Rows a seam may see for a line
    // A row stored before both TILE_DATA registers were first written is not known.
    function void row_candidates(int tile, int row, realtime last_beat_ns, realtime release_ns,
                                 output row_t candidates[$], output bit known);
      int index;
      int base;
      index = TILE_ROWS * tile + row;
      candidates.delete();
      known = 0;
      if (!rows.exists(index)) return;
      base = -1;
      foreach (rows[index].stores[i])
        if (rows[index].stores[i].ack_ns < last_beat_ns) base = i;
      known = base >= 0;
      if (!known) return;
      known = rows[index].stores[base].defined;
      candidates = rows[index].stores[base].values;
      for (int i = base + 1; i < rows[index].stores.size(); i++) begin
        if (rows[index].stores[i].request_ns > release_ns) continue;
        candidates = {candidates, rows[index].stores[i].values};
        if (!rows[index].stores[i].defined) known = 0;
      end
    endfunction


    // Every configuration a line may have sampled
    // Call it before the line advances its bar's count: a line uses the count that its last beat finds.
    function void sample_configs(int bar, realtime time_ns, output bar_config configs[$]);
      word_t values[$];
      word_t flat[$];
      int first[$];
      int count[$];
      int total;
      configs.delete();
      for (int f = 0; f < 2 + HEADS + SEAMS; f++) begin
        bit [9:0] address;
        if (f == 0) begin
          line_count[bar].current(values);
        end else begin
          address = (f == 1) ? ADDR_WEB + 10'(bar)
                  : (f < 2 + HEADS) ? head_address(bar, f - 2) : seam_address(bar, f - 2 - HEADS);
          config_field[address].current(values);
        end
        first.push_back(flat.size());
        count.push_back(values.size());
        foreach (values[i]) flat.push_back(values[i]);
      end
      total = 1;
      foreach (count[f]) total *= count[f];
      if (total > 16) total = 16;
      for (int n = 0; n < total; n++) begin
        bar_config setup;
        int rest;
        rest = n;
        setup = new;
        foreach (count[f]) begin
          word_t value;
          value = flat[first[f] + rest % count[f]];
          rest = rest / count[f];
          if (f == 0) setup.count = int'(value);
          else if (f == 1) setup.web = sign_extend(value, 12);
          else if (f < 2 + HEADS) setup.head[f - 2] = sign_extend(value, 5);
          else begin
            setup.tile[f - 2 - HEADS] = int'(value[1:0]);
            setup.phase[f - 2 - HEADS] = int'(value[15:8]);
          end
        end
        configs.push_back(setup);
      end
    endfunction

    // Check one field of a read against the window
    function bit field_allows(value_timeline field, realtime start_ns, realtime end_ns, word_t value,
                              ref string expected);
      word_t values[$];
      field.over(start_ns, end_ns, values);
      foreach (values[i]) if (values[i] == value) return 1;
      expected = list_values(values);
      return 0;
    endfunction

    // Check a read; returns an empty string or the reason it fails
    function string check_read(bit [9:0] address, word_t value, realtime request_ns, realtime ack_ns);
      realtime start_ns;
      string expected;
      start_ns = request_ns - status_lag_ns;
      expected = "";
      if (address == ADDR_ID) begin
        if (value != ID_VALUE) return $sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE);
      end else if (address == ADDR_STATUS) begin
        word_t full;
        for (int i = 0; i < 5; i++)
          if (!field_allows(sticky[i], start_ns, ack_ns, word_t'(value[i]), expected))
            return $sformatf("STATUS bit %0d reads %0d, expected %s", i, value[i], expected);
        full = word_t'(value[STATUS_HALF_FULL]) + word_t'(value[STATUS_HALF_FULL + 1]);
        if (!field_allows(half_full, start_ns, ack_ns, full, expected))
          return $sformatf("STATUS HALF_FULL reads %b, expected %s full halves", value[9:8], expected);
        if (!field_allows(printing, start_ns, ack_ns, word_t'(value[STATUS_PRINTING]), expected))
          return $sformatf("STATUS PRINTING reads %0d, expected %s", value[STATUS_PRINTING], expected);
        if (!field_allows(fire_held, start_ns, ack_ns, word_t'(value[STATUS_FIRE_HELD]), expected))
          return $sformatf("STATUS FIRE_HELD reads %0d, expected %s", value[STATUS_FIRE_HELD], expected);
        if ((value & ~32'h0000_0F1F) != 0) return $sformatf("STATUS reads 0x%08h with unlisted bits set", value);
      end else if (address == ADDR_LINE_ERR_COUNT) begin
        if (!field_allows(counter[COUNT_LINE_ERR], start_ns, ack_ns, word_t'(value[15:0]), expected))
          return $sformatf("LINE_ERR_COUNT reads %0d, expected %s", value[15:0], expected);
        if (value[31:16] != 0) return $sformatf("LINE_ERR_COUNT reads 0x%08h with unlisted bits set", value);
      end else if (address == ADDR_FIRE_DROP_COUNT) begin
        if (!field_allows(counter[COUNT_FIRE_DROP0], start_ns, ack_ns, word_t'(value[15:0]), expected))
          return $sformatf("FIRE_DROP_COUNT bar 0 reads %0d, expected %s", value[15:0], expected);
        if (!field_allows(counter[COUNT_FIRE_DROP1], start_ns, ack_ns, word_t'(value[31:16]), expected))
          return $sformatf("FIRE_DROP_COUNT bar 1 reads %0d, expected %s", value[31:16], expected);
      end else if (address == ADDR_LINE_COUNT) begin
        for (int b = 0; b < 2; b++)
          if (!field_allows(line_count[b], start_ns, ack_ns, word_t'(value[8 * b +: 8]), expected))
            return $sformatf("LINE_COUNT bar %0d reads %0d, expected %s", b, value[8 * b +: 8], expected);
        if (value[31:16] != 0) return $sformatf("LINE_COUNT reads 0x%08h with unlisted bits set", value);
      end else if (is_tile_data(address) && request_ns < tile_data_defined_ns[address[0]]) begin
        // Accept any value of tile data not yet written since power-up
        return "";
      end else if (is_config_register(address)) begin
        if (!field_allows(config_field[address], request_ns, ack_ns, value, expected))
          return $sformatf("register 0x%03h reads 0x%08h, expected %s", address, value, expected);
      end else begin
        if (value != 0) return $sformatf("register 0x%03h reads 0x%08h, expected 0", address, value);
      end
      return "";
    endfunction
  endclass

  // One raster line as the ports saw it
  class line_record;
    int id;
    int bar;
    int beats;
    bit discarded;
    bit complete;
    bit released;
    bit done;
    bit flushed;
    longint first_cycle;
    longint last_cycle;
    longint discard_cycle;
    longint first_valid_cycle;
    longint done_cycle;
    realtime first_ns;
    realtime last_ns;
    realtime first_valid_ns;
    raster_line data;
    bar_config configs[$];
    bit fired;
    int fire_bar;
    longint fire_cycle;
    bit fire_timely;
    longint lane_first_valid[HEADS];
    longint lane_done_cycle[HEADS];
    int lane_beats[HEADS];
    head_beat_t received[HEADS][HEAD_BEATS];
    longint received_cycle[HEADS][HEAD_BEATS];
    bit stalled;
    line_record previous;

    function new(int line_id);
      id = line_id;
      data = new;
      foreach (lane_first_valid[i]) lane_first_valid[i] = -1;
      foreach (lane_done_cycle[i]) lane_done_cycle[i] = -1;
      first_valid_cycle = -1;
      done_cycle = -1;
      discard_cycle = -1;
    endfunction
  endclass

  // Outcomes of one fire
  typedef enum int {FIRE_HELD_OUTCOME, FIRE_DROPPED_OUTCOME} fire_outcome_t;

  // Raster line rules and fire rules
  class line_tracker;
    register_model registers;
    line_record lines[$];
    line_record arriving;
    line_record held;
    line_record last_good;
    int next_id;
    int event_slack;
    int line_gap;
    int readout_gap;
    string problems[$];
    int discards;
    int drops[2];
    int holds[2];
    int lates[2];
    bit exact_fires;

    function new(register_model model, int slack_cycles, int line_gap_cycles, int readout_gap_cycles);
      registers = model;
      event_slack = slack_cycles;
      line_gap = line_gap_cycles;
      readout_gap = readout_gap_cycles;
    endfunction

    // Drop every line at a core reset
    function void core_reset();
      foreach (lines[i]) if (!lines[i].done) lines[i].flushed = 1;
      lines.delete();
      arriving = null;
      held = null;
      last_good = null;
    endfunction

    // Lines that are still waiting or printing
    function int full_halves();
      int total;
      total = 0;
      foreach (lines[i]) if (lines[i].complete && !lines[i].done) total++;
      return total;
    endfunction

    // Take one accepted raster beat
    function line_record accept_beat(longint cycle, realtime time_ns, bit [255:0] data, bit bar, bit last);
      line_record line;
      if (arriving == null) begin
        arriving = new(next_id);
        next_id++;
        arriving.bar = bar;
        arriving.first_cycle = cycle;
        arriving.first_ns = time_ns;
        lines.push_back(arriving);
      end
      line = arriving;
      line.beats++;
      if (!line.discarded) begin
        if (bar != line.bar[0]) begin
          discard(line, cycle, time_ns);
        end else begin
          if (line.beats <= LINE_BEATS) line.data.store_beat(line.beats - 1, data);
          if (last && line.beats < LINE_BEATS) discard(line, cycle, time_ns);
          else if (line.beats == LINE_BEATS && !last) discard(line, cycle, time_ns);
          else if (line.beats == LINE_BEATS) complete(line, cycle, time_ns);
        end
      end
      if (last) arriving = null;
      return line;
    endfunction

    function void discard(line_record line, longint cycle, realtime time_ns);
      line.discarded = 1;
      line.discard_cycle = cycle;
      discards++;
      registers.line_discarded(time_ns);
      if (held == line) begin
        held = null;
        drops[line.fire_bar]++;
        registers.fire_dropped(line.fire_bar, time_ns);
        registers.fire_is_held = 0;
        registers.held_may_release = 0;
        registers.update_readonly(time_ns);
      end
    endfunction

    function void complete(line_record line, longint cycle, realtime time_ns);
      line.complete = 1;
      line.data.nonzero = 1;
      foreach (line.data.code[x]) if (line.data.code[x] == 0) line.data.nonzero = 0;
      line.last_cycle = cycle;
      line.last_ns = time_ns;
      line.previous = last_good;
      last_good = line;
      registers.sample_configs(line.bar, time_ns, line.configs);
      registers.advance_count(line.bar, time_ns);
      registers.half_full_lines++;
      check_held_ready();
      registers.update_readonly(time_ns);
    endfunction

    // Next line for a fire; starts and discards before the given cycle count as seen
    function line_record next_line(longint seen_before, line_record passed);
      bit skipping;
      skipping = passed != null;
      foreach (lines[i]) begin
        line_record line;
        line = lines[i];
        if (skipping) begin
          if (line == passed) skipping = 0;
          continue;
        end
        if (line.first_cycle >= seen_before) continue;
        if (line.released || line.done) continue;
        if (line.discarded && line.discard_cycle < seen_before) continue;
        return line;
      end
      return null;
    endfunction

    function bit may_be_ready(line_record line, longint cycle);
      if (!line.complete || line.last_cycle >= cycle) return 0;
      if (line.previous != null && (!line.previous.done || line.previous.done_cycle >= cycle)) return 0;
      return 1;
    endfunction

    // Outcome of a fire, either with nothing uncertain seen yet or with all of it seen
    function fire_outcome_t outcome(int bar, longint cycle, bit all_seen, output line_record target);
      line_record passed;
      longint seen_before;
      target = null;
      passed = null;
      if (held != null) begin
        if (!all_seen || held.fire_cycle == cycle || !may_be_ready(held, cycle + 1)) return FIRE_DROPPED_OUTCOME;
        passed = held;
      end
      seen_before = all_seen ? cycle + 2 : cycle - event_slack;
      target = next_line(seen_before, passed);
      return held_for_bar(bar, target);
    endfunction

    // Outcome of a fire that sees exactly the line starts and discards sampled up to its own edge
    // Runs use it while hd_fire is held high across line starts and discards, and release no line
    // meanwhile.
    function fire_outcome_t exact_outcome(int bar, longint cycle, output line_record target);
      target = null;
      if (held != null) return FIRE_DROPPED_OUTCOME;
      target = next_line(cycle + 1, null);
      return held_for_bar(bar, target);
    endfunction

    // Hold a fire for the next line only if that line belongs to the fire's bar
    function fire_outcome_t held_for_bar(int bar, inout line_record target);
      if (target == null || target.bar != bar) begin
        target = null;
        return FIRE_DROPPED_OUTCOME;
      end
      return FIRE_HELD_OUTCOME;
    endfunction

    // Handle the fires sampled at one edge, bar 0 first
    // A fire whose outcome would depend on when the block notices a nearby event is a fault of the run,
    // so the runs place their fires away from such events, unless they ask for exact timing.
    function void fire(bit [1:0] bits, longint cycle, realtime time_ns, realtime period_ns);
      for (int b = 0; b < 2; b++) begin
        line_record early_target;
        line_record late_target;
        fire_outcome_t early_outcome;
        fire_outcome_t late_outcome;
        if (!bits[b]) continue;
        if (exact_fires) begin
          early_outcome = exact_outcome(b, cycle, early_target);
          late_outcome = early_outcome;
          late_target = early_target;
        end else begin
          early_outcome = outcome(b, cycle, 0, early_target);
          late_outcome = outcome(b, cycle, 1, late_target);
        end
        if (early_outcome != late_outcome || early_target != late_target)
          problems.push_back($sformatf("bench: the fire for bar %0d at cycle %0d has no single outcome", b, cycle));
        if (early_outcome == FIRE_DROPPED_OUTCOME) begin
          drops[b]++;
          registers.fire_dropped(b, time_ns + period_ns);
        end else begin
          hold(early_target, b, cycle, time_ns + period_ns);
        end
      end
    endfunction

    function void hold(line_record line, int bar, longint cycle, realtime time_ns);
      bit surely_late;
      bit surely_timely;
      held = line;
      holds[bar]++;
      line.fired = 1;
      line.fire_bar = bar;
      line.fire_cycle = cycle;
      surely_timely = line.complete && cycle - line.last_cycle >= line_gap;
      if (line.previous != null)
        surely_timely &= line.previous.done && cycle - line.previous.done_cycle >= readout_gap;
      line.fire_timely = surely_timely;
      surely_late = !line.complete || line.last_cycle > cycle;
      if (line.previous != null)
        surely_late |= !line.previous.done || line.previous.done_cycle > cycle;
      if (surely_late) lates[bar]++;
      if (!surely_timely) registers.late_fire(bar, time_ns, surely_late);
      registers.fire_is_held = 1;
      registers.held_may_release = 0;
      check_held_ready();
      registers.update_readonly(time_ns);
    endfunction

    // Let the status show that a held fire may have released its line
    function void check_held_ready();
      if (held != null && held.complete && (held.previous == null || held.previous.done))
        registers.held_may_release = 1;
    endfunction

    // First hd_valid of a line on any lane
    function string first_valid(line_record line, longint cycle, realtime time_ns);
      string problem;
      problem = "";
      if (line.released) return problem;
      line.released = 1;
      line.first_valid_cycle = cycle;
      line.first_valid_ns = time_ns;
      if (held != line) begin
        problem = $sformatf("line %0d (bar %0d) appears on the head ports at cycle %0d without a held fire",
                            line.id, line.bar, cycle);
      end else begin
        held = null;
        registers.fire_is_held = 0;
        registers.held_may_release = 0;
      end
      if (!line.complete)
        problem = $sformatf("line %0d appears on the head ports at cycle %0d before it was received", line.id, cycle);
      else if (line.previous != null && !line.previous.done)
        problem = $sformatf("line %0d appears on the head ports at cycle %0d before line %0d was read out",
                            line.id, cycle, line.previous.id);
      registers.lines_printing++;
      registers.update_readonly(time_ns);
      return problem;
    endfunction

    // Every port has taken the line's last beat
    function void line_done(line_record line, longint cycle, realtime time_ns);
      line.done = 1;
      line.done_cycle = cycle;
      registers.lines_printing--;
      registers.half_full_lines--;
      check_held_ready();
      registers.update_readonly(time_ns);
    endfunction
  endclass

endpackage
