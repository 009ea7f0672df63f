// Register port front end

module reg_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic take;

  // Take a request once the core has dropped the last acknowledge
  assign take = reg_req & ~request & ~reg_ack & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (acknowledge) begin
        request <= 1'b0;
      end
      if (request && acknowledge) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the access for the core
  // These registers have no reset. They change only when the core is idle, and a reset that cleared
  // them under a core access could tear the write.
  always_ff @(posedge clk) begin
    if (take) begin
      access_write   <= reg_we;
      access_address <= reg_addr;
      access_data    <= reg_wdata;
    end
  end

  // Load read data with the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (request && acknowledge && !access_write) begin
      reg_rdata <= read_data;
    end
  end

endmodule
