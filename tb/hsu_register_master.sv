// Register port master

module hsu_register_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import hsu_model::*;
  import hsu_scoreboard::*;

  localparam int ACK_LIMIT = 400;
  localparam int ACCESS_MIN = 5;
  localparam int ACCESS_MAX = 11;
  localparam int SETTLE_EDGES = 8;

  bit resets_with_port = 1;
  bit drops_on_core_reset = 0;
  bit holds_after_ack = 0;
  bit holding = 0;
  bit open = 0;
  bit open_write;
  bit [9:0] open_address;
  word_t open_data;
  realtime open_request_ns;
  realtime ack_rise_ns;
  realtime reset_ns = -1.0;
  bit checks_on = 0;
  bit dropped = 0;
  int accesses = 0;
  int longest_access = 0;
  int shortest_access = 1000;
  longint total_access_cycles = 0;
  int edges_since_reset = 0;
  bit reset_seen = 0;
  int access_edges = 0;
  bit retaken = 0;
  bit retake_timing = 0;
  int retake_edges = 0;

  bit reading = 0;
  bit ack_before = 0;
  bit request_before = 0;
  bit in_reset_before = 1;
  word_t rdata_expected = 0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Drop the request in progress
  task automatic drop_request();
    reg_req = 1'b0;
    dropped = 1;
    if (open && open_write) board.write_dropped($realtime);
    open = 0;
  endtask

  // Drop the request when the port reset resets the master too
  always @(negedge reg_rst_n) begin
    if (resets_with_port && reg_req) drop_request();
  end

  // Drop the request at a core reset when asked to, so that a write cut by it is not taken again
  always @(negedge core_rst_n) begin
    if (drops_on_core_reset && reg_req) drop_request();
  end

  // Take a request still held after a reset as a new one, also one already acknowledged
  always @(posedge core_rst_n or posedge reg_rst_n) begin
    if ((open || holding) && reg_req && core_rst_n && reg_rst_n) begin
      open = 1;
      retaken = 1;
      retake_timing = 1;
      retake_edges = 0;
      if (open_write) board.write_begin(open_address, open_data, $realtime);
    end
  end

  // Apply a write at its acknowledge
  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
    if (open && open_write) board.write_end($realtime);
  end

  // Note resets that fall on a sampling edge
  always @(negedge reg_rst_n or negedge core_rst_n) reset_ns = $realtime;

  // Check the handshake and reg_rdata at every rising edge
  always @(posedge reg_clk) begin
    if (!reg_rst_n || !core_rst_n) begin
      edges_since_reset = 0;
      reset_seen = 1;
    end else begin
      edges_since_reset++;
    end

    // Count the edges from a retaken request to the first that samples reg_ack high
    if (retake_timing && reg_rst_n && core_rst_n) begin
      retake_edges++;
      if (reg_ack) retake_timing = 0;
    end
    if (!checks_on || $realtime == reset_ns) begin
      in_reset_before = 1;
      ack_before = 0;
      rdata_expected = 0;
    end else if (!reg_rst_n || !core_rst_n) begin
      if (reg_ack) board.fail($sformatf("reg_ack is high at %0.1f ns during a reset", $realtime));
      rdata_expected = 0;
      in_reset_before = 1;
      ack_before = 0;
    end else begin
      if (reg_ack && !ack_before && !request_before && !in_reset_before)
        board.fail($sformatf("reg_ack rises at %0.1f ns without reg_req", $realtime));
      if (!reg_ack && ack_before && request_before)
        board.fail($sformatf("reg_ack falls at %0.1f ns while reg_req is high", $realtime));
      if (reg_ack && !ack_before && reading) rdata_expected = reg_rdata;
      if (reg_rdata != rdata_expected)
        board.fail($sformatf("reg_rdata changes to 0x%08h at %0.1f ns outside a read, expected 0x%08h",
                             reg_rdata, $realtime, rdata_expected));
      in_reset_before = 0;
      ack_before = reg_ack;
    end
    request_before = reg_req;
  end

  // Perform one access with the four-phase handshake
  // The length of an access counts the rising edges of reg_clk from the first that samples reg_req high to
  // the first that samples reg_ack high. Accesses near a reset and tile writes are not timed.
  task automatic access(input bit write, input bit [9:0] address, input word_t data, output word_t value,
                        output bit done);
    int waited;
    bit timed;
    done = 0;
    value = 0;
    @(negedge reg_clk);
    while (!reg_rst_n) @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
    reading = !write;
    dropped = 0;
    retaken = 0;
    retake_timing = 0;
    open = 1;
    open_write = write;
    open_address = address;
    open_data = data;
    open_request_ns = $realtime;
    if (write) board.write_begin(address, data, $realtime);
    timed = edges_since_reset >= SETTLE_EDGES && !(write && address == ADDR_TILE_WRITE);
    reset_seen = 0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (dropped) return;
      if (reg_ack) break;
      waited++;
      if (waited > ACK_LIMIT) begin
        board.fail($sformatf("no reg_ack for the access to 0x%03h started at %0.1f ns", address, open_request_ns));
        open = 0;
        reg_req = 1'b0;
        return;
      end
    end
    access_edges = waited + 1;
    if (timed && !reset_seen) begin
      accesses++;
      total_access_cycles += waited + 1;
      if (waited + 1 > longest_access) longest_access = waited + 1;
      if (waited + 1 < shortest_access) shortest_access = waited + 1;
      if (waited + 1 < ACCESS_MIN || waited + 1 > ACCESS_MAX)
        board.fail($sformatf("the access to 0x%03h started at %0.1f ns takes %0d reg_clk cycles, expected %0d to %0d",
                             address, open_request_ns, waited + 1, ACCESS_MIN, ACCESS_MAX));
    end
    value = reg_rdata;
    if (!write) board.read_done(address, reg_rdata, open_request_ns, ack_rise_ns);
    open = 0;

    // Keep reg_req high past reg_ack while asked to
    // A reset meanwhile makes the block take the request again, so wait for that reg_ack too.
    if (holds_after_ack) begin
      holding = 1;
      while (holds_after_ack && !dropped) @(negedge reg_clk);
      holding = 0;
      waited = 0;
      while (open && !dropped) begin
        @(posedge reg_clk);
        if (reg_ack && reg_rst_n && core_rst_n) break;
        waited++;
        if (waited > ACK_LIMIT) begin
          board.fail($sformatf("no reg_ack for the access to 0x%03h taken again after a reset", address));
          open = 0;
          reg_req = 1'b0;
          return;
        end
      end
      if (dropped) return;
      if (open && !write) board.read_done(address, reg_rdata, open_request_ns, ack_rise_ns);
      value = reg_rdata;
      open = 0;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reading = 0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (dropped || !reg_ack) break;
      waited++;
      if (waited > ACK_LIMIT) begin
        board.fail($sformatf("reg_ack stays high after the access to 0x%03h", address));
        return;
      end
    end
    done = 1;
  endtask

  task automatic write(input bit [9:0] address, input word_t data);
    word_t value;
    bit done;
    access(1, address, data, value, done);
  endtask

  task automatic read(input bit [9:0] address, output word_t value);
    bit done;
    access(0, address, 0, value, done);
  endtask

endmodule
