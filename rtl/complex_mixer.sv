// Complex upconversion by the NCO with a scale of 7/16.
// The scale is folded into the oscillator operand (7 C and 7 S, 19 bits), so
// (7 m + 2^18) >>> 19 needs no extra stage. Each real multiply is split on
// the oscillator operand into a 9-bit signed high part and a 10-bit unsigned
// low part; the partial products are registered and the next stage adds them
// with the rounding constant.
// The interpolators never exceed 45,570 per component for any 16-bit input,
// so |e| stays at or under 28,196: the 16-bit saturation of the output never
// acts and is left out, and the sum is kept to the 35 bits it needs.
module complex_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  input  logic        in_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid
);

  localparam int SPLIT = 10;

  logic signed [17:0] sample_i;
  logic signed [17:0] sample_q;
  logic signed [18:0] cosine_7;
  logic signed [18:0] sine_7;

  logic signed [26:0] i_cos_high;
  logic signed [28:0] i_cos_low;
  logic signed [26:0] q_sin_high;
  logic signed [28:0] q_sin_low;
  logic signed [26:0] i_sin_high;
  logic signed [28:0] i_sin_low;
  logic signed [26:0] q_cos_high;
  logic signed [28:0] q_cos_low;

  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic [15:0]        mixed_i;
  logic [15:0]        mixed_q;
  logic [2:0]         valid;

  // Operand registers
  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    cosine_7 <= (19'(signed'(cosine)) <<< 3) - 19'(signed'(cosine));
    sine_7 <= (19'(signed'(sine)) <<< 3) - 19'(signed'(sine));
  end

  // Partial products
  always_ff @(posedge clk) begin
    i_cos_high <= sample_i * signed'(cosine_7[18:SPLIT]);
    i_cos_low <= sample_i * signed'({1'b0, cosine_7[SPLIT-1:0]});
    q_sin_high <= sample_q * signed'(sine_7[18:SPLIT]);
    q_sin_low <= sample_q * signed'({1'b0, sine_7[SPLIT-1:0]});
    i_sin_high <= sample_i * signed'(sine_7[18:SPLIT]);
    i_sin_low <= sample_i * signed'({1'b0, sine_7[SPLIT-1:0]});
    q_cos_high <= sample_q * signed'(cosine_7[18:SPLIT]);
    q_cos_low <= sample_q * signed'({1'b0, cosine_7[SPLIT-1:0]});
  end

  // Final add with rounding
  assign sum_i = (35'(i_cos_high) <<< SPLIT) + 35'(i_cos_low)
               - (35'(q_sin_high) <<< SPLIT) - 35'(q_sin_low) + 35'sd262144;
  assign sum_q = (35'(i_sin_high) <<< SPLIT) + 35'(i_sin_low)
               + (35'(q_cos_high) <<< SPLIT) + 35'(q_cos_low) + 35'sd262144;

  always_ff @(posedge clk) begin
    mixed_i <= 16'(sum_i >>> 19);
    mixed_q <= 16'(sum_q >>> 19);
  end

  // Rounded result, zero outside valid samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[1:0], in_valid};
      out_valid <= valid[2];
    end
  end

  always_ff @(posedge clk) begin
    out_i <= valid[2] ? mixed_i : '0;
    out_q <= valid[2] ? mixed_q : '0;
  end

endmodule
