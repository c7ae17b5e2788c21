// ============================================================================
// bank_compare.sv : line compare, payload select, compare register
// ============================================================================

module bank_compare (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lookup_valid,
  input  logic [63:0]       lookup_key,
  input  logic [31:0]       lookup_row_id,
  input  logic [2:0]        lookup_slot,
  input  logic [6:0]        lookup_rob_addr,
  input  logic [7:0][127:0] line,

  output logic              compare_valid,
  output logic              compare_hit,
  output logic [6:0]        compare_rob_addr,
  output logic [31:0]       compare_row_id,
  output logic [63:0]       compare_payload,
  output logic [2:0]        compare_slot
);

  logic [7:0]       match;
  logic [7:0][63:0] gated_payload;
  logic [63:0]      selected_payload;

  // --------------------------------------------------------------------------
  // Tuple compares
  // --------------------------------------------------------------------------

  for (genvar position = 0; position < 8; position++) begin : g_position
    bank_tuple_compare u_tuple_compare (
      .tuple     (line[position]),
      .probe_key (lookup_key),
      .match     (match[position]),
      .payload   (gated_payload[position])
    );
  end

  // --------------------------------------------------------------------------
  // Payload select
  // --------------------------------------------------------------------------

  // Each position gates its own payload with its match, so the select is an
  // OR and a miss gives 0.
  always_comb begin
    selected_payload = '0;
    for (int position = 0; position < 8; position++) begin
      selected_payload = selected_payload | gated_payload[position];
    end
  end

  // --------------------------------------------------------------------------
  // Compare register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_hit      <= |match;
    compare_rob_addr <= lookup_rob_addr;
    compare_row_id   <= lookup_row_id;
    compare_payload  <= selected_payload;
    compare_slot     <= lookup_slot;
  end

endmodule
