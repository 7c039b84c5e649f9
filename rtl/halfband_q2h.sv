// First interpolator: complex halfband, clk_q to clk_h.
// Each clk_q cycle gives two outputs: the filtered branch
// u[2m+6] = (3 s[m+3] - 25 s[m+2] + 150 s[m+1] + 150 s[m] - 25 s[m-1]
// + 3 s[m-2] + 128) >>> 8 and the pure branch u[2m+7] = s[m+1]. The clk_h
// output register takes the filtered branch at the clk_h edge between two
// clk_q edges and the pure branch at the next one.
module halfband_q2h (
  input  logic        clk_q,
  input  logic        rst_q_n,
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic [31:0] in_sample,
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  logic [31:0] history [5];
  logic [17:0] filtered_i;
  logic [17:0] filtered_q;
  logic        phase;

  function automatic logic [17:0] halfband(
    input logic signed [15:0] newest,
    input logic signed [15:0] near_1,
    input logic signed [15:0] center_1,
    input logic signed [15:0] center_0,
    input logic signed [15:0] near_0,
    input logic signed [15:0] oldest
  );
    logic signed [16:0] outer;
    logic signed [16:0] near;
    logic signed [16:0] center;
    logic signed [25:0] sum;
    outer = 17'(newest) + 17'(oldest);
    near = 17'(near_1) + 17'(near_0);
    center = 17'(center_1) + 17'(center_0);
    sum = 26'sd3 * 26'(outer) - 26'sd25 * 26'(near) + 26'sd150 * 26'(center) + 26'sd128;
    return 18'(sum >>> 8);
  endfunction

  // Sample history on clk_q
  always_ff @(posedge clk_q) begin
    history[0] <= in_sample;
    for (int i = 1; i < 5; i++) begin
      history[i] <= history[i-1];
    end
  end

  // Filtered branch
  always_ff @(posedge clk_q) begin
    filtered_i <= halfband(in_sample[15:0], history[0][15:0], history[1][15:0],
                           history[2][15:0], history[3][15:0], history[4][15:0]);
    filtered_q <= halfband(in_sample[31:16], history[0][31:16], history[1][31:16],
                           history[2][31:16], history[3][31:16], history[4][31:16]);
  end

  // Output select on clk_h
  clock_phase #(
    .RATIO (2)
  ) u_phase (
    .slow_clk   (clk_q),
    .slow_rst_n (rst_q_n),
    .clk        (clk_h),
    .rst_n      (rst_h_n),
    .phase      (phase)
  );

  always_ff @(posedge clk_h) begin
    if (phase == 1'b0) begin
      out_i <= filtered_i;
      out_q <= filtered_q;
    end else begin
      out_i <= 18'(signed'(history[2][15:0]));
      out_q <= 18'(signed'(history[2][31:16]));
    end
  end

endmodule
