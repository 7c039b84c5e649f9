--- a/tb/awg_channel_tb.sv
+++ b/tb/awg_channel_tb.sv
@@ -2747,7 +2747,7 @@
     int length;
     logic [31:0] status;
 
-    watchdog_ns = 200000.0;
+    watchdog_ns = 600000.0;
     start_converter();
     write_static_registers(32'h0);
     for (int word = 0; word < 16; word++)
@@ -2793,7 +2793,7 @@
     if (!status[3])
       fail("STATUS.WALK_ERROR not set after the second walk");
 
-    // descriptor 31 with its last bit: the flag clears when the pulse starts
+    // descriptor 31 with its last bit: the bit stays set until software clears it
     write_descriptor(31, descriptor(31, 1, 1, 0, 1'b1));
     offer_trigger(24, 1'b0, 4000, accept);
     capture_open(accept, 64, first, length);
@@ -2801,8 +2801,203 @@
       fail($sformatf("pulse from descriptor 24 gave %0d output samples, expected %0d", length, 4 * 8));
     wait_idle(20);
     read_status(status);
+    if (!status[3])
+      fail("STATUS.WALK_ERROR cleared by a pulse that ended on its last bit");
+    write_word(REG_STATUS, 32'h8);
+    read_status(status);
     if (status[3])
-      fail("STATUS.WALK_ERROR still set after a pulse that ended on its last bit");
+      fail("STATUS.WALK_ERROR still set after a write of 1 to bit 3");
+
+    walk_status_cases(1'b0);
+  endtask
+
+  // ------------------------------------------------------------------
+  // walk errors in STATUS, sticky until written with 1
+
+  // Descriptors 0 to 31 each play one sample. Descriptor 5 is the last of
+  // its pulse, so a walk from 3 ends without an error, and a walk from 6
+  // runs 26 samples off descriptor 31.
+  localparam logic [4:0] WALK_CLEAN = 5'd3;
+  localparam logic [4:0] WALK_LONG = 5'd6;
+  localparam logic [4:0] WALK_SHORT = 5'd20;
+  localparam logic [4:0] WALK_LAST = 5'd31;
+
+  task automatic walk_status_memories();
+    for (int word = 0; word < 16; word++)
+      write_amplitude_word(word, {stored_sample(2 * word + 1), stored_sample(2 * word)});
+    for (int index = 0; index < 32; index++)
+      write_descriptor(index, descriptor(index, 1, 1, 0, index == 5));
+    write_entry(1, pack_entry(bin_entry(1)));
+  endtask
+
+  task automatic expect_walk_error(input bit expected, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[3] !== expected)
+      fail($sformatf("walk_status: WALK_ERROR %s %s (STATUS 0x%08h)", expected ? "not set" : "set", what, status));
+  endtask
+
+  task automatic clear_walk_error(input string what);
+    write_word(REG_STATUS, 32'h8);
+    expect_walk_error(1'b0, $sformatf("after the clearing write %s", what));
+  endtask
+
+  // One pulse, or two with the second waiting in the trigger slot, so that
+  // it starts in the clk_q cycle after the first one's last sample
+  task automatic walk_pulses(input int first_index, input int second_index);
+    int accept;
+    output_quiet = 0;
+    offer_trigger(5'(first_index), 1'b0, 4000, accept);
+    if (second_index >= 0)
+      offer_trigger(5'(second_index), 1'b0, 4000, accept);
+    wait_idle(200);
+    repeat (300) @(negedge clk_dac);
+    output_quiet = 1;
+  endtask
+
+  // rst_n alone in the middle of a long walk, with clk_dac running or
+  // stopped. With it stopped, rst_n is released before the clock runs
+  // again, so the first clk_q edges run on the walk's stale state.
+  task automatic walk_cut_by_reset(input bit stopped, input bit expected);
+    int accept;
+    int sync_edge;
+    string where;
+    where = stopped ? "with clk_dac stopped" : "with clk_dac running";
+    output_quiet = 0;
+    offer_trigger(WALK_LONG, 1'b0, 4000, accept);
+    while (cycle < accept + 40)
+      @(negedge clk_dac);
+    if (stopped)
+      clk_dac_running = 0;
+    rst_n = 1'b0;
+    if (stopped) begin
+      repeat (8) @(negedge pclk);
+      rst_n = 1'b1;
+      repeat (8) @(negedge pclk);
+      clk_dac_running = 1;
+    end else begin
+      repeat (40) @(negedge clk_dac);
+      @(posedge pclk);
+      #1;
+      rst_n = 1'b1;
+      apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0);
+      if (apb_error || apb_data[3] !== expected)
+        fail($sformatf("walk_status: WALK_ERROR read 0x%08h (error %0d) in the first cycle after rst_n rose, expected %0d",
+                       apb_data, apb_error, expected));
+    end
+    wait_ready(200);
+    sync_at_phase(0, sync_edge);
+    repeat (400) @(negedge clk_dac);
+    output_quiet = 1;
+    expect_walk_error(expected, $sformatf("after rst_n cut a walk %s", where));
+  endtask
+
+  task automatic pulse_preset(input int cycles);
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (cycles) @(negedge pclk);
+    @(posedge pclk);
+    #1;
+    presetn = 1'b1;
+  endtask
+
+  task automatic walk_status_cases(input bit from_power_up);
+    int accept;
+    logic [31:0] status;
+
+    walk_status_memories();
+    wait_ready(200);
+    if (from_power_up)
+      expect_walk_error(1'b0, "after power-up and both resets, before any walk");
+
+    // error in a pulse that a waiting trigger follows at once
+    walk_pulses(WALK_SHORT, WALK_CLEAN);
+    expect_walk_error(1'b1, "after a walk error that a waiting trigger followed at once");
+    repeat (20) expect_walk_error(1'b1, "in later reads, with no clearing write");
+
+    // writes that do not clear it
+    write_word(REG_STATUS, 32'h0000_0017);
+    expect_walk_error(1'b1, "after a STATUS write with bit 3 at 0");
+    apb_transfer(1'b1, REG_STATUS, 32'h0000_0008, 4'b1110);
+    expect_walk_error(1'b1, "after a STATUS write of bit 3 with pstrb[0] at 0");
+    read_status(status);
+    if (status[0] !== 1'b1 || status[2] !== 1'b0 || status[4] !== 1'b0)
+      fail($sformatf("walk_status: STATUS writes changed other bits (0x%08h)", status));
+    clear_walk_error("after a waiting trigger");
+
+    // a pulse without an error leaves it clear
+    walk_pulses(WALK_CLEAN, -1);
+    expect_walk_error(1'b0, "after a pulse that ended on its last bit");
+
+    // two errors one clk_q cycle apart: a one-sample walk from descriptor 31
+    // waits behind a pulse that ends in an error
+    walk_pulses(WALK_SHORT, WALK_LAST);
+    expect_walk_error(1'b1, "after two walk errors one clk_q cycle apart");
+    clear_walk_error("after two errors");
+    walk_pulses(WALK_LAST, WALK_LAST);
+    expect_walk_error(1'b1, "after two one-sample walks from descriptor 31 back to back");
+    clear_walk_error("after two one-sample walks");
+
+    // a clearing write well ahead of the error leaves the bit set
+    output_quiet = 0;
+    offer_trigger(WALK_LONG, 1'b0, 4000, accept);
+    write_word(REG_STATUS, 32'h8);
+    wait_idle(200);
+    repeat (300) @(negedge clk_dac);
+    output_quiet = 1;
+    expect_walk_error(1'b1, "after an error that came after the clearing write");
+
+    // rst_n alone keeps the bit, and counts no error from a walk that it ends
+    walk_cut_by_reset(1'b0, 1'b1);
+    clear_walk_error("after rst_n");
+    walk_cut_by_reset(1'b0, 1'b0);
+    walk_cut_by_reset(1'b1, 1'b0);
+    walk_pulses(WALK_SHORT, -1);
+    expect_walk_error(1'b1, "after a walk error once rst_n had restarted the converter side");
+
+    // presetn alone after a cleared error, and a read in its first cycle
+    clear_walk_error("ahead of presetn");
+    pulse_preset(6);
+    apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0);
+    if (apb_error || apb_data[3] !== 1'b0)
+      fail($sformatf("walk_status: WALK_ERROR read 0x%08h (error %0d) in the first cycle after presetn rose",
+                     apb_data, apb_error));
+    repeat (50) expect_walk_error(1'b0, "after presetn alone, with no new error");
+    write_static_registers(32'h0);
+    wait_ready(200);
+
+    // a set bit is cleared by presetn
+    walk_pulses(WALK_SHORT, -1);
+    expect_walk_error(1'b1, "after a walk error ahead of presetn");
+    pulse_preset(6);
+    apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0);
+    if (apb_error || apb_data[3] !== 1'b0)
+      fail($sformatf("walk_status: WALK_ERROR read 0x%08h (error %0d) in the first cycle after presetn cleared it",
+                     apb_data, apb_error));
+    write_static_registers(32'h0);
+    wait_ready(200);
+
+    // an error while presetn is low is not counted
+    output_quiet = 0;
+    offer_trigger(WALK_SHORT, 1'b0, 4000, accept);
+    pulse_preset(200);
+    repeat (300) @(negedge clk_dac);
+    output_quiet = 1;
+    expect_walk_error(1'b0, "after a walk error while presetn was low");
+    write_static_registers(32'h0);
+    wait_ready(200);
+
+    // one long after presetn is
+    walk_pulses(WALK_SHORT, WALK_CLEAN);
+    expect_walk_error(1'b1, "after a walk error long after presetn");
+    clear_walk_error("at the end");
+  endtask
+
+  task automatic run_walk_status();
+    watchdog_ns = 400000.0;
+    start_converter();
+    write_static_registers(32'h0);
+    walk_status_cases(1'b1);
   endtask
 
   // ------------------------------------------------------------------
@@ -2965,6 +3160,7 @@
       "registers": run_registers();
       "entry": run_entry();
       "walk": run_walk();
+      "walk_status": run_walk_status();
       "sync": run_sync();
       "abort": run_abort();
       "stopped": run_stopped();
