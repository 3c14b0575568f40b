--- a/rtl/acq_register_port.sv
+++ b/rtl/acq_register_port.sv
@@ -20,11 +20,11 @@
   logic core_ready;
   logic response_seen;
 
-  // the core reset clears the response synchronizer at once, so that no acknowledge
-  // can follow a reset that undid the access
+  // The core reset reaches the handshake through its synchronizer only, in both directions. A
+  // direct clear would change complete inside the setup window of the reg_clk registers.
   acq_sync u_response_sync (
     .clk   (reg_clk),
-    .rst_n (core_rst_n),
+    .rst_n (rst_n),
     .d     (response),
     .q     (response_seen)
   );
--- a/rtl/bodensee_acq.sv
+++ b/rtl/bodensee_acq.sv
@@ -37,7 +37,6 @@
   // resets
   logic core_rst_n;
   logic port_rst_n;
-  logic bridge_rst_n;
 
   acq_reset_sync u_core_reset (
     .clk         (clk),
@@ -53,14 +52,6 @@
     .reset_out_n (port_rst_n)
   );
 
-  // core reset asserted with rst_n and released on reg_clk
-  acq_reset_sync u_bridge_reset (
-    .clk         (reg_clk),
-    .scan_mode   (scan_mode),
-    .reset_in_n  (rst_n),
-    .reset_out_n (bridge_rst_n)
-  );
-
   // register path
   logic        request;
   logic        request_write;
@@ -81,7 +72,7 @@
   acq_register_port u_register_port (
     .reg_clk    (reg_clk),
     .rst_n      (port_rst_n),
-    .core_rst_n (bridge_rst_n),
+    .core_rst_n (rst_n),
     .scan_en    (scan_en),
     .reg_req    (reg_req),
     .reg_write  (reg_write),
--- a/rtl/acq_registers.sv
+++ b/rtl/acq_registers.sv
@@ -48,6 +48,8 @@
   logic [15:0] dropped_count;
   logic [15:0] sweep_count;
   logic [3:0]  code_read_wait;
+  logic [2:0]  code_write_wait;
+  logic        idle;
   logic [3:0]  saved_valid;
   logic [8:0]  saved_code_phase [4];
   logic [7:0]  saved_doppler [4];
@@ -66,13 +68,14 @@
   // access decode
   // address, write and wdata are held by the port from before request rises until response is seen
   logic access;
+  logic response_next;
   logic locked;
   logic configuration;
   logic refused;
   logic write_enable;
   logic code_access;
 
-  assign access = request_seen & ~response & ~(|code_read_wait);
+  assign access = request_seen & idle;
   assign locked = enable | busy;
   assign configuration = (address == DOPPLER) | (address == CODE_ADDR) | (address == CODE_DATA);
   assign refused = write & configuration & locked;
@@ -80,23 +83,25 @@
   assign code_access = access & (address == CODE_DATA) & ~refused;
 
   // handshake and code memory requests
+  // A code write is answered after the edge that closes it at the macro, so a core reset that
+  // disturbs the write also takes its response away, and the port serves the transfer again.
+  // idle is ~response with no code access waiting, held in a flip-flop that the reset clears:
+  // the assertion of rst_n can then end a read-data load but never start one.
+  assign response_next = (response & request_seen) | (access & ~code_access) | code_read_wait[3] | code_write_wait[2];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       response <= 1'b0;
+      idle <= 1'b0;
       code_select <= 1'b0;
       code_read_wait <= '0;
+      code_write_wait <= '0;
     end else begin
+      response <= response_next;
+      idle <= ~response_next & ~(|code_read_wait[2:0]) & ~(|code_write_wait[1:0]) & ~code_access;
       code_select <= code_access;
       code_read_wait <= {code_read_wait[2:0], code_access & ~write};
-      if (access & (write | (address != CODE_DATA))) begin
-        response <= 1'b1;
-      end
-      if (code_read_wait[3]) begin
-        response <= 1'b1;
-      end
-      if (response & ~request_seen) begin
-        response <= 1'b0;
-      end
+      code_write_wait <= {code_write_wait[1:0], code_access & write};
     end
   end
 
