// Numerically controlled oscillator on clk_dac.
// The segment markers reach the accumulator four clk_q cycles after the
// sequencer's output register, so that acc[n] for the first sample of
// group g uses the markers of s[g-3]. The accumulator is a one-cycle loop
// of a single 32-bit adder, cleared on the first sample of a pulse; the
// segment phase is added in the next stage and the sum's top 12 bits
// address the sine table.
module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_q,
  input  logic        rst_q_n,
  input  logic        test_enable,
  input  logic        seq_valid,
  input  logic        seq_pulse_start,
  input  logic        seq_segment_start,
  input  logic [5:0]  seq_bin,
  input  logic [14:0] seq_phase,
  input  logic [31:0] cfg_ftw_base,
  input  logic [31:0] cfg_ftw_step,
  output logic [15:0] cosine,
  output logic [15:0] sine,
  output logic        valid
);

  localparam int SINE_DELAY = awg_pkg::SINE_TABLE_LATENCY;

  logic        marker_valid;
  logic        marker_pulse_start;
  logic        marker_segment_start;
  logic [31:0] marker_ftw;
  logic [14:0] marker_phase;

  logic [1:0]  phase;
  logic        capture_clk;
  logic        frequency_clk;
  logic        offset_clk;

  logic        capture_valid;
  logic        capture_pulse_start;
  logic        capture_segment_start;
  logic [31:0] capture_ftw;
  logic [14:0] capture_phase;
  logic        held_valid;
  logic        held_pulse_start;
  logic        held_segment_start;
  logic        group_valid;
  logic        group_pulse_start;
  logic [31:0] ftw;
  logic [14:0] offset;

  logic [31:0] accumulator;
  logic        accumulator_valid;
  logic [11:0] table_phase;
  logic [SINE_DELAY:0] table_valid;

  // Markers on clk_q
  marker_delay #(
    .STAGES (4)
  ) u_marker_delay (
    .clk               (clk_q),
    .rst_n             (rst_q_n),
    .test_enable       (test_enable),
    .in_valid          (seq_valid),
    .in_pulse_start    (seq_pulse_start),
    .in_segment_start  (seq_segment_start),
    .in_bin            (seq_bin),
    .in_phase          (seq_phase),
    .ftw_base          (cfg_ftw_base),
    .ftw_step          (cfg_ftw_step),
    .out_valid         (marker_valid),
    .out_pulse_start   (marker_pulse_start),
    .out_segment_start (marker_segment_start),
    .out_ftw           (marker_ftw),
    .out_phase         (marker_phase)
  );

  clock_phase #(
    .RATIO (4)
  ) u_phase (
    .slow_clk   (clk_q),
    .slow_rst_n (rst_q_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase)
  );

  // Crossing capture at phase 1, followed only by registers
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_ftw <= marker_ftw;
    capture_phase <= marker_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_pulse_start <= 1'b0;
      capture_segment_start <= 1'b0;
    end else if (phase == 2'd0) begin
      capture_valid <= marker_valid;
      capture_pulse_start <= marker_pulse_start;
      capture_segment_start <= marker_segment_start;
    end
  end

  always_ff @(posedge clk) begin
    held_valid <= capture_valid;
    held_pulse_start <= capture_pulse_start;
    held_segment_start <= capture_segment_start;
  end

  // Group markers: flags and frequency word at phase 3, phase offset at phase 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_pulse_start <= 1'b0;
    end else if (phase == 2'd2) begin
      group_valid <= held_valid;
      group_pulse_start <= held_pulse_start;
    end
  end

  clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (phase == 2'd2 && held_segment_start),
    .test_enable (test_enable),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    ftw <= capture_ftw;
  end

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (phase == 2'd3 && held_segment_start),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset <= capture_phase;
  end

  // Phase accumulator, held at zero outside a pulse
  always_ff @(posedge clk) begin
    if (!group_valid || (group_pulse_start && phase == 2'd3)) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + ftw;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_valid <= 1'b0;
    end else begin
      accumulator_valid <= group_valid;
    end
  end

  // Segment phase offset, top 12 bits of theta
  always_ff @(posedge clk) begin
    table_phase <= 12'((accumulator[31:17] + offset) >> 3);
  end

  sine_table u_sine_table (
    .clk   (clk),
    .phase (table_phase),
    .sin   (sine),
    .cos   (cosine)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      table_valid <= {table_valid[SINE_DELAY-1:0], accumulator_valid};
    end
  end

  assign valid = table_valid[SINE_DELAY];

endmodule
