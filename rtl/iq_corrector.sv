// Widely linear IQ correction and the converter output register.
// For valid samples, y = e[n] + offset + sum over k of h_k conj(e[n-k]),
// with one rounding (+2^16, >>> 17) of the whole tap sum and saturation to
// 16 bits. Each real multiply is split on the sample
// into a signed high byte and an unsigned low byte; the partial products are
// registered, summed per tap, and the taps summed with the offsets.
// Coefficients come from the clk_q working set: a capture register loads at
// phase 1 and a second register at phase 3 feeds the multipliers, both
// through clock gates, so a working-set change at clk_q edge X is first used
// by the sample that leaves at X + 8 clk_dac cycles.
module iq_corrector #(
  parameter int CONJUGATE_TAPS = 2,
  localparam int TAP_WIDTH = awg_pkg::tap_width(CONJUGATE_TAPS),
  localparam int BUS_WIDTH = awg_pkg::coef_bus_width(CONJUGATE_TAPS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_q,
  input  logic                 rst_q_n,
  input  logic                 test_enable,
  input  logic [15:0]          in_i,
  input  logic [15:0]          in_q,
  input  logic                 in_valid,
  input  logic [BUS_WIDTH-1:0] coef_taps,
  input  logic [11:0]          coef_offset_i,
  input  logic [11:0]          coef_offset_q,
  output logic [15:0]          dac_i,
  output logic [15:0]          dac_q
);

  localparam int TAPS = CONJUGATE_TAPS;
  localparam int W = TAP_WIDTH;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [1:0]           phase;
  logic                 capture_clk;
  logic                 working_clk;
  logic [BUS_WIDTH-1:0] capture_taps;
  logic [11:0]          capture_offset_i;
  logic [11:0]          capture_offset_q;
  logic [BUS_WIDTH-1:0] taps;
  logic [11:0]          offset_i;
  logic [11:0]          offset_q;

  logic signed [15:0]   history_i [TAPS];
  logic signed [15:0]   history_q [TAPS];

  // Partial products per tap: real or imaginary tap times the sample's high
  // byte (signed) and low byte (unsigned)
  logic signed [W+7:0]  a_i_high [TAPS];
  logic signed [W+8:0]  a_i_low [TAPS];
  logic signed [W+7:0]  b_q_high [TAPS];
  logic signed [W+8:0]  b_q_low [TAPS];
  logic signed [W+7:0]  b_i_high [TAPS];
  logic signed [W+8:0]  b_i_low [TAPS];
  logic signed [W+7:0]  a_q_high [TAPS];
  logic signed [W+8:0]  a_q_low [TAPS];
  logic signed [16:0]   base_i [2];
  logic signed [16:0]   base_q [2];

  logic signed [34:0]   tap_i [TAPS];
  logic signed [34:0]   tap_q [TAPS];
  logic signed [18:0]   total_i;
  logic signed [18:0]   total_q;
  logic signed [35:0]   pair_i;
  logic signed [35:0]   pair_q;
  logic signed [35:0]   rest_i;
  logic signed [35:0]   rest_q;
  logic signed [35:0]   half_i [2];
  logic signed [35:0]   half_q [2];
  logic signed [35:0]   sum_i;
  logic signed [35:0]   sum_q;
  logic [15:0]          result_i;
  logic [15:0]          result_q;
  logic [2:0]           valid;

  // Coefficient capture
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
    capture_taps <= coef_taps;
    capture_offset_i <= coef_offset_i;
    capture_offset_q <= coef_offset_q;
  end

  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (phase == 2'd2),
    .test_enable (test_enable),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    taps <= capture_taps;
    offset_i <= capture_offset_i;
    offset_q <= capture_offset_q;
  end

  // Sample history, e[n-k]
  always_comb begin
    history_i[0] = in_i;
    history_q[0] = in_q;
  end

  for (genvar k = 1; k < TAPS; k++) begin : g_history
    always_ff @(posedge clk) begin
      history_i[k] <= history_i[k-1];
      history_q[k] <= history_q[k-1];
    end
  end

  // Partial products
  for (genvar k = 0; k < TAPS; k++) begin : g_products
    logic signed [W-1:0] a;
    logic signed [W-1:0] b;
    logic signed [7:0]   i_high;
    logic signed [8:0]   i_low;
    logic signed [7:0]   q_high;
    logic signed [8:0]   q_low;

    assign a = taps[2*k*W +: W];
    assign b = taps[(2*k+1)*W +: W];
    assign i_high = history_i[k][15:8];
    assign i_low = {1'b0, history_i[k][7:0]};
    assign q_high = history_q[k][15:8];
    assign q_low = {1'b0, history_q[k][7:0]};

    always_ff @(posedge clk) begin
      a_i_high[k] <= a * i_high;
      a_i_low[k] <= a * i_low;
      b_q_high[k] <= b * q_high;
      b_q_low[k] <= b * q_low;
      b_i_high[k] <= b * i_high;
      b_i_low[k] <= b * i_low;
      a_q_high[k] <= a * q_high;
      a_q_low[k] <= a * q_low;
    end
  end

  // Sample plus offset, carried beside the products
  always_ff @(posedge clk) begin
    base_i[0] <= 17'(history_i[0]) + 17'(signed'(offset_i));
    base_q[0] <= 17'(history_q[0]) + 17'(signed'(offset_q));
    base_i[1] <= base_i[0];
    base_q[1] <= base_q[0];
  end

  // Final add of each tap's products
  for (genvar k = 0; k < TAPS; k++) begin : g_taps
    always_ff @(posedge clk) begin
      tap_i[k] <= (35'(a_i_high[k]) <<< 8) + 35'(a_i_low[k])
                + (35'(b_q_high[k]) <<< 8) + 35'(b_q_low[k]);
      tap_q[k] <= (35'(b_i_high[k]) <<< 8) + 35'(b_i_low[k])
                - (35'(a_q_high[k]) <<< 8) - 35'(a_q_low[k]);
    end
  end

  // Tap sum with the sample, offset and rounding constant, in two halves so
  // that no stage adds more than three terms with three taps
  always_comb begin
    pair_i = 36'(tap_i[0]);
    pair_q = 36'(tap_q[0]);
    rest_i = (36'(base_i[1]) <<< 17) + 36'sd65536;
    rest_q = (36'(base_q[1]) <<< 17) + 36'sd65536;
    if (TAPS > 1) begin
      pair_i = pair_i + 36'(tap_i[TAPS > 1 ? 1 : 0]);
      pair_q = pair_q + 36'(tap_q[TAPS > 1 ? 1 : 0]);
    end
    if (TAPS > 2) begin
      rest_i = rest_i + 36'(tap_i[TAPS > 2 ? 2 : 0]);
      rest_q = rest_q + 36'(tap_q[TAPS > 2 ? 2 : 0]);
    end
  end

  always_ff @(posedge clk) begin
    half_i[0] <= pair_i;
    half_q[0] <= pair_q;
    half_i[1] <= rest_i;
    half_q[1] <= rest_q;
  end

  assign sum_i = half_i[0] + half_i[1];
  assign sum_q = half_q[0] + half_q[1];
  assign total_i = sum_i[35:17];
  assign total_q = sum_q[35:17];

  // Saturation, zero outside valid samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    result_i <= valid[2] ? saturate(total_i) : '0;
    result_q <= valid[2] ? saturate(total_q) : '0;
  end

  // Output port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_i <= result_i;
      dac_q <= result_q;
    end
  end

endmodule
