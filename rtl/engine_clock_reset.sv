// ============================================================================
// engine_clock_reset.sv : register clock gate and reset distribution
// ============================================================================

module engine_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic reg_phase,
  input  logic test_mode,
  output logic reg_clk,
  output logic core_reset_n,
  output logic batcher_reset_n,
  output logic core_port_reset_n,
  output logic register_reset_n,
  output logic register_port_reset_n
);

  // register clock
  pe_clock_gate u_register_clock_gate (
    .clk         (clk),
    .enable      (reg_phase),
    .test_enable (test_mode),
    .gated_clk   (reg_clk)
  );

  // Port handshake flops are reset by the synchronizer output, one cycle
  // ahead of the distribution register, so their ready and valid outputs fall
  // at the third edge after the reset pin falls.
  pe_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_port_reset_n)
  );

  // The port registers beside the west pins take the same input as this one,
  // and synthesis would merge them into it unless all are kept.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_n <= core_port_reset_n;
  end

  // The batcher's reset has a register of its own, placed beside its pin,
  // so that the batcher's own reset tree has the cycle. It falls and rises
  // with core_reset_n.
  (* keep *)
  always_ff @(posedge clk) begin
    batcher_reset_n <= core_port_reset_n;
  end

  // register reset
  pe_sync u_register_sync (
    .clk      (reg_clk),
    .async_in (reg_rst_n),
    .sync_out (register_port_reset_n)
  );

  always_ff @(posedge reg_clk) begin
    register_reset_n <= register_port_reset_n;
  end

endmodule
