// Calibration step held across a clk_dac stop, with and without rst_n during the stop
`timescale 1ns/1ps

module calibration_stop_tb;

  localparam int CONJUGATE_TAPS = 3;
  localparam realtime DAC_HALF = 0.444;
  localparam realtime PCLK_HALF = 5.0;
  localparam int APB_WAIT_LIMIT = 400;
  localparam realtime WATCHDOG = 2_000_000.0;

  // registers
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_FTW_BASE = 16'h000C;
  localparam logic [15:0] REG_FTW_STEP = 16'h0010;
  localparam logic [15:0] REG_IMAGE_BASE = 16'h0014;
  localparam logic [15:0] REG_IMAGE_STEP = 16'h0018;
  localparam logic [15:0] REG_CAL_WINDOW = 16'h001C;
  localparam logic [15:0] REG_CAL_LATENCY = 16'h0020;
  localparam logic [31:0] CONTROL_CAL_ENABLE = 32'h1;

  // A pulse of 15 groups in one bin at a loopback latency of 1 holds one whole window of 8 groups. The
  // 7 groups after it are discarded when the pulse ends, so every pulse makes exactly one step, and
  // its last two groups play with it.
  localparam int BIN = 5;
  localparam int PULSE_SAMPLES = 15;
  localparam int CAL_WINDOW = 7;
  localparam int CAL_LATENCY = 1;
  localparam int CAL_LATENCY_DAC = 17;
  localparam int LAST_MONITOR = 4 * (CAL_LATENCY + CAL_WINDOW) + 3;
  localparam int STEP_IN_USE = LAST_MONITOR + CAL_LATENCY_DAC;
  localparam int CAPTURE_SAMPLES = 4 * PULSE_SAMPLES + 16;

  // Both image words are 0 and the monitor is a constant positive value, so the reference phase is 0,
  // ci and cq are both positive and the step lowers the real part of tap 0 and raises the imaginary part.
  localparam logic [11:0] MONITOR = 12'd1000;

  // entries, with the tested bin's neighbours and the last bin as bystanders
  localparam int ENTRY_COUNT = 4;
  localparam int ENTRY_BINS[ENTRY_COUNT] = '{BIN, BIN - 1, BIN + 1, 63};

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

  awg_channel #(
    .CONJUGATE_TAPS (CONJUGATE_TAPS)
  ) dut (.*);

  wire [31:0] dac_word = {dac_q, dac_i};

  // Clocks. clk_dac stops low after the falling edge that follows a clear of dac_running.
  bit dac_running = 1'b1;

  initial begin
    clk_dac = 1'b0;
    forever begin
      if (!dac_running) wait (dac_running);
      #DAC_HALF clk_dac = 1'b1;
      #DAC_HALF clk_dac = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.7;
    forever #PCLK_HALF pclk = ~pclk;
  end

  int dac_edge = 0;

  always @(posedge clk_dac) begin
    dac_edge++;
  end

  // Failures are counted and the run goes on, so that every case is checked.
  int failures = 0;

  function automatic void miss(input string text);
    $display("FAIL %s", text);
    failures++;
  endfunction

  initial begin
    #WATCHDOG;
    $display("FAIL calibration_stop: watchdog at %0.0f ns", $realtime);
    $fatal(1, "calibration_stop time-out");
  end

  // Probes: clk_q rises and calibration macro writes, as clk_dac edge numbers. The writes are taken
  // at the macros' own write clocks.
  bit recording = 1'b0;
  int q_rises[$];

  typedef struct {
    int macro;
    int edge_number;
    int address;
  } write_t;

  write_t writes[$];

  always @(posedge dut.clk_q) begin
    if (recording) q_rises.push_back(dac_edge);
  end

  always @(posedge dut.u_calibration_loop.u_memory_0.u_macro.wclk) begin
    if (recording && dut.u_calibration_loop.u_memory_0.u_macro.wen_in !== 1'b0) begin
      writes.push_back('{0, dac_edge, int'(dut.u_calibration_loop.u_memory_0.u_macro.waddr_in)});
    end
  end

  always @(posedge dut.u_calibration_loop.u_memory_1.u_macro.wclk) begin
    if (recording && dut.u_calibration_loop.u_memory_1.u_macro.wen_in !== 1'b0) begin
      writes.push_back('{1, dac_edge, int'(dut.u_calibration_loop.u_memory_1.u_macro.waddr_in)});
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;

    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    pstrb = write ? 4'hF : 4'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        $display("FAIL calibration_stop: APB access to 0x%04h never completed", address);
        $fatal(1, "calibration_stop APB time-out");
      end
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;

    apb_access(1'b1, address, data, unused, error);
    if (error) miss($sformatf("calibration_stop: write of 0x%08h to 0x%04h gave pslverr", data, address));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    logic error;

    apb_access(1'b0, address, 32'h0, data, error);
    if (error) miss($sformatf("calibration_stop: read of 0x%04h gave pslverr", address));
  endtask

  task automatic wait_ready();
    logic [31:0] status;

    for (int attempt = 0; attempt < 200; attempt++) begin
      read_word(REG_STATUS, status);
      if (status[0] && !status[1]) return;
    end
    $display("FAIL calibration_stop: STATUS.READY not set after 200 reads (STATUS 0x%08h)", status);
    $fatal(1, "calibration_stop not ready");
  endtask

  // Calibration entries, with 16-bit taps since CONJUGATE_TAPS is 3
  typedef struct {
    int tap0_re;
    int tap0_im;
    int offset_i;
    int offset_q;
    int shift;
    int tap1_re;
    int tap1_im;
    int tap2_re;
    int tap2_im;
  } entry_t;

  function automatic logic [127:0] pack(input entry_t entry);
    logic [127:0] bits;

    bits = '0;
    bits[15:0] = 16'(entry.tap0_re);
    bits[31:16] = 16'(entry.tap0_im);
    bits[43:32] = 12'(entry.offset_i);
    bits[55:44] = 12'(entry.offset_q);
    bits[59:56] = 4'(entry.shift);
    bits[79:64] = 16'(entry.tap1_re);
    bits[95:80] = 16'(entry.tap1_im);
    bits[111:96] = 16'(entry.tap2_re);
    bits[127:112] = 16'(entry.tap2_im);
    return bits;
  endfunction

  function automatic int saturate(input int value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  function automatic entry_t written_entry(input int index);
    entry_t entry;

    entry.tap0_re = 1200 - 531 * index;
    entry.tap0_im = -700 + 257 * index;
    entry.offset_i = 100 + 40 * index;
    entry.offset_q = -60 - 25 * index;
    entry.shift = 8 - index;
    entry.tap1_re = 300 + 11 * index;
    entry.tap1_im = -200 - 13 * index;
    entry.tap2_re = -90 + 17 * index;
    entry.tap2_im = 40 - 19 * index;
    return entry;
  endfunction

  function automatic entry_t stepped(input entry_t entry);
    entry_t result;

    result = entry;
    result.tap0_re = saturate(entry.tap0_re - (1 << entry.shift));
    result.tap0_im = saturate(entry.tap0_im + (1 << entry.shift));
    return result;
  endfunction

  function automatic logic [15:0] entry_address(input int bin, input int word);
    return 16'h0400 + 16'(bin * 16) + 16'(word * 4);
  endfunction

  task automatic write_entry(input int bin, input logic [127:0] bits);
    for (int word = 0; word < 4; word++) begin
      write_word(entry_address(bin, word), bits[32 * word +: 32]);
    end
  endtask

  task automatic read_entry(input int bin, output logic [127:0] bits);
    logic [31:0] data;

    for (int word = 0; word < 4; word++) begin
      read_word(entry_address(bin, word), data);
      bits[32 * word +: 32] = data;
    end
  endtask

  // Pulse: trigger, then the output from the pulse's first sample on. Edge 0 of a case is the clk_dac
  // edge that launches that sample, and a stop takes no edge numbers.
  int pulse_edge;
  logic [31:0] captured[CAPTURE_SAMPLES];
  logic [31:0] without_step[CAPTURE_SAMPLES];
  logic [31:0] with_step[CAPTURE_SAMPLES];

  task automatic start_pulse();
    int waited;

    @(negedge clk_dac);
    trig_index = 5'd0;
    trig_valid = 1'b1;
    waited = 0;
    while (!trig_ready) begin
      @(negedge clk_dac);
      if (++waited > 2000) begin
        $display("FAIL calibration_stop: trigger not accepted");
        $fatal(1, "calibration_stop trigger");
      end
    end
    @(negedge clk_dac);
    trig_valid = 1'b0;
    waited = 0;
    while (dac_word == 32'h0) begin
      @(negedge clk_dac);
      if (++waited > 200) begin
        $display("FAIL calibration_stop: no output within 200 clk_dac cycles of the trigger");
        $fatal(1, "calibration_stop pulse");
      end
    end
    pulse_edge = dac_edge;
  endtask

  task automatic capture_pulse();
    captured[0] = dac_word;
    for (int index = 1; index < CAPTURE_SAMPLES; index++) begin
      @(negedge clk_dac);
      captured[index] = dac_word;
    end
  endtask

  // Set-up: one descriptor, 16 samples of constant amplitude and four entries
  entry_t entries[ENTRY_COUNT];

  task automatic write_static(input logic [31:0] control);
    write_word(REG_FTW_BASE, 32'h0400_0000);
    write_word(REG_FTW_STEP, 32'h0010_0000);
    write_word(REG_IMAGE_BASE, 32'h0);
    write_word(REG_IMAGE_STEP, 32'h0);
    write_word(REG_CAL_WINDOW, CAL_WINDOW);
    write_word(REG_CAL_LATENCY, CAL_LATENCY);
    write_word(REG_CONTROL, control);
    wait_ready();
  endtask

  task automatic set_up();
    logic [45:0] descriptor;

    for (int word = 0; word < 8; word++) begin
      write_word(16'h4000 + 16'(word * 8), {16'd3000, 16'd8000});
      write_word(16'h4004 + 16'(word * 8), {16'd3000, 16'd8000});
    end
    descriptor = {1'b1, 15'd0, 6'(BIN), 12'(PULSE_SAMPLES - 1), 12'd0};
    write_word(16'h0800, descriptor[31:0]);
    write_word(16'h0804, {18'h0, descriptor[45:32]});
    for (int index = 0; index < ENTRY_COUNT; index++) begin
      entries[index] = written_entry(index);
      write_entry(ENTRY_BINS[index], pack(entries[index]));
    end
  endtask

  // Entry read-back: the tested bin holds its entry as written or stepped, the others as written
  task automatic check_entries(input string where, input bit step_expected);
    logic [127:0] bits;
    logic [127:0] expected;

    for (int index = 0; index < ENTRY_COUNT; index++) begin
      read_entry(ENTRY_BINS[index], bits);
      expected = (index == 0 && step_expected) ? pack(stepped(entries[0])) : pack(entries[index]);
      if (bits !== expected) begin
        miss($sformatf("%s: entry %0d read 0x%032h, expected 0x%032h (%s)", where, ENTRY_BINS[index], bits,
                       expected, (index == 0 && step_expected) ? "stepped" : "as written"));
      end
    end
  endtask

  // Writes of the last pulse: the clk_dac edge of each, relative to edge 0, and any write to another
  // bin or on a second edge
  function automatic int write_edges(input string where, output int first_write);
    int edges = 0;

    first_write = -1;
    foreach (writes[index]) begin
      if (writes[index].address != BIN) begin
        miss($sformatf("%s: macro %0d written at bin %0d on edge %0d", where, writes[index].macro,
                       writes[index].address, writes[index].edge_number - pulse_edge));
      end
      if (first_write < 0) begin
        first_write = writes[index].edge_number - pulse_edge;
        edges = 1;
      end else if (writes[index].edge_number - pulse_edge != first_write) begin
        miss($sformatf("%s: a second write on edge %0d after the one on edge %0d", where,
                       writes[index].edge_number - pulse_edge, first_write));
        edges++;
      end
    end
    return edges;
  endfunction

  // Reference pulses without a stop: with CAL_ENABLE clear there is no write, and with it set one
  // step, whose taps are in use from output sample STEP_IN_USE on.
  int step_edge;

  task automatic run_references();
    int first_write;
    int first_difference;

    write_static(32'h0);
    writes.delete();
    recording = 1'b1;
    start_pulse();
    capture_pulse();
    repeat (64) @(negedge clk_dac);
    without_step = captured;
    if (write_edges("reference with CAL_ENABLE clear", first_write) != 0) begin
      miss($sformatf("reference with CAL_ENABLE clear: calibration memory written on edge %0d", first_write));
    end
    check_entries("reference with CAL_ENABLE clear", 1'b0);

    write_static(CONTROL_CAL_ENABLE);
    writes.delete();
    q_rises.delete();
    start_pulse();
    capture_pulse();
    repeat (64) @(negedge clk_dac);
    recording = 1'b0;
    with_step = captured;
    if (write_edges("reference", first_write) != 1) begin
      $display("FAIL reference: the step was not written on exactly one edge, so no case can be judged");
      $fatal(1, "calibration_stop reference");
    end
    step_edge = first_write;
    if (!(step_edge + pulse_edge inside {q_rises})) begin
      miss($sformatf("reference: the step was written on edge %0d, which is not a clk_q rise", step_edge));
    end
    check_entries("reference", 1'b1);

    first_difference = -1;
    for (int index = 0; index < CAPTURE_SAMPLES; index++) begin
      if (with_step[index] !== without_step[index] && first_difference < 0) first_difference = index;
    end
    if (first_difference != STEP_IN_USE) begin
      miss($sformatf("reference: the step is first in use at output sample %0d, expected %0d (last monitor sample %0d + %0d)",
                     first_difference, STEP_IN_USE, LAST_MONITOR, CAL_LATENCY_DAC));
    end
    $display("reference: step written on edge %0d, last monitor sample %0d, step first in use at sample %0d",
             step_edge, LAST_MONITOR, first_difference);
  endtask

  // One case: a pulse, clk_dac stopped after edge stop_after for stop_length, and rst_n as the variant
  // says. Plain: no reset. Across: rst_n falls in the stop and rises 40 clk_dac edges after the restart.
  // Inside: rst_n falls and rises again in the stop.
  typedef enum int {PLAIN, ACROSS, INSIDE} variant_t;

  string variant_names[3] = '{"plain", "rst_n at restart", "rst_n pulse"};
  string variant_texts[3] = '{"", " with rst_n low at the restart", " with an rst_n pulse in it"};

  int held_cases[3];
  int landed_cases[3];
  int dropped_cases[3];
  int unruled_cases[3];
  int unruled_written[3];
  int case_count = 0;

`ifdef EXPECT_LATE_WRITE_BACK
  // Bad expectation for the fault run: the held step one clk_q edge after the first one
  localparam int HELD_STEP_DELAY = 4;
