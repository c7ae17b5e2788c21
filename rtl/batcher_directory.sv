// ============================================================================
// batcher_directory.sv : drain, slot directory and dispatch registers
// ============================================================================

module batcher_directory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [26:0]  head_bucket,
  input  logic [3:0]   head_bank_select,
  output logic         pop,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fetch_full,
  output logic         allocate,
  output logic [26:0]  allocate_bucket,
  output logic [2:0]   allocate_slot,

  input  logic [3:0]   release_valid,
  input  logic [11:0]  release_slot,

  input  logic         flush_clear,
  output logic         all_released,
  output logic         busy,

  output logic         disp_valid,
  output logic [1:0]   disp_bank,
  output logic [63:0]  disp_key,
  output logic [31:0]  disp_row_id,
  output logic [4:0]   disp_line,
  output logic [2:0]   disp_slot,
  output logic         disp_gen,
  output logic [6:0]   disp_rob_addr
);

  // slot state, by bank and slot
  logic [3:0][7:0]        slot_valid;
  logic [3:0][7:0][24:0]  slot_tag;
  logic [3:0][7:0]        slot_gen;
  logic [3:0][7:0][7:0]   slot_count;
  logic [3:0][7:0]        slot_zero;
  logic [3:0][7:0]        slot_one;

  // drain register
  logic                   drain_valid;
  logic [26:0]            drain_bucket;
  logic [7:0]             drain_match;
  logic                   drain_hit;
  logic [3:0]             drain_bank_select;
  logic [1:0]             drain_bank;
  logic [24:0]            drain_tag;

  logic [3:0][7:0]        free_absent;
  logic [3:0][7:0]        free_resident;
  logic [3:0][7:0]        pick;
  logic [3:0]             any_free;
  logic [7:0]             drain_pick;
  logic                   hit;
  logic                   go;
  logic [7:0]             chosen;
  logic [2:0]             chosen_slot;
  logic                   chosen_gen;

  logic [3:0][7:0]        increment;
  logic [3:0][7:0]        taken;
  logic [3:0][7:0]        released;
  logic [3:0][7:0]        slot_free;
  logic [3:0][7:0][7:0]   count_next;

  logic [1:0]             head_bank;
  logic [24:0]            head_tag;
  logic [7:0]             head_slot_valid;
  logic [7:0][24:0]       head_slot_tag;
  logic [7:0]             head_resident;
  logic                   head_same;
  logic [7:0]             head_match;

  assign drain_bank = drain_bucket[1:0];
  assign drain_tag  = drain_bucket[26:2];
  assign head_bank  = head_bucket[1:0];
  assign head_tag   = head_bucket[26:2];

  // --------------------------------------------------------------------------
  // Slot choice for a miss
  // --------------------------------------------------------------------------

  function automatic logic [7:0] lowest_one(input logic [7:0] request);
    return request & (~request + 8'd1);
  endfunction

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      free_absent[bank]   = ~slot_valid[bank] & slot_free[bank];
      free_resident[bank] = slot_valid[bank] & slot_free[bank];
      any_free[bank]      = |slot_free[bank];
      if (|free_absent[bank]) begin
        pick[bank] = lowest_one(free_absent[bank]);
      end else begin
        pick[bank] = lowest_one(free_resident[bank]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Directory decision
  // --------------------------------------------------------------------------

  // The hit and the one-hot bank are kept in flops of their own, because the
  // decision steers the window and the whole dispatch stage.
  assign hit      = drain_hit;
  assign go       = drain_valid && !fetch_full && (hit || |(any_free & drain_bank_select));
  assign allocate = go && !hit;
  assign pop      = head_valid && (!drain_valid || go);
  assign busy     = drain_valid || disp_valid;

  assign chosen = hit ? drain_match : drain_pick;

  always_comb begin
    chosen_slot = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (chosen[slot]) begin
        chosen_slot = 3'(slot);
      end
    end
  end

  assign chosen_gen = |(slot_gen[drain_bank] & chosen);

  assign allocate_bucket = drain_bucket;
  assign allocate_slot   = chosen_slot;

  // --------------------------------------------------------------------------
  // Head lookup
  // --------------------------------------------------------------------------

  // The head is looked up while it is still in the window. A slot that the
  // drain register takes in the same cycle is judged by the two buckets, so
  // a run of one bucket hits the slot that its first probe allocated.
  // Whole bank rows are selected, because Icarus takes a variable index
  // only in the last dimension of a packed array.
  always_comb begin
    head_slot_valid = '0;
    head_slot_tag   = '0;
    for (int bank = 0; bank < 4; bank++) begin
      head_slot_valid = head_slot_valid | ({8{head_bank_select[bank]}} & slot_valid[bank]);
      head_slot_tag   = head_slot_tag | ({200{head_bank_select[bank]}} & slot_tag[bank]);
    end
    for (int slot = 0; slot < 8; slot++) begin
      head_resident[slot] = head_slot_valid[slot] && head_slot_tag[slot] == head_tag;
    end
  end

  assign head_same  = head_bucket == drain_bucket;
  assign drain_pick = pick[drain_bank];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (allocate && drain_bank == head_bank && drain_pick[slot]) begin
        head_match[slot] = head_same;
      end else begin
        head_match[slot] = head_resident[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (pop) begin
      drain_valid <= 1'b1;
    end else if (go) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      drain_bucket      <= head_bucket;
      drain_match       <= head_match;
      drain_hit         <= |head_match;
      drain_bank_select <= head_bank_select;
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  // A release arrives late from the top, so it is only decoded into a flop
  // here and subtracted in the next cycle. The zero test of that cycle reads
  // the count as one lower, which keeps the slot free from the cycle after
  // the release. Each slot has processes of its own, because Icarus takes a
  // variable index only in the last dimension of a packed array.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          released[bank][slot] <= 1'b0;
        end else begin
          released[bank][slot] <= release_valid[bank] && release_slot[3*bank +: 3] == 3'(slot);
        end
      end

      always_comb begin
        slot_free[bank][slot] = released[bank][slot] ? slot_one[bank][slot] : slot_zero[bank][slot];
        increment[bank][slot] = go && drain_bank == 2'(bank) && chosen[slot];
        taken[bank][slot]     = allocate && drain_bank == 2'(bank) && pick[bank][slot];

        count_next[bank][slot] = slot_count[bank][slot];
        if (increment[bank][slot] && !released[bank][slot]) begin
          count_next[bank][slot] = slot_count[bank][slot] + 8'd1;
        end else if (released[bank][slot] && !increment[bank][slot]) begin
          count_next[bank][slot] = slot_count[bank][slot] - 8'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[bank][slot] <= 1'b0;
          slot_gen[bank][slot]   <= 1'b0;
          slot_count[bank][slot] <= '0;
          slot_zero[bank][slot]  <= 1'b1;
          slot_one[bank][slot]   <= 1'b0;
        end else begin
          slot_count[bank][slot] <= count_next[bank][slot];
          slot_zero[bank][slot]  <= count_next[bank][slot] == 8'd0;
          slot_one[bank][slot]   <= count_next[bank][slot] == 8'd1;

          if (flush_clear) begin
            slot_valid[bank][slot] <= 1'b0;
          end else if (taken[bank][slot]) begin
            slot_valid[bank][slot] <= 1'b1;
            slot_gen[bank][slot]   <= !slot_gen[bank][slot];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (taken[bank][slot]) begin
          slot_tag[bank][slot] <= drain_tag;
        end
      end
    end
  end

  assign all_released = &slot_free;

  // --------------------------------------------------------------------------
  // Dispatch registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      disp_key      <= read_data[63:0];
      disp_row_id   <= read_data[95:64];
      disp_line     <= read_data[100:96];
      disp_bank     <= read_data[102:101];
      disp_rob_addr <= read_data[109:103];
      disp_slot     <= chosen_slot;
      disp_gen      <= chosen_gen ^ allocate;
    end
  end

endmodule
