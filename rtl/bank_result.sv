// ============================================================================
// bank_result.sv : bank result register and release
// ============================================================================

module bank_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        compare_valid,
  input  logic        compare_hit,
  input  logic [6:0]  compare_rob_addr,
  input  logic [31:0] compare_row_id,
  input  logic [63:0] compare_payload,
  input  logic [2:0]  compare_slot,

  output logic        result_valid,
  output logic        result_hit,
  output logic [6:0]  result_rob_addr,
  output logic [31:0] result_row_id,
  output logic [63:0] result_payload,
  output logic        release_valid,
  output logic [2:0]  release_slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_hit      <= compare_hit;
    result_rob_addr <= compare_rob_addr;
    result_row_id   <= compare_row_id;
    result_payload  <= compare_payload;
    release_slot    <= compare_slot;
  end

  assign release_valid = result_valid;

endmodule
