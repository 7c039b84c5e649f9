// Shared constants of the awg_channel datapath
package awg_pkg;

  // Stream alignment in clk_q cycles, counted from the edge E(m) that loads
  // s[m] into the sequencer's output register. The first sample of group
  // m+3 leaves on dac_i and dac_q at E(m) + 4 OUT_DELAY_Q clk_dac cycles, and
  // a working-set change at E(m) + 4 COEF_LEAD_Q is used from that sample on.
  localparam int OUT_DELAY_Q = 8;
  localparam int COEF_LEAD_Q = 6;

  // clk_q cycles from the edge that takes a trigger to the edge that loads
  // the pulse's first sample, as the sequencer's pipeline gives them
  localparam int SEQUENCER_LATENCY_Q = 7;
  localparam int TRIGGER_LATENCY = 4 * (SEQUENCER_LATENCY_Q + OUT_DELAY_Q);

  // Sine and cosine table, clk_dac cycles from phase to outputs
  localparam int SINE_TABLE_LATENCY = 2;

  // Conjugate tap width, 18 bits for one or two taps and 16 bits for three
  function automatic int tap_width(input int taps);
    return (taps == 3) ? 16 : 18;
  endfunction

  function automatic int coef_bus_width(input int taps);
    return 2 * tap_width(taps) * taps;
  endfunction

endpackage
