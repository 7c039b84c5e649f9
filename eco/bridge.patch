--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -48,7 +48,7 @@
   input  logic        seq_walk_error,
 
   // Amplitude and descriptor access through the sequencer
-  output logic        bridge_request,
+  output logic        bridge_request_gated,
   output logic        bridge_descriptor,
   output logic        bridge_write,
   output logic [2:0]  bridge_bank,
@@ -59,7 +59,7 @@
   input  logic [63:0] bridge_read_data,
 
   // Calibration memory access
-  output logic        cal_req,
+  output logic        cal_req_gated,
   output logic        cal_write,
   output logic [5:0]  cal_bin,
   output logic [1:0]  cal_word,
@@ -139,6 +139,15 @@
   assign mem_immediate = strobe_error | (staging_only & converter_running_p);
   assign mem_immediate_error = strobe_error;
 
+  // Access held for clk_q
+  logic        access_pending;
+  logic        access_staging;
+  logic [1:0]  access_target;
+  logic        access_write;
+  logic [10:0] access_index;
+  logic [1:0]  access_word;
+  logic [63:0] access_data;
+
   // Low-half staging, shared by amplitudes and descriptors
   logic [31:0] staged_low;
   logic        stage_now;
@@ -151,15 +160,6 @@
     end
   end
 
-  // Access held for clk_q
-  logic        access_pending;
-  logic        access_staging;
-  logic [1:0]  access_target;
-  logic        access_write;
-  logic [10:0] access_index;
-  logic [1:0]  access_word;
-  logic [63:0] access_data;
-
   typedef enum logic [1:0] {
     PCLK_IDLE,
     PCLK_REQUEST,
@@ -410,7 +410,26 @@
     end
   end
 
-  // Memory access
+  // Memory access. rst_n clears q_running at once, also while clk_dac is
+  // stopped, and the requests to the memories are gated with it. A request
+  // held from before the reset then never reaches a memory on the clk_q edges
+  // before the domain reset takes over, and rst_q_n keeps the gate closed
+  // until the domain leaves reset.
+  logic q_running;
+  logic q_live;
+  logic bridge_request;
+  logic cal_req;
+
+  release_synchronizer u_q_release (
+    .clk      (clk_q),
+    .rst_n    (rst_n),
+    .released (q_running)
+  );
+
+  assign q_live = q_running & rst_q_n;
+  assign bridge_request_gated = bridge_request & q_live;
+  assign cal_req_gated = cal_req & q_live;
+
   typedef enum logic [2:0] {
     ACCESS_DRAIN,
     ACCESS_IDLE,
--- a/rtl/awg_channel.sv
+++ b/rtl/awg_channel.sv
@@ -247,7 +247,7 @@
     .configured          (configured),
     .seq_busy            (seq_busy),
     .seq_walk_error      (seq_walk_error),
-    .bridge_request      (bridge_request),
+    .bridge_request_gated (bridge_request),
     .bridge_descriptor   (bridge_descriptor),
     .bridge_write        (bridge_write),
     .bridge_bank         (bridge_bank),
@@ -256,7 +256,7 @@
     .bridge_grant        (bridge_grant),
     .bridge_read_valid   (bridge_read_valid),
     .bridge_read_data    (bridge_read_data),
-    .cal_req             (cal_req),
+    .cal_req_gated       (cal_req),
     .cal_write           (cal_write),
     .cal_bin             (cal_bin),
     .cal_word            (cal_word),
