module acq_register_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] wdata,
  input  logic        response,
  input  logic [31:0] rdata
);

  logic core_ready;
  logic response_seen;

  // the core reset clears the response synchronizer at once, so that no acknowledge
  // can follow a reset that undid the access
  acq_sync u_response_sync (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .d     (response),
    .q     (response_seen)
  );

  acq_sync u_core_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // handshake
  logic accept;
  logic complete;

  assign accept = reg_req & core_ready & ~response_seen & ~request & ~reg_ack;
  assign complete = request & response_seen;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end
      if (complete) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
      if (request & ~response_seen & ~core_ready) begin
        request <= 1'b0;
      end
      if (reg_ack & ~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= write ? 32'd0 : rdata;
    end else if (reg_ack & ~reg_req) begin
      reg_rdata <= '0;
    end
  end

  // captured request, held for the core
  logic request_clk;

  acq_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= reg_write;
    address <= reg_addr;
    wdata <= reg_wdata;
  end

endmodule
