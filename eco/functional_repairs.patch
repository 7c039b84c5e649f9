--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -19,6 +19,7 @@
   output logic        mem_immediate_error,
   output logic        mem_done,
   output logic        mem_error,
+  output logic        mem_cut,
   output logic [31:0] mem_read_data,
   input  logic [3:0]  reg_control,
   input  logic [31:0] reg_ftw_base,
@@ -79,10 +80,13 @@
   //==========================================================================
   // pclk side
 
-  // Converter reset as seen from pclk. rst_n clears this chain at once, so an
-  // access that starts in reset is refused; the clk_q reset and the divider's
-  // ready flag, each synchronized, tell when the converter side is back.
+  // Converter reset as seen from pclk, so an access that starts in reset is
+  // refused; the clk_q reset and the divider's ready flag, each synchronized,
+  // tell when the converter side is back. The flag changes only on pclk
+  // edges, so that the many registers reading it agree on the edge at which
+  // rst_n is seen.
   logic       converter_running_p;
+  logic       converter_running_now;
   logic       q_released_p;
   logic       clocks_ready_p;
   logic       converter_released_p;
@@ -90,10 +94,11 @@
   logic       busy_p;
   logic       walk_error_p;
 
-  release_synchronizer u_converter_release (
-    .clk      (pclk),
-    .rst_n    (rst_n),
-    .released (converter_running_p)
+  release_retime u_converter_release (
+    .clk          (pclk),
+    .rst_n        (rst_n),
+    .released     (converter_running_p),
+    .released_now (converter_running_now)
   );
 
   synchronizer #(.WIDTH(5)) u_status_sync (
@@ -231,6 +236,18 @@
   assign mem_error = refuse_now | abort_now | (complete_now & access_result_error);
   assign mem_read_data = (complete_now & ~access_result_error) ? access_result : 32'd0;
 
+  // An access that completes on an edge just after rst_n fell, before the
+  // retimed flag shows it, still ends with pslverr and no data. This one flop
+  // takes that decision from the release chain itself, and the completer
+  // applies it to its response for the cycle of pready.
+  always_ff @(posedge pclk) begin
+    if (!rst_p_n) begin
+      mem_cut <= 1'b0;
+    end else begin
+      mem_cut <= complete_now & ~converter_running_now;
+    end
+  end
+
   always_ff @(posedge pclk) begin
     if (!rst_p_n) begin
       access_pending <= 1'b0;
@@ -245,6 +262,7 @@
 
       case (access_state)
         PCLK_IDLE: begin
+          access_request <= 1'b0;
           if (access_pending) begin
             reset_wait <= 1'b0;
             if (refuse_now || stage_now) begin
@@ -265,6 +283,7 @@
         end
 
         default: begin
+          access_request <= 1'b0;
           if (access_pending) begin
             reset_wait <= 1'b0;
             if (refuse_now) begin
@@ -320,6 +339,7 @@
 
       case (load_state)
         LOAD_IDLE: begin
+          load_request <= 1'b0;
           if (load_wanted && converter_released_p && !load_ack_p) begin
             load_request <= 1'b1;
             load_wanted <= static_written;
@@ -335,6 +355,7 @@
         end
 
         default: begin
+          load_request <= 1'b0;
           if (!load_ack_p) begin
             load_state <= LOAD_IDLE;
           end
@@ -377,7 +398,9 @@
   // STATUS: READY, LOAD_PENDING, BUSY, WALK_ERROR, CONVERTER_RESET
   logic load_pending;
 
-  assign load_pending = load_wanted | (load_state != LOAD_IDLE);
+  // A static write counts from its own edge, so that a STATUS read whose
+  // setup phase ends on the next edge already shows the load.
+  assign load_pending = static_written | load_wanted | (load_state != LOAD_IDLE);
   // BUSY counts only while rst_n, seen on pclk, is released: with clk_dac
   // stopped the clk_q registers and their synchronized copies never take
   // their reset.
@@ -393,9 +416,12 @@
   logic access_request_q;
   logic load_request_q;
 
+  // Requests from pclk. These synchronizers keep running through the clk_q
+  // reset, so that the drain states below see the real request and not a
+  // reset value.
   synchronizer #(.WIDTH(2)) u_request_sync (
     .clk   (clk_q),
-    .rst_n (rst_q_n),
+    .rst_n (1'b1),
     .d     ({access_request, load_request}),
     .q     ({access_request_q, load_request_q})
   );
--- a/rtl/awg_channel.sv
+++ b/rtl/awg_channel.sv
@@ -56,6 +56,7 @@
   logic clocks_ready;
   logic converter_reset_n;
   logic rst_dac_n;
+  logic rst_dac_early_n;
   logic rst_h_n;
   logic rst_q_n;
   logic rst_p_n;
@@ -95,31 +96,35 @@
   assign converter_reset_n = rst_n & clocks_ready_tree;
 
   reset_synchronizer u_reset_dac (
-    .clk       (dac_clk),
-    .rst_in_n  (converter_reset_n),
-    .test_mode (test_mode),
-    .rst_out_n (rst_dac_n)
+    .clk         (dac_clk),
+    .rst_in_n    (converter_reset_n),
+    .test_mode   (test_mode),
+    .rst_out_n   (rst_dac_n),
+    .rst_early_n (rst_dac_early_n)
   );
 
   reset_synchronizer u_reset_h (
-    .clk       (clk_h),
-    .rst_in_n  (converter_reset_n),
-    .test_mode (test_mode),
-    .rst_out_n (rst_h_n)
+    .clk         (clk_h),
+    .rst_in_n    (converter_reset_n),
+    .test_mode   (test_mode),
+    .rst_out_n   (rst_h_n),
+    .rst_early_n ()
   );
 
   reset_synchronizer u_reset_q (
-    .clk       (clk_q),
-    .rst_in_n  (converter_reset_n),
-    .test_mode (test_mode),
-    .rst_out_n (rst_q_n)
+    .clk         (clk_q),
+    .rst_in_n    (converter_reset_n),
+    .test_mode   (test_mode),
+    .rst_out_n   (rst_q_n),
+    .rst_early_n ()
   );
 
   reset_synchronizer u_reset_p (
-    .clk       (p_clk),
-    .rst_in_n  (presetn),
-    .test_mode (test_mode),
-    .rst_out_n (rst_p_n)
+    .clk         (p_clk),
+    .rst_in_n    (presetn),
+    .test_mode   (test_mode),
+    .rst_out_n   (rst_p_n),
+    .rst_early_n ()
   );
 
   assign apb_reset_n = rst_p_n;
@@ -136,6 +141,7 @@
   logic        mem_immediate_error;
   logic        mem_done;
   logic        mem_error;
+  logic        mem_cut;
   logic [31:0] mem_read_data;
   logic [3:0]  reg_control;
   logic [31:0] reg_ftw_base;
@@ -169,6 +175,7 @@
     .mem_immediate_error (mem_immediate_error),
     .mem_done            (mem_done),
     .mem_error           (mem_error),
+    .mem_cut             (mem_cut),
     .mem_read_data       (mem_read_data),
     .reg_control         (reg_control),
     .reg_ftw_base        (reg_ftw_base),
@@ -225,6 +232,7 @@
     .mem_immediate_error (mem_immediate_error),
     .mem_done            (mem_done),
     .mem_error           (mem_error),
+    .mem_cut             (mem_cut),
     .mem_read_data       (mem_read_data),
     .reg_control         (reg_control),
     .reg_ftw_base        (reg_ftw_base),
@@ -281,6 +289,7 @@
   trigger_slot u_trigger_slot (
     .clk            (dac_clk),
     .rst_n          (rst_dac_n),
+    .rst_early_n    (rst_dac_early_n),
     .q_edge_next    (q_edge_next),
     .trig_valid     (trig_valid),
     .trig_index     (trig_index),
--- a/rtl/calibration_loop.sv
+++ b/rtl/calibration_loop.sv
@@ -4,6 +4,8 @@
 // prefetched for every segment that changes bin, and every write is applied
 // to it, to the prefetches in flight and to a history of the working set, from
 // which a dump takes the entry that played in its window without a read.
+// Each history entry keeps the tap that CAL_TAP chose as it was made, and its
+// step goes to that tap, so a load of CAL_TAP never mixes two taps.
 module calibration_loop #(
   parameter int CONJUGATE_TAPS = 2,
   localparam int TAP_WIDTH = awg_pkg::tap_width(CONJUGATE_TAPS),
@@ -69,21 +71,24 @@
     logic         commit;
     logic         step;
     logic [5:0]   bin;
+    logic [1:0]   tap;
     logic [W-1:0] re;
     logic [W-1:0] im;
   } write_t;
 
+  // Steps that land on a prefetch in flight, one slot per tap
   typedef struct packed {
-    logic         valid;
-    logic [5:0]   bin;
-    logic         whole;
-    logic         stepped;
-    logic [W-1:0] re;
-    logic [W-1:0] im;
+    logic                valid;
+    logic [5:0]          bin;
+    logic                whole;
+    logic [T-1:0]        stepped;
+    logic [T-1:0][W-1:0] re;
+    logic [T-1:0][W-1:0] im;
   } fetch_t;
 
   typedef struct packed {
     logic [5:0]   bin;
+    logic [1:0]   tap;
     logic [W-1:0] re;
     logic [W-1:0] im;
     logic [3:0]   shift;
@@ -351,7 +356,7 @@
 
   // Step, from the history entry of the window's last group
   assign source = history[0];
-  assign tap_in_range = int'(cfg_cal_tap) < T;
+  assign tap_in_range = int'(source.tap) < T;
   assign commit_met = (recent_commit[0] && recent_bin[0] == capture_bin)
                    || (recent_commit[1] && recent_bin[1] == capture_bin);
   assign step_wanted = capture_valid
@@ -373,13 +378,14 @@
   assign write.commit = commit_go;
   assign write.step = step_go;
   assign write.bin = commit_go ? cal_bin : capture_bin;
+  assign write.tap = source.tap;
   assign write.re = stepped_re;
   assign write.im = stepped_im;
 
-  assign write_enable[0] = commit_go || (step_go && cfg_cal_tap == 2'd0);
-  assign write_enable[1] = commit_go || (step_go && cfg_cal_tap != 2'd0);
-  assign write_word = commit_go ? written_raw : tap_bits(cfg_cal_tap, stepped_re, stepped_im);
-  assign write_mask = commit_go ? '1 : tap_bits(cfg_cal_tap, '1, '1);
+  assign write_enable[0] = commit_go || (step_go && write.tap == 2'd0);
+  assign write_enable[1] = commit_go || (step_go && write.tap != 2'd0);
+  assign write_word = commit_go ? written_raw : tap_bits(write.tap, stepped_re, stepped_im);
+  assign write_mask = commit_go ? '1 : tap_bits(write.tap, '1, '1);
 
   // Read port: the prefetch has priority over APB reads
   assign read_enable = fetch || read_go;
@@ -424,11 +430,15 @@
     result = stage;
     if (change.commit && stage.valid && change.bin == stage.bin) begin
       result.whole = 1'b1;
-      result.stepped = 1'b0;
+      result.stepped = '0;
     end else if (change.step && stage.valid && change.bin == stage.bin) begin
-      result.stepped = 1'b1;
-      result.re = change.re;
-      result.im = change.im;
+      for (int k = 0; k < T; k++) begin
+        if (k == int'(change.tap)) begin
+          result.stepped[k] = 1'b1;
+          result.re[k] = change.re;
+          result.im[k] = change.im;
+        end
+      end
     end
     return result;
   endfunction
@@ -446,8 +456,11 @@
   // Working set
   always_comb begin
     fetched = fetch_b.whole ? committed_entry : unpack(read_word);
-    if (fetch_b.stepped) begin
-      fetched = set_tap(fetched, cfg_cal_tap, fetch_b.re, fetch_b.im);
+    for (int k = 0; k < T; k++) begin
+      if (fetch_b.stepped[k]) begin
+        fetched.tap_re[k] = fetch_b.re[k];
+        fetched.tap_im[k] = fetch_b.im[k];
+      end
     end
     base = fetch_b.valid ? fetched : working;
     base_valid = fetch_b.valid || working_valid;
@@ -456,7 +469,7 @@
     if (write.commit && base_valid && write.bin == base_bin) begin
       working_next = written_entry;
     end else if (write.step && base_valid && write.bin == base_bin) begin
-      working_next = set_tap(base, cfg_cal_tap, write.re, write.im);
+      working_next = set_tap(base, write.tap, write.re, write.im);
     end
   end
 
@@ -481,14 +494,16 @@
   assign coef_offset_q = working.offset_q;
 
   // History of the working set, entered at CAL_LATENCY + HISTORY_LEAD and
-  // read at 0, with every write applied to the entries of its bin
+  // read at 0, with every write applied to the entries of its bin and tap.
+  // Entries above the entry point are emptied, so that a later rise of
+  // CAL_LATENCY brings no stale entry down.
   function automatic history_t patch_history(input history_t entry, input write_t change);
     history_t result;
     result = entry;
     if (change.commit && change.bin == entry.bin) begin
-      {result.re, result.im} = get_tap(written_entry.tap_re, written_entry.tap_im, cfg_cal_tap);
+      {result.re, result.im} = get_tap(written_entry.tap_re, written_entry.tap_im, entry.tap);
       result.shift = written_entry.shift;
-    end else if (change.step && change.bin == entry.bin) begin
+    end else if (change.step && change.bin == entry.bin && change.tap == entry.tap) begin
       result.re = change.re;
       result.im = change.im;
     end
@@ -499,6 +514,7 @@
 
   always_comb begin
     snapshot.bin = base_bin;
+    snapshot.tap = cfg_cal_tap;
     {snapshot.re, snapshot.im} = get_tap(working_next.tap_re, working_next.tap_im, cfg_cal_tap);
     snapshot.shift = working_next.shift;
   end
@@ -522,8 +538,10 @@
       for (int i = 0; i < HISTORY_DEPTH; i++) begin
         if (i == int'(history_insert)) begin
           history_valid[i] <= base_valid;
-        end else if (i < HISTORY_DEPTH - 1) begin
+        end else if (i < HISTORY_DEPTH - 1 && i < int'(history_insert)) begin
           history_valid[i] <= history_valid[i+1];
+        end else begin
+          history_valid[i] <= 1'b0;
         end
       end
     end
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -1,7 +1,9 @@
 // APB4 completer on pclk. Registers answer with no wait state: pready,
 // prdata and pslverr are registered at the end of the setup phase, and a
 // write lands at the end of the access phase. Memory addresses go to the
-// bridge, which holds pready low until the access completes.
+// bridge, which holds pready low until the access completes, and which can
+// still turn a memory response into an error in its pready cycle when rst_n
+// has just fallen.
 module control_registers (
   input  logic        clk,
   input  logic        rst_n,
@@ -25,6 +27,7 @@
   input  logic        mem_immediate_error,
   input  logic        mem_done,
   input  logic        mem_error,
+  input  logic        mem_cut,
   input  logic [31:0] mem_read_data,
 
   // Static registers and status
@@ -105,35 +108,41 @@
     end
   end
 
+  logic        response_error;
+  logic [31:0] response_data;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pready <= 1'b0;
-      pslverr <= 1'b0;
-      prdata <= '0;
+      response_error <= 1'b0;
+      response_data <= '0;
       register_access <= 1'b0;
     end else if (start && (is_register || !is_memory)) begin
       pready <= 1'b1;
-      pslverr <= ~is_register;
-      prdata <= (is_register && !pwrite) ? read_value : 32'd0;
+      response_error <= ~is_register;
+      response_data <= (is_register && !pwrite) ? read_value : 32'd0;
       register_access <= is_register;
     end else if (mem_start && mem_immediate) begin
       pready <= 1'b1;
-      pslverr <= mem_immediate_error;
-      prdata <= '0;
+      response_error <= mem_immediate_error;
+      response_data <= '0;
       register_access <= 1'b0;
     end else if (mem_done) begin
       pready <= 1'b1;
-      pslverr <= mem_error;
-      prdata <= pwrite ? 32'd0 : mem_read_data;
+      response_error <= mem_error;
+      response_data <= pwrite ? 32'd0 : mem_read_data;
       register_access <= 1'b0;
     end else if (pready) begin
       pready <= 1'b0;
-      pslverr <= 1'b0;
-      prdata <= '0;
+      response_error <= 1'b0;
+      response_data <= '0;
       register_access <= 1'b0;
     end
   end
 
+  assign pslverr = response_error | mem_cut;
+  assign prdata = mem_cut ? 32'd0 : response_data;
+
   // Register write, at the end of the access phase
   logic        write_now;
   logic [31:0] write_mask;
--- /dev/null
+++ b/rtl/release_retime.sv
@@ -0,0 +1,37 @@
+// Reset release on one clock for a whole group of registers. rst_n clears a
+// two-flop release chain at once, and a plain flop holds the flag high until
+// the next edge, so every register that reads the flag sees rst_n fall on
+// the first edge after it falls and rise on the second edge after it rises.
+// The chain's own output is for a single register that must see rst_n at
+// once.
+module release_retime (
+  input  logic clk,
+  input  logic rst_n,
+  output logic released,
+  output logic released_now
+);
+
+  logic [1:0] chain;
+  logic       held;
+
+  // Release chain, non-scan flops with an asynchronous clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      chain <= '0;
+    end else begin
+      chain <= {chain[0], 1'b1};
+    end
+  end
+
+  assign released_now = chain[1];
+
+  // The chain falls at any point of a cycle, and the held copy keeps the
+  // flag up until the edge after that, while the rise comes from the chain
+  // on an edge anyway.
+  always_ff @(posedge clk) begin
+    held <= chain[1];
+  end
+
+  assign released = chain[1] | held;
+
+endmodule
--- a/rtl/reset_synchronizer.sv
+++ b/rtl/reset_synchronizer.sv
@@ -1,9 +1,12 @@
-// Domain reset, asserted at once and released after three clock edges
+// Domain reset, asserted at once and released after three clock edges. The
+// release chain's end is also given out, for a port that must close as soon
+// as the reset input falls and stay closed until the domain reset has run.
 module reset_synchronizer (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic rst_early_n
 );
 
   logic [2:0] release_chain;
@@ -27,4 +30,6 @@
   // Held inactive during scan shift
   assign rst_out_n = retime[1] | test_mode;
 
+  assign rst_early_n = release_chain[2];
+
 endmodule
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -312,25 +312,25 @@
   // the status synchronizer never misses it. An error counts only while the
   // clk_q copy of rst_n is released: after rst_n pulses with clk_dac stopped,
   // the first edges run on stale state and can finish a walk that rst_n ended.
-  // The delay line has no reset, so it only extends a flag that is up, or
-  // starts one while that copy is released, by when its first two edges have
-  // flushed it. A flag that is up as rst_n falls still runs its three cycles,
-  // since the copy clears at once and would otherwise cut it short.
-  logic       walk_error_event;
+  // That copy clears as rst_n falls, at any point of a cycle, so the flag
+  // alone reads it: the flag then either rises or not, and once up it stands
+  // its three cycles. The delay line has no reset and only holds up a flag
+  // that is up.
+  logic       walk_error_issue;
   logic [1:0] walk_error_delay;
 
-  assign walk_error_event = issue & issue_segment_end & issue_walk_error & error_counting;
+  assign walk_error_issue = issue & issue_segment_end & issue_walk_error;
 
   always_ff @(posedge clk) begin
-    walk_error_delay <= {walk_error_delay[0], walk_error_event};
+    walk_error_delay <= {walk_error_delay[0], walk_error_issue};
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       walk_error <= 1'b0;
     end else begin
-      walk_error <= walk_error_event |
-                    ((walk_error_delay[0] | walk_error_delay[1]) & (error_counting | walk_error));
+      walk_error <= (walk_error_issue & error_counting) |
+                    ((walk_error_delay[0] | walk_error_delay[1]) & walk_error);
     end
   end
 
--- a/rtl/sideband_correlator.sv
+++ b/rtl/sideband_correlator.sv
@@ -113,7 +113,8 @@
   logic signed [31:0] sum_q;
 
   // Loopback latency: a sample enters at stage CAL_LATENCY and leaves from
-  // stage 0, CAL_LATENCY + 1 cycles later
+  // stage 0, CAL_LATENCY + 1 cycles later. Stages above the entry are
+  // emptied, so that a later rise of CAL_LATENCY brings no stale group down.
   always_ff @(posedge clk_q) begin
     for (int i = 0; i < LATENCY_STAGES; i++) begin
       if (i == int'(cfg_cal_latency)) begin
@@ -137,8 +138,10 @@
       for (int i = 0; i < LATENCY_STAGES; i++) begin
         if (i == int'(cfg_cal_latency)) begin
           line_valid[i] <= seq_valid;
-        end else if (i < LATENCY_STAGES - 1) begin
+        end else if (i < LATENCY_STAGES - 1 && i < int'(cfg_cal_latency)) begin
           line_valid[i] <= line_valid[i+1];
+        end else begin
+          line_valid[i] <= 1'b0;
         end
       end
     end
--- a/rtl/trigger_slot.sv
+++ b/rtl/trigger_slot.sv
@@ -2,10 +2,13 @@
 // so it falls in the cycle after an acceptance. The sequencer samples a copy
 // of the slot on clk_q and answers with a release toggle once the pulse
 // starts; trigger_enable from clk_q empties the slot and closes it while the
-// converter side is unconfigured or ABORT is set.
+// converter side is unconfigured or ABORT is set. The reset synchronizer's
+// early output closes the slot as soon as rst_n falls, also with clk_dac
+// stopped, and opens it only once the domain reset has emptied the slot.
 module trigger_slot (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       rst_early_n,
   input  logic       q_edge_next,
   input  logic       trig_valid,
   input  logic [4:0] trig_index,
@@ -48,6 +51,14 @@
 
   assign release_event = release_stage ^ release_last;
 
+  // The domain reset reaches these registers two or more edges after rst_n
+  // falls, and never while clk_dac is stopped, so the early reset, which
+  // falls at once and rises two edges before the domain reset ends, gates
+  // the registered flag.
+  logic       ready_flag;
+
+  assign trig_ready = ready_flag & rst_early_n;
+
   // Slot and handshake
   logic       accept;
   logic       pending;
@@ -65,10 +76,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending <= 1'b0;
-      trig_ready <= 1'b0;
+      ready_flag <= 1'b0;
     end else begin
       pending <= pending_next;
-      trig_ready <= enable_stage & ~pending_next;
+      ready_flag <= enable_stage & ~pending_next;
     end
   end
 
