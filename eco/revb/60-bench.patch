--- a/tb/bodensee_acq_checks.sv
+++ b/tb/bodensee_acq_checks.sv
@@ -15,6 +15,7 @@
   input logic        reg_req,
   input logic        reg_ack,
   input logic [31:0] reg_rdata,
+  input logic        scan_en,
   input logic        scan_mode,
   input logic [7:0]  scan_out
 );
@@ -30,6 +31,20 @@
     $display("ERROR %0.3f ns: %s", $realtime, message);
   endtask
 
+  // A shift leaves the flip-flops of a stitched netlist at random values, so the outputs of each
+  // domain are judged again only from its next reset.
+  bit core_shifted = 1'b0;
+  bit port_shifted = 1'b0;
+
+  always @(posedge scan_en) begin
+    core_shifted = 1'b1;
+    port_shifted = 1'b1;
+  end
+
+  always @(negedge rst_n) core_shifted = 1'b0;
+
+  always @(negedge reg_rst_n) port_shifted = 1'b0;
+
   // handoff port
   logic [94:0] handoff_values;
   logic [94:0] handoff_previous = '0;
@@ -50,7 +65,7 @@
   end
 
   always @(negedge clk) begin
-    if (armed) begin
+    if (armed && !core_shifted) begin
       if ($isunknown({handoff_valid, handoff_values}))
         report($sformatf("handoff outputs unknown: valid %b values %h", handoff_valid, handoff_values));
       else if (rst_n === 1'b0 && {handoff_valid, handoff_values} !== '0)
