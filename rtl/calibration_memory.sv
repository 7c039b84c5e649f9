// One 64x64 calibration register file with separately gated read and write
// clocks. The read word is registered in the cycle after the read.
module calibration_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic        read_clk;
  logic        write_clk;
  logic        read_done;
  logic [63:0] macro_data;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (macro_data)
  );

  // Read word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
