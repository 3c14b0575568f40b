--- a/rtl/acq_registers.sv
+++ b/rtl/acq_registers.sv
@@ -39,6 +39,8 @@
   localparam logic [7:0] CODE_DATA = 8'h05;
   localparam logic [7:0] DROPPED = 8'h06;
   localparam logic [7:0] SWEEPS = 8'h07;
+  localparam logic [7:0] CAND_STATUS = 8'h09;
+  localparam logic [7:0] REVISION = 8'h0A;
 
   logic        request_seen;
   logic        overrun;
@@ -144,23 +146,57 @@
     end
   end
 
+  // candidate status
+  // the two flags hold by feedback on the ungated clock and the clears are built from the read-data
+  // load, because a metal-only change can only rewire a spare flip-flop's d, q and reset or set pins
+  logic rdata_load;
+  logic candidate_new;
+  logic candidate_missed;
+  logic status_write;
+  logic clear_new;
+  logic clear_missed;
+
+  assign rdata_load = access | code_read_wait[3];
+  assign status_write = rdata_load & write & (address == CAND_STATUS);
+  assign clear_new = status_write & wdata[0];
+  assign clear_missed = status_write & wdata[1];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      candidate_new <= 1'b1;
+      candidate_missed <= 1'b0;
+    end else begin
+      candidate_new <= handoff_fire | (candidate_new & ~clear_new);
+      candidate_missed <= (handoff_fire & candidate_new) | (candidate_missed & ~clear_missed);
+    end
+  end
+
+  // status and revision bits
+  // they are ORed in after the write and code-data selection, where the patch can reach the d pins
+  logic        status_read;
+  logic        revision_read;
+  logic [31:0] status_word;
+
+  assign status_read = ~write & (address == CAND_STATUS);
+  assign revision_read = ~write & (address == REVISION);
+  assign status_word = {30'd0, status_read & candidate_missed, (status_read & candidate_new) | revision_read};
+
   // read data
   // access is low while a code read waits, so the two loads never meet
   logic rdata_clk;
+  logic [31:0] rdata_next;
 
   acq_clock_gate u_rdata_gate (
     .clk         (clk),
-    .enable      (access | code_read_wait[3]),
+    .enable      (rdata_load),
     .test_enable (scan_en),
     .gated_clk   (rdata_clk)
   );
 
+  assign rdata_next = (code_read_wait[3] ? code_rdata : (write ? wdata : read_value)) | status_word;
+
   always_ff @(posedge rdata_clk) begin
-    if (code_read_wait[3]) begin
-      rdata <= code_rdata;
-    end else begin
-      rdata <= write ? wdata : read_value;
-    end
+    rdata <= rdata_next;
   end
 
   // control and configuration
