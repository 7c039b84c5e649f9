Test input of the reset_split run, not part of any release: release 2.1's bridge with access_request and load_request reading the converter reset flag 60 ps late.

--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -227,6 +227,20 @@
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
@@ -235,7 +249,6 @@
     if (!rst_p_n) begin
       access_pending <= 1'b0;
       access_state <= PCLK_IDLE;
-      access_request <= 1'b0;
       reset_wait <= 1'b0;
     end else begin
       if (mem_start && !mem_immediate) begin
@@ -250,7 +263,6 @@
             if (refuse_now || stage_now) begin
               access_pending <= 1'b0;
             end else if (converter_running_p && converter_released_p && !access_ack_p && !access_held_p) begin
-              access_request <= 1'b1;
               access_state <= PCLK_REQUEST;
             end
           end
@@ -258,7 +270,6 @@
 
         PCLK_REQUEST: begin
           if (abort_now || complete_now) begin
-            access_request <= 1'b0;
             access_pending <= 1'b0;
             access_state <= PCLK_RETURN;
           end
@@ -279,6 +290,21 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (!rst_p_n) begin
+      access_request <= 1'b0;
+    end else if (access_state == PCLK_IDLE) begin
+      if (access_pending && !(refuse_late || stage_late) && converter_running_late && converter_released_p
+          && !access_ack_p && !access_held_p) begin
+        access_request <= 1'b1;
+      end
+    end else if (access_state == PCLK_REQUEST) begin
+      if (abort_late || complete_late) begin
+        access_request <= 1'b0;
+      end
+    end
+  end
+
   // Static configuration snapshot
   typedef enum logic [1:0] {
     LOAD_IDLE,
@@ -311,7 +337,6 @@
   always_ff @(posedge pclk) begin
     if (!rst_p_n) begin
       load_state <= LOAD_IDLE;
-      load_request <= 1'b0;
       load_wanted <= 1'b0;
     end else begin
       if (static_written || (primed == 2'd3 && converter_released_p && !released_last)) begin
@@ -321,7 +346,6 @@
       case (load_state)
         LOAD_IDLE: begin
           if (load_wanted && converter_released_p && !load_ack_p) begin
-            load_request <= 1'b1;
             load_wanted <= static_written;
             load_state <= LOAD_REQUEST;
           end
@@ -329,7 +353,6 @@
 
         LOAD_REQUEST: begin
           if (!converter_running_p || !converter_released_p || load_ack_p) begin
-            load_request <= 1'b0;
             load_state <= LOAD_RETURN;
           end
         end
@@ -343,6 +366,20 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (!rst_p_n) begin
+      load_request <= 1'b0;
+    end else if (load_state == LOAD_IDLE) begin
+      if (load_wanted && converter_released_p && !load_ack_p) begin
+        load_request <= 1'b1;
+      end
+    end else if (load_state == LOAD_REQUEST) begin
+      if (!converter_running_late || !converter_released_p || load_ack_p) begin
+        load_request <= 1'b0;
+      end
+    end
+  end
+
   always_ff @(posedge pclk) begin
     if (load_state == LOAD_IDLE && load_wanted && converter_released_p && !load_ack_p) begin
       snapshot <= {reg_control, reg_ftw_base, reg_ftw_step, reg_image_base, reg_image_step,
