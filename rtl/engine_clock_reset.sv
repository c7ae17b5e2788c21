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
  output logic register_port_reset_n,
  output logic full_reset
);

  logic       register_pin_seen_n;
  logic [6:0] overlap_history;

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

  // full reset
  // The overlap of the two pins is measured on clk, through a second
  // synchronizer of reg_rst_n beside the core one. The distributed register
  // reset reaches the core 2 to 3 cycles after the core reset, so their
  // overlap is not the overlap at the pins.
  pe_sync u_full_reset_sync (
    .clk      (clk),
    .async_in (reg_rst_n),
    .sync_out (register_pin_seen_n)
  );

  // A shift register rather than a counter, so that power-up values leave
  // it within seven cycles.
  always_ff @(posedge clk) begin
    overlap_history <= {overlap_history[5:0], !core_port_reset_n && !register_pin_seen_n};
  end

  assign full_reset = &overlap_history;

endmodule
