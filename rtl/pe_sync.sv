// ============================================================================
// pe_sync.sv : two-flop synchronizer
// ============================================================================

module pe_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // no reset: the input is itself the reset that this chain synchronizes
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out    <= first_stage;
  end

endmodule
