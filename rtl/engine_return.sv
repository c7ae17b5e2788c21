// ============================================================================
// engine_return.sv : result return spine and release registers
// ============================================================================

module engine_return (
  input  logic             clk,
  input  logic             core_reset_n,

  input  logic [3:0]       bank_result_valid,
  input  logic [3:0]       bank_result_hit,
  input  logic [3:0][6:0]  bank_result_rob_addr,
  input  logic [3:0][31:0] bank_result_row_id,
  input  logic [3:0][63:0] bank_result_payload,
  input  logic [3:0]       bank_release_valid,
  input  logic [3:0][2:0]  bank_release_slot,

  output logic [3:0]       slice_write_valid,
  output logic [3:0]       slice_write_hit,
  output logic [3:0][6:0]  slice_write_addr,
  output logic [3:0][31:0] slice_write_row_id,
  output logic [3:0][63:0] slice_write_payload,

  output logic [3:0]       release_valid,
  output logic [11:0]      release_slot
);

  logic [1:0]       spine_valid;
  logic [1:0]       spine_hit;
  logic [1:0][6:0]  spine_rob_addr;
  logic [1:0][31:0] spine_row_id;
  logic [1:0][63:0] spine_payload;
  logic [1:0]       release_east_valid;
  logic [1:0][2:0]  release_east_slot;

  // ==========================================================================
  // Return spine, west banks 0 and 2
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      spine_valid <= 2'd0;
    end else begin
      spine_valid <= {bank_result_valid[2], bank_result_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    spine_hit      <= {bank_result_hit[2], bank_result_hit[0]};
    spine_rob_addr <= {bank_result_rob_addr[2], bank_result_rob_addr[0]};
    spine_row_id   <= {bank_result_row_id[2], bank_result_row_id[0]};
    spine_payload  <= {bank_result_payload[2], bank_result_payload[0]};
  end

  // ==========================================================================
  // Slice write inputs
  // ==========================================================================

  // east banks 1 and 3 go straight to their write registers
  assign slice_write_valid   = {bank_result_valid[3], spine_valid[1], bank_result_valid[1], spine_valid[0]};
  assign slice_write_hit     = {bank_result_hit[3], spine_hit[1], bank_result_hit[1], spine_hit[0]};
  assign slice_write_addr    = {bank_result_rob_addr[3], spine_rob_addr[1], bank_result_rob_addr[1], spine_rob_addr[0]};
  assign slice_write_row_id  = {bank_result_row_id[3], spine_row_id[1], bank_result_row_id[1], spine_row_id[0]};
  assign slice_write_payload = {bank_result_payload[3], spine_payload[1], bank_result_payload[1], spine_payload[0]};

  // ==========================================================================
  // Releases to the batcher
  // ==========================================================================

  // east banks take one more register on the way west
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      release_east_valid <= 2'd0;
    end else begin
      release_east_valid <= {bank_release_valid[3], bank_release_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    release_east_slot <= {bank_release_slot[3], bank_release_slot[1]};
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      release_valid <= 4'd0;
    end else begin
      release_valid <= {release_east_valid[1], bank_release_valid[2], release_east_valid[0], bank_release_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= {release_east_slot[1], bank_release_slot[2], release_east_slot[0], bank_release_slot[0]};
  end

endmodule
