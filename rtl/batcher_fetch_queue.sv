// ============================================================================
// batcher_fetch_queue.sv : bucket fetch queue and request register
// ============================================================================

module batcher_fetch_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        allocate,
  input  logic [26:0] allocate_bucket,
  input  logic [2:0]  allocate_slot,
  output logic        full,

  input  logic [31:0] cfg_table_base,
  input  logic        fetch_hold,

  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [63:0] fetch_request
);

  // Seven stored entries and the request register make the eight entries of
  // the queue.
  localparam int STORE_DEPTH = 7;

  typedef struct packed {
    logic [2:0]  slot;
    logic [26:0] bucket;
  } fetch_t;

  logic                     pending_valid;
  fetch_t                   pending;
  fetch_t                   store [STORE_DEPTH];
  logic [2:0]               read_pointer;
  logic [2:0]               write_pointer;
  logic [2:0]               stored;
  logic [2:0]               stored_next;
  logic                     request_full;
  logic                     request_full_next;
  logic                     request_free;
  logic                     request_load;
  logic                     store_push;
  logic                     store_pop;
  fetch_t                   source;
  logic [31:0]              table_base;
  logic [61:0]              request_word;
  logic [3:0]               occupancy_next;

  // --------------------------------------------------------------------------
  // Page adder
  // --------------------------------------------------------------------------

  // Parallel-prefix carries, because the adder follows the source select in
  // the same cycle.
  function automatic logic [31:0] page_sum(input logic [31:0] base, input logic [31:0] bucket);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum       = base ^ bucket;
    generate_bits  = base & bucket;
    propagate_bits = half_sum;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int position = 31; position >= span; position--) begin
        generate_bits[position]  = generate_bits[position] | (propagate_bits[position] & generate_bits[position-span]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position-span];
      end
    end
    return half_sum ^ {generate_bits[30:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Pending fetch
  // --------------------------------------------------------------------------

  // The fetch waits here for one cycle, so it enters the queue in the cycle
  // in which its probe is on disp_valid and never ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      pending.slot   <= allocate_slot;
      pending.bucket <= allocate_bucket;
    end
  end

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  // The store is a ring, so fetch_ready, which arrives late from the top,
  // moves pointers and enables and never shifts the entries.
  function automatic logic [2:0] ring_next(input logic [2:0] pointer);
    return pointer == 3'(STORE_DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign request_free = !request_full || (fetch_valid && fetch_ready);
  assign store_pop    = request_free && stored != 3'd0;
  assign store_push   = pending_valid && !(request_free && stored == 3'd0);
  assign request_load = request_free && (stored != 3'd0 || pending_valid);
  assign source       = stored != 3'd0 ? store[read_pointer] : pending;

  always_comb begin
    stored_next = stored;
    if (store_push && !store_pop) begin
      stored_next = stored + 3'd1;
    end else if (store_pop && !store_push) begin
      stored_next = stored - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored        <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      stored <= stored_next;
      if (store_pop) begin
        read_pointer <= ring_next(read_pointer);
      end
      if (store_push) begin
        write_pointer <= ring_next(write_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= pending;
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    table_base <= cfg_table_base;
  end

  assign request_full_next = request_load || (request_full && !(fetch_valid && fetch_ready));

  // The request stays in its register while fetch_hold is high and is only
  // withheld from the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_full <= 1'b0;
      fetch_valid  <= 1'b0;
    end else begin
      request_full <= request_full_next;
      fetch_valid  <= request_full_next && !fetch_hold;
    end
  end

  // The word holds bucket[1:0] once, and the port repeats it in its top
  // bits. Two copies in a register without a reset can power up different,
  // which the netlist cannot do once synthesis has merged them.
  always_ff @(posedge clk) begin
    if (request_load) begin
      request_word <= {source.slot, source.bucket, page_sum(table_base, 32'(source.bucket))};
    end
  end

  assign fetch_request = {request_word[33:32], request_word};

  // --------------------------------------------------------------------------
  // Full flag
  // --------------------------------------------------------------------------

  assign occupancy_next = 4'(stored_next) + 4'(request_full_next) + 4'(allocate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= occupancy_next >= 4'd8;
    end
  end

endmodule
