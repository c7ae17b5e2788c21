// ============================================================================
// batcher_allocate.sv : reorder-buffer and probe-buffer allocation
// ============================================================================

module batcher_allocate (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_take,
  input  logic [26:0]  in_bucket,
  input  logic [4:0]   in_line,
  input  logic [63:0]  in_key,
  input  logic [31:0]  in_row_id,

  input  logic [3:0]   rob_credit,

  input  logic         free_available,
  input  logic [5:0]   free_index,
  output logic         buffer_write,
  output logic [127:0] buffer_data,

  output logic         order_valid,
  output logic [1:0]   order_bank,

  input  logic         window_full,
  output logic         insert_valid,
  output logic [26:0]  insert_bucket,
  output logic [3:0][26:0] compare_bucket,
  output logic [5:0]   insert_index
);

  logic [3:0][7:0] credit;
  logic [3:0]      credit_available;
  logic [3:0][6:0] rob_tail;
  logic [1:0]      bank;
  logic            grant;
  logic [3:0]      bank_grant;
  logic [3:0][7:0] credit_kept;
  logic [3:0][7:0] credit_returned;
  logic [3:0]      available_kept;
  logic [3:0]      credit_return;

  assign bank = in_bucket[1:0];

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  assign grant   = in_valid && credit_available[bank] && free_available && (!insert_valid || !window_full);
  assign in_take = grant;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      bank_grant[index] = grant && (bank == 2'(index));
    end
  end

  // --------------------------------------------------------------------------
  // Credits and reorder-buffer tails
  // --------------------------------------------------------------------------

  // Returned credits are registered first because they arrive late from the
  // top. A credit then counts one cycle later, which only delays a grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= rob_credit;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (bank_grant[index]) begin
        credit_kept[index]     = credit[index] - 8'd1;
        credit_returned[index] = credit[index];
        available_kept[index]  = credit[index] > 8'd1;
      end else begin
        credit_kept[index]     = credit[index];
        credit_returned[index] = credit[index] + 8'd1;
        available_kept[index]  = credit_available[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        credit[index]           <= 8'd128;
        credit_available[index] <= 1'b1;
        rob_tail[index]         <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (credit_return[index]) begin
          credit[index]           <= credit_returned[index];
          credit_available[index] <= 1'b1;
        end else begin
          credit[index]           <= credit_kept[index];
          credit_available[index] <= available_kept[index];
        end
        if (bank_grant[index]) begin
          rob_tail[index] <= rob_tail[index] + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Probe buffer write and order message
  // --------------------------------------------------------------------------

  assign buffer_write = grant;
  assign buffer_data  = {18'd0, rob_tail[bank], bank, in_line, in_row_id, in_key};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      order_bank <= bank;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else if (grant) begin
      insert_valid <= 1'b1;
    end else if (!window_full) begin
      insert_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      insert_bucket <= in_bucket;
      insert_index  <= free_index;
    end
  end

  // Each quarter of the window compares against a register copy of its
  // own, which can stand beside it. One register drove all 64 compares
  // through 164 ps of buffers, and the insertion paths missed setup by
  // 38.8 ps at SS once routed (partitions_route_4).
  for (genvar copy = 0; copy < 4; copy++) begin : g_compare_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (grant) begin
        compare_bucket[copy] <= in_bucket;
      end
    end
  end

endmodule
