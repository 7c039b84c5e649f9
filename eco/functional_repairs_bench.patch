--- a/tb/awg_channel_tb.sv
+++ b/tb/awg_channel_tb.sv
@@ -3134,6 +3134,707 @@
   endtask
 
   // ------------------------------------------------------------------
+  // repair tests
+
+  task automatic test_fail(input string test, input string reason);
+    fail({test, ": ", reason});
+  endtask
+
+  // Variant of a repair test chosen with +variant=NAME, or every variant
+  function automatic bit variant_runs(input string variant);
+    string chosen;
+    if (!$value$plusargs("variant=%s", chosen))
+      return 1;
+    return chosen == variant;
+  endfunction
+
+  function automatic bit variant_chosen(input string variant);
+    string chosen;
+    if (!$value$plusargs("variant=%s", chosen))
+      return 0;
+    return chosen == variant;
+  endfunction
+
+  // ------------------------------------------------------------------
+  // reset_split: rst_n falls just before a pclk edge while an amplitude read
+  // or a static load is in its request
+
+  localparam realtime SPLIT_PCLK_PERIOD_NS = 10.0;
+  localparam realtime SPLIT_LEAD_NS = 0.030;
+  localparam int SPLIT_WORD = 1900;
+  localparam logic [63:0] SPLIT_DATA = 64'h5A17_C3E2_0F1E_2D3C;
+
+  // A memory read that starts as rst_n is released waits for the clk_q
+  // domain (clk_q restarts on the ninth clk_dac edge at most and its reset
+  // takes five clk_q edges, about 26 ns), for that release to reach pclk
+  // (three edges), then for its grant on the fifth clk_q edge at most and
+  // for the acknowledge (three pclk edges). That is about 12 pclk cycles,
+  // and 20 leaves room.
+  localparam int SPLIT_READ_BOUND = 20;
+
+  // STATUS reads, two pclk cycles each, until a load has landed
+  localparam int SPLIT_LOAD_READS = 40;
+
+  task automatic split_expect_ready(input string what, input string after);
+    logic [31:0] status;
+    for (int attempt = 0; attempt < SPLIT_LOAD_READS; attempt++) begin
+      read_status(status);
+      if (status[1:0] == 2'b01)
+        return;
+    end
+    test_fail("reset_split", $sformatf("%s: STATUS 0x%02h after %0d reads following %s, expected READY without LOAD_PENDING",
+                                       what, status[7:0], SPLIT_LOAD_READS, after));
+  endtask
+
+  task automatic split_read(input string what, input string when);
+    apb.wait_limit = SPLIT_READ_BOUND;
+    apb.transfer(1'b0, amplitude_address(SPLIT_WORD, 1'b0), 32'h0, 4'h0);
+    apb.wait_limit = 2000;
+    if (apb.timed_out)
+      test_fail("reset_split", $sformatf("%s: the memory read %s got no response in %0d pclk cycles",
+                                         what, when, SPLIT_READ_BOUND));
+    if (apb.error)
+      test_fail("reset_split", $sformatf("%s: the memory read %s gave pslverr", what, when));
+    if (apb.read_data !== SPLIT_DATA[31:0])
+      test_fail("reset_split", $sformatf("%s: the memory read %s returned 0x%08h, expected 0x%08h",
+                                         what, when, apb.read_data, SPLIT_DATA[31:0]));
+  endtask
+
+  // The cut falls SPLIT_LEAD_NS before pclk edge cut_edge, counted from the
+  // edge that ends the first cycle of the access phase (edge 0) of the read,
+  // or of the static write whose load is cut.
+  task automatic split_cut(input bit load, input int cut_edge, input bit read_at_release, output bit in_request);
+    string what;
+    bit acknowledged;
+
+    what = $sformatf("%s, rst_n %0.0f ps before pclk edge %0d", load ? "static load" : "amplitude read",
+                     SPLIT_LEAD_NS * 1000.0, cut_edge);
+    in_request = 0;
+    acknowledged = 0;
+    fork
+      if (load)
+        write_register(REG_FTW_BASE, FTW_BASE, 4'hF);
+      else
+        apb_transfer(1'b0, amplitude_address(SPLIT_WORD, 1'b1), 32'h0, 4'h0);
+      begin
+        wait (apb.in_access);
+        @(posedge pclk);
+        repeat (cut_edge - 1)
+          @(posedge pclk);
+        #(SPLIT_PCLK_PERIOD_NS - SPLIT_LEAD_NS);
+        if (load || apb.in_access) begin
+          acknowledged = !load && pready;
+          in_request = !load && !pready;
+          rst_n = 1'b0;
+        end
+      end
+    join
+
+    // A read whose pready was already up when rst_n fell may end either way.
+    if (!load) begin
+      if (!in_request && !acknowledged) begin
+        if (apb_error || apb_data !== SPLIT_DATA[63:32])
+          test_fail("reset_split", $sformatf("%s: read completed before the cut with 0x%08h, error %0d",
+                                             what, apb_data, apb_error));
+      end else if (in_request) begin
+        if (!apb_error)
+          test_fail("reset_split", $sformatf("%s: the cut read completed without pslverr", what));
+        if (apb_data !== 32'h0)
+          test_fail("reset_split", $sformatf("%s: the cut read returned 0x%08h, expected 0", what, apb_data));
+      end else if (apb_error ? apb_data !== 32'h0 : apb_data !== SPLIT_DATA[63:32]) begin
+        test_fail("reset_split", $sformatf("%s: read acknowledged before the cut returned 0x%08h, error %0d",
+                                           what, apb_data, apb_error));
+      end
+    end
+
+    if (!rst_n) begin
+      repeat (40) @(negedge clk_dac);
+      rst_n = 1'b1;
+    end
+
+    // a memory read as rst_n is released, then the release's own load, a
+    // memory read and a static write
+    if (read_at_release)
+      split_read(what, "as rst_n was released");
+    split_expect_ready(what, "the release of rst_n");
+    split_read(what, "after the load that followed the release");
+    write_register(REG_FTW_STEP, FTW_STEP, 4'hF);
+    split_expect_ready(what, "a static write after the release");
+  endtask
+
+  task automatic run_reset_split();
+    int read_edges;
+    int cuts;
+    bit in_request;
+
+    watchdog_ns = $realtime + 400000.0;
+    start_converter();
+    write_static_registers(32'h0);
+    write_amplitude_word(SPLIT_WORD, SPLIT_DATA);
+    wait_ready(200);
+
+    // the read's own length sets the edges at which it is in its request
+    read_word(amplitude_address(SPLIT_WORD, 1'b1), apb_data);
+    read_edges = apb_waits;
+    if (apb_data !== SPLIT_DATA[63:32])
+      test_fail("reset_split", $sformatf("amplitude read before the cuts returned 0x%08h", apb_data));
+    if (read_edges < 2)
+      test_fail("reset_split", $sformatf("amplitude read took %0d wait states, leaving no request to cut", read_edges));
+
+    if (variant_runs("read")) begin
+      cuts = 0;
+      for (int round = 0; round < 3; round++)
+        for (int cut_edge = 1; cut_edge <= read_edges; cut_edge++) begin
+          split_cut(1'b0, cut_edge, round == 2, in_request);
+          cuts += in_request;
+        end
+      $display("reset_split: %0d of %0d cuts fell in an amplitude read of %0d wait states before its pready",
+               cuts, 3 * read_edges, read_edges);
+      if (cuts < 3 * (read_edges - 2))
+        test_fail("reset_split", $sformatf("only %0d cuts fell in an amplitude read before its pready", cuts));
+    end
+
+    if (variant_runs("load"))
+      for (int round = 0; round < 3; round++)
+        for (int cut_edge = 1; cut_edge <= 8; cut_edge++)
+          split_cut(1'b1, cut_edge, round == 2, in_request);
+  endtask
+
+  // ------------------------------------------------------------------
+  // ready_in_reset: trig_ready is 0 from the instant rst_n falls, with
+  // clk_dac running, stopped or just started, until the converter side has
+  // been configured after the reset
+
+  // The load after a release needs the clk_q domain out of reset, which
+  // takes 28 clk_dac edges at least (clk_q restarts on the eighth edge and
+  // its reset takes five clk_q edges), so trig_ready stays 0 for this long.
+  localparam int READY_HOLD_EDGES = 20;
+  localparam realtime READY_LOOK_NS = 0.010;
+
+  bit    ready_watch = 0;
+  string ready_case = "";
+  string ready_origin = "rst_n fell";
+  int    ready_fall_edge = 0;
+
+  // The clock's first value at time zero counts as an edge, before any
+  // register has taken rst_n, so the watch starts after it. At power-up from
+  // random values an asynchronous clear that is low from time zero sees no
+  // falling edge in simulation and acts only on the first clock edge, so
+  // there the watch starts after that edge.
+  bit ready_from_first_edge = 0;
+  int ready_first_accepts = 0;
+
+  always @(posedge clk_dac or negedge clk_dac)
+    if (ready_watch && $realtime > 0.0 && (!ready_from_first_edge || cycle > 0) && trig_ready !== 1'b0)
+      test_fail("ready_in_reset", $sformatf("%s: trig_ready %b at %s clk_dac edge %0d after %s",
+                                            ready_case, trig_ready, clk_dac ? "rising" : "falling",
+                                            cycle - ready_fall_edge + (clk_dac ? 1 : 0), ready_origin));
+
+  task automatic ready_look(input string when);
+    if (trig_ready !== 1'b0)
+      test_fail("ready_in_reset", $sformatf("%s: trig_ready %b %s", ready_case, trig_ready, when));
+  endtask
+
+  task automatic ready_wait_open();
+    int waited;
+    waited = 0;
+    @(negedge clk_dac);
+    while (trig_ready !== 1'b1) begin
+      @(negedge clk_dac);
+      waited++;
+      if (waited > 20000)
+        test_fail("ready_in_reset", $sformatf("%s: trig_ready not 1 before the reset", ready_case));
+    end
+  endtask
+
+  // rst_n is released with the trigger still offered. It is accepted only
+  // once the converter side is configured again, and its pulse plays.
+  task automatic ready_release(input int accepted_before);
+    int release_edge;
+    int accept;
+    int first;
+    repeat (40) @(negedge clk_dac);
+    ready_look("just before rst_n rose");
+    rst_n = 1'b1;
+    release_edge = cycle;
+    repeat (READY_HOLD_EDGES) @(negedge clk_dac);
+    ready_watch = 0;
+    if (accept_count != accepted_before)
+      test_fail("ready_in_reset", $sformatf("%s: a trigger was accepted in reset", ready_case));
+
+    while (trig_ready !== 1'b1) begin
+      @(negedge clk_dac);
+      if (cycle > release_edge + 20000)
+        test_fail("ready_in_reset", $sformatf("%s: trig_ready never rose after rst_n", ready_case));
+    end
+    accept = cycle + 1;
+    @(negedge clk_dac);
+    trig_valid = 1'b0;
+    phase_zero_edge = -1;
+    capture(accept, 4 * SHORT_SAMPLES, 32, first);
+    expect_capture(4 * SHORT_SAMPLES, 0, {"ready_in_reset: ", ready_case, ": pulse of the trigger held through rst_n"});
+    if (accept_count != accepted_before + 1)
+      test_fail("ready_in_reset", $sformatf("%s: %0d triggers accepted for one offered", ready_case,
+                                            accept_count - accepted_before));
+  endtask
+
+  // (c) power-up with rst_n low from time zero and a trigger offered, run
+  // alone with +variant=power_up since it needs the start of the run
+  initial
+    if ($test$plusargs("test=ready_in_reset") && variant_chosen("power_up")) begin
+      ready_case = "(c) power-up";
+      ready_origin = "time zero";
+      trig_index = SHORT_INDEX;
+      trig_valid = 1'b1;
+      ready_from_first_edge = 1;
+      ready_watch = 1;
+      @(posedge clk_dac);
+      #(READY_LOOK_NS);
+      ready_first_accepts = accept_count;
+    end
+
+  task automatic ready_power_up();
+    int release_edge;
+    repeat (6) @(negedge pclk);
+    presetn = 1'b1;
+    write_static_registers(32'h0);
+    repeat (40) @(negedge clk_dac);
+    ready_look("just before rst_n rose");
+    rst_n = 1'b1;
+    output_quiet = 1;
+    release_edge = cycle;
+    repeat (READY_HOLD_EDGES) @(negedge clk_dac);
+    ready_watch = 0;
+    if (accept_count != ready_first_accepts)
+      test_fail("ready_in_reset", $sformatf("%s: a trigger was accepted in reset", ready_case));
+    while (trig_ready !== 1'b1) begin
+      @(negedge clk_dac);
+      if (cycle > release_edge + 20000)
+        test_fail("ready_in_reset", $sformatf("%s: trig_ready never rose after rst_n", ready_case));
+    end
+    trig_valid = 1'b0;
+  endtask
+
+  task automatic run_ready_in_reset();
+    int first;
+    int accepted;
+    realtime offsets [4];
+
+    watchdog_ns = $realtime + 300000.0;
+    if (variant_chosen("power_up")) begin
+      ready_power_up();
+      return;
+    end
+    start_converter();
+    setup_directed(32'h0);
+    play(SHORT_INDEX, 4 * SHORT_SAMPLES, first);
+    reference_a = captured;
+
+    // (a) clk_dac stopped as rst_n falls, the trigger offered, then clk_dac
+    // runs again with rst_n still low
+    if (variant_runs("stopped")) begin
+      ready_case = "(a) clk_dac stopped";
+      ready_wait_open();
+      clk_dac_running = 0;
+      #20.0;
+      accepted = accept_count;
+      rst_n = 1'b0;
+      #(READY_LOOK_NS);
+      ready_look($sformatf("%0.0f ps after rst_n fell", READY_LOOK_NS * 1000.0));
+      ready_fall_edge = cycle;
+      ready_watch = 1;
+      trig_index = SHORT_INDEX;
+      trig_valid = 1'b1;
+      #100.0;
+      ready_look("100 ns after rst_n fell, clk_dac stopped");
+      clk_dac_running = 1;
+      ready_release(accepted);
+      wait_ready(200);
+    end
+
+    // (b) clk_dac running, rst_n falling at several points between two edges
+    if (variant_runs("running")) begin
+      offsets = '{0.100, 0.300, 0.550, 0.800};
+      foreach (offsets[index]) begin
+        ready_case = $sformatf("(b) rst_n %0.3f ns after a rising clk_dac edge", offsets[index]);
+        ready_wait_open();
+        @(posedge clk_dac);
+        #(offsets[index]);
+        accepted = accept_count;
+        ready_fall_edge = cycle;
+        rst_n = 1'b0;
+        trig_index = SHORT_INDEX;
+        trig_valid = 1'b1;
+        #(READY_LOOK_NS);
+        ready_look($sformatf("%0.0f ps after rst_n fell", READY_LOOK_NS * 1000.0));
+        ready_watch = 1;
+        ready_release(accepted);
+        wait_ready(200);
+      end
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // status_after_write: a STATUS read right after a static write shows the
+  // load as pending
+
+  int pclk_count = 0;
+  int setup_edge = -1;
+  int done_edge = -1;
+
+  always @(posedge pclk) begin
+    if (psel && !penable)
+      setup_edge = pclk_count;
+    if (psel && penable && pready)
+      done_edge = pclk_count;
+    pclk_count++;
+  end
+
+  function automatic logic [31:0] static_value(input logic [15:0] offset);
+    case (offset)
+      REG_FTW_BASE: return FTW_BASE;
+      REG_FTW_STEP: return FTW_STEP;
+      REG_IMAGE_BASE: return IMAGE_BASE;
+      REG_IMAGE_STEP: return IMAGE_STEP;
+      REG_CAL_WINDOW: return 32'd15;
+      REG_CAL_LATENCY: return 32'd3;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  function automatic string register_name(input logic [15:0] offset);
+    case (offset)
+      REG_CONTROL: return "CONTROL";
+      REG_FTW_BASE: return "FTW_BASE";
+      REG_FTW_STEP: return "FTW_STEP";
+      REG_IMAGE_BASE: return "IMAGE_BASE";
+      REG_IMAGE_STEP: return "IMAGE_STEP";
+      REG_CAL_WINDOW: return "CAL_WINDOW";
+      REG_CAL_LATENCY: return "CAL_LATENCY";
+      default: return $sformatf("0x%02h", offset);
+    endcase
+  endfunction
+
+  // Reads STATUS from the cycle after the last write and until the load has
+  // landed. Every read before that shows LOAD_PENDING without READY.
+  task automatic status_follow(input string what, input int written);
+    logic [31:0] status;
+    read_status(status);
+    if (setup_edge != written + 1)
+      test_fail("status_after_write", $sformatf("%s: the STATUS read was not back to back with the write", what));
+    if (status[1:0] != 2'b10)
+      test_fail("status_after_write", $sformatf("%s: STATUS 0x%02h in the read right after the write, expected LOAD_PENDING without READY",
+                                                what, status[7:0]));
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      read_status(status);
+      if (status[1:0] == 2'b01)
+        return;
+      if (status[1:0] != 2'b10)
+        test_fail("status_after_write", $sformatf("%s: STATUS 0x%02h in read %0d after the write, expected LOAD_PENDING without READY",
+                                                  what, status[7:0], attempt + 2));
+    end
+    test_fail("status_after_write", $sformatf("%s: the load never landed (STATUS 0x%02h)", what, status[7:0]));
+  endtask
+
+  task automatic run_status_after_write();
+    string what;
+    int written;
+
+    watchdog_ns = $realtime + 300000.0;
+    start_converter();
+    write_static_registers(32'h0);
+    wait_ready(200);
+
+    // every static register, at four spacings from the load before it
+    for (int round = 0; round < 4; round++)
+      foreach (rw_registers[index]) begin
+        what = $sformatf("%s write, try %0d", register_name(rw_registers[index].offset), round + 1);
+        apb.idle(round * 3);
+        write_register(rw_registers[index].offset, static_value(rw_registers[index].offset), 4'hF);
+        written = done_edge;
+        status_follow(what, written);
+      end
+
+    // two static writes back to back, the second while the first one's load runs
+    for (int round = 0; round < 3; round++) begin
+      what = $sformatf("FTW_BASE and CONTROL writes back to back, try %0d", round + 1);
+      write_register(REG_FTW_BASE, FTW_BASE, 4'hF);
+      write_register(REG_CONTROL, 32'h0, 4'hF);
+      written = done_edge;
+      status_follow(what, written);
+    end
+
+    // a static write right after a register read and a memory read
+    for (int round = 0; round < 3; round++) begin
+      what = $sformatf("CAL_WINDOW write after a memory read, try %0d", round + 1);
+      read_word(amplitude_address(0, 1'b1), apb_data);
+      write_register(REG_CAL_WINDOW, 32'd15, 4'hF);
+      written = done_edge;
+      status_follow(what, written);
+    end
+  endtask
+
+
+  // ------------------------------------------------------------------
+  // Calibration runs of the repairs: one long segment of one bin, played
+  // with a loud monitor
+
+  bit loud_monitor = 0;
+
+  always @(negedge clk_dac)
+    if (loud_monitor)
+      mon_data = ((cycle % 7) < 3) ? 12'h5A3 : 12'hA5D;
+
+  task automatic quiet_monitor();
+    loud_monitor = 0;
+    @(negedge clk_dac);
+    mon_data = 12'h000;
+  endtask
+
+  task automatic write_segment(input int index, input int samples, input int bin);
+    for (int word = 0; word < (samples + 1) / 2; word++)
+      write_amplitude_word(word, {stored_sample(2 * word + 1), stored_sample(2 * word)});
+    write_descriptor(index, descriptor(0, samples, bin, 'h0321, 1'b1));
+  endtask
+
+  task automatic write_calibration_registers(input int window, input int latency, input logic [31:0] control);
+    write_word(REG_FTW_BASE, FTW_BASE);
+    write_word(REG_FTW_STEP, FTW_STEP);
+    write_word(REG_IMAGE_BASE, IMAGE_BASE);
+    write_word(REG_IMAGE_STEP, IMAGE_STEP);
+    write_word(REG_CAL_WINDOW, 32'(window));
+    write_word(REG_CAL_LATENCY, 32'(latency));
+    write_word(REG_CONTROL, control);
+  endtask
+
+  function automatic int entry_field(input logic [127:0] bits, input int low, input int width);
+    logic [127:0] shifted;
+    shifted = bits >> low;
+    return (width == 16) ? int'($signed(shifted[15:0])) : (width == 12) ? int'($signed(shifted[11:0]))
+         : (width == 18) ? int'($signed(shifted[17:0])) : int'(shifted[3:0]);
+  endfunction
+
+  function automatic entry_t unpack_entry(input logic [127:0] bits);
+    entry_t entry;
+    if (TAP_WIDTH == 18) begin
+      entry.tap0_re = entry_field(bits, 0, 18);
+      entry.tap0_im = entry_field(bits, 18, 18);
+      entry.offset_i = entry_field(bits, 36, 12);
+      entry.offset_q = entry_field(bits, 48, 12);
+      entry.shift = entry_field(bits, 60, 4);
+      entry.tap1_re = entry_field(bits, 64, 18);
+      entry.tap1_im = entry_field(bits, 82, 18);
+      entry.tap2_re = 0;
+      entry.tap2_im = 0;
+    end else begin
+      entry.tap0_re = entry_field(bits, 0, 16);
+      entry.tap0_im = entry_field(bits, 16, 16);
+      entry.offset_i = entry_field(bits, 32, 12);
+      entry.offset_q = entry_field(bits, 44, 12);
+      entry.shift = entry_field(bits, 56, 4);
+      entry.tap1_re = entry_field(bits, 64, 16);
+      entry.tap1_im = entry_field(bits, 80, 16);
+      entry.tap2_re = entry_field(bits, 96, 16);
+      entry.tap2_im = entry_field(bits, 112, 16);
+    end
+    return entry;
+  endfunction
+
+  // ------------------------------------------------------------------
+  // tap_change: CAL_TAP loaded while a pulse of its bin plays
+
+  localparam int TAP_BIN = 40;
+  localparam logic [4:0] TAP_INDEX = 5'd20;
+  localparam int TAP_SAMPLES = 450;
+  localparam int TAP_SWITCH = 200;
+
+  // Each tap of the entry differs from every other modulo the step of 64,
+  // so a value carried from one tap into another shows as a part step.
+  function automatic entry_t tap_entry();
+    entry_t entry;
+    entry.tap0_re = 1000;
+    entry.tap0_im = -1500;
+    entry.offset_i = 205;
+    entry.offset_q = -130;
+    entry.shift = 6;
+    entry.tap1_re = 700;
+    entry.tap1_im = -300;
+    entry.tap2_re = -450;
+    entry.tap2_im = 230;
+    return entry;
+  endfunction
+
+  task automatic tap_moved(input string what, input string name, input int programmed, input int value,
+                           input bit may_step);
+    entry_t entry;
+    int step;
+    entry = tap_entry();
+    step = 1 << entry.shift;
+    if (!may_step && value != programmed)
+      test_fail("tap_change", $sformatf("%s: %s is %0d, programmed %0d, and no load chose its tap", what, name,
+                                        value, programmed));
+    if ((value - programmed) % step != 0)
+      test_fail("tap_change", $sformatf("%s: %s is %0d, programmed %0d: moved by %0d, not whole steps of %0d",
+                                        what, name, value, programmed, value - programmed, step));
+  endtask
+
+  task automatic tap_change(input int first_tap);
+    string what;
+    int accept;
+    int first;
+    logic [127:0] bits;
+    entry_t programmed;
+    entry_t entry;
+
+    what = $sformatf("CAL_TAP %0d, then 0 after %0d samples", first_tap, TAP_SWITCH);
+    programmed = tap_entry();
+    write_entry(TAP_BIN, pack_entry(programmed));
+    write_word(REG_CONTROL, CONTROL_CAL_ENABLE | 32'(first_tap << 1));
+    wait_ready(200);
+
+    offer_trigger(TAP_INDEX, 1'b0, 4000, accept);
+    loud_monitor = 1;
+    fork
+      capture(accept, 4 * TAP_SAMPLES, 32, first);
+      begin
+        while (cycle < next_phase_zero(accept) + TRIGGER_LATENCY + 4 * TAP_SWITCH)
+          @(negedge clk_dac);
+        write_word(REG_CONTROL, CONTROL_CAL_ENABLE);
+      end
+    join
+    repeat (200) @(negedge clk_dac);
+    quiet_monitor();
+    wait_ready(200);
+    wait_idle(20);
+    repeat (100) @(negedge pclk);
+
+    read_entry(TAP_BIN, bits);
+    entry = unpack_entry(bits);
+    $display("tap_change: %s: tap 0 (%0d, %0d), tap 1 (%0d, %0d), tap 2 (%0d, %0d)", what,
+             entry.tap0_re, entry.tap0_im, entry.tap1_re, entry.tap1_im, entry.tap2_re, entry.tap2_im);
+    if (entry.offset_i != programmed.offset_i || entry.offset_q != programmed.offset_q
+        || entry.shift != programmed.shift)
+      test_fail("tap_change", $sformatf("%s: offsets or step shift changed: 0x%032h", what, bits));
+    tap_moved(what, "tap 0 real", programmed.tap0_re, entry.tap0_re, 1'b1);
+    tap_moved(what, "tap 0 imaginary", programmed.tap0_im, entry.tap0_im, 1'b1);
+    tap_moved(what, "tap 1 real", programmed.tap1_re, entry.tap1_re, 1'b0);
+    tap_moved(what, "tap 1 imaginary", programmed.tap1_im, entry.tap1_im, 1'b0);
+    tap_moved(what, "tap 2 real", programmed.tap2_re, entry.tap2_re, first_tap == 2);
+    tap_moved(what, "tap 2 imaginary", programmed.tap2_im, entry.tap2_im, first_tap == 2);
+    if (entry.tap0_re == programmed.tap0_re && entry.tap0_im == programmed.tap0_im)
+      test_fail("tap_change", $sformatf("%s: tap 0 never stepped after CAL_TAP 0 was loaded", what));
+  endtask
+
+  task automatic run_tap_change();
+    watchdog_ns = $realtime + 400000.0;
+    if (CONJUGATE_TAPS != 3)
+      test_fail("tap_change", $sformatf("the test needs CONJUGATE_TAPS 3, the bench has %0d", CONJUGATE_TAPS));
+    start_converter();
+    write_calibration_registers(7, 3, 32'h0);
+    write_segment(TAP_INDEX, TAP_SAMPLES, TAP_BIN);
+    if (variant_runs("tap_2"))
+      tap_change(2);
+    if (variant_runs("tap_3"))
+      tap_change(3);
+  endtask
+
+  // ------------------------------------------------------------------
+  // latency_rise: CAL_LATENCY lowered in a pulse, then raised while nothing
+  // plays
+
+  localparam int LATENCY_BIN = 7;
+  localparam logic [4:0] LATENCY_INDEX = 5'd24;
+  localparam int LATENCY_SAMPLES = 1500;
+  localparam int LATENCY_SWITCH = 600;
+
+  localparam logic [127:0] TAP0_MASK = (TAP_WIDTH == 18) ? 128'h0_0000_000F_FFFF_FFFF : 128'hFFFF_FFFF;
+
+  function automatic entry_t latency_entry();
+    entry_t entry;
+    entry = '{default: 0};
+    entry.tap0_re = -800;
+    entry.tap0_im = 600;
+    entry.offset_i = 90;
+    entry.offset_q = -60;
+    entry.shift = 4;
+    entry.tap1_re = 250;
+    entry.tap1_im = -120;
+    entry.tap2_re = 40;
+    entry.tap2_im = -70;
+    return entry;
+  endfunction
+
+  task automatic run_latency_rise();
+    int accept;
+    int first;
+    logic [127:0] entry_before;
+    logic [127:0] entry_after;
+    logic [31:0] status;
+    entry_t programmed;
+    entry_t entry;
+
+    watchdog_ns = $realtime + 600000.0;
+    start_converter();
+    write_calibration_registers(0, 15, CONTROL_CAL_ENABLE);
+    write_segment(LATENCY_INDEX, LATENCY_SAMPLES, LATENCY_BIN);
+    write_entry(LATENCY_BIN, pack_entry(latency_entry()));
+    wait_ready(200);
+
+    // the monitor stays loud to the end, so any window would step the tap
+    programmed = latency_entry();
+    offer_trigger(LATENCY_INDEX, 1'b0, 4000, accept);
+    loud_monitor = 1;
+    fork
+      capture(accept, 4 * LATENCY_SAMPLES, 32, first);
+      begin
+        // windows at CAL_LATENCY 15, the last stage of the line, step too
+        while (cycle < next_phase_zero(accept) + TRIGGER_LATENCY + 4 * (LATENCY_SWITCH - 100))
+          @(negedge clk_dac);
+        read_entry(LATENCY_BIN, entry_before);
+        entry = unpack_entry(entry_before);
+        if (entry.tap0_re == programmed.tap0_re && entry.tap0_im == programmed.tap0_im)
+          test_fail("latency_rise", $sformatf("tap 0 of bin %0d did not step in %0d samples at CAL_LATENCY 15",
+                                              LATENCY_BIN, LATENCY_SWITCH - 100));
+        while (cycle < next_phase_zero(accept) + TRIGGER_LATENCY + 4 * LATENCY_SWITCH)
+          @(negedge clk_dac);
+        write_word(REG_CAL_LATENCY, 32'd0);
+      end
+    join
+    wait_ready(200);
+    wait_idle(20);
+    repeat (200) @(negedge pclk);
+
+    // In the pulse only tap 0 moves, by whole steps
+    read_entry(LATENCY_BIN, entry_before);
+    entry = unpack_entry(entry_before);
+    $display("latency_rise: tap 0 of bin %0d moved by (%0d, %0d) in the pulse", LATENCY_BIN,
+             entry.tap0_re - programmed.tap0_re, entry.tap0_im - programmed.tap0_im);
+    if ((entry_before & ~TAP0_MASK) !== (pack_entry(programmed) & entry_field_mask() & ~TAP0_MASK))
+      test_fail("latency_rise", $sformatf("the pulse changed more than tap 0 of bin %0d: 0x%032h", LATENCY_BIN,
+                                          entry_before));
+    if ((entry.tap0_re - programmed.tap0_re) % (1 << programmed.shift) != 0
+        || (entry.tap0_im - programmed.tap0_im) % (1 << programmed.shift) != 0)
+      test_fail("latency_rise", $sformatf("tap 0 of bin %0d moved by other than whole steps in the pulse: 0x%032h",
+                                          LATENCY_BIN, entry_before));
+
+    write_word(REG_CAL_LATENCY, 32'd12);
+    wait_ready(200);
+    repeat (100) @(negedge pclk);
+    write_word(REG_CAL_LATENCY, 32'd15);
+    wait_ready(200);
+    repeat (100) @(negedge pclk);
+    read_status(status);
+    if (status[2])
+      test_fail("latency_rise", $sformatf("STATUS 0x%02h shows BUSY while nothing plays", status[7:0]));
+
+    read_entry(LATENCY_BIN, entry_after);
+    quiet_monitor();
+    if (entry_after !== entry_before)
+      test_fail("latency_rise", $sformatf("the entry of bin %0d changed while nothing played: 0x%032h before CAL_LATENCY 12 and 15, 0x%032h after",
+                                          LATENCY_BIN, entry_before, entry_after));
+  endtask
+
+  // ------------------------------------------------------------------
   // run selection
 
   string test_name;
@@ -3156,14 +3857,33 @@
         run_resets();
         reset_both_domains();
         run_stopped();
+        reset_both_domains();
+        run_reset_split();
+        reset_both_domains();
+        run_ready_in_reset();
+      end
+      "registers": begin
+        run_registers();
+        reset_both_domains();
+        run_status_after_write();
+      end
+      "entry": begin
+        run_entry();
+        reset_both_domains();
+        run_tap_change();
+        reset_both_domains();
+        run_latency_rise();
       end
-      "registers": run_registers();
-      "entry": run_entry();
       "walk": run_walk();
       "walk_status": run_walk_status();
       "sync": run_sync();
       "abort": run_abort();
       "stopped": run_stopped();
+      "reset_split": run_reset_split();
+      "ready_in_reset": run_ready_in_reset();
+      "status_after_write": run_status_after_write();
+      "tap_change": run_tap_change();
+      "latency_rise": run_latency_rise();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     pass();
