// APB4 completer on pclk. Registers answer with no wait state: pready,
// prdata and pslverr are registered at the end of the setup phase, and a
// write lands at the end of the access phase. Memory addresses go to the
// bridge, which holds pready low until the access completes.
module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Bridge
  output logic        mem_start,
  output logic        mem_write,
  output logic [15:2] mem_address,
  output logic [31:0] mem_write_data,
  output logic [3:0]  mem_strobe,
  input  logic        mem_immediate,
  input  logic        mem_immediate_error,
  input  logic        mem_done,
  input  logic        mem_error,
  input  logic [31:0] mem_read_data,

  // Static registers and status
  output logic [3:0]  reg_control,
  output logic [31:0] reg_ftw_base,
  output logic [31:0] reg_ftw_step,
  output logic [31:0] reg_image_base,
  output logic [31:0] reg_image_step,
  output logic [9:0]  reg_cal_window,
  output logic [3:0]  reg_cal_latency,
  output logic        static_written,
  input  logic [4:0]  status
);

  localparam logic [31:0] BLOCK_ID = 32'h4157_4731;

  localparam logic [7:0] OFFSET_ID = 8'h00;
  localparam logic [7:0] OFFSET_CONTROL = 8'h04;
  localparam logic [7:0] OFFSET_STATUS = 8'h08;
  localparam logic [7:0] OFFSET_FTW_BASE = 8'h0C;
  localparam logic [7:0] OFFSET_FTW_STEP = 8'h10;
  localparam logic [7:0] OFFSET_IMAGE_BASE = 8'h14;
  localparam logic [7:0] OFFSET_IMAGE_STEP = 8'h18;
  localparam logic [7:0] OFFSET_CAL_WINDOW = 8'h1C;
  localparam logic [7:0] OFFSET_CAL_LATENCY = 8'h20;

  // Address decode
  logic       start;
  logic       busy;
  logic       is_register;
  logic       is_memory;
  logic [7:0] offset;

  // A transfer starts in its setup phase, or in its access phase when the
  // setup phase fell in the last cycles of presetn
  assign start = psel & ~busy;
  assign offset = {paddr[7:2], 2'b00};
  assign is_register = (paddr[15:8] == 8'h00);
  assign is_memory = (paddr[15:10] == 6'b000001)
                   | (paddr[15:8] == 8'h08)
                   | (paddr[15:14] == 2'b01);

  assign mem_start = start & is_memory;
  assign mem_write = pwrite;
  assign mem_address = paddr[15:2];
  assign mem_write_data = pwdata;
  assign mem_strobe = pstrb;

  // Register read value
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      OFFSET_ID:          read_value = BLOCK_ID;
      OFFSET_CONTROL:     read_value = {28'd0, reg_control};
      OFFSET_STATUS:      read_value = {27'd0, status};
      OFFSET_FTW_BASE:    read_value = reg_ftw_base;
      OFFSET_FTW_STEP:    read_value = reg_ftw_step;
      OFFSET_IMAGE_BASE:  read_value = reg_image_base;
      OFFSET_IMAGE_STEP:  read_value = reg_image_step;
      OFFSET_CAL_WINDOW:  read_value = {22'd0, reg_cal_window};
      OFFSET_CAL_LATENCY: read_value = {28'd0, reg_cal_latency};
      default:            read_value = '0;
    endcase
  end

  // Response
  logic register_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (psel && penable && pready) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      register_access <= 1'b0;
    end else if (start && (is_register || !is_memory)) begin
      pready <= 1'b1;
      pslverr <= ~is_register;
      prdata <= (is_register && !pwrite) ? read_value : 32'd0;
      register_access <= is_register;
    end else if (mem_start && mem_immediate) begin
      pready <= 1'b1;
      pslverr <= mem_immediate_error;
      prdata <= '0;
      register_access <= 1'b0;
    end else if (mem_done) begin
      pready <= 1'b1;
      pslverr <= mem_error;
      prdata <= pwrite ? 32'd0 : mem_read_data;
      register_access <= 1'b0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      register_access <= 1'b0;
    end
  end

  // Register write, at the end of the access phase
  logic        write_now;
  logic [31:0] write_mask;

  assign write_now = psel & penable & pready & pwrite & register_access;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[8*lane +: 8] = {8{pstrb[lane]}};
    end
  end

  function automatic logic [31:0] merge(input logic [31:0] old_value);
    return (old_value & ~write_mask) | (pwdata & write_mask);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_control <= '0;
      reg_ftw_base <= '0;
      reg_ftw_step <= '0;
      reg_image_base <= '0;
      reg_image_step <= '0;
      reg_cal_window <= 10'd63;
      reg_cal_latency <= '0;
      static_written <= 1'b0;
    end else begin
      static_written <= 1'b0;
      if (write_now) begin
        case (offset)
          OFFSET_CONTROL: begin
            reg_control <= (reg_control & ~write_mask[3:0]) | (pwdata[3:0] & write_mask[3:0]);
            static_written <= 1'b1;
          end
          OFFSET_FTW_BASE: begin
            reg_ftw_base <= merge(reg_ftw_base);
            static_written <= 1'b1;
          end
          OFFSET_FTW_STEP: begin
            reg_ftw_step <= merge(reg_ftw_step);
            static_written <= 1'b1;
          end
          OFFSET_IMAGE_BASE: begin
            reg_image_base <= merge(reg_image_base);
            static_written <= 1'b1;
          end
          OFFSET_IMAGE_STEP: begin
            reg_image_step <= merge(reg_image_step);
            static_written <= 1'b1;
          end
          OFFSET_CAL_WINDOW: begin
            reg_cal_window <= (reg_cal_window & ~write_mask[9:0]) | (pwdata[9:0] & write_mask[9:0]);
            static_written <= 1'b1;
          end
          OFFSET_CAL_LATENCY: begin
            reg_cal_latency <= (reg_cal_latency & ~write_mask[3:0]) | (pwdata[3:0] & write_mask[3:0]);
            static_written <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
