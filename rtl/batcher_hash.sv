// ============================================================================
// batcher_hash.sv : CRC-32C of the key in two stages
// ============================================================================

module batcher_hash (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_take,
  input  logic [63:0] in_key,
  input  logic [31:0] in_row_id,
  input  logic [4:0]  in_table_bits,

  output logic        out_valid,
  input  logic        out_take,
  output logic [26:0] out_bucket,
  output logic [4:0]  out_line,
  output logic [63:0] out_key,
  output logic [31:0] out_row_id,

  output logic        busy
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  logic        first_valid;
  logic [63:0] first_key;
  logic [31:0] first_row_id;
  logic [4:0]  first_table_bits;
  logic [31:0] first_remainder;
  logic        first_load;
  logic        second_load;
  logic [31:0] hash;
  logic [26:0] bucket_mask;

  // --------------------------------------------------------------------------
  // CRC matrices
  // --------------------------------------------------------------------------

  // Remainder of one word after 32 steps of the reflected register, starting
  // from the given value and followed by the given number of zero steps.
  function automatic logic [31:0] crc_steps(input logic [31:0] start, input logic [31:0] word, input int zero_steps);
    logic [31:0] crc;
    crc = start;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc = (crc >> 1) ^ (POLYNOMIAL & {32{crc[0] ^ word[bit_index]}});
    end
    for (int bit_index = 0; bit_index < zero_steps; bit_index++) begin
      crc = (crc >> 1) ^ (POLYNOMIAL & {32{crc[0]}});
    end
    return crc;
  endfunction

  // Row r holds the word bits that feed remainder bit r. Each remainder bit
  // is then one balanced XOR tree, because a stepwise loop maps to a chain.
  // The 32 rows are kept in one flat vector (row r in bits 32r+31 to 32r),
  // because Icarus takes no packed array parameter.
  function automatic logic [1023:0] crc_rows(input int zero_steps);
    logic [1023:0] rows;
    logic [31:0]   column;
    for (int word_bit = 0; word_bit < 32; word_bit++) begin
      column = crc_steps(32'd0, 32'd1 << word_bit, zero_steps);
      for (int row = 0; row < 32; row++) begin
        rows[32*row + word_bit] = column[row];
      end
    end
    return rows;
  endfunction

  // The high word is the last four bytes in the stream, so it starts from a
  // zero register. The initial value and the low word are carried on through
  // the 32 bit positions of the high word.
  localparam logic [1023:0] HIGH_ROWS    = crc_rows(0);
  localparam logic [1023:0] LOW_ROWS     = crc_rows(32);
  localparam logic [31:0]   LOW_CONSTANT = crc_steps(32'hFFFFFFFF, 32'd0, 32);

  function automatic logic [31:0] fold(input logic [1023:0] rows, input logic [31:0] word);
    logic [31:0] remainder;
    for (int row = 0; row < 32; row++) begin
      remainder[row] = ^(rows[32*row +: 32] & word);
    end
    return remainder;
  endfunction

  // --------------------------------------------------------------------------
  // Stall control
  // --------------------------------------------------------------------------

  assign second_load = !out_valid || out_take;
  assign first_load  = !first_valid || second_load;
  assign in_take     = first_load;
  assign busy        = first_valid || out_valid;

  // --------------------------------------------------------------------------
  // Stage 1, high word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (first_load) begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_load && in_valid) begin
      first_key        <= in_key;
      first_row_id     <= in_row_id;
      first_table_bits <= in_table_bits;
      first_remainder  <= fold(HIGH_ROWS, in_key[63:32]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, low word, bucket and line
  // --------------------------------------------------------------------------

  assign hash = ~(first_remainder ^ fold(LOW_ROWS, first_key[31:0]) ^ LOW_CONSTANT);

  always_comb begin
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      bucket_mask[bit_index] = 5'(bit_index) < first_table_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (second_load) begin
      out_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load && first_valid) begin
      out_bucket <= hash[31:5] & bucket_mask;
      out_line   <= hash[4:0];
      out_key    <= first_key;
      out_row_id <= first_row_id;
    end
  end

endmodule
