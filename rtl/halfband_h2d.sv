// Second interpolator: complex halfband, clk_h to clk_dac.
// With u[j] the newest input, each clk_h cycle gives the filtered branch
// v[2j] = (-u[j] + 9 u[j-1] + 9 u[j-2] - u[j-3] + 8) >>> 4 and the pure
// branch v[2j+1] = u[j-1]. The clk_dac output register takes the filtered
// branch at the clk_dac edge between two clk_h edges and the pure branch at
// the next one.
module halfband_h2d (
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  logic [17:0] history_i [4];
  logic [17:0] history_q [4];
  logic [17:0] filtered_i;
  logic [17:0] filtered_q;
  logic        phase;

  function automatic logic [17:0] halfband(
    input logic signed [17:0] newest,
    input logic signed [17:0] center_1,
    input logic signed [17:0] center_0,
    input logic signed [17:0] oldest
  );
    logic signed [18:0] outer;
    logic signed [18:0] center;
    logic signed [23:0] sum;
    outer = 19'(newest) + 19'(oldest);
    center = 19'(center_1) + 19'(center_0);
    sum = 24'sd9 * 24'(center) - 24'(outer) + 24'sd8;
    return 18'(sum >>> 4);
  endfunction

  // Input history on clk_h, starting with a plain register behind the crossing
  always_ff @(posedge clk_h) begin
    history_i[0] <= in_i;
    history_q[0] <= in_q;
    for (int i = 1; i < 4; i++) begin
      history_i[i] <= history_i[i-1];
      history_q[i] <= history_q[i-1];
    end
  end

  // Filtered branch
  always_ff @(posedge clk_h) begin
    filtered_i <= halfband(history_i[0], history_i[1], history_i[2], history_i[3]);
    filtered_q <= halfband(history_q[0], history_q[1], history_q[2], history_q[3]);
  end

  // Output select on clk_dac: the filtered branch after each clk_h edge
  clock_phase #(
    .RATIO (2)
  ) u_phase (
    .slow_clk   (clk_h),
    .slow_rst_n (rst_h_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase)
  );

  always_ff @(posedge clk) begin
    if (phase == 1'b0) begin
      out_i <= filtered_i;
      out_q <= filtered_q;
    end else begin
      out_i <= history_i[2];
      out_q <= history_q[2];
    end
  end

endmodule
