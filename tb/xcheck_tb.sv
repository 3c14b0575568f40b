`timescale 1ns/1ps

module xcheck_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic [7:0]  sample_i = '0;
  logic [7:0]  sample_q = '0;
  logic        handoff_rearm = 1'b0;
  wire         handoff_valid;
  wire  [8:0]  handoff_code_phase;
  wire  [7:0]  handoff_doppler;
  wire  [23:0] handoff_early;
  wire  [23:0] handoff_prompt;
  wire  [23:0] handoff_late;
  wire  [5:0]  handoff_exponent;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'bx;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  bodensee_acq dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_valid       (sample_valid),
    .sample_first       (sample_first),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .handoff_rearm      (handoff_rearm),
    .handoff_valid      (handoff_valid),
    .handoff_code_phase (handoff_code_phase),
    .handoff_doppler    (handoff_doppler),
    .handoff_early      (handoff_early),
    .handoff_prompt     (handoff_prompt),
    .handoff_late       (handoff_late),
    .handoff_exponent   (handoff_exponent),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial forever #6.25 clk = ~clk;

  initial begin
    #13.7;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // control outputs are judged at every clock edge once a reset has acted
  int errors = 0;
  int checks = 0;
  bit watching = 1'b0;

  task automatic check_outputs(input string where);
    checks++;
    if ($isunknown({handoff_valid, handoff_code_phase, handoff_doppler, handoff_early, handoff_prompt,
                    handoff_late, handoff_exponent, reg_ack, reg_rdata, scan_out})) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0.1f ns (%s): unknown output, handoff %b %h %h %h %h %h %h, reg_ack %b, reg_rdata %h, scan_out %b",
                 $realtime, where, handoff_valid, handoff_code_phase, handoff_doppler, handoff_exponent,
                 handoff_early, handoff_prompt, handoff_late, reg_ack, reg_rdata, scan_out);
    end
  endtask

  always @(negedge clk)
    if (watching)
      check_outputs("clk");

  always @(negedge reg_clk)
    if (watching)
      check_outputs("reg_clk");

  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // traffic that touches no uninitialized memory word
  task automatic traffic();
    access(1'b0, 8'h00, 32'h0);
    access(1'b1, 8'h03, 32'h0000_03fa);
    access(1'b1, 8'h04, 32'h0000_0007);
    access(1'b1, 8'h01, 32'h0000_0001);
    access(1'b0, 8'h02, 32'h0);
    @(negedge clk);
    for (int n = 0; n < 100; n++) begin
      sample_valid = 1'b1;
      sample_first = (n == 0);
      sample_i = 8'(n);
      sample_q = 8'(200 - n);
      @(negedge clk);
    end
    sample_valid = 1'b0;
    handoff_rearm = 1'b1;
    @(negedge clk);
    handoff_rearm = 1'b0;
    for (int address = 0; address < 'h20; address++)
      if (address != 5)
        access(1'b0, 8'(address), 32'h0);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #59;
    watching = 1'b1;
    fork
      #141 rst_n = 1'b1;
      #261 reg_rst_n = 1'b1;
    join
    traffic();

    // each reset alone, then both, in mid-traffic
    fork
      traffic();
      #1500 begin
        rst_n = 1'b0;
        #200 rst_n = 1'b1;
      end
    join
    fork
      traffic();
      #1500 begin
        reg_rst_n = 1'b0;
        #320 reg_rst_n = 1'b1;
      end
    join
    fork
      traffic();
      #1500 begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #200 rst_n = 1'b1;
        #120 reg_rst_n = 1'b1;
      end
    join
    #2000;

    if (errors == 0 && checks > 100) begin
      $display("XCHECK PASS (%0d checks)", checks);
    end
    else begin
      $display("XCHECK FAIL (%0d unknown of %0d checks)", errors, checks);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
