// APB side of the converter. Memory accesses cross from pclk to clk_q as a
// four-phase request with the address and data held still behind it; the
// clk_q side waits for a free cycle of the memory, or 256 cycles at most, and
// answers with an acknowledge and its result held the same way. The static
// registers reach clk_q as one snapshot through a second handshake, after
// every static write and after every rst_n release, and status comes back
// through synchronizers.
module apb_bridge (
  // pclk side
  input  logic        pclk,
  input  logic        rst_p_n,
  input  logic        rst_n,
  input  logic        mem_start,
  input  logic        mem_write,
  input  logic [15:2] mem_address,
  input  logic [31:0] mem_write_data,
  input  logic [3:0]  mem_strobe,
  output logic        mem_immediate,
  output logic        mem_immediate_error,
  output logic        mem_done,
  output logic        mem_error,
  output logic [31:0] mem_read_data,
  input  logic [3:0]  reg_control,
  input  logic [31:0] reg_ftw_base,
  input  logic [31:0] reg_ftw_step,
  input  logic [31:0] reg_image_base,
  input  logic [31:0] reg_image_step,
  input  logic [9:0]  reg_cal_window,
  input  logic [3:0]  reg_cal_latency,
  input  logic        static_written,
  output logic [4:0]  status,

  // clk_q side
  input  logic        clk_q,
  input  logic        rst_q_n,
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

  // Amplitude and descriptor access through the sequencer
  output logic        bridge_request,
  output logic        bridge_descriptor,
  output logic        bridge_write,
  output logic [2:0]  bridge_bank,
  output logic [7:0]  bridge_row,
  output logic [63:0] bridge_write_data,
  input  logic        bridge_grant,
  input  logic        bridge_read_valid,
  input  logic [63:0] bridge_read_data,

  // Calibration memory access
  output logic        cal_req,
  output logic        cal_write,
  output logic [5:0]  cal_bin,
  output logic [1:0]  cal_word,
  output logic [31:0] cal_wdata,
  input  logic        cal_ack,
  input  logic [31:0] cal_rdata
);

  localparam logic [1:0] TARGET_AMPLITUDE = 2'd0;
  localparam logic [1:0] TARGET_DESCRIPTOR = 2'd1;
  localparam logic [1:0] TARGET_CALIBRATION = 2'd2;

  localparam int STATIC_WIDTH = 4 + 4 * 32 + 10 + 4;

  //==========================================================================
  // pclk side

  // Converter reset as seen from pclk. rst_n clears this chain at once, so an
  // access that starts in reset is refused; the clk_q reset and the divider's
  // ready flag, each synchronized, tell when the converter side is back.
  logic       converter_running_p;
  logic       q_released_p;
  logic       clocks_ready_p;
  logic       converter_released_p;
  logic       configured_p;
  logic       busy_p;
  logic       walk_error_p;

  release_synchronizer u_converter_release (
    .clk      (pclk),
    .rst_n    (rst_n),
    .released (converter_running_p)
  );

  synchronizer #(.WIDTH(5)) u_status_sync (
    .clk   (pclk),
    .rst_n (rst_p_n),
    .d     ({rst_q_n, clocks_ready, configured, seq_busy, seq_walk_error}),
    .q     ({q_released_p, clocks_ready_p, configured_p, busy_p, walk_error_p})
  );

  // Before the divider is ready the clk_q reset may still be unknown, so its
  // synchronized copy counts only together with the ready flag.
  assign converter_released_p = q_released_p & clocks_ready_p;

  // Acknowledges from clk_q. These synchronizers keep running through presetn,
  // so that a handshake left open by presetn is seen to close.
  logic access_ack;
  logic load_ack;
  logic access_ack_p;
  logic load_ack_p;

  synchronizer #(.WIDTH(2)) u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({access_ack, load_ack}),
    .q     ({access_ack_p, load_ack_p})
  );

  // Address decode of a memory access
  logic       is_amplitude;
  logic       is_descriptor;
  logic       low_half;
  logic       strobe_error;

  assign is_amplitude = (mem_address[15:14] == 2'b01);
  assign is_descriptor = (mem_address[15:8] == 8'h08);
  assign low_half = (is_amplitude | is_descriptor) & ~mem_address[2];
  assign strobe_error = mem_write & (mem_strobe != 4'hF);

  // Bad strobes, and low-half writes outside reset, finish in the access
  // phase. A low-half write that starts in reset takes the refusal path
  // below, like any other memory access.
  logic staging_only;

  assign staging_only = mem_write & low_half & ~strobe_error;
  assign mem_immediate = strobe_error | (staging_only & converter_running_p);
  assign mem_immediate_error = strobe_error;

  // Low-half staging, shared by amplitudes and descriptors
  logic [31:0] staged_low;
  logic        stage_now;

  always_ff @(posedge pclk) begin
    if (mem_start && staging_only && converter_running_p) begin
      staged_low <= mem_write_data;
    end else if (stage_now) begin
      staged_low <= access_data[31:0];
    end
  end

  // Access held for clk_q
  logic        access_pending;
  logic        access_staging;
  logic [1:0]  access_target;
  logic        access_write;
  logic [10:0] access_index;
  logic [1:0]  access_word;
  logic [63:0] access_data;

  typedef enum logic [1:0] {
    PCLK_IDLE,
    PCLK_REQUEST,
    PCLK_RETURN
  } pclk_state_t;

  pclk_state_t access_state;
  logic        access_request;
  logic [31:0] access_result;
  logic        access_result_error;

  always_ff @(posedge pclk) begin
    if (mem_start && !mem_immediate) begin
      access_write <= mem_write;
      access_staging <= staging_only;
      if (staging_only) begin
        access_data <= {32'd0, mem_write_data};
      end else if (is_amplitude) begin
        access_target <= TARGET_AMPLITUDE;
        access_index <= mem_address[13:3];
        access_word <= {1'b0, mem_address[2]};
        access_data <= {mem_write_data, staged_low};
      end else if (is_descriptor) begin
        access_target <= TARGET_DESCRIPTOR;
        access_index <= {6'd0, mem_address[7:3]};
        access_word <= {1'b0, mem_address[2]};
        access_data <= {18'd0, mem_write_data[13:0], staged_low};
      end else begin
        access_target <= TARGET_CALIBRATION;
        access_index <= {5'd0, mem_address[9:4]};
        access_word <= mem_address[3:2];
        access_data <= {32'd0, mem_write_data};
      end
    end
  end

  // An access that starts in reset is refused one cycle later, so that an
  // access starting just after rst_n rose, while the chain above still shows
  // reset, is served normally. The outcome goes straight to the completer's
  // response registers.
  logic reset_wait;
  logic refuse_now;
  logic abort_now;
  logic complete_now;

  assign refuse_now = (access_state == PCLK_IDLE) & access_pending & ~converter_running_p & ~reset_wait;
  assign stage_now = (access_state == PCLK_IDLE) & access_pending & access_staging & converter_running_p;
  assign abort_now = (access_state == PCLK_REQUEST) & ~(converter_running_p & converter_released_p);
  assign complete_now = (access_state == PCLK_REQUEST) & access_ack_p & ~abort_now;

  assign mem_done = refuse_now | stage_now | abort_now | complete_now;
  assign mem_error = refuse_now | abort_now | (complete_now & access_result_error);
  assign mem_read_data = (complete_now & ~access_result_error) ? access_result : 32'd0;

  always_ff @(posedge pclk) begin
    if (!rst_p_n) begin
      access_pending <= 1'b0;
      access_state <= PCLK_IDLE;
      access_request <= 1'b0;
      reset_wait <= 1'b0;
    end else begin
      if (mem_start && !mem_immediate) begin
        access_pending <= 1'b1;
        reset_wait <= 1'b1;
      end

      case (access_state)
        PCLK_IDLE: begin
          if (access_pending) begin
            reset_wait <= 1'b0;
            if (refuse_now || stage_now) begin
              access_pending <= 1'b0;
            end else if (converter_running_p && converter_released_p && !access_ack_p) begin
              access_request <= 1'b1;
              access_state <= PCLK_REQUEST;
            end
          end
        end

        PCLK_REQUEST: begin
          if (abort_now || complete_now) begin
            access_request <= 1'b0;
            access_pending <= 1'b0;
            access_state <= PCLK_RETURN;
          end
        end

        default: begin
          if (!access_ack_p) begin
            access_state <= PCLK_IDLE;
          end
        end
      endcase
    end
  end

  // Static configuration snapshot
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_REQUEST,
    LOAD_RETURN
  } load_state_t;

  load_state_t             load_state;
  logic                    load_request;
  logic                    load_wanted;
  logic [STATIC_WIDTH-1:0] snapshot;
  logic                    released_last;
  logic [1:0]              primed;

  // The status synchronizers restart from their reset values after presetn,
  // so a rise of the released flag counts only once they show the real
  // state. A release of rst_n while presetn is low starts no load.
  always_ff @(posedge pclk) begin
    if (!rst_p_n) begin
      primed <= '0;
      released_last <= 1'b0;
    end else begin
      if (primed != 2'd3) begin
        primed <= primed + 2'd1;
      end
      released_last <= converter_released_p;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_p_n) begin
      load_state <= LOAD_IDLE;
      load_request <= 1'b0;
      load_wanted <= 1'b0;
    end else begin
      if (static_written || (primed == 2'd3 && converter_released_p && !released_last)) begin
        load_wanted <= 1'b1;
      end

      case (load_state)
        LOAD_IDLE: begin
          if (load_wanted && converter_released_p && !load_ack_p) begin
            load_request <= 1'b1;
            load_wanted <= static_written;
            load_state <= LOAD_REQUEST;
          end
        end

        LOAD_REQUEST: begin
          if (!converter_running_p || !converter_released_p || load_ack_p) begin
            load_request <= 1'b0;
            load_state <= LOAD_RETURN;
          end
        end

        default: begin
          if (!load_ack_p) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (load_state == LOAD_IDLE && load_wanted && converter_released_p && !load_ack_p) begin
      snapshot <= {reg_control, reg_ftw_base, reg_ftw_step, reg_image_base, reg_image_step,
                   reg_cal_window, reg_cal_latency};
    end
  end

  // STATUS: READY, LOAD_PENDING, BUSY, WALK_ERROR, CONVERTER_RESET
  logic load_pending;

  assign load_pending = load_wanted | (load_state != LOAD_IDLE);
  // The bits from clk_q count only while rst_n, seen on pclk, is released:
  // with clk_dac stopped the clk_q registers and their synchronized copies
  // never take their reset.
  logic converter_up_p;

  assign converter_up_p = converter_running_p & converter_released_p;
  assign status = {~converter_up_p, walk_error_p & converter_up_p, busy_p & converter_up_p, load_pending,
                   converter_up_p & configured_p & ~load_pending};

  //==========================================================================
  // clk_q side

  logic access_request_q;
  logic load_request_q;

  synchronizer #(.WIDTH(2)) u_request_sync (
    .clk   (clk_q),
    .rst_n (rst_q_n),
    .d     ({access_request, load_request}),
    .q     ({access_request_q, load_request_q})
  );

  // Static load. After a reset the handshake first waits for the request
  // to be low, so a request left over from before the reset is not taken.
  typedef enum logic [1:0] {
    COPY_DRAIN,
    COPY_IDLE,
    COPY_ACK
  } copy_state_t;

  copy_state_t copy_state;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      copy_state <= COPY_DRAIN;
      load_ack <= 1'b0;
      configured <= 1'b0;
    end else begin
      case (copy_state)
        COPY_DRAIN: begin
          if (!load_request_q) begin
            copy_state <= COPY_IDLE;
          end
        end

        COPY_IDLE: begin
          if (load_request_q) begin
            load_ack <= 1'b1;
            configured <= 1'b1;
            copy_state <= COPY_ACK;
          end
        end

        default: begin
          if (!load_request_q) begin
            load_ack <= 1'b0;
            copy_state <= COPY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      {cfg_cal_tap, cfg_cal_enable} <= '0;
      cfg_abort <= 1'b0;
      cfg_ftw_base <= '0;
      cfg_ftw_step <= '0;
      cfg_image_base <= '0;
      cfg_image_step <= '0;
      cfg_cal_window <= 10'd63;
      cfg_cal_latency <= '0;
    end else if (copy_state == COPY_IDLE && load_request_q) begin
      {cfg_abort, cfg_cal_tap, cfg_cal_enable, cfg_ftw_base, cfg_ftw_step, cfg_image_base,
       cfg_image_step, cfg_cal_window, cfg_cal_latency} <= snapshot;
    end
  end

  // Memory access
  typedef enum logic [2:0] {
    ACCESS_DRAIN,
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_READ,
    ACCESS_ACK
  } access_state_t;

  access_state_t q_state;
  logic [1:0]    q_target;
  logic          q_half;
  logic [7:0]    wait_count;
  logic          timeout;

  assign timeout = (wait_count == 8'd255);

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      q_state <= ACCESS_DRAIN;
      access_ack <= 1'b0;
      bridge_request <= 1'b0;
      cal_req <= 1'b0;
    end else begin
      case (q_state)
        ACCESS_DRAIN: begin
          if (!access_request_q) begin
            q_state <= ACCESS_IDLE;
          end
        end

        ACCESS_IDLE: begin
          wait_count <= '0;
          if (access_request_q) begin
            q_state <= ACCESS_WAIT;
            q_target <= access_target;
            q_half <= access_word[0];
            bridge_request <= (access_target != TARGET_CALIBRATION);
            bridge_descriptor <= (access_target == TARGET_DESCRIPTOR);
            bridge_write <= access_write;
            bridge_bank <= access_index[10:8];
            bridge_row <= access_index[7:0];
            bridge_write_data <= access_data;
            cal_req <= (access_target == TARGET_CALIBRATION);
            cal_write <= access_write;
            cal_bin <= access_index[5:0];
            cal_word <= access_word;
            cal_wdata <= access_data[31:0];
          end
        end

        ACCESS_WAIT: begin
          wait_count <= wait_count + 8'd1;
          if (q_target == TARGET_CALIBRATION) begin
            if (cal_ack) begin
              cal_req <= 1'b0;
              access_result <= cal_rdata;
              access_result_error <= 1'b0;
              access_ack <= 1'b1;
              q_state <= ACCESS_ACK;
            end else if (timeout) begin
              cal_req <= 1'b0;
              access_result_error <= 1'b1;
              access_ack <= 1'b1;
              q_state <= ACCESS_ACK;
            end
          end else begin
            if (bridge_grant) begin
              bridge_request <= 1'b0;
              access_result_error <= 1'b0;
              if (bridge_write) begin
                access_ack <= 1'b1;
                q_state <= ACCESS_ACK;
              end else begin
                q_state <= ACCESS_READ;
              end
            end else if (timeout) begin
              bridge_request <= 1'b0;
              access_result_error <= 1'b1;
              access_ack <= 1'b1;
              q_state <= ACCESS_ACK;
            end
          end
        end

        ACCESS_READ: begin
          if (bridge_read_valid) begin
            if (q_half) begin
              access_result <= bridge_read_data[63:32];
            end else begin
              access_result <= bridge_read_data[31:0];
            end
            access_ack <= 1'b1;
            q_state <= ACCESS_ACK;
          end
        end

        default: begin
          if (!access_request_q) begin
            access_ack <= 1'b0;
            q_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
