`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  MARGIN = 64;
  localparam real PERIOD_NS = 40.0;
  localparam real REG_CLK_OFFSET_NS = 10.0;

  logic       clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        handoff_valid;
  wire  [8:0] handoff_code_phase;
  wire  [7:0] handoff_doppler;
  wire [23:0] handoff_early;
  wire [23:0] handoff_prompt;
  wire [23:0] handoff_late;
  wire  [5:0] handoff_exponent;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  // resets stay high, functional inputs quiet
  bodensee_acq dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .sample_valid       (1'b0),
    .sample_first       (1'b0),
    .sample_i           (8'd0),
    .sample_q           (8'd0),
    .handoff_rearm      (1'b0),
    .handoff_valid      (handoff_valid),
    .handoff_code_phase (handoff_code_phase),
    .handoff_doppler    (handoff_doppler),
    .handoff_early      (handoff_early),
    .handoff_prompt     (handoff_prompt),
    .handoff_late       (handoff_late),
    .handoff_exponent   (handoff_exponent),
    .reg_clk            (reg_clk),
    .reg_rst_n          (1'b1),
    .reg_req            (1'b0),
    .reg_write          (1'b0),
    .reg_addr           (8'd0),
    .reg_wdata          (32'd0),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_port_monitor #(.ADDRESS_BITS(8)) port_monitor (.*);
  bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_port_monitor #(.ADDRESS_BITS(9)) port_monitor (.*);

  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  int macro_count = -1;
  int longest = 0;
  int errors = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH];

  // a different pseudo-random stream for each chain, so that a crossed or shortened chain shows
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [15:0] state = 16'hace1 ^ (16'(chain + 1) * 16'h1f35);
      for (int k = 0; k < MAX_LENGTH; k++) begin
        pattern[chain][k] = state[0];
        state = state[0] ? ((state >> 1) ^ 16'hb400) : (state >> 1);
      end
    end
  endfunction

  function automatic bit read_settings();
    bit complete = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) && value > 0 &&
          value + MARGIN <= MAX_LENGTH)
        chain_length[chain] = value;
      else begin
        $display("ERROR: no usable +chain_length_%0d", chain);
        complete = 1'b0;
      end
      if ($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value))
        chain_inverted[chain] = value[0];
      else
        chain_inverted[chain] = 1'b0;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    if (!$value$plusargs("macro_count=%d", macro_count)) begin
      $display("ERROR: no +macro_count");
      complete = 1'b0;
    end
    return complete;
  endfunction

  // at each falling edge of clk, compare every chain's output and drive its next input
  // reg_clk rises 10 ns after clk, so chain 7 settles before the same falling edge.
  task automatic shift(input bit complement, input int cycles);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= chain_length[chain]) begin
          bit expected = pattern[chain][t - chain_length[chain]] ^ complement ^ chain_inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("ERROR %0.1f ns: scan_out[%0d] is %b after %0d shifts, expected %b", $realtime,
                       chain, scan_out[chain], t, expected);
          end
        end
        scan_in[chain] = pattern[chain][t] ^ complement;
      end
    end
  endtask

  initial begin
    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(REG_CLK_OFFSET_NS);
        forever #(PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    sram_watch::check_selects = 1'b1;
    make_patterns();
    if (!read_settings())
      $fatal(1, "SCAN SIM FAIL: settings missing");

    shift(1'b0, longest + MARGIN);

    // one capture edge of each clock with scan_mode still high
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;

    shift(1'b1, longest + MARGIN);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, chain_length[chain],
               checked[chain], mismatches[chain]);
      errors += mismatches[chain];
    end
    $display("macros watched %0d of %0d, chip selects sampled %0d times, %0d low", sram_watch::macros,
             macro_count, sram_watch::select_samples, sram_watch::select_errors);
    if (sram_watch::macros != macro_count)
      errors++;
    errors += sram_watch::select_errors;
    if (errors != 0)
      $fatal(1, "SCAN SIM FAIL");
    $display("SCAN SIM PASS");
    $finish;
  end

endmodule
