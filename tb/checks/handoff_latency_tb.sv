`timescale 1ns/1ps

module handoff_latency_tb;

  localparam real PERIOD_NS = 12.5;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int  FRAME_SAMPLES = 256;
  localparam int  MAX_SAMPLES = 65536;
  localparam int  MAX_EXPECT = 3072;
  localparam int  SWEEP_LIMIT = 40000;

  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_DOPPLER = 8'h03;
  localparam bit [7:0] REG_CODE_ADDR = 8'h04;
  localparam bit [7:0] REG_CODE_DATA = 8'h05;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic [7:0]  sample_i = '0;
  logic [7:0]  sample_q = '0;
  wire         handoff_valid;
  wire  [8:0]  handoff_code_phase;
  wire  [7:0]  handoff_doppler;
  wire  [23:0] handoff_early;
  wire  [23:0] handoff_prompt;
  wire  [23:0] handoff_late;
  wire  [5:0]  handoff_exponent;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  bodensee_acq dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_valid       (sample_valid),
    .sample_first       (sample_first),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .handoff_rearm      (1'b0),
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
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_port_monitor #(.ADDRESS_BITS(8)) port_monitor (.*);
  bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_port_monitor #(.ADDRESS_BITS(9)) port_monitor (.*);

  string       case_name = "workload";
  string       label = "design";
  int          limit = 9;
  int          errors = 0;
  logic [31:0] code [0:511];
  logic [31:0] config_word [0:0];
  logic [15:0] samples [0:MAX_SAMPLES-1];
  logic [31:0] expected [0:3];

  task automatic register_write(input bit [7:0] address, input bit [31:0] data);
    int rise_wait = 0;
    int fall_wait = 0;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      rise_wait++;
    end while (reg_ack !== 1'b1 && rise_wait < 64);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && fall_wait < 64) begin
      @(negedge reg_clk);
      fall_wait++;
    end
    if (rise_wait >= 64 || fall_wait >= 64) begin
      $display("ERROR %0.1f ns: write of register %h has no complete handshake", $realtime, address);
      errors++;
    end
  endtask

  // the four values of candidate 0 as the handoff outputs give them
  task automatic compare_handoff();
    logic [31:0] seen [0:3];
    seen[0] = {1'b1, 1'b0, handoff_exponent, handoff_doppler, 7'd0, handoff_code_phase};
    seen[1] = {8'd0, handoff_early};
    seen[2] = {8'd0, handoff_prompt};
    seen[3] = {8'd0, handoff_late};
    for (int k = 0; k < 4; k++)
      if (seen[k] !== expected[k]) begin
        $display("ERROR: handoff word %0d is %h, the reference model gives %h", k, seen[k], expected[k]);
        errors++;
      end
  endtask

  initial begin
    string folder;
    logic [31:0] expect_words [0:MAX_EXPECT-1];
    real read_edge_ns;
    real raise_edge_ns;
    int latency;
    int waited;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("limit=%d", limit));
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "code.hex"}, code);
    $readmemh({folder, "config.hex"}, config_word);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "expect.hex"}, expect_words);
    for (int k = 0; k < 4; k++)
      expected[k] = expect_words[k];

    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(REG_PHASE_NS);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // resets at their minimum lengths
    #200.0 rst_n = 1'b1;
    #120.0 reg_rst_n = 1'b1;

    // code, Doppler bins, enable
    register_write(REG_CODE_ADDR, 32'd0);
    for (int address = 0; address < 512; address++)
      register_write(REG_CODE_DATA, code[address]);
    register_write(REG_DOPPLER, config_word[0]);
    register_write(REG_CONTROL, 32'd1);

    // the first frame of the case's first burst, as a burst of its own
    for (int n = 0; n < FRAME_SAMPLES; n++) begin
      @(negedge clk);
      sample_valid = 1'b1;
      sample_first = (n == 0);
      {sample_q, sample_i} = samples[n];
    end
    @(negedge clk);
    sample_valid = 1'b0;
    sample_first = 1'b0;

    waited = 0;
    while (handoff_valid !== 1'b1 && waited < SWEEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (handoff_valid !== 1'b1)
      $fatal(1, "LATENCY FAIL %s: no handoff within %0d cycles of the frame", label, SWEEP_LIMIT);
    if (sram_watch::bank_reads == 0)
      $fatal(1, "LATENCY FAIL %s: no bank read of address %0d seen", label, sram_watch::watched_address);

    // both events were seen at a falling edge, the read before its rising edge and the raise after it
    read_edge_ns = sram_watch::last_bank_read_ns + PERIOD_NS / 2.0;
    raise_edge_ns = $realtime - PERIOD_NS / 2.0;
    latency = $rtoi((raise_edge_ns - read_edge_ns) / PERIOD_NS + 0.5);
    $display("last detector read of lag %0d sampled at %0.2f ns, handoff_valid raised at %0.2f ns",
             sram_watch::watched_address, read_edge_ns, raise_edge_ns);
    compare_handoff();
    $display("%s: latency %0d cycles (limit %0d)", label, latency, limit);
    if (latency > limit)
      errors++;
    if (errors != 0)
      $fatal(1, "LATENCY FAIL %s", label);
    $display("LATENCY PASS %s", label);
    $finish;
  end

endmodule
