// ============================================================================
// bank_line_store.sv : eight line-store SRAMs, one per tuple position
// ============================================================================

module bank_line_store (
  input  logic              clk,

  input  logic              write_active,
  input  logic [7:0]        write_enable,
  input  logic [7:0]        write_address,
  input  logic [127:0]      even_tuple,
  input  logic [127:0]      odd_tuple,

  input  logic              read_enable,
  input  logic [7:0]        read_address,
  output logic [7:0][127:0] line
);

  logic [7:0]        address;
  logic [1:0][127:0] tuple_pair;

  assign address    = write_active ? write_address : read_address;
  assign tuple_pair = {odd_tuple, even_tuple};

  // --------------------------------------------------------------------------
  // Tuple positions
  // --------------------------------------------------------------------------

  for (genvar position = 0; position < 8; position++) begin : g_position
    pe_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (write_enable[position] || read_enable),
      .write      (write_enable[position]),
      .addr       (address),
      .write_data (tuple_pair[position % 2]),
      .read_data  (line[position])
    );
  end

endmodule
