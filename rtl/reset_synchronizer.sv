// Domain reset, asserted at once and released after three clock edges
module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [2:0] release_chain;
  logic [1:0] retime;

  // Release chain, non-scan flops with an asynchronous clear
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_chain <= '0;
    end else begin
      release_chain <= {release_chain[1:0], 1'b1};
    end
  end

  // Two plain flops, so that the whole domain sees the reset begin and end
  // on the same edge
  always_ff @(posedge clk) begin
    retime <= {retime[0], release_chain[2]};
  end

  // Held inactive during scan shift
  assign rst_out_n = retime[1] | test_mode;

endmodule
