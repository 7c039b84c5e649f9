// Tap stepping, working set and calibration memory access.
// Each dump steps one tap of its bin's entry in memory and, while that bin
// plays, in the working set that drives the corrector. The working set is
// prefetched for every segment that changes bin, and every write is applied
// to it, to the prefetches in flight and to a history of the working set, from
// which a dump takes the entry that played in its window without a read.
module calibration_loop #(
  parameter int CONJUGATE_TAPS = 2,
  localparam int TAP_WIDTH = awg_pkg::tap_width(CONJUGATE_TAPS),
  localparam int BUS_WIDTH = awg_pkg::coef_bus_width(CONJUGATE_TAPS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 seq_valid,
  input  logic                 seq_segment_start,
  input  logic [5:0]           seq_bin,
  input  logic                 cfg_cal_enable,
  input  logic [1:0]           cfg_cal_tap,
  input  logic [3:0]           cfg_cal_latency,
  input  logic                 dump_valid,
  input  logic [5:0]           dump_bin,
  input  logic [31:0]          dump_ci,
  input  logic [31:0]          dump_cq,
  input  logic                 window_open,
  input  logic [5:0]           window_bin,
  input  logic                 cal_req,
  input  logic                 cal_write,
  input  logic [5:0]           cal_bin,
  input  logic [1:0]           cal_word,
  input  logic [31:0]          cal_wdata,
  output logic                 cal_ack,
  output logic [31:0]          cal_rdata,
  output logic [BUS_WIDTH-1:0] coef_taps,
  output logic [11:0]          coef_offset_i,
  output logic [11:0]          coef_offset_q
);

  localparam int T = CONJUGATE_TAPS;
  localparam int W = TAP_WIDTH;

  // The prefetch reads two cycles before the working set changes. The history
  // holds the working set of each cycle until the dump of a window that ended
  // with that cycle's samples is stepped, CAL_LATENCY + HISTORY_LEAD cycles on.
  localparam int PREFETCH_DELAY = awg_pkg::COEF_LEAD_Q - 3;
  localparam int HISTORY_LEAD = awg_pkg::OUT_DELAY_Q + 2 - awg_pkg::COEF_LEAD_Q;
  localparam int HISTORY_DEPTH = HISTORY_LEAD + 16;

  // Entry layout
  localparam int OFFSET_I_LSB = 2 * W;
  localparam int OFFSET_Q_LSB = 2 * W + 12;
  localparam int SHIFT_LSB = 2 * W + 24;
  localparam logic [127:0] USED_BITS = (W == 18) ? {28'd0, {100{1'b1}}}
                                                 : {{64{1'b1}}, 4'd0, {60{1'b1}}};

  if (PREFETCH_DELAY < 0 || HISTORY_LEAD < 0) begin : g_lead_check
    $error("COEF_LEAD_Q must be at least 3 and at most OUT_DELAY_Q + 2");
  end

  typedef struct packed {
    logic [T-1:0][W-1:0] tap_re;
    logic [T-1:0][W-1:0] tap_im;
    logic [11:0]         offset_i;
    logic [11:0]         offset_q;
    logic [3:0]          shift;
  } entry_t;

  typedef struct packed {
    logic         commit;
    logic         step;
    logic [5:0]   bin;
    logic [W-1:0] re;
    logic [W-1:0] im;
  } write_t;

  typedef struct packed {
    logic         valid;
    logic [5:0]   bin;
    logic         whole;
    logic         stepped;
    logic [W-1:0] re;
    logic [W-1:0] im;
  } fetch_t;

  typedef struct packed {
    logic [5:0]   bin;
    logic [W-1:0] re;
    logic [W-1:0] im;
    logic [3:0]   shift;
  } history_t;

  function automatic int tap_lsb(input int k);
    return (k == 0) ? 0 : 64 + (k - 1) * 2 * W;
  endfunction

  function automatic entry_t unpack(input logic [127:0] raw);
    entry_t entry;
    for (int k = 0; k < T; k++) begin
      entry.tap_re[k] = raw[tap_lsb(k) +: W];
      entry.tap_im[k] = raw[tap_lsb(k) + W +: W];
    end
    entry.offset_i = raw[OFFSET_I_LSB +: 12];
    entry.offset_q = raw[OFFSET_Q_LSB +: 12];
    entry.shift = raw[SHIFT_LSB +: 4];
    return entry;
  endfunction

  function automatic logic [127:0] tap_bits(input logic [1:0] tap,
                                            input logic [W-1:0] re,
                                            input logic [W-1:0] im);
    logic [127:0] bits;
    bits = '0;
    for (int k = 0; k < T; k++) begin
      if (k == int'(tap)) begin
        bits[tap_lsb(k) +: W] = re;
        bits[tap_lsb(k) + W +: W] = im;
      end
    end
    return bits;
  endfunction

  function automatic entry_t set_tap(input entry_t entry,
                                     input logic [1:0] tap,
                                     input logic [W-1:0] re,
                                     input logic [W-1:0] im);
    entry_t result;
    result = entry;
    for (int k = 0; k < T; k++) begin
      if (k == int'(tap)) begin
        result.tap_re[k] = re;
        result.tap_im[k] = im;
      end
    end
    return result;
  endfunction

  function automatic logic [2*W-1:0] get_tap(input logic [T-1:0][W-1:0] tap_re,
                                             input logic [T-1:0][W-1:0] tap_im,
                                             input logic [1:0] tap);
    logic [2*W-1:0] value;
    value = '0;
    for (int k = 0; k < T; k++) begin
      if (k == int'(tap)) begin
        value = {tap_re[k], tap_im[k]};
      end
    end
    return value;
  endfunction

  // sat(tap -+ sgn(sum) * 2^shift) on W bits: the real part steps against
  // ci and the imaginary part with cq, since ci - j cq follows the image
  function automatic logic [W-1:0] step_tap(input logic [W-1:0] tap,
                                            input logic [31:0] sum,
                                            input logic [3:0] shift,
                                            input logic with_sum);
    logic signed [W+1:0] value;
    logic signed [W+1:0] size;
    value = (W+2)'($signed(tap));
    size = (W+2)'(1) << shift;
    if (sum[31] != with_sum && sum != 32'd0) begin
      value = value + size;
    end else if (sum != 32'd0) begin
      value = value - size;
    end
    if (value > (W+2)'((1 << (W - 1)) - 1)) begin
      return {1'b0, {(W-1){1'b1}}};
    end else if (value < -(W+2)'(1 << (W - 1))) begin
      return {1'b1, {(W-1){1'b0}}};
    end else begin
      return value[W-1:0];
    end
  endfunction

  // Segment markers, delayed to the prefetch read
  logic       lead_start [PREFETCH_DELAY+1];
  logic [5:0] lead_bin [PREFETCH_DELAY+1];
  logic       scheduled_valid;
  logic [5:0] scheduled_bin;
  logic       fetch;

  // Memory ports
  logic         read_enable;
  logic [5:0]   read_address;
  logic [127:0] read_word;
  logic [1:0]   write_enable;
  logic [127:0] write_word;
  logic [127:0] write_mask;

  // APB side
  logic [31:0]  staged [4];
  logic [127:0] written_raw;
  entry_t       written_entry;
  entry_t       committed_entry;
  logic         stage_go;
  logic         commit_request;
  logic         commit_same;
  logic         commit_go;
  logic         read_go;
  logic         read_ack;
  logic         read_busy;
  logic         read_a_valid;
  logic [5:0]   read_a_bin;
  logic         read_b_valid;
  logic [5:0]   read_b_bin;
  logic         recent_commit [2];
  logic         recent_window [2];
  logic [5:0]   recent_bin [2];
  logic [63:0]  discard;

  // Step
  logic         capture_valid;
  logic [5:0]   capture_bin;
  logic [31:0]  capture_ci;
  logic [31:0]  capture_cq;
  logic         tap_in_range;
  logic         commit_met;
  history_t     source;
  logic         step_wanted;
  logic         step_go;
  logic [W-1:0] stepped_re;
  logic [W-1:0] stepped_im;
  write_t       write;

  // Prefetch and working set
  fetch_t       fetch_a;
  fetch_t       fetch_b;
  fetch_t       fetch_new;
  entry_t       fetched;
  entry_t       base;
  logic         base_valid;
  logic [5:0]   base_bin;
  entry_t       working_next;
  entry_t       working;
  logic         working_valid;
  logic [5:0]   working_bin;

  // History
  logic [4:0]   history_insert;
  history_t     snapshot;
  logic         history_valid [HISTORY_DEPTH];
  history_t     history [HISTORY_DEPTH];

  // Prefetch schedule: one read per segment that changes bin
  assign lead_start[0] = seq_valid & seq_segment_start;
  assign lead_bin[0] = seq_bin;

  for (genvar i = 1; i <= PREFETCH_DELAY; i++) begin : g_lead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lead_start[i] <= 1'b0;
      end else begin
        lead_start[i] <= lead_start[i-1];
      end
    end

    always_ff @(posedge clk) begin
      lead_bin[i] <= lead_bin[i-1];
    end
  end

  assign fetch = lead_start[PREFETCH_DELAY]
               && (!scheduled_valid || scheduled_bin != lead_bin[PREFETCH_DELAY]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduled_valid <= 1'b0;
    end else if (lead_start[PREFETCH_DELAY]) begin
      scheduled_valid <= 1'b1;
      scheduled_bin <= lead_bin[PREFETCH_DELAY];
    end
  end

  // APB access. cal_ack is combinational, and the bridge drops cal_req on the
  // edge that samples it, so a new access is decided two cycles after a
  // commit at the earliest. Prefetches that met the commit have loaded the
  // staged entry by then.
  assign read_busy = read_a_valid || read_b_valid;
  assign stage_go = rst_n && cal_req && cal_write && cal_word != 2'd3;
  assign commit_request = rst_n && cal_req && cal_write && cal_word == 2'd3;
  assign read_go = rst_n && cal_req && !cal_write && !read_busy && !fetch;
  assign read_ack = read_b_valid && cal_req && !cal_write && read_b_bin == cal_bin;
  assign cal_ack = stage_go || commit_go || read_ack;
  assign cal_rdata = 32'((read_word & USED_BITS) >> (32 * int'(cal_word)));

  assign written_raw = {cal_wdata, staged[2], staged[1], staged[0]};
  assign written_entry = unpack(written_raw);
  assign committed_entry = unpack({staged[3], staged[2], staged[1], staged[0]});

  always_ff @(posedge clk) begin
    if (stage_go || commit_go) begin
      staged[cal_word] <= cal_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a_valid <= 1'b0;
      read_b_valid <= 1'b0;
      recent_commit[0] <= 1'b0;
      recent_commit[1] <= 1'b0;
      recent_window[0] <= 1'b0;
      recent_window[1] <= 1'b0;
    end else begin
      read_a_valid <= read_go;
      read_b_valid <= read_a_valid;
      recent_commit[0] <= commit_go;
      recent_commit[1] <= recent_commit[0];
      recent_window[0] <= commit_go && window_open && window_bin == cal_bin;
      recent_window[1] <= recent_window[0];
    end
  end

  always_ff @(posedge clk) begin
    read_a_bin <= cal_bin;
    read_b_bin <= read_a_bin;
    recent_bin[0] <= cal_bin;
    recent_bin[1] <= recent_bin[0];
  end

  // A commit discards the window of its bin that is open as it lands, which
  // was measured with the old entry. Dumps taken on the edge before the
  // commit, on its edge and on the edge after it come from windows that ended
  // before the commit, and their steps are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= '0;
    end else begin
      if (capture_valid) begin
        discard[capture_bin] <= 1'b0;
      end
      if (recent_window[1]) begin
        discard[recent_bin[1]] <= 1'b1;
      end
    end
  end

  // Dump capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dump_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_bin <= dump_bin;
    capture_ci <= dump_ci;
    capture_cq <= dump_cq;
  end

  // Step, from the history entry of the window's last group
  assign source = history[0];
  assign tap_in_range = int'(cfg_cal_tap) < T;
  assign commit_met = (recent_commit[0] && recent_bin[0] == capture_bin)
                   || (recent_commit[1] && recent_bin[1] == capture_bin);
  assign step_wanted = capture_valid
                    && cfg_cal_enable
                    && tap_in_range
                    && history_valid[0]
                    && source.bin == capture_bin
                    && !discard[capture_bin]
                    && !commit_met;
  assign stepped_re = step_tap(source.re, capture_ci, source.shift, 1'b0);
  assign stepped_im = step_tap(source.im, capture_cq, source.shift, 1'b1);

  // Write port: a step goes first, except against a commit of its own bin,
  // which wins and drops it
  assign commit_same = commit_request && step_wanted && cal_bin == capture_bin;
  assign commit_go = commit_request && (!step_wanted || commit_same);
  assign step_go = step_wanted && !commit_same;

  assign write.commit = commit_go;
  assign write.step = step_go;
  assign write.bin = commit_go ? cal_bin : capture_bin;
  assign write.re = stepped_re;
  assign write.im = stepped_im;

  assign write_enable[0] = commit_go || (step_go && cfg_cal_tap == 2'd0);
  assign write_enable[1] = commit_go || (step_go && cfg_cal_tap != 2'd0);
  assign write_word = commit_go ? written_raw : tap_bits(cfg_cal_tap, stepped_re, stepped_im);
  assign write_mask = commit_go ? '1 : tap_bits(cfg_cal_tap, '1, '1);

  // Read port: the prefetch has priority over APB reads
  assign read_enable = fetch || read_go;
  assign read_address = fetch ? lead_bin[PREFETCH_DELAY] : cal_bin;

  calibration_memory u_memory_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable[0]),
    .write_address (write.bin),
    .write_data    (write_word[63:0]),
    .write_mask    (write_mask[63:0]),
    .read_data     (read_word[63:0])
  );

  calibration_memory u_memory_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable[1]),
    .write_address (write.bin),
    .write_data    (write_word[127:64]),
    .write_mask    (write_mask[127:64]),
    .read_data     (read_word[127:64])
  );

  // Prefetch in flight: read (a), read word registered (b), then the load.
  // A write that lands after the read is kept beside it.
  always_comb begin
    fetch_new = '0;
    fetch_new.valid = fetch;
    fetch_new.bin = lead_bin[PREFETCH_DELAY];
  end

  function automatic fetch_t patch_fetch(input fetch_t stage, input write_t change);
    fetch_t result;
    result = stage;
    if (change.commit && stage.valid && change.bin == stage.bin) begin
      result.whole = 1'b1;
      result.stepped = 1'b0;
    end else if (change.step && stage.valid && change.bin == stage.bin) begin
      result.stepped = 1'b1;
      result.re = change.re;
      result.im = change.im;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_a <= '0;
      fetch_b <= '0;
    end else begin
      fetch_a <= patch_fetch(fetch_new, write);
      fetch_b <= patch_fetch(fetch_a, write);
    end
  end

  // Working set
  always_comb begin
    fetched = fetch_b.whole ? committed_entry : unpack(read_word);
    if (fetch_b.stepped) begin
      fetched = set_tap(fetched, cfg_cal_tap, fetch_b.re, fetch_b.im);
    end
    base = fetch_b.valid ? fetched : working;
    base_valid = fetch_b.valid || working_valid;
    base_bin = fetch_b.valid ? fetch_b.bin : working_bin;
    working_next = base;
    if (write.commit && base_valid && write.bin == base_bin) begin
      working_next = written_entry;
    end else if (write.step && base_valid && write.bin == base_bin) begin
      working_next = set_tap(base, cfg_cal_tap, write.re, write.im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_valid <= 1'b0;
      working_bin <= '0;
      working <= '0;
    end else begin
      working_valid <= base_valid;
      working_bin <= base_bin;
      working <= working_next;
    end
  end

  for (genvar k = 0; k < T; k++) begin : g_coef
    assign coef_taps[2*k*W +: W] = working.tap_re[k];
    assign coef_taps[(2*k+1)*W +: W] = working.tap_im[k];
  end

  assign coef_offset_i = working.offset_i;
  assign coef_offset_q = working.offset_q;

  // History of the working set, entered at CAL_LATENCY + HISTORY_LEAD and
  // read at 0, with every write applied to the entries of its bin
  function automatic history_t patch_history(input history_t entry, input write_t change);
    history_t result;
    result = entry;
    if (change.commit && change.bin == entry.bin) begin
      {result.re, result.im} = get_tap(written_entry.tap_re, written_entry.tap_im, cfg_cal_tap);
      result.shift = written_entry.shift;
    end else if (change.step && change.bin == entry.bin) begin
      result.re = change.re;
      result.im = change.im;
    end
    return result;
  endfunction

  assign history_insert = 5'(HISTORY_LEAD) + 5'(cfg_cal_latency);

  always_comb begin
    snapshot.bin = base_bin;
    {snapshot.re, snapshot.im} = get_tap(working_next.tap_re, working_next.tap_im, cfg_cal_tap);
    snapshot.shift = working_next.shift;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      if (i == int'(history_insert)) begin
        history[i] <= snapshot;
      end else if (i < HISTORY_DEPTH - 1) begin
        history[i] <= patch_history(history[i+1], write);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        history_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        if (i == int'(history_insert)) begin
          history_valid[i] <= base_valid;
        end else if (i < HISTORY_DEPTH - 1) begin
          history_valid[i] <= history_valid[i+1];
        end
      end
    end
  end

endmodule
