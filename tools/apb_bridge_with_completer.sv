// The bridge with the APB completer and the clk_q reset synchronizer wired as in awg_channel
module apb_bridge_with_completer (
  input  logic        pclk,
  input  logic        rst_p_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk_q,
  input  logic        clocks_ready,
  output logic [31:0] cfg_ftw_base,
  output logic [31:0] cfg_ftw_step,
  output logic [31:0] cfg_image_base,
  output logic [31:0] cfg_image_step,
  output logic [9:0]  cfg_cal_window,
  output logic [3:0]  cfg_cal_latency,
  output logic        cfg_cal_enable,
  output logic [1:0]  cfg_cal_tap,
  output logic        cfg_abort,
  output logic        configured,
  input  logic        seq_busy,
  input  logic        seq_walk_error,
  output logic        bridge_request,
  output logic        bridge_descriptor,
  output logic        bridge_write,
  output logic [2:0]  bridge_bank,
  output logic [7:0]  bridge_row,
  output logic [63:0] bridge_write_data,
  input  logic        bridge_grant,
  input  logic        bridge_read_valid,
  input  logic [63:0] bridge_read_data,
  output logic        cal_req,
  output logic        cal_write,
  output logic [5:0]  cal_bin,
  output logic [1:0]  cal_word,
  output logic [31:0] cal_wdata,
  input  logic        cal_ack,
  input  logic [31:0] cal_rdata
);

  // clocks_ready stands for the block's clocks_ready_tree, as in apb_bridge_with_reset
  logic converter_reset_n;
  logic rst_q_n;

  assign converter_reset_n = rst_n & clocks_ready;

  reset_synchronizer u_reset_q (
    .clk       (clk_q),
    .rst_in_n  (converter_reset_n),
    .test_mode (test_mode),
    .rst_out_n (rst_q_n)
  );

  // Completer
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
    .clk                 (pclk),
    .rst_n               (rst_p_n),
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

  apb_bridge u_apb_bridge (
    .pclk                (pclk),
    .rst_p_n             (rst_p_n),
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
    .clocks_ready        (clocks_ready),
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

endmodule
