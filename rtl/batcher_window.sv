// ============================================================================
// batcher_window.sv : sort window of buckets in sweeps
// ============================================================================

module batcher_window #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        insert_valid,
  input  logic [26:0] insert_bucket,
  input  logic [3:0][26:0] compare_bucket,
  input  logic [5:0]  insert_index,
  output logic        full,

  input  logic        pop,
  output logic        head_valid,
  output logic [26:0] head_bucket,
  output logic [3:0]  head_bank_select,
  output logic [5:0]  head_index
);

  localparam int                   AGE_WIDTH = $clog2(WINDOW_DEPTH + 1);
  localparam logic [AGE_WIDTH-1:0] AGE_LIMIT = AGE_WIDTH'(WINDOW_DEPTH);

  typedef struct packed {
    logic                 sweep;
    logic [26:0]          bucket;
    logic [5:0]           index;
    logic [AGE_WIDTH-1:0] age;
  } entry_t;

  entry_t [WINDOW_DEPTH-1:0] entry;
  logic   [WINDOW_DEPTH-1:0] valid;
  logic                      record_valid;
  logic   [26:0]             record_bucket;

  logic                      push;
  logic                      sweep_end;
  logic                      closed;
  logic   [WINDOW_DEPTH-1:0] saturated;
  logic   [WINDOW_DEPTH-1:0] entry_greater;
  /* verilator lint_off UNUSEDSIGNAL */
  logic   [WINDOW_DEPTH-1:0] entry_less;
  logic                      record_greater;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      record_less;
  logic                      sweep_hold;
  logic                      sweep_pop;
  logic   [WINDOW_DEPTH-1:0] ahead_hold;
  logic   [WINDOW_DEPTH-1:0] ahead_pop;
  entry_t [WINDOW_DEPTH-1:0] kept;
  entry_t [WINDOW_DEPTH-1:0] aged;
  entry_t [WINDOW_DEPTH-1:0] entry_next;
  logic   [WINDOW_DEPTH-1:0] valid_next;

  assign push        = insert_valid && !full;
  assign full        = valid[WINDOW_DEPTH-1];
  assign head_valid  = valid[0];
  assign head_bucket = entry[0].bucket;
  assign head_index  = entry[0].index;

  // --------------------------------------------------------------------------
  // Bucket compares
  // --------------------------------------------------------------------------

  for (genvar position = 0; position < WINDOW_DEPTH; position++) begin : g_compare
    batcher_prefix_compare #(
      .WIDTH (27)
    ) u_compare (
      .a       (entry[position].bucket),
      .b       (compare_bucket[position * 4 / WINDOW_DEPTH]),
      .greater (entry_greater[position]),
      .less    (entry_less[position])
    );
  end

  batcher_prefix_compare #(
    .WIDTH (27)
  ) u_record_compare (
    .a       (record_bucket),
    .b       (insert_bucket),
    .greater (record_greater),
    .less    (record_less)
  );

  // --------------------------------------------------------------------------
  // Sweep state
  // --------------------------------------------------------------------------

  // The head carries the sweep bit only when every entry does.
  assign sweep_end = valid[0] && entry[0].sweep;

  always_comb begin
    for (int position = 0; position < WINDOW_DEPTH; position++) begin
      saturated[position] = entry[position].age == AGE_LIMIT;
    end
  end

  assign closed = |(valid & saturated);

  // A drain in this cycle makes the head the last-drained bucket, so the new
  // entry is judged against the head then, and against the record otherwise.
  assign sweep_hold = closed || (record_valid && !sweep_end && !record_less);
  assign sweep_pop  = closed || !entry_less[0];

  // Each position has a process of its own, because Icarus cannot write a
  // struct field through a variable index.
  for (genvar position = 0; position < WINDOW_DEPTH; position++) begin : g_kept
    always_comb begin
      kept[position]       = entry[position];
      kept[position].sweep = entry[position].sweep && !sweep_end;
      aged[position]       = kept[position];
      if (!saturated[position]) begin
        aged[position].age = entry[position].age + AGE_WIDTH'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Insertion point
  // --------------------------------------------------------------------------

  // An entry stays ahead of the new one when its key is at most the new key.
  // The sweep bits are applied after the bucket compare, which keeps the late
  // sweep decision off the compare tree.
  always_comb begin
    for (int position = 0; position < WINDOW_DEPTH; position++) begin
      ahead_hold[position] = valid[position] && (!push ||
        (sweep_hold ? (!kept[position].sweep || !entry_greater[position])
                    : (!kept[position].sweep && !entry_greater[position])));
      ahead_pop[position] = valid[position] && (!push ||
        (sweep_pop ? (!kept[position].sweep || !entry_greater[position])
                   : (!kept[position].sweep && !entry_greater[position])));
    end
  end

  // --------------------------------------------------------------------------
  // Next window
  // --------------------------------------------------------------------------

  // Each position takes one of four sources: the entry below it, its own entry,
  // the entry above it, or the new entry. The selects of both outcomes of
  // the drain are formed first, so the drain decision only steers them.
  for (genvar position = 0; position < WINDOW_DEPTH; position++) begin : g_next
    entry_t               below;
    entry_t               above;
    logic                 below_ahead;
    logic                 below_valid;
    logic                 above_valid;
    logic                 above_ahead;
    logic                 select_below;
    logic                 select_same;
    logic                 select_above;
    logic                 select_new;
    logic                 new_sweep;
    logic [AGE_WIDTH-1:0] same_age;

    if (position == 0) begin : g_head
      assign below       = '0;
      assign below_ahead = 1'b1;
      assign below_valid = 1'b1;
    end else begin : g_lower
      assign below       = kept[position-1];
      assign below_ahead = ahead_hold[position-1];
      assign below_valid = valid[position-1];
    end

    if (position == WINDOW_DEPTH - 1) begin : g_tail
      assign above       = '0;
      assign above_valid = 1'b0;
      assign above_ahead = 1'b0;
    end else begin : g_upper
      assign above       = aged[position+1];
      assign above_valid = valid[position+1];
      assign above_ahead = ahead_pop[position+1];
    end

    always_comb begin
      if (pop) begin
        select_below = 1'b0;
        select_above = above_ahead;
        select_new   = !above_ahead && (position == 0 || ahead_pop[position]);
        select_same  = !above_ahead && !(position == 0 || ahead_pop[position]);
        new_sweep    = sweep_pop;
        same_age     = aged[position].age;
      end else begin
        select_below = !ahead_hold[position] && !below_ahead;
        select_above = 1'b0;
        select_new   = !ahead_hold[position] && below_ahead;
        select_same  = ahead_hold[position];
        new_sweep    = sweep_hold;
        same_age     = kept[position].age;
      end
    end

    always_comb begin
      entry_next[position].bucket = ({27{select_below}} & below.bucket)
                                  | ({27{select_same}}  & entry[position].bucket)
                                  | ({27{select_above}} & above.bucket)
                                  | ({27{select_new}}   & insert_bucket);
      entry_next[position].index  = ({6{select_below}} & below.index)
                                  | ({6{select_same}}  & entry[position].index)
                                  | ({6{select_above}} & above.index)
                                  | ({6{select_new}}   & insert_index);
      entry_next[position].age    = ({AGE_WIDTH{select_below}} & below.age)
                                  | ({AGE_WIDTH{select_same}}  & same_age)
                                  | ({AGE_WIDTH{select_above}} & above.age);
      entry_next[position].sweep  = (select_below && below.sweep)
                                  || (select_same && kept[position].sweep)
                                  || (select_above && above.sweep)
                                  || (select_new && new_sweep);
    end

    always_comb begin
      if (push && !pop) begin
        valid_next[position] = valid[position] || below_valid;
      end else if (pop && !push) begin
        valid_next[position] = above_valid;
      end else begin
        valid_next[position] = valid[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  // A one-hot copy of the head bank steers the directory lookup, which keeps
  // the several hundred loads of that lookup off the head register.
  always_ff @(posedge clk) begin
    head_bank_select <= 4'd1 << entry_next[0].bucket[1:0];
  end

  // --------------------------------------------------------------------------
  // Last-drained record
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (pop) begin
      record_valid <= 1'b1;
    end else if (sweep_end) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      record_bucket <= entry[0].bucket;
    end
  end

endmodule
