// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SCAN_PERIOD = 10.0;

  // ports
  logic        clk_dac;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic [11:0] mon_data;
  logic        sync;
  logic        trig_valid;
  logic [4:0]  trig_index;
  logic        trig_ready;
  logic        pclk;
  logic        presetn;
  logic [15:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        rst_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  awg_channel dut (.*);

  // Chains, flop order, delays, polarities and QN probes, from the netlist
  `include "scan_chains.svh"

  // The pattern runs long enough past the longest chain that a lag of one cycle can't match by chance.
  localparam int TAIL = 128;
  localparam int CYCLES = MAX_CYCLES + TAIL;

  bit pattern[CHAIN_COUNT][CYCLES];
  logic out_history[CHAIN_COUNT][CYCLES];
  int flop_mismatches[FLOP_COUNT];
  int flop_checks[FLOP_COUNT];
  int failures = 0;

  // A different 31-bit LFSR sequence on each chain
  task automatic make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [30:0] state = 31'h1234_567 ^ (31'h0135_79BD * (chain + 1));

      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // Shift lag and polarity at which a chain's scan output agrees with its pattern in every cycle from the
  // lag on; -1 when none does
  function automatic int measured_lag(input int chain, output bit inverted);
    for (int lag = 1; lag <= CYCLES - TAIL / 2; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agrees = 1'b1;

        for (int cycle = lag - 1; cycle < CYCLES && agrees; cycle++) begin
          if (out_history[chain][cycle] !== (pattern[chain][cycle - lag + 1] ^ polarity[0])) begin
            agrees = 1'b0;
          end
        end
        if (agrees) begin
          inverted = polarity[0];
          return lag;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    clk_dac = 1'b0;
    pclk = 1'b0;
    mon_data = '0;
    sync = 1'b0;
    trig_valid = 1'b0;
    trig_index = '0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    make_patterns();
    $display("scan_shift: %0d chains, %0d flops, %0d shift cycles", CHAIN_COUNT, FLOP_COUNT, CYCLES);

    // Shift: scan_in changes in the low phase, so rising- and falling-edge flops take the same bit;
    // the chains are observed just before the next change.
    #(SCAN_PERIOD / 2);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        out_history[chain][cycle] = scan_out[chain];
      end
      for (int flop = 0; flop < FLOP_COUNT; flop++) begin
        if (cycle >= flop_delay[flop]) begin
          flop_checks[flop]++;
          if (flop_qn[flop] !== (pattern[flop_chain[flop]][cycle - flop_delay[flop]] ^ flop_inverts[flop])) begin
            flop_mismatches[flop]++;
          end
        end
      end
    end

    // Scan outputs
    $display("chain  flops  expected cycles  measured cycles  expected output  measured output  flops passed  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int    lag;
      bit    inverted;
      int    passed;
      int    first_bad;
      bit    ok;

      passed = 0;
      first_bad = -1;
      lag = measured_lag(chain, inverted);
      for (int flop = 0; flop < FLOP_COUNT; flop++) begin
        if (flop_chain[flop] == chain) begin
          if (flop_checks[flop] > 0 && flop_mismatches[flop] == 0) begin
            passed++;
          end else if (first_bad < 0) begin
            first_bad = flop;
          end
        end
      end
      ok = (lag == chain_cycles[chain]) && (inverted == chain_inverts[chain]) && (passed == chain_length[chain]);
      $display("%5d  %5d  %15d  %15s  %15s  %15s  %12d  %s", chain, chain_length[chain], chain_cycles[chain],
               (lag < 0) ? "none" : $sformatf("%0d", lag), chain_inverts[chain] ? "inverted" : "true",
               (lag < 0) ? "-" : (inverted ? "inverted" : "true"), passed, ok ? "PASS" : "FAIL");
      if (first_bad >= 0) begin
        $display("       first flop that lost the pattern: position %0d, %s (%0d of %0d cycles wrong)",
                 flop_position[first_bad], flop_name[first_bad], flop_mismatches[first_bad], flop_checks[first_bad]);
      end
      if (!ok) failures++;
    end

    if (failures != 0) begin
      $display("FAIL scan_shift: %0d of %0d chains", failures, CHAIN_COUNT);
      $fatal(1, "scan_shift failed");
    end
    $display("PASS scan_shift: every chain shifts its pattern through all %0d flops to its scan output", FLOP_COUNT);
    $finish;
  end

  initial begin
    #(SCAN_PERIOD * (CYCLES + 100));
    $display("FAIL scan_shift: time-out at %0.1f ns", $realtime);
    $fatal(1, "scan_shift time-out");
  end

endmodule
