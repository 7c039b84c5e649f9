// Phase of clk_q and clk_h against sync, for syncs at every clk_dac offset
`timescale 1ps/1ps

module sync_phase_tb;

  localparam int DAC_HALF = 444;
  localparam int DAC_PERIOD = 2 * DAC_HALF;
  localparam int PCLK_HALF = 5000;
  localparam int SYNC_COUNT = 24;

  // Offsets of the sync edge after the last clk_q rise, each one six times and in every order of two;
  // offset 0 is in phase. Widths in clk_dac cycles, and the wait before each sync in clk_q periods.
  int offsets[SYNC_COUNT] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0, 1, 2, 3, 1, 2, 3, 0};
  int widths[SYNC_COUNT] = '{1, 2, 3, 1, 5, 1, 2, 20, 1, 3, 1, 2, 4, 1, 9, 1, 2, 1, 3, 1, 6, 2, 1, 1};
  int waits[SYNC_COUNT] = '{4, 3, 5, 3, 4, 6, 3, 8, 3, 4, 5, 3, 3, 7, 4, 3, 5, 3, 4, 6, 3, 4, 3, 5};

  int sync_latency = 8;

  // ports
  logic        clk_dac;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic [11:0] mon_data;
  logic        sync;
  logic        trig_valid;
  logic [4:0]  trig_index;
  logic        trig_ready;
  logic        pclk;
  logic        presetn;
  logic [15:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        rst_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  awg_channel dut (.*);

  // The divided clocks are taken at their mux cells, where they are defined.
  wire clk_h_probe;
  wire clk_q_probe;

`ifdef NETLIST
  assign clk_h_probe = dut.\u_clock_divider/u_mux_h/u_cell .Y;
  assign clk_q_probe = dut.\u_clock_divider/u_mux_q/u_cell .Y;
