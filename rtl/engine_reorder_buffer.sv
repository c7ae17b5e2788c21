// ============================================================================
// engine_reorder_buffer.sv : four slices, order queue and retirement
// ============================================================================

module engine_reorder_buffer (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             core_port_reset_n,

  input  logic             order_valid,
  input  logic [1:0]       order_bank,

  input  logic [3:0]       write_valid,
  input  logic [3:0]       write_hit,
  input  logic [3:0][6:0]  write_addr,
  input  logic [3:0][31:0] write_row_id,
  input  logic [3:0][63:0] write_payload,

  output logic             result_valid,
  input  logic             result_ready,
  output logic [31:0]      result_row_id,
  output logic [63:0]      result_payload,

  output logic [3:0]       rob_credit,
  output logic             miss_event,
  output logic             empty
);

  logic             head_valid;
  logic [1:0]       head_bank;
  logic             order_pop;
  logic             order_empty;
  logic [3:0]       slice_ready;
  logic [3:0]       slice_hit;
  logic [3:0][31:0] slice_row_id;
  logic [3:0][63:0] slice_payload;
  logic [3:0]       slice_pop;
  logic             output_empty;

  // order queue
  engine_order_queue u_order_queue (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .order_valid  (order_valid),
    .order_bank   (order_bank),
    .pop          (order_pop),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .empty        (order_empty)
  );

  // slices
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    engine_rob_slice u_slice (
      .clk           (clk),
      .core_reset_n  (core_reset_n),
      .write_valid   (write_valid[slice]),
      .write_hit     (write_hit[slice]),
      .write_addr    (write_addr[slice]),
      .write_row_id  (write_row_id[slice]),
      .write_payload (write_payload[slice]),
      .pop           (slice_pop[slice]),
      .head_ready    (slice_ready[slice]),
      .head_hit      (slice_hit[slice]),
      .head_row_id   (slice_row_id[slice]),
      .head_payload  (slice_payload[slice])
    );
  end

  // retirement
  engine_retire u_retire (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_port_reset_n (core_port_reset_n),
    .order_valid       (head_valid),
    .order_bank        (head_bank),
    .order_pop         (order_pop),
    .slice_ready       (slice_ready),
    .slice_hit         (slice_hit),
    .slice_row_id      (slice_row_id),
    .slice_payload     (slice_payload),
    .slice_pop         (slice_pop),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_row_id     (result_row_id),
    .result_payload    (result_payload),
    .rob_credit        (rob_credit),
    .miss_event        (miss_event),
    .empty             (output_empty)
  );

  assign empty = order_empty && output_empty;

endmodule
