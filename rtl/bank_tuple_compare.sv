// ============================================================================
// bank_tuple_compare.sv : key compare and payload gate, one tuple
// ============================================================================

module bank_tuple_compare (
  input  logic [127:0] tuple,
  input  logic [63:0]  probe_key,
  output logic         match,
  output logic [63:0]  payload
);

  assign match   = tuple[63:0] == probe_key;
  assign payload = tuple[127:64] & {64{match}};

endmodule