`else
  assign clk_h_probe = dut.u_clock_divider.u_mux_h.u_cell.Y;
  assign clk_q_probe = dut.u_clock_divider.u_mux_q.u_cell.Y;
`endif

  // clk_dac rising edge n falls at DAC_HALF + n DAC_PERIOD.
  initial begin
    clk_dac = 1'b0;
    forever #DAC_HALF clk_dac = ~clk_dac;
  end

  initial begin
    pclk = 1'b0;
    #1700;
    forever #PCLK_HALF pclk = ~pclk;
  end

  int dac_edges = 0;

  always @(posedge clk_dac) begin
    dac_edges++;
  end

  // Edge records, as clk_dac edge numbers
  int q_rises[$];
  int q_falls[$];
  int h_rises[$];
  int h_falls[$];
  int off_grid = 0;
  int unknown_clock = 0;
  bit recording = 1'b0;

  function automatic int edge_number(input time at);
    if ((at - DAC_HALF) % DAC_PERIOD != 0) begin
      off_grid++;
      $display("FAIL sync_phase: divided clock edge at %0t ps is not on a clk_dac rising edge", at);
    end
    return int'((at - DAC_HALF) / DAC_PERIOD);
  endfunction

  always @(posedge clk_q_probe) if (recording) q_rises.push_back(edge_number($time));
  always @(negedge clk_q_probe) if (recording) q_falls.push_back(edge_number($time));
  always @(posedge clk_h_probe) if (recording) h_rises.push_back(edge_number($time));
  always @(negedge clk_h_probe) if (recording) h_falls.push_back(edge_number($time));

  always @(negedge clk_dac) begin
    if (recording && $isunknown({clk_q_probe, clk_h_probe})) begin
      unknown_clock++;
    end
  end

  int sync_edges[SYNC_COUNT];
  int sync_offsets[SYNC_COUNT];
  int failures = 0;

  function automatic int last_q_rise();
    return (q_rises.size() == 0) ? -1 : q_rises[q_rises.size() - 1];
  endfunction

  function automatic int modulo(input int value, input int base);
    return ((value % base) + base) % base;
  endfunction

  // Shortest and longest distance between consecutive edges in [first, last]
  function automatic void spacing(input int edges[$], input int first, input int last, output int shortest,
                                  output int longest);
    int previous = -1;

    shortest = 1 << 30;
    longest = 0;
    foreach (edges[index]) begin
      if (edges[index] >= first && edges[index] <= last) begin
        if (previous >= 0) begin
          shortest = (edges[index] - previous < shortest) ? edges[index] - previous : shortest;
          longest = (edges[index] - previous > longest) ? edges[index] - previous : longest;
        end
        previous = edges[index];
      end
    end
  endfunction

  // High or low time: from each edge of one list to the next edge of the other, in [first, last]
  function automatic int shortest_level(input int starts[$], input int ends[$], input int first, input int last);
    int shortest = 1 << 30;

    foreach (starts[index]) begin
      if (starts[index] >= first && starts[index] <= last) begin
        foreach (ends[end_index]) begin
          if (ends[end_index] > starts[index]) begin
            if (ends[end_index] <= last && ends[end_index] - starts[index] < shortest) begin
              shortest = ends[end_index] - starts[index];
            end
            break;
          end
        end
      end
    end
    return shortest;
  endfunction

  function automatic string phase_list(input int phases);
    string text = "";

    for (int value = 0; value < 4; value++) begin
      if (phases[value]) text = {text, (text == "") ? "" : ",", $sformatf("%0d", value)};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic bit contains(input int edges[$], input int value);
    foreach (edges[index]) begin
      if (edges[index] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic analyse();
    int run_end;

    run_end = dac_edges - 1;
    $display("Offset: clk_dac edges from the last clk_q rise to t0. Phase: (clk_q rise - t0) mod 4 over the window.");
    $display("Periods: shortest..longest in clk_dac cycles, holds included.");
    $display("sync  edge t0  width  offset  first clk_q rise  clk_q phase  clk_q period  clk_h period  result");

    for (int sync_index = 0; sync_index < SYNC_COUNT; sync_index++) begin
      int    t0;
      int    window_end;
      int    first_rise;
      int    phases;
      int    unmatched;
      int    misplaced;
      int    q_short, q_long, h_short, h_long;
      int    q_high, q_low, h_high, h_low;
      bit    ok;
      string notes;

      t0 = sync_edges[sync_index];
      window_end = (sync_index + 1 < SYNC_COUNT) ? sync_edges[sync_index + 1] + 4 : run_end;
      ok = 1'b1;
      notes = "";

      // First clk_q rise after the decision on edge t0 + 5
      first_rise = -1;
      foreach (q_rises[index]) begin
        if (q_rises[index] > t0 + 4) begin
          first_rise = q_rises[index];
          break;
        end
      end
      if (first_rise != t0 + sync_latency) begin
        ok = 1'b0;
        notes = {notes, $sformatf(" first clk_q rise at t0+%0d", first_rise - t0)};
      end

      // Every later clk_q rise up to the next decision, and a clk_h rise with each
      phases = 0;
      unmatched = 0;
      foreach (q_rises[index]) begin
        if (q_rises[index] >= first_rise && q_rises[index] <= window_end && first_rise >= 0) begin
          phases |= 1 << modulo(q_rises[index] - t0, 4);
          if (!contains(h_rises, q_rises[index])) begin
            unmatched++;
          end
        end
      end
      if (unmatched != 0) begin
        ok = 1'b0;
        notes = {notes, $sformatf(" %0d clk_q rises without clk_h", unmatched)};
      end
      if (phases != (1 << modulo(sync_latency, 4))) begin
        ok = 1'b0;
        notes = {notes, $sformatf(" clk_q phase %s, expected %0d", phase_list(phases), modulo(sync_latency, 4))};
      end
      misplaced = 0;
      foreach (h_rises[index]) begin
        if (h_rises[index] >= first_rise && h_rises[index] <= window_end
            && modulo(h_rises[index] - t0 - sync_latency, 2) != 0) begin
          misplaced++;
        end
      end
      if (misplaced != 0) begin
        ok = 1'b0;
        notes = {notes, $sformatf(" %0d clk_h rises off phase", misplaced)};
      end

      // Periods and levels from the previous sync's decision on, so that the holds are included
      begin
        int from;

        from = (sync_index == 0) ? t0 - 16 : sync_edges[sync_index - 1] + 4;
        spacing(q_rises, from, window_end, q_short, q_long);
        spacing(h_rises, from, window_end, h_short, h_long);
        q_high = shortest_level(q_rises, q_falls, from, window_end);
        q_low = shortest_level(q_falls, q_rises, from, window_end);
        h_high = shortest_level(h_rises, h_falls, from, window_end);
        h_low = shortest_level(h_falls, h_rises, from, window_end);
      end
      if (q_short < 4 || h_short < 2) begin
        ok = 1'b0;
        notes = {notes, " period shorter than nominal"};
      end
      if (q_high < 2 || q_low < 2 || h_high < 1 || h_low < 1) begin
        ok = 1'b0;
        notes = {notes, $sformatf(" level shorter than nominal (clk_q high %0d low %0d, clk_h high %0d low %0d)",
                                  q_high, q_low, h_high, h_low)};
      end

      // An in-phase sync leaves both clocks exactly periodic around it.
      if (sync_offsets[sync_index] == modulo(sync_latency, 4)) begin
        int around_short, around_long, half_short, half_long;

        spacing(q_rises, t0 - 8, t0 + 16, around_short, around_long);
        spacing(h_rises, t0 - 8, t0 + 16, half_short, half_long);
        if (around_short != 4 || around_long != 4 || half_short != 2 || half_long != 2) begin
          ok = 1'b0;
          notes = {notes, " in-phase sync moved the clocks"};
        end else begin
          notes = {notes, " in phase, unchanged"};
        end
      end

      $display("%4d  %7d  %5d  %6d  %16s  %11s  %12s  %12s  %s%s", sync_index, t0, widths[sync_index],
               sync_offsets[sync_index], (first_rise < 0) ? "none" : $sformatf("t0+%0d", first_rise - t0),
               phase_list(phases), $sformatf("%0d..%0d", q_short, q_long),
               $sformatf("%0d..%0d", h_short, h_long), ok ? "PASS" : "FAIL", notes);
      if (!ok) failures++;
    end
  endtask

  initial begin
    void'($value$plusargs("sync_latency=%d", sync_latency));

    mon_data = '0;
    sync = 1'b0;
    trig_valid = 1'b0;
    trig_index = '0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Reset, then the restart of the divider and the release of every domain
    repeat (100) @(negedge clk_dac);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (120) @(negedge clk_dac);
    recording = 1'b1;
    repeat (16) @(negedge clk_dac);

    // Each sync goes high mid-cycle, so the next rising edge, t0, samples it first.
    for (int sync_index = 0; sync_index < SYNC_COUNT; sync_index++) begin
      repeat (4 * waits[sync_index]) @(negedge clk_dac);
      while (modulo(dac_edges - last_q_rise(), 4) != offsets[sync_index]) begin
        @(negedge clk_dac);
      end
      sync_edges[sync_index] = dac_edges;
      sync_offsets[sync_index] = modulo(dac_edges - last_q_rise(), 4);
      sync = 1'b1;
      repeat (widths[sync_index]) @(negedge clk_dac);
      sync = 1'b0;
      repeat (12) @(negedge clk_dac);
    end
    repeat (24) @(negedge clk_dac);
    recording = 1'b0;

    $display("sync_phase: SYNC_LATENCY expected %0d clk_dac edges, %0d syncs, %0d clk_q rises recorded",
             sync_latency, SYNC_COUNT, q_rises.size());
    analyse();

    if (unknown_clock != 0) begin
      $display("FAIL sync_phase: clk_q or clk_h unknown in %0d clk_dac cycles after reset", unknown_clock);
      failures++;
    end
    if (off_grid != 0) begin
      failures++;
    end
    if (q_rises.size() < 4 * SYNC_COUNT) begin
      $display("FAIL sync_phase: only %0d clk_q rises recorded", q_rises.size());
      failures++;
    end

    if (failures != 0) begin
      $display("FAIL sync_phase: %0d failures", failures);
      $fatal(1, "sync_phase failed");
    end
    $display("PASS sync_phase: every clk_q rise after each of %0d syncs lands %0d clk_dac edges after it, modulo 4",
             SYNC_COUNT, sync_latency);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL sync_phase: time-out at %0t ps", $time);
    $fatal(1, "sync_phase time-out");
  end

endmodule
