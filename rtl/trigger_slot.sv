// One-entry trigger slot on clk_dac. trig_ready is the registered empty flag,
// so it falls in the cycle after an acceptance. The sequencer samples a copy
// of the slot on clk_q and answers with a release toggle once the pulse
// starts; trigger_enable from clk_q empties the slot and closes it while the
// converter side is unconfigured or ABORT is set.
module trigger_slot (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       q_edge_next,
  input  logic       trig_valid,
  input  logic [4:0] trig_index,
  output logic       trig_ready,
  input  logic       release_toggle,
  input  logic       trigger_enable,
  output logic       slot_full,
  output logic [4:0] slot_index
);

  // Crossings from clk_q, captured away from clk_q edges
  logic release_capture;
  logic release_stage;
  logic release_last;
  logic enable_capture;
  logic enable_stage;
  logic release_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_capture <= 1'b0;
      enable_capture <= 1'b0;
    end else if (!q_edge_next) begin
      release_capture <= release_toggle;
      enable_capture <= trigger_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_stage <= 1'b0;
      release_last <= 1'b0;
      enable_stage <= 1'b0;
    end else begin
      release_stage <= release_capture;
      release_last <= release_stage;
      enable_stage <= enable_capture;
    end
  end

  assign release_event = release_stage ^ release_last;

  // Slot and handshake
  logic       accept;
  logic       pending;
  logic       pending_next;
  logic [4:0] pending_index;
  logic [4:0] pending_index_next;

  assign accept = trig_valid & trig_ready;

  always_comb begin
    pending_next = enable_stage & (accept | (pending & ~release_event));
    pending_index_next = accept ? trig_index : pending_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      trig_ready <= 1'b0;
    end else begin
      pending <= pending_next;
      trig_ready <= enable_stage & ~pending_next;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= pending_index_next;
  end

  // Copy for clk_q. It never changes on a clk_q edge, so clk_q samples a
  // settled value whatever the order of the two clock trees. An entry
  // accepted on a clk_q edge is therefore seen on the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
    end else if (!q_edge_next) begin
      slot_full <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!q_edge_next) begin
      slot_index <= pending_index_next;
    end
  end

endmodule
