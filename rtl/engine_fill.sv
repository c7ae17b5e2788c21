// ============================================================================
// engine_fill.sv : bucket input register and fill spine
// ============================================================================

module engine_fill (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         core_port_reset_n,

  input  logic         bucket_valid,
  output logic         bucket_ready,
  input  logic [255:0] bucket_data,
  input  logic [1:0]   bucket_bank,
  input  logic [2:0]   bucket_slot,

  output logic         beat_taken,
  output logic         beat_valid,
  output logic [4:0]   beat_target,
  input  logic         beat_accept,
  output logic         beat_drop_event,

  output logic [3:0]   fill_valid,
  output logic [2:0]   fill_slot_west,
  output logic [255:0] fill_data_west,
  output logic [2:0]   fill_slot_east,
  output logic [255:0] fill_data_east
);

  logic [255:0] beat_data;
  logic [3:0]   west_valid;
  logic [1:0]   east_valid;

  // ready follows the core reset alone
  (* keep *)
  always_ff @(posedge clk) begin
    bucket_ready <= core_port_reset_n;
  end

  assign beat_taken = bucket_valid && bucket_ready;

  // ==========================================================================
  // Bucket input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    beat_target <= {bucket_bank, bucket_slot};
    beat_data   <= bucket_data;
  end

  // The drop is registered here, so that the wire to the counters by the
  // register block follows a register rather than the slot lookup.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      beat_drop_event <= 1'b0;
    end else begin
      beat_drop_event <= beat_valid && !beat_accept;
    end
  end

  // ==========================================================================
  // Fill spine
  // ==========================================================================

  // west register, one valid per bank
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      west_valid <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        west_valid[bank] <= beat_accept && (beat_target[4:3] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_west <= beat_target[2:0];
    fill_data_west <= beat_data;
  end

  // east register for banks 1 and 3
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      east_valid <= 2'd0;
    end else begin
      east_valid <= {west_valid[3], west_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_east <= fill_slot_west;
    fill_data_east <= fill_data_west;
  end

  assign fill_valid = {east_valid[1], west_valid[2], east_valid[0], west_valid[0]};

endmodule
