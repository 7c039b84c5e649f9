--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -28,6 +28,7 @@
   input  logic [9:0]  reg_cal_window,
   input  logic [3:0]  reg_cal_latency,
   input  logic        static_written,
+  input  logic        walk_error_clear,
   output logic [4:0]  status,
 
   // clk_q side
@@ -44,6 +45,7 @@
   output logic [1:0]  cfg_cal_tap,
   output logic        cfg_abort,
   output logic        configured,
+  output logic        q_running,
   input  logic        seq_busy,
   input  logic        seq_walk_error,
 
@@ -348,17 +350,41 @@
     end
   end
 
+  // WALK_ERROR is sticky. It is set while the synchronized flag is high and
+  // held until software writes 1 to it, and a set on the edge of that write
+  // wins. After presetn the flag counts only once it has been seen low, since
+  // with clk_dac stopped it can still hold an error from before the reset, and
+  // the synchronizer shows its reset value for its first two edges.
+  logic walk_error_armed;
+  logic walk_error_sticky;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_p_n) begin
+      walk_error_armed <= 1'b0;
+      walk_error_sticky <= 1'b0;
+    end else begin
+      if (primed == 2'd3 && !walk_error_p) begin
+        walk_error_armed <= 1'b1;
+      end
+      if (walk_error_armed && walk_error_p) begin
+        walk_error_sticky <= 1'b1;
+      end else if (walk_error_clear) begin
+        walk_error_sticky <= 1'b0;
+      end
+    end
+  end
+
   // STATUS: READY, LOAD_PENDING, BUSY, WALK_ERROR, CONVERTER_RESET
   logic load_pending;
 
   assign load_pending = load_wanted | (load_state != LOAD_IDLE);
-  // The bits from clk_q count only while rst_n, seen on pclk, is released:
-  // with clk_dac stopped the clk_q registers and their synchronized copies
-  // never take their reset.
+  // BUSY counts only while rst_n, seen on pclk, is released: with clk_dac
+  // stopped the clk_q registers and their synchronized copies never take
+  // their reset.
   logic converter_up_p;
 
   assign converter_up_p = converter_running_p & converter_released_p;
-  assign status = {~converter_up_p, walk_error_p & converter_up_p, busy_p & converter_up_p, load_pending,
+  assign status = {~converter_up_p, walk_error_sticky, busy_p & converter_up_p, load_pending,
                    converter_up_p & configured_p & ~load_pending};
 
   //==========================================================================
@@ -547,8 +573,6 @@
   // clear for two clk_q edges after rst_n is released or clk_dac runs again,
   // and by then the domain reset holds them. These flops are not on a scan
   // chain, because a scan flop has no asynchronous clear.
-  logic q_running;
-
   release_synchronizer u_q_release (
     .clk      (clk_q),
     .rst_n    (rst_n),
--- a/rtl/awg_channel.sv
+++ b/rtl/awg_channel.sv
@@ -145,6 +145,7 @@
   logic [9:0]  reg_cal_window;
   logic [3:0]  reg_cal_latency;
   logic        static_written;
+  logic        walk_error_clear;
   logic [4:0]  status;
 
   control_registers u_control_registers (
@@ -177,6 +178,7 @@
     .reg_cal_window      (reg_cal_window),
     .reg_cal_latency     (reg_cal_latency),
     .static_written      (static_written),
+    .walk_error_clear    (walk_error_clear),
     .status              (status)
   );
 
@@ -190,6 +192,7 @@
   logic [1:0]  cfg_cal_tap;
   logic        cfg_abort;
   logic        configured;
+  logic        q_running;
   logic        seq_busy;
   logic        seq_walk_error;
   logic        bridge_request;
@@ -231,6 +234,7 @@
     .reg_cal_window      (reg_cal_window),
     .reg_cal_latency     (reg_cal_latency),
     .static_written      (static_written),
+    .walk_error_clear    (walk_error_clear),
     .status              (status),
     .clk_q               (clk_q),
     .rst_q_n             (rst_q_n),
@@ -245,6 +249,7 @@
     .cfg_cal_tap         (cfg_cal_tap),
     .cfg_abort           (cfg_abort),
     .configured          (configured),
+    .q_running           (q_running),
     .seq_busy            (seq_busy),
     .seq_walk_error      (seq_walk_error),
     .bridge_request      (bridge_request),
@@ -331,6 +336,7 @@
     .descriptor_address    (descriptor_address),
     .descriptor_write_data (descriptor_write_data),
     .descriptor_read_data  (descriptor_read_data),
+    .error_counting        (q_running),
     .busy                  (seq_busy),
     .walk_error            (seq_walk_error),
     .seq_valid             (seq_valid),
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -36,6 +36,7 @@
   output logic [9:0]  reg_cal_window,
   output logic [3:0]  reg_cal_latency,
   output logic        static_written,
+  output logic        walk_error_clear,
   input  logic [4:0]  status
 );
 
@@ -139,6 +140,9 @@
 
   assign write_now = psel & penable & pready & pwrite & register_access;
 
+  // STATUS ignores writes but for a 1 written to WALK_ERROR, which clears it
+  assign walk_error_clear = write_now & (offset == OFFSET_STATUS) & pstrb[0] & pwdata[3];
+
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       write_mask[8*lane +: 8] = {8{pstrb[lane]}};
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -44,6 +44,7 @@
   input  logic [45:0]  descriptor_read_data,
 
   // Status
+  input  logic         error_counting,
   output logic         busy,
   output logic         walk_error,
 
@@ -301,16 +302,35 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       release_toggle <= 1'b0;
+    end else if (release_now) begin
+      release_toggle <= ~release_toggle;
+    end
+  end
+
+  // Walk error flag for STATUS. It stands for three cycles after the last
+  // sample of each walk that ends in an error, longer than a pclk period, so
+  // the status synchronizer never misses it. An error counts only while the
+  // clk_q copy of rst_n is released: after rst_n pulses with clk_dac stopped,
+  // the first edges run on stale state and can finish a walk that rst_n ended.
+  // The delay line has no reset, so it only extends a flag that is up, or
+  // starts one while that copy is released, by when its first two edges have
+  // flushed it. A flag that is up as rst_n falls still runs its three cycles,
+  // since the copy clears at once and would otherwise cut it short.
+  logic       walk_error_event;
+  logic [1:0] walk_error_delay;
+
+  assign walk_error_event = issue & issue_segment_end & issue_walk_error & error_counting;
+
+  always_ff @(posedge clk) begin
+    walk_error_delay <= {walk_error_delay[0], walk_error_event};
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       walk_error <= 1'b0;
     end else begin
-      if (release_now) begin
-        release_toggle <= ~release_toggle;
-      end
-      if (issue && issue_segment_end && issue_walk_error) begin
-        walk_error <= 1'b1;
-      end else if (issue && issue_pulse_start) begin
-        walk_error <= 1'b0;
-      end
+      walk_error <= walk_error_event |
+                    ((walk_error_delay[0] | walk_error_delay[1]) & (error_counting | walk_error));
     end
   end
 
