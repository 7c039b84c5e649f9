// Image correlation of the loopback monitor for the calibration loop.
// Each monitor sample is multiplied by the cosine and sine of its bin's image
// reference and summed over windows of whole groups. The segment markers are
// delayed on clk_q to meet the monitor, where the window rule also runs, and
// cross to clk_dac once per group. A finished window is dumped to clk_q.
module sideband_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_q,
  input  logic        rst_q_n,
  input  logic        test_enable,
  input  logic [11:0] mon_data,
  input  logic        seq_valid,
  input  logic        seq_pulse_start,
  input  logic [5:0]  seq_bin,
  input  logic [14:0] seq_phase,
  input  logic [31:0] cfg_image_base,
  input  logic [31:0] cfg_image_step,
  input  logic [9:0]  cfg_cal_window,
  input  logic [3:0]  cfg_cal_latency,
  output logic        dump_valid,
  output logic [5:0]  dump_bin,
  output logic [31:0] dump_ci,
  output logic [31:0] dump_cq,
  output logic        window_open,
  output logic [5:0]  window_bin
);

  localparam int SINE_DELAY = awg_pkg::SINE_TABLE_LATENCY;
  localparam int OUT_DELAY = awg_pkg::OUT_DELAY_Q;

  // A group's image fields cross IMAGE_LEAD clk_q cycles ahead of its window
  // fields and load at the clk_dac phase IMAGE_PHASE, SINE_DELAY + 2 cycles
  // before the group's first monitor sample.
  localparam int IMAGE_LEAD = (SINE_DELAY + 7) / 4;
  localparam int IMAGE_PHASE = (4 - (SINE_DELAY + 2) % 4) % 4;
  localparam int WINDOW_TAP = OUT_DELAY - 2;
  localparam int IMAGE_TAP = OUT_DELAY - IMAGE_LEAD - 2;
  localparam int LATENCY_STAGES = 16;

  if (IMAGE_TAP < 0) begin : g_delay_check
    $error("OUT_DELAY_Q is too short for the correlator's marker delay");
  end

  // Marker delay on clk_q
  logic        line_valid [LATENCY_STAGES];
  logic        line_start [LATENCY_STAGES];
  logic [5:0]  line_bin [LATENCY_STAGES];
  logic [14:0] line_phase [LATENCY_STAGES];

  logic        marker_valid [WINDOW_TAP+1];
  logic        marker_start [WINDOW_TAP+1];
  logic [5:0]  marker_bin [WINDOW_TAP+1];
  logic [14:0] marker_phase [WINDOW_TAP+1];

  // Fields that cross to clk_dac
  logic        image_first;
  logic [14:0] image_phase;
  logic [31:0] image_step;
  logic [9:0]  window_count;
  logic        window_starts;
  logic        window_closes;
  logic        window_restart;
  logic        window_dump;

  // clk_dac side
  logic [1:0]  phase;
  logic        capture_clk;
  logic        image_clk;
  logic        image_phase_clk;
  logic        window_clk;
  logic        dump_clk;

  logic        capture_first;
  logic [14:0] capture_phase;
  logic [31:0] capture_step;
  logic        capture_restart;
  logic        capture_dump;
  logic [5:0]  capture_bin;

  logic        group_first;
  logic [31:0] group_step;
  logic [14:0] group_phase_early;
  logic [14:0] group_phase;
  logic        group_restart;
  logic        group_dump;
  logic [5:0]  group_bin;
  logic        ending_dump;
  logic [5:0]  ending_bin;

  logic [31:0] image;
  logic [11:0] reference;
  logic [15:0] cosine;
  logic [15:0] sine;

  logic signed [11:0] monitor;
  logic signed [17:0] cos_high;
  logic signed [17:0] cos_middle;
  logic signed [17:0] cos_low;
  logic signed [17:0] sin_high;
  logic signed [17:0] sin_middle;
  logic signed [17:0] sin_low;
  logic signed [22:0] cos_upper;
  logic signed [17:0] cos_low_held;
  logic signed [22:0] sin_upper;
  logic signed [17:0] sin_low_held;
  logic signed [27:0] cos_product;
  logic signed [27:0] sin_product;
  logic               restart;
  logic signed [31:0] sum_i_next;
  logic signed [31:0] sum_q_next;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  // Loopback latency: a sample enters at stage CAL_LATENCY and leaves from
  // stage 0, CAL_LATENCY + 1 cycles later
  always_ff @(posedge clk_q) begin
    for (int i = 0; i < LATENCY_STAGES; i++) begin
      if (i == int'(cfg_cal_latency)) begin
        line_start[i] <= seq_pulse_start;
        line_bin[i] <= seq_bin;
        line_phase[i] <= seq_phase;
      end else if (i < LATENCY_STAGES - 1) begin
        line_start[i] <= line_start[i+1];
        line_bin[i] <= line_bin[i+1];
        line_phase[i] <= line_phase[i+1];
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      for (int i = 0; i < LATENCY_STAGES; i++) begin
        line_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < LATENCY_STAGES; i++) begin
        if (i == int'(cfg_cal_latency)) begin
          line_valid[i] <= seq_valid;
        end else if (i < LATENCY_STAGES - 1) begin
          line_valid[i] <= line_valid[i+1];
        end
      end
    end
  end

  // Fixed part of the delay
  assign marker_valid[0] = line_valid[0];
  assign marker_start[0] = line_start[0];
  assign marker_bin[0] = line_bin[0];
  assign marker_phase[0] = line_phase[0];

  for (genvar i = 1; i <= WINDOW_TAP; i++) begin : g_marker
    always_ff @(posedge clk_q) begin
      if (!rst_q_n) begin
        marker_valid[i] <= 1'b0;
      end else begin
        marker_valid[i] <= marker_valid[i-1];
      end
    end

    always_ff @(posedge clk_q) begin
      marker_start[i] <= marker_start[i-1];
      marker_bin[i] <= marker_bin[i-1];
      marker_phase[i] <= marker_phase[i-1];
    end
  end

  // Image frequency word and phase of the group
  always_ff @(posedge clk_q) begin
    image_first <= marker_valid[IMAGE_TAP] & marker_start[IMAGE_TAP];
    image_phase <= marker_phase[IMAGE_TAP];
    image_step <= cfg_image_base + cfg_image_step * 32'(marker_bin[IMAGE_TAP]);
  end

  // Window rule, one group per clk_q cycle
  assign window_starts = !window_open
                       || marker_bin[WINDOW_TAP] != window_bin
                       || marker_start[WINDOW_TAP];
  assign window_closes = (11'(window_count) + 11'd1) >= 11'(cfg_cal_window);

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      window_open <= 1'b0;
      window_restart <= 1'b1;
      window_dump <= 1'b0;
    end else if (!marker_valid[WINDOW_TAP]) begin
      window_open <= 1'b0;
      window_restart <= 1'b1;
      window_dump <= 1'b0;
    end else if (window_starts) begin
      window_open <= cfg_cal_window != 10'd0;
      window_restart <= 1'b1;
      window_dump <= cfg_cal_window == 10'd0;
    end else begin
      window_open <= !window_closes;
      window_restart <= 1'b0;
      window_dump <= window_closes;
    end
  end

  always_ff @(posedge clk_q) begin
    window_bin <= marker_bin[WINDOW_TAP];
    window_count <= window_starts ? 10'd0 : window_count + 10'd1;
  end

  // Crossing capture at phase 1, followed only by registers
  clock_phase #(
    .RATIO (4)
  ) u_phase (
    .slow_clk   (clk_q),
    .slow_rst_n (rst_q_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_first <= image_first;
    capture_phase <= image_phase;
    capture_step <= image_step;
    capture_restart <= window_restart;
    capture_dump <= window_dump;
    capture_bin <= window_bin;
  end

  // Group fields for the image reference. The phase is used one cycle after
  // the frequency word, so it takes one more register.
  clock_gate u_image_gate (
    .clk         (clk),
    .enable      (phase == 2'((IMAGE_PHASE + 3) % 4)),
    .test_enable (test_enable),
    .gated_clk   (image_clk)
  );

  always_ff @(posedge image_clk) begin
    group_first <= capture_first;
    group_step <= capture_step;
    group_phase_early <= capture_phase;
  end

  clock_gate u_image_phase_gate (
    .clk         (clk),
    .enable      (phase == 2'(IMAGE_PHASE)),
    .test_enable (test_enable),
    .gated_clk   (image_phase_clk)
  );

  always_ff @(posedge image_phase_clk) begin
    group_phase <= group_phase_early;
  end

  // Group fields for the integrators, loaded at phase 2
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (phase == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    group_restart <= capture_restart;
    group_bin <= capture_bin;
    ending_bin <= group_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_dump <= 1'b0;
      ending_dump <= 1'b0;
    end else if (phase == 2'd1) begin
      group_dump <= capture_dump;
      ending_dump <= group_dump;
    end
  end

  // Image reference, cleared on the first monitor sample of a pulse
  always_ff @(posedge clk) begin
    if (phase == 2'(IMAGE_PHASE) && group_first) begin
      image <= 32'd0;
    end else begin
      image <= image + group_step;
    end
  end

  always_ff @(posedge clk) begin
    reference <= 12'((image[31:17] - group_phase) >> 3);
  end

  sine_table u_sine_table (
    .clk   (clk),
    .phase (reference),
    .sin   (sine),
    .cos   (cosine)
  );

  // Monitor port register
  always_ff @(posedge clk) begin
    monitor <= mon_data;
  end

  // Products in three slices of the reference: bits 15:10 signed, 9:5 and
  // 4:0 unsigned, summed over the next two stages
  always_ff @(posedge clk) begin
    cos_high <= monitor * $signed(cosine[15:10]);
    cos_middle <= monitor * $signed({1'b0, cosine[9:5]});
    cos_low <= monitor * $signed({1'b0, cosine[4:0]});
    sin_high <= monitor * $signed(sine[15:10]);
    sin_middle <= monitor * $signed({1'b0, sine[9:5]});
    sin_low <= monitor * $signed({1'b0, sine[4:0]});
  end

  always_ff @(posedge clk) begin
    cos_upper <= (23'(cos_high) <<< 5) + 23'(cos_middle);
    cos_low_held <= cos_low;
    sin_upper <= (23'(sin_high) <<< 5) + 23'(sin_middle);
    sin_low_held <= sin_low;
  end

  always_ff @(posedge clk) begin
    cos_product <= (28'(cos_upper) <<< 5) + 28'(cos_low_held);
    sin_product <= (28'(sin_upper) <<< 5) + 28'(sin_low_held);
  end

  // Integrators, restarted on the first sample of a window
  always_ff @(posedge clk) begin
    restart <= phase == 2'd2 && group_restart;
  end

  assign sum_i_next = (restart ? 32'sd0 : sum_i) + 32'(cos_product >>> 12);
  assign sum_q_next = (restart ? 32'sd0 : sum_q) + 32'(sin_product >>> 12);

  always_ff @(posedge clk) begin
    sum_i <= sum_i_next;
    sum_q <= sum_q_next;
  end

  // Dump with the window's last sample at phase 3, held for four cycles so
  // that one clk_q edge takes it
  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (phase == 2'd2 && ending_dump),
    .test_enable (test_enable),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_bin <= ending_bin;
    dump_ci <= sum_i_next;
    dump_cq <= sum_q_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (phase == 2'd2) begin
      dump_valid <= ending_dump;
    end
  end

endmodule
