// ============================================================================
// batcher_probe_buffer.sv : parked probes and their free list
// ============================================================================

module batcher_probe_buffer (
  input  logic         clk,
  input  logic         rst_n,

  output logic         free_available,
  output logic [5:0]   free_index,

  input  logic         write_enable,
  input  logic [127:0] write_data,

  input  logic         read_enable,
  input  logic [5:0]   read_index,
  output logic [127:0] read_data
);

  logic [63:0] free_map;
  logic [63:0] free_map_next;
  logic        returned_valid;
  logic [5:0]  returned_index;
  logic [63:0] returned_map;
  logic [63:0] taken_map;
  logic [63:0] free_map_kept;
  logic [63:0] free_map_taken;
  logic [5:0]  lowest_kept;
  logic [5:0]  lowest_taken;
  logic [5:0]  lowest_free;

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------

  // An entry goes back to the list one cycle after its read, which keeps the
  // read off the path into the priority encoder. The read port holds its
  // word, so the entry can be written again before the probe has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    returned_index <= read_index;
  end

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int position = 7; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return index;
  endfunction

  // Groups of eight keep the encoder at two short priority steps.
  function automatic logic [5:0] lowest_set(input logic [63:0] map);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_lowest;
    logic [2:0]      group;
    for (int index = 0; index < 8; index++) begin
      group_any[index]    = |map[8*index +: 8];
      group_lowest[index] = lowest_of_eight(map[8*index +: 8]);
    end
    group = lowest_of_eight(group_any);
    return {group, group_lowest[group]};
  endfunction

  always_comb begin
    returned_map = '0;
    if (returned_valid) begin
      returned_map[returned_index] = 1'b1;
    end
    taken_map = '0;
    taken_map[free_index] = 1'b1;
  end

  // Both outcomes of the write are encoded first, so the write enable only
  // steers the last multiplexer.
  assign free_map_kept  = free_map | returned_map;
  assign free_map_taken = (free_map & ~taken_map) | returned_map;
  assign free_map_next  = write_enable ? free_map_taken : free_map_kept;
  assign lowest_kept    = lowest_set(free_map_kept);
  assign lowest_taken   = lowest_set(free_map_taken);
  assign lowest_free    = write_enable ? lowest_taken : lowest_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map       <= '1;
      free_available <= 1'b1;
      free_index     <= '0;
    end else begin
      free_map       <= free_map_next;
      free_available <= write_enable ? |free_map_taken : |free_map_kept;
      free_index     <= lowest_free;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  pe_regfile_64x64 u_regfile_low (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (free_index),
    .write_data   (write_data[63:0]),
    .read_enable  (read_enable),
    .read_addr    (read_index),
    .read_data    (read_data[63:0])
  );

  pe_regfile_64x64 u_regfile_high (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (free_index),
    .write_data   (write_data[127:64]),
    .read_enable  (read_enable),
    .read_addr    (read_index),
    .read_data    (read_data[127:64])
  );

endmodule
