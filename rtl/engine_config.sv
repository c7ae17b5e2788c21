// ============================================================================
// engine_config.sv : configuration registers and flush request on clk
// ============================================================================

module engine_config (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        control_enable,
  input  logic [4:0]  control_table_bits,
  input  logic [31:0] control_table_base,
  input  logic        flush_request,
  input  logic        flush_busy,

  output logic        cfg_enable,
  output logic [4:0]  cfg_table_bits,
  output logic [31:0] cfg_table_base,
  output logic        cfg_flush,
  output logic        flush_core_pending
);

  logic flush_request_seen;

  // configuration to the batcher
  always_ff @(posedge clk) begin
    cfg_enable     <= control_enable;
    cfg_table_bits <= control_table_bits;
    cfg_table_base <= control_table_base;
  end

  // The request lasts one reg_clk cycle, which is two clk cycles, so its
  // first clk cycle alone makes the pulse.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flush_request_seen <= 1'b0;
      cfg_flush          <= 1'b0;
    end else begin
      flush_request_seen <= flush_request;
      cfg_flush          <= flush_request && !flush_request_seen;
    end
  end

  // pending until the batcher reports its own flush
  assign flush_core_pending = flush_request_seen || cfg_flush || flush_busy;

endmodule
