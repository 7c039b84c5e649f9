// Pulse sequencer on clk_q. A fetcher reads descriptors ahead into a short
// queue, and a player issues one sample per cycle from the queue head, so
// segments and queued pulses follow each other with no gap. The fetcher
// knows where a walk ends from a copy of the descriptors' last bits, so it
// can start the waiting pulse's walk right behind the playing one. The bridge
// gets any cycle in which the sequencer leaves its memory free.
module sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // Trigger slot, clk_dac
  input  logic         slot_full,
  input  logic [4:0]   slot_index,
  output logic         release_toggle,
  output logic         trigger_enable,

  // Configuration
  input  logic         configured,
  input  logic         cfg_abort,

  // Bridge access
  input  logic         bridge_request,
  input  logic         bridge_descriptor,
  input  logic         bridge_write,
  input  logic [2:0]   bridge_bank,
  input  logic [7:0]   bridge_row,
  input  logic [63:0]  bridge_write_data,
  output logic         bridge_grant,
  output logic         bridge_read_valid,
  output logic [63:0]  bridge_read_data,

  // Amplitude banks
  output logic [7:0]   amplitude_enable,
  output logic [7:0]   amplitude_write,
  output logic [63:0]  amplitude_address,
  output logic [63:0]  amplitude_write_data,
  input  logic [511:0] amplitude_read_data,

  // Descriptor memory
  output logic         descriptor_enable,
  output logic         descriptor_write,
  output logic [4:0]   descriptor_address,
  output logic [45:0]  descriptor_write_data,
  input  logic [45:0]  descriptor_read_data,

  // Status
  output logic         busy,
  output logic         walk_error,

  // Sample stream s[m]
  output logic         seq_valid,
  output logic [31:0]  seq_sample,
  output logic         seq_pulse_start,
  output logic         seq_segment_start,
  output logic [5:0]   seq_bin,
  output logic [14:0]  seq_phase
);

  localparam int QUEUE_DEPTH = 4;

  // Queue entry: descriptor fields and walk tags
  typedef struct packed {
    logic        first;
    logic        walk_error;
    logic [14:0] phase;
    logic [5:0]  bin;
    logic [11:0] length_minus_one;
    logic [11:0] start;
  } entry_t;

  //--------------------------------------------------------------------------
  // Trigger capture

  // The capture registers feed only the registers behind them.
  logic       slot_full_capture;
  logic [4:0] slot_index_capture;
  logic       entry_valid;
  logic [4:0] entry_index;
  logic [1:0] entry_holdoff;
  logic       entry_started;
  logic       entry_usable;
  logic       release_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full_capture <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      slot_full_capture <= slot_full;
      entry_valid <= slot_full_capture;
    end
  end

  always_ff @(posedge clk) begin
    slot_index_capture <= slot_index;
    entry_index <= slot_index_capture;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_enable <= 1'b0;
    end else begin
      trigger_enable <= configured & ~cfg_abort;
    end
  end

  // After a release, or while the slot is closed, the copies above still
  // show the old entry for up to three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_holdoff <= 2'd3;
    end else if (release_now || !trigger_enable) begin
      entry_holdoff <= 2'd3;
    end else if (entry_holdoff != 2'd0) begin
      entry_holdoff <= entry_holdoff - 2'd1;
    end
  end

  assign entry_usable = entry_valid & (entry_holdoff == 2'd0) & ~entry_started & ~cfg_abort;

  //--------------------------------------------------------------------------
  // Descriptor fetch

  logic [31:0] last_copy;
  logic        fetch_active;
  logic [4:0]  fetch_index;
  logic        fetch_first;
  logic        walk_start;
  logic        fetch_issue;
  logic [4:0]  fetch_address;
  logic        fetch_is_first;
  logic        fetch_walk_end;
  logic        fetch_walk_error;
  logic [2:0]  queue_count;
  logic        consume;
  logic        read1_valid;
  logic        read2_valid;
  logic [1:0]  read1_tags;
  logic [1:0]  read2_tags;
  logic [2:0]  outstanding;

  // Reads in flight count against the queue, so a full queue never drops one.
  assign outstanding = queue_count + {2'd0, read1_valid} + {2'd0, read2_valid} - {2'd0, consume};

  assign walk_start = ~fetch_active & entry_usable;
  assign fetch_address = walk_start ? entry_index : fetch_index;
  assign fetch_is_first = walk_start | fetch_first;
  assign fetch_issue = (walk_start | fetch_active) & ~cfg_abort & (outstanding < 3'(QUEUE_DEPTH));
  assign fetch_walk_end = last_copy[fetch_address] | (fetch_address == 5'd31);
  assign fetch_walk_error = ~last_copy[fetch_address] & (fetch_address == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_abort) begin
      fetch_active <= 1'b0;
      fetch_first <= 1'b0;
      entry_started <= 1'b0;
    end else begin
      if (walk_start) begin
        entry_started <= 1'b1;
      end else if (release_now) begin
        entry_started <= 1'b0;
      end

      if (fetch_issue) begin
        fetch_active <= ~fetch_walk_end;
        fetch_first <= 1'b0;
        fetch_index <= fetch_address + 5'd1;
      end else if (walk_start) begin
        fetch_active <= 1'b1;
        fetch_first <= 1'b1;
        fetch_index <= entry_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_abort) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= fetch_issue;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_tags <= {fetch_is_first, fetch_walk_error};
    read2_tags <= read1_tags;
  end

  //--------------------------------------------------------------------------
  // Descriptor queue

  entry_t                          queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0]  queue_head;
  logic [$clog2(QUEUE_DEPTH)-1:0]  queue_tail;
  entry_t                          arriving;
  entry_t                          head;

  always_comb begin
    arriving.first = read2_tags[1];
    arriving.walk_error = read2_tags[0];
    arriving.phase = descriptor_read_data[44:30];
    arriving.bin = descriptor_read_data[29:24];
    arriving.length_minus_one = descriptor_read_data[23:12];
    arriving.start = descriptor_read_data[11:0];
  end

  assign head = queue[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_abort) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (read2_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (consume) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + {2'd0, read2_valid} - {2'd0, consume};
    end
  end

  always_ff @(posedge clk) begin
    if (read2_valid) begin
      queue[queue_tail] <= arriving;
    end
  end

  //--------------------------------------------------------------------------
  // Sample issue

  logic        playing;
  logic [11:0] play_address;
  logic [11:0] play_remaining;
  logic [5:0]  play_bin;
  logic [14:0] play_phase;
  logic        play_error;
  logic        issue;
  logic [11:0] issue_address;
  logic        issue_segment_start;
  logic        issue_pulse_start;
  logic [5:0]  issue_bin;
  logic [14:0] issue_phase;
  logic        issue_segment_end;
  logic        issue_walk_error;
  logic        issue_read;

  assign consume = ~cfg_abort & ~playing & (queue_count != 3'd0);
  assign issue = consume | (~cfg_abort & playing);
  assign release_now = consume & head.first;

  always_comb begin
    if (playing) begin
      issue_address = play_address;
      issue_segment_start = 1'b0;
      issue_pulse_start = 1'b0;
      issue_bin = play_bin;
      issue_phase = play_phase;
      issue_segment_end = (play_remaining == 12'd1);
      issue_walk_error = play_error;
    end else begin
      issue_address = head.start;
      issue_segment_start = 1'b1;
      issue_pulse_start = head.first;
      issue_bin = head.bin;
      issue_phase = head.phase;
      issue_segment_end = (head.length_minus_one == 12'd0);
      issue_walk_error = head.walk_error;
    end
  end

  // An odd sample right after its even partner reuses the word read for it.
  assign issue_read = issue & (issue_segment_start | ~issue_address[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_abort) begin
      playing <= 1'b0;
    end else if (issue) begin
      playing <= ~issue_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      play_remaining <= head.length_minus_one;
      play_bin <= head.bin;
      play_phase <= head.phase;
      play_error <= head.walk_error;
    end else if (issue) begin
      play_remaining <= play_remaining - 12'd1;
    end
    if (issue) begin
      play_address <= issue_address + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_toggle <= 1'b0;
      walk_error <= 1'b0;
    end else begin
      if (release_now) begin
        release_toggle <= ~release_toggle;
      end
      if (issue && issue_segment_end && issue_walk_error) begin
        walk_error <= 1'b1;
      end else if (issue && issue_pulse_start) begin
        walk_error <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Memory ports and bridge arbitration

  logic       bridge_free;
  logic [2:0] issue_bank;

  assign issue_bank = issue_address[11:9];
  assign bridge_free = bridge_descriptor ? ~fetch_issue
                                         : ~(issue_read && issue_bank == bridge_bank);
  assign bridge_grant = bridge_request & bridge_free;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      amplitude_enable[bank] = 1'b0;
      amplitude_write[bank] = 1'b0;
      amplitude_address[8*bank +: 8] = bridge_row;
      if (issue_read && issue_bank == 3'(bank)) begin
        amplitude_enable[bank] = 1'b1;
        amplitude_address[8*bank +: 8] = issue_address[8:1];
      end else if (bridge_grant && !bridge_descriptor && bridge_bank == 3'(bank)) begin
        amplitude_enable[bank] = 1'b1;
        amplitude_write[bank] = bridge_write;
      end
    end
  end

  assign amplitude_write_data = bridge_write_data;

  assign descriptor_enable = fetch_issue | (bridge_grant & bridge_descriptor);
  assign descriptor_write = ~fetch_issue & bridge_write;
  assign descriptor_address = fetch_issue ? fetch_address : bridge_row[4:0];
  assign descriptor_write_data = bridge_write_data[45:0];

  // Last bits of the descriptors, written with the memory
  always_ff @(posedge clk) begin
    if (bridge_grant && bridge_descriptor && bridge_write) begin
      last_copy[bridge_row[4:0]] <= bridge_write_data[45];
    end
  end

  // Bridge read data, two cycles after the grant
  logic       bridge_read1;
  logic       bridge_read2;
  logic       bridge_read1_descriptor;
  logic       bridge_read2_descriptor;
  logic [2:0] bridge_read1_bank;
  logic [2:0] bridge_read2_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_read1 <= 1'b0;
      bridge_read2 <= 1'b0;
      bridge_read_valid <= 1'b0;
    end else begin
      bridge_read1 <= bridge_grant & ~bridge_write;
      bridge_read2 <= bridge_read1;
      bridge_read_valid <= bridge_read2;
    end
  end

  always_ff @(posedge clk) begin
    bridge_read1_descriptor <= bridge_descriptor;
    bridge_read2_descriptor <= bridge_read1_descriptor;
    bridge_read1_bank <= bridge_bank;
    bridge_read2_bank <= bridge_read1_bank;
    if (bridge_read2) begin
      bridge_read_data <= bridge_read2_descriptor ? {18'd0, descriptor_read_data}
                                                  : amplitude_read_data[64*bridge_read2_bank +: 64];
    end
  end

  //--------------------------------------------------------------------------
  // Sample pipeline: address, macro word, output register

  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage1_read;
  logic        stage2_read;
  logic        stage1_half;
  logic        stage2_half;
  logic [2:0]  stage1_bank;
  logic [2:0]  stage2_bank;
  logic [1:0]  stage1_markers;
  logic [1:0]  stage2_markers;
  logic [5:0]  stage1_bin;
  logic [5:0]  stage2_bin;
  logic [14:0] stage1_phase;
  logic [14:0] stage2_phase;
  logic [63:0] sample_word;
  logic [31:0] odd_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_read <= issue_read;
    stage1_half <= issue_address[0];
    stage1_bank <= issue_bank;
    stage1_markers <= {issue_pulse_start, issue_segment_start};
    stage1_bin <= issue_bin;
    stage1_phase <= issue_phase;
    stage2_read <= stage1_read;
    stage2_half <= stage1_half;
    stage2_bank <= stage1_bank;
    stage2_markers <= stage1_markers;
    stage2_bin <= stage1_bin;
    stage2_phase <= stage1_phase;
  end

  assign sample_word = amplitude_read_data[64*stage2_bank +: 64];

  always_ff @(posedge clk) begin
    if (stage2_valid && stage2_read) begin
      odd_sample <= sample_word[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_sample <= '0;
      seq_pulse_start <= 1'b0;
      seq_segment_start <= 1'b0;
    end else begin
      seq_valid <= stage2_valid;
      seq_pulse_start <= stage2_valid & stage2_markers[1];
      seq_segment_start <= stage2_valid & stage2_markers[0];
      if (!stage2_valid) begin
        seq_sample <= '0;
      end else if (!stage2_read) begin
        seq_sample <= odd_sample;
      end else if (stage2_half) begin
        seq_sample <= sample_word[63:32];
      end else begin
        seq_sample <= sample_word[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    seq_bin <= stage2_bin;
    seq_phase <= stage2_phase;
  end

  //--------------------------------------------------------------------------
  // Status

  // Registered, since it crosses to pclk through a synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= entry_valid | fetch_active | (queue_count != 3'd0) | read1_valid | read2_valid
            | playing | stage1_valid | stage2_valid | seq_valid;
    end
  end

endmodule
