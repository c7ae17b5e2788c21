// ============================================================================
// batcher_control.sv : flush request and idle status
// ============================================================================

module batcher_control (
  input  logic clk,
  input  logic rst_n,

  input  logic cfg_enable,
  input  logic cfg_flush,
  input  logic all_released,
  input  logic accept,
  input  logic active,

  output logic intake_enable,
  output logic flush_clear,
  output logic flush_busy,
  output logic idle
);

  logic flush_busy_next;

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // A request that arrives while one is pending is dropped, including in the
  // cycle in which the pending one completes.
  assign flush_clear     = flush_busy && idle && all_released;
  assign flush_busy_next = flush_busy ? !flush_clear : cfg_flush;
  assign intake_enable   = cfg_enable && !flush_busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else begin
      flush_busy <= flush_busy_next;
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  // Idle is set one cycle after the last stage empties, so it is never high
  // while a probe is inside.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(accept || active);
    end
  end

endmodule
