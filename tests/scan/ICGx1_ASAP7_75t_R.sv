// ============================================================================
// ICGx1_ASAP7_75t_R.sv : simulation model of the kit clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  // enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = ENA || SE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
