// Sine and cosine of a 12-bit phase from a quarter-wave table.
// The table holds Q(k) = round(32767 * sin(2 pi (k + 0.5) / 4096)) for
// k = 0 to 1023 and is evaluated at elaboration, so it synthesizes to
// constant logic. The first stage reads Q(k) and Q(1023 - k), the second
// picks and signs them by quadrant.
module sine_table (
  input  logic        clk,
  input  logic [11:0] phase,
  output logic [15:0] sin,
  output logic [15:0] cos
);

  // Fixed point with 60 fraction bits
  localparam int FRACTION = 60;
  localparam logic [127:0] ONE = 128'd1 << FRACTION;
  localparam logic [127:0] PI = 128'd3622009729038561421;

  // Taylor series in Horner form up to x^25, which leaves an error far
  // below the 2.7e-4 LSB by which the closest entry misses a rounding tie.
  function automatic logic [14:0] quarter_sine(input int k);
    logic [127:0] angle;
    logic [127:0] square;
    logic [127:0] series;
    angle = (PI * 128'(2 * k + 1)) >> 12;
    square = (angle * angle) >> FRACTION;
    series = ONE;
    for (int i = 12; i >= 1; i--) begin
      series = ONE - ((square * series) >> FRACTION) / 128'((2 * i) * (2 * i + 1));
    end
    series = (angle * series) >> FRACTION;
    return 15'((series * 128'd32767 + (ONE >> 1)) >> FRACTION);
  endfunction

  function automatic logic [1024*15-1:0] build_table();
    logic [1024*15-1:0] entries;
    for (int k = 0; k < 1024; k++) begin
      entries[15*k +: 15] = quarter_sine(k);
    end
    return entries;
  endfunction

  localparam logic [1024*15-1:0] TABLE = build_table();

  logic [9:0]  mirror_index;
  logic [14:0] direct;
  logic [14:0] mirror;
  logic [1:0]  quadrant;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;

  // Table read
  assign mirror_index = ~phase[9:0];

  always_ff @(posedge clk) begin
    direct <= TABLE[15*phase[9:0] +: 15];
    mirror <= TABLE[15*mirror_index +: 15];
    quadrant <= phase[11:10];
  end

  // Quadrant mapping
  assign sin_magnitude = quadrant[0] ? mirror : direct;
  assign cos_magnitude = quadrant[0] ? direct : mirror;

  always_ff @(posedge clk) begin
    sin <= quadrant[1] ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    cos <= (quadrant[1] ^ quadrant[0]) ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  end

endmodule
