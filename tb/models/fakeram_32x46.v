// Model of the fakeram_32x46 macro. A write replaces the addressed word,
// and the read port takes the word as it was before the edge on every
// enabled cycle and holds while ce_in is low.
module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [45:0] rd_out;
  input      [4:0]  addr_in;
  input             we_in;
  input      [45:0] wd_in;
  input             clk;
  input             ce_in;

  reg [45:0] mem [0:31];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
