// ============================================================================
// probe_bank.sv : bank partition of the probe engine
// ============================================================================

module probe_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         disp_valid,
  input  logic [63:0]  disp_key,
  input  logic [31:0]  disp_row_id,
  input  logic [4:0]   disp_line,
  input  logic [2:0]   disp_slot,
  input  logic         disp_gen,
  input  logic [6:0]   disp_rob_addr,

  input  logic         fill_valid,
  input  logic [2:0]   fill_slot,
  input  logic [255:0] fill_data,

  output logic         result_valid,
  output logic         result_hit,
  output logic [6:0]   result_rob_addr,
  output logic [31:0]  result_row_id,
  output logic [63:0]  result_payload,
  output logic         release_valid,
  output logic [2:0]   release_slot,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  logic              fill_active;
  logic [7:0]        fill_enable;
  logic [7:0]        fill_address;
  logic [127:0]      even_tuple;
  logic [127:0]      odd_tuple;
  logic [7:0]        slot_gen;

  logic              lookup_issue;
  logic [7:0]        lookup_address;
  logic              lookup_valid;
  logic [63:0]       lookup_key;
  logic [31:0]       lookup_row_id;
  logic [2:0]        lookup_slot;
  logic [6:0]        lookup_rob_addr;

  logic [7:0][127:0] line;

  logic              compare_valid;
  logic              compare_hit;
  logic [6:0]        compare_rob_addr;
  logic [31:0]       compare_row_id;
  logic [63:0]       compare_payload;
  logic [2:0]        compare_slot;

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  bank_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_data     (fill_data),
    .write_active  (fill_active),
    .write_enable  (fill_enable),
    .write_address (fill_address),
    .even_tuple    (even_tuple),
    .odd_tuple     (odd_tuple),
    .slot_gen      (slot_gen)
  );

  // --------------------------------------------------------------------------
  // Dispatch input and queue
  // --------------------------------------------------------------------------

  bank_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .disp_valid      (disp_valid),
    .disp_key        (disp_key),
    .disp_row_id     (disp_row_id),
    .disp_line       (disp_line),
    .disp_slot       (disp_slot),
    .disp_gen        (disp_gen),
    .disp_rob_addr   (disp_rob_addr),
    .slot_gen        (slot_gen),
    .fill_active     (fill_active),
    .lookup_issue    (lookup_issue),
    .lookup_address  (lookup_address),
    .lookup_valid    (lookup_valid),
    .lookup_key      (lookup_key),
    .lookup_row_id   (lookup_row_id),
    .lookup_slot     (lookup_slot),
    .lookup_rob_addr (lookup_rob_addr)
  );

  // --------------------------------------------------------------------------
  // Line store
  // --------------------------------------------------------------------------

  bank_line_store u_line_store (
    .clk           (clk),
    .write_active  (fill_active),
    .write_enable  (fill_enable),
    .write_address (fill_address),
    .even_tuple    (even_tuple),
    .odd_tuple     (odd_tuple),
    .read_enable   (lookup_issue),
    .read_address  (lookup_address),
    .line          (line)
  );

  // --------------------------------------------------------------------------
  // Compare and result
  // --------------------------------------------------------------------------

  bank_compare u_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_row_id    (lookup_row_id),
    .lookup_slot      (lookup_slot),
    .lookup_rob_addr  (lookup_rob_addr),
    .line             (line),
    .compare_valid    (compare_valid),
    .compare_hit      (compare_hit),
    .compare_rob_addr (compare_rob_addr),
    .compare_row_id   (compare_row_id),
    .compare_payload  (compare_payload),
    .compare_slot     (compare_slot)
  );

  bank_result u_result (
    .clk              (clk),
    .rst_n            (rst_n),
    .compare_valid    (compare_valid),
    .compare_hit      (compare_hit),
    .compare_rob_addr (compare_rob_addr),
    .compare_row_id   (compare_row_id),
    .compare_payload  (compare_payload),
    .compare_slot     (compare_slot),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_rob_addr  (result_rob_addr),
    .result_row_id    (result_row_id),
    .result_payload   (result_payload),
    .release_valid    (release_valid),
    .release_slot     (release_slot)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Held low until scan insertion connects the chains.
  assign scan_out = 2'b00;

endmodule
