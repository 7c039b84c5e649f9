// Digby-AWG drive channel
module awg_channel #(
  parameter int CONJUGATE_TAPS = 3
) (
  // East: converter
  input  logic        clk_dac,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  input  logic [11:0] mon_data,

  // West: sync and trigger
  input  logic        sync,
  input  logic        trig_valid,
  input  logic [4:0]  trig_index,
  output logic        trig_ready,

  // West: APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // West: reset and test
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (CONJUGATE_TAPS < 1 || CONJUGATE_TAPS > 3) begin : g_taps_check
    $error("CONJUGATE_TAPS must be 1, 2 or 3");
  end

  localparam int BUS_WIDTH = awg_pkg::coef_bus_width(CONJUGATE_TAPS);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  //--------------------------------------------------------------------------
  // Clocks and resets

  logic dac_clk;
  logic clk_h;
  logic clk_q;
  logic p_clk;
  logic q_edge_next;
  logic clocks_ready;
  logic converter_reset_n;
  logic rst_dac_n;
  logic rst_h_n;
  logic rst_q_n;
  logic rst_p_n;
  logic apb_reset_n;

  clock_divider u_clock_divider (
    .clk_dac_in   (clk_dac),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .sync         (sync),
    .clk_dac      (dac_clk),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .q_edge_next  (q_edge_next),
    .clocks_ready (clocks_ready)
  );

  clock_mux u_mux_p (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (p_clk)
  );

  // The converter domains leave reset only once the divider has restarted
  // and clk_h and clk_q have clocked their reset in, so no domain is
  // released while the one it samples still holds old state. The flag is
  // retimed onto the clk_dac tree first: the divider's own flops sit ahead of
  // the tree, too early against the clk_h and clk_q synchronizers.
  logic clocks_ready_tree;

  always_ff @(posedge dac_clk) begin
    clocks_ready_tree <= clocks_ready;
  end

  assign converter_reset_n = rst_n & clocks_ready_tree;

  reset_synchronizer u_reset_dac (
    .clk       (dac_clk),
    .rst_in_n  (converter_reset_n),
    .test_mode (test_mode),
    .rst_out_n (rst_dac_n)
  );

  reset_synchronizer u_reset_h (
    .clk       (clk_h),
    .rst_in_n  (converter_reset_n),
    .test_mode (test_mode),
    .rst_out_n (rst_h_n)
  );

  reset_synchronizer u_reset_q (
    .clk       (clk_q),
    .rst_in_n  (converter_reset_n),
    .test_mode (test_mode),
    .rst_out_n (rst_q_n)
  );

  reset_synchronizer u_reset_p (
    .clk       (p_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_p_n)
  );

  assign apb_reset_n = rst_p_n;

  //--------------------------------------------------------------------------
  // APB registers and bridge

  logic        mem_start;
  logic        mem_write;
  logic [15:2] mem_address;
  logic [31:0] mem_write_data;
  logic [3:0]  mem_strobe;
  logic        mem_immediate;
  logic        mem_immediate_error;
  logic        mem_done;
  logic        mem_error;
  logic [31:0] mem_read_data;
  logic [3:0]  reg_control;
  logic [31:0] reg_ftw_base;
  logic [31:0] reg_ftw_step;
  logic [31:0] reg_image_base;
  logic [31:0] reg_image_step;
  logic [9:0]  reg_cal_window;
  logic [3:0]  reg_cal_latency;
  logic        static_written;
  logic [4:0]  status;

  control_registers u_control_registers (
    .clk                 (p_clk),
    .rst_n               (apb_reset_n),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .pstrb               (pstrb),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .mem_start           (mem_start),
    .mem_write           (mem_write),
    .mem_address         (mem_address),
    .mem_write_data      (mem_write_data),
    .mem_strobe          (mem_strobe),
    .mem_immediate       (mem_immediate),
    .mem_immediate_error (mem_immediate_error),
    .mem_done            (mem_done),
    .mem_error           (mem_error),
    .mem_read_data       (mem_read_data),
    .reg_control         (reg_control),
    .reg_ftw_base        (reg_ftw_base),
    .reg_ftw_step        (reg_ftw_step),
    .reg_image_base      (reg_image_base),
    .reg_image_step      (reg_image_step),
    .reg_cal_window      (reg_cal_window),
    .reg_cal_latency     (reg_cal_latency),
    .static_written      (static_written),
    .status              (status)
  );

  logic [31:0] cfg_ftw_base;
  logic [31:0] cfg_ftw_step;
  logic [31:0] cfg_image_base;
  logic [31:0] cfg_image_step;
  logic [9:0]  cfg_cal_window;
  logic [3:0]  cfg_cal_latency;
  logic        cfg_cal_enable;
  logic [1:0]  cfg_cal_tap;
  logic        cfg_abort;
  logic        configured;
  logic        seq_busy;
  logic        seq_walk_error;
  logic        bridge_request;
  logic        bridge_descriptor;
  logic        bridge_write;
  logic [2:0]  bridge_bank;
  logic [7:0]  bridge_row;
  logic [63:0] bridge_write_data;
  logic        bridge_grant;
  logic        bridge_read_valid;
  logic [63:0] bridge_read_data;
  logic        cal_req;
  logic        cal_write;
  logic [5:0]  cal_bin;
  logic [1:0]  cal_word;
  logic [31:0] cal_wdata;
  logic        cal_ack;
  logic [31:0] cal_rdata;

  apb_bridge u_apb_bridge (
    .pclk                (p_clk),
    .rst_p_n             (apb_reset_n),
    .rst_n               (rst_n),
    .mem_start           (mem_start),
    .mem_write           (mem_write),
    .mem_address         (mem_address),
    .mem_write_data      (mem_write_data),
    .mem_strobe          (mem_strobe),
    .mem_immediate       (mem_immediate),
    .mem_immediate_error (mem_immediate_error),
    .mem_done            (mem_done),
    .mem_error           (mem_error),
    .mem_read_data       (mem_read_data),
    .reg_control         (reg_control),
    .reg_ftw_base        (reg_ftw_base),
    .reg_ftw_step        (reg_ftw_step),
    .reg_image_base      (reg_image_base),
    .reg_image_step      (reg_image_step),
    .reg_cal_window      (reg_cal_window),
    .reg_cal_latency     (reg_cal_latency),
    .static_written      (static_written),
    .status              (status),
    .clk_q               (clk_q),
    .rst_q_n             (rst_q_n),
    .clocks_ready        (clocks_ready_tree),
    .cfg_ftw_base        (cfg_ftw_base),
    .cfg_ftw_step        (cfg_ftw_step),
    .cfg_image_base      (cfg_image_base),
    .cfg_image_step      (cfg_image_step),
    .cfg_cal_window      (cfg_cal_window),
    .cfg_cal_latency     (cfg_cal_latency),
    .cfg_cal_enable      (cfg_cal_enable),
    .cfg_cal_tap         (cfg_cal_tap),
    .cfg_abort           (cfg_abort),
    .configured          (configured),
    .seq_busy            (seq_busy),
    .seq_walk_error      (seq_walk_error),
    .bridge_request      (bridge_request),
    .bridge_descriptor   (bridge_descriptor),
    .bridge_write        (bridge_write),
    .bridge_bank         (bridge_bank),
    .bridge_row          (bridge_row),
    .bridge_write_data   (bridge_write_data),
    .bridge_grant        (bridge_grant),
    .bridge_read_valid   (bridge_read_valid),
    .bridge_read_data    (bridge_read_data),
    .cal_req             (cal_req),
    .cal_write           (cal_write),
    .cal_bin             (cal_bin),
    .cal_word            (cal_word),
    .cal_wdata           (cal_wdata),
    .cal_ack             (cal_ack),
    .cal_rdata           (cal_rdata)
  );

  //--------------------------------------------------------------------------
  // Trigger slot and sequencer

  logic        slot_full;
  logic [4:0]  slot_index;
  logic        release_toggle;
  logic        trigger_enable;

  trigger_slot u_trigger_slot (
    .clk            (dac_clk),
    .rst_n          (rst_dac_n),
    .q_edge_next    (q_edge_next),
    .trig_valid     (trig_valid),
    .trig_index     (trig_index),
    .trig_ready     (trig_ready),
    .release_toggle (release_toggle),
    .trigger_enable (trigger_enable),
    .slot_full      (slot_full),
    .slot_index     (slot_index)
  );

  logic [7:0]   amplitude_enable;
  logic [7:0]   amplitude_write;
  logic [63:0]  amplitude_address;
  logic [63:0]  amplitude_write_data;
  logic [511:0] amplitude_read_data;
  logic         descriptor_enable;
  logic         descriptor_write;
  logic [4:0]   descriptor_address;
  logic [45:0]  descriptor_write_data;
  logic [45:0]  descriptor_read_data;
  logic         seq_valid;
  logic [31:0]  seq_sample;
  logic         seq_pulse_start;
  logic         seq_segment_start;
  logic [5:0]   seq_bin;
  logic [14:0]  seq_phase;

  sequencer u_sequencer (
    .clk                   (clk_q),
    .rst_n                 (rst_q_n),
    .slot_full             (slot_full),
    .slot_index            (slot_index),
    .release_toggle        (release_toggle),
    .trigger_enable        (trigger_enable),
    .configured            (configured),
    .cfg_abort             (cfg_abort),
    .bridge_request        (bridge_request),
    .bridge_descriptor     (bridge_descriptor),
    .bridge_write          (bridge_write),
    .bridge_bank           (bridge_bank),
    .bridge_row            (bridge_row),
    .bridge_write_data     (bridge_write_data),
    .bridge_grant          (bridge_grant),
    .bridge_read_valid     (bridge_read_valid),
    .bridge_read_data      (bridge_read_data),
    .amplitude_enable      (amplitude_enable),
    .amplitude_write       (amplitude_write),
    .amplitude_address     (amplitude_address),
    .amplitude_write_data  (amplitude_write_data),
    .amplitude_read_data   (amplitude_read_data),
    .descriptor_enable     (descriptor_enable),
    .descriptor_write      (descriptor_write),
    .descriptor_address    (descriptor_address),
    .descriptor_write_data (descriptor_write_data),
    .descriptor_read_data  (descriptor_read_data),
    .busy                  (seq_busy),
    .walk_error            (seq_walk_error),
    .seq_valid             (seq_valid),
    .seq_sample            (seq_sample),
    .seq_pulse_start       (seq_pulse_start),
    .seq_segment_start     (seq_segment_start),
    .seq_bin               (seq_bin),
    .seq_phase             (seq_phase)
  );

  //--------------------------------------------------------------------------
  // Memories

  amplitude_memory u_amplitude_0 (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (amplitude_enable[0]),
    .write       (amplitude_write[0]),
    .address     (amplitude_address[7:0]),
    .write_data  (amplitude_write_data),
    .read_data   (amplitude_read_data[63:0])
  );

  amplitude_memory u_amplitude_1 (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (amplitude_enable[1]),
    .write       (amplitude_write[1]),
    .address     (amplitude_address[15:8]),
    .write_data  (amplitude_write_data),
    .read_data   (amplitude_read_data[127:64])
  );

  amplitude_memory u_amplitude_2 (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (amplitude_enable[2]),
    .write       (amplitude_write[2]),
    .address     (amplitude_address[23:16]),
    .write_data  (amplitude_write_data),
    .read_data   (amplitude_read_data[191:128])
  );

  amplitude_memory u_amplitude_3 (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (amplitude_enable[3]),
    .write       (amplitude_write[3]),
    .address     (amplitude_address[31:24]),
    .write_data  (amplitude_write_data),
    .read_data   (amplitude_read_data[255:192])
  );

  amplitude_memory u_amplitude_4 (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (amplitude_enable[4]),
    .write       (amplitude_write[4]),
    .address     (amplitude_address[39:32]),
    .write_data  (amplitude_write_data),
    .read_data   (amplitude_read_data[319:256])
  );

  amplitude_memory u_amplitude_5 (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (amplitude_enable[5]),
    .write       (amplitude_write[5]),
    .address     (amplitude_address[47:40]),
    .write_data  (amplitude_write_data),
    .read_data   (amplitude_read_data[383:320])
  );

  amplitude_memory u_amplitude_6 (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (amplitude_enable[6]),
    .write       (amplitude_write[6]),
    .address     (amplitude_address[55:48]),
    .write_data  (amplitude_write_data),
    .read_data   (amplitude_read_data[447:384])
  );

  amplitude_memory u_amplitude_7 (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (amplitude_enable[7]),
    .write       (amplitude_write[7]),
    .address     (amplitude_address[63:56]),
    .write_data  (amplitude_write_data),
    .read_data   (amplitude_read_data[511:448])
  );

  descriptor_memory u_descriptor (
    .clk         (clk_q),
    .rst_n       (rst_q_n),
    .test_enable (scan_en),
    .enable      (descriptor_enable),
    .write       (descriptor_write),
    .address     (descriptor_address),
    .write_data  (descriptor_write_data),
    .read_data   (descriptor_read_data)
  );

  //--------------------------------------------------------------------------
  // Interpolators

  logic [17:0] half_i;
  logic [17:0] half_q;
  logic [17:0] interpolated_i;
  logic [17:0] interpolated_q;

  halfband_q2h u_halfband_q2h (
    .clk_q     (clk_q),
    .rst_q_n   (rst_q_n),
    .clk_h     (clk_h),
    .rst_h_n   (rst_h_n),
    .in_sample (seq_sample),
    .out_i     (half_i),
    .out_q     (half_q)
  );

  halfband_h2d u_halfband_h2d (
    .clk_h   (clk_h),
    .rst_h_n (rst_h_n),
    .clk     (dac_clk),
    .rst_n   (rst_dac_n),
    .in_i    (half_i),
    .in_q    (half_q),
    .out_i   (interpolated_i),
    .out_q   (interpolated_q)
  );

  //--------------------------------------------------------------------------
  // Oscillator, mixer and corrector

  logic [15:0] cosine;
  logic [15:0] sine;
  logic        oscillator_valid;
  logic [15:0] mixed_i;
  logic [15:0] mixed_q;
  logic        mixed_valid;

  nco u_nco (
    .clk               (dac_clk),
    .rst_n             (rst_dac_n),
    .clk_q             (clk_q),
    .rst_q_n           (rst_q_n),
    .test_enable       (scan_en),
    .seq_valid         (seq_valid),
    .seq_pulse_start   (seq_pulse_start),
    .seq_segment_start (seq_segment_start),
    .seq_bin           (seq_bin),
    .seq_phase         (seq_phase),
    .cfg_ftw_base      (cfg_ftw_base),
    .cfg_ftw_step      (cfg_ftw_step),
    .cosine            (cosine),
    .sine              (sine),
    .valid             (oscillator_valid)
  );

  complex_mixer u_complex_mixer (
    .clk       (dac_clk),
    .rst_n     (rst_dac_n),
    .in_i      (interpolated_i),
    .in_q      (interpolated_q),
    .cosine    (cosine),
    .sine      (sine),
    .in_valid  (oscillator_valid),
    .out_i     (mixed_i),
    .out_q     (mixed_q),
    .out_valid (mixed_valid)
  );

  logic [BUS_WIDTH-1:0] coef_taps;
  logic [11:0]          coef_offset_i;
  logic [11:0]          coef_offset_q;

  iq_corrector #(
    .CONJUGATE_TAPS (CONJUGATE_TAPS)
  ) u_iq_corrector (
    .clk           (dac_clk),
    .rst_n         (rst_dac_n),
    .clk_q         (clk_q),
    .rst_q_n       (rst_q_n),
    .test_enable   (scan_en),
    .in_i          (mixed_i),
    .in_q          (mixed_q),
    .in_valid      (mixed_valid),
    .coef_taps     (coef_taps),
    .coef_offset_i (coef_offset_i),
    .coef_offset_q (coef_offset_q),
    .dac_i         (dac_i),
    .dac_q         (dac_q)
  );

  //--------------------------------------------------------------------------
  // Sideband calibration

  logic        dump_valid;
  logic [5:0]  dump_bin;
  logic [31:0] dump_ci;
  logic [31:0] dump_cq;
  logic        window_open;
  logic [5:0]  window_bin;

  sideband_correlator u_sideband_correlator (
    .clk             (dac_clk),
    .rst_n           (rst_dac_n),
    .clk_q           (clk_q),
    .rst_q_n         (rst_q_n),
    .test_enable     (scan_en),
    .mon_data        (mon_data),
    .seq_valid       (seq_valid),
    .seq_pulse_start (seq_pulse_start),
    .seq_bin         (seq_bin),
    .seq_phase       (seq_phase),
    .cfg_image_base  (cfg_image_base),
    .cfg_image_step  (cfg_image_step),
    .cfg_cal_window  (cfg_cal_window),
    .cfg_cal_latency (cfg_cal_latency),
    .dump_valid      (dump_valid),
    .dump_bin        (dump_bin),
    .dump_ci         (dump_ci),
    .dump_cq         (dump_cq),
    .window_open     (window_open),
    .window_bin      (window_bin)
  );

  calibration_loop #(
    .CONJUGATE_TAPS (CONJUGATE_TAPS)
  ) u_calibration_loop (
    .clk               (clk_q),
    .rst_n             (rst_q_n),
    .test_enable       (scan_en),
    .seq_valid         (seq_valid),
    .seq_segment_start (seq_segment_start),
    .seq_bin           (seq_bin),
    .cfg_cal_enable    (cfg_cal_enable),
    .cfg_cal_tap       (cfg_cal_tap),
    .cfg_cal_latency   (cfg_cal_latency),
    .dump_valid        (dump_valid),
    .dump_bin          (dump_bin),
    .dump_ci           (dump_ci),
    .dump_cq           (dump_cq),
    .window_open       (window_open),
    .window_bin        (window_bin),
    .cal_req           (cal_req),
    .cal_write         (cal_write),
    .cal_bin           (cal_bin),
    .cal_word          (cal_word),
    .cal_wdata         (cal_wdata),
    .cal_ack           (cal_ack),
    .cal_rdata         (cal_rdata),
    .coef_taps         (coef_taps),
    .coef_offset_i     (coef_offset_i),
    .coef_offset_q     (coef_offset_q)
  );

endmodule
