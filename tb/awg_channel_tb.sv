// Self-checking top-level testbench of awg_channel
`timescale 1ns/1ps

module awg_channel_tb;

  // values that the RTL sets
  localparam int CONJUGATE_TAPS = 3;
  localparam int TRIGGER_LATENCY = 60;

  localparam int SYNC_LATENCY = 8;
  localparam int TAP_WIDTH = (CONJUGATE_TAPS == 3) ? 16 : 18;
  localparam logic [31:0] BLOCK_ID = 32'h41574731;

  // register offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_FTW_BASE = 16'h000C;
  localparam logic [15:0] REG_FTW_STEP = 16'h0010;
  localparam logic [15:0] REG_IMAGE_BASE = 16'h0014;
  localparam logic [15:0] REG_IMAGE_STEP = 16'h0018;
  localparam logic [15:0] REG_CAL_WINDOW = 16'h001C;
  localparam logic [15:0] REG_CAL_LATENCY = 16'h0020;

  localparam logic [31:0] STATUS_CONVERTER_RESET = 32'h10;

  localparam logic [31:0] CONTROL_CAL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h8;

  // array sizes
  localparam int SETUP_MAX = 32768;
  localparam int TRIGGER_MAX = 64;
  localparam int EXPECT_MAX = 65536;
  localparam int FINAL_MAX = 4096;
  localparam int CAPTURE_MAX = 8192;

  // APB accesses to memories that wait on the sequencer: 256 clk_q cycles
  // plus the bridge's synchronizers, in pclk cycles
  localparam int MEMORY_WAIT_LIMIT = 110;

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

  awg_channel dut (
    .clk_dac    (clk_dac),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .mon_data   (mon_data),
    .sync       (sync),
    .trig_valid (trig_valid),
    .trig_index (trig_index),
    .trig_ready (trig_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .rst_n      (rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  apb_requester apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  wire [31:0] dac_word = {dac_q, dac_i};

  // verdict
  bit finished = 0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clocks
  real dac_period_ns = 0.888889;
  real dac_high_ns;
  real dac_low_ns;
  bit  clk_dac_running = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", dac_period_ns));
    dac_high_ns = $floor(dac_period_ns * 500.0) / 1000.0;
    dac_low_ns = dac_period_ns - dac_high_ns;
    clk_dac = 1'b0;
    forever begin
      if (!clk_dac_running)
        wait (clk_dac_running);
      #(dac_low_ns) clk_dac = 1'b1;
      #(dac_high_ns) clk_dac = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #2.37;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // static inputs
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    mon_data = 12'h000;
    sync = 1'b0;
    trig_valid = 1'b0;
    trig_index = 5'd0;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // clk_dac edge count, read at falling edges
  int cycle = 0;

  always @(posedge clk_dac)
    cycle <= cycle + 1;

  // a clk_dac edge at which clk_q rises (phase 0), or -1 when unknown
  int phase_zero_edge = -1;

  function automatic int phase_of(input int at_edge);
    int offset;
    offset = (at_edge - phase_zero_edge) % 4;
    if (offset < 0)
      offset += 4;
    return offset;
  endfunction

  function automatic int next_phase_zero(input int at_edge);
    return at_edge + 4 - phase_of(at_edge);
  endfunction

  // watchdog
  real watchdog_ns = 100000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    end
  end

  // trigger acceptances, sampled at the accepting edge
  int accept_count = 0;
  int accept_edge [0:TRIGGER_MAX-1];
  bit triggers_allowed = 1;

  always @(posedge clk_dac) begin
    if (trig_valid && trig_ready) begin
      if (!triggers_allowed)
        fail($sformatf("trigger %0d accepted at edge %0d where none may be", trig_index, cycle + 1));
      if (accept_count < TRIGGER_MAX)
        accept_edge[accept_count] = cycle + 1;
      accept_count++;
    end
  end

  // converter reset: clk_dac edges since rst_n fell
  int reset_edges = 0;

  always @(posedge clk_dac)
    reset_edges <= rst_n ? 0 : reset_edges + 1;

  // APB reset: pclk edges since presetn fell
  int preset_edges = 0;

  always @(posedge pclk)
    preset_edges <= presetn ? 0 : preset_edges + 1;

  // The APB outputs are judged only once presetn has acted, since a netlist
  // starts from random register values
  bit apb_reset_acted = 0;

  always @(posedge pclk)
    if (preset_edges >= 3)
      apb_reset_acted <= 1;

  // output outside a pulse
  bit output_quiet = 0;

  always @(negedge clk_dac)
    if (output_quiet && dac_word != 32'h0)
      fail($sformatf("output 0x%08h at edge %0d outside a pulse", dac_word, cycle));

  // port handshakes
  ready_falls_after_acceptance: assert property (
    @(posedge clk_dac) trig_valid && trig_ready |=> !trig_ready)
    else fail("trig_ready still 1 in the cycle after an acceptance");

  no_trigger_in_reset: assert property (
    @(posedge clk_dac) reset_edges >= 4 |-> !trig_ready)
    else fail("trig_ready is 1 while rst_n is low");

  output_zero_in_reset: assert property (
    @(posedge clk_dac) reset_edges >= 4 |-> dac_i == 16'h0 && dac_q == 16'h0)
    else fail("dac_i or dac_q not zero while rst_n is low");

  pready_in_access_phase: assert property (
    @(posedge pclk) apb_reset_acted && pready |-> psel && penable)
    else fail("pready outside an access phase");

  pslverr_with_pready: assert property (
    @(posedge pclk) apb_reset_acted && pslverr |-> psel && penable && pready)
    else fail("pslverr outside the completing cycle of an access phase");

  apb_silent_in_reset: assert property (
    @(posedge pclk) preset_edges >= 3 |-> !pready && !pslverr)
    else fail("pready or pslverr while presetn is low");

  // ------------------------------------------------------------------
  // APB access

  logic [31:0] apb_data;
  logic        apb_error;
  int          apb_waits;

  task automatic apb_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] data, input logic [3:0] strobe);
    apb.transfer(write, address, data, strobe);
    if (apb.timed_out)
      fail($sformatf("APB %s of 0x%04h never completed", write ? "write" : "read", address));
    apb_data = apb.read_data;
    apb_error = apb.error;
    apb_waits = apb.wait_states;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data, 4'hF);
    if (apb_error)
      fail($sformatf("APB write of 0x%08h to 0x%04h gave pslverr", data, address));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, 4'h0);
    if (apb_error)
      fail($sformatf("APB read of 0x%04h gave pslverr", address));
    data = apb_data;
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address,
                              input logic [31:0] data, input logic [3:0] strobe,
                              input string what);
    apb_transfer(write, address, data, strobe);
    if (!apb_error)
      fail($sformatf("%s: %s of 0x%04h completed without pslverr", what,
                     write ? "write" : "read", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_word(REG_STATUS, status);
  endtask

  task automatic wait_ready(input int limit);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      read_status(status);
      if (status[0] && !status[1])
        return;
    end
    fail($sformatf("STATUS.READY not set after %0d reads (STATUS 0x%08h)", limit, status));
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      read_status(status);
      if (!status[2])
        return;
    end
    fail($sformatf("STATUS.BUSY still set after %0d reads", limit));
  endtask

  // ------------------------------------------------------------------
  // memory words

  function automatic logic [15:0] amplitude_address(input int word, input bit high);
    return 16'h4000 + 16'(word * 8) + (high ? 16'h4 : 16'h0);
  endfunction

  function automatic logic [15:0] descriptor_address(input int index, input bit high);
    return 16'h0800 + 16'(index * 8) + (high ? 16'h4 : 16'h0);
  endfunction

  function automatic logic [15:0] entry_address(input int bin, input int word);
    return 16'h0400 + 16'(bin * 16) + 16'(word * 4);
  endfunction

  function automatic logic [45:0] descriptor(input int start, input int length, input int bin,
                                              input int phase, input bit last);
    return {last, 15'(phase), 6'(bin), 12'(length - 1), 12'(start)};
  endfunction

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

  function automatic logic [127:0] pack_entry(input entry_t entry);
    logic [127:0] bits;
    bits = '0;
    if (TAP_WIDTH == 18) begin
      bits[17:0] = 18'(entry.tap0_re);
      bits[35:18] = 18'(entry.tap0_im);
      bits[47:36] = 12'(entry.offset_i);
      bits[59:48] = 12'(entry.offset_q);
      bits[63:60] = 4'(entry.shift);
      bits[81:64] = 18'(entry.tap1_re);
      bits[99:82] = 18'(entry.tap1_im);
    end else begin
      bits[15:0] = 16'(entry.tap0_re);
      bits[31:16] = 16'(entry.tap0_im);
      bits[43:32] = 12'(entry.offset_i);
      bits[55:44] = 12'(entry.offset_q);
      bits[59:56] = 4'(entry.shift);
      bits[79:64] = 16'(entry.tap1_re);
      bits[95:80] = 16'(entry.tap1_im);
      bits[111:96] = 16'(entry.tap2_re);
      bits[127:112] = 16'(entry.tap2_im);
    end
    return bits;
  endfunction

  // bits of an entry that belong to a field
  function automatic logic [127:0] entry_field_mask();
    return (TAP_WIDTH == 18) ? {28'h0, 100'hF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF}
                             : {64'hFFFF_FFFF_FFFF_FFFF, 4'h0, 60'hFFF_FFFF_FFFF_FFFF};
  endfunction

  function automatic logic [31:0] entry_word_mask(input int word);
    logic [127:0] mask;
    mask = entry_field_mask();
    return mask[32 * word +: 32];
  endfunction

  task automatic write_amplitude_word(input int word, input logic [63:0] data);
    write_word(amplitude_address(word, 1'b0), data[31:0]);
    write_word(amplitude_address(word, 1'b1), data[63:32]);
  endtask

  task automatic write_descriptor(input int index, input logic [45:0] data);
    write_word(descriptor_address(index, 1'b0), data[31:0]);
    write_word(descriptor_address(index, 1'b1), {18'h0, data[45:32]});
  endtask

  task automatic write_entry(input int bin, input logic [127:0] data);
    for (int word = 0; word < 4; word++)
      write_word(entry_address(bin, word), data[32 * word +: 32]);
  endtask

  task automatic expect_entry(input int bin, input logic [127:0] data, input string what);
    logic [127:0] expected;
    expected = data & entry_field_mask();
    for (int word = 0; word < 4; word++)
      expect_word(entry_address(bin, word), expected[32 * word +: 32], what);
  endtask

  task automatic read_entry(input int bin, output logic [127:0] data);
    logic [31:0] word_data;
    for (int word = 0; word < 4; word++) begin
      read_word(entry_address(bin, word), word_data);
      data[32 * word +: 32] = word_data;
    end
  endtask

  // ------------------------------------------------------------------
  // converter start, sync and triggers

  // rst_n and presetn are low from time zero, and presetn is released first
  task automatic release_resets();
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (40) @(negedge clk_dac);
    rst_n = 1'b1;
    output_quiet = 1;
  endtask

  // The first edge that samples sync high after a low one starts the
  // restart, and clk_q rises SYNC_LATENCY edges later.
  task automatic sync_at_phase(input int phase, output int sync_edge);
    @(negedge clk_dac);
    sync = 1'b0;
    repeat (2) @(negedge clk_dac);
    if (phase_zero_edge >= 0)
      while (phase_of(cycle + 1) != phase)
        @(negedge clk_dac);
    sync = 1'b1;
    sync_edge = cycle + 1;
    repeat (3) @(negedge clk_dac);
    sync = 1'b0;
    phase_zero_edge = sync_edge + SYNC_LATENCY;
    while (cycle < sync_edge + SYNC_LATENCY + 4)
      @(negedge clk_dac);
  endtask

  task automatic start_converter();
    int sync_edge;
    release_resets();
    wait_ready(200);
    sync_at_phase(0, sync_edge);
  endtask

  // rst_n alone, for a run that plays a second case
  task automatic restart_converter();
    int sync_edge;
    @(negedge clk_dac);
    rst_n = 1'b0;
    repeat (40) @(negedge clk_dac);
    rst_n = 1'b1;
    wait_ready(200);
    sync_at_phase(0, sync_edge);
  endtask

  // Offers a trigger from the next falling edge on and returns at the
  // falling edge after the accepting edge.
  task automatic offer_trigger(input logic [4:0] index, input bit hold, input int limit,
                               output int accept);
    int waited;
    @(negedge clk_dac);
    trig_index = index;
    trig_valid = 1'b1;
    waited = 0;
    while (!trig_ready) begin
      @(negedge clk_dac);
      waited++;
      if (waited > limit)
        fail($sformatf("trigger %0d not accepted within %0d cycles", index, limit));
    end
    accept = cycle + 1;
    @(negedge clk_dac);
    if (!hold)
      trig_valid = 1'b0;
  endtask

  // As offer_trigger, with trig_valid rising for an edge of the given phase.
  task automatic offer_trigger_at_phase(input logic [4:0] index, input int phase,
                                        output int accept);
    @(negedge clk_dac);
    while (phase_of(cycle + 1) != phase)
      @(negedge clk_dac);
    trig_index = index;
    trig_valid = 1'b1;
    if (!trig_ready)
      fail($sformatf("trig_ready is 0 when trigger %0d is offered", index));
    accept = cycle + 1;
    @(negedge clk_dac);
    trig_valid = 1'b0;
  endtask

  // The first sample of a pulse leaves at phase 0, TRIGGER_LATENCY edges
  // after the first clk_q edge that follows the accepting edge.
  int measured_trigger_latency = -1;

  task automatic check_first_output(input int accept, input int first);
    int take;
    int latency;
    if (phase_zero_edge < 0)
      phase_zero_edge = first;
    if (phase_of(first) != 0)
      fail($sformatf("first output at edge %0d is at phase %0d, not 0", first, phase_of(first)));
    take = next_phase_zero(accept);
    latency = first - take;
    if (measured_trigger_latency >= 0 && latency != measured_trigger_latency)
      fail($sformatf("trigger latency %0d after %0d before", latency, measured_trigger_latency));
    measured_trigger_latency = latency;
    if (latency != TRIGGER_LATENCY)
      fail($sformatf("TRIGGER_LATENCY measured %0d cycles, the bench expects %0d (trigger at edge %0d, first output at %0d)",
                     latency, TRIGGER_LATENCY, accept, first));
  endtask

  // ------------------------------------------------------------------
  // output capture

  logic [31:0] captured [0:CAPTURE_MAX-1];
  logic [31:0] reference_a [0:CAPTURE_MAX-1];
  logic [31:0] reference_b [0:CAPTURE_MAX-1];

  task automatic wait_first_output(input int accept, output int first);
    output_quiet = 0;
    while (dac_word == 32'h0) begin
      @(negedge clk_dac);
      if (cycle > accept + TRIGGER_LATENCY + 64)
        fail($sformatf("no output within %0d cycles of the trigger at edge %0d",
                       TRIGGER_LATENCY + 64, accept));
    end
    first = cycle;
    check_first_output(accept, first);
  endtask

  // Records a pulse of known length, then checks that the output is zero
  // for the given number of cycles after it.
  task automatic capture(input int accept, input int length, input int tail,
                         output int first);
    wait_first_output(accept, first);
    for (int index = 0; index < length; index++) begin
      if (index > 0)
        @(negedge clk_dac);
      captured[index] = dac_word;
    end
    for (int index = 0; index < tail; index++) begin
      @(negedge clk_dac);
      if (dac_word != 32'h0)
        fail($sformatf("output 0x%08h at sample %0d, after the pulse of %0d samples",
                       dac_word, length + index, length));
    end
    output_quiet = 1;
  endtask

  // Records a pulse of unknown length, up to the first run of zeros.
  task automatic capture_open(input int accept, input int quiet, output int first,
                              output int length);
    int zeros;
    int index;
    wait_first_output(accept, first);
    zeros = 0;
    index = 0;
    while (zeros < quiet) begin
      if (index >= CAPTURE_MAX)
        fail("pulse longer than the capture buffer");
      captured[index] = dac_word;
      zeros = (dac_word == 32'h0) ? zeros + 1 : 0;
      index++;
      @(negedge clk_dac);
    end
    length = index - quiet;
    output_quiet = 1;
  endtask

  task automatic play(input logic [4:0] index, input int length, output int first);
    int accept;
    offer_trigger(index, 1'b0, 4000, accept);
    capture(accept, length, 32, first);
  endtask

  task automatic expect_capture(input int length, input int which, input string what);
    logic [31:0] expected;
    for (int index = 0; index < length; index++) begin
      expected = (which == 0) ? reference_a[index] : reference_b[index];
      if (captured[index] !== expected)
        fail($sformatf("%s: sample %0d is 0x%08h, expected 0x%08h", what, index, captured[index], expected));
    end
  endtask

  // ------------------------------------------------------------------
  // directed set-up
  //
  // 32 stored samples. Descriptor 0 starts a 48-sample pulse of bins 1 and 2,
  // descriptor 2 a 384-sample pulse of 16 segments that alternate between
  // bins 1 and 2, and descriptor 10 the last 8 of those.

  localparam logic [4:0] SHORT_INDEX = 5'd0;
  localparam int SHORT_SAMPLES = 48;
  localparam logic [4:0] LONG_INDEX = 5'd2;
  localparam int LONG_SAMPLES = 384;
  localparam logic [4:0] MEDIUM_INDEX = 5'd10;
  localparam int SEGMENT_SAMPLES = 24;

  localparam logic [31:0] FTW_BASE = 32'h0A3D_70A4;
  localparam logic [31:0] FTW_STEP = 32'h0123_4567;
  localparam logic [31:0] IMAGE_BASE = 32'hF5C2_8F5C;
  localparam logic [31:0] IMAGE_STEP = 32'hFEDC_BA99;

  function automatic logic [31:0] stored_sample(input int sample);
    int value_i;
    int value_q;
    value_i = ((sample * 7919 + 1234) % 36001) - 18000;
    value_q = ((sample * 104729 + 5000) % 36001) - 18000;
    return {16'(value_q), 16'(value_i)};
  endfunction

  function automatic entry_t bin_entry(input int bin);
    entry_t entry;
    entry = '{default: 0};
    if (bin == 1) begin
      entry.tap0_re = 1500;
      entry.tap0_im = -900;
      entry.offset_i = 310;
      entry.offset_q = -170;
      entry.shift = 2;
      entry.tap1_re = 420;
      entry.tap1_im = -260;
      entry.tap2_re = -150;
      entry.tap2_im = 90;
    end else begin
      entry.tap0_re = -1200;
      entry.tap0_im = 700;
      entry.offset_i = -95;
      entry.offset_q = 240;
      entry.shift = 3;
      entry.tap1_re = -330;
      entry.tap1_im = 510;
      entry.tap2_re = 70;
      entry.tap2_im = -40;
    end
    return entry;
  endfunction

  task automatic write_static_registers(input logic [31:0] control);
    write_word(REG_FTW_BASE, FTW_BASE);
    write_word(REG_FTW_STEP, FTW_STEP);
    write_word(REG_IMAGE_BASE, IMAGE_BASE);
    write_word(REG_IMAGE_STEP, IMAGE_STEP);
    write_word(REG_CAL_WINDOW, 32'd15);
    write_word(REG_CAL_LATENCY, 32'd3);
    write_word(REG_CONTROL, control);
  endtask

  task automatic write_directed_memories();
    for (int word = 0; word < 16; word++)
      write_amplitude_word(word, {stored_sample(2 * word + 1), stored_sample(2 * word)});

    write_descriptor(0, descriptor(0, 32, 1, 0, 1'b0));
    write_descriptor(1, descriptor(8, 16, 2, 'h1555, 1'b1));
    for (int index = 2; index < 18; index++)
      write_descriptor(index, descriptor((index * 3) % 9, SEGMENT_SAMPLES, (index % 2 == 1) ? 2 : 1,
                                         (index * 'h0777) % 'h8000, index == 17));

    write_entry(1, pack_entry(bin_entry(1)));
    write_entry(2, pack_entry(bin_entry(2)));
  endtask

  task automatic setup_directed(input logic [31:0] control);
    write_static_registers(control);
    write_directed_memories();
    wait_ready(200);
  endtask

  // ------------------------------------------------------------------
  // model cases

  logic [31:0] case_meta [0:15];
  logic [47:0] case_setup [0:SETUP_MAX-1];
  logic [4:0]  case_triggers [0:TRIGGER_MAX-1];
  logic [31:0] case_expect [0:EXPECT_MAX-1];
  logic [11:0] case_monitor [0:EXPECT_MAX-1];
  logic [47:0] case_final [0:FINAL_MAX-1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path))
      fail($sformatf("case file %s is missing", path));
  endtask

  task automatic load_case(input string name);
    string folder;
    string others [6];
    logic [31:0] other_meta [0:15];
    folder = {"tests/cases/", name, "/"};

    need_file({folder, "meta.hex"});
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] > SETUP_MAX || case_meta[1] > TRIGGER_MAX || case_meta[2] > EXPECT_MAX
        || case_meta[3] > EXPECT_MAX || case_meta[4] > FINAL_MAX)
      fail($sformatf("case %s is larger than the bench's buffers", name));
    if (case_meta[1] == 0 || case_meta[2] == 0)
      fail($sformatf("case %s has no trigger or no expected sample", name));
    if (case_meta[5] != CONJUGATE_TAPS)
      fail($sformatf("case %s was made for CONJUGATE_TAPS = %0d, the bench has %0d",
                     name, case_meta[5], CONJUGATE_TAPS));
    if (case_meta[6] > 24)
      fail($sformatf("case %s uses CAL_LATENCY_DAC = %0d, over the 24 of the specification",
                     name, case_meta[6]));

    // CAL_LATENCY_DAC is one number for every case
    others = '{"workload", "segments", "queue", "calbins", "fullscale", "calpairs"};
    foreach (others[index]) begin
      if (file_exists({"tests/cases/", others[index], "/meta.hex"})) begin
        $readmemh({"tests/cases/", others[index], "/meta.hex"}, other_meta);
        if (other_meta[6] != case_meta[6])
          fail($sformatf("CAL_LATENCY_DAC is %0d in case %s and %0d in case %s",
                         case_meta[6], name, other_meta[6], others[index]));
      end
    end

    if (case_meta[0] > 0) begin
      need_file({folder, "setup.hex"});
      $readmemh({folder, "setup.hex"}, case_setup, 0, case_meta[0] - 1);
    end
    need_file({folder, "triggers.hex"});
    $readmemh({folder, "triggers.hex"}, case_triggers, 0, case_meta[1] - 1);
    need_file({folder, "expect.hex"});
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_meta[2] - 1);
    if (case_meta[3] > 0) begin
      need_file({folder, "monitor.hex"});
      $readmemh({folder, "monitor.hex"}, case_monitor, 0, case_meta[3] - 1);
    end
    if (case_meta[4] > 0) begin
      need_file({folder, "final.hex"});
      $readmemh({folder, "final.hex"}, case_final, 0, case_meta[4] - 1);
    end
  endtask

  logic [31:0] case_output [0:EXPECT_MAX-1];
  logic [31:0] still_output [0:EXPECT_MAX-1];
  int          case_accept_base = 0;
  int          case_matched = 0;
  int          case_mismatches = 0;
  int          case_first_mismatch = -1;

  // The triggers are offered back to back, each held until accepted, with
  // trig_valid high from the first to the last acceptance.
  task automatic offer_case_triggers();
    int waited;
    @(negedge clk_dac);
    for (int index = 0; index < case_meta[1]; index++) begin
      trig_index = case_triggers[index];
      trig_valid = 1'b1;
      waited = 0;
      while (!trig_ready) begin
        @(negedge clk_dac);
        waited++;
        if (waited > 200000)
          fail($sformatf("trigger %0d of the case not accepted", index));
      end
      @(negedge clk_dac);
    end
    trig_valid = 1'b0;
  endtask

  // Monitor line k is applied for edge T0 + k, with T0 predicted from the
  // first acceptance.
  task automatic drive_case_monitor();
    int first;
    int index;
    wait (accept_count > case_accept_base);
    @(negedge clk_dac);
    first = next_phase_zero(accept_edge[case_accept_base]) + TRIGGER_LATENCY;
    forever begin
      @(negedge clk_dac);
      index = cycle + 1 - first;
      if (index >= 0 && index < int'(case_meta[3]))
        mon_data = case_monitor[index];
      else
        mon_data = 12'h000;
      if (index >= int'(case_meta[3]))
        break;
    end
  endtask

  task automatic record_case_output();
    int first;
    wait (accept_count > case_accept_base);
    @(negedge clk_dac);
    wait_first_output(accept_edge[case_accept_base], first);
    for (int index = 0; index < case_meta[2]; index++) begin
      if (index > 0)
        @(negedge clk_dac);
      case_output[index] = dac_word;
    end
    if (accept_count - case_accept_base != case_meta[1])
      fail($sformatf("%0d of %0d triggers accepted by the last expected sample",
                     accept_count - case_accept_base, case_meta[1]));
    for (int index = 0; index < 64; index++) begin
      @(negedge clk_dac);
      if (dac_word != 32'h0)
        fail($sformatf("output 0x%08h at %0d cycles after the last expected sample", dac_word, index + 1));
    end
    output_quiet = 1;
  endtask

  task automatic play_case();
    case_accept_base = accept_count;
    fork
      offer_case_triggers();
      drive_case_monitor();
      record_case_output();
    join
  endtask

  task automatic compare_case_output();
    case_matched = 0;
    case_mismatches = 0;
    case_first_mismatch = -1;
    for (int index = 0; index < case_meta[2]; index++) begin
      if (case_output[index] === case_expect[index]) begin
        case_matched++;
      end else begin
        if (case_mismatches < 8)
          $display("mismatch at sample %0d: dac_q 0x%04h dac_i 0x%04h, expected 0x%04h 0x%04h",
                   index, case_output[index][31:16], case_output[index][15:0],
                   case_expect[index][31:16], case_expect[index][15:0]);
        if (case_first_mismatch < 0)
          case_first_mismatch = index;
        case_mismatches++;
      end
    end
  endtask

  // The workload is played twice. The first time CAL_ENABLE is cleared, so
  // the second shows the loop latency as the first sample where the two
  // differ, counted from the last monitor sample of the model's first
  // stepped window (meta[9]).
  task automatic run_case(input string name, input bit figures, input bit apb_reset);
    logic [31:0] data;
    logic [31:0] control;
    bit has_control;
    int final_mismatches;
    load_case(name);
    watchdog_ns = $realtime + 100000.0 + 120.0 * case_meta[0] + 2.4 * case_meta[2] + 200.0 * case_meta[4];
    if (rst_n)
      restart_converter();
    else
      start_converter();

    has_control = 0;
    control = 32'h0;
    for (int index = 0; index < case_meta[0]; index++) begin
      if (figures && case_setup[index][47:32] == REG_CONTROL) begin
        has_control = 1;
        control = case_setup[index][31:0];
        write_word(REG_CONTROL, control & ~CONTROL_CAL_ENABLE);
      end else begin
        write_word(case_setup[index][47:32], case_setup[index][31:0]);
      end
    end
    wait_ready(200);
    if (apb_reset)
      reset_apb_side();

    if (figures) begin
      if (!has_control || !control[0] || case_meta[7] == 0 || case_meta[8] == 32'hFFFFFFFF)
        fail($sformatf("case %s steps no tap, so the loop latency can't be measured", name));
      play_case();
      still_output = case_output;
      for (int index = 0; index < case_meta[8]; index++)
        if (still_output[index] !== case_expect[index])
          fail($sformatf("with CAL_ENABLE cleared, sample %0d is 0x%08h, expected 0x%08h",
                         index, still_output[index], case_expect[index]));
      write_word(REG_CONTROL, control);
      wait_ready(200);
    end

    play_case();
    compare_case_output();

    // final reads before any verdict, so a failing run still shows them
    final_mismatches = 0;
    for (int index = 0; index < case_meta[4]; index++) begin
      read_word(case_final[index][47:32], data);
      if (data !== case_final[index][31:0]) begin
        if (final_mismatches < 8)
          $display("final read %0d of 0x%04h: 0x%08h, expected 0x%08h",
                   index, case_final[index][47:32], data, case_final[index][31:0]);
        final_mismatches++;
      end
    end

    if (final_mismatches > 0)
      $display("%0d of %0d final reads differ from the model", final_mismatches, case_meta[4]);
    if (figures)
      report_figures();
    if (case_mismatches > 0)
      fail($sformatf("%0d of %0d output samples differ from the model, the first at sample %0d",
                     case_mismatches, case_meta[2], case_first_mismatch));
    if (final_mismatches > 0)
      fail($sformatf("%0d of %0d final reads differ from the model", final_mismatches, case_meta[4]));

    // the first static write after presetn loads the converter side again
    if (apb_reset) begin
      for (int index = 0; index < case_meta[0]; index++)
        if (case_setup[index][47:32] < 16'h0100)
          write_word(case_setup[index][47:32], case_setup[index][31:0]);
      wait_ready(200);
    end
  endtask

  // Matched samples over the clk_dac cycles from T0 to the last expected
  // sample, and the loop latency in clk_q cycles.
  task automatic report_figures();
    int departure;
    departure = -1;
    for (int index = 0; index < case_meta[2]; index++)
      if (case_output[index] !== still_output[index]) begin
        departure = index;
        break;
      end
    $display("FIGURE dac_samples_per_cycle %0.4f", real'(case_matched) / real'(case_meta[2]));
    if (departure < 0)
      fail("the output with CAL_ENABLE set never departs from the one without, so no step was used");
    $display("first sample with a step: %0d (the model's %0d), window end %0d", departure, case_meta[8], case_meta[9]);
    if (departure <= case_meta[9])
      fail($sformatf("the output departs at sample %0d, before the window ends at %0d", departure, case_meta[9]));
    $display("FIGURE cal_latency_q_cycles %0.2f", real'(departure - case_meta[9]) / 4.0);
  endtask

  // ------------------------------------------------------------------
  // memory

  function automatic logic [31:0] pattern(input logic [15:0] address, input int round);
    logic [31:0] value;
    value = {address, ~address} ^ 32'h00FF_00FF;
    return (round == 0) ? value : ~value;
  endfunction

  task automatic run_memory();
    logic [127:0] entry_data;
    int words [8];
    int entry_bins [3];
    int descriptors [3];
    logic [15:0] unmapped [10];

    watchdog_ns = 200000.0;
    start_converter();

    // plain overwrite on every memory
    write_word(amplitude_address(0, 1'b0), 32'h0000_00FF);
    write_word(amplitude_address(0, 1'b1), 32'h0000_00FF);
    write_word(amplitude_address(0, 1'b0), 32'h0000_FF00);
    write_word(amplitude_address(0, 1'b1), 32'h0000_FF00);
    expect_word(amplitude_address(0, 1'b0), 32'h0000_FF00, "amplitude overwrite");
    expect_word(amplitude_address(0, 1'b1), 32'h0000_FF00, "amplitude overwrite");

    write_descriptor(0, 46'h00FF);
    write_descriptor(0, 46'hFF00);
    expect_word(descriptor_address(0, 1'b0), 32'h0000_FF00, "descriptor overwrite");
    expect_word(descriptor_address(0, 1'b1), 32'h0, "descriptor overwrite");

    write_entry(0, {4{32'h0000_00FF}});
    write_entry(0, {4{32'h0000_FF00}});
    expect_entry(0, {4{32'h0000_FF00}}, "entry overwrite");

    // one word in each bank, rows at both ends, two rounds of complementary data
    words = '{0, 255 + 256, 2 * 256 + 85, 3 * 256 + 170, 4 * 256 + 1, 5 * 256 + 254, 6 * 256 + 128, 7 * 256 + 255};
    descriptors = '{1, 17, 31};
    entry_bins = '{5, 42, 63};
    for (int round = 0; round < 2; round++) begin
      foreach (words[index]) begin
        write_word(amplitude_address(words[index], 1'b0), pattern(amplitude_address(words[index], 1'b0), round));
        write_word(amplitude_address(words[index], 1'b1), pattern(amplitude_address(words[index], 1'b1), round));
      end
      foreach (descriptors[index]) begin
        write_word(descriptor_address(descriptors[index], 1'b0), pattern(descriptor_address(descriptors[index], 1'b0), round));
        write_word(descriptor_address(descriptors[index], 1'b1), pattern(descriptor_address(descriptors[index], 1'b1), round));
      end
      foreach (entry_bins[index])
        for (int word = 0; word < 4; word++)
          write_word(entry_address(entry_bins[index], word), pattern(entry_address(entry_bins[index], word), round));
    end
    check_memory_patterns(words, descriptors, entry_bins, "second round");

    // pstrb other than 0xF: pslverr and no effect
    write_word(amplitude_address(words[2], 1'b0), 32'h1357_9BDF);
    expect_error(1'b1, amplitude_address(words[2], 1'b0), 32'h2468_ACE0, 4'h3, "partial strobe on a low half");
    expect_error(1'b1, amplitude_address(words[2], 1'b1), 32'h0BAD_0BAD, 4'hE, "partial strobe on a high half");
    expect_word(amplitude_address(words[2], 1'b0), pattern(amplitude_address(words[2], 1'b0), 1), "partial strobe");
    expect_word(amplitude_address(words[2], 1'b1), pattern(amplitude_address(words[2], 1'b1), 1), "partial strobe");
    write_word(amplitude_address(words[2], 1'b1), 32'hCAFE_F00D);
    expect_word(amplitude_address(words[2], 1'b0), 32'h1357_9BDF, "low half staged before a refused one");
    expect_word(amplitude_address(words[2], 1'b1), 32'hCAFE_F00D, "high half after a refused one");
    write_word(amplitude_address(words[2], 1'b0), pattern(amplitude_address(words[2], 1'b0), 1));
    write_word(amplitude_address(words[2], 1'b1), pattern(amplitude_address(words[2], 1'b1), 1));

    write_word(descriptor_address(descriptors[1], 1'b0), 32'h0000_1111);
    expect_error(1'b1, descriptor_address(descriptors[1], 1'b1), 32'h0000_2222, 4'h1, "partial strobe on a descriptor");
    expect_word(descriptor_address(descriptors[1], 1'b0), pattern(descriptor_address(descriptors[1], 1'b0), 1), "partial strobe");

    for (int word = 0; word < 3; word++)
      write_word(entry_address(entry_bins[0], word), 32'h5A5A_0000 + word);
    expect_error(1'b1, entry_address(entry_bins[0], 1), 32'hDEAD_BEEF, 4'h7, "partial strobe on an entry word");
    expect_error(1'b1, entry_address(entry_bins[0], 3), 32'hDEAD_BEEF, 4'h8, "partial strobe on an entry's last word");
    for (int word = 0; word < 4; word++)
      expect_word(entry_address(entry_bins[0], word),
                  pattern(entry_address(entry_bins[0], word), 1) & entry_word_mask(word),
                  "entry after refused writes");
    write_word(entry_address(entry_bins[0], 3), 32'h0000_0007);
    entry_data = {32'h0000_0007, 32'h5A5A_0002, 32'h5A5A_0001, 32'h5A5A_0000};
    expect_entry(entry_bins[0], entry_data, "entry staged around refused writes");

    // staged words of an entry are not read back before its last word
    for (int word = 0; word < 3; word++)
      write_word(entry_address(entry_bins[1], word), 32'h3C3C_0000 + word);
    for (int word = 0; word < 4; word++)
      expect_word(entry_address(entry_bins[1], word),
                  pattern(entry_address(entry_bins[1], word), 1) & entry_word_mask(word),
                  "entry before its last word");
    write_word(entry_address(entry_bins[1], 3), 32'h0000_0003);
    expect_entry(entry_bins[1], {32'h0000_0003, 32'h3C3C_0002, 32'h3C3C_0001, 32'h3C3C_0000}, "entry after its last word");
    for (int word = 0; word < 4; word++)
      write_word(entry_address(entry_bins[1], word), pattern(entry_address(entry_bins[1], word), 1));
    write_entry(entry_bins[0], {pattern(entry_address(entry_bins[0], 3), 1), pattern(entry_address(entry_bins[0], 2), 1),
                          pattern(entry_address(entry_bins[0], 1), 1), pattern(entry_address(entry_bins[0], 0), 1)});

    // a low half alone changes nothing
    write_word(amplitude_address(words[5], 1'b0), 32'h7777_7777);
    expect_word(amplitude_address(words[5], 1'b0), pattern(amplitude_address(words[5], 1'b0), 1), "low half alone");
    write_word(descriptor_address(descriptors[2], 1'b0), 32'h6666_6666);
    expect_word(descriptor_address(descriptors[2], 1'b0), pattern(descriptor_address(descriptors[2], 1'b0), 1), "low half alone");

    // one staging register serves both memories
    write_word(amplitude_address(words[6], 1'b0), 32'h0123_4567);
    write_word(descriptor_address(descriptors[0], 1'b1), 32'h0000_0ABC);
    expect_word(descriptor_address(descriptors[0], 1'b0), 32'h0123_4567, "low half staged for the other memory");
    expect_word(descriptor_address(descriptors[0], 1'b1), 32'h0000_0ABC, "high half");
    expect_word(amplitude_address(words[6], 1'b0), pattern(amplitude_address(words[6], 1'b0), 1), "staged half of another memory");
    write_word(descriptor_address(descriptors[0], 1'b0), pattern(descriptor_address(descriptors[0], 1'b0), 1));
    write_word(descriptor_address(descriptors[0], 1'b1), pattern(descriptor_address(descriptors[0], 1'b1), 1));

    // unmapped addresses
    unmapped = '{16'h0100, 16'h03FC, 16'h0900, 16'h0BFC, 16'h1000, 16'h2004, 16'h3FFC, 16'h8000, 16'hC008, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], 32'h0, 4'h0, "unmapped read");
      if (apb_data != 32'h0)
        fail($sformatf("unmapped read of 0x%04h returned 0x%08h", unmapped[index], apb_data));
      if (apb_waits != 0)
        fail($sformatf("unmapped read of 0x%04h took %0d wait states", unmapped[index], apb_waits));
      expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, 4'hF, "unmapped write");
      if (apb_waits != 0)
        fail($sformatf("unmapped write of 0x%04h took %0d wait states", unmapped[index], apb_waits));
    end

    check_memory_patterns(words, descriptors, entry_bins, "after the refused accesses");
    expect_entry(0, {4{32'h0000_FF00}}, "entry overwrite");
    expect_word(REG_FTW_BASE, 32'h0, "register after unmapped writes");

    run_bank_sharing();
  endtask

  // The LONG pulse reads bank 0 in about every other clk_q cycle. Accesses
  // to other rows of that bank and to its partner bank 4 must take the free
  // cycles, land or read exactly and leave the pulse as recorded before.
  task automatic run_bank_sharing();
    int first;
    int accept;
    int finished_edge;

    setup_directed(32'h0);
    play(LONG_INDEX, 4 * LONG_SAMPLES, first);
    reference_a = captured;

    offer_trigger(LONG_INDEX, 1'b0, 4000, accept);
    fork
      capture(accept, 4 * LONG_SAMPLES, 32, first);
      begin
        for (int index = 0; index < 3; index++) begin
          write_amplitude_word(64 + index, {pattern(16'(index), 1), pattern(16'(index), 0)});
          write_amplitude_word(4 * 256 + index, {pattern(16'(index + 8), 1), pattern(16'(index + 8), 0)});
          expect_word(amplitude_address(2 * index + 1, 1'b0), stored_sample(4 * index + 2), "played word read in the pulse");
          expect_word(amplitude_address(2 * index, 1'b1), stored_sample(4 * index + 1), "played word read in the pulse");
        end
        finished_edge = cycle;
      end
    join
    if (finished_edge >= first + 4 * LONG_SAMPLES)
      fail($sformatf("bank accesses ended at edge %0d, after the pulse that ended at %0d",
                     finished_edge, first + 4 * LONG_SAMPLES));
    expect_capture(4 * LONG_SAMPLES, 0, "pulse with accesses to its bank");
    for (int index = 0; index < 3; index++) begin
      expect_word(amplitude_address(64 + index, 1'b0), pattern(16'(index), 0), "word written in the pulse");
      expect_word(amplitude_address(64 + index, 1'b1), pattern(16'(index), 1), "word written in the pulse");
      expect_word(amplitude_address(4 * 256 + index, 1'b0), pattern(16'(index + 8), 0), "word written in the pulse");
      expect_word(amplitude_address(4 * 256 + index, 1'b1), pattern(16'(index + 8), 1), "word written in the pulse");
    end
  endtask

  task automatic check_memory_patterns(input int words [8], input int descriptors [3], input int entry_bins [3],
                                       input string what);
    foreach (words[index]) begin
      expect_word(amplitude_address(words[index], 1'b0), pattern(amplitude_address(words[index], 1'b0), 1), what);
      expect_word(amplitude_address(words[index], 1'b1), pattern(amplitude_address(words[index], 1'b1), 1), what);
    end
    foreach (descriptors[index]) begin
      expect_word(descriptor_address(descriptors[index], 1'b0), pattern(descriptor_address(descriptors[index], 1'b0), 1), what);
      expect_word(descriptor_address(descriptors[index], 1'b1),
                  pattern(descriptor_address(descriptors[index], 1'b1), 1) & 32'h0000_3FFF, what);
    end
    foreach (entry_bins[index])
      for (int word = 0; word < 4; word++)
        expect_word(entry_address(entry_bins[index], word),
                    pattern(entry_address(entry_bins[index], word), 1) & entry_word_mask(word), what);
  endtask

  // ------------------------------------------------------------------
  // registers

  typedef struct {
    logic [15:0] offset;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t rw_registers [7] = '{
    '{REG_CONTROL,     32'h0,  32'h0000_000F},
    '{REG_FTW_BASE,    32'h0,  32'hFFFF_FFFF},
    '{REG_FTW_STEP,    32'h0,  32'hFFFF_FFFF},
    '{REG_IMAGE_BASE,  32'h0,  32'hFFFF_FFFF},
    '{REG_IMAGE_STEP,  32'h0,  32'hFFFF_FFFF},
    '{REG_CAL_WINDOW,  32'd63, 32'h0000_03FF},
    '{REG_CAL_LATENCY, 32'h0,  32'h0000_000F}
  };

  task automatic expect_register(input logic [15:0] offset, input logic [31:0] expected,
                                 input string what);
    read_word(offset, apb_data);
    if (apb_waits != 0)
      fail($sformatf("register read of 0x%04h took %0d wait states", offset, apb_waits));
    if (apb_data !== expected)
      fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h", what, offset, apb_data, expected));
  endtask

  task automatic write_register(input logic [15:0] offset, input logic [31:0] data,
                                input logic [3:0] strobe);
    apb_transfer(1'b1, offset, data, strobe);
    if (apb_error)
      fail($sformatf("register write to 0x%04h gave pslverr", offset));
    if (apb_waits != 0)
      fail($sformatf("register write to 0x%04h took %0d wait states", offset, apb_waits));
  endtask

  // presetn alone between the setup and the pulses. The registers return to
  // their reset values, but no load starts, so the pulses must still match
  // the model with the configuration loaded before.
  task automatic reset_apb_side();
    logic [31:0] data;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    read_word(REG_ID, data);
    if (data !== BLOCK_ID)
      fail($sformatf("first read after presetn: ID 0x%08h", data));
    foreach (rw_registers[index])
      expect_register(rw_registers[index].offset, rw_registers[index].reset_value, "reset value after presetn");
    wait_ready(20);
  endtask

  task automatic converter_reset_status(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_status(status);
      if (status[4])
        break;
    end
    if (!status[4] || status[0] || status[2])
      fail($sformatf("%s: STATUS 0x%08h, expected CONVERTER_RESET and neither READY nor BUSY", what, status));
  endtask

  task automatic memories_refused(input string what);
    expect_error(1'b0, amplitude_address(3, 1'b1), 32'h0, 4'h0, what);
    if (apb_waits > 2)
      fail($sformatf("%s: amplitude read took %0d wait states", what, apb_waits));
    expect_error(1'b1, amplitude_address(3, 1'b0), 32'h1111_2222, 4'hF, what);
    expect_error(1'b1, amplitude_address(3, 1'b1), 32'h3333_4444, 4'hF, what);
    if (apb_waits > 2)
      fail($sformatf("%s: amplitude write took %0d wait states", what, apb_waits));
    expect_error(1'b0, descriptor_address(4, 1'b0), 32'h0, 4'h0, what);
    expect_error(1'b1, descriptor_address(4, 1'b1), 32'h0, 4'hF, what);
    expect_error(1'b0, entry_address(9, 2), 32'h0, 4'h0, what);
    expect_error(1'b1, entry_address(9, 3), 32'h0, 4'hF, what);
    if (apb_waits > 2)
      fail($sformatf("%s: entry write took %0d wait states", what, apb_waits));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int first;
    int accept;
    int sync_edge;

    watchdog_ns = 200000.0;

    // converter clock stopped and rst_n low from the start; the APB side
    // leaves its reset five pclk edges after presetn
    clk_dac_running = 0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (6) @(negedge pclk);

    // reset values
    expect_register(REG_ID, BLOCK_ID, "reset value");
    expect_register(REG_STATUS, STATUS_CONVERTER_RESET, "reset value");
    foreach (rw_registers[index])
      expect_register(rw_registers[index].offset, rw_registers[index].reset_value, "reset value");

    // every field, both polarities
    foreach (rw_registers[index]) begin
      write_register(rw_registers[index].offset, 32'hA5A5_A5A5, 4'hF);
      expect_register(rw_registers[index].offset, 32'hA5A5_A5A5 & rw_registers[index].mask, "pattern");
      write_register(rw_registers[index].offset, 32'h5A5A_5A5A, 4'hF);
      expect_register(rw_registers[index].offset, 32'h5A5A_5A5A & rw_registers[index].mask, "pattern");
    end
    foreach (rw_registers[index]) begin
      value = 32'h1357_9BDF ^ (32'h0101_0101 * index);
      write_register(rw_registers[index].offset, value, 4'hF);
    end
    foreach (rw_registers[index]) begin
      value = 32'h1357_9BDF ^ (32'h0101_0101 * index);
      expect_register(rw_registers[index].offset, value & rw_registers[index].mask, "distinct values");
    end

    // byte strobes
    write_register(REG_FTW_STEP, 32'h0000_0000, 4'hF);
    write_register(REG_FTW_STEP, 32'h1122_3344, 4'h2);
    expect_register(REG_FTW_STEP, 32'h0000_3300, "byte strobe 0x2");
    write_register(REG_FTW_STEP, 32'hAABB_CCDD, 4'h9);
    expect_register(REG_FTW_STEP, 32'hAA00_33DD, "byte strobe 0x9");
    write_register(REG_CAL_WINDOW, 32'h0000_0123, 4'hF);
    write_register(REG_CAL_WINDOW, 32'h0000_FFFF, 4'h1);
    expect_register(REG_CAL_WINDOW, 32'h0000_01FF, "byte strobe 0x1");

    // paddr[1:0] is ignored
    write_register(REG_IMAGE_STEP | 16'h3, 32'hFEED_FACE, 4'hF);
    expect_register(REG_IMAGE_STEP | 16'h1, 32'hFEED_FACE, "low address bits");

    // read-only and unlisted offsets
    write_register(REG_ID, 32'h0, 4'hF);
    expect_register(REG_ID, BLOCK_ID, "ID after a write");
    for (int offset = 'h24; offset < 'h100; offset += 'h24) begin
      write_register(16'(offset), 32'hFFFF_FFFF, 4'hF);
      expect_register(16'(offset), 32'h0, "unlisted offset");
    end
    expect_register(16'h00FC, 32'h0, "unlisted offset");

    converter_reset_status("clk_dac stopped from power-up");
    memories_refused("clk_dac stopped from power-up");

    // values written in reset are loaded at release
    write_static_registers(32'h0);
    write_register(REG_FTW_BASE, 32'h0600_0000, 4'hF);
    clk_dac_running = 1;
    repeat (40) @(negedge clk_dac);
    rst_n = 1'b1;
    output_quiet = 1;
    wait_ready(200);
    if (apb_data[4])
      fail("STATUS.CONVERTER_RESET still set after release");
    sync_at_phase(0, sync_edge);
    write_directed_memories();
    play(SHORT_INDEX, 4 * SHORT_SAMPLES, first);
    reference_a = captured;

    // rst_n low, then clk_dac stopped
    @(negedge clk_dac);
    rst_n = 1'b0;
    repeat (40) @(negedge clk_dac);
    clk_dac_running = 0;
    converter_reset_status("clk_dac stopped in reset");
    memories_refused("clk_dac stopped in reset");
    foreach (rw_registers[index])
      if (rw_registers[index].offset != REG_FTW_BASE && rw_registers[index].offset != REG_CONTROL)
        write_register(rw_registers[index].offset, 32'hFFFF_FFFF, 4'hF);
    write_static_registers(32'h0);
    expect_register(REG_FTW_BASE, FTW_BASE, "written in reset");
    expect_register(REG_CAL_WINDOW, 32'd15, "written in reset");

    // a trigger waiting at the release plays with the values written in reset
    clk_dac_running = 1;
    repeat (40) @(negedge clk_dac);
    trig_index = SHORT_INDEX;
    trig_valid = 1'b1;
    rst_n = 1'b1;
    while (!trig_ready)
      @(negedge clk_dac);
    accept = cycle + 1;
    @(negedge clk_dac);
    trig_valid = 1'b0;
    phase_zero_edge = -1;
    capture(accept, 4 * SHORT_SAMPLES, 32, first);
    reference_b = captured;
    wait_ready(200);
    sync_at_phase(0, sync_edge);
    play(SHORT_INDEX, 4 * SHORT_SAMPLES, first);
    expect_capture(4 * SHORT_SAMPLES, 1, "first pulse after rst_n, against a later one");
    begin
      bit differs;
      differs = 0;
      for (int index = 0; index < 4 * SHORT_SAMPLES; index++)
        if (reference_a[index] !== reference_b[index])
          differs = 1;
      if (!differs)
        fail("a pulse after FTW_BASE was rewritten in reset is the same as before");
    end

    // the earlier value again, loaded while running
    write_word(REG_FTW_BASE, 32'h0600_0000);
    wait_ready(200);
    play(SHORT_INDEX, 4 * SHORT_SAMPLES, first);
    expect_capture(4 * SHORT_SAMPLES, 0, "pulse with FTW_BASE restored");

    // a load requested while clk_dac is stopped outside reset stays pending
    // until clk_q runs again, and is then used
    @(negedge clk_dac);
    clk_dac_running = 0;
    write_register(REG_FTW_BASE, FTW_BASE, 4'hF);
    repeat (20) @(negedge pclk);
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_status(value);
      if (value[1:0] != 2'b10)
        fail($sformatf("load while clk_dac is stopped: STATUS 0x%08h, expected LOAD_PENDING without READY", value));
    end
    clk_dac_running = 1;
    wait_ready(200);
    play(SHORT_INDEX, 4 * SHORT_SAMPLES, first);
    expect_capture(4 * SHORT_SAMPLES, 1, "pulse after a load while clk_dac was stopped");
    write_word(REG_FTW_BASE, 32'h0600_0000);
    wait_ready(200);

    run_load_in_segment();
  endtask

  // A load that lands in a pulse changes the IF word at the next segment
  // start, so the pulse first departs from the one recorded before on the
  // first sample of a segment. Two write times make it unlikely that both
  // loads land exactly on a segment start. Entry reads in the same pulse
  // take the calibration memory's free read cycles.
  task automatic run_load_in_segment();
    int first;
    int accept;
    int departure;
    int delays [2];
    logic [127:0] expected;

    play(LONG_INDEX, 4 * LONG_SAMPLES, first);
    reference_b = captured;
    expected = pack_entry(bin_entry(2)) & entry_field_mask();

    delays = '{300, 337};
    foreach (delays[attempt]) begin
      offer_trigger(LONG_INDEX, 1'b0, 4000, accept);
      fork
        capture(accept, 4 * LONG_SAMPLES, 32, first);
        begin
          while (cycle < accept + TRIGGER_LATENCY + delays[attempt])
            @(negedge clk_dac);
          write_word(REG_FTW_BASE, FTW_BASE);
          for (int word = 0; word < 4; word++)
            expect_word(entry_address(2, word), expected[32 * word +: 32], "entry read while its bin plays");
        end
      join

      departure = -1;
      for (int index = 0; index < 4 * LONG_SAMPLES; index++)
        if (captured[index] !== reference_b[index]) begin
          departure = index;
          break;
        end
      if (departure < 0)
        fail("FTW_BASE written in the pulse never took effect in it");
      if (departure % (4 * SEGMENT_SAMPLES) != 0)
        fail($sformatf("FTW_BASE loaded in the pulse took effect at sample %0d, inside segment %0d",
                       departure, departure / (4 * SEGMENT_SAMPLES)));

      write_word(REG_FTW_BASE, 32'h0600_0000);
      wait_ready(200);
    end
  endtask

  // ------------------------------------------------------------------
  // memory accesses cut off by a clk_dac stop

  // A stale access to index STOP_INDEX of any memory reaches one of these
  localparam int STOP_INDEX = 21;
  localparam logic [63:0] STOP_AMPLITUDE = 64'h2115_A002_2115_A001;
  localparam logic [45:0] STOP_DESCRIPTOR = 46'h02B1_2115_D001;
  localparam logic [127:0] STOP_ENTRY = {32'h0000_0005, 32'h2115_E003, 32'h2115_E002, 32'h2115_E001};

  task automatic write_stop_words();
    write_amplitude_word(STOP_INDEX, STOP_AMPLITUDE);
    write_descriptor(STOP_INDEX, STOP_DESCRIPTOR);
    write_entry(STOP_INDEX, STOP_ENTRY);
  endtask

  task automatic expect_stop_words(input string what);
    expect_word(amplitude_address(STOP_INDEX, 1'b0), STOP_AMPLITUDE[31:0], what);
    expect_word(amplitude_address(STOP_INDEX, 1'b1), STOP_AMPLITUDE[63:32], what);
    expect_word(descriptor_address(STOP_INDEX, 1'b0), STOP_DESCRIPTOR[31:0], what);
    expect_word(descriptor_address(STOP_INDEX, 1'b1), {18'h0, STOP_DESCRIPTOR[45:32]}, what);
    expect_entry(STOP_INDEX, STOP_ENTRY, what);
  endtask

  // clk_dac stops 1 to 12 edges into the access phase, at every step of the
  // request through the clk_q synchronizer and before clk_q can carry the
  // access out. rst_n then ends the access, a low-half write follows in
  // reset, and clk_dac runs again before rst_n is released. Both accesses
  // complete with pslverr, and no memory may change. The clk_q registers
  // first see rst_n on the third clk_q edge after the restart, so a request
  // left in the synchronizer is taken before that, with the address of the
  // ended access and the data of the refused write.
  task automatic access_cut_by_stop(input logic write, input logic [15:0] address, input string what);
    string where;
    for (int edges = 1; edges <= 12; edges++) begin
      where = $sformatf("%s of 0x%04h, clk_dac stopped %0d edges into the access phase", what, address, edges);
      if (write && address[2])
        write_word(address & ~16'h4, 32'h5600_0000 + edges);
      apb.idle(4);
      fork
        apb_transfer(write, address, write ? 32'h5500_0000 + edges : 32'h0, write ? 4'hF : 4'h0);
        begin
          wait (apb.in_access);
          @(posedge pclk);
          repeat (edges) @(posedge clk_dac);
          clk_dac_running = 0;
          repeat (2) @(negedge pclk);
          rst_n = 1'b0;
        end
      join
      if (!apb_error)
        fail($sformatf("%s: the access completed without pslverr", where));

      expect_error(1'b1, amplitude_address(STOP_INDEX, 1'b0), 32'h5700_0000 + edges, 4'hF, where);
      if (apb_waits > 2)
        fail($sformatf("%s: low-half write in reset took %0d wait states", where, apb_waits));

      clk_dac_running = 1;
      repeat (40) @(negedge clk_dac);
      rst_n = 1'b1;
      wait_ready(200);
      expect_stop_words(where);
    end
  endtask

  // The same on the other memories and for a write. This run is not one of
  // the sign-off runs, since the present bridge fails it.
  task automatic run_stopped();
    watchdog_ns = 200000.0;
    start_converter();
    write_stop_words();
    access_cut_by_stop(1'b0, amplitude_address(STOP_INDEX, 1'b1), "amplitude read");
    access_cut_by_stop(1'b0, descriptor_address(STOP_INDEX, 1'b1), "descriptor read");
    access_cut_by_stop(1'b0, entry_address(STOP_INDEX, 3), "entry word 3 read");
    access_cut_by_stop(1'b1, amplitude_address(STOP_INDEX, 1'b1), "amplitude write");
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic run_resets();
    int first;
    int accept;
    int release_edge;
    logic [31:0] data;

    watchdog_ns = 200000.0;
    start_converter();
    setup_directed(32'h0);
    write_amplitude_word(1800, 64'h0101_0202_0303_0404);
    write_amplitude_word(1801, 64'h0505_0606_0707_0808);
    write_amplitude_word(1802, 64'h0909_0A0A_0B0B_0C0C);
    play(LONG_INDEX, 4 * LONG_SAMPLES, first);
    reference_a = captured;

    // rst_n in mid-pulse, during a memory write through the bridge
    offer_trigger(LONG_INDEX, 1'b0, 4000, accept);
    wait_first_output(accept, first);
    while (cycle < first + 300) begin
      if (dac_word !== reference_a[cycle - first])
        fail($sformatf("pulse before rst_n: sample %0d differs", cycle - first));
      @(negedge clk_dac);
    end
    write_word(amplitude_address(1800, 1'b0), 32'hAAAA_5555);
    fork
      apb_transfer(1'b1, amplitude_address(1800, 1'b1), 32'h5555_AAAA, 4'hF);
      begin
        wait (apb.in_setup);
        #5;
        rst_n = 1'b0;
      end
    join
    if (!apb_error)
      fail("memory write pending when rst_n fell completed without pslverr");
    output_quiet = 0;
    repeat (4) @(negedge clk_dac);
    output_quiet = 1;

    converter_reset_status("rst_n low");
    expect_error(1'b0, amplitude_address(1801, 1'b1), 32'h0, 4'h0, "memory read in reset");
    expect_register(REG_FTW_BASE, FTW_BASE, "register kept through rst_n");

    // release, with a trigger and a memory read in the first cycle after it
    @(negedge clk_dac);
    trig_index = LONG_INDEX;
    trig_valid = 1'b1;
    rst_n = 1'b1;
    release_edge = cycle + 1;
    fork
      begin
        apb_transfer(1'b0, amplitude_address(1800, 1'b1), 32'h0, 4'h0);
        if (apb_error)
          fail("memory read in the first cycle after rst_n rose gave pslverr");
        if (apb_data !== 32'h0101_0202)
          fail($sformatf("memory write pending at rst_n landed: 0x%08h", apb_data));
      end
      begin
        while (!trig_ready) begin
          @(negedge clk_dac);
          if (cycle > release_edge + 20000)
            fail("trig_ready never rose after rst_n");
        end
        if (cycle < release_edge + 20)
          fail($sformatf("trig_ready rose %0d cycles after rst_n, before the converter side can be configured",
                         cycle - release_edge));
        accept = cycle + 1;
        @(negedge clk_dac);
        trig_valid = 1'b0;
        phase_zero_edge = -1;
        capture(accept, 4 * LONG_SAMPLES, 32, first);
        expect_capture(4 * LONG_SAMPLES, 0, "first pulse after rst_n");
      end
    join

    // presetn in mid-access while the converter plays
    offer_trigger(LONG_INDEX, 1'b0, 4000, accept);
    fork
      begin
        capture(accept, 8 * LONG_SAMPLES, 32, first);
        for (int index = 0; index < 4 * LONG_SAMPLES - 16; index++)
          if (captured[index] !== reference_a[index])
            fail($sformatf("pulse through presetn: sample %0d is 0x%08h, expected 0x%08h",
                           index, captured[index], reference_a[index]));
        for (int index = 16; index < 4 * LONG_SAMPLES; index++)
          if (captured[4 * LONG_SAMPLES + index] !== reference_a[index])
            fail($sformatf("pulse queued at presetn release: sample %0d is 0x%08h, expected 0x%08h",
                           index, captured[4 * LONG_SAMPLES + index], reference_a[index]));
      end
      begin
        while (cycle < accept + TRIGGER_LATENCY + 200)
          @(negedge clk_dac);
        write_word(amplitude_address(1802, 1'b0), 32'hBEEF_0000);
        fork
          apb_transfer(1'b1, amplitude_address(1802, 1'b1), 32'h0000_BEEF, 4'hF);
          begin
            wait (apb.in_access);
            @(negedge pclk);
            presetn = 1'b0;
          end
        join
        if (!apb.abandoned)
          fail("memory write completed with no wait state, before presetn fell");
        repeat (6) @(negedge pclk);
        @(negedge clk_dac);
        presetn = 1'b1;
        trig_index = LONG_INDEX;
        trig_valid = 1'b1;
        fork
          begin
            while (!trig_ready) @(negedge clk_dac);
            @(negedge clk_dac);
            trig_valid = 1'b0;
          end
          begin
            // the pclk domain's own reset synchronizer may still hold it for
            // its release time, so wait states are allowed here
            read_word(REG_ID, data);
            if (data !== BLOCK_ID || apb_waits > 6)
              fail($sformatf("first access after presetn: ID 0x%08h after %0d wait states", data, apb_waits));
            expect_register(REG_FTW_BASE, 32'h0, "reset value after presetn");
            expect_register(REG_CAL_WINDOW, 32'd63, "reset value after presetn");
            read_word(amplitude_address(1802, 1'b1), data);
            if (data !== 32'h0909_0A0A && data !== 32'h0000_BEEF)
              fail($sformatf("word written across presetn reads 0x%08h", data));
            read_word(amplitude_address(1802, 1'b0), data);
            if (data !== 32'h0B0B_0C0C && data !== 32'hBEEF_0000)
              fail($sformatf("word written across presetn reads 0x%08h", data));
            write_amplitude_word(1801, 64'h1234_5678_9ABC_DEF0);
            expect_word(amplitude_address(1801, 1'b0), 32'h9ABC_DEF0, "write after presetn");
            expect_word(amplitude_address(1801, 1'b1), 32'h1234_5678, "write after presetn");
          end
        join
      end
    join
    if (accept_count < 1)
      fail("no acceptance recorded");

    // rst_n released while presetn is low: no load starts at either release,
    // so the converter side waits unconfigured for a static write
    @(negedge clk_dac);
    rst_n = 1'b0;
    repeat (40) @(negedge clk_dac);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    @(negedge clk_dac);
    rst_n = 1'b1;
    repeat (400) @(negedge clk_dac);
    @(negedge pclk);
    presetn = 1'b1;
    read_word(REG_ID, data);
    repeat (2000) begin
      @(negedge clk_dac);
      if (trig_ready)
        fail("trig_ready rose after both resets, before any static register was written");
    end
    read_status(data);
    if (data[4:0] != 5'b00000)
      fail($sformatf("after both resets: STATUS 0x%08h, expected neither READY nor LOAD_PENDING", data));
    write_static_registers(32'h0);
    wait_ready(200);
    phase_zero_edge = -1;
    play(LONG_INDEX, 4 * LONG_SAMPLES, first);
    expect_capture(4 * LONG_SAMPLES, 0, "pulse after both resets and a static write");

    // an entry read cut off by a clk_dac stop and rst_n
    write_stop_words();
    access_cut_by_stop(1'b0, entry_address(STOP_INDEX, 0), "entry word 0 read");
  endtask

  // ------------------------------------------------------------------
  // calibration entry rewritten while its bin plays

  // The corrector switches from one entry to the other once, and every
  // sample uses one whole entry: each matches the pulse recorded with
  // the old or with the new entry.
  task automatic check_entry_switch(input int old_which, input int new_which, input int written,
                                    input int first, input string what);
    logic [31:0] old_sample;
    logic [31:0] new_sample;
    int last_old;
    int first_new;
    last_old = -1;
    first_new = -1;
    for (int index = 0; index < 4 * LONG_SAMPLES; index++) begin
      old_sample = (old_which == 0) ? reference_a[index] : reference_b[index];
      new_sample = (new_which == 0) ? reference_a[index] : reference_b[index];
      if (captured[index] !== old_sample && captured[index] !== new_sample)
        fail($sformatf("%s: sample %0d is 0x%08h, from neither entry (0x%08h old, 0x%08h new)",
                       what, index, captured[index], old_sample, new_sample));
      if (captured[index] === new_sample && captured[index] !== old_sample) begin
        if (first_new < 0)
          first_new = index;
      end
      if (captured[index] === old_sample && captured[index] !== new_sample)
        last_old = index;
    end
    if (first_new < 0)
      fail($sformatf("%s: the new entry never appears", what));
    if (last_old > first_new)
      fail($sformatf("%s: old entry at sample %0d after the new one at %0d", what, last_old, first_new));
    if (first + first_new < written)
      fail($sformatf("%s: new entry used at edge %0d, before its last word was written at %0d",
                     what, first + first_new, written));
    if (last_old >= 4 * (LONG_SAMPLES - 2 * SEGMENT_SAMPLES))
      fail($sformatf("%s: old entry still used in the last segment of the bin (sample %0d)", what, last_old));
  endtask

  // Returns the edge before the last word's setup phase: no sample can
  // use the new entry earlier.
  task automatic write_entry_timed(input int bin, input logic [127:0] data, output int started);
    for (int word = 0; word < 3; word++)
      write_word(entry_address(bin, word), data[32 * word +: 32]);
    started = cycle;
    write_word(entry_address(bin, 3), data[127:96]);
  endtask

  task automatic run_entry();
    int first;
    int accept;
    int written;
    entry_t entry_new;
    logic [127:0] entry_bits;
    logic [127:0] expected;
    int step;

    watchdog_ns = 300000.0;
    start_converter();
    setup_directed(CONTROL_CAL_ENABLE);

    entry_new = bin_entry(1);
    entry_new.tap0_re = -2100;
    entry_new.tap0_im = 1300;
    entry_new.offset_i = -400;
    entry_new.offset_q = 520;
    entry_new.shift = 1;
    entry_new.tap1_re = -800;
    entry_new.tap1_im = 350;
    entry_new.tap2_re = 230;
    entry_new.tap2_im = -310;

    // the pulse with each entry, calibration on and a silent monitor
    play(LONG_INDEX, 4 * LONG_SAMPLES, first);
    reference_a = captured;
    write_entry(1, pack_entry(entry_new));
    play(LONG_INDEX, 4 * LONG_SAMPLES, first);
    reference_b = captured;
    begin
      int differences;
      differences = 0;
      for (int index = 0; index < 4 * LONG_SAMPLES; index++)
        if (reference_a[index] !== reference_b[index])
          differences++;
      if (differences < 4 * LONG_SAMPLES / 4)
        fail($sformatf("the two entries give only %0d different samples", differences));
    end
    write_entry(1, pack_entry(bin_entry(1)));

    // old to new, rewritten early in the pulse
    offer_trigger(LONG_INDEX, 1'b0, 4000, accept);
    fork
      capture(accept, 4 * LONG_SAMPLES, 32, first);
      begin
        while (cycle < accept + TRIGGER_LATENCY + 150)
          @(negedge clk_dac);
        write_entry_timed(1, pack_entry(entry_new), written);
      end
    join
    check_entry_switch(0, 1, written, first, "entry rewritten in the pulse");
    expect_entry(1, pack_entry(entry_new), "entry after the pulse");

    // new to old, rewritten later in the pulse
    offer_trigger(LONG_INDEX, 1'b0, 4000, accept);
    fork
      capture(accept, 4 * LONG_SAMPLES, 32, first);
      begin
        while (cycle < accept + TRIGGER_LATENCY + 437)
          @(negedge clk_dac);
        write_entry_timed(1, pack_entry(bin_entry(1)), written);
      end
    join
    check_entry_switch(1, 0, written, first, "entry rewritten back");
    expect_entry(1, pack_entry(bin_entry(1)), "entry after the second pulse");

    // with a loud monitor the loop steps tap 0, and the entry written over
    // APB in mid-pulse keeps its offsets and tap 1
    offer_trigger(LONG_INDEX, 1'b0, 4000, accept);
    fork
      capture(accept, 4 * LONG_SAMPLES, 32, first);
      begin
        while (cycle < accept + 4 * LONG_SAMPLES + TRIGGER_LATENCY) begin
          @(negedge clk_dac);
          mon_data = ((cycle % 7) < 3) ? 12'h5A3 : 12'hA5D;
        end
        mon_data = 12'h000;
      end
      begin
        while (cycle < accept + TRIGGER_LATENCY + 300)
          @(negedge clk_dac);
        write_entry(1, pack_entry(entry_new));
      end
    join
    read_entry(1, entry_bits);
    expected = pack_entry(entry_new) & entry_field_mask();
    step = 1 << entry_new.shift;
    if (TAP_WIDTH == 18) begin
      if (entry_bits[127:36] !== expected[127:36])
        fail($sformatf("entry written in the pulse lost its offsets or tap 1: 0x%032h, written 0x%032h",
                       entry_bits, expected));
      if ((int'($signed(entry_bits[17:0])) - entry_new.tap0_re) % step != 0
          || (int'($signed(entry_bits[35:18])) - entry_new.tap0_im) % step != 0)
        fail($sformatf("tap 0 of the entry written in the pulse moved by other than whole steps: 0x%032h",
                       entry_bits));
    end else begin
      if (entry_bits[127:32] !== expected[127:32])
        fail($sformatf("entry written in the pulse lost its offsets or taps 1 and 2: 0x%032h, written 0x%032h",
                       entry_bits, expected));
      if ((int'($signed(entry_bits[15:0])) - entry_new.tap0_re) % step != 0
          || (int'($signed(entry_bits[31:16])) - entry_new.tap0_im) % step != 0)
        fail($sformatf("tap 0 of the entry written in the pulse moved by other than whole steps: 0x%032h",
                       entry_bits));
    end
  endtask

  // ------------------------------------------------------------------
  // descriptor walk without a last bit

  task automatic run_walk();
    int first;
    int accept;
    int length;
    logic [31:0] status;

    watchdog_ns = 200000.0;
    start_converter();
    write_static_registers(32'h0);
    for (int word = 0; word < 16; word++)
      write_amplitude_word(word, {stored_sample(2 * word + 1), stored_sample(2 * word)});
    for (int index = 0; index < 32; index++)
      write_descriptor(index, descriptor(index, 1, 1, 0, 1'b0));
    write_entry(1, pack_entry(bin_entry(1)));
    wait_ready(200);

    // from descriptor 0, with memory reads waiting on the walk
    offer_trigger(0, 1'b0, 4000, accept);
    fork
      capture_open(accept, 64, first, length);
      begin
        apb_transfer(1'b0, descriptor_address(7, 1'b0), 32'h0, 4'h0);
        if (apb_waits > MEMORY_WAIT_LIMIT)
          fail($sformatf("descriptor read during the walk took %0d wait states", apb_waits));
        if (!apb_error && apb_data !== 32'(descriptor(7, 1, 1, 0, 1'b0)))
          fail($sformatf("descriptor read during the walk returned 0x%08h", apb_data));
        apb_transfer(1'b1, descriptor_address(3, 1'b0), 32'(descriptor(3, 1, 1, 0, 1'b0)), 4'hF);
        apb_transfer(1'b1, descriptor_address(3, 1'b1), 32'h0, 4'hF);
        if (apb_waits > MEMORY_WAIT_LIMIT)
          fail($sformatf("descriptor write during the walk took %0d wait states", apb_waits));
        apb_transfer(1'b0, amplitude_address(2, 1'b1), 32'h0, 4'h0);
        if (apb_waits > MEMORY_WAIT_LIMIT)
          fail($sformatf("amplitude read during the walk took %0d wait states", apb_waits));
      end
    join
    if (length != 4 * 32)
      fail($sformatf("walk from descriptor 0 gave %0d output samples, expected %0d", length, 4 * 32));
    wait_idle(20);
    read_status(status);
    if (!status[3])
      fail($sformatf("STATUS.WALK_ERROR not set after the walk ran off descriptor 31 (0x%08h)", status));

    // from descriptor 20
    offer_trigger(20, 1'b0, 4000, accept);
    capture_open(accept, 64, first, length);
    if (length != 4 * 12)
      fail($sformatf("walk from descriptor 20 gave %0d output samples, expected %0d", length, 4 * 12));
    wait_idle(20);
    read_status(status);
    if (!status[3])
      fail("STATUS.WALK_ERROR not set after the second walk");

    // descriptor 31 with its last bit: the flag clears when the pulse starts
    write_descriptor(31, descriptor(31, 1, 1, 0, 1'b1));
    offer_trigger(24, 1'b0, 4000, accept);
    capture_open(accept, 64, first, length);
    if (length != 4 * 8)
      fail($sformatf("pulse from descriptor 24 gave %0d output samples, expected %0d", length, 4 * 8));
    wait_idle(20);
    read_status(status);
    if (status[3])
      fail("STATUS.WALK_ERROR still set after a pulse that ended on its last bit");
  endtask

  // ------------------------------------------------------------------
  // sync (divider phase)

  task automatic run_sync();
    int first;
    int accept;
    int sync_edge;
    int reference_latency;
    int phases [4];

    watchdog_ns = 200000.0;
    start_converter();
    setup_directed(32'h0);

    offer_trigger_at_phase(SHORT_INDEX, 2, accept);
    capture(accept, 4 * SHORT_SAMPLES, 32, first);
    reference_a = captured;
    reference_latency = first - accept;

    // a sync at each phase of the running divider, the in-phase one last
    phases = '{1, 2, 3, 0};
    foreach (phases[index]) begin
      repeat (37 + 5 * index) @(negedge clk_dac);
      sync_at_phase(phases[index], sync_edge);
      offer_trigger_at_phase(SHORT_INDEX, 2, accept);
      capture(accept, 4 * SHORT_SAMPLES, 32, first);
      if ((first - sync_edge - SYNC_LATENCY) % 4 != 0)
        fail($sformatf("sync at phase %0d: first output %0d edges after the sync edge",
                       phases[index], first - sync_edge));
      if (first - accept != reference_latency)
        fail($sformatf("sync at phase %0d: trigger to output %0d cycles, %0d before",
                       phases[index], first - accept, reference_latency));
      expect_capture(4 * SHORT_SAMPLES, 0, $sformatf("pulse after a sync at phase %0d", phases[index]));
    end

    // an in-phase sync during a pulse changes nothing
    play(LONG_INDEX, 4 * LONG_SAMPLES, first);
    reference_b = captured;
    offer_trigger_at_phase(LONG_INDEX, 2, accept);
    fork
      capture(accept, 4 * LONG_SAMPLES, 32, first);
      begin
        while (cycle < accept + TRIGGER_LATENCY + 500)
          @(negedge clk_dac);
        sync_at_phase(0, sync_edge);
      end
    join
    expect_capture(4 * LONG_SAMPLES, 1, "pulse through an in-phase sync");
    offer_trigger_at_phase(SHORT_INDEX, 2, accept);
    capture(accept, 4 * SHORT_SAMPLES, 32, first);
    if (first - accept != reference_latency)
      fail("trigger latency changed after an in-phase sync");
    expect_capture(4 * SHORT_SAMPLES, 0, "pulse after an in-phase sync");
  endtask

  // ------------------------------------------------------------------
  // abort

  task automatic run_abort();
    int first;
    int accept;
    int queued;
    int written;
    int length;
    int departure;
    logic [31:0] status;

    watchdog_ns = 200000.0;
    start_converter();
    setup_directed(32'h0);
    play(LONG_INDEX, 4 * LONG_SAMPLES, first);
    reference_a = captured;

    // a pulse playing and one waiting in the slot
    offer_trigger(LONG_INDEX, 1'b0, 4000, accept);
    fork
      capture_open(accept, 4 * LONG_SAMPLES + 400, first, length);
      begin
        offer_trigger(MEDIUM_INDEX, 1'b0, 4000, queued);
        while (cycle < accept + TRIGGER_LATENCY + 400)
          @(negedge clk_dac);
        write_word(REG_CONTROL, CONTROL_ABORT);
        written = cycle;
        triggers_allowed = 0;
      end
    join
    if (length % 4 != 0)
      fail($sformatf("aborted pulse ends at sample %0d, inside a group", length));
    if (length > 4 * LONG_SAMPLES - 64)
      fail($sformatf("aborted pulse ran to sample %0d of %0d", length, 4 * LONG_SAMPLES));
    if (first + length < written)
      fail("pulse ended before ABORT was written");
    departure = length;
    for (int index = 0; index < length; index++)
      if (captured[index] !== reference_a[index]) begin
        departure = index;
        break;
      end
    // the last three groups issued meet the zeros after them in the interpolator
    if (departure < length - 12)
      fail($sformatf("aborted pulse departs from the recorded one at sample %0d, ends at %0d",
                     departure, length));

    // slot emptied and trig_ready held low
    trig_index = LONG_INDEX;
    trig_valid = 1'b1;
    repeat (1500) begin
      @(negedge clk_dac);
      if (trig_ready)
        fail("trig_ready is 1 while ABORT is set");
    end
    read_status(status);
    if (status[2])
      fail($sformatf("STATUS.BUSY set after the abort (0x%08h)", status));

    // released: only the newly offered trigger plays
    triggers_allowed = 1;
    accept = -1;
    fork
      write_word(REG_CONTROL, 32'h0);
      begin
        while (!trig_ready)
          @(negedge clk_dac);
        accept = cycle + 1;
        @(negedge clk_dac);
        trig_valid = 1'b0;
        capture(accept, 4 * LONG_SAMPLES, 32, first);
      end
    join
    expect_capture(4 * LONG_SAMPLES, 0, "pulse after ABORT was cleared");
    repeat (200) @(negedge clk_dac);
  endtask

  // ------------------------------------------------------------------
  // run selection

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #1;
    case (test_name)
      "workload": run_case("workload", 1'b1, 1'b0);
      "segments": run_case("segments", 1'b0, 1'b0);
      "queue": run_case("queue", 1'b0, 1'b1);
      "calbins": begin
        run_case("calbins", 1'b0, 1'b0);
        run_case("calpairs", 1'b0, 1'b0);
      end
      "fullscale": run_case("fullscale", 1'b0, 1'b0);
      "memory": run_memory();
      "resets": run_resets();
      "registers": run_registers();
      "entry": run_entry();
      "walk": run_walk();
      "sync": run_sync();
      "abort": run_abort();
      "stopped": run_stopped();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
