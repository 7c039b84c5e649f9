--- a/tb/awg_channel_tb.sv
+++ b/tb/awg_channel_tb.sv
@@ -3835,6 +3835,463 @@
   endtask
 
   // ------------------------------------------------------------------
+  // window_end: an entry committed over APB while a window of its bin is
+  // open, where that window ends short (pulse end, bin change, the first
+  // group of the next pulse) or runs to its length
+
+  localparam int CAL_LATENCY_DAC = 17;
+
+  localparam int WINDOW_BIN = 6;
+  localparam logic [4:0] WINDOW_SHORT_INDEX = 5'd0;
+  localparam logic [4:0] WINDOW_LONG_INDEX = 5'd1;
+  localparam int WINDOW_SHORT_SAMPLES = 224;
+  localparam int WINDOW_LONG_SAMPLES = 300;
+  localparam int WINDOW_GROUPS = 64;
+  localparam int WINDOW_LATENCY = 2;
+  localparam int WINDOW_TAP = 1;
+
+  // commit targets: the middle of the fourth window, which the short pulse
+  // cuts after 32 groups, and the middle of the second
+  localparam int WINDOW_CUT_GROUP = 3 * WINDOW_GROUPS + 16;
+  localparam int WINDOW_FULL_GROUP = WINDOW_GROUPS + WINDOW_GROUPS / 2;
+
+  localparam int SWITCH_BIN = 12;
+  localparam int SWITCH_OTHER_BIN = 13;
+  localparam logic [4:0] SWITCH_FIRST_INDEX = 5'd2;
+  localparam int SWITCH_SEGMENTS = 24;
+  localparam logic [4:0] SWITCH_LATER_INDEX = 5'd26;
+  localparam int SWITCH_LATER_SAMPLES = 16;
+  localparam int SWITCH_LATENCY = 1;
+  localparam int SWITCH_TRIES = 6;
+
+  // With the image words at 0 the image reference stays at the segment's
+  // phase, here 45 degrees, so a constant monitor gives ci and cq above zero
+  // in every window. Each dump then moves the real part of the tap down by
+  // one step and the imaginary part up by one.
+  localparam int WINDOW_PHASE = 'h7000;
+  localparam logic [11:0] WINDOW_MONITOR = 12'd1000;
+
+  // clk_dac edges from the start of a commit to its grant, roughly: up to a
+  // pclk cycle to the setup phase, a cycle and a half to the end of the first
+  // access cycle, then four clk_q cycles
+  localparam int WINDOW_COMMIT_LEAD = 37;
+
+  function automatic entry_t window_old_entry();
+    entry_t entry;
+    entry.tap0_re = 900;
+    entry.tap0_im = -700;
+    entry.offset_i = 150;
+    entry.offset_q = -90;
+    entry.shift = 11;
+    entry.tap1_re = -1800;
+    entry.tap1_im = 2600;
+    entry.tap2_re = 300;
+    entry.tap2_im = -250;
+    return entry;
+  endfunction
+
+  function automatic entry_t window_new_entry();
+    entry_t entry;
+    entry.tap0_re = -1100;
+    entry.tap0_im = 1250;
+    entry.offset_i = -210;
+    entry.offset_q = 175;
+    entry.shift = 9;
+    entry.tap1_re = 2400;
+    entry.tap1_im = -3100;
+    entry.tap2_re = -420;
+    entry.tap2_im = 360;
+    return entry;
+  endfunction
+
+  function automatic entry_t switch_old_entry();
+    entry_t entry;
+    entry.tap0_re = -3000;
+    entry.tap0_im = 2200;
+    entry.offset_i = 60;
+    entry.offset_q = 45;
+    entry.shift = 12;
+    entry.tap1_re = 500;
+    entry.tap1_im = 640;
+    entry.tap2_re = -80;
+    entry.tap2_im = 120;
+    return entry;
+  endfunction
+
+  function automatic entry_t switch_new_entry();
+    entry_t entry;
+    entry.tap0_re = 6000;
+    entry.tap0_im = -5000;
+    entry.offset_i = -35;
+    entry.offset_q = 20;
+    entry.shift = 10;
+    entry.tap1_re = -700;
+    entry.tap1_im = 260;
+    entry.tap2_re = 150;
+    entry.tap2_im = -90;
+    return entry;
+  endfunction
+
+  function automatic int saturated_tap(input int value);
+    int limit;
+    limit = (1 << (TAP_WIDTH - 1)) - 1;
+    return (value > limit) ? limit : (value < -limit - 1) ? -limit - 1 : value;
+  endfunction
+
+  // the entry after dumps with ci and cq above zero
+  function automatic entry_t stepped_entry(input entry_t entry, input int tap, input int steps);
+    int step;
+    step = 1 << entry.shift;
+    for (int index = 0; index < steps; index++)
+      case (tap)
+        0: begin
+          entry.tap0_re = saturated_tap(entry.tap0_re - step);
+          entry.tap0_im = saturated_tap(entry.tap0_im + step);
+        end
+        1: begin
+          entry.tap1_re = saturated_tap(entry.tap1_re - step);
+          entry.tap1_im = saturated_tap(entry.tap1_im + step);
+        end
+        default: begin
+          entry.tap2_re = saturated_tap(entry.tap2_re - step);
+          entry.tap2_im = saturated_tap(entry.tap2_im + step);
+        end
+      endcase
+    return entry;
+  endfunction
+
+  function automatic string tap_text(input entry_t entry, input int tap);
+    case (tap)
+      0: return $sformatf("(%0d, %0d)", entry.tap0_re, entry.tap0_im);
+      1: return $sformatf("(%0d, %0d)", entry.tap1_re, entry.tap1_im);
+      default: return $sformatf("(%0d, %0d)", entry.tap2_re, entry.tap2_im);
+    endcase
+  endfunction
+
+  // first clk_dac edge of monitor group g of a pulse, counted from its first
+  // output sample
+  function automatic int monitor_group_edge(input int latency, input int group);
+    return 4 * latency + 4 * group;
+  endfunction
+
+  // The step of window j of a pulse of one bin takes effect on this output
+  // sample of the pulse
+  function automatic int window_step_sample(input int window);
+    return monitor_group_edge(WINDOW_LATENCY, WINDOW_GROUPS * window) - 1 + CAL_LATENCY_DAC;
+  endfunction
+
+  task automatic window_registers(input int window, input int latency, input logic [31:0] control);
+    write_word(REG_FTW_BASE, FTW_BASE);
+    write_word(REG_FTW_STEP, FTW_STEP);
+    write_word(REG_IMAGE_BASE, 32'h0);
+    write_word(REG_IMAGE_STEP, 32'h0);
+    write_word(REG_CAL_WINDOW, 32'(window));
+    write_word(REG_CAL_LATENCY, 32'(latency));
+    write_word(REG_CONTROL, control);
+    wait_ready(200);
+  endtask
+
+  task automatic window_memories();
+    for (int word = 0; word < WINDOW_LONG_SAMPLES / 2; word++)
+      write_amplitude_word(word, {stored_sample(2 * word + 1), stored_sample(2 * word)});
+    write_descriptor(WINDOW_SHORT_INDEX, descriptor(0, WINDOW_SHORT_SAMPLES, WINDOW_BIN, WINDOW_PHASE, 1'b1));
+    write_descriptor(WINDOW_LONG_INDEX, descriptor(0, WINDOW_LONG_SAMPLES, WINDOW_BIN, WINDOW_PHASE, 1'b1));
+
+    // one-sample segments of the two bins in turn, then a later pulse of the first bin
+    for (int segment = 0; segment < SWITCH_SEGMENTS; segment++)
+      write_descriptor(SWITCH_FIRST_INDEX + segment,
+                       descriptor(segment, 1, (segment % 2 == 0) ? SWITCH_BIN : SWITCH_OTHER_BIN, WINDOW_PHASE,
+                                  segment == SWITCH_SEGMENTS - 1));
+    write_descriptor(SWITCH_LATER_INDEX, descriptor(0, SWITCH_LATER_SAMPLES, SWITCH_BIN, WINDOW_PHASE, 1'b1));
+  endtask
+
+  // words 0 to 2, which the write of word 3 commits
+  task automatic stage_entry(input int bin, input logic [127:0] data);
+    for (int word = 0; word < 3; word++)
+      write_word(entry_address(bin, word), data[32 * word +: 32]);
+  endtask
+
+  logic [15:0] commit_address = 16'h0;
+  bit          commit_watch = 0;
+  int          commit_edge = -1;
+
+  always @(posedge pclk)
+    if (commit_watch && psel && penable && pwrite && paddr == commit_address) begin
+      commit_edge = cycle;
+      commit_watch = 0;
+    end
+
+  // Writes word 3 so that its grant falls near clk_dac edge target. The grant
+  // comes on the fourth clk_q edge after the pclk edge that ends the first
+  // access cycle, or on the fifth, and both are returned.
+  task automatic window_commit(input int bin, input logic [127:0] data, input int target,
+                               output int grant_first, output int grant_last);
+    while (cycle < target - WINDOW_COMMIT_LEAD)
+      @(negedge clk_dac);
+    commit_address = entry_address(bin, 3);
+    commit_edge = -1;
+    commit_watch = 1;
+    write_word(commit_address, data[127:96]);
+    grant_first = next_phase_zero(commit_edge) + 12;
+    grant_last = grant_first + 4;
+  endtask
+
+  // edges counted from the first output sample of the pulse
+  task automatic window_guard(input string what, input int grant_first, input int grant_last,
+                              input int earliest, input int latest, input string where);
+    if (grant_first < earliest || grant_last > latest)
+      test_fail("window_end", $sformatf("%s: the commit's grant falls between edges %0d and %0d of the pulse, outside %s (edges %0d to %0d)",
+                                        what, grant_first, grant_last, where, earliest, latest));
+  endtask
+
+  // The bench has no corrector model of its own, so the expected output of
+  // the long pulse is pieced together from the same pulse played with
+  // CAL_ENABLE cleared and the committed entry stepped 0 to 4 times.
+  logic [31:0] window_reference [0:4][0:4*WINDOW_LONG_SAMPLES-1];
+
+  task automatic window_references();
+    int first;
+    int differences;
+    write_word(REG_CONTROL, 32'(WINDOW_TAP << 1));
+    wait_ready(200);
+    for (int steps = 0; steps <= 4; steps++) begin
+      write_entry(WINDOW_BIN, pack_entry(stepped_entry(window_new_entry(), WINDOW_TAP, steps)));
+      play(WINDOW_LONG_INDEX, 4 * WINDOW_LONG_SAMPLES, first);
+      for (int index = 0; index < 4 * WINDOW_LONG_SAMPLES; index++)
+        window_reference[steps][index] = captured[index];
+    end
+
+    for (int steps = 1; steps <= 4; steps++) begin
+      differences = 0;
+      for (int index = 0; index < 4 * WINDOW_LONG_SAMPLES; index++)
+        if (window_reference[steps][index] !== window_reference[steps - 1][index])
+          differences++;
+      if (differences < 2 * WINDOW_LONG_SAMPLES)
+        test_fail("window_end", $sformatf("step %0d of tap %0d changes only %0d of %0d samples of the long pulse",
+                                          steps, WINDOW_TAP, differences, 4 * WINDOW_LONG_SAMPLES));
+    end
+    write_word(REG_CONTROL, CONTROL_CAL_ENABLE | 32'(WINDOW_TAP << 1));
+    wait_ready(200);
+  endtask
+
+  // A sample of the long pulse after the steps of windows 1 to j uses the
+  // committed entry stepped j - skipped times, where the committed entry
+  // carries none of the first skipped windows' steps.
+  task automatic window_expect_output(input string what, input int offset, input int from, input int skipped);
+    int steps;
+    logic [31:0] expected;
+    string fewer;
+    for (int index = from; index < 4 * WINDOW_LONG_SAMPLES; index++) begin
+      steps = 0;
+      for (int window = 1; window <= 4; window++)
+        if (index >= window_step_sample(window))
+          steps = window;
+      steps = (steps > skipped) ? steps - skipped : 0;
+      expected = window_reference[steps][index];
+      if (captured[offset + index] !== expected) begin
+        fewer = "";
+        if (steps > 0)
+          fewer = $sformatf(" (0x%08h with one step fewer)", window_reference[steps - 1][index]);
+        test_fail("window_end", $sformatf("%s: sample %0d of the long pulse is 0x%08h, expected 0x%08h from the committed entry after %0d step%s%s",
+                                          what, index, captured[offset + index], expected, steps, (steps == 1) ? "" : "s",
+                                          fewer));
+      end
+    end
+  endtask
+
+  task automatic window_expect_entry(input string what, input int bin, input logic [127:0] bits,
+                                     input entry_t committed, input int tap, input int steps, input string when);
+    entry_t expected;
+    expected = stepped_entry(committed, tap, steps);
+    if (bits !== (pack_entry(expected) & entry_field_mask()))
+      test_fail("window_end", $sformatf("%s: tap %0d of bin %0d is %s %s, expected %s, the committed %s after %0d step%s of %0d (entry 0x%032h)",
+                                        what, tap, bin, tap_text(unpack_entry(bits), tap), when, tap_text(expected, tap),
+                                        tap_text(committed, tap), steps, (steps == 1) ? "" : "s", 1 << committed.shift, bits));
+  endtask
+
+  // (a) the commit meets the fourth window of a pulse of 224 groups, which the
+  // pulse's end cuts short, and the next pulse's first window must step
+  task automatic window_pulse_end();
+    string what;
+    int accept;
+    int first;
+    int seen;
+    int grant_first;
+    int grant_last;
+    logic [127:0] bits;
+
+    what = "(a) pulse end";
+    write_entry(WINDOW_BIN, pack_entry(window_old_entry()));
+    stage_entry(WINDOW_BIN, pack_entry(window_new_entry()));
+    offer_trigger(WINDOW_SHORT_INDEX, 1'b0, 4000, accept);
+    first = next_phase_zero(accept) + TRIGGER_LATENCY;
+    fork
+      capture(accept, 4 * WINDOW_SHORT_SAMPLES, 32, seen);
+      window_commit(WINDOW_BIN, pack_entry(window_new_entry()),
+                    first + monitor_group_edge(WINDOW_LATENCY, WINDOW_CUT_GROUP), grant_first, grant_last);
+    join
+    window_guard(what, grant_first - first, grant_last - first, window_step_sample(3) + 4,
+                 monitor_group_edge(WINDOW_LATENCY, WINDOW_SHORT_SAMPLES - 1) - 1, "the fourth window");
+    $display("window_end: %s: grant at edge %0d or %0d of the pulse", what, grant_first - first, grant_last - first);
+    wait_idle(20);
+    read_entry(WINDOW_BIN, bits);
+    window_expect_entry(what, WINDOW_BIN, bits, window_new_entry(), WINDOW_TAP, 0, "after the first pulse");
+
+    play(WINDOW_LONG_INDEX, 4 * WINDOW_LONG_SAMPLES, first);
+    wait_idle(20);
+    read_entry(WINDOW_BIN, bits);
+    $display("window_end: %s: tap %0d of bin %0d is %s after the second pulse", what, WINDOW_TAP, WINDOW_BIN,
+             tap_text(unpack_entry(bits), WINDOW_TAP));
+    window_expect_output(what, 0, 0, 0);
+    window_expect_entry(what, WINDOW_BIN, bits, window_new_entry(), WINDOW_TAP, 4, "after the second pulse");
+  endtask
+
+  // (c) as (a), with the long pulse queued behind the short one, so that its
+  // first group ends the fourth window
+  task automatic window_back_to_back();
+    string what;
+    int accept;
+    int second_accept;
+    int first;
+    int seen;
+    int grant_first;
+    int grant_last;
+    logic [127:0] bits;
+
+    what = "(c) back to back";
+    write_entry(WINDOW_BIN, pack_entry(window_old_entry()));
+    stage_entry(WINDOW_BIN, pack_entry(window_new_entry()));
+    offer_trigger(WINDOW_SHORT_INDEX, 1'b0, 4000, accept);
+    first = next_phase_zero(accept) + TRIGGER_LATENCY;
+    fork
+      capture(accept, 4 * (WINDOW_SHORT_SAMPLES + WINDOW_LONG_SAMPLES), 32, seen);
+      offer_trigger(WINDOW_LONG_INDEX, 1'b0, 4000, second_accept);
+      window_commit(WINDOW_BIN, pack_entry(window_new_entry()),
+                    first + monitor_group_edge(WINDOW_LATENCY, WINDOW_CUT_GROUP), grant_first, grant_last);
+    join
+    window_guard(what, grant_first - first, grant_last - first, window_step_sample(3) + 4,
+                 monitor_group_edge(WINDOW_LATENCY, WINDOW_SHORT_SAMPLES - 1) - 1, "the fourth window");
+    $display("window_end: %s: grant at edge %0d or %0d of the pulse", what, grant_first - first, grant_last - first);
+    wait_idle(20);
+    read_entry(WINDOW_BIN, bits);
+    $display("window_end: %s: tap %0d of bin %0d is %s after the second pulse", what, WINDOW_TAP, WINDOW_BIN,
+             tap_text(unpack_entry(bits), WINDOW_TAP));
+
+    // the first pulse's last samples are still in the interpolators and the
+    // corrector at the start of the second
+    window_expect_output(what, 4 * WINDOW_SHORT_SAMPLES, 64, 0);
+    window_expect_entry(what, WINDOW_BIN, bits, window_new_entry(), WINDOW_TAP, 4, "after the second pulse");
+  endtask
+
+  // (d) the commit meets the second window of the long pulse, which runs to
+  // its length: its dump is dropped and the third window steps the new entry
+  task automatic window_full_window();
+    string what;
+    int accept;
+    int first;
+    int seen;
+    int grant_first;
+    int grant_last;
+    logic [127:0] bits;
+
+    what = "(d) full window";
+    write_entry(WINDOW_BIN, pack_entry(window_old_entry()));
+    stage_entry(WINDOW_BIN, pack_entry(window_new_entry()));
+    offer_trigger(WINDOW_LONG_INDEX, 1'b0, 4000, accept);
+    first = next_phase_zero(accept) + TRIGGER_LATENCY;
+    fork
+      capture(accept, 4 * WINDOW_LONG_SAMPLES, 32, seen);
+      window_commit(WINDOW_BIN, pack_entry(window_new_entry()),
+                    first + monitor_group_edge(WINDOW_LATENCY, WINDOW_FULL_GROUP), grant_first, grant_last);
+    join
+    window_guard(what, grant_first - first, grant_last - first, window_step_sample(1) + 4,
+                 monitor_group_edge(WINDOW_LATENCY, 2 * WINDOW_GROUPS - 1) - 4, "the second window");
+    $display("window_end: %s: grant at edge %0d or %0d of the pulse", what, grant_first - first, grant_last - first);
+    wait_idle(20);
+    read_entry(WINDOW_BIN, bits);
+    $display("window_end: %s: tap %0d of bin %0d is %s after the pulse", what, WINDOW_TAP, WINDOW_BIN,
+             tap_text(unpack_entry(bits), WINDOW_TAP));
+    window_expect_output(what, 0, window_step_sample(2), 2);
+    window_expect_entry(what, WINDOW_BIN, bits, window_new_entry(), WINDOW_TAP, 2, "after the pulse");
+  endtask
+
+  // (b) one-sample segments of two bins in turn with two-group windows, so
+  // that every window is cut by a bin change, and a later pulse of the first
+  // bin. Whether a commit meets an open window of its bin or of the other one
+  // follows the parity of its grant's group, so the tries go on until both
+  // parities have been seen.
+  task automatic window_bin_change();
+    string what;
+    int accept;
+    int first;
+    int seen;
+    int grant_first;
+    int grant_last;
+    int group;
+    bit parities [2];
+    logic [127:0] bits;
+
+    window_registers(1, SWITCH_LATENCY, CONTROL_CAL_ENABLE);
+    write_entry(SWITCH_OTHER_BIN, pack_entry(bin_entry(2)));
+    parities = '{0, 0};
+    for (int attempt = 0; attempt < SWITCH_TRIES && !(parities[0] && parities[1]); attempt++) begin
+      what = $sformatf("(b) bin change, try %0d", attempt + 1);
+      write_entry(SWITCH_BIN, pack_entry(switch_old_entry()));
+      stage_entry(SWITCH_BIN, pack_entry(switch_new_entry()));
+      offer_trigger(SWITCH_FIRST_INDEX, 1'b0, 4000, accept);
+      first = next_phase_zero(accept) + TRIGGER_LATENCY;
+      fork
+        capture(accept, 4 * SWITCH_SEGMENTS, 32, seen);
+        window_commit(SWITCH_BIN, pack_entry(switch_new_entry()),
+                      first + monitor_group_edge(SWITCH_LATENCY, SWITCH_SEGMENTS / 2) + 5 * attempt, grant_first, grant_last);
+      join
+      window_guard(what, grant_first - first, grant_last - first, monitor_group_edge(SWITCH_LATENCY, 2),
+                   monitor_group_edge(SWITCH_LATENCY, SWITCH_SEGMENTS - 2), "the segments");
+      group = (grant_first - first - monitor_group_edge(SWITCH_LATENCY, 0)) / 4;
+      parities[group % 2] = 1;
+      $display("window_end: %s: grant in monitor group %0d or %0d of the pulse", what, group, group + 1);
+
+      wait_idle(20);
+      read_entry(SWITCH_BIN, bits);
+      window_expect_entry(what, SWITCH_BIN, bits, switch_new_entry(), 0, 0, "after the pulse of short segments");
+      play(SWITCH_LATER_INDEX, 4 * SWITCH_LATER_SAMPLES, seen);
+      wait_idle(20);
+      read_entry(SWITCH_BIN, bits);
+      window_expect_entry(what, SWITCH_BIN, bits, switch_new_entry(), 0, SWITCH_LATER_SAMPLES / 2,
+                          "after the later pulse");
+    end
+    if (!(parities[0] && parities[1]))
+      test_fail("window_end", $sformatf("(b) bin change: the grants of %0d commits fell in monitor groups of one parity only",
+                                        SWITCH_TRIES));
+  endtask
+
+  task automatic run_window_end();
+    watchdog_ns = $realtime + 200000.0;
+    if (CONJUGATE_TAPS < 2)
+      test_fail("window_end", $sformatf("the test steps tap 1 and needs CONJUGATE_TAPS 2 or 3, the bench has %0d",
+                                        CONJUGATE_TAPS));
+    start_converter();
+    @(negedge clk_dac);
+    mon_data = WINDOW_MONITOR;
+    window_registers(WINDOW_GROUPS - 1, WINDOW_LATENCY, 32'(WINDOW_TAP << 1));
+    window_memories();
+
+    if (variant_runs("pulse_end") || variant_runs("back_to_back") || variant_runs("full_window"))
+      window_references();
+    if (variant_runs("pulse_end"))
+      window_pulse_end();
+    if (variant_runs("back_to_back"))
+      window_back_to_back();
+    if (variant_runs("full_window"))
+      window_full_window();
+    if (variant_runs("bin_change"))
+      window_bin_change();
+
+    @(negedge clk_dac);
+    mon_data = 12'h000;
+  endtask
+
+  // ------------------------------------------------------------------
   // run selection
 
   string test_name;
@@ -3873,6 +4330,8 @@
         run_tap_change();
         reset_both_domains();
         run_latency_rise();
+        reset_both_domains();
+        run_window_end();
       end
       "walk": run_walk();
       "walk_status": run_walk_status();
@@ -3884,6 +4343,7 @@
       "status_after_write": run_status_after_write();
       "tap_change": run_tap_change();
       "latency_rise": run_latency_rise();
+      "window_end": run_window_end();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     pass();