`else
  localparam int HELD_STEP_DELAY = 0;
`endif

  task automatic run_case(input variant_t variant, input int stop_after, input realtime stop_length);
    string   where;
    realtime stopped_at;
    bit      held;
    int      first_rise;
    int      first_write;
    int      write_count;
    int      case_failures;
    string   outcome;

    where = $sformatf("stop at edge %0d for %0.1f ns%s", stop_after, stop_length, variant_texts[variant]);
    case_failures = failures;
    write_entry(BIN, pack(entries[0]));
    writes.delete();
    q_rises.delete();
    recording = 1'b1;
    start_pulse();

    fork
      capture_pulse();
      begin
        wait (dac_edge == pulse_edge + stop_after);
        dac_running = 1'b0;
        @(negedge clk_dac);
        stopped_at = $realtime;

        // write-back pending at the stop
        #0.1;
        held = |dut.u_calibration_loop.write_enable;

        if (variant != PLAIN) begin
          #(stop_length / 4);
          rst_n = 1'b0;
        end
        if (variant == INSIDE) begin
          #(stop_length / 4);
          rst_n = 1'b1;
        end
        #(stopped_at + stop_length - $realtime);
        dac_running = 1'b1;
        if (variant == ACROSS) begin
          repeat (40) @(negedge clk_dac);
          rst_n = 1'b1;
        end
      end
    join

    if (variant != PLAIN) wait_ready();
    repeat (64) @(negedge clk_dac);
    write_count = write_edges(where, first_write);
    first_rise = -1;
    foreach (q_rises[index]) begin
      if (q_rises[index] > pulse_edge + stop_after) begin
        first_rise = q_rises[index] - pulse_edge;
        break;
      end
    end

    // The loop holds its step from the clk_q edge that makes it to the one that writes it.
    if (held != (stop_after >= step_edge - 4 && stop_after < step_edge)) begin
      miss($sformatf("%s: write-back %s at the stop, and the reference writes on edge %0d", where,
                     held ? "held" : "not held", step_edge));
    end
    if (held) held_cases[variant]++;

    if (variant == PLAIN) begin
      // A stop takes no edges, so the step is written on the reference's edge and the output is the same.
      if (write_count != 1 || first_write != step_edge) begin
        miss($sformatf("%s: step written on edge %0d (%0d edges), the reference writes on edge %0d", where,
                       first_write, write_count, step_edge));
      end
      if (held && first_write != first_rise + HELD_STEP_DELAY) begin
        miss($sformatf("held step without rst_n (%s): written on edge %0d, expected on edge %0d (first clk_q rise after the restart %0d)",
                       where, first_write, first_rise + HELD_STEP_DELAY, first_rise));
      end
      for (int index = 0; index < CAPTURE_SAMPLES; index++) begin
        if (captured[index] !== with_step[index]) begin
          miss($sformatf("%s: output sample %0d is 0x%08h, the reference gave 0x%08h", where, index,
                         captured[index], with_step[index]));
          break;
        end
      end
      check_entries(where, 1'b1);
      outcome = !held ? "written as in the reference"
              : $sformatf("held, written on clk_q rise %0d after the restart", clk_q_rise_index(first_write, stop_after));
    end else if (held) begin
      // rst_n in the stop: the held step is written on the first clk_q edge after the restart, or never.
      if (write_count == 0) begin
        dropped_cases[variant]++;
        outcome = "held, not written";
      end else begin
        if (first_write != first_rise + HELD_STEP_DELAY) begin
          miss($sformatf("held step with rst_n (%s): written on edge %0d, expected on edge %0d (first clk_q rise after the restart %0d) or never",
                         where, first_write, first_rise + HELD_STEP_DELAY, first_rise));
        end
        landed_cases[variant]++;
        outcome = $sformatf("held, written on clk_q rise %0d after the restart", clk_q_rise_index(first_write, stop_after));
      end
      check_entries(where, write_count != 0);
    end else if (stop_after >= step_edge) begin
      // The step was written before the stop, and rst_n keeps the memory.
      if (write_count != 1 || first_write != step_edge) begin
        miss($sformatf("%s: step written on edge %0d (%0d edges), expected only on edge %0d before the stop", where,
                       first_write, write_count, step_edge));
      end
      check_entries(where, 1'b1);
      outcome = "written before the stop";
    end else begin
      // The loop has not taken the window's dump when rst_n falls, and the window may still be open. The
      // interface keeps the memory through rst_n but rules only on a step that the loop held, so the
      // outcome is printed, and only the bystanders and the two possible values of the tested entry
      // are checked.
      unruled_cases[variant]++;
      check_entries(where, write_count != 0);
      if (write_count == 0) begin
        outcome = "not held, not written";
      end else begin
        unruled_written[variant]++;
        outcome = $sformatf("not held, written on clk_q rise %0d after the restart",
                            clk_q_rise_index(first_write, stop_after));
        $display("NOTE %s: a step that the loop had not taken at the stop was written on edge %0d, clk_q rise %0d after the restart",
                 where, first_write, clk_q_rise_index(first_write, stop_after));
      end
    end

    recording = 1'b0;
    case_count++;
    $display("%16s %5d %8.1f %5s %6d %6s %6d  %s  %s", variant_names[variant], stop_after, stop_length,
             held ? "yes" : "no", first_rise, (write_count == 0) ? "none" : $sformatf("%0d", first_write),
             step_edge, (failures == case_failures) ? "PASS" : "FAIL", outcome);
  endtask

  // 1 for the first clk_q rise after the stop, 2 for the second, 0 for none
  function automatic int clk_q_rise_index(input int write_edge, input int stop_after);
    int count = 0;

    foreach (q_rises[index]) begin
      if (q_rises[index] > pulse_edge + stop_after) begin
        count++;
        if (q_rises[index] - pulse_edge == write_edge) return count;
      end
    end
    return 0;
  endfunction

  // Stop lengths, each one at every stop point
  realtime stop_lengths[3] = '{3.1, 47.3, 611.9};

  initial begin
    int first_stop;
    int last_stop;

    mon_data = MONITOR;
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

    // Bring-up
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (40) @(negedge clk_dac);
    rst_n = 1'b1;
    wait_ready();
    set_up();
    run_references();

    // Sweep from four edges before the window's last monitor sample to four edges after the write
    first_stop = LAST_MONITOR - 4;
    if (first_stop > step_edge - 8) first_stop = step_edge - 8;
    last_stop = step_edge + 4;
    $display("Edges count from the one that launches the pulse's first output sample; a stop takes none.");
    $display("Columns: last edge before the stop, held write-back, first clk_q rise after the restart, step write.");
    $display("%16s %5s %8s %5s %6s %6s %6s  %s  %s", "variant", "stop", "ns", "held", "clk_q", "write", "ref",
             "result", "outcome");
    for (int variant = PLAIN; variant <= INSIDE; variant++) begin
      for (int stop_after = first_stop; stop_after <= last_stop; stop_after++) begin
        foreach (stop_lengths[length_index]) begin
          run_case(variant_t'(variant), stop_after, stop_lengths[length_index]);
        end
      end
    end

    for (int variant = PLAIN; variant <= INSIDE; variant++) begin
      if (held_cases[variant] != 4 * $size(stop_lengths)) begin
        miss($sformatf("calibration_stop: %s cases held the write-back in %0d cases, expected %0d",
                       variant_names[variant], held_cases[variant], 4 * $size(stop_lengths)));
      end
    end
    $display("held steps with rst_n: %0d written on the first clk_q edge, %0d not written",
             landed_cases[ACROSS] + landed_cases[INSIDE], dropped_cases[ACROSS] + dropped_cases[INSIDE]);
    $display("rst_n cases stopped before the loop took the dump, not ruled by the interface: %0d, %0d of them written (NOTE lines)",
             unruled_cases[ACROSS] + unruled_cases[INSIDE], unruled_written[ACROSS] + unruled_written[INSIDE]);

    if (failures != 0) begin
      $display("FAIL calibration_stop: %0d failures in %0d cases", failures, case_count);
      $fatal(1, "calibration_stop failed");
    end
    $display("PASS calibration_stop: %0d cases, stops after edges %0d to %0d, %0d held steps written on the first clk_q edge after the restart without rst_n, %0d with rst_n and %0d dropped by it, %0d rst_n cases not ruled (%0d written)",
             case_count, first_stop, last_stop, held_cases[PLAIN], landed_cases[ACROSS] + landed_cases[INSIDE],
             dropped_cases[ACROSS] + dropped_cases[INSIDE], unruled_cases[ACROSS] + unruled_cases[INSIDE],
             unruled_written[ACROSS] + unruled_written[INSIDE]);
    $finish;
  end

endmodule
