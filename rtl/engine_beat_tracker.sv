// ============================================================================
// engine_beat_tracker.sv : owed beats and fetches outstanding per slot
// ============================================================================

module engine_beat_tracker (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       full_reset,

  input  logic       fetch_taken,
  input  logic [4:0] fetch_target,
  input  logic       beat_taken,

  input  logic       beat_valid,
  input  logic [4:0] beat_target,
  output logic       beat_accept,

  output logic       fetch_hold,
  output logic       owed_active
);

  // at most 32 slots of 128 beats are owed
  localparam int OWED_WIDTH = 13;

  logic                  fetch_captured;
  logic [4:0]            fetch_target_captured;
  logic                  beat_captured;
  logic [OWED_WIDTH-1:0] owed_count;
  logic                  dropping;
  logic [31:0]           outstanding;
  logic [6:0]            beats_arrived [32];
  logic [6:0]            beats_selected;
  logic                  beat_outstanding;
  logic                  beat_last;

  // ==========================================================================
  // Owed beats
  // ==========================================================================

  // These flops have no reset because transfers in the first cycles of a core
  // reset must still reach the owed count.
  always_ff @(posedge clk) begin
    fetch_captured        <= fetch_taken;
    fetch_target_captured <= fetch_target;
    beat_captured         <= beat_taken;
  end

  always_ff @(posedge clk) begin
    if (full_reset) begin
      owed_count <= '0;
    end else if (fetch_captured && beat_captured) begin
      owed_count <= owed_count + OWED_WIDTH'(127);
    end else if (fetch_captured) begin
      owed_count <= owed_count + OWED_WIDTH'(128);
    end else if (beat_captured && (owed_count != '0)) begin
      owed_count <= owed_count - OWED_WIDTH'(1);
    end
  end

  // drop every beat while a core reset has left beats owed
  always_ff @(posedge clk) begin
    if (full_reset) begin
      dropping <= 1'b0;
    end else begin
      dropping <= (!core_reset_n || dropping) && (owed_count != '0);
    end
  end

  assign fetch_hold  = dropping;
  assign owed_active = dropping;

  // ==========================================================================
  // Slot table
  // ==========================================================================

  assign beats_selected   = beats_arrived[beat_target];
  assign beat_outstanding = outstanding[beat_target];
  assign beat_last        = beats_selected == 7'd127;
  assign beat_accept      = beat_valid && beat_outstanding && !dropping;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      outstanding <= 32'd0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (fetch_captured && (fetch_target_captured == 5'(slot))) begin
          outstanding[slot] <= 1'b1;
        end else if (beat_accept && beat_last && (beat_target == 5'(slot))) begin
          outstanding[slot] <= 1'b0;
        end
      end
    end
  end

  // counts start at zero with their fetch, so they need no reset
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 32; slot++) begin
      if (fetch_captured && (fetch_target_captured == 5'(slot))) begin
        beats_arrived[slot] <= 7'd0;
      end else if (beat_accept && (beat_target == 5'(slot))) begin
        beats_arrived[slot] <= beats_selected + 7'd1;
      end
    end
  end

endmodule
