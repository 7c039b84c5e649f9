// Release 1.1's complex_mixer and iq_corrector in lockstep with the copies that have datapath load enables
`timescale 1ns/1ps

module datapath_enable_tb;

  localparam realtime DAC_HALF = 0.444;
  localparam int DEFAULT_CYCLES = 300_000;
  localparam int FIRST_RESET_CYCLES = 16;
  localparam int LISTED_DIFFERENCES = 10;
  localparam int MAX_TAPS = 3;
  localparam int PAIRS = MAX_TAPS + 1;

  // Mixer (4 cycles) and corrector (5 cycles) from in_valid to the corrector output. A reset or a
  // coefficient change counts as mid-stream while a sample is anywhere in this span.
  localparam int PIPELINE_DEPTH = 9;

  // Mean spacing of the random events: rst_n in clk cycles, the clk_q side in clk_q cycles and the
  // valid regime in bursts
  localparam int RESET_SPACING = 1000;
  localparam int Q_RESET_SPACING = 1000;
  localparam int PHASE_MOVE_SPACING = 1500;
  localparam int COEFFICIENT_SPACING = 6;
  localparam int REGIME_SPACING = 40;

  // Clocks. clk_q rises on the clk edge where the divider count returns to zero, as in the block's
  // divider, and a hold of the count moves its phase the way a sync does.
  logic       clk = 1'b0;
  logic       clk_q = 1'b0;
  logic [1:0] divider_count = 2'd0;
  logic       divider_hold = 1'b0;

  initial begin
    forever #DAC_HALF clk = ~clk;
  end

  always @(posedge clk) begin
    if (!divider_hold) begin
      divider_count <= divider_count + 2'd1;
      clk_q <= (divider_count == 2'd3) || (divider_count == 2'd0);
    end
  end

  // Stimulus
  logic        rst_n = 1'b0;
  logic        rst_q_n = 1'b0;
  logic [17:0] in_i = '0;
  logic [17:0] in_q = '0;
  logic [15:0] cosine = '0;
  logic [15:0] sine = '0;
  logic        in_valid = 1'b0;
  logic [127:0] coef_taps [MAX_TAPS];
  logic [11:0] coef_offset_i = '0;
  logic [11:0] coef_offset_q = '0;

  // Mixers
  wire [15:0] released_mixed_i;
  wire [15:0] released_mixed_q;
  wire        released_mixed_valid;
  wire [15:0] patched_mixed_i;
  wire [15:0] patched_mixed_q;
  wire        patched_mixed_valid;

  complex_mixer_released u_released_mixer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_i      (in_i),
    .in_q      (in_q),
    .cosine    (cosine),
    .sine      (sine),
    .in_valid  (in_valid),
    .out_i     (released_mixed_i),
    .out_q     (released_mixed_q),
    .out_valid (released_mixed_valid)
  );

  complex_mixer u_patched_mixer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_i      (in_i),
    .in_q      (in_q),
    .cosine    (cosine),
    .sine      (sine),
    .in_valid  (in_valid),
    .out_i     (patched_mixed_i),
    .out_q     (patched_mixed_q),
    .out_valid (patched_mixed_valid)
  );

  // Correctors, one pair for each tap count. Both of a pair take release 1.1's mixer output, so that a
  // mixer difference cannot hide or cancel a corrector difference.
  wire [15:0] released_dac_i [MAX_TAPS];
  wire [15:0] released_dac_q [MAX_TAPS];
  wire [15:0] patched_dac_i [MAX_TAPS];
  wire [15:0] patched_dac_q [MAX_TAPS];

  for (genvar index = 0; index < MAX_TAPS; index++) begin : g_correctors
    localparam int TAPS = index + 1;
    localparam int BUS_WIDTH = awg_pkg::coef_bus_width(TAPS);

    iq_corrector_released #(
      .CONJUGATE_TAPS (TAPS)
    ) u_released (
      .clk           (clk),
      .rst_n         (rst_n),
      .clk_q         (clk_q),
      .rst_q_n       (rst_q_n),
      .test_enable   (1'b0),
      .in_i          (released_mixed_i),
      .in_q          (released_mixed_q),
      .in_valid      (released_mixed_valid),
      .coef_taps     (coef_taps[index][BUS_WIDTH-1:0]),
      .coef_offset_i (coef_offset_i),
      .coef_offset_q (coef_offset_q),
      .dac_i         (released_dac_i[index]),
      .dac_q         (released_dac_q[index])
    );

    iq_corrector #(
      .CONJUGATE_TAPS (TAPS)
    ) u_patched (
      .clk           (clk),
      .rst_n         (rst_n),
      .clk_q         (clk_q),
      .rst_q_n       (rst_q_n),
      .test_enable   (1'b0),
      .in_i          (released_mixed_i),
      .in_q          (released_mixed_q),
      .in_valid      (released_mixed_valid),
      .coef_taps     (coef_taps[index][BUS_WIDTH-1:0]),
      .coef_offset_i (coef_offset_i),
      .coef_offset_q (coef_offset_q),
      .dac_i         (patched_dac_i[index]),
      .dac_q         (patched_dac_q[index])
    );
  end

  // Comparison
  string pair_names[PAIRS] = '{"complex_mixer", "iq_corrector with 1 tap", "iq_corrector with 2 taps",
                               "iq_corrector with 3 taps"};

  int cycle = 0;
  int compared_cycles = 0;
  int listed = 0;
  int differing_cycles[PAIRS];
  int first_difference[PAIRS];
  int unknown_cycles[PAIRS];
  int first_unknown[PAIRS];
  int active_outputs[PAIRS];
  int saturated_outputs[PAIRS];

  function automatic void note_difference(input int pair, input string text);
    if (differing_cycles[pair] == 0) first_difference[pair] = cycle;
    differing_cycles[pair]++;
    if (listed < LISTED_DIFFERENCES) begin
      $display("  cycle %0d, %s: %s", cycle, pair_names[pair], text);
      listed++;
    end
  endfunction

  // An unknown output of release 1.1 would compare equal to an unknown copy, so it is a failure of its own.
  function automatic void note_output(input int pair, input logic [31:0] released);
    if ($isunknown(released)) begin
      if (unknown_cycles[pair] == 0) first_unknown[pair] = cycle;
      unknown_cycles[pair]++;
    end else if (released != '0) begin
      active_outputs[pair]++;
      if (released[31:16] inside {16'h7fff, 16'h8000} || released[15:0] inside {16'h7fff, 16'h8000}) begin
        saturated_outputs[pair]++;
      end
    end
  endfunction

  task automatic compare_outputs();
    if ({released_mixed_valid, released_mixed_i, released_mixed_q}
        !== {patched_mixed_valid, patched_mixed_i, patched_mixed_q}) begin
      note_difference(0, $sformatf("out_valid %b out_i 16'h%h out_q 16'h%h, patched out_valid %b out_i 16'h%h out_q 16'h%h",
                                   released_mixed_valid, released_mixed_i, released_mixed_q,
                                   patched_mixed_valid, patched_mixed_i, patched_mixed_q));
    end
    if ($isunknown(released_mixed_valid)) begin
      note_output(0, 'x);
    end else begin
      note_output(0, {released_mixed_i, released_mixed_q});
    end

    for (int index = 0; index < MAX_TAPS; index++) begin
      if ({released_dac_i[index], released_dac_q[index]} !== {patched_dac_i[index], patched_dac_q[index]}) begin
        note_difference(index + 1, $sformatf("dac_i 16'h%h dac_q 16'h%h, patched dac_i 16'h%h dac_q 16'h%h",
                                             released_dac_i[index], released_dac_q[index],
                                             patched_dac_i[index], patched_dac_q[index]));
      end
      note_output(index + 1, {released_dac_i[index], released_dac_q[index]});
    end
    compared_cycles++;
  endtask

  // Random values, with the extremes of the range more often than chance
  function automatic logic [17:0] random_sample();
    case ($urandom_range(0, 15))
      0: return 18'h1ffff;
      1: return 18'h20000;
      2: return '0;
      default: return 18'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_oscillator();
    case ($urandom_range(0, 15))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return '0;
      default: return 16'($urandom);
    endcase
  endfunction

  // Taps at a random scale, so that most corrector outputs stay clear of saturation
  function automatic logic [127:0] random_taps(input int taps);
    int width = awg_pkg::tap_width(taps);
    int shift = $urandom_range(0, 14);
    logic [127:0] bus = '0;
    logic signed [31:0] value;

    for (int word = 0; word < 2 * taps; word++) begin
      value = $signed($urandom) >>> (32 - width + shift);
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        bus[word * width + bit_index] = value[bit_index];
      end
    end
    return bus;
  endfunction

  // Stimulus state and counts
  int  cycles;
  bit  sparse = 1'b0;
  int  burst_remaining = 0;
  int  gap_remaining = 0;
  int  valid_run = 0;
  int  gap_run = 0;
  int  stream_age = PIPELINE_DEPTH;
  bit  clk_q_last = 1'b0;
  int  reset_remaining = 0;
  bit  q_follows = 1'b0;
  int  q_reset_remaining = 0;
  int  hold_remaining = 0;

  int valid_cycles = 0;
  int regime_cycles[2];
  int regime_valid[2];
  int single_samples = 0;
  int short_gaps = 0;
  int long_gaps = 0;
  int resets = 0;
  int resets_in_stream = 0;
  int resets_in_burst = 0;
  int valid_after_reset = 0;
  int resets_with_q = 0;
  int q_resets_alone = 0;
  int tap_changes = 0;
  int offset_changes = 0;
  int changes_in_stream = 0;
  int phase_moves = 0;

  // Valid bursts. The dense regime has long bursts and gaps of 0 to 5 cycles, and the sparse one short
  // bursts and mostly long gaps of up to 300, so both high and low valid duty are run.
  task automatic start_burst();
    int length_choice = $urandom_range(0, 15);

    if ($urandom_range(1, REGIME_SPACING) == 1) sparse = !sparse;
    if (length_choice < 4) begin
      burst_remaining = 1;
    end else if (length_choice == 4 && !sparse) begin
      burst_remaining = $urandom_range(100, 600);
    end else begin
      burst_remaining = $urandom_range(2, 40);
    end
    if (sparse && $urandom_range(0, 2) != 0) begin
      gap_remaining = $urandom_range(6, 300);
    end else begin
      gap_remaining = $urandom_range(0, 5);
    end
  endtask

  task automatic drive_valid(input bit start_now);
    if (start_now || (burst_remaining == 0 && gap_remaining == 0)) start_burst();
    if (burst_remaining > 0) begin
      in_valid = 1'b1;
      burst_remaining--;
    end else begin
      in_valid = 1'b0;
      gap_remaining--;
    end

    if (in_valid) begin
      if (gap_run > 5) begin
        long_gaps++;
      end else if (gap_run > 0) begin
        short_gaps++;
      end
      gap_run = 0;
      valid_run++;
      valid_cycles++;
      regime_valid[sparse]++;
      stream_age = 0;
    end else begin
      if (valid_run == 1) single_samples++;
      valid_run = 0;
      gap_run++;
      if (stream_age < PIPELINE_DEPTH) stream_age++;
    end
    regime_cycles[sparse]++;
  endtask

  // rst_n pulses of one cycle, 2 to 8 cycles, or now and then up to 200. Half of them take rst_q_n
  // with them from the next clk_q edge, as the block's reset synchronizer does, and half of them end
  // with a valid sample in the first cycle after.
  bit valid_at_release = 1'b0;

  task automatic drive_reset();
    bit start_now = 1'b0;

    if (reset_remaining > 0) begin
      reset_remaining--;
      if (reset_remaining == 0) begin
        rst_n = 1'b1;
        start_now = valid_at_release;
        if (valid_at_release) valid_after_reset++;
      end
    end else if ($urandom_range(1, RESET_SPACING) == 1) begin
      rst_n = 1'b0;
      case ($urandom_range(0, 3))
        0: reset_remaining = 1;
        1: reset_remaining = $urandom_range(9, 200);
        default: reset_remaining = $urandom_range(2, 8);
      endcase
      valid_at_release = $urandom_range(0, 1);
      q_follows = $urandom_range(0, 1);
      resets++;
      if (stream_age < PIPELINE_DEPTH) resets_in_stream++;
      if (in_valid) resets_in_burst++;
    end
    drive_valid(start_now);
  endtask

  // clk_q side: coefficients, rst_q_n and phase moves, changed just after a clk_q rise as the block's
  // clk_q registers change them
  task automatic drive_clk_q_side();
    bit in_stream = stream_age < PIPELINE_DEPTH;

    if ($urandom_range(1, COEFFICIENT_SPACING) == 1) begin
      for (int index = 0; index < MAX_TAPS; index++) coef_taps[index] = random_taps(index + 1);
      tap_changes++;
      if (in_stream) changes_in_stream++;
    end
    if ($urandom_range(1, COEFFICIENT_SPACING) == 1) begin
      coef_offset_i = 12'($urandom);
      coef_offset_q = 12'($urandom);
      offset_changes++;
      if (in_stream) changes_in_stream++;
    end

    if (q_follows) begin
      if (rst_q_n && !rst_n) resets_with_q++;
      rst_q_n = rst_n;
      if (rst_n) q_follows = 1'b0;
    end else if (q_reset_remaining > 0) begin
      q_reset_remaining--;
      if (q_reset_remaining == 0) rst_q_n = 1'b1;
    end else if (rst_n && $urandom_range(1, Q_RESET_SPACING) == 1) begin
      rst_q_n = 1'b0;
      q_reset_remaining = $urandom_range(1, 6);
      q_resets_alone++;
    end

    if (hold_remaining == 0 && $urandom_range(1, PHASE_MOVE_SPACING) == 1) begin
      hold_remaining = $urandom_range(1, 3);
      phase_moves++;
    end
  endtask

  // Run
  int failures = 0;

  function automatic void check_covered(input bit covered, input string text);
    if (!covered) begin
      $display("FAIL datapath_enable: no %s in the run", text);
      failures++;
    end
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = DEFAULT_CYCLES;
    for (int index = 0; index < MAX_TAPS; index++) coef_taps[index] = random_taps(index + 1);
    coef_offset_i = 12'($urandom);
    coef_offset_q = 12'($urandom);

    // The first reset is long enough for the corrector's working coefficients to load, so no output
    // of release 1.1 may be unknown once it ends.
    repeat (FIRST_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rst_q_n = 1'b1;
    clk_q_last = clk_q;

    while (cycle < cycles) begin
      @(negedge clk);
      cycle++;
      compare_outputs();

      if (clk_q && !clk_q_last) drive_clk_q_side();
      clk_q_last = clk_q;
      divider_hold = hold_remaining > 0;
      if (hold_remaining > 0) hold_remaining--;

      drive_reset();
      in_i = random_sample();
      in_q = random_sample();
      cosine = random_oscillator();
      sine = random_oscillator();
    end

    $display("valid duty %0.1f%% dense (%0d cycles), %0.1f%% sparse (%0d cycles); %0d single samples, %0d gaps of 1 to 5 cycles, %0d longer",
             100.0 * regime_valid[0] / regime_cycles[0], regime_cycles[0],
             100.0 * regime_valid[1] / regime_cycles[1], regime_cycles[1], single_samples, short_gaps, long_gaps);
    $display("rst_n: %0d pulses, %0d with a sample in flight, %0d in a burst, %0d with rst_q_n, %0d with a valid sample in the first cycle after; rst_q_n alone: %0d pulses",
             resets, resets_in_stream, resets_in_burst, resets_with_q, valid_after_reset, q_resets_alone);
    $display("coefficients: %0d tap and %0d offset changes, %0d of them with a sample in flight; %0d clk_q phase moves",
             tap_changes, offset_changes, changes_in_stream, phase_moves);
    $display("%s: nonzero output in %0d cycles, %0d differing cycles", pair_names[0], active_outputs[0],
             differing_cycles[0]);
    for (int pair = 1; pair < PAIRS; pair++) begin
      $display("%s: nonzero output in %0d cycles, saturated in %0d, %0d differing cycles",
               pair_names[pair], active_outputs[pair], saturated_outputs[pair], differing_cycles[pair]);
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      if (differing_cycles[pair] != 0) begin
        $display("FAIL datapath_enable %s: %0d differing cycles, the first at cycle %0d", pair_names[pair],
                 differing_cycles[pair], first_difference[pair]);
        failures++;
      end
      if (unknown_cycles[pair] != 0) begin
        $display("FAIL datapath_enable: release 1.1's %s gave an unknown output in %0d cycles, the first at cycle %0d",
                 pair_names[pair], unknown_cycles[pair], first_unknown[pair]);
        failures++;
      end
      check_covered(active_outputs[pair] > saturated_outputs[pair], $sformatf("unsaturated nonzero output of %s", pair_names[pair]));
    end
    check_covered(single_samples > 0, "single sample");
    check_covered(short_gaps > 0, "gap of 1 to 5 cycles");
    check_covered(long_gaps > 0, "gap of more than 5 cycles");
    check_covered(resets_in_burst > 0, "rst_n pulse in a burst");
    check_covered(valid_after_reset > 0, "valid sample in the first cycle after rst_n");
    check_covered(resets_with_q > 0, "rst_n pulse with rst_q_n");
    check_covered(q_resets_alone > 0, "rst_q_n pulse alone");
    check_covered(changes_in_stream > 0, "coefficient change with a sample in flight");
    check_covered(phase_moves > 0, "clk_q phase move");

    if (failures != 0) begin
      $display("FAIL datapath_enable: %0d failures in %0d cycles", failures, cycle);
      $error("datapath_enable failed");
    end else begin
      $display("PASS datapath_enable: %0d cycles compared, %0d valid, %0d rst_n pulses (%0d with a sample in flight), %0d rst_q_n pulses alone, %0d mid-stream coefficient changes, mixer and corrector outputs (1, 2 and 3 taps) equal to release 1.1's in every cycle",
               compared_cycles, valid_cycles, resets, resets_in_stream, q_resets_alone, changes_in_stream);
    end
    $finish;
  end

endmodule