@@ -62,16 +77,16 @@
       if (!core_reset_seen && handoff_valid !== 1'b1 && handoff_values !== handoff_previous)
         report($sformatf("handoff outputs changed without handoff_valid: %h to %h",
                          handoff_previous, handoff_values));
+    end
 
-      // a stitched netlist shows its chains at scan_out while scan_mode is high
-      if (scan_mode === 1'b0) begin
-        if (!scan_known) begin
-          scan_reference = scan_out;
-          scan_known = 1'b1;
-        end
-        if ($isunknown(scan_out) || scan_out !== scan_reference)
-          report($sformatf("scan_out not constant in functional mode: %b", scan_out));
+    // a stitched netlist shows its chains at scan_out while scan_mode is high
+    if (armed && scan_mode === 1'b0) begin
+      if (!scan_known) begin
+        scan_reference = scan_out;
+        scan_known = 1'b1;
       end
+      if ($isunknown(scan_out) || scan_out !== scan_reference)
+        report($sformatf("scan_out not constant in functional mode: %b", scan_out));
     end
 
     handoff_previous = handoff_values;
@@ -97,7 +112,7 @@
   always @(posedge reg_clk) request_at_edge = reg_req;
 
   always @(negedge reg_clk) begin
-    if (armed) begin
+    if (armed && !port_shifted) begin
       if ($isunknown({reg_ack, reg_rdata}))
         report($sformatf("register port outputs unknown: ack %b rdata %h", reg_ack, reg_rdata));
 
--- a/tb/bodensee_acq_tb.sv
+++ b/tb/bodensee_acq_tb.sv
@@ -103,6 +103,7 @@
     .reg_req            (reg_req),
     .reg_ack            (reg_ack),
     .reg_rdata          (reg_rdata),
+    .scan_en            (scan_en),
     .scan_mode          (scan_mode),
     .scan_out           (scan_out)
   );
@@ -135,7 +136,12 @@
   endfunction
 
   // clocks
+  // Both generators stop low at their next falling edge while clocks_stopped is set, and a run may
+  // then drive clk and reg_clk itself.
   int cycle = 0;
+  bit clocks_stopped = 1'b0;
+  bit clk_parked = 1'b0;
+  bit reg_clk_parked = 1'b0;
 
   always @(posedge clk) cycle <= cycle + 1;
 
@@ -467,8 +473,11 @@
     last_handoff_block = block;
   endtask
 
+  // a shift leaves a stitched netlist's flip-flops at random values until the next core reset
+  bit scan_shifted = 1'b0;
+
   always @(negedge clk)
-    if (rst_n === 1'b1 && handoff_valid === 1'b1)
+    if (rst_n === 1'b1 && handoff_valid === 1'b1 && !scan_shifted)
       take_handoff();
 
   // candidate registers are read back after every handoff while the watch is on
@@ -666,6 +675,14 @@
   real core_release_time = 0.0;
   real port_assert_time = 0.0;
   real port_release_time = 0.0;
+  real core_third_edge = 0.0;
+
+  // a transfer acknowledged by this edge was performed before the core reset
+  always @(negedge rst_n) begin
+    repeat (3)
+      @(posedge reg_clk);
+    core_third_edge = $realtime;
+  end
 
   task automatic core_reset_pulse();
     rst_n = 1'b0;
@@ -804,10 +821,15 @@
     join
   endtask
 
-  // outcomes reached by the reset trials: [0] acknowledged before the reset, [1] served after it,
-  // [2] performed once before it and again after, [3] dropped
+  // outcomes of the reset trials, in the order in which each sweep prints them
   int trial_outcomes [4] = '{0, 0, 0, 0};
 
+  task automatic print_core_outcomes(input string what);
+    $display("%s: %0d acknowledged before rst_n, %0d acknowledged in the window, %0d cancelled and served again",
+             what, trial_outcomes[0], trial_outcomes[1], trial_outcomes[2]);
+    trial_outcomes = '{0, 0, 0, 0};
+  endtask
+
   task automatic print_outcomes(input string what);
     $display("%s: %0d acknowledged before the reset, %0d served after it, %0d performed twice, %0d dropped",
              what, trial_outcomes[0], trial_outcomes[1], trial_outcomes[2], trial_outcomes[3]);
@@ -1026,6 +1048,81 @@
     for (int address = 'h10; address < 'h20; address++)
       reg_check(address, 32'h0, '1, "candidate after a core reset");
     read_ident();
+
+    scan_capture();
+  endtask
+
+  // scan: shift, a capture cycle and more shift on the idle block, then function again
+  task automatic scan_capture();
+    bit [31:0]   words [8];
+    logic [31:0] data;
+
+    // code words that the scan sequence must leave, the last access on one of them
+    reg_write32(REG_CODE_ADDR, 296);
+    foreach (words[k]) begin
+      words[k] = random32();
+      reg_write32(REG_CODE_DATA, words[k]);
+    end
+    reg_write32(REG_CODE_ADDR, 300);
+    reg_check(REG_CODE_DATA, words[4], '1, "code word 300 before the scan sequence");
+
+    // functional inputs at 0, clocks stopped low
+    sample_valid = 1'b0;
+    sample_first = 1'b0;
+    sample_i = '0;
+    sample_q = '0;
+    handoff_rearm = 1'b0;
+    reg_write = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    scan_in = '0;
+    clocks_stopped = 1'b1;
+    wait (clk_parked && reg_clk_parked);
+    #10;
+    scan_mode = 1'b1;
+    #10;
+    scan_en = 1'b1;
+    scan_shifted = 1'b1;
+    #10;
+
+    // Both clocks at the shift period of 40 ns. scan_en falls 5 ns after the fourth edge, so the
+    // fifth is the capture edge, and rises 5 ns after it for three more shift edges.
+    for (int number = 1; number <= 8; number++) begin
+      clk = 1'b1;
+      reg_clk = 1'b1;
+      #5;
+      if (number == 4)
+        scan_en = 1'b0;
+      if (number == 5) begin
+        scan_en = 1'b1;
+        $display("%0.1f ns: scan capture edge", $realtime - 5.0);
+      end
+      #15;
+      clk = 1'b0;
+      reg_clk = 1'b0;
+      #20;
+    end
+    scan_en = 1'b0;
+
+    // Both resets go low before scan_mode falls, because the shift leaves the flip-flops of a
+    // stitched netlist at random values and a random select would reach a macro at the first edge.
+    rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    scan_shifted = 1'b0;
+    #10;
+    scan_mode = 1'b0;
+    #10;
+    clocks_stopped = 1'b0;
+    reset_pulses(1'b1, 1'b1, 0.0);
+
+    // the code memory is kept and the register port serves again
+    reg_check(REG_CODE_ADDR, 32'h0, '1, "CODE_ADDR after the scan sequence");
+    reg_write32(REG_CODE_ADDR, 296);
+    foreach (words[k])
+      reg_check(REG_CODE_DATA, words[k], '1, "code word after the scan sequence");
+    reg_write32(REG_DOPPLER, case_config[0]);
+    reg_check(REG_DOPPLER, case_config[0], 32'hffff, "DOPPLER after the scan sequence");
+    read_ident();
   endtask
 
   // resets: rst_n alone across register transfers, then during a sweep
@@ -1035,7 +1132,9 @@
     bit [31:0]   value = random32() | 32'h0001_0001;
     bit [31:0]   earlier = random32() | 32'h0100_0100;
     int          base = 1 + random32() % 500;
-    bit          acknowledged_before;
+    int          outcome;
+    bit          kept;
+    string       ending;
     logic [31:0] data;
     int          address;
     bit [31:0]   expected;
@@ -1047,60 +1146,70 @@
       reg_access(1'b1, REG_CODE_ADDR, 32'h0, 1'b0, data);
       reg_access(1'b1, REG_CODE_DATA, earlier, 1'b0, data);
       reg_access(1'b1, REG_CODE_ADDR, base, 1'b0, data);
+      reg_access(1'b1, REG_CODE_DATA, earlier, 1'b0, data);
+      reg_access(1'b1, REG_CODE_ADDR, base, 1'b0, data);
     end
 
     address = (kind == 2) ? REG_CODE_DATA : REG_DOPPLER;
     reset_trial(1'b1, 1'b0, offset, 0.0, kind != 1, address, value, 1'b0,
                 (kind == 2) ? REG_CODE_ADDR : REG_DOPPLER, trial);
-    acknowledged_before = trial.seen && trial.rise < core_assert_time;
-    trial_outcomes[acknowledged_before ? 0 : 1]++;
-
-    if (ack_rose_between(core_assert_time, core_release_time))
-      fail($sformatf("core trial %0d (%0.2f ns): reg_ack rose during rst_n", index, offset));
+    outcome = (trial.seen && trial.rise < core_assert_time) ? 0 :
+              (trial.seen && trial.rise <= core_third_edge) ? 1 : 2;
+    kept = (outcome < 2);
+    ending = (outcome == 0) ? "acknowledged before rst_n" :
+             (outcome == 1) ? "acknowledged in the window" : "cancelled";
+    trial_outcomes[outcome]++;
+
+    if (ack_rose_between(core_third_edge, core_release_time))
+      fail($sformatf("core trial %0d (%0.2f ns): reg_ack rose during rst_n after the third reg_clk edge",
+                     index, offset));
     if (!trial.seen)
       fail($sformatf("core trial %0d (%0.2f ns): transfer never acknowledged", index, offset));
-    else if (!acknowledged_before &&
-             trial.rise > core_release_time + (ACCESS_CYCLES + 4) * REG_PERIOD_NS)
+    else if (!kept && trial.rise > core_release_time + (ACCESS_CYCLES + 4) * REG_PERIOD_NS)
       fail($sformatf("core trial %0d (%0.2f ns): served %0.1f ns after rst_n rose", index, offset,
                      trial.rise - core_release_time));
 
     if (kind == 0) begin
-      expected = acknowledged_before ? 32'h0 : value & 32'hffff;
+      expected = kept ? 32'h0 : value & 32'hffff;
       if (trial.first_done && trial.first_rdata !== expected)
         fail($sformatf("core trial %0d (%0.2f ns): first read after rst_n gives DOPPLER %h, expected %h",
                        index, offset, trial.first_rdata, expected));
       reg_access(1'b0, REG_DOPPLER, 32'h0, 1'b0, data);
       if (data !== expected)
-        fail($sformatf("core trial %0d (%0.2f ns): DOPPLER write %s reset, reads %h, expected %h", index,
-                       offset, acknowledged_before ? "acknowledged before" : "held across", data,
-                       expected));
+        fail($sformatf("core trial %0d (%0.2f ns): DOPPLER write %s, reads %h, expected %h", index,
+                       offset, ending, data, expected));
     end
+
     if (kind == 1) begin
       if (trial.first_done && trial.first_rdata !== 32'h0)
         fail($sformatf("core trial %0d (%0.2f ns): first read after rst_n gives DOPPLER %h", index,
                        offset, trial.first_rdata));
-      expected = acknowledged_before ? earlier & 32'hffff : 32'h0;
+      expected = kept ? earlier & 32'hffff : 32'h0;
       if (trial.rdata !== expected)
-        fail($sformatf("core trial %0d (%0.2f ns): DOPPLER read %s reset returns %h, expected %h", index,
-                       offset, acknowledged_before ? "acknowledged before" : "held across",
-                       trial.rdata, expected));
+        fail($sformatf("core trial %0d (%0.2f ns): DOPPLER read %s returns %h, expected %h", index,
+                       offset, ending, trial.rdata, expected));
     end
+
+    // an acknowledged write is at base and a cancelled one at word 0, served on the reset CODE_ADDR
     if (kind == 2) begin
-      expected = acknowledged_before ? 32'h0 : 32'h1;
+      expected = kept ? 32'h0 : 32'h1;
       if (trial.first_done && trial.first_rdata !== expected)
         fail($sformatf("core trial %0d (%0.2f ns): first read after rst_n gives CODE_ADDR %h, expected %h",
                        index, offset, trial.first_rdata, expected));
       reg_access(1'b0, REG_CODE_ADDR, 32'h0, 1'b0, data);
       if (data !== expected)
-        fail($sformatf("core trial %0d (%0.2f ns): CODE_DATA write %s reset leaves CODE_ADDR %h", index,
-                       offset, acknowledged_before ? "acknowledged before" : "held across", data));
-      if (!acknowledged_before) begin
-        reg_access(1'b1, REG_CODE_ADDR, 32'h0, 1'b0, data);
-        reg_access(1'b0, REG_CODE_DATA, 32'h0, 1'b0, data);
-        if (data !== value)
-          fail($sformatf("core trial %0d (%0.2f ns): code word 0 reads %h after the served write of %h",
-                         index, offset, data, value));
-      end
+        fail($sformatf("core trial %0d (%0.2f ns): CODE_DATA write %s leaves CODE_ADDR %h, expected %h",
+                       index, offset, ending, data, expected));
+      reg_access(1'b1, REG_CODE_ADDR, 32'h0, 1'b0, data);
+      reg_access(1'b0, REG_CODE_DATA, 32'h0, 1'b0, data);
+      if (data !== (kept ? earlier : value))
+        fail($sformatf("core trial %0d (%0.2f ns): code word 0 reads %h after a write of %h %s", index,
+                       offset, data, value, ending));
+      reg_access(1'b1, REG_CODE_ADDR, base, 1'b0, data);
+      reg_access(1'b0, REG_CODE_DATA, 32'h0, 1'b0, data);
+      if (kept ? (data !== value) : (data !== value && data !== earlier))
+        fail($sformatf("core trial %0d (%0.2f ns): code word %0d reads %h after a write of %h %s", index,
+                       offset, base, data, value, ending));
     end
     trial_active = 1'b0;
   endtask
@@ -1113,14 +1222,14 @@
     set_watchdog(4, 60000);
     for (int index = 0; index < 150; index++)
       core_trial(index, -40.0 + 4.57 * index, index % 3);
-    print_outcomes("150 rst_n trials");
+    print_core_outcomes("150 rst_n trials");
 
     // the same with scan_mode high, where the reset synchronizers pass rst_n straight through
     scan_mode = 1'b1;
     for (int index = 0; index < 60; index++)
       core_trial(150 + index, 3.3 * index, index % 2);
     scan_mode = 1'b0;
-    print_outcomes("60 rst_n trials with scan_mode high");
+    print_core_outcomes("60 rst_n trials with scan_mode high");
 
     // a full sweep, then rst_n in the middle of the next sweep and of a code read
     load_case("workload");
@@ -1152,8 +1261,11 @@
         handoff_rearm = 1'b0;
       end
     join
-    if (ack_rose_between(core_assert_time, core_release_time))
-      fail("reg_ack rose during rst_n in a sweep");
+    if (ack_rose_between(core_third_edge, core_release_time))
+      fail("reg_ack rose during rst_n in a sweep after the third reg_clk edge");
+    if (trial.rdata !== ((trial.seen && trial.rise <= core_third_edge) ? 32'h1 : 32'h0))
+      fail($sformatf("SWEEPS read acknowledged at %0.3f ns around rst_n in a sweep returns %h", trial.rise,
+                     trial.rdata));
     if (trial.first_done && trial.first_rdata !== 32'h0)
       fail($sformatf("first STATUS read after rst_n gives %h", trial.first_rdata));
     for (int address = 1; address < 8; address++)
@@ -1280,6 +1392,9 @@
     trial_active = 1'b0;
   endtask
 
+  // With rst_n first, reg_ack may still rise up to the third reg_clk edge after it or until reg_rst_n
+  // falls. An acknowledge that reg_rst_n takes away unseen leaves the write performed before the
+  // resets and again after them.
   task automatic both_trial(input int index, input real offset, input real skew);
     trial_t      trial;
     logic [31:0] data;
@@ -1287,34 +1402,53 @@
     int          base = 2 + random32() % 500;
     real         first_assert;
     real         last_release;
-    bit          acknowledged_before;
+    real         window_end;
+    int          outcome;
+    bit          kept;
+    bit          performed;
 
     trial_active = 1'b1;
     reg_access(1'b1, REG_CODE_ADDR, 32'h0, 1'b0, data);
     reg_access(1'b1, REG_CODE_DATA, ~value, 1'b0, data);
     reg_access(1'b1, REG_CODE_ADDR, base, 1'b0, data);
+    reg_access(1'b1, REG_CODE_DATA, ~value, 1'b0, data);
+    reg_access(1'b1, REG_CODE_ADDR, base, 1'b0, data);
     reset_trial(1'b1, 1'b1, offset, skew, 1'b1, REG_CODE_DATA, value, 1'b0, REG_CODE_ADDR, trial);
     first_assert = (core_assert_time < port_assert_time) ? core_assert_time : port_assert_time;
     last_release = (core_release_time > port_release_time) ? core_release_time : port_release_time;
-    acknowledged_before = trial.seen && trial.rise < first_assert;
-    trial_outcomes[acknowledged_before ? 0 : 1]++;
-    if (ack_rose_between(first_assert, last_release))
+    window_end = first_assert;
+    if (core_assert_time < port_assert_time)
+      window_end = (core_third_edge < port_assert_time) ? core_third_edge : port_assert_time;
+    outcome = (trial.seen && trial.rise < first_assert) ? 0 :
+              (trial.seen && trial.rise <= window_end) ? 1 : 2;
+    kept = (outcome < 2);
+    performed = ack_rose_between(0.0, window_end + 0.001);
+    trial_outcomes[outcome]++;
+    if (outcome == 2 && performed)
+      trial_outcomes[3]++;
+
+    if (ack_rose_between(window_end, last_release))
       fail($sformatf("both trial %0d (%0.2f ns, skew %0.1f): reg_ack rose during the resets", index,
                      offset, skew));
-    if (!acknowledged_before && (!trial.seen || trial.rise < last_release))
+    if (!kept && (!trial.seen || trial.rise < last_release))
       fail($sformatf("both trial %0d (%0.2f ns, skew %0.1f): held write not served after the resets",
                      index, offset, skew));
     reg_access(1'b0, REG_CODE_ADDR, 32'h0, 1'b0, data);
-    if (data !== (acknowledged_before ? 32'h0 : 32'h1))
+    if (data !== (kept ? 32'h0 : 32'h1))
       fail($sformatf("both trial %0d (%0.2f ns, skew %0.1f): CODE_ADDR %h after a write %s", index,
-                     offset, skew, data, acknowledged_before ? "acknowledged before" : "held across"));
-    if (!acknowledged_before) begin
-      reg_access(1'b1, REG_CODE_ADDR, 32'h0, 1'b0, data);
-      reg_access(1'b0, REG_CODE_DATA, 32'h0, 1'b0, data);
-      if (data !== value)
-        fail($sformatf("both trial %0d (%0.2f ns, skew %0.1f): word 0 reads %h, expected %h", index,
-                       offset, skew, data, value));
-    end
+                     offset, skew, data, kept ? "acknowledged before the resets" : "held across"));
+
+    // an acknowledged write is at base, and a held one at word 0 after the resets
+    reg_access(1'b1, REG_CODE_ADDR, 32'h0, 1'b0, data);
+    reg_access(1'b0, REG_CODE_DATA, 32'h0, 1'b0, data);
+    if (data !== (kept ? ~value : value))
+      fail($sformatf("both trial %0d (%0.2f ns, skew %0.1f): word 0 reads %h, expected %h", index,
+                     offset, skew, data, kept ? ~value : value));
+    reg_access(1'b1, REG_CODE_ADDR, base, 1'b0, data);
+    reg_access(1'b0, REG_CODE_DATA, 32'h0, 1'b0, data);
+    if (performed ? (data !== value) : (data !== value && data !== ~value))
+      fail($sformatf("both trial %0d (%0.2f ns, skew %0.1f): word %0d reads %h after a write of %h%s", index,
+                     offset, skew, base, data, value, performed ? " acknowledged before the resets" : ""));
     trial_active = 1'b0;
   endtask
 
@@ -1352,7 +1486,9 @@
     // both resets at their minimum lengths
     for (int k = 0; k < 60; k++)
       both_trial(k, -40.0 + 11.3 * k, -100.0 + 50.0 * (k % 5));
-    print_outcomes("60 trials of both resets");
+    $display("60 trials of both resets: %0d acknowledged before the resets, %0d acknowledged in the window, %0d served after them (%0d performed before as well)",
+             trial_outcomes[0], trial_outcomes[1], trial_outcomes[2], trial_outcomes[3]);
+    trial_outcomes = '{0, 0, 0, 0};
 
     // both resets during a sweep
     enable();
@@ -1602,7 +1738,7 @@
         if (pass + 1 == reset_pass && read == reset_read) begin
           reset_trial(1'b1, 1'b0, reset_offset, 0.0, 1'b0, address, 32'h0, 1'b0, REG_CAND_STATUS, trial);
           data = trial.rdata;
-          reset_acknowledged = trial.seen && trial.rise < core_assert_time;
+          reset_acknowledged = trial.seen && trial.rise <= core_third_edge;
           if (trial.first_done && trial.first_rdata !== NEW)
             fail($sformatf("first CAND_STATUS read after rst_n gives %h", trial.first_rdata));
         end
@@ -1631,7 +1767,7 @@
     if (pass_is(last, -1))
       accepted = "the empty list";
     if (reset_pass > 0 && reset_acknowledged)
-      served = ", the read acknowledged before rst_n";
+      served = ", the read acknowledged by the third reg_clk edge after rst_n";
     else if (reset_pass > 0)
       served = ", the read served after rst_n";
     $display("%s: %0d passes, CAND_STATUS %h first and %h last, %s accepted%s", what, passes,
@@ -1649,7 +1785,7 @@
 
     if (reset_read == 16 && reset_acknowledged) begin
       if (pass_status[hit] !== status_held || passes != reset_pass || !pass_is(hit, held))
-        fail($sformatf("%s: CAND_STATUS read acknowledged before rst_n gives %h after %0d passes",
+        fail($sformatf("%s: CAND_STATUS read acknowledged around rst_n gives %h after %0d passes",
                        what, pass_status[hit], passes));
       return;
     end
@@ -1899,10 +2035,24 @@
     $display("test %s, seed %0d, clk %0.3f ns, reg_clk phase %0.2f ns", test_name, seed, period_ns,
              reg_phase_ns);
     fork
-      forever #(period_ns / 2.0) clk = ~clk;
+      forever begin
+        #(period_ns / 2.0) clk = ~clk;
+        if (!clk && clocks_stopped) begin
+          clk_parked = 1'b1;
+          wait (!clocks_stopped);
+          clk_parked = 1'b0;
+        end
+      end
       begin
         #(reg_phase_ns);
-        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
+        forever begin
+          #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
+          if (!reg_clk && clocks_stopped) begin
+            reg_clk_parked = 1'b1;
+            wait (!clocks_stopped);
+            reg_clk_parked = 1'b0;
+          end
+        end
       end
     join_none
 
