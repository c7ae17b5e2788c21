// ============================================================================
// SDFHx1_ASAP7_75t_L.sv : simulation model of the kit scan flop
// ============================================================================

`timescale 1ps/1ps

module SDFHx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK) begin
    state <= SE ? SI : D;
  end

  // The clock tree has no delay in simulation, so a flop behind more
  // buffers would see its neighbour's new value. QN changes 1 ps after
  // the edge to avoid that race.
  assign #1 QN = !state;

endmodule
