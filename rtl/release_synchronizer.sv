// Reset release retimed to one clock: clears at once when rst_n falls and
// rises two edges after rst_n rises. Non-scan flops with an asynchronous clear.
module release_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic released
);

  logic [1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[0], 1'b1};
    end
  end

  assign released = chain[1];

endmodule
