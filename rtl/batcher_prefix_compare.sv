// ============================================================================
// batcher_prefix_compare.sv : parallel-prefix magnitude comparator
// ============================================================================

module batcher_prefix_compare #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater,
  output logic             less
);

  localparam int GROUPS = (WIDTH + 1) / 2;
  localparam int PADDED = 2 * GROUPS;
  localparam int LEVELS = $clog2(GROUPS);

  logic [PADDED-1:0]             a_padded;
  logic [PADDED-1:0]             b_padded;
  logic [PADDED-1:0]             differ;
  logic [GROUPS-1:0]             group_equal;
  logic [LEVELS:0][GROUPS-1:0]   prefix;
  logic [GROUPS:0]               higher_equal;
  logic [PADDED-1:0]             decide;
  logic [PADDED-1:0]             left_bus;
  logic [PADDED-1:0]             right_bus;

  assign a_padded = PADDED'(a);
  assign b_padded = PADDED'(b);

  // bitwise difference
  assign differ = a_padded ^ b_padded;

  // two-bit group equality
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_equal[group] = !(differ[2*group+1] || differ[2*group]);
    end
  end

  // equality of every group from the top down to each group
  assign prefix[0] = group_equal;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      if (group + (1 << level) < GROUPS) begin : g_combine
        assign prefix[level+1][group] = prefix[level][group] && prefix[level][group + (1 << level)];
      end else begin : g_pass
        assign prefix[level+1][group] = prefix[level][group];
      end
    end
  end

  assign higher_equal = {1'b1, prefix[LEVELS]};

  // first differing bit
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      decide[2*group+1] = higher_equal[group+1] && differ[2*group+1];
      decide[2*group]   = higher_equal[group+1] && !differ[2*group+1] && differ[2*group];
    end
  end

  // left and right buses
  assign left_bus  = decide & a_padded;
  assign right_bus = decide & b_padded;

  assign greater = |left_bus;
  assign less    = |right_bus;

endmodule
