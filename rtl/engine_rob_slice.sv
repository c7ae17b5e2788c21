// ============================================================================
// engine_rob_slice.sv : reorder-buffer slice with head prefetch
// ============================================================================

module engine_rob_slice (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        write_valid,
  input  logic        write_hit,
  input  logic [6:0]  write_addr,
  input  logic [31:0] write_row_id,
  input  logic [63:0] write_payload,

  input  logic        pop,
  output logic        head_ready,
  output logic        head_hit,
  output logic [31:0] head_row_id,
  output logic [63:0] head_payload
);

  localparam int ENTRY_WIDTH = 97;

  logic                   stage_valid;
  logic [6:0]             stage_addr;
  logic [ENTRY_WIDTH-1:0] stage_entry;
  logic [127:0]           entry_valid;
  logic [6:0]             read_pointer;
  logic                   read_issue;
  logic [63:0]            payload_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            tag_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_WIDTH-1:0] returned_entry;
  logic                   head_full;
  logic                   word_held;
  logic                   word_to_head;
  logic [ENTRY_WIDTH-1:0] head_register;
  logic [ENTRY_WIDTH-1:0] head_entry;

  // ==========================================================================
  // Write register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_addr  <= write_addr;
    stage_entry <= {write_hit, write_row_id, write_payload};
  end

  // ==========================================================================
  // Entry store
  // ==========================================================================

  pe_regfile_128x64 u_payload_file (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_addr   (stage_addr),
    .write_data   (stage_entry[63:0]),
    .read_enable  (read_issue),
    .read_addr    (read_pointer),
    .read_data    (payload_word)
  );

  pe_regfile_128x64 u_tag_file (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_addr   (stage_addr),
    .write_data   ({31'd0, stage_entry[96:64]}),
    .read_enable  (read_issue),
    .read_addr    (read_pointer),
    .read_data    (tag_word)
  );

  assign returned_entry = {tag_word[32:0], payload_word};

  // An entry is read only once its valid bit is set, which is one cycle after
  // its write, so the read never meets the write of the same address.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      entry_valid <= 128'd0;
    end else begin
      for (int entry = 0; entry < 128; entry++) begin
        if (stage_valid && (stage_addr == 7'(entry))) begin
          entry_valid[entry] <= 1'b1;
        end else if (read_issue && (read_pointer == 7'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Head prefetch
  // ==========================================================================

  // The macro output is the second place of a two-entry prefetch. It holds
  // its word while no read is issued, so a word waiting there needs no copy.
  assign read_issue = entry_valid[read_pointer] && !(head_full && word_held);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_pointer <= 7'd0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // a held word moves to the head register unless it is popped straight away
  assign word_to_head = word_held && (head_full == pop);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_full <= 1'b0;
      word_held <= 1'b0;
    end else begin
      head_full <= word_to_head || (head_full && !pop);
      word_held <= read_issue || (word_held && head_full && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (word_to_head) begin
      head_register <= returned_entry;
    end
  end

  assign head_entry   = head_full ? head_register : returned_entry;
  assign head_ready   = head_full || word_held;
  assign head_hit     = head_entry[96];
  assign head_row_id  = head_entry[95:64];
  assign head_payload = head_entry[63:0];

endmodule
