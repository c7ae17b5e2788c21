// ============================================================================
// batcher_intake.sv : probe input register and skid buffer
// ============================================================================

module batcher_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        intake_enable,
  input  logic [4:0]  cfg_table_bits,

  input  logic        probe_valid,
  output logic        probe_ready,
  input  logic [63:0] probe_key,
  input  logic [31:0] probe_row_id,

  output logic        accept,
  output logic        busy,

  output logic        out_valid,
  input  logic        out_take,
  output logic [63:0] out_key,
  output logic [31:0] out_row_id,
  output logic [4:0]  out_table_bits
);

  localparam int SKID_DEPTH = 4;

  typedef struct packed {
    logic [4:0]  table_bits;
    logic [31:0] row_id;
    logic [63:0] key;
  } probe_t;

  logic                  input_valid;
  probe_t                input_probe;
  probe_t                skid [SKID_DEPTH];
  logic [1:0]            read_pointer;
  logic [1:0]            write_pointer;
  logic [2:0]            stored;
  logic [2:0]            stored_next;
  logic [1:0]            read_pointer_next;
  logic                  skid_empty;
  logic [SKID_DEPTH:0]   head_select;
  logic                  skid_push;
  logic                  skid_pop;
  probe_t                head;

  assign accept = probe_valid && probe_ready;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_probe.table_bits <= cfg_table_bits;
    input_probe.row_id     <= probe_row_id;
    input_probe.key        <= probe_key;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // The input register passes straight on while the buffer is empty, so the
  // buffer adds no cycle to an unstalled probe.
  assign skid_empty = stored == 3'd0;
  assign skid_pop   = !skid_empty && out_take;
  assign skid_push  = input_valid && !(skid_empty && out_take);

  always_comb begin
    stored_next = stored;
    if (skid_push && !skid_pop) begin
      stored_next = stored + 3'd1;
    end else if (skid_pop && !skid_push) begin
      stored_next = stored - 3'd1;
    end
  end

  assign read_pointer_next = skid_pop ? read_pointer + 2'd1 : read_pointer;

  // The head select is kept one-hot in flops, with the input register as the
  // last source, because it steers about a hundred multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored        <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      head_select   <= (SKID_DEPTH+1)'(1) << SKID_DEPTH;
    end else begin
      stored       <= stored_next;
      read_pointer <= read_pointer_next;
      if (skid_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      head_select <= '0;
      if (stored_next == 3'd0) begin
        head_select[SKID_DEPTH] <= 1'b1;
      end else begin
        head_select[{1'b0, read_pointer_next}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[write_pointer] <= input_probe;
    end
  end

  always_comb begin
    head = head_select[SKID_DEPTH] ? input_probe : '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      head = head | (head_select[entry] ? skid[entry] : '0);
    end
  end

  assign out_valid      = !skid_empty || input_valid;
  assign out_key        = head.key;
  assign out_row_id     = head.row_id;
  assign out_table_bits = head.table_bits;
  assign busy           = out_valid;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is registered, so room is kept for the probe in the input register
  // and one more that may be taken while ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_ready <= 1'b0;
    end else begin
      probe_ready <= intake_enable && (stored_next <= 3'd2 || (stored_next == 3'd3 && !accept));
    end
  end

endmodule
