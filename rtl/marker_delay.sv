// Segment markers on clk_q, delayed to meet the interpolated samples.
// Valid, pulse start and segment start move every cycle. Bin and phase only
// change with a segment, so each stage loads them through a clock gate opened
// by the segment start of the stage before. The last stage turns the bin into
// the frequency word FTW_BASE + bin * FTW_STEP.
module marker_delay #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic        in_pulse_start,
  input  logic        in_segment_start,
  input  logic [5:0]  in_bin,
  input  logic [14:0] in_phase,
  input  logic [31:0] ftw_base,
  input  logic [31:0] ftw_step,
  output logic        out_valid,
  output logic        out_pulse_start,
  output logic        out_segment_start,
  output logic [31:0] out_ftw,
  output logic [14:0] out_phase
);

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] pulse_start;
  logic [STAGES-1:0] segment_start;

  // Per-sample flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pulse_start <= '0;
      segment_start <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      pulse_start <= {pulse_start[STAGES-2:0], in_pulse_start};
      segment_start <= {segment_start[STAGES-2:0], in_segment_start};
    end
  end

  // Segment fields
  for (genvar i = 0; i < STAGES - 1; i++) begin : g_stage
    logic        gated_clk;
    logic [5:0]  bin;
    logic [14:0] phase;

    if (i == 0) begin : g_first
      clock_gate u_gate (
        .clk         (clk),
        .enable      (in_segment_start),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bin <= in_bin;
        phase <= in_phase;
      end
    end else begin : g_next
      clock_gate u_gate (
        .clk         (clk),
        .enable      (segment_start[i-1]),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bin <= g_stage[i-1].bin;
        phase <= g_stage[i-1].phase;
      end
    end
  end

  // Last stage with the frequency word in place of the bin
  logic frequency_clk;

  clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (segment_start[STAGES-2]),
    .test_enable (test_enable),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    out_ftw <= ftw_base + ftw_step * {26'd0, g_stage[STAGES-2].bin};
    out_phase <= g_stage[STAGES-2].phase;
  end

  assign out_valid = valid[STAGES-1];
  assign out_pulse_start = pulse_start[STAGES-1];
  assign out_segment_start = segment_start[STAGES-1];

endmodule
