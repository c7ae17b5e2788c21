// ============================================================================
// bank_fill.sv : fill input register, beat counters, generations
// ============================================================================

module bank_fill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic [2:0]   fill_slot,
  input  logic [255:0] fill_data,

  output logic         write_active,
  output logic [7:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [127:0] even_tuple,
  output logic [127:0] odd_tuple,
  output logic [7:0]   slot_gen
);

  logic            beat_valid;
  logic [2:0]      beat_slot;
  logic [255:0]    beat_data;
  logic [7:0][6:0] beat_count;
  logic [6:0]      beat;

  // --------------------------------------------------------------------------
  // Fill input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_slot <= fill_slot;
    beat_data <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Beat counters and generations
  // --------------------------------------------------------------------------

  assign beat = beat_count[beat_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      slot_gen   <= '0;
    end else if (beat_valid) begin
      beat_count[beat_slot] <= beat + 7'd1;
      if (beat == 7'd127) begin
        slot_gen[beat_slot] <= !slot_gen[beat_slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line-store write
  // --------------------------------------------------------------------------

  assign write_active  = beat_valid;
  assign write_address = {beat_slot, beat[6:2]};
  assign even_tuple    = beat_data[127:0];
  assign odd_tuple     = beat_data[255:128];

  for (genvar position = 0; position < 8; position++) begin : g_position
    assign write_enable[position] = beat_valid && beat[1:0] == 2'(position / 2);
  end

endmodule
