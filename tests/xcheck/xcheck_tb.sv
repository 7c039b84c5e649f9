// Four-state reset check of awg_channel: control outputs after each reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime DAC_HALF = 0.444;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime SCAN_HALF = 5.0;
  localparam int APB_WAIT_LIMIT = 400;
  localparam logic [31:0] BLOCK_ID = 32'h4157_4731;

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

  // Clocks, free-running from time zero
  initial begin
    clk_dac = 1'b0;
    forever #DAC_HALF clk_dac = ~clk_dac;
  end

  // pclk starts off the clk_dac grid, so the two never share an edge early on
  initial begin
    pclk = 1'b0;
    #1.7;
    forever #PCLK_HALF pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #SCAN_HALF scan_clk = ~scan_clk;
  end

  // Unknown watch, one count for each output and phase
  localparam int OUTPUTS = 7;
  localparam int PHASES = 3;

  string output_names[OUTPUTS] = '{"trig_ready", "dac_i", "dac_q", "scan_out", "pready", "pslverr", "prdata"};
  string phase_names[PHASES] = '{"after rst_n and presetn", "after rst_n alone", "after presetn alone"};

  int       phase = -1;
  int       unknown_count[PHASES][OUTPUTS];
  realtime  first_unknown[PHASES][OUTPUTS];
  int       sample_count[PHASES];
  int       failures = 0;

  function automatic void note_unknown(int index, logic known);
    if (!known) begin
      if (unknown_count[phase][index] == 0) begin
        first_unknown[phase][index] = $realtime;
      end
      unknown_count[phase][index]++;
    end
  endfunction

  // clk_dac outputs are sampled mid-cycle, APB outputs mid-way through pclk
  always @(negedge clk_dac) begin
    if (phase >= 0) begin
      sample_count[phase]++;
      note_unknown(0, !$isunknown(trig_ready));
      note_unknown(1, !$isunknown(dac_i));
      note_unknown(2, !$isunknown(dac_q));
      note_unknown(3, !$isunknown(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (phase >= 0) begin
      note_unknown(4, !$isunknown(pready));
      note_unknown(5, !$isunknown(pslverr));
      note_unknown(6, !$isunknown(prdata));
    end
  end

  // APB transfer with the usual setup and access phases
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit completed);
    int waited;

    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = 4'hF;
    @(posedge pclk);
    #1;
    penable = 1'b1;

    completed = 1'b0;
    waited = 0;
    while (!completed && waited < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        completed = 1'b1;
        read_data = prdata;
        error = pslverr;
      end
      waited++;
    end

    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic check_read(input string step, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    bit          completed;

    apb_transfer(1'b0, address, 32'd0, read_data, error, completed);
    if (!completed) begin
      $display("FAIL xcheck %s: read of 0x%04h never completed", step, address);
      failures++;
    end else if ($isunknown(read_data) || $isunknown(error)) begin
      $display("FAIL xcheck %s: read of 0x%04h returned prdata %h pslverr %b", step, address, read_data, error);
      failures++;
    end else if (error || read_data !== expected) begin
      $display("FAIL xcheck %s: read of 0x%04h returned %h pslverr %b, expected %h", step, address, read_data,
               error, expected);
      failures++;
    end else begin
      $display("PASS xcheck %s: read of 0x%04h returned %h", step, address, read_data);
    end
  endtask

  task automatic check_write(input string step, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    bit          completed;

    apb_transfer(1'b1, address, data, read_data, error, completed);
    if (!completed || error !== 1'b0) begin
      $display("FAIL xcheck %s: write of 0x%04h completed %0d with pslverr %b", step, address, completed, error);
      failures++;
    end
  endtask

  // Register and descriptor round trips, the second through the bridge to clk_q
  task automatic apb_round_trip(input string step, input logic [31:0] low, input logic [31:0] high);
    check_read(step, 16'h0000, BLOCK_ID);
    check_write(step, 16'h0800, low);
    check_write(step, 16'h0804, high);
    check_read(step, 16'h0800, low);
    check_read(step, 16'h0804, high & 32'h3FFF);
  endtask

  task automatic wait_dac(input int cycles);
    repeat (cycles) @(posedge clk_dac);
  endtask

  task automatic report_phase(input int index);
    bit clean = 1'b1;

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_count[index][output_index] != 0) begin
        $display("FAIL xcheck %s: %s unknown in %0d samples, first at %0.3f ns", phase_names[index],
                 output_names[output_index], unknown_count[index][output_index], first_unknown[index][output_index]);
        clean = 1'b0;
        failures++;
      end
    end
    if (sample_count[index] < 100) begin
      $display("FAIL xcheck %s: only %0d clk_dac samples taken", phase_names[index], sample_count[index]);
      failures++;
    end else if (clean) begin
      $display("PASS xcheck %s: no control output unknown in %0d clk_dac samples", phase_names[index],
               sample_count[index]);
    end
  endtask

  // Every register powers up unknown; the inputs are held at their idle values.
  initial begin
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
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;

    // The registers must start unknown, or the run shows nothing.
    #0.1;
    if (!$isunknown({pready, pslverr, prdata, dac_i, dac_q})) begin
      $display("FAIL xcheck: the outputs are known before any clock edge, so the run does not start from unknown");
      failures++;
    end

    // Both resets with the clocks running, released apart
    #399.9;
    presetn = 1'b1;
    #13.3;
    rst_n = 1'b1;
    phase = 0;
    wait_dac(2000);
    apb_round_trip("after rst_n and presetn", 32'h1234_5678, 32'h0000_2A5C);
    wait_dac(500);

    // rst_n alone
    phase = 1;
    #0.21;
    rst_n = 1'b0;
    wait_dac(120);
    #0.3;
    rst_n = 1'b1;
    wait_dac(2000);
    apb_round_trip("after rst_n alone", 32'h0BAD_F00D, 32'h0000_1357);
    wait_dac(500);

    // presetn alone
    phase = 2;
    #2.9;
    presetn = 1'b0;
    #100;
    presetn = 1'b1;
    wait_dac(200);
    apb_round_trip("after presetn alone", 32'h5A5A_A5A5, 32'h0000_3C3C);
    wait_dac(500);

    for (int index = 0; index < PHASES; index++) begin
      report_phase(index);
    end

    if (failures != 0) begin
      $display("FAIL xcheck: %0d failures", failures);
      $fatal(1, "xcheck failed");
    end
    $display("PASS xcheck: no control output unknown after any reset");
    $finish;
  end

  // A hung run is a failure, never a pass.
  initial begin
    #20000;
    $display("FAIL xcheck: time-out at %0.3f ns", $realtime);
    $fatal(1, "xcheck time-out");
  end

endmodule
