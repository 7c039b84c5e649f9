--- a/tb/awg_channel_tb.sv
+++ b/tb/awg_channel_tb.sv
@@ -129,6 +129,58 @@
     $finish;
   endtask
 
+  // Power-up combinations of walk_edges, chosen with +walk_power_up=N: the
+  // values of the walk error flag's two delay stages and of the reset
+  // retiming of clk_dac, clk_h and clk_q at time zero, and the order in which
+  // the clocks start and the resets end
+  typedef enum int {DAC_FIRST, PCLK_FIRST, TOGETHER, DAC_AFTER_RESETS} clock_order_t;
+
+  typedef struct {
+    logic [1:0]   delay;
+    logic [1:0]   retime_dac;
+    logic [1:0]   retime_h;
+    logic [1:0]   retime_q;
+    clock_order_t order;
+  } power_up_t;
+
+  localparam int POWER_UPS = 10;
+
+  power_up_t power_ups [POWER_UPS] = '{
+    '{2'b11, 2'b11, 2'b11, 2'b11, TOGETHER},
+    '{2'b01, 2'b00, 2'b00, 2'b00, DAC_FIRST},
+    '{2'b10, 2'b11, 2'b01, 2'b10, PCLK_FIRST},
+    '{2'b00, 2'b10, 2'b11, 2'b01, DAC_AFTER_RESETS},
+    '{2'b11, 2'b01, 2'b10, 2'b11, DAC_FIRST},
+    '{2'b01, 2'b11, 2'b11, 2'b11, PCLK_FIRST},
+    '{2'b10, 2'b00, 2'b11, 2'b11, DAC_AFTER_RESETS},
+    '{2'b11, 2'b11, 2'b00, 2'b11, DAC_AFTER_RESETS},
+    '{2'b01, 2'b01, 2'b10, 2'b00, DAC_AFTER_RESETS},
+    '{2'b11, 2'b10, 2'b10, 2'b10, TOGETHER}
+  };
+
+  function automatic int power_up_choice();
+    int choice;
+    if (!$test$plusargs("test=walk_edges"))
+      return -1;
+    if (!$value$plusargs("walk_power_up=%d", choice))
+      choice = 0;
+    return (choice >= 0 && choice < POWER_UPS) ? choice : 0;
+  endfunction
+
+  // clock start, in ns after time zero
+  function automatic realtime clock_start_ns(input bit apb_clock);
+    int choice;
+    choice = power_up_choice();
+    if (choice < 0)
+      return 0.0;
+    case (power_ups[choice].order)
+      DAC_FIRST: return apb_clock ? 150.0 : 0.0;
+      PCLK_FIRST: return apb_clock ? 0.0 : 150.0;
+      DAC_AFTER_RESETS: return apb_clock ? 0.0 : 400.0;
+      default: return 0.0;
+    endcase
+  endfunction
+
   // clocks
   real dac_period_ns = 0.888889;
   real dac_high_ns;
@@ -140,6 +192,8 @@
     dac_high_ns = $floor(dac_period_ns * 500.0) / 1000.0;
     dac_low_ns = dac_period_ns - dac_high_ns;
     clk_dac = 1'b0;
