diff -ru a/rtl/awg_channel.sv b/rtl/awg_channel.sv
--- a/rtl/awg_channel.sv	2026-12-23 18:29:05.482589210 +0000
+++ b/rtl/awg_channel.sv	2026-12-23 18:29:14.977654611 +0000
@@ -555,10 +555,12 @@
 
   logic        dump_valid;
   logic [5:0]  dump_bin;
+  logic        dump_stale;
   logic [31:0] dump_ci;
   logic [31:0] dump_cq;
   logic        window_open;
   logic [5:0]  window_bin;
+  logic        window_commit;
 
   sideband_correlator u_sideband_correlator (
     .clk             (dac_clk),
@@ -575,8 +577,10 @@
     .cfg_image_step  (cfg_image_step),
     .cfg_cal_window  (cfg_cal_window),
     .cfg_cal_latency (cfg_cal_latency),
+    .window_commit   (window_commit),
     .dump_valid      (dump_valid),
     .dump_bin        (dump_bin),
+    .dump_stale      (dump_stale),
     .dump_ci         (dump_ci),
     .dump_cq         (dump_cq),
     .window_open     (window_open),
@@ -597,10 +601,12 @@
     .cfg_cal_latency   (cfg_cal_latency),
     .dump_valid        (dump_valid),
     .dump_bin          (dump_bin),
+    .dump_stale        (dump_stale),
     .dump_ci           (dump_ci),
     .dump_cq           (dump_cq),
     .window_open       (window_open),
     .window_bin        (window_bin),
+    .window_commit     (window_commit),
     .cal_req           (cal_req),
     .cal_write         (cal_write),
     .cal_bin           (cal_bin),
diff -ru a/rtl/calibration_loop.sv b/rtl/calibration_loop.sv
--- a/rtl/calibration_loop.sv	2026-12-23 18:29:05.482430683 +0000
+++ b/rtl/calibration_loop.sv	2026-12-23 18:29:21.075525952 +0000
@@ -22,10 +22,12 @@
   input  logic [3:0]           cfg_cal_latency,
   input  logic                 dump_valid,
   input  logic [5:0]           dump_bin,
+  input  logic                 dump_stale,
   input  logic [31:0]          dump_ci,
   input  logic [31:0]          dump_cq,
   input  logic                 window_open,
   input  logic [5:0]           window_bin,
+  output logic                 window_commit,
   input  logic                 cal_req,
   input  logic                 cal_write,
   input  logic [5:0]           cal_bin,
@@ -208,13 +210,12 @@
   logic         read_b_valid;
   logic [5:0]   read_b_bin;
   logic         recent_commit [2];
-  logic         recent_window [2];
   logic [5:0]   recent_bin [2];
-  logic [63:0]  discard;
 
   // Step
   logic         capture_valid;
   logic [5:0]   capture_bin;
+  logic         capture_stale;
   logic [31:0]  capture_ci;
   logic [31:0]  capture_cq;
   logic         tap_in_range;
@@ -303,15 +304,11 @@
       read_b_valid <= 1'b0;
       recent_commit[0] <= 1'b0;
       recent_commit[1] <= 1'b0;
-      recent_window[0] <= 1'b0;
-      recent_window[1] <= 1'b0;
     end else begin
       read_a_valid <= read_go;
       read_b_valid <= read_a_valid;
       recent_commit[0] <= commit_go;
       recent_commit[1] <= recent_commit[0];
-      recent_window[0] <= commit_go && window_open && window_bin == cal_bin;
-      recent_window[1] <= recent_window[0];
     end
   end
 
@@ -323,21 +320,11 @@
   end
 
   // A commit discards the window of its bin that is open as it lands, which
-  // was measured with the old entry. Dumps taken on the edge before the
-  // commit, on its edge and on the edge after it come from windows that ended
-  // before the commit, and their steps are dropped.
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      discard <= '0;
-    end else begin
-      if (capture_valid) begin
-        discard[capture_bin] <= 1'b0;
-      end
-      if (recent_window[1]) begin
-        discard[recent_bin[1]] <= 1'b1;
-      end
-    end
-  end
+  // was measured with the old entry. The correlator marks that window, and
+  // the mark comes back with its dump or ends with it. Dumps taken on the edge
+  // before the commit, on its edge and on the edge after it come from windows
+  // that ended before the commit, and their steps are dropped.
+  assign window_commit = commit_go && window_open && window_bin == cal_bin;
 
   // Dump capture
   always_ff @(posedge clk) begin
@@ -350,6 +337,7 @@
 
   always_ff @(posedge clk) begin
     capture_bin <= dump_bin;
+    capture_stale <= dump_stale;
     capture_ci <= dump_ci;
     capture_cq <= dump_cq;
   end
@@ -364,7 +352,7 @@
                     && tap_in_range
                     && history_valid[0]
                     && source.bin == capture_bin
-                    && !discard[capture_bin]
+                    && !capture_stale
                     && !commit_met;
   assign stepped_re = step_tap(source.re, capture_ci, source.shift, 1'b0);
   assign stepped_im = step_tap(source.im, capture_cq, source.shift, 1'b1);
diff -ru a/rtl/sideband_correlator.sv b/rtl/sideband_correlator.sv
--- a/rtl/sideband_correlator.sv	2026-12-23 18:29:05.481272795 +0000
+++ b/rtl/sideband_correlator.sv	2026-12-23 18:29:14.977243552 +0000
@@ -2,7 +2,8 @@
 // Each monitor sample is multiplied by the cosine and sine of its bin's image
 // reference and summed over windows of whole groups. The segment markers are
 // delayed on clk_q to meet the monitor, where the window rule also runs, and
-// cross to clk_dac once per group. A finished window is dumped to clk_q.
+// cross to clk_dac once per group. A finished window is dumped to clk_q,
+// marked stale when an entry commit of its bin landed while it was open.
 module sideband_correlator (
   input  logic        clk,
   input  logic        rst_n,
@@ -18,8 +19,10 @@
   input  logic [31:0] cfg_image_step,
   input  logic [9:0]  cfg_cal_window,
   input  logic [3:0]  cfg_cal_latency,
+  input  logic        window_commit,
   output logic        dump_valid,
   output logic [5:0]  dump_bin,
+  output logic        dump_stale,
   output logic [31:0] dump_ci,
   output logic [31:0] dump_cq,
   output logic        window_open,
@@ -62,6 +65,7 @@
   logic        window_closes;
   logic        window_restart;
   logic        window_dump;
+  logic        window_stale;
 
   // clk_dac side
   logic [1:0]  phase;
@@ -77,6 +81,7 @@
   logic        capture_restart;
   logic        capture_dump;
   logic [5:0]  capture_bin;
+  logic        capture_stale;
 
   logic        group_first;
   logic [31:0] group_step;
@@ -85,8 +90,10 @@
   logic        group_restart;
   logic        group_dump;
   logic [5:0]  group_bin;
+  logic        group_stale;
   logic        ending_dump;
   logic [5:0]  ending_bin;
+  logic        ending_stale;
 
   logic [31:0] image;
   logic [11:0] reference;
@@ -182,23 +189,29 @@
                        || marker_start[WINDOW_TAP];
   assign window_closes = (11'(window_count) + 11'd1) >= 11'(cfg_cal_window);
 
+  // The stale mark belongs to the window in progress, so a window that ends
+  // without its dump takes the mark with it.
   always_ff @(posedge clk_q) begin
     if (!rst_q_n) begin
       window_open <= 1'b0;
       window_restart <= 1'b1;
       window_dump <= 1'b0;
+      window_stale <= 1'b0;
     end else if (!marker_valid[WINDOW_TAP]) begin
       window_open <= 1'b0;
       window_restart <= 1'b1;
       window_dump <= 1'b0;
+      window_stale <= 1'b0;
     end else if (window_starts) begin
       window_open <= cfg_cal_window != 10'd0;
       window_restart <= 1'b1;
       window_dump <= cfg_cal_window == 10'd0;
+      window_stale <= 1'b0;
     end else begin
       window_open <= !window_closes;
       window_restart <= 1'b0;
       window_dump <= window_closes;
+      window_stale <= window_stale || window_commit;
     end
   end
 
@@ -232,6 +245,7 @@
     capture_restart <= window_restart;
     capture_dump <= window_dump;
     capture_bin <= window_bin;
+    capture_stale <= window_stale;
   end
 
   // Group fields for the image reference. The phase is used one cycle after
@@ -271,7 +285,9 @@
   always_ff @(posedge window_clk) begin
     group_restart <= capture_restart;
     group_bin <= capture_bin;
+    group_stale <= capture_stale;
     ending_bin <= group_bin;
+    ending_stale <= group_stale;
   end
 
   always_ff @(posedge clk) begin
@@ -356,6 +372,7 @@
 
   always_ff @(posedge dump_clk) begin
     dump_bin <= ending_bin;
+    dump_stale <= ending_stale;
     dump_ci <= sum_i_next;
     dump_cq <= sum_q_next;
   end
