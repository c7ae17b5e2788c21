// ============================================================================
// bank_dispatch.sv : bank input register, queue and lookup issue
// ============================================================================

module bank_dispatch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        disp_valid,
  input  logic [63:0] disp_key,
  input  logic [31:0] disp_row_id,
  input  logic [4:0]  disp_line,
  input  logic [2:0]  disp_slot,
  input  logic        disp_gen,
  input  logic [6:0]  disp_rob_addr,

  input  logic [7:0]  slot_gen,
  input  logic        fill_active,

  output logic        lookup_issue,
  output logic [7:0]  lookup_address,

  output logic        lookup_valid,
  output logic [63:0] lookup_key,
  output logic [31:0] lookup_row_id,
  output logic [2:0]  lookup_slot,
  output logic [6:0]  lookup_rob_addr
);

  typedef struct packed {
    logic [6:0]  rob_addr;
    logic        gen;
    logic [2:0]  slot;
    logic [4:0]  line;
    logic [31:0] row_id;
    logic [63:0] key;
  } probe_entry_t;

  logic         input_valid;
  probe_entry_t input_entry;
  logic         queue_empty;
  logic         head_valid;
  probe_entry_t head_entry;
  probe_entry_t candidate;
  logic         candidate_valid;
  logic         generation_ready;
  logic         queue_push;
  logic         queue_pop;

  // --------------------------------------------------------------------------
  // Bank input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_entry.rob_addr <= disp_rob_addr;
    input_entry.gen      <= disp_gen;
    input_entry.slot     <= disp_slot;
    input_entry.line     <= disp_line;
    input_entry.row_id   <= disp_row_id;
    input_entry.key      <= disp_key;
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  bank_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push),
    .push_entry (input_entry),
    .pop        (queue_pop),
    .empty      (queue_empty),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  // --------------------------------------------------------------------------
  // Lookup issue
  // --------------------------------------------------------------------------

  // The input register bypasses the queue only while the queue is empty, so
  // probes look up in arrival order.
  assign candidate        = queue_empty ? input_entry : head_entry;
  assign candidate_valid  = queue_empty ? input_valid : head_valid;
  assign generation_ready = slot_gen[candidate.slot] == candidate.gen;

  assign lookup_issue   = candidate_valid && generation_ready && !fill_active;
  assign lookup_address = {candidate.slot, candidate.line};

  assign queue_pop  = lookup_issue && !queue_empty;
  assign queue_push = input_valid && !(lookup_issue && queue_empty);

  // --------------------------------------------------------------------------
  // Lookup register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    lookup_key      <= candidate.key;
    lookup_row_id   <= candidate.row_id;
    lookup_slot     <= candidate.slot;
    lookup_rob_addr <= candidate.rob_addr;
  end

endmodule
