Test input of the reset_split run, not part of any release: release 2.2's bridge with the held copy of the converter reset flag capturing rst_n 60 ps late, and access_request and load_request reading the retimed flag 60 ps late.

--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -232,6 +232,20 @@
   assign abort_now = (access_state == PCLK_REQUEST) & ~(converter_running_p & converter_released_p);
   assign complete_now = (access_state == PCLK_REQUEST) & access_ack_p & ~abort_now;
 
+  // Late capture of rst_n: access_request and load_request read the converter
+  // reset flag 60 ps after every other register does. Test copy only.
+  logic converter_running_late;
+  logic refuse_late;
+  logic stage_late;
+  logic abort_late;
+  logic complete_late;
+
+  assign #0.060 converter_running_late = converter_running_p;
+  assign refuse_late = (access_state != PCLK_REQUEST) & access_pending & ~converter_running_late & ~reset_wait;
+  assign stage_late = (access_state == PCLK_IDLE) & access_pending & access_staging & converter_running_late;
+  assign abort_late = (access_state == PCLK_REQUEST) & ~(converter_running_late & converter_released_p);
+  assign complete_late = (access_state == PCLK_REQUEST) & access_ack_p & ~abort_late;
+
   assign mem_done = refuse_now | stage_now | abort_now | complete_now;
   assign mem_error = refuse_now | abort_now | (complete_now & access_result_error);
   assign mem_read_data = (complete_now & ~access_result_error) ? access_result : 32'd0;
@@ -252,7 +266,6 @@
     if (!rst_p_n) begin
       access_pending <= 1'b0;
       access_state <= PCLK_IDLE;
-      access_request <= 1'b0;
       reset_wait <= 1'b0;
     end else begin
       if (mem_start && !mem_immediate) begin
@@ -262,13 +275,11 @@
 
       case (access_state)
         PCLK_IDLE: begin
-          access_request <= 1'b0;
           if (access_pending) begin
             reset_wait <= 1'b0;
             if (refuse_now || stage_now) begin
               access_pending <= 1'b0;
             end else if (converter_running_p && converter_released_p && !access_ack_p && !access_held_p) begin
-              access_request <= 1'b1;
               access_state <= PCLK_REQUEST;
             end
           end
@@ -276,14 +287,12 @@
 
         PCLK_REQUEST: begin
           if (abort_now || complete_now) begin
-            access_request <= 1'b0;
             access_pending <= 1'b0;
             access_state <= PCLK_RETURN;
           end
         end
 
         default: begin
-          access_request <= 1'b0;
           if (access_pending) begin
             reset_wait <= 1'b0;
             if (refuse_now) begin
@@ -298,6 +307,24 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (!rst_p_n) begin
+      access_request <= 1'b0;
+    end else if (access_state == PCLK_IDLE) begin
+      access_request <= 1'b0;
+      if (access_pending && !(refuse_late || stage_late) && converter_running_late && converter_released_p
+          && !access_ack_p && !access_held_p) begin
+        access_request <= 1'b1;
+      end
+    end else if (access_state == PCLK_REQUEST) begin
+      if (abort_late || complete_late) begin
+        access_request <= 1'b0;
+      end
+    end else begin
+      access_request <= 1'b0;
+    end
+  end
+
   // Static configuration snapshot
   typedef enum logic [1:0] {
     LOAD_IDLE,
@@ -330,7 +357,6 @@
   always_ff @(posedge pclk) begin
     if (!rst_p_n) begin
       load_state <= LOAD_IDLE;
-      load_request <= 1'b0;
       load_wanted <= 1'b0;
     end else begin
       if (static_written || (primed == 2'd3 && converter_released_p && !released_last)) begin
@@ -339,9 +365,7 @@
 
       case (load_state)
         LOAD_IDLE: begin
-          load_request <= 1'b0;
           if (load_wanted && converter_released_p && !load_ack_p) begin
-            load_request <= 1'b1;
             load_wanted <= static_written;
             load_state <= LOAD_REQUEST;
           end
@@ -349,13 +373,11 @@
 
         LOAD_REQUEST: begin
           if (!converter_running_p || !converter_released_p || load_ack_p) begin
-            load_request <= 1'b0;
             load_state <= LOAD_RETURN;
           end
         end
 
         default: begin
-          load_request <= 1'b0;
           if (!load_ack_p) begin
             load_state <= LOAD_IDLE;
           end
@@ -364,6 +386,23 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (!rst_p_n) begin
+      load_request <= 1'b0;
+    end else if (load_state == LOAD_IDLE) begin
+      load_request <= 1'b0;
+      if (load_wanted && converter_released_p && !load_ack_p) begin
+        load_request <= 1'b1;
+      end
+    end else if (load_state == LOAD_REQUEST) begin
+      if (!converter_running_late || !converter_released_p || load_ack_p) begin
+        load_request <= 1'b0;
+      end
+    end else begin
+      load_request <= 1'b0;
+    end
+  end
+
   always_ff @(posedge pclk) begin
     if (load_state == LOAD_IDLE && load_wanted && converter_released_p && !load_ack_p) begin
       snapshot <= {reg_control, reg_ftw_base, reg_ftw_step, reg_image_base, reg_image_step,
--- a/rtl/release_retime.sv
+++ b/rtl/release_retime.sv
@@ -25,11 +25,17 @@
 
   assign released_now = chain[1];
 
+  // Late capture of rst_n: the held copy reads the chain 60 ps late. Test
+  // copy only.
+  logic chain_late;
+
+  assign #0.060 chain_late = chain[1];
+
   // The chain falls at any point of a cycle, and the held copy keeps the
   // flag up until the edge after that, while the rise comes from the chain
   // on an edge anyway.
   always_ff @(posedge clk) begin
-    held <= chain[1];
+    held <= chain_late;
   end
 
   assign released = chain[1] | held;
