// Clock select, scan_clk (clk1) when sel is 1
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The kit has no two-input mux, so the AND-OR cell takes the select in both
  // polarities. Only the select passes the inverter, never a clock.
  assign sel_n = ~sel;

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
