// ============================================================================
// engine_order_queue.sv : bank of every accepted probe, in order
// ============================================================================

module engine_order_queue (
  input  logic       clk,
  input  logic       core_reset_n,

  input  logic       order_valid,
  input  logic [1:0] order_bank,

  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_bank,
  output logic       empty
);

  logic        input_valid;
  logic [1:0]  input_bank;
  logic [15:0] store [64];
  logic [63:0] row_write;
  logic [7:0]  column_write;
  logic [15:0] row_read;
  logic [1:0]  entry_read;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored;
  logic        store_empty;
  logic        head_load;
  logic        store_read;
  logic        store_write;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_bank <= order_bank;
  end

  // ==========================================================================
  // Store
  // ==========================================================================

  assign store_empty = stored == 10'd0;
  assign head_load   = !head_valid || pop;
  assign store_read  = head_load && !store_empty;
  assign store_write = input_valid && !(head_load && store_empty);

  // 64 rows of eight entries, with row and column selects decoded apart
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      row_write[row] = store_write && (write_pointer[8:3] == 6'(row));
    end
    for (int column = 0; column < 8; column++) begin
      column_write[column] = write_pointer[2:0] == 3'(column);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (row_write[row] && column_write[column]) begin
          store[row][column*2 +: 2] <= input_bank;
        end
      end
    end
  end

  // read as an AND-OR of decoded selects, which maps smaller than a mux tree
  always_comb begin
    row_read = 16'd0;
    for (int row = 0; row < 64; row++) begin
      row_read = row_read | (store[row] & {16{read_pointer[8:3] == 6'(row)}});
    end
    entry_read = 2'd0;
    for (int column = 0; column < 8; column++) begin
      entry_read = entry_read | (row_read[column*2 +: 2] & {2{read_pointer[2:0] == 3'(column)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      stored        <= 10'd0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (store_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored <= stored + {9'd0, store_write} - {9'd0, store_read};
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  // an entry that finds the store empty goes straight to the head
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !store_empty || input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_bank <= store_empty ? input_bank : entry_read;
    end
  end

  assign empty = !input_valid && !head_valid && store_empty;

endmodule
