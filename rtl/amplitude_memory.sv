// One amplitude bank: 256 words of two samples behind a gated macro clock
module amplitude_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_clk;
  logic [63:0] macro_data;
  logic        read_pending;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read word, registered in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
