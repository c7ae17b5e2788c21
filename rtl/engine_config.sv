// ============================================================================
// engine_config.sv : configuration registers and flush request on clk
// ============================================================================

module engine_config (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_port_reset_n,

  input  logic        control_enable,
  input  logic [4:0]  control_table_bits,
  input  logic [31:0] control_table_base,
  input  logic        flush_request,
  input  logic        flush_busy,
  input  logic        engine_idle,

  output logic        cfg_enable,
  output logic        cfg_intake_allowed,
  output logic [4:0]  cfg_table_bits,
  output logic [31:0] cfg_table_base,
  output logic        cfg_flush,
  output logic        flush_core_pending
);

  logic        flush_request_seen;
  logic        flush_pulse_seen;
  logic        flush_busy_seen;
  logic        enable_crossing;
  logic [4:0]  table_bits_crossing;
  logic [31:0] table_base_crossing;
  logic        intake_open_copy;
  logic [2:0]  intake_closed_seen;
  logic        base_load;
  logic [31:0] base_in_force;

  // configuration to the batcher
  // The first stage stays by the register block and the second by the
  // batcher.
  always_ff @(posedge clk) begin
    enable_crossing     <= control_enable;
    table_bits_crossing <= control_table_bits;
    table_base_crossing <= control_table_base;
    cfg_enable          <= enable_crossing;
    cfg_table_bits      <= table_bits_crossing;
  end

  // base in force
  // The batcher adds TABLE_BASE when it forms a fetch, which may be long
  // after the probe was taken, so its copy changes only while no probe is
  // inside. Intake stays closed while the copy differs from the register.
  // The idle status lags an acceptance by two cycles, so the copy also
  // waits for intake to have been closed for four.

  // Intake follows ENABLE and the compare one stage after the register, so
  // a write closes it from the third edge. The intake register beside the
  // west pins has a kept twin here, so that the load logic does not pull
  // that register away from the pins.
  always_ff @(posedge clk) begin
    cfg_intake_allowed <= control_enable && (base_in_force == control_table_base);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    intake_open_copy <= core_port_reset_n && cfg_intake_allowed;
  end

  always_ff @(posedge clk) begin
    intake_closed_seen <= {intake_closed_seen[1:0], !intake_open_copy};
    base_load          <= engine_idle && !intake_open_copy && (&intake_closed_seen);
  end

  // The batcher's copy drives its pins alone, so that placement holds it
  // beside them. Both copies are kept, or synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (base_load) begin
      cfg_table_base <= table_base_crossing;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (base_load) begin
      base_in_force <= table_base_crossing;
    end
  end

  // The request lasts one reg_clk cycle, which is two clk cycles, so its
  // first clk cycle alone makes the pulse.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flush_request_seen <= 1'b0;
      cfg_flush          <= 1'b0;
      flush_pulse_seen   <= 1'b0;
      flush_busy_seen    <= 1'b0;
    end else begin
      flush_request_seen <= flush_request;
      cfg_flush          <= flush_request && !flush_request_seen;
      flush_pulse_seen   <= cfg_flush;
      flush_busy_seen    <= flush_busy;
    end
  end

  // Pending until the batcher reports its own flush. Its flush_busy is
  // registered here, beside the batcher, and the delayed pulse covers the
  // cycle that register adds.
  assign flush_core_pending = flush_request_seen || cfg_flush || flush_pulse_seen || flush_busy_seen;

endmodule
