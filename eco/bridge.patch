--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -119,6 +119,19 @@
     .q     ({access_ack_p, load_ack_p})
   );
 
+  // An access that clk_q still holds, seen on pclk. presetn can end an access
+  // on pclk while clk_q carries it on, so a new request waits until clk_q has
+  // let go of the old one, and its acknowledge never answers the new one.
+  logic access_held;
+  logic access_held_p;
+
+  synchronizer #(.WIDTH(1)) u_held_sync (
+    .clk   (pclk),
+    .rst_n (1'b1),
+    .d     (access_held),
+    .q     (access_held_p)
+  );
+
   // Address decode of a memory access
   logic       is_amplitude;
   logic       is_descriptor;
@@ -139,6 +152,15 @@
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
@@ -151,15 +173,6 @@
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
@@ -199,13 +212,15 @@
   // An access that starts in reset is refused one cycle later, so that an
   // access starting just after rst_n rose, while the chain above still shows
   // reset, is served normally. The outcome goes straight to the completer's
-  // response registers.
+  // response registers. It is refused while the acknowledge of the access
+  // before it is still up too, since with clk_dac stopped that acknowledge
+  // never drops.
   logic reset_wait;
   logic refuse_now;
   logic abort_now;
   logic complete_now;
 
-  assign refuse_now = (access_state == PCLK_IDLE) & access_pending & ~converter_running_p & ~reset_wait;
+  assign refuse_now = (access_state != PCLK_REQUEST) & access_pending & ~converter_running_p & ~reset_wait;
   assign stage_now = (access_state == PCLK_IDLE) & access_pending & access_staging & converter_running_p;
   assign abort_now = (access_state == PCLK_REQUEST) & ~(converter_running_p & converter_released_p);
   assign complete_now = (access_state == PCLK_REQUEST) & access_ack_p & ~abort_now;
@@ -232,7 +247,7 @@
             reset_wait <= 1'b0;
             if (refuse_now || stage_now) begin
               access_pending <= 1'b0;
-            end else if (converter_running_p && converter_released_p && !access_ack_p) begin
+            end else if (converter_running_p && converter_released_p && !access_ack_p && !access_held_p) begin
               access_request <= 1'b1;
               access_state <= PCLK_REQUEST;
             end
@@ -248,6 +263,12 @@
         end
 
         default: begin
+          if (access_pending) begin
+            reset_wait <= 1'b0;
+            if (refuse_now) begin
+              access_pending <= 1'b0;
+            end
+          end
           if (!access_ack_p) begin
             access_state <= PCLK_IDLE;
           end
@@ -431,8 +452,6 @@
     if (!rst_q_n) begin
       q_state <= ACCESS_DRAIN;
       access_ack <= 1'b0;
-      bridge_request <= 1'b0;
-      cal_req <= 1'b0;
     end else begin
       case (q_state)
         ACCESS_DRAIN: begin
@@ -447,13 +466,11 @@
             q_state <= ACCESS_WAIT;
             q_target <= access_target;
             q_half <= access_word[0];
-            bridge_request <= (access_target != TARGET_CALIBRATION);
             bridge_descriptor <= (access_target == TARGET_DESCRIPTOR);
             bridge_write <= access_write;
             bridge_bank <= access_index[10:8];
             bridge_row <= access_index[7:0];
             bridge_write_data <= access_data;
-            cal_req <= (access_target == TARGET_CALIBRATION);
             cal_write <= access_write;
             cal_bin <= access_index[5:0];
             cal_word <= access_word;
@@ -465,20 +482,17 @@
           wait_count <= wait_count + 8'd1;
           if (q_target == TARGET_CALIBRATION) begin
             if (cal_ack) begin
-              cal_req <= 1'b0;
               access_result <= cal_rdata;
               access_result_error <= 1'b0;
               access_ack <= 1'b1;
               q_state <= ACCESS_ACK;
             end else if (timeout) begin
-              cal_req <= 1'b0;
               access_result_error <= 1'b1;
               access_ack <= 1'b1;
               q_state <= ACCESS_ACK;
             end
           end else begin
             if (bridge_grant) begin
-              bridge_request <= 1'b0;
               access_result_error <= 1'b0;
               if (bridge_write) begin
                 access_ack <= 1'b1;
@@ -487,7 +501,6 @@
                 q_state <= ACCESS_READ;
               end
             end else if (timeout) begin
-              bridge_request <= 1'b0;
               access_result_error <= 1'b1;
               access_ack <= 1'b1;
               q_state <= ACCESS_ACK;
@@ -515,6 +528,63 @@
         end
       endcase
     end
+  end
+
+  // From the take of a request to the return to idle
+  always_ff @(posedge clk_q) begin
+    if (!rst_q_n) begin
+      access_held <= 1'b0;
+    end else if (q_state == ACCESS_IDLE && access_request_q) begin
+      access_held <= 1'b1;
+    end else if (q_state == ACCESS_ACK && !access_request_q) begin
+      access_held <= 1'b0;
+    end
+  end
+
+  // Requests to the memories. rst_n clears q_running at once, also while
+  // clk_dac is stopped, and q_running clears the two request flops, so a
+  // request that clk_q holds as rst_n falls never reaches a memory. They stay
+  // clear for two clk_q edges after rst_n is released or clk_dac runs again,
+  // and by then the domain reset holds them. These flops are not on a scan
+  // chain, because a scan flop has no asynchronous clear.
+  logic q_running;
+
+  release_synchronizer u_q_release (
+    .clk      (clk_q),
+    .rst_n    (rst_n),
+    .released (q_running)
+  );
+
+  always_ff @(posedge clk_q or negedge q_running) begin
+    if (!q_running) begin
+      bridge_request <= 1'b0;
+      cal_req <= 1'b0;
+    end else if (!rst_q_n) begin
+      bridge_request <= 1'b0;
+      cal_req <= 1'b0;
+    end else begin
+      case (q_state)
+        ACCESS_IDLE: begin
+          if (access_request_q) begin
+            bridge_request <= (access_target != TARGET_CALIBRATION);
+            cal_req <= (access_target == TARGET_CALIBRATION);
+          end
+        end
+
+        ACCESS_WAIT: begin
+          if (q_target == TARGET_CALIBRATION) begin
+            if (cal_ack || timeout) begin
+              cal_req <= 1'b0;
+            end
+          end else if (bridge_grant || timeout) begin
+            bridge_request <= 1'b0;
+          end
+        end
+
+        default: begin
+        end
+      endcase
+    end
   end
 
 endmodule
