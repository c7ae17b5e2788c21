// ============================================================================
// engine_retire.sv : in-order retirement and result output
// ============================================================================

module engine_retire (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             core_port_reset_n,

  input  logic             order_valid,
  input  logic [1:0]       order_bank,
  output logic             order_pop,

  input  logic [3:0]       slice_ready,
  input  logic [3:0]       slice_hit,
  input  logic [3:0][31:0] slice_row_id,
  input  logic [3:0][63:0] slice_payload,
  output logic [3:0]       slice_pop,

  output logic             result_valid,
  input  logic             result_ready,
  output logic [31:0]      result_row_id,
  output logic [63:0]      result_payload,

  output logic [3:0]       rob_credit,
  output logic             miss_event,
  output logic             empty
);

  logic        retire;
  logic        retire_hit;
  logic [31:0] retire_row_id;
  logic [63:0] retire_payload;
  logic        output_taken;
  logic        skid_valid;
  logic [31:0] skid_row_id;
  logic [63:0] skid_payload;

  // ==========================================================================
  // Retirement
  // ==========================================================================

  // The decision uses registered state alone. The skid register takes the one
  // result that can arrive while result_ready is low, which keeps result_ready
  // off this path. A miss waits for room as a hit does.
  assign retire    = order_valid && slice_ready[order_bank] && !(result_valid && skid_valid);
  assign order_pop = retire;

  always_comb begin
    slice_pop = 4'd0;
    slice_pop[order_bank] = retire;
  end

  assign retire_hit     = retire && slice_hit[order_bank];
  assign retire_row_id  = slice_row_id[order_bank];
  assign retire_payload = slice_payload[order_bank];
  assign miss_event     = retire && !slice_hit[order_bank];

  // one credit per retired entry
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rob_credit <= 4'd0;
    end else begin
      rob_credit <= slice_pop;
    end
  end

  // ==========================================================================
  // Output register and skid register
  // ==========================================================================

  assign output_taken = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!core_port_reset_n) begin
      result_valid <= 1'b0;
    end else if (!result_valid || output_taken) begin
      result_valid <= skid_valid || retire_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!result_valid || output_taken) begin
      result_row_id  <= skid_valid ? skid_row_id : retire_row_id;
      result_payload <= skid_valid ? skid_payload : retire_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      skid_valid <= 1'b0;
    end else if (!result_valid || output_taken) begin
      skid_valid <= skid_valid && retire_hit;
    end else if (retire_hit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_hit) begin
      skid_row_id  <= retire_row_id;
      skid_payload <= retire_payload;
    end
  end

  assign empty = !result_valid && !skid_valid;

endmodule
