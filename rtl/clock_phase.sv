// Phase of a fast clock within a slower one of the same divider.
// A toggle flop on the slow clock crosses into the fast clock, and its
// arrival sets the phase counter, which free-runs in between. The counter
// reads 0 in the fast cycle that starts on a slow rising edge.
module clock_phase #(
  parameter int RATIO = 4
) (
  input  logic                     slow_clk,
  input  logic                     slow_rst_n,
  input  logic                     clk,
  input  logic                     rst_n,
  output logic [$clog2(RATIO)-1:0] phase
);

  localparam int WIDTH = $clog2(RATIO);

  logic toggle;
  logic toggle_capture;
  logic toggle_held;
  logic toggle_last;

  always_ff @(posedge slow_clk) begin
    if (!slow_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Crossing capture, followed only by registers
  always_ff @(posedge clk) begin
    toggle_capture <= toggle;
    toggle_held <= toggle_capture;
    toggle_last <= toggle_held;
  end

  // toggle_held changes two fast cycles after the slow edge, so a mismatch
  // marks the cycle before the last phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (toggle_held != toggle_last) begin
      phase <= WIDTH'(RATIO - 1);
    end else begin
      phase <= phase + 1'b1;
    end
  end

endmodule
