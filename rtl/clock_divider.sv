// Divides clk_dac by two and four. A two-bit counter runs on the clk_dac port
// ahead of the scan mux, and the clk_h and clk_q flops both rise on the edge
// where the count returns to zero. The count only ever holds, either to move
// the phase after a sync or for four cycles after rst_n is released, so no
// divided cycle is ever shorter than nominal. The divider flops are non-scan.
module clock_divider (
  input  logic clk_dac_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic sync,
  output logic clk_dac,
  output logic clk_h,
  output logic clk_q,
  output logic q_edge_next,
  output logic clocks_ready
);

  // Clock roots
  logic clk_h_divided;
  logic clk_q_divided;

  clock_mux u_mux_dac (
    .clk0    (clk_dac_in),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_dac)
  );

  clock_mux u_mux_h (
    .clk0    (clk_h_divided),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_h)
  );

  clock_mux u_mux_q (
    .clk0    (clk_q_divided),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_q)
  );

  // Sync input and its pipeline to the divider
  logic       sync_sample;
  logic       sync_last;
  logic [3:0] sync_event;

  always_ff @(posedge clk_dac) begin
    sync_sample <= sync;
    sync_last <= sync_sample;
    sync_event <= {sync_event[2:0], sync_sample & ~sync_last};
  end

  // rst_n release, retimed to the port clock
  logic       released;
  logic       release_seen;
  logic       release_last;
  logic       restart;

  release_synchronizer u_release (
    .clk      (clk_dac_in),
    .rst_n    (rst_n),
    .released (released)
  );

  always_ff @(posedge clk_dac_in) begin
    release_seen <= released;
    release_last <= release_seen;
  end

  assign restart = release_seen & ~release_last;

  // Count and hold
  logic [1:0] count;
  logic [1:0] hold_remaining;
  logic [1:0] count_next;
  logic [1:0] hold_next;

  // The sync decision falls on edge t0 + 5, where t0 is the edge that first
  // samples sync high. Holding the count for count cycles from there brings
  // the return to zero onto t0 + 8 whatever the phase was, and a divider
  // already in phase (count 0) does not hold at all.
  always_comb begin
    if (restart) begin
      count_next = 2'd3;
      hold_next = 2'd3;
    end else if (sync_event[3]) begin
      if (count != 2'd0) begin
        count_next = count;
        hold_next = count - 2'd1;
      end else begin
        count_next = 2'd1;
        hold_next = 2'd0;
      end
    end else if (hold_remaining != 2'd0) begin
      count_next = count;
      hold_next = hold_remaining - 2'd1;
    end else begin
      count_next = count + 2'd1;
      hold_next = 2'd0;
    end
  end

  always_ff @(posedge clk_dac_in) begin
    count <= count_next;
    hold_remaining <= hold_next;
    clk_h_divided <= ~count_next[0];
    clk_q_divided <= ~count_next[1];
  end

  assign q_edge_next = (count_next == 2'd0);

  // Converter resets wait for the fourth clk_q rise after the restart, so
  // that clk_h and clk_q registers have taken their reset before any domain
  // is released.
  logic [2:0] rise_count;

  always_ff @(posedge clk_dac_in) begin
    if (!release_seen || restart) begin
      rise_count <= '0;
    end else if (q_edge_next && rise_count != 3'd4) begin
      rise_count <= rise_count + 3'd1;
    end
    clocks_ready <= release_seen & (rise_count == 3'd4);
  end

endmodule