+    if (clock_start_ns(1'b0) > 0.0)
+      #(clock_start_ns(1'b0));
     forever begin
       if (!clk_dac_running)
         wait (clk_dac_running);
@@ -150,6 +204,8 @@
 
   initial begin
     pclk = 1'b0;
+    if (clock_start_ns(1'b1) > 0.0)
+      #(clock_start_ns(1'b1));
     #2.37;
     forever #5.0 pclk = ~pclk;
   end
@@ -3001,6 +3057,642 @@
   endtask
 
   // ------------------------------------------------------------------
+  // walk error windows: the clearing write, presetn, rst_n at a walk's last
+  // sample, presetn with clk_dac stopped, and power-up
+
+  localparam realtime PCLK_PERIOD_NS = 10.0;
+  localparam int PRESET_CYCLES = 6;
+
+  // Issuing edges of walk errors, counted or not, and the flag to the APB
+  // side. These only place the cases and explain a failure; outcomes are read
+  // from STATUS.
+  realtime edge_issue_time = -1.0;
+  int      edge_issue_count = 0;
+  realtime flag_rise_time = -1.0;
+  realtime flag_fall_time = -1.0;
+  realtime clear_edge_time = -1.0;
+  realtime pclk_rise_time = 0.0;
+
+  always @(posedge dut.u_sequencer.clk)
+    if (dut.u_sequencer.issue === 1'b1 && dut.u_sequencer.issue_segment_end === 1'b1
+        && dut.u_sequencer.issue_walk_error === 1'b1) begin
+      edge_issue_time = $realtime;
+      edge_issue_count++;
+    end
+
+  always @(posedge dut.seq_walk_error)
+    flag_rise_time = $realtime;
+
+  always @(negedge dut.seq_walk_error)
+    flag_fall_time = $realtime;
+
+  always @(posedge pclk) begin
+    pclk_rise_time = $realtime;
+    if (presetn && psel && penable && pready && pwrite && paddr == REG_STATUS && pstrb[0] && pwdata[3])
+      clear_edge_time = $realtime;
+  end
+
+  // A failed check is reported and the run goes on, so that every window is
+  // measured; the run fails at its end.
+  int edge_faults = 0;
+
+  task automatic edge_fault(input string reason);
+    edge_faults++;
+    if (edge_faults <= 60)
+      $display("BENCH FAIL walk_edges: %s", reason);
+  endtask
+
+  task automatic edge_status(output logic status_bit, input string what);
+    logic [31:0] status;
+    apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0);
+    status = apb_data;
+    if (apb_error)
+      edge_fault($sformatf("%s: STATUS read gave pslverr", what));
+    if ($isunknown(status[3]))
+      edge_fault($sformatf("%s: WALK_ERROR unknown (STATUS 0x%08h)", what, status));
+    status_bit = status[3];
+  endtask
+
+  task automatic edge_expect(input logic expected, input string what);
+    logic status_bit;
+    edge_status(status_bit, what);
+    if (status_bit !== expected)
+      edge_fault($sformatf("%s: WALK_ERROR read %b, expected %b", what, status_bit, expected));
+  endtask
+
+  // Reads STATUS at least reads times and until read_until
+  task automatic edge_expect_reads(input int reads, input realtime read_until, input logic expected,
+                                   input string what);
+    logic status_bit;
+    int read;
+    int wrong;
+    int first_wrong;
+    read = 0;
+    wrong = 0;
+    first_wrong = 0;
+    while (read < reads || $realtime < read_until) begin
+      edge_status(status_bit, what);
+      read++;
+      if (status_bit !== expected) begin
+        wrong++;
+        if (first_wrong == 0)
+          first_wrong = read;
+      end
+    end
+    if (wrong > 0)
+      edge_fault($sformatf("%s: WALK_ERROR read other than %b in %0d of %0d reads, first in read %0d",
+                           what, expected, wrong, read, first_wrong));
+  endtask
+
+  task automatic edge_clear(input string what);
+    write_word(REG_STATUS, 32'h8);
+    edge_expect(1'b0, $sformatf("after the clearing write %s", what));
+  endtask
+
+  task automatic wait_until(input realtime at);
+    if (at > $realtime)
+      #(at - $realtime);
+  endtask
+
+  function automatic realtime magnitude(input realtime value);
+    return (value < 0.0) ? -value : value;
+  endfunction
+
+  // From the accepting edge of a walk from WALK_SHORT, at phase 2 from idle,
+  // to the clk_q edge that issues its last sample
+  realtime walk_latency_ns = -1.0;
+
+  // Offers a trigger that the clk_dac edge at time accept_at takes.
+  task automatic offer_walk_at(input logic [4:0] index, input realtime accept_at);
+    @(negedge clk_dac);
+    while (dac_edge_time + dac_edge_period < accept_at - 0.01)
+      @(negedge clk_dac);
+    if (magnitude(dac_edge_time + dac_edge_period - accept_at) > 0.01)
+      fail($sformatf("walk_edges: no clk_dac edge at %0.3f ns for the trigger", accept_at));
+    trig_index = index;
+    trig_valid = 1'b1;
+    if (!trig_ready)
+      fail($sformatf("walk_edges: trig_ready is 0 when trigger %0d is offered", index));
+    @(negedge clk_dac);
+    trig_valid = 1'b0;
+  endtask
+
+  // Finds a phase 2 edge for a walk from WALK_SHORT whose issuing edge falls
+  // target ns after a pclk rising edge less offset. Both the accepting edge
+  // and that pclk edge less lead must lie ahead.
+  task automatic plan_walk(input realtime target, input realtime offset, input realtime lead,
+                           output realtime accept_at, output realtime pclk_edge);
+    realtime first;
+    realtime wanted;
+    int distance;
+    @(negedge clk_dac);
+    distance = (2 - phase_of(cycle + 1) + 4) % 4;
+    first = dac_edge_time + dac_edge_period * (1 + distance);
+    for (int step = 0; step < 64; step++) begin
+      accept_at = first + 4.0 * dac_edge_period * step;
+      wanted = accept_at + walk_latency_ns + target - offset;
+      pclk_edge = pclk_rise_time + PCLK_PERIOD_NS * $floor((wanted - pclk_rise_time) / PCLK_PERIOD_NS + 0.5);
+      if (magnitude(pclk_edge - wanted) <= 0.9 && pclk_edge - lead >= $realtime + 1.0
+          && accept_at >= $realtime + 2.0)
+        return;
+    end
+    fail($sformatf("walk_edges: no walk found %0.2f ns from a pclk edge", target));
+  endtask
+
+  task automatic check_issue(input realtime accept_at, input string what);
+    if (magnitude(edge_issue_time - accept_at - walk_latency_ns) > 0.01)
+      fail($sformatf("walk_edges: %s: last sample issued at %0.3f ns, %0.3f ns after the trigger, expected %0.3f",
+                     what, edge_issue_time, edge_issue_time - accept_at, walk_latency_ns));
+  endtask
+
+  task automatic wait_walk_end();
+    wait_idle(200);
+    repeat (300) @(negedge clk_dac);
+    output_quiet = 1;
+  endtask
+
+  task automatic measure_walk_latency();
+    realtime accept_at;
+    realtime unused;
+    int issues_before;
+    walk_latency_ns = 0.0;
+    plan_walk(0.0, 0.0, -1000.0, accept_at, unused);
+    issues_before = edge_issue_count;
+    output_quiet = 0;
+    offer_walk_at(WALK_SHORT, accept_at);
+    wait_walk_end();
+    if (edge_issue_count != issues_before + 1)
+      fail("walk_edges: the walk from WALK_SHORT issued no error");
+    walk_latency_ns = edge_issue_time - accept_at;
+    $display("walk_edges: last sample of a walk from %0d issued %0.3f ns after the accepting edge",
+             WALK_SHORT, walk_latency_ns);
+    edge_expect(1'b1, "after the first walk error");
+    edge_clear("after the first walk error");
+  endtask
+
+  // Outcomes of a window: the offsets tried, and the reads in each class
+  typedef struct {
+    realtime least;
+    realtime most;
+    int      set_outside;
+    int      clear_outside;
+    int      set_inside;
+    int      clear_inside;
+    realtime set_least;
+    realtime set_most;
+    realtime clear_least;
+    realtime clear_most;
+  } window_count_t;
+
+  function automatic window_count_t window_start();
+    window_count_t count;
+    count.least = 1.0e9;
+    count.most = -1.0e9;
+    count.set_outside = 0;
+    count.clear_outside = 0;
+    count.set_inside = 0;
+    count.clear_inside = 0;
+    count.set_least = 1.0e9;
+    count.set_most = -1.0e9;
+    count.clear_least = 1.0e9;
+    count.clear_most = -1.0e9;
+    return count;
+  endfunction
+
+  task automatic window_note(inout window_count_t count, input realtime offset, input logic status_bit);
+    count.least = (offset < count.least) ? offset : count.least;
+    count.most = (offset > count.most) ? offset : count.most;
+    if (status_bit === 1'b1) begin
+      count.set_least = (offset < count.set_least) ? offset : count.set_least;
+      count.set_most = (offset > count.set_most) ? offset : count.set_most;
+    end else begin
+      count.clear_least = (offset < count.clear_least) ? offset : count.clear_least;
+      count.clear_most = (offset > count.clear_most) ? offset : count.clear_most;
+    end
+  endtask
+
+  // (a) clearing write against the error, from 15 ns after its edge to
+  // 55 ns before it, with a waiting trigger behind every other walk
+  task automatic walk_edges_clear_window();
+    window_count_t count;
+    count = window_start();
+    for (int step = 0; step <= 56; step++) begin
+      realtime target;
+      realtime accept_at;
+      realtime write_edge;
+      realtime offset;
+      int issues_before;
+      int queued_accept;
+      logic status_bit;
+      string where;
+      target = -15.0 + 1.25 * step;
+      plan_walk(target, 0.0, 25.0, accept_at, write_edge);
+      issues_before = edge_issue_count;
+      output_quiet = 0;
+      fork
+        begin
+          offer_walk_at(WALK_SHORT, accept_at);
+          if (step % 2 == 1)
+            offer_trigger(WALK_CLEAN, 1'b0, 4000, queued_accept);
+        end
+        begin
+          do
+            @(negedge pclk);
+          while ($realtime < write_edge - 25.0 - 0.01);
+          write_word(REG_STATUS, 32'h8);
+        end
+      join
+      wait_walk_end();
+      if (edge_issue_count != issues_before + 1)
+        fail("walk_edges: (a) the walk issued no error");
+      check_issue(accept_at, "(a)");
+      if (magnitude(clear_edge_time - write_edge) > 0.01)
+        fail($sformatf("walk_edges: (a) clearing write ended at %0.3f ns, planned %0.3f", clear_edge_time, write_edge));
+      offset = clear_edge_time - edge_issue_time;
+      where = $sformatf("(a) error issued at %0.3f ns, %0.3f ns before the clearing write's edge at %0.3f ns%s",
+                        edge_issue_time, offset, clear_edge_time, (step % 2 == 1) ? ", a trigger waiting" : "");
+      edge_status(status_bit, where);
+      window_note(count, offset, status_bit);
+      if (offset < 3.0 * PCLK_PERIOD_NS) begin
+        if (status_bit !== 1'b1)
+          edge_fault($sformatf("%s: WALK_ERROR read %b, expected 1", where, status_bit));
+        count.set_outside += (status_bit === 1'b1);
+      end else if (offset > 4.0 * PCLK_PERIOD_NS) begin
+        if (status_bit !== 1'b0)
+          edge_fault($sformatf("%s: WALK_ERROR read %b, expected 0", where, status_bit));
+        count.clear_outside += (status_bit === 1'b0);
+      end else begin
+        count.set_inside += (status_bit === 1'b1);
+        count.clear_inside += (status_bit === 1'b0);
+      end
+      if (status_bit === 1'b1)
+        edge_clear(where);
+    end
+    $display("walk_edges (a) clearing write: 57 offsets from %0.2f to %0.2f ns before its edge; under 30 ns set %0d, over 40 ns cleared %0d, 30 to 40 ns set %0d and cleared %0d; set up to %0.2f ns, cleared from %0.2f ns",
+             count.least, count.most, count.set_outside, count.clear_outside, count.set_inside, count.clear_inside,
+             count.set_most, count.clear_least);
+  endtask
+
+  // (b) error against presetn, from 40 ns before it rises to 110 ns after,
+  // with presetn rising at several points of the pclk cycle, at the edge
+  // itself among them, and a read cut by presetn in every other round
+  task automatic walk_edges_preset_window();
+    realtime rise_offsets [5] = '{1.0, 3.5, 6.0, 8.5, 0.0};
+    window_count_t count;
+    count = window_start();
+    for (int step = 0; step <= 60; step++) begin
+      realtime target;
+      realtime rise_offset;
+      realtime accept_at;
+      realtime rise_edge;
+      realtime fall_at;
+      realtime risen;
+      realtime offset;
+      realtime counted_from;
+      int issues_before;
+      logic status_bit;
+      string where;
+      target = -40.0 + 2.5 * step;
+      rise_offset = rise_offsets[step % 5];
+      plan_walk(-target, rise_offset, 30.0 + PCLK_PERIOD_NS * PRESET_CYCLES, accept_at, rise_edge);
+      fall_at = rise_edge - 5.0 - PCLK_PERIOD_NS * PRESET_CYCLES;
+      issues_before = edge_issue_count;
+      output_quiet = 0;
+      fork
+        offer_walk_at(WALK_SHORT, accept_at);
+        begin
+          do
+            @(negedge pclk);
+          while ($realtime < fall_at - 20.0 - 0.01);
+          if (step % 2 == 1)
+            fork
+              apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0);
+            join_none
+          do
+            @(negedge pclk);
+          while ($realtime < fall_at - 0.01);
+          presetn = 1'b0;
+          repeat (PRESET_CYCLES) @(negedge pclk);
+          @(posedge pclk);
+          if (rise_offset > 0.0)
+            #(rise_offset);
+          presetn = 1'b1;
+          risen = $realtime;
+          edge_status(status_bit, "(b) first read after presetn");
+          if (status_bit !== 1'b0)
+            edge_fault($sformatf("(b) WALK_ERROR read %b in the first cycle after presetn rose at %0.3f ns, expected 0",
+                                 status_bit, risen));
+        end
+      join
+      wait_walk_end();
+      if (edge_issue_count != issues_before + 1)
+        fail("walk_edges: (b) the walk issued no error");
+      check_issue(accept_at, "(b)");
+      offset = edge_issue_time - risen;
+      counted_from = (rise_offset == 0.0) ? 9.0 * PCLK_PERIOD_NS : 8.0 * PCLK_PERIOD_NS;
+      where = $sformatf("(b) error issued at %0.3f ns, %0.3f ns after presetn rose %0.1f ns after a pclk edge",
+                        edge_issue_time, offset, rise_offset);
+      edge_status(status_bit, where);
+      window_note(count, offset, status_bit);
+      if (offset < 4.0 * PCLK_PERIOD_NS) begin
+        if (status_bit !== 1'b0)
+          edge_fault($sformatf("%s: WALK_ERROR read %b, expected 0", where, status_bit));
+        count.clear_outside += (status_bit === 1'b0);
+      end else if (offset >= counted_from) begin
+        if (status_bit !== 1'b1)
+          edge_fault($sformatf("%s: WALK_ERROR read %b, expected 1", where, status_bit));
+        count.set_outside += (status_bit === 1'b1);
+      end else begin
+        count.set_inside += (status_bit === 1'b1);
+        count.clear_inside += (status_bit === 1'b0);
+      end
+      write_static_registers(32'h0);
+      wait_ready(200);
+      if (status_bit === 1'b1)
+        edge_clear(where);
+    end
+    $display("walk_edges (b) presetn: 61 errors from %0.2f to %0.2f ns after presetn rose; under 40 ns not counted %0d, from 80 ns (90 at the edge) counted %0d, in between counted %0d and not %0d; not counted up to %0.2f ns, counted from %0.2f ns",
+             count.least, count.most, count.clear_outside, count.set_outside, count.set_inside, count.clear_inside,
+             count.clear_most, count.set_least);
+  endtask
+
+  // (c) rst_n alone with clk_dac running, falling at an offset from the
+  // clk_q edge that issues a walk's last sample, with that edge at four
+  // points of the pclk cycle. In the fourth the bit is set beforehand.
+  task automatic walk_edges_reset_at_last();
+    realtime reset_offsets [11] = '{-5.0, -2.0, -0.5, -0.05, 0.0, 0.05, 0.5, 2.0, 4.0, 8.0, 11.0};
+    int counted = 0;
+    int not_counted = 0;
+    int kept = 0;
+    int at_edge_counted = 0;
+    int at_edge_not_counted = 0;
+    for (int round = 0; round < 44; round++) begin
+      realtime reset_offset;
+      realtime alignment;
+      realtime accept_at;
+      realtime pclk_edge;
+      realtime issue_at;
+      int sync_edge;
+      logic before_bit;
+      logic first_bit;
+      logic later_bit;
+      logic expected;
+      string where;
+      reset_offset = reset_offsets[round % 11];
+      alignment = 1.0 + 2.5 * (round / 11);
+      before_bit = 1'b0;
+      if (round / 11 == 3) begin
+        walk_pulses(WALK_LAST, -1);
+        edge_expect(1'b1, "(c) after a walk error ahead of rst_n");
+        before_bit = 1'b1;
+      end
+      plan_walk(-alignment, 0.0, 0.0, accept_at, pclk_edge);
+      issue_at = accept_at + walk_latency_ns;
+      output_quiet = 0;
+      fork
+        offer_walk_at(WALK_SHORT, accept_at);
+        begin
+          wait_until(issue_at + reset_offset);
+          rst_n = 1'b0;
+        end
+      join
+      repeat (40) @(negedge clk_dac);
+      where = $sformatf("(c) rst_n fell %0.2f ns from the issuing edge at %0.3f ns, %0.3f ns after a pclk edge, with WALK_ERROR %b before",
+                        reset_offset, issue_at, issue_at - pclk_edge, before_bit);
+      @(posedge pclk);
+      #1;
+      rst_n = 1'b1;
+      edge_status(first_bit, {where, ", first read after rst_n"});
+      wait_ready(200);
+      sync_at_phase(0, sync_edge);
+      repeat (100) @(negedge clk_dac);
+      output_quiet = 1;
+      edge_status(later_bit, where);
+      if (first_bit !== later_bit)
+        edge_fault($sformatf("%s: WALK_ERROR read %b in the first cycle after rst_n and %b later", where, first_bit, later_bit));
+      if (reset_offset == 0.0) begin
+        at_edge_counted += (later_bit === 1'b1 && !before_bit);
+        at_edge_not_counted += (later_bit === 1'b0);
+        if (before_bit && later_bit !== 1'b1)
+          edge_fault($sformatf("%s: WALK_ERROR read %b, expected 1", where, later_bit));
+      end else begin
+        expected = before_bit | (reset_offset > 0.0);
+        if (first_bit !== expected)
+          edge_fault($sformatf("%s: WALK_ERROR read %b in the first cycle after rst_n, expected %b", where, first_bit, expected));
+        if (later_bit !== expected)
+          edge_fault($sformatf("%s: WALK_ERROR read %b, expected %b", where, later_bit, expected));
+        if (reset_offset > 0.0) begin
+          if (magnitude(edge_issue_time - issue_at) > 0.01)
+            fail($sformatf("walk_edges: %s: last sample issued at %0.3f ns", where, edge_issue_time));
+          if (magnitude(flag_rise_time - issue_at) > 0.01)
+            edge_fault($sformatf("%s: the error's flag did not rise at the issuing edge (last rise %0.3f ns)",
+                                 where, flag_rise_time));
+          else if (flag_fall_time - flag_rise_time < 3.0 * 4.0 * dac_edge_period - 0.01)
+            edge_fault($sformatf("%s: the counted error's flag stood %0.3f ns, from %0.3f to %0.3f ns, not three clk_q cycles",
+                                 where, flag_fall_time - flag_rise_time, flag_rise_time, flag_fall_time));
+          counted += (later_bit === 1'b1 && !before_bit);
+        end else begin
+          not_counted += (later_bit === 1'b0 && !before_bit);
+        end
+        kept += (later_bit === 1'b1 && before_bit);
+      end
+      if (later_bit === 1'b1)
+        edge_clear(where);
+    end
+    $display("walk_edges (c) rst_n at the last sample: 44 rounds at offsets -5 to +11 ns; with the bit clear before, after the edge counted %0d of 18, before it not counted %0d of 12, at the edge counted %0d and not %0d; with it set before, kept %0d of 10",
+             counted, not_counted, at_edge_counted, at_edge_not_counted, kept);
+  endtask
+
+  // (d) presetn alone while clk_dac is stopped with an old error's flag up:
+  // the clock stops zero, one or two clk_q edges after the issuing edge, and
+  // in the second three rounds a clearing write comes ahead of presetn.
+  task automatic walk_edges_preset_stopped();
+    for (int round = 0; round < 6; round++) begin
+      int accept;
+      int issues_before;
+      int stop_after;
+      bit clearing;
+      string where;
+      logic status_bit;
+      stop_after = round % 3;
+      clearing = (round >= 3);
+      where = $sformatf("(d) clk_dac stopped %0d clk_q edges after the error%s", stop_after,
+                        clearing ? ", clearing write ahead of presetn" : "");
+      edge_expect(1'b0, {where, ", before the walk"});
+      issues_before = edge_issue_count;
+      output_quiet = 0;
+      offer_trigger(WALK_SHORT, 1'b0, 4000, accept);
+      wait (edge_issue_count > issues_before);
+      repeat (stop_after) @(posedge dut.u_sequencer.clk);
+      clk_dac_running = 0;
+      repeat (6) @(negedge pclk);
+      if (dut.seq_walk_error !== 1'b1)
+        fail($sformatf("walk_edges: %s: the flag is not up with the clock stopped", where));
+      edge_expect(1'b1, {where, ", before presetn"});
+      if (clearing) begin
+        write_word(REG_STATUS, 32'h8);
+        edge_expect(1'b1, {where, ", after a clearing write with the flag up"});
+      end
+
+      // presetn with a read in its access phase
+      fork
+        apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0);
+        begin
+          wait (apb.in_access);
+          presetn = 1'b0;
+        end
+      join
+      repeat (PRESET_CYCLES) @(negedge pclk);
+      @(posedge pclk);
+      #1;
+      presetn = 1'b1;
+      edge_status(status_bit, {where, ", first read after presetn"});
+      if (status_bit !== 1'b0)
+        edge_fault($sformatf("%s: WALK_ERROR read %b in the first cycle after presetn, expected 0", where, status_bit));
+      edge_expect_reads(20, 0.0, 1'b0, {where, ", after presetn with the clock stopped"});
+      clk_dac_running = 1;
+      edge_expect_reads(20, 0.0, 1'b0, {where, ", after presetn and the clock's restart"});
+      wait_walk_end();
+      write_static_registers(32'h0);
+      wait_ready(200);
+      edge_expect_reads(10, 0.0, 1'b0, {where, ", after presetn and the end of the walk"});
+      walk_pulses(WALK_LAST, -1);
+      edge_expect(1'b1, {where, ", after a new error"});
+      edge_clear(where);
+    end
+    $display("walk_edges (d) presetn with clk_dac stopped and the flag up: 6 rounds, stops 0 to 2 clk_q edges after the error, 3 with a clearing write");
+  endtask
+
+  // (e) power-up with both resets asserted, from the values put into the
+  // flag's delay stages and the reset retiming at time zero. The flops with
+  // an asynchronous clear hold 0 while the resets are asserted, which a start
+  // from random values without a falling reset edge would miss, so they get 0
+  // here. The flag itself gets 0, with which the APB side can arm before
+  // clk_q runs.
+  initial begin
+    int choice;
+    logic [1:0] delay;
+    logic [1:0] retime_dac;
+    logic [1:0] retime_h;
+    logic [1:0] retime_q;
+    choice = power_up_choice();
+    if (choice >= 0) begin
+      delay = power_ups[choice].delay;
+      retime_dac = power_ups[choice].retime_dac;
+      retime_h = power_ups[choice].retime_h;
+      retime_q = power_ups[choice].retime_q;
+      force dut.u_sequencer.walk_error_delay = delay;
+      force dut.u_reset_dac.retime = retime_dac;
+      force dut.u_reset_h.retime = retime_h;
+      force dut.u_reset_q.retime = retime_q;
+      force dut.u_sequencer.walk_error = 1'b0;
+      force dut.u_reset_dac.release_chain = 3'b000;
+      force dut.u_reset_h.release_chain = 3'b000;
+      force dut.u_reset_q.release_chain = 3'b000;
+      force dut.u_reset_p.release_chain = 3'b000;
+      force dut.u_clock_divider.u_release.chain = 2'b00;
+      force dut.u_apb_bridge.u_converter_release.chain = 2'b00;
+      force dut.u_apb_bridge.u_q_release.chain = 2'b00;
+      force dut.u_apb_bridge.bridge_request = 1'b0;
+      force dut.u_apb_bridge.cal_req = 1'b0;
+      release dut.u_sequencer.walk_error_delay;
+      release dut.u_reset_dac.retime;
+      release dut.u_reset_h.retime;
+      release dut.u_reset_q.retime;
+      release dut.u_sequencer.walk_error;
+      release dut.u_reset_dac.release_chain;
+      release dut.u_reset_h.release_chain;
+      release dut.u_reset_q.release_chain;
+      release dut.u_reset_p.release_chain;
+      release dut.u_clock_divider.u_release.chain;
+      release dut.u_apb_bridge.u_converter_release.chain;
+      release dut.u_apb_bridge.u_q_release.chain;
+      release dut.u_apb_bridge.bridge_request;
+      release dut.u_apb_bridge.cal_req;
+      $display("walk_edges (e) power-up %0d at 0 ns: delay stages %b, retiming %b %b %b, clocks %s", choice,
+               dut.u_sequencer.walk_error_delay, dut.u_reset_dac.retime, dut.u_reset_h.retime, dut.u_reset_q.retime,
+               power_ups[choice].order.name());
+    end
+  end
+
+  task automatic walk_edges_power_up();
+    power_up_t setup;
+    realtime preset_at;
+    realtime reset_at;
+    realtime dac_start;
+    int sync_edge;
+    logic status_bit;
+    string where;
+    setup = power_ups[power_up_choice()];
+    case (setup.order)
+      DAC_FIRST: begin
+        preset_at = 300.0;
+        reset_at = 400.0;
+      end
+      PCLK_FIRST: begin
+        preset_at = 400.0;
+        reset_at = 300.0;
+      end
+      TOGETHER: begin
+        preset_at = 100.0;
+        reset_at = 140.0;
+      end
+      default: begin
+        preset_at = 100.0;
+        reset_at = 200.0;
+      end
+    endcase
+    dac_start = clock_start_ns(1'b0);
+    where = $sformatf("(e) power-up %0d, clocks %s", power_up_choice(), setup.order.name());
+
+    if (reset_at < preset_at) begin
+      wait_until(reset_at);
+      rst_n = 1'b1;
+    end
+    wait_until(preset_at);
+    presetn = 1'b1;
+    edge_status(status_bit, {where, ", first read after presetn"});
+    if (status_bit !== 1'b0)
+      edge_fault($sformatf("%s: WALK_ERROR read %b in the first cycle after presetn, expected 0", where, status_bit));
+    if (reset_at > preset_at) begin
+      edge_expect_reads(0, reset_at - 40.0, 1'b0, {where, ", before rst_n rose"});
+      wait_until(reset_at);
+      rst_n = 1'b1;
+    end
+    edge_expect_reads(10, dac_start + 100.0, 1'b0, {where, ", after both resets, while clk_dac starts"});
+    output_quiet = 1;
+
+    // with rst_n released first, no load starts until a static write
+    if (reset_at < preset_at)
+      write_static_registers(32'h0);
+    wait_ready(200);
+    sync_at_phase(0, sync_edge);
+    write_static_registers(32'h0);
+    walk_status_memories();
+    wait_ready(200);
+    edge_expect_reads(10, 0.0, 1'b0, {where, ", before any walk"});
+
+    // a clean pulse leaves it clear
+    walk_pulses(WALK_CLEAN, -1);
+    edge_expect(1'b0, {where, ", after a pulse that ended on its last bit"});
+  endtask
+
+  task automatic run_walk_edges();
+    int choice;
+    watchdog_ns = 1500000.0;
+    if ($value$plusargs("walk_power_up=%d", choice) && (choice < 0 || choice >= POWER_UPS))
+      fail($sformatf("walk_edges: no power-up combination %0d", choice));
+    walk_edges_power_up();
+    measure_walk_latency();
+    walk_edges_clear_window();
+    walk_edges_reset_at_last();
+    walk_edges_preset_stopped();
+    walk_edges_preset_window();
+    if (edge_faults > 0)
+      fail($sformatf("walk_edges: %0d checks failed", edge_faults));
+  endtask
+
+  // ------------------------------------------------------------------
   // sync (divider phase)
 
   task automatic run_sync();
@@ -3161,6 +3853,7 @@
       "entry": run_entry();
       "walk": run_walk();
       "walk_status": run_walk_status();
+      "walk_edges": run_walk_edges();
       "sync": run_sync();
       "abort": run_abort();
       "stopped": run_stopped();
