// ============================================================================
// pe_model_pkg.sv : reference model of the probe engine
// ============================================================================

package pe_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int          BANKS           = 4;
  localparam int          SLOTS           = 8;
  localparam int          LINES           = 32;
  localparam int          TUPLES_PER_LINE = 8;
  localparam int          BEATS           = 128;
  localparam int          BUCKET_WIDTH    = 27;
  localparam logic [31:0] CRC_POLY        = 32'h82F63B78;

  // ==========================================================================
  // Hash
  // ==========================================================================

  function automatic logic [31:0] crc32c(input logic [63:0] key);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 64; i++) begin
      if (crc[0] ^ key[i]) begin
        crc = (crc >> 1) ^ CRC_POLY;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // CRC-32C of a byte string, for the check value of the standard
  function automatic logic [31:0] crc32c_bytes(input byte unsigned data[]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[n]) begin
      for (int i = 0; i < 8; i++) begin
        if (crc[0] ^ data[n][i]) begin
          crc = (crc >> 1) ^ CRC_POLY;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  // One CRC step undone. The polynomial has bit 31 set, so bit 31 of the
  // register after a step is the bit that was shifted out.
  function automatic logic [31:0] crc_step_back(input logic [31:0] crc, input logic data_bit);
    logic [31:0] previous;
    if (crc[31]) begin
      previous = ((crc ^ CRC_POLY) << 1) | 32'd1;
    end else begin
      previous = crc << 1;
    end
    return previous ^ {31'd0, data_bit};
  endfunction

  // Key with the given high word whose hash is the given value. The low word
  // enters the register before any shift, so it is recovered by running the
  // register back over the high word and then over 32 zero bits.
  function automatic logic [63:0] key_for_hash(input logic [31:0] hash, input logic [31:0] high_word);
    logic [31:0] crc;
    crc = ~hash;
    for (int i = 63; i >= 32; i--) begin
      crc = crc_step_back(crc, high_word[i - 32]);
    end
    for (int i = 31; i >= 0; i--) begin
      crc = crc_step_back(crc, 1'b0);
    end
    return {high_word, crc ^ 32'hFFFFFFFF};
  endfunction

  // ==========================================================================
  // Bucket and line split
  // ==========================================================================

  function automatic logic [26:0] bucket_mask(input logic [4:0] table_bits);
    if (table_bits >= 5'd27) begin
      return {27{1'b1}};
    end
    return (27'd1 << table_bits) - 27'd1;
  endfunction

  function automatic logic [26:0] bucket_of_hash(input logic [31:0] hash, input logic [4:0] table_bits);
    return hash[31:5] & bucket_mask(table_bits);
  endfunction

  function automatic logic [4:0] line_of_hash(input logic [31:0] hash);
    return hash[4:0];
  endfunction

  function automatic logic [26:0] bucket_of_key(input logic [63:0] key, input logic [4:0] table_bits);
    return bucket_of_hash(crc32c(key), table_bits);
  endfunction

  function automatic logic [4:0] line_of_key(input logic [63:0] key);
    return line_of_hash(crc32c(key));
  endfunction

  function automatic logic [1:0] bank_of_bucket(input logic [26:0] bucket);
    return bucket[1:0];
  endfunction

  function automatic logic [24:0] tag_of_bucket(input logic [26:0] bucket);
    return bucket[26:2];
  endfunction

  // ==========================================================================
  // Build tables
  // ==========================================================================

  // A build table is a pure function of its description, so a bucket of any
  // size of table can be produced when the fabric is asked for it.
  typedef struct {
    longint unsigned seed;
    int              width;
    int              density;
    bit              with_examples;
  } table_t;

  typedef struct {
    logic [63:0] key;
    logic [63:0] payload;
    bit          present;
  } tuple_t;

  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic table_t make_table(input int unsigned seed, input int width, input int density,
                                        input bit with_examples);
    table_t result;
    result.seed          = mix64(64'(seed));
    result.width         = width;
    result.density       = density;
    result.with_examples = with_examples;
    return result;
  endfunction

  // Keys of the hash examples, placed as tuples 0 to 2 of their lines
  function automatic logic [63:0] example_key(input int index);
    case (index)
      0:       return 64'h0123456789ABCDEF;
      1:       return 64'h0000000000000000;
      default: return 64'hFFFFFFFFFFFFFFFF;
    endcase
  endfunction

  function automatic logic [31:0] example_hash(input int index);
    case (index)
      0:       return 32'h65B0D823;
      1:       return 32'h8C28B28A;
      default: return 32'h48674BC7;
    endcase
  endfunction

  function automatic logic [63:0] example_payload(input int index);
    return 64'hE7A3_0000_0000_0000 | 64'(index + 1);
  endfunction

  // Bucket field of a generated key. Bits below the table's width give the
  // bucket, so the table stays consistent for every TABLE_BITS up to width.
  function automatic logic [26:0] field_for_bucket(input table_t build, input logic [26:0] bucket,
                                                   input logic [26:0] random_bits);
    logic [26:0] low_mask;
    if (build.width >= BUCKET_WIDTH) begin
      return bucket;
    end
    low_mask = (27'd1 << build.width) - 27'd1;
    return (random_bits & ~low_mask) | (bucket & low_mask);
  endfunction

  function automatic tuple_t table_tuple(input table_t build, input logic [26:0] bucket, input logic [4:0] line,
                                         input logic [2:0] position);
    tuple_t          result;
    longint unsigned draw;
    logic [26:0]     field;
    logic [4:0]      key_line;
    logic [31:0]     high_word;
    logic [26:0]     low_mask;

    // example keys
    if (build.with_examples && position < 3) begin
      low_mask = (build.width >= BUCKET_WIDTH) ? {27{1'b1}} : ((27'd1 << build.width) - 27'd1);
      if (((example_hash(int'(position))[31:5] & low_mask) == bucket) && (example_hash(int'(position))[4:0] == line)) begin
        result.key     = example_key(int'(position));
        result.payload = example_payload(int'(position));
        result.present = 1'b1;
        return result;
      end
    end

    // generated tuple
    draw           = mix64(build.seed ^ mix64({32'd0, bucket, line} * 8 + {61'd0, position}));
    result.present = (int'(draw[7:0]) < build.density);
    field          = field_for_bucket(build, bucket, draw[34:8]);
    high_word      = {draw[63:35], position};
    if (result.present) begin
      key_line = line;
    end else begin
      key_line = line + 5'd1 + 5'(draw[39:35] % 31);
    end
    result.key     = key_for_hash({field, key_line}, high_word);
    result.payload = mix64(draw ^ 64'h5A5A_C3C3_0F0F_9696);
    return result;
  endfunction

  // Beat b carries line b/4, tuples 2(b mod 4) and 2(b mod 4)+1
  function automatic logic [255:0] table_beat(input table_t build, input logic [26:0] bucket, input int beat);
    tuple_t     even_tuple;
    tuple_t     odd_tuple;
    logic [4:0] line;
    logic [2:0] position;
    line       = 5'(beat / 4);
    position   = 3'(2 * (beat % 4));
    even_tuple = table_tuple(build, bucket, line, position);
    odd_tuple  = table_tuple(build, bucket, line, position + 3'd1);
    return {odd_tuple.payload, odd_tuple.key, even_tuple.payload, even_tuple.key};
  endfunction

  // ==========================================================================
  // Expected result of a probe
  // ==========================================================================

  typedef struct {
    bit          hit;
    logic [63:0] payload;
    logic [26:0] bucket;
    logic [4:0]  line;
  } lookup_t;

  function automatic lookup_t expected_lookup(input table_t build, input logic [63:0] key,
                                              input logic [4:0] table_bits);
    lookup_t     result;
    logic [31:0] hash;
    tuple_t      candidate;
    hash           = crc32c(key);
    result.bucket  = bucket_of_hash(hash, table_bits);
    result.line    = line_of_hash(hash);
    result.hit     = 1'b0;
    result.payload = 64'd0;
    for (int position = 0; position < TUPLES_PER_LINE; position++) begin
      candidate = table_tuple(build, result.bucket, result.line, 3'(position));
      if (!result.hit && candidate.key == key) begin
        result.hit     = 1'b1;
        result.payload = candidate.payload;
      end
    end
    return result;
  endfunction

endpackage
