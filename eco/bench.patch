--- a/tb/awg_channel_tb.sv
+++ b/tb/awg_channel_tb.sv
@@ -259,12 +259,16 @@
     @(posedge clk_dac) reset_edges >= 4 |-> dac_i == 16'h0 && dac_q == 16'h0)
     else fail("dac_i or dac_q not zero while rst_n is low");
 
+  // The requester leaves a transfer as soon as presetn falls, and the
+  // completer may still answer it on the next two pclk edges, so these two
+  // hold only while presetn is high. apb_silent_in_reset takes over from
+  // the third edge.
   pready_in_access_phase: assert property (
-    @(posedge pclk) apb_reset_acted && pready |-> psel && penable)
+    @(posedge pclk) apb_reset_acted && presetn && pready |-> psel && penable)
     else fail("pready outside an access phase");
 
   pslverr_with_pready: assert property (
-    @(posedge pclk) apb_reset_acted && pslverr |-> psel && penable && pready)
+    @(posedge pclk) apb_reset_acted && presetn && pslverr |-> psel && penable && pready)
     else fail("pslverr outside the completing cycle of an access phase");
 
   apb_silent_in_reset: assert property (
@@ -1431,7 +1435,7 @@
   endtask
 
   // ------------------------------------------------------------------
-  // memory accesses cut off by a clk_dac stop
+  // memory accesses cut off by a clk_dac stop or by rst_n
 
   // A stale access to index STOP_INDEX of any memory reaches one of these
   localparam int STOP_INDEX = 21;
@@ -1439,18 +1443,55 @@
   localparam logic [45:0] STOP_DESCRIPTOR = 46'h02B1_2115_D001;
   localparam logic [127:0] STOP_ENTRY = {32'h0000_0005, 32'h2115_E003, 32'h2115_E002, 32'h2115_E001};
 
+  // Amplitude word whose high half is written alone to read back the staged low half
+  localparam int STAGING_INDEX = 22;
+
+  // what the words at STOP_INDEX and the two staging registers hold
+  logic [63:0]  stop_amplitude;
+  logic [45:0]  stop_descriptor;
+  logic [127:0] stop_entry;
+  logic [95:0]  stop_staged_words;
+  logic [31:0]  stop_staged_low;
+
   task automatic write_stop_words();
-    write_amplitude_word(STOP_INDEX, STOP_AMPLITUDE);
-    write_descriptor(STOP_INDEX, STOP_DESCRIPTOR);
-    write_entry(STOP_INDEX, STOP_ENTRY);
+    stop_amplitude = STOP_AMPLITUDE;
+    stop_descriptor = STOP_DESCRIPTOR;
+    stop_entry = STOP_ENTRY;
+    stop_staged_words = STOP_ENTRY[95:0];
+    stop_staged_low = STOP_DESCRIPTOR[31:0];
+    write_amplitude_word(STOP_INDEX, stop_amplitude);
+    write_descriptor(STOP_INDEX, stop_descriptor);
+    write_entry(STOP_INDEX, stop_entry);
   endtask
 
   task automatic expect_stop_words(input string what);
-    expect_word(amplitude_address(STOP_INDEX, 1'b0), STOP_AMPLITUDE[31:0], what);
-    expect_word(amplitude_address(STOP_INDEX, 1'b1), STOP_AMPLITUDE[63:32], what);
-    expect_word(descriptor_address(STOP_INDEX, 1'b0), STOP_DESCRIPTOR[31:0], what);
-    expect_word(descriptor_address(STOP_INDEX, 1'b1), {18'h0, STOP_DESCRIPTOR[45:32]}, what);
-    expect_entry(STOP_INDEX, STOP_ENTRY, what);
+    expect_word(amplitude_address(STOP_INDEX, 1'b0), stop_amplitude[31:0], what);
+    expect_word(amplitude_address(STOP_INDEX, 1'b1), stop_amplitude[63:32], what);
+    expect_word(descriptor_address(STOP_INDEX, 1'b0), stop_descriptor[31:0], what);
+    expect_word(descriptor_address(STOP_INDEX, 1'b1), {18'h0, stop_descriptor[45:32]}, what);
+    expect_entry(STOP_INDEX, stop_entry, what);
+  endtask
+
+  // low-half and entry word 0 to 2 writes, kept as staged
+  task automatic write_staged(input logic [15:0] address, input logic [31:0] data);
+    write_word(address, data);
+    if (address < 16'h0800)
+      stop_staged_words[32 * address[3:2] +: 32] = data;
+    else
+      stop_staged_low = data;
+  endtask
+
+  // A high half or an entry word 3 written alone shows what the staging
+  // register holds
+  task automatic expect_staged_low(input string what, input logic [31:0] data);
+    write_word(amplitude_address(STAGING_INDEX, 1'b1), data);
+    expect_word(amplitude_address(STAGING_INDEX, 1'b0), stop_staged_low, {what, ", staged low half"});
+  endtask
+
+  task automatic expect_staged_words(input string what, input logic [31:0] data);
+    write_word(entry_address(STOP_INDEX, 3), data);
+    stop_entry = {data, stop_staged_words};
+    expect_entry(STOP_INDEX, stop_entry, {what, ", staged entry words"});
   endtask
 
   // clk_dac stops 1 to 12 edges into the access phase, at every step of the
@@ -1460,13 +1501,15 @@
   // complete with pslverr, and no memory may change. The clk_q registers
   // first see rst_n on the third clk_q edge after the restart, so a request
   // left in the synchronizer is taken before that, with the address of the
-  // ended access and the data of the refused write.
-  task automatic access_cut_by_stop(input logic write, input logic [15:0] address, input string what);
+  // ended access and the data of the refused write. A thorough run also
+  // checks the read data and the staging registers.
+  task automatic access_cut_by_stop(input logic write, input logic [15:0] address, input string what,
+                                    input bit thorough = 1'b0);
     string where;
     for (int edges = 1; edges <= 12; edges++) begin
       where = $sformatf("%s of 0x%04h, clk_dac stopped %0d edges into the access phase", what, address, edges);
       if (write && address[2])
-        write_word(address & ~16'h4, 32'h5600_0000 + edges);
+        write_staged(address & ~16'h4, 32'h5600_0000 + edges);
       apb.idle(4);
       fork
         apb_transfer(write, address, write ? 32'h5500_0000 + edges : 32'h0, write ? 4'hF : 4'h0);
@@ -1481,6 +1524,8 @@
       join
       if (!apb_error)
         fail($sformatf("%s: the access completed without pslverr", where));
+      if (thorough && apb_data !== 32'h0)
+        fail($sformatf("%s: the access read 0x%08h, not 0", where, apb_data));
 
       expect_error(1'b1, amplitude_address(STOP_INDEX, 1'b0), 32'h5700_0000 + edges, 4'hF, where);
       if (apb_waits > 2)
@@ -1491,19 +1536,879 @@
       rst_n = 1'b1;
       wait_ready(200);
       expect_stop_words(where);
+      if (thorough && address < 16'h0800)
+        expect_staged_words(where, 32'h5800_0000 + edges);
+      else if (thorough)
+        expect_staged_low(where, 32'h5800_0000 + edges);
+    end
+  endtask
+
+  // clk_dac stops as pready of an amplitude read rises. clk_q has not yet
+  // seen the request fall, so the read's handshake stays open for as long as
+  // the clock is stopped. A high-half amplitude write or a descriptor read
+  // then starts after rst_n fell, or starts first and waits until rst_n
+  // falls. Either way it must end with pslverr and read 0, and neither the
+  // memories nor the staging registers may change.
+  localparam int HELD_ACK_IN_RESET_WAITS = 2;
+
+  // No figure is given for an access that waits when rst_n falls. We hold it
+  // to the two wait states of one that starts in reset, counted from rst_n,
+  // so it must complete by the third pclk edge after rst_n falls.
+  localparam int HELD_ACK_WAITING_EDGES = 3;
+
+  int held_ack_in_reset = 0;
+  int held_ack_waiting = 0;
+  int held_ack_most_waits = 0;
+  int held_ack_most_edges = 0;
+
+  task automatic access_behind_held_acknowledge(input bit waiting, input int kind, input int round);
+    string what;
+    string where;
+    logic write;
+    logic [15:0] address;
+    logic [31:0] data;
+    int edges;
+
+    if (kind == 0) begin
+      what = "amplitude high-half write";
+      write = 1'b1;
+      address = amplitude_address(STOP_INDEX, 1'b1);
+    end else begin
+      what = "descriptor high-half read";
+      write = 1'b0;
+      address = descriptor_address(STOP_INDEX, 1'b1);
+    end
+    where = $sformatf("%s of 0x%04h %s, clk_dac stopped as pready of an amplitude read rose", what, address,
+                      waiting ? "waiting when rst_n fell" : "started after rst_n fell");
+    write_staged(amplitude_address(STOP_INDEX, 1'b0), 32'h7800_0000 + 32'(round));
+    data = write ? 32'h7900_0000 + 32'(round) : 32'h0;
+    apb.idle(4);
+
+    // read that leaves its acknowledge up
+    fork
+      apb_transfer(1'b0, amplitude_address(STOP_INDEX, 1'b1), 32'h0, 4'h0);
+      begin
+        @(posedge pready);
+        clk_dac_running = 0;
+      end
+    join
+    if (apb_error || apb_data !== stop_amplitude[63:32])
+      fail($sformatf("%s: the amplitude read gave 0x%08h error %0d, expected 0x%08h", where, apb_data, apb_error,
+                     stop_amplitude[63:32]));
+
+    // second access, in reset or waiting
+    apb.idle(2);
+    if (!waiting) begin
+      rst_n = 1'b0;
+      apb.idle(2);
+    end
+    fork
+      apb_transfer(write, address, data, write ? 4'hF : 4'h0);
+      begin
+        wait (apb.in_access);
+        if (waiting) begin
+          apb.idle(8);
+          if (!apb.in_access)
+            fail($sformatf("%s: the access completed while clk_dac was stopped and rst_n high", where));
+          rst_n = 1'b0;
+          edges = 0;
+          while (apb.in_access) begin
+            @(posedge pclk);
+            #2;
+            edges++;
+            if (apb.in_access && edges >= HELD_ACK_WAITING_EDGES)
+              fail($sformatf("%s: still waiting %0d pclk edges after rst_n fell", where, edges));
+          end
+        end else begin
+          repeat (HELD_ACK_IN_RESET_WAITS + 1) @(negedge pclk);
+          if (apb.in_access)
+            fail($sformatf("%s: still waiting after %0d wait states", where, HELD_ACK_IN_RESET_WAITS));
+        end
+      end
+    join
+
+    if (!apb_error)
+      fail($sformatf("%s: the access completed without pslverr", where));
+    if (apb_data !== 32'h0)
+      fail($sformatf("%s: the access read 0x%08h, not 0", where, apb_data));
+    if (waiting) begin
+      held_ack_waiting++;
+      held_ack_most_edges = (edges > held_ack_most_edges) ? edges : held_ack_most_edges;
+    end else begin
+      if (apb_waits > HELD_ACK_IN_RESET_WAITS)
+        fail($sformatf("%s: the access took %0d wait states", where, apb_waits));
+      held_ack_in_reset++;
+      held_ack_most_waits = (apb_waits > held_ack_most_waits) ? apb_waits : held_ack_most_waits;
+    end
+
+    // nothing changed
+    clk_dac_running = 1;
+    repeat (40) @(negedge clk_dac);
+    rst_n = 1'b1;
+    wait_ready(200);
+    expect_stop_words(where);
+    expect_staged_low(where, 32'h7A00_0000 + 32'(round));
+  endtask
+
+  task automatic accesses_behind_held_acknowledge();
+    int round;
+    round = 0;
+    for (int waiting = 0; waiting < 2; waiting++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        access_behind_held_acknowledge(waiting, kind, round);
+        round++;
+      end
+    end
+    expect_staged_words("after the accesses behind a held acknowledge", 32'h7A00_0000 + 32'(round));
+    $display("access behind a handshake held open by a stopped clk_dac: %0d started in reset (at most %0d wait states) and %0d waiting when rst_n fell (done %0d pclk edges after it), all refused with pslverr",
+             held_ack_in_reset, held_ack_most_waits, held_ack_waiting, held_ack_most_edges);
+  endtask
+
+  // rst_n falls and rises again while clk_dac is stopped, and a memory access
+  // starts in between. The converter domains take their reset only when
+  // clk_dac runs again, so the access waits until then. It ends with pslverr
+  // and no effect when it reached clk_q before the restart, and is served
+  // once the domains have left reset when clk_q still held the amplitude
+  // write cut off before it. Which one applies is not seen at the pins, so
+  // either is accepted and each is checked.
+  int stopped_reset_served = 0;
+  int stopped_reset_refused = 0;
+
+  task automatic access_across_stopped_reset();
+    string what;
+    string where;
+    string served_edges;
+    logic write;
+    logic [15:0] address;
+    logic [31:0] data;
+    served_edges = "";
+
+    // 12 edges is the last stop before the grant edge, so every kind is tried there
+    for (int round = 0; round < 15; round++) begin
+      int edges;
+      int kind;
+      edges = (round < 12) ? round + 1 : 12;
+      kind = round % 4;
+      case (kind)
+        0: begin
+          what = "amplitude high-half write";
+          write = 1'b1;
+          address = amplitude_address(STOP_INDEX, 1'b1);
+        end
+        1: begin
+          what = "descriptor high-half write";
+          write = 1'b1;
+          address = descriptor_address(STOP_INDEX, 1'b1);
+        end
+        2: begin
+          what = "entry word 3 write";
+          write = 1'b1;
+          address = entry_address(STOP_INDEX, 3);
+        end
+        default: begin
+          what = "descriptor high-half read";
+          write = 1'b0;
+          address = descriptor_address(STOP_INDEX, 1'b1);
+        end
+      endcase
+      where = $sformatf("%s of 0x%04h after rst_n rose with clk_dac stopped %0d edges into an amplitude write",
+                        what, address, edges);
+
+      write_staged(amplitude_address(STOP_INDEX, 1'b0), 32'h5900_0000 + 32'(round));
+      apb.idle(4);
+      fork
+        apb_transfer(1'b1, amplitude_address(STOP_INDEX, 1'b1), 32'h5A00_0000 + 32'(round), 4'hF);
+        begin
+          wait (apb.in_access);
+          @(posedge pclk);
+          repeat (edges) @(posedge clk_dac);
+          clk_dac_running = 0;
+          repeat (2) @(negedge pclk);
+          rst_n = 1'b0;
+        end
+      join
+      if (!apb_error)
+        fail($sformatf("%s: the amplitude write cut off completed without pslverr", where));
+
+      apb.idle(4);
+      rst_n = 1'b1;
+      apb.idle(4);
+      data = write ? 32'h5B00_0000 + 32'(round) : 32'h0;
+      fork
+        apb_transfer(write, address, data, write ? 4'hF : 4'h0);
+        begin
+          repeat (20) @(negedge pclk);
+          if (!apb.in_access)
+            fail($sformatf("%s: the access completed while clk_dac was stopped", where));
+          clk_dac_running = 1;
+        end
+      join
+
+      // refused: no effect and no data
+      if (apb_error) begin
+        stopped_reset_refused++;
+        if (apb_data !== 32'h0)
+          fail($sformatf("%s: the access ended with pslverr and read 0x%08h, not 0", where, apb_data));
+        where = {where, ", refused"};
+      end
+
+      // served: the new word, and nothing else
+      else begin
+        stopped_reset_served++;
+        served_edges = $sformatf("%s, %s at %0d edges", served_edges, what, edges);
+        where = {where, ", served"};
+        case (kind)
+          0: stop_amplitude = {data, stop_staged_low};
+          1: stop_descriptor = {data[13:0], stop_staged_low};
+          2: stop_entry = {data, stop_staged_words};
+          default: begin
+            if (apb_data !== {18'h0, stop_descriptor[45:32]})
+              fail($sformatf("%s: the read returned 0x%08h, expected 0x%08h", where, apb_data,
+                             {18'h0, stop_descriptor[45:32]}));
+          end
+        endcase
+      end
+
+      wait_ready(200);
+      expect_stop_words(where);
+      expect_staged_low(where, 32'h5C00_0000 + 32'(round));
+      expect_staged_words(where, 32'h5C00_0000 + 32'(round));
+    end
+    $display("access after rst_n rose with clk_dac stopped: %0d refused with pslverr, %0d served%s",
+             stopped_reset_refused, stopped_reset_served, served_edges);
+  endtask
+
+  // clk_dac edge times, for placing rst_n against clk_q
+  realtime dac_edge_time = 0.0;
+  realtime dac_edge_period = 0.0;
+  realtime phase_zero_time = 0.0;
+
+  always @(posedge clk_dac) begin
+    dac_edge_period = $realtime - dac_edge_time;
+    dac_edge_time = $realtime;
+    if (phase_zero_edge >= 0 && phase_of(cycle + 1) == 0)
+      phase_zero_time = $realtime;
+  end
+
+  function automatic realtime clk_q_offset(input realtime at);
+    realtime period;
+    realtime offset;
+    period = 4.0 * dac_edge_period;
+    offset = at - phase_zero_time;
+    return offset - period * $floor(offset / period);
+  endfunction
+
+  // A memory access is granted on the fourth clk_q edge after the pclk edge
+  // that ends the first cycle of its access phase, or one later when a clk_q
+  // edge falls close to that pclk edge. We start a transfer only where that
+  // pclk edge, 2.5 pclk cycles after the negedge found here, is a quarter
+  // clk_q cycle or more from every clk_q edge.
+  task automatic wait_clear_start();
+    realtime period;
+    realtime offset;
+    period = 4.0 * dac_edge_period;
+    forever begin
+      @(negedge pclk);
+      offset = clk_q_offset($realtime + 25.0);
+      if (offset >= 0.25 * period && offset <= 0.75 * period)
+        break;
+    end
+  endtask
+
+  // rst_n can fall on the instant that pready rises, and then either outcome
+  // is accepted
+  localparam realtime READY_TOLERANCE_NS = 0.1;
+
+  function automatic string cut_target_name(input int target);
+    case (target)
+      0: return "amplitude high-half write";
+      1: return "descriptor high-half write";
+      default: return "entry word 3 write";
+    endcase
+  endfunction
+
+  function automatic string grant_edge_name(input int shift);
+    if (shift == 0)
+      return "G";
+    return $sformatf("G%s%0d", (shift < 0) ? "" : "+", shift);
+  endfunction
+
+  // rst_n falls half a clk_dac cycle after edge grant + shift, with clk_dac
+  // running, during a high-half amplitude write (target 0), a descriptor
+  // write (1) or an entry word 3 write (2). The write lands exactly when
+  // rst_n falls after its grant edge, and the access ends with pslverr when
+  // rst_n falls before pready rises.
+  task automatic write_cut_at_grant(input int target, input int shift, input int round,
+                                    output bit completed);
+    string where;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [63:0] amplitude;
+    logic [45:0] descriptor_word;
+    logic [127:0] entry;
+    realtime period;
+    realtime offset;
+    realtime reset_time;
+    realtime ready_time;
+    int grant;
+    int sync_edge;
+
+    data = 32'h3000_0000 + 32'(target << 24) + 32'(round);
+    case (target)
+      0: begin
+        address = amplitude_address(STOP_INDEX, 1'b1);
+        write_staged(amplitude_address(STOP_INDEX, 1'b0), 32'h4A00_0000 + 32'(round));
+        amplitude = {data, stop_staged_low};
+      end
+      1: begin
+        address = descriptor_address(STOP_INDEX, 1'b1);
+        write_staged(descriptor_address(STOP_INDEX, 1'b0), 32'h4D00_0000 + 32'(round));
+        descriptor_word = {data[13:0], stop_staged_low};
+      end
+      default: begin
+        address = entry_address(STOP_INDEX, 3);
+        for (int word = 0; word < 3; word++)
+          write_staged(entry_address(STOP_INDEX, word), 32'h4E00_0000 + 32'(word << 16) + 32'(round));
+        entry = {data, stop_staged_words};
+      end
+    endcase
+    where = $sformatf("%s of 0x%04h, rst_n half a clk_dac cycle after edge %s of grant edge G",
+                      cut_target_name(target), address, grant_edge_name(shift));
+
+    apb.idle(2);
+    wait_clear_start();
+    period = 4.0 * dac_edge_period;
+    ready_time = 0.0;
+    fork
+      apb_transfer(1'b1, address, data, 4'hF);
+      begin
+        wait (apb.in_access);
+        @(posedge pclk);
+        offset = clk_q_offset($realtime);
+        if (offset < 0.25 * period || offset > 0.75 * period)
+          fail($sformatf("%s: the bench started the access %0.3f ns from a clk_q edge", where, offset));
+        grant = next_phase_zero(cycle) + 12;
+        while (cycle < grant + shift)
+          @(negedge clk_dac);
+        rst_n = 1'b0;
+        reset_time = $realtime;
+      end
+      begin
+        wait (apb.in_access);
+        @(posedge pready);
+        ready_time = $realtime;
+      end
+    join
+    if (!apb_error && reset_time < ready_time - READY_TOLERANCE_NS)
+      fail($sformatf("%s: rst_n fell %0.3f ns before pready rose, and the access completed without pslverr",
+                     where, ready_time - reset_time));
+    completed = !apb_error;
+
+    repeat (40) @(negedge clk_dac);
+    rst_n = 1'b1;
+    wait_ready(200);
+    sync_at_phase(0, sync_edge);
+
+    if (shift >= 0) begin
+      where = {where, ", where the write has landed"};
+      case (target)
+        0: stop_amplitude = amplitude;
+        1: stop_descriptor = descriptor_word;
+        default: stop_entry = entry;
+      endcase
+    end else begin
+      where = {where, ", where the write never lands"};
+    end
+    expect_stop_words(where);
+  endtask
+
+  // rst_n from three clk_q cycles before the grant edge to past the
+  // acknowledge, which must show as a completion without pslverr
+  task automatic sweep_cut_at_grant();
+    int shifts [22];
+    int first_completed;
+    bit any_completed;
+    bit completed;
+    int round;
+    int sync_edge;
+
+    shifts = '{-12, -11, -10, -9, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 8, 16, 24, 32, 40};
+    sync_at_phase(0, sync_edge);
+    round = 0;
+    for (int target = 0; target < 3; target++) begin
+      any_completed = 0;
+      foreach (shifts[index]) begin
+        round++;
+        write_cut_at_grant(target, shifts[index], round, completed);
+        if (completed && !any_completed)
+          first_completed = shifts[index];
+        any_completed |= completed;
+      end
+      if (!any_completed)
+        fail($sformatf("%s: every access ended with pslverr, up to rst_n at %s", cut_target_name(target),
+                       grant_edge_name(shifts[21])));
+      $display("%s with rst_n from %s to %s: the first completion without pslverr at %s",
+               cut_target_name(target), grant_edge_name(shifts[0]), grant_edge_name(shifts[21]),
+               grant_edge_name(first_completed));
+    end
+  endtask
+
+  // An access is cut off by rst_n alone, by presetn alone and by both, and
+  // an access in the first pclk cycle after each release is served
+  // normally. Each release falls just after a pclk edge, so the setup phase
+  // of that access is sampled by the next one.
+  task automatic first_access_after_resets();
+    logic [31:0] data;
+    logic [31:0] old_high;
+    logic [31:0] expected;
+
+    // rst_n alone, with an amplitude write cut before its grant
+    write_staged(amplitude_address(STOP_INDEX, 1'b0), 32'h6100_0001);
+    apb.idle(2);
+    fork
+      apb_transfer(1'b1, amplitude_address(STOP_INDEX, 1'b1), 32'h6200_0001, 4'hF);
+      begin
+        wait (apb.in_access);
+        @(posedge pclk);
+        @(negedge clk_dac);
+        rst_n = 1'b0;
+      end
+    join
+    if (!apb_error)
+      fail("amplitude write cut off by rst_n alone completed without pslverr");
+    repeat (40) @(negedge clk_dac);
+    @(posedge pclk);
+    #1;
+    rst_n = 1'b1;
+    apb_transfer(1'b1, entry_address(STOP_INDEX, 3), 32'h6300_0001, 4'hF);
+    if (apb_error)
+      fail("entry word 3 write in the first cycle after rst_n rose gave pslverr");
+    stop_entry = {32'h6300_0001, stop_staged_words};
+    wait_ready(200);
+    expect_stop_words("first access after rst_n alone");
+
+    // presetn alone, with a descriptor write running
+    old_high = {18'h0, stop_descriptor[45:32]};
+    write_staged(descriptor_address(STOP_INDEX, 1'b0), 32'h6400_0002);
+    apb.idle(2);
+    fork
+      apb_transfer(1'b1, descriptor_address(STOP_INDEX, 1'b1), 32'h0000_2465, 4'hF);
+      begin
+        wait (apb.in_access);
+        @(negedge pclk);
+        presetn = 1'b0;
+      end
+    join
+    if (!apb.abandoned)
+      fail("descriptor write completed before presetn fell");
+    repeat (6) @(negedge pclk);
+    @(posedge pclk);
+    #1;
+    presetn = 1'b1;
+    apb_transfer(1'b0, amplitude_address(STOP_INDEX, 1'b1), 32'h0, 4'h0);
+    if (apb_error || apb_data !== stop_amplitude[63:32])
+      fail($sformatf("amplitude read in the first cycle after presetn rose: 0x%08h, error %0d, expected 0x%08h",
+                     apb_data, apb_error, stop_amplitude[63:32]));
+    wait_ready(20);
+
+    // the descriptor write that presetn met lands whole or not at all
+    read_word(descriptor_address(STOP_INDEX, 1'b1), data);
+    if (data === 32'h0000_2465) begin
+      stop_descriptor = {14'h2465, 32'h6400_0002};
+    end else if (data !== old_high) begin
+      fail($sformatf("descriptor written across presetn: high half 0x%08h, expected 0x%08h or 0x00002465",
+                     data, old_high));
+    end
+    expect_stop_words("descriptor written across presetn");
+
+    // both, after an entry write cut by rst_n before its grant. presetn
+    // falls only once the access has ended, since the pclk registers take
+    // presetn two edges late and could still answer an abandoned transfer.
+    apb.idle(2);
+    fork
+      apb_transfer(1'b1, entry_address(STOP_INDEX, 3), 32'h6600_0003, 4'hF);
+      begin
+        wait (apb.in_access);
+        @(posedge pclk);
+        @(negedge clk_dac);
+        rst_n = 1'b0;
+      end
+    join
+    if (!apb_error)
+      fail("entry write cut off by rst_n completed without pslverr");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (8) @(negedge pclk);
+    @(posedge pclk);
+    #1;
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    apb_transfer(1'b0, entry_address(STOP_INDEX, 3), 32'h0, 4'h0);
+    expected = stop_entry[127:96] & entry_word_mask(3);
+    if (apb_error || apb_data !== expected)
+      fail($sformatf("entry word 3 read in the first cycle after rst_n and presetn rose: 0x%08h, error %0d, expected 0x%08h",
+                     apb_data, apb_error, expected));
+
+    // no load starts after both resets until a static write
+    write_static_registers(32'h0);
+    wait_ready(200);
+    expect_stop_words("after rst_n and presetn");
+  endtask
+
+  // presetn alone while clk_q holds a memory access. An amplitude high-half
+  // write is held on clk_q by a clk_dac stop or by a pulse that plays its
+  // bank, and presetn ends it on pclk. A read of another word starts in the
+  // first cycle after presetn and must wait until clk_q has finished the
+  // write, so that the old acknowledge never answers it.
+  localparam logic [4:0] PLAY_INDEX = 5'd0;
+  localparam int PLAY_SEGMENTS = 16;
+  localparam int PLAY_PULSES = 4;
+  localparam int PLAY_SAMPLES = 4 * 2 * PLAY_SEGMENTS * PLAY_PULSES;
+
+  int preset_landed = 0;
+  int preset_not_landed = 0;
+
+  // Each segment plays samples 1 and 2, which sit in words 0 and 1, so the
+  // sequencer reads bank 0 in every cycle of the pulse. Four pulses queued
+  // back to back hold the bank for 128 clk_q cycles, well inside the
+  // bridge's 256-cycle limit.
+  task automatic write_bank_pulse();
+    write_amplitude_word(0, {stored_sample(1), stored_sample(0)});
+    write_amplitude_word(1, {stored_sample(3), stored_sample(2)});
+    for (int index = 0; index < PLAY_SEGMENTS; index++)
+      write_descriptor(index, descriptor(1, 2, STOP_INDEX, 0, index == PLAY_SEGMENTS - 1));
+    stop_staged_low = 32'(descriptor(1, 2, STOP_INDEX, 0, 1'b1));
+  endtask
+
+  // edge that accepted the first of the queued triggers, or -1
+  int queue_accept = -1;
+
+  task automatic offer_triggers(input logic [4:0] index, input int count);
+    int waited;
+    queue_accept = -1;
+    @(negedge clk_dac);
+    trig_index = index;
+    trig_valid = 1'b1;
+    for (int pulse = 0; pulse < count; pulse++) begin
+      waited = 0;
+      while (!trig_ready) begin
+        @(negedge clk_dac);
+        waited++;
+        if (waited > 4000)
+          fail($sformatf("trigger %0d of %0d not accepted", pulse + 1, count));
+      end
+      if (pulse == 0)
+        queue_accept = cycle + 1;
+      @(negedge clk_dac);
+    end
+    trig_valid = 1'b0;
+  endtask
+
+  // clk_dac stops EDGES edges into the access phase of the write and presetn
+  // falls two pclk cycles later, or, while the pulses play, presetn falls
+  // half a clk_dac cycle after edge EDGES. A stopped clk_dac runs again
+  // RESTART pclk cycles after presetn is released.
+  task automatic read_across_preset(input int edges, input bit playing, input int restart);
+    string where;
+    logic [63:0] written;
+    logic [31:0] expected;
+    logic [31:0] low;
+    logic [31:0] high;
+    int first;
+
+    if (playing)
+      where = $sformatf("read of descriptor %0d high after presetn %0d edges into an amplitude write held by a pulse",
+                        STOP_INDEX, edges);
+    else
+      where = $sformatf("read of descriptor %0d high after presetn, clk_dac stopped %0d edges into an amplitude write",
+                        STOP_INDEX, edges);
+    expect_word(entry_address(STOP_INDEX, 0), stop_entry[31:0] & entry_word_mask(0), where);
+    write_staged(amplitude_address(STOP_INDEX, 1'b0), 32'h7100_0000 + 32'(edges));
+    written = {32'h7200_0000 + 32'(edges), stop_staged_low};
+    expected = {18'h0, stop_descriptor[45:32]};
+
+    fork
+      if (playing)
+        offer_triggers(PLAY_INDEX, PLAY_PULSES);
+      if (playing) begin
+        @(negedge clk_dac);
+        wait (queue_accept >= 0);
+        @(negedge clk_dac);
+        capture(queue_accept, PLAY_SAMPLES, 32, first);
+      end
+      begin
+        if (playing) begin
+          @(negedge clk_dac);
+          wait (queue_accept >= 0);
+          while (dac_word == 32'h0)
+            @(negedge clk_dac);
+        end
+        fork
+          apb_transfer(1'b1, amplitude_address(STOP_INDEX, 1'b1), written[63:32], 4'hF);
+          begin
+            wait (apb.in_access);
+            @(posedge pclk);
+            repeat (edges) @(posedge clk_dac);
+            if (playing) begin
+              @(negedge clk_dac);
+            end else begin
+              clk_dac_running = 0;
+              repeat (2) @(negedge pclk);
+            end
+            presetn = 1'b0;
+          end
+        join
+
+        repeat (6) @(negedge pclk);
+        @(posedge pclk);
+        #1;
+        presetn = 1'b1;
+        fork
+          apb_transfer(1'b0, descriptor_address(STOP_INDEX, 1'b1), 32'h0, 4'h0);
+          if (!playing) begin
+            repeat (restart) @(negedge pclk);
+            clk_dac_running = 1;
+          end
+        join
+        if (apb_error || apb_data !== expected)
+          fail($sformatf("%s gave 0x%08h error %0d (expected 0x%08h)", where, apb_data, apb_error, expected));
+      end
+    join
+
+    // The write lands whole or not at all. At 20 edges it has passed the
+    // clk_q edge that grants it when the memory is free, so it is running on
+    // clk_q and must land.
+    read_word(amplitude_address(STOP_INDEX, 1'b0), low);
+    read_word(amplitude_address(STOP_INDEX, 1'b1), high);
+    if ({high, low} === written) begin
+      preset_landed++;
+      stop_amplitude = written;
+    end else if ({high, low} === stop_amplitude) begin
+      preset_not_landed++;
+      if (edges >= 20)
+        fail($sformatf("%s: the write that clk_q held never landed", where));
+    end else begin
+      fail($sformatf("%s: the write ended by presetn left 0x%016h (0x%016h before, 0x%016h written)",
+                     where, {high, low}, stop_amplitude, written));
+    end
+    wait_ready(20);
+  endtask
+
+  task automatic reads_across_preset();
+    int playing_edges [18];
+
+    for (int edges = 1; edges <= 16; edges++)
+      read_across_preset(edges, 1'b0, 2 + edges % 8);
+    $display("presetn with clk_dac stopped: the write ended by presetn landed in %0d of 16 cases",
+             preset_landed);
+    expect_stop_words("after presetn with clk_dac stopped");
+    expect_staged_low("after presetn with clk_dac stopped", 32'h7300_0000);
+
+    write_bank_pulse();
+    phase_zero_edge = -1;
+    preset_landed = 0;
+    preset_not_landed = 0;
+    playing_edges = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 24};
+    foreach (playing_edges[index])
+      read_across_preset(playing_edges[index], 1'b1, 0);
+    $display("presetn with a pulse on the bank: the write ended by presetn landed in %0d of %0d cases",
+             preset_landed, preset_landed + preset_not_landed);
+    expect_stop_words("after presetn with a pulse on the bank");
+    expect_staged_low("after presetn with a pulse on the bank", 32'h7300_0001);
+  endtask
+
+  // A short rst_n pulse while an access waits on pclk behind the handshake
+  // of an entry read that has just completed. The access is served after the
+  // reset or refused with pslverr and no effect, never anything in between.
+  // Waiting puts its grant at least one pclk cycle after the fixed latency,
+  // that is more than 35 ns after its setup phase began, so every pulse of
+  // the sweep (0 to 32 ns) begins before the grant and a refused write must
+  // not land.
+  int pulse_served = 0;
+  int pulse_refused = 0;
+
+  task automatic access_behind_handshake(input realtime width, input realtime delay, input int kind,
+                                         input int round);
+    string what;
+    string where;
+    logic write;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] expected;
+
+    case (kind)
+      0: begin
+        what = "amplitude high-half write";
+        write = 1'b1;
+        address = amplitude_address(STOP_INDEX, 1'b1);
+      end
+      1: begin
+        what = "entry word 3 write";
+        write = 1'b1;
+        address = entry_address(STOP_INDEX, 3);
+      end
+      default: begin
+        what = "descriptor high-half read";
+        write = 1'b0;
+        address = descriptor_address(STOP_INDEX, 1'b1);
+      end
+    endcase
+    where = $sformatf("%s of 0x%04h behind an entry read, rst_n low for %0.1f ns from %0.1f ns into its setup phase",
+                      what, address, width, delay);
+    if (kind == 0)
+      write_staged(amplitude_address(STOP_INDEX, 1'b0), 32'h7400_0000 + 32'(round));
+    data = write ? 32'h7500_0000 + 32'(round) : 32'h0;
+    expected = {18'h0, stop_descriptor[45:32]};
+
+    fork
+      begin
+        expect_word(entry_address(STOP_INDEX, 0), stop_entry[31:0] & entry_word_mask(0), where);
+        apb_transfer(write, address, data, write ? 4'hF : 4'h0);
+      end
+      begin
+        wait (apb.in_access);
+        wait (!apb.in_access);
+        wait (apb.in_setup);
+        #(delay);
+        rst_n = 1'b0;
+        #(width);
+        rst_n = 1'b1;
+      end
+    join
+
+    if (apb_error) begin
+      pulse_refused++;
+      if (apb_data !== 32'h0)
+        fail($sformatf("%s: the access ended with pslverr and read 0x%08h, not 0", where, apb_data));
+      where = {where, ", refused"};
+    end else begin
+      pulse_served++;
+      where = {where, ", served"};
+      case (kind)
+        0: stop_amplitude = {data, stop_staged_low};
+        1: stop_entry = {data, stop_staged_words};
+        default: begin
+          if (apb_data !== expected)
+            fail($sformatf("%s: the read returned 0x%08h, expected 0x%08h", where, apb_data, expected));
+        end
+      endcase
+    end
+
+    wait_ready(200);
+    case (kind)
+      0: begin
+        expect_word(amplitude_address(STOP_INDEX, 1'b0), stop_amplitude[31:0], where);
+        expect_word(amplitude_address(STOP_INDEX, 1'b1), stop_amplitude[63:32], where);
+      end
+      1: expect_entry(STOP_INDEX, stop_entry, where);
+      default: ;
+    endcase
+  endtask
+
+  task automatic accesses_behind_handshake();
+    realtime widths [2];
+    int round;
+    widths = '{0.5, 2.0};
+    round = 0;
+    foreach (widths[index]) begin
+      pulse_served = 0;
+      pulse_refused = 0;
+      for (int step = 0; step <= 16; step++) begin
+        access_behind_handshake(widths[index], 2.0 * step, (step + index) % 3, round);
+        round++;
+      end
+      $display("rst_n pulse of %0.1f ns behind a handshake: %0d served, %0d refused with pslverr",
+               widths[index], pulse_served, pulse_refused);
+    end
+    phase_zero_edge = -1;
+    expect_stop_words("after the short rst_n pulses");
+  endtask
+
+  // presetn falls 1 to 6 pclk cycles into the access phase of an amplitude
+  // write, so that the write's completion meets each of the first pclk edges
+  // after presetn. pready may still rise on the first two of them, and
+  // apb_silent_in_reset holds pready and pslverr at 0 from the third. The
+  // word is written again afterwards, since the write may or may not land.
+  task automatic completion_across_preset();
+    int ready_edges [3];
+
+    ready_edges = '{0, 0, 0};
+    for (int cycles = 1; cycles <= 6; cycles++) begin
+      write_staged(amplitude_address(STOP_INDEX, 1'b0), 32'h7600_0000 + 32'(cycles));
+      apb.idle(2);
+      fork
+        apb_transfer(1'b1, amplitude_address(STOP_INDEX, 1'b1), 32'h7700_0000 + 32'(cycles), 4'hF);
+        begin
+          wait (apb.in_access);
+          repeat (cycles) @(negedge pclk);
+          presetn = 1'b0;
+          for (int edge_index = 1; edge_index <= 2; edge_index++) begin
+            @(posedge pclk);
+            #1;
+            if (pready)
+              ready_edges[edge_index]++;
+          end
+        end
+      join
+      if (!apb.abandoned)
+        ready_edges[0]++;
+
+      repeat (6) @(negedge pclk);
+      presetn = 1'b1;
+      write_amplitude_word(STOP_INDEX, stop_amplitude);
+      stop_staged_low = stop_amplitude[31:0];
     end
+    $display("presetn across a completing write: %0d completed before it, pready on its first edge %0d times, on its second %0d times",
+             ready_edges[0], ready_edges[1], ready_edges[2]);
+    wait_ready(20);
+    expect_stop_words("after presetn across completing writes");
   endtask
 
-  // The same on the other memories and for a write. This run is not one of
-  // the sign-off runs, since the present bridge fails it.
   task automatic run_stopped();
-    watchdog_ns = 200000.0;
+    realtime started;
+    started = $realtime;
+    watchdog_ns = $realtime + 1000000.0;
     start_converter();
     write_stop_words();
-    access_cut_by_stop(1'b0, amplitude_address(STOP_INDEX, 1'b1), "amplitude read");
-    access_cut_by_stop(1'b0, descriptor_address(STOP_INDEX, 1'b1), "descriptor read");
-    access_cut_by_stop(1'b0, entry_address(STOP_INDEX, 3), "entry word 3 read");
-    access_cut_by_stop(1'b1, amplitude_address(STOP_INDEX, 1'b1), "amplitude write");
+
+    // clk_dac stopped, rst_n released after it runs again
+    access_cut_by_stop(1'b0, amplitude_address(STOP_INDEX, 1'b1), "amplitude read", 1'b1);
+    access_cut_by_stop(1'b1, amplitude_address(STOP_INDEX, 1'b1), "amplitude write", 1'b1);
+    access_cut_by_stop(1'b0, descriptor_address(STOP_INDEX, 1'b1), "descriptor read", 1'b1);
+    access_cut_by_stop(1'b1, descriptor_address(STOP_INDEX, 1'b1), "descriptor write", 1'b1);
+    access_cut_by_stop(1'b0, entry_address(STOP_INDEX, 0), "entry word 0 read", 1'b1);
+    access_cut_by_stop(1'b0, entry_address(STOP_INDEX, 3), "entry word 3 read", 1'b1);
+    access_cut_by_stop(1'b1, entry_address(STOP_INDEX, 0), "entry word 0 write", 1'b1);
+    access_cut_by_stop(1'b1, entry_address(STOP_INDEX, 3), "entry word 3 write", 1'b1);
+    accesses_behind_held_acknowledge();
+
+    // rst_n released while clk_dac is still stopped
+    access_across_stopped_reset();
+
+    // clk_dac running
+    sweep_cut_at_grant();
+
+    first_access_after_resets();
+
+    // presetn and short rst_n pulses against a held or waiting access
+    reads_across_preset();
+    accesses_behind_handshake();
+    completion_across_preset();
+    $display("stopped accesses: %0.1f us simulated", ($realtime - started) / 1000.0);
+  endtask
+
+  // Both resets again, as at power-up, so that the stopped accesses in the
+  // resets run start from reset with clk_dac running, as in their own run
+  task automatic reset_both_domains();
+    @(negedge pclk);
+    trig_valid = 1'b0;
+    sync = 1'b0;
+    mon_data = 12'h000;
+    clk_dac_running = 1;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    phase_zero_edge = -1;
+    repeat (8) @(negedge pclk);
   endtask
 
   // ------------------------------------------------------------------
@@ -2052,7 +2957,11 @@
       end
       "fullscale": run_case("fullscale", 1'b0, 1'b0);
       "memory": run_memory();
-      "resets": run_resets();
+      "resets": begin
+        run_resets();
+        reset_both_domains();
+        run_stopped();
+      end
       "registers": run_registers();
       "entry": run_entry();
       "walk": run_walk();
