--- a/tb/bodensee_acq_tb.sv
+++ b/tb/bodensee_acq_tb.sv
@@ -27,6 +27,10 @@
   localparam bit [31:0] OVERRUN = 32'h04;
   localparam bit [31:0] CONFIG_ERROR = 32'h08;
   localparam bit [31:0] PENDING_COUNT = 32'h30;
+  localparam int REG_CAND_STATUS = 'h09;
+  localparam int REG_REVISION = 'h0a;
+  localparam bit [31:0] NEW = 32'h01;
+  localparam bit [31:0] MISSED = 32'h02;
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
@@ -1528,6 +1532,360 @@
     check_status(32'h0, '1, "after the short bursts");
   endtask
 
+  // revision B: clock edges for the coincidence trials
+  real clk_rise_time = 0.0;
+  real clk_period = 0.0;
+  real reg_rise_time = 0.0;
+  real request_rise_time = 0.0;
+
+  always @(posedge clk) begin
+    if (clk_rise_time > 0.0)
+      clk_period = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge reg_clk) reg_rise_time = $realtime;
+
+  always @(posedge reg_req) request_rise_time = $realtime;
+
+  // edge numbers and times, counted from the last rising edge of clk
+  int  reference_edge = 0;
+  real reference_time = 0.0;
+
+  task automatic take_reference();
+    @(negedge clk);
+    reference_edge = cycle;
+    reference_time = clk_rise_time;
+  endtask
+
+  function automatic real edge_time(input int number);
+    return reference_time + real'(number - reference_edge) * clk_period;
+  endfunction
+
+  function automatic int first_edge_after(input real at);
+    return reference_edge + int'($floor((at - reference_time) / clk_period)) + 1;
+  endfunction
+
+  // candidate lists as the software reads them
+  int          copy_duration = 0;
+  real         read_ns = 0.0;
+  logic [31:0] pass_words [4][16];
+  logic [31:0] pass_status [4];
+  int          passes = 0;
+  bit          reset_acknowledged = 1'b0;
+
+  function automatic logic [31:0] list_word(input int block, input int word);
+    return (block < 0) ? 32'h0 : case_expect[16 * block + word];
+  endfunction
+
+  function automatic bit pass_is(input int pass, input int block);
+    for (int word = 0; word < 16; word++)
+      if (pass_words[pass][word] !== list_word(block, word))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // the software clears NEW, reads the list and CAND_STATUS, and repeats while NEW is set
+  // rst_n falls in read reset_read (16 for CAND_STATUS) of pass reset_pass, never for pass 0
+  task automatic read_procedure(input bit clear_first, input int reset_pass, input int reset_read,
+                                input real reset_offset);
+    trial_t      trial;
+    logic [31:0] data;
+
+    passes = 0;
+    reset_acknowledged = 1'b0;
+    for (int pass = 0; pass < 4; pass++) begin
+      if (pass > 0 || clear_first)
+        reg_write32(REG_CAND_STATUS, NEW);
+      for (int read = 0; read <= 16; read++) begin
+        int address = (read < 16) ? REG_CAND + read : REG_CAND_STATUS;
+        if (pass + 1 == reset_pass && read == reset_read) begin
+          reset_trial(1'b1, 1'b0, reset_offset, 0.0, 1'b0, address, 32'h0, 1'b0, REG_CAND_STATUS, trial);
+          data = trial.rdata;
+          reset_acknowledged = trial.seen && trial.rise < core_assert_time;
+          if (trial.first_done && trial.first_rdata !== NEW)
+            fail($sformatf("first CAND_STATUS read after rst_n gives %h", trial.first_rdata));
+        end
+        else
+          reg_read32(address, data);
+        if (read < 16)
+          pass_words[pass][read] = data;
+        else
+          pass_status[pass] = data;
+      end
+      passes = pass + 1;
+      if (data[0] !== 1'b1)
+        break;
+    end
+  endtask
+
+  // the accepted list is whole, and a pass that rst_n hit shows NEW and sends the software round again
+  // held is the block of the list before the reset, negative for none
+  task automatic check_procedure(input string what, input int held, input int reset_pass,
+                                 input int reset_read, input bit [31:0] status_held);
+    int    last = passes - 1;
+    int    hit = reset_pass - 1;
+    string accepted = "a whole list";
+    string served = "";
+
+    if (pass_is(last, -1))
+      accepted = "the empty list";
+    if (reset_pass > 0 && reset_acknowledged)
+      served = ", the read acknowledged before rst_n";
+    else if (reset_pass > 0)
+      served = ", the read served after rst_n";
+    $display("%s: %0d passes, CAND_STATUS %h first and %h last, %s accepted%s", what, passes,
+             pass_status[0], pass_status[last], accepted, served);
+    if (pass_status[last][0] !== 1'b0) begin
+      fail($sformatf("%s: NEW still set after %0d passes", what, passes));
+      return;
+    end
+    if (!pass_is(last, held) && !pass_is(last, -1))
+      fail($sformatf("%s: the software accepts a mixed list in pass %0d, entry words %h %h %h %h", what,
+                     passes, pass_words[last][0], pass_words[last][4], pass_words[last][8],
+                     pass_words[last][12]));
+    if (reset_pass == 0)
+      return;
+
+    if (reset_read == 16 && reset_acknowledged) begin
+      if (pass_status[hit] !== status_held || passes != reset_pass || !pass_is(hit, held))
+        fail($sformatf("%s: CAND_STATUS read acknowledged before rst_n gives %h after %0d passes",
+                       what, pass_status[hit], passes));
+      return;
+    end
+    if (pass_status[hit] !== NEW)
+      fail($sformatf("%s: CAND_STATUS %h after rst_n in read %0d, expected NEW alone", what,
+                     pass_status[hit], reset_read));
+    for (int word = 0; word < 16; word++)
+      if (word < reset_read && pass_words[hit][word] !== list_word(held, word) ||
+          word > reset_read && pass_words[hit][word] !== 32'h0)
+        fail($sformatf("%s: word %0d reads %h in the pass that rst_n hit at word %0d", what, word,
+                       pass_words[hit][word], reset_read));
+    if (passes != reset_pass + 1 || !pass_is(last, -1))
+      fail($sformatf("%s: %0d passes after rst_n in pass %0d, expected one more on the empty list",
+                     what, passes, reset_pass));
+  endtask
+
+  // reset values
+  task automatic check_after_reset(input string what);
+    reg_check(REG_CAND_STATUS, NEW, '1, {"CAND_STATUS after rst_n, ", what});
+    reg_check(REG_REVISION, 32'h1, '1, {"REVISION after rst_n, ", what});
+    reg_check(REG_CONTROL, 32'h0, '1, {"CONTROL after rst_n, ", what});
+  endtask
+
+  // a sweep just out of reset whose copy is the lead-th clk edge after the reg_clk edge that accepts
+  // a write of NEW and MISSED, then the software's reads from its first list read on
+  task automatic coincidence_trial(input int lead, input int burst, output logic [31:0] outcome);
+    real later [4] = '{CORE_RESET_NS, CORE_RESET_NS, CORE_RESET_NS, CORE_RESET_NS};
+    real accept_time;
+    int  after;
+    int  copy_edge;
+    int  first;
+
+    #(clear_of_edges($realtime + 1.0, later) - $realtime);
+    core_reset_pulse();
+    check_after_reset("before a coincidence trial");
+    reg_write32(REG_DOPPLER, case_config[0]);
+    enable();
+
+    // accepting edge at least 1 ns from the clk edges
+    take_reference();
+    accept_time = edge_time(cycle + 20 + 255 + copy_duration - lead);
+    accept_time = reg_rise_time + 40.0 * $ceil((accept_time - reg_rise_time) / 40.0);
+    forever begin
+      after = first_edge_after(accept_time);
+      if (edge_time(after) - accept_time >= 1.0 && accept_time - edge_time(after - 1) >= 1.0)
+        break;
+      accept_time += REG_PERIOD_NS;
+    end
+    copy_edge = after + lead - 1;
+    first = copy_edge - copy_duration - 255;
+
+    send_burst(burst, 256, 3'b001, first, 0);
+    #(accept_time - 30.0 - $realtime);
+    reg_write32(REG_CAND_STATUS, NEW | MISSED);
+    if (request_rise_time < accept_time - 20.01 || request_rise_time > accept_time - 19.99)
+      fail($sformatf("bench schedule: the write request rose at %0.3f ns, planned %0.3f ns",
+                     request_rise_time, accept_time - 20.0));
+    read_procedure(1'b0, 0, 0, 0.0);
+    wait_sweeps_done("coincidence trial");
+    if (last_handoff_edge != copy_edge)
+      fail($sformatf("bench schedule: handoff at edge %0d, planned %0d", last_handoff_edge, copy_edge));
+    outcome = pass_status[0];
+    if (!pass_is(0, 3 * burst))
+      fail($sformatf("coincidence trial at lead %0d: the list read after the copy is not block %0d",
+                     lead, 3 * burst));
+    check_procedure($sformatf("coincidence trial at lead %0d", lead), 3 * burst, 0, 0, 32'h0);
+  endtask
+
+  // revision: the two new registers, code writes beside them, and scan mode
+  task automatic test_revision();
+    bit [31:0] words [8];
+
+    set_watchdog(0, 40000);
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS reset value");
+    reg_check(REG_REVISION, 32'h1, '1, "REVISION");
+    for (int address = 'h0b; address < 'h10; address++) begin
+      reg_write32(address, 32'hffff_ffff);
+      reg_check(address, 32'h0, '1, "unused register");
+    end
+
+    // REVISION ignores writes, and the flags ignore 0 and the bits above them
+    reg_write32(REG_REVISION, 32'hffff_ffff);
+    reg_check(REG_REVISION, 32'h1, '1, "REVISION after writing ones");
+    reg_write32(REG_REVISION, 32'h0);
+    reg_check(REG_REVISION, 32'h1, '1, "REVISION after writing 0");
+    reg_write32(REG_CAND_STATUS, 32'h0);
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS after writing 0");
+    reg_write32(REG_CAND_STATUS, ~(NEW | MISSED));
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS after writing ones above MISSED");
+    reg_write32(REG_CAND_STATUS, MISSED);
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS after clearing MISSED alone");
+
+    // code writes right behind writes of the new numbers with NEW set, with low bits of 0 so that a
+    // flag ORed into the read-data register, which also carries the code write data, shows
+    reg_write32(REG_DOPPLER, 32'h0000_3c5a);
+    reg_write32(REG_CODE_ADDR, 100);
+    for (int k = 0; k < 8; k++) begin
+      words[k] = (k == 0) ? 32'h0 : (k == 1) ? 32'hffff_fffc : random32() & 32'hffff_ff00;
+      reg_write32((k % 2 == 0) ? REG_CAND_STATUS : REG_REVISION, (k % 4 < 2) ? 32'hffff_fffc : 32'h0);
+      reg_write32(REG_CODE_DATA, words[k]);
+    end
+    reg_check(REG_CODE_ADDR, 108, '1, "CODE_ADDR after code writes beside the new numbers");
+    reg_check(REG_DOPPLER, 32'h0000_3c5a, '1, "DOPPLER after writes of the new numbers");
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS after writes of 0 to NEW");
+    reg_check(REG_REVISION, 32'h1, '1, "REVISION after writes of the new numbers");
+    reg_write32(REG_CODE_ADDR, 100);
+    for (int k = 0; k < 8; k++) begin
+      reg_check(REG_REVISION, 32'h1, '1, "REVISION between code reads");
+      reg_check(REG_CODE_DATA, words[k], '1, "code word written beside the new numbers");
+    end
+
+    // W1C and the core reset
+    reg_write32(REG_CAND_STATUS, NEW);
+    reg_check(REG_CAND_STATUS, 32'h0, '1, "CAND_STATUS after clearing NEW");
+    reg_write32(REG_CAND_STATUS, NEW | MISSED);
+    reg_check(REG_CAND_STATUS, 32'h0, '1, "CAND_STATUS after clearing both again");
+    core_reset_pulse();
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS after a core reset");
+    reg_check(REG_REVISION, 32'h1, '1, "REVISION after a core reset");
+
+    // scan mode holds the code memory's selects off, so a write with scan_mode high leaves the word
+    reg_write32(REG_CODE_ADDR, 300);
+    for (int k = 0; k < 4; k++)
+      reg_write32(REG_CODE_DATA, words[k + 4] ^ 32'h0f0f_0001);
+    // scan_mode moves a nanosecond after the falling edge, where the checks sample scan_out
+    @(negedge clk);
+    #1;
+    scan_mode = 1'b1;
+    reg_write32(REG_CODE_ADDR, 300);
+    for (int k = 0; k < 4; k++)
+      reg_write32(REG_CODE_DATA, ~words[k + 4]);
+    @(negedge clk);
+    #1;
+    scan_mode = 1'b0;
+    reg_write32(REG_CODE_ADDR, 300);
+    for (int k = 0; k < 4; k++)
+      reg_check(REG_CODE_DATA, words[k + 4] ^ 32'h0f0f_0001, '1, "code word after a write with scan_mode high");
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS after scan mode");
+  endtask
+
+  // cand_status: flags set by copies, a write meeting a copy, and rst_n in the software's reads
+  task automatic test_cand_status();
+    logic [31:0] outcome [10];
+    int          tried_low = 2;
+    int          tried_high = 4;
+    int          trials = 0;
+    int          coincidence = -1;
+    int          coincidences = 0;
+    bit          switched = 1'b0;
+    int          reset_read;
+    real         reset_offset;
+    real         start;
+
+    set_watchdog(9, 60000);
+    load_case("workload");
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS reset value");
+    configure(1'b1);
+    enable();
+
+    // a copy with NEW still set from the reset sets MISSED
+    send_burst(0, 256, 3'b001, 0, 0);
+    copy_duration = burst_last_edge;
+    wait_sweeps_done("first sweep");
+    copy_duration = last_handoff_edge - copy_duration;
+    reg_check(REG_CAND_STATUS, NEW | MISSED, '1, "CAND_STATUS after a copy with NEW set");
+    reg_write32(REG_CAND_STATUS, 32'h0);
+    reg_check(REG_CAND_STATUS, NEW | MISSED, '1, "CAND_STATUS after writing 0");
+    reg_write32(REG_CAND_STATUS, MISSED);
+    reg_check(REG_CAND_STATUS, NEW, '1, "CAND_STATUS after clearing MISSED");
+    start = $realtime;
+    check_candidates(0);
+    read_ns = ($realtime - start) / 16.0;
+    $display("sweep from an idle engine: %0d cycles, list read %0.0f ns a word", copy_duration, read_ns);
+
+    // the copy falls in the list read of the first pass, and rst_n in the first read of the second
+    send_burst(1, 256, 3'b001, 0, 0);
+    take_reference();
+    start = edge_time(burst_last_edge + copy_duration) - 8.5 * read_ns;
+    #(start - $realtime);
+    read_procedure(1'b1, 2, 0, 30.0);
+    wait_sweeps_done("sweep in a list read");
+    if (pass_status[0] !== NEW)
+      fail($sformatf("CAND_STATUS %h after a copy during the list read, expected NEW alone", pass_status[0]));
+    if (pass_words[0][0] !== list_word(0, 0) || pass_words[0][15] !== list_word(3, 15))
+      fail("bench schedule: the copy did not fall inside the list read");
+    for (int word = 0; word < 16; word++) begin
+      bit old_word = (pass_words[0][word] === list_word(0, word));
+      bit new_word = (pass_words[0][word] === list_word(3, word));
+      if (!new_word && (switched || !old_word))
+        fail($sformatf("word %0d of the list read across a copy reads %h", word, pass_words[0][word]));
+      switched |= new_word && !old_word;
+    end
+    check_procedure("rst_n in the second pass", 3, 2, 0, 32'h0);
+
+    // writes accepted 2 to 4 clk edges before a copy, and further out until both orders are seen
+    // the outcome runs from 0 (write after the copy) through NEW and MISSED (same cycle, the copy
+    // wins) to NEW (write before it), one lead apart
+    for (int lead = 2; lead <= 4; lead++) begin
+      reset_read = (trials == 0) ? 15 : (trials == 1) ? 7 : 16;
+      reset_offset = (trials == 0) ? 150.0 : (trials == 1) ? 100.0 : 40.0;
+      coincidence_trial(lead, 2 + trials % 2, outcome[lead]);
+      read_procedure(1'b1, 1, reset_read, reset_offset);
+      check_procedure($sformatf("rst_n in read %0d after the trial at lead %0d", reset_read, lead),
+                      6 + 3 * (trials % 2), 1, reset_read, outcome[lead] & MISSED);
+      trials++;
+    end
+    while (trials < 6 && (outcome[tried_low] !== 32'h0 && tried_low > 1 ||
+                          outcome[tried_high] !== NEW && tried_high < 9)) begin
+      int lead = (outcome[tried_low] !== 32'h0 && tried_low > 1) ? tried_low - 1 : tried_high + 1;
+      coincidence_trial(lead, 2 + trials % 2, outcome[lead]);
+      read_procedure(1'b1, 1, 16, 190.0);
+      check_procedure($sformatf("rst_n in the CAND_STATUS read after the trial at lead %0d", lead),
+                      6 + 3 * (trials % 2), 1, 16, outcome[lead] & MISSED);
+      tried_low = (lead < tried_low) ? lead : tried_low;
+      tried_high = (lead > tried_high) ? lead : tried_high;
+      trials++;
+    end
+
+    for (int lead = tried_low; lead <= tried_high; lead++) begin
+      $display("write accepted %0d clk edges before the copy: CAND_STATUS %h", lead, outcome[lead]);
+      if (outcome[lead] === (NEW | MISSED)) begin
+        coincidence = lead;
+        coincidences++;
+      end
+      else if (outcome[lead] !== NEW && outcome[lead] !== 32'h0)
+        fail($sformatf("CAND_STATUS %h after a write of NEW and MISSED around a copy", outcome[lead]));
+    end
+    if (coincidences != 1)
+      fail("the writes around a copy did not meet it in exactly one cycle with the copy winning");
+    else
+      for (int lead = tried_low; lead <= tried_high; lead++)
+        if (lead < coincidence && outcome[lead] !== 32'h0 || lead > coincidence && outcome[lead] !== NEW)
+          fail($sformatf("write %0d clk edges before the copy gives CAND_STATUS %h, the same cycle is %0d",
+                         lead, outcome[lead], coincidence));
+  endtask
+
   bit   run_done = 1'b0;
   event run_start;
   event run_end;
@@ -1552,7 +1910,8 @@
     -> run_start;
     if (test_name != "workload" && test_name != "registers" && test_name != "reset_core" &&
         test_name != "reset_port" && test_name != "rearm" && test_name != "overrun" &&
-        test_name != "fullscale" && test_name != "short") begin
+        test_name != "fullscale" && test_name != "short" && test_name != "revision" &&
+        test_name != "cand_status") begin
       fail({"unknown test ", test_name});
       run_done = 1'b1;
     end
@@ -1633,6 +1992,24 @@
       run_done = 1'b1;
       -> run_end;
     end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "revision") begin
+      test_revision();
+      run_done = 1'b1;
+      -> run_end;
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "cand_status") begin
+      test_cand_status();
+      run_done = 1'b1;
+      -> run_end;
+    end
   end
 
 endmodule
