// ============================================================================
// probe_engine.sv : probe engine top level
// ============================================================================

module probe_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         reg_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,

  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [63:0]  probe_key,
  input  logic [31:0]  probe_row_id,

  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [63:0]  fetch_request,

  input  logic         bucket_valid,
  output logic         bucket_ready,
  input  logic [255:0] bucket_data,
  input  logic [1:0]   bucket_bank,
  input  logic [2:0]   bucket_slot,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [31:0]  result_row_id,
  output logic [63:0]  result_payload,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // clocks and resets
  logic             reg_clk;
  logic             core_reset_n;
  logic             batcher_reset_n;
  logic             core_port_reset_n;
  logic             register_reset_n;
  logic             register_port_reset_n;

  // configuration
  logic             control_enable;
  logic [4:0]       control_table_bits;
  logic [31:0]      control_table_base;
  logic             flush_request;
  logic             clear_request;
  logic             flush_core_pending;
  logic             cfg_enable;
  logic [4:0]       cfg_table_bits;
  logic [31:0]      cfg_table_base;
  logic             cfg_flush;
  logic             flush_busy;
  logic             batcher_idle;
  logic             intake_open;
  logic             cfg_intake_allowed;
  logic             full_reset;
  logic             batcher_idle_seen;
  logic             batcher_probe_valid;
  logic             batcher_probe_ready;
  logic             batcher_fetch_valid;
  logic             batcher_fetch_ready;
  logic [63:0]      batcher_fetch_request;

  // counters and status
  logic [31:0]      probe_count;
  logic [31:0]      result_count;
  logic [31:0]      miss_count;
  logic [31:0]      fetch_count;
  logic [31:0]      beat_drop_count;
  logic             miss_event;
  logic             beat_drop_event;
  logic             rob_empty;
  logic             owed_active;

  // fetch and fill
  logic             fetch_hold;
  logic             fetch_taken;
  logic             beat_taken;
  logic             beat_valid;
  logic [4:0]       beat_target;
  logic             beat_accept;
  logic [3:0]       fill_valid;
  logic [2:0]       fill_slot_west;
  logic [255:0]     fill_data_west;
  logic [2:0]       fill_slot_east;
  logic [255:0]     fill_data_east;

  // dispatch
  logic             order_valid;
  logic [1:0]       order_bank;
  logic             disp_valid;
  logic [1:0]       disp_bank;
  logic [63:0]      disp_key;
  logic [31:0]      disp_row_id;
  logic [4:0]       disp_line;
  logic [2:0]       disp_slot;
  logic             disp_gen;
  logic [6:0]       disp_rob_addr;
  logic [3:0]       bank_disp_valid;
  logic [63:0]      west_key;
  logic [31:0]      west_row_id;
  logic [4:0]       west_line;
  logic [2:0]       west_slot;
  logic             west_gen;
  logic [6:0]       west_rob_addr;
  logic [63:0]      east_key;
  logic [31:0]      east_row_id;
  logic [4:0]       east_line;
  logic [2:0]       east_slot;
  logic             east_gen;
  logic [6:0]       east_rob_addr;

  // results and releases
  logic [3:0]       bank_result_valid;
  logic [3:0]       bank_result_hit;
  logic [3:0][6:0]  bank_result_rob_addr;
  logic [3:0][31:0] bank_result_row_id;
  logic [3:0][63:0] bank_result_payload;
  logic [3:0]       bank_release_valid;
  logic [3:0][2:0]  bank_release_slot;
  logic [3:0]       slice_write_valid;
  logic [3:0]       slice_write_hit;
  logic [3:0][6:0]  slice_write_addr;
  logic [3:0][31:0] slice_write_row_id;
  logic [3:0][63:0] slice_write_payload;
  logic [3:0]       release_valid;
  logic [11:0]      release_slot;
  logic [3:0]       rob_credit;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  engine_clock_reset u_clock_reset (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_rst_n             (reg_rst_n),
    .reg_phase             (reg_phase),
    .test_mode             (test_mode),
    .reg_clk               (reg_clk),
    .core_reset_n          (core_reset_n),
    .batcher_reset_n       (batcher_reset_n),
    .core_port_reset_n     (core_port_reset_n),
    .register_reset_n      (register_reset_n),
    .register_port_reset_n (register_port_reset_n),
    .full_reset            (full_reset)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  engine_registers u_registers (
    .reg_clk               (reg_clk),
    .register_reset_n      (register_reset_n),
    .register_port_reset_n (register_port_reset_n),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .control_enable        (control_enable),
    .control_table_bits    (control_table_bits),
    .control_table_base    (control_table_base),
    .flush_request         (flush_request),
    .clear_request         (clear_request),
    .flush_core_pending    (flush_core_pending),
    .status_idle           (batcher_idle_seen && rob_empty),
    .status_owed           (owed_active),
    .status_core_reset     (!core_reset_n),
    .probe_count           (probe_count),
    .result_count          (result_count),
    .miss_count            (miss_count),
    .fetch_count           (fetch_count),
    .beat_drop_count       (beat_drop_count)
  );

  engine_config u_config (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .core_port_reset_n  (core_port_reset_n),
    .control_enable     (control_enable),
    .control_table_bits (control_table_bits),
    .control_table_base (control_table_base),
    .flush_request      (flush_request),
    .flush_busy         (flush_busy),
    .engine_idle        (batcher_idle_seen && rob_empty),
    .cfg_enable         (cfg_enable),
    .cfg_intake_allowed (cfg_intake_allowed),
    .cfg_table_bits     (cfg_table_bits),
    .cfg_table_base     (cfg_table_base),
    .cfg_flush          (cfg_flush),
    .flush_core_pending (flush_core_pending)
  );

  engine_counters u_counters (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .clear_request   (clear_request),
    .probe_event     (probe_valid && probe_ready),
    .result_event    (result_valid && result_ready),
    .miss_event      (miss_event),
    .fetch_event     (fetch_taken),
    .beat_drop_event (beat_drop_event),
    .probe_count     (probe_count),
    .result_count    (result_count),
    .miss_count      (miss_count),
    .fetch_count     (fetch_count),
    .beat_drop_count (beat_drop_count)
  );

  // ==========================================================================
  // Batcher
  // ==========================================================================

  // The batcher's registered ready falls one edge after the top's port
  // registers at a core reset, and it lags ENABLE by one cycle. The probe
  // handshake is gated here by a register beside the west pins that follows
  // the port reset and ENABLE in step with cfg_enable, so no probe moves
  // while the core is in reset and none is taken in the cycle in which
  // ENABLE falls. It also stays closed while the batcher's TABLE_BASE
  // differs from the register.
  (* keep *)
  always_ff @(posedge clk) begin
    intake_open <= core_port_reset_n && cfg_intake_allowed;
  end

  assign batcher_probe_valid = probe_valid && intake_open;
  assign probe_ready         = batcher_probe_ready && intake_open;

  // batcher status, registered beside the batcher
  always_ff @(posedge clk) begin
    batcher_idle_seen <= batcher_idle;
  end

  probe_batcher u_batcher (
    .clk            (clk),
    .rst_n          (batcher_reset_n),
    .cfg_enable     (cfg_enable),
    .cfg_table_bits (cfg_table_bits),
    .cfg_table_base (cfg_table_base),
    .cfg_flush      (cfg_flush),
    .flush_busy     (flush_busy),
    .idle           (batcher_idle),
    .fetch_hold     (fetch_hold),
    .probe_valid    (batcher_probe_valid),
    .probe_ready    (batcher_probe_ready),
    .probe_key      (probe_key),
    .probe_row_id   (probe_row_id),
    .fetch_valid    (batcher_fetch_valid),
    .fetch_ready    (batcher_fetch_ready),
    .fetch_request  (batcher_fetch_request),
    .order_valid    (order_valid),
    .order_bank     (order_bank),
    .disp_valid     (disp_valid),
    .disp_bank      (disp_bank),
    .disp_key       (disp_key),
    .disp_row_id    (disp_row_id),
    .disp_line      (disp_line),
    .disp_slot      (disp_slot),
    .disp_gen       (disp_gen),
    .disp_rob_addr  (disp_rob_addr),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .rob_credit     (rob_credit),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  // ==========================================================================
  // Fetch and fill
  // ==========================================================================

  // The fetch leaves through two entries beside the west pins, so the
  // fabric's late fetch_ready reaches only their pointers and the batcher
  // sees a registered ready. The port reset empties them.
  engine_fetch_buffer u_fetch_buffer (
    .clk          (clk),
    .port_reset_n (core_port_reset_n),
    .fetch_hold   (fetch_hold),
    .in_valid     (batcher_fetch_valid),
    .in_ready     (batcher_fetch_ready),
    .in_request   (batcher_fetch_request),
    .out_valid    (fetch_valid),
    .out_ready    (fetch_ready),
    .out_request  (fetch_request)
  );

  assign fetch_taken = fetch_valid && fetch_ready;

  engine_beat_tracker u_beat_tracker (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .full_reset       (full_reset),
    .fetch_taken      (fetch_taken),
    .fetch_target     (fetch_request[63:59]),
    .beat_taken       (beat_taken),
    .beat_valid       (beat_valid),
    .beat_target      (beat_target),
    .beat_accept      (beat_accept),
    .fetch_hold       (fetch_hold),
    .owed_active      (owed_active)
  );

  engine_fill u_fill (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_port_reset_n (core_port_reset_n),
    .bucket_valid      (bucket_valid),
    .bucket_ready      (bucket_ready),
    .bucket_data       (bucket_data),
    .bucket_bank       (bucket_bank),
    .bucket_slot       (bucket_slot),
    .beat_taken        (beat_taken),
    .beat_valid        (beat_valid),
    .beat_target       (beat_target),
    .beat_accept       (beat_accept),
    .beat_drop_event   (beat_drop_event),
    .fill_valid        (fill_valid),
    .fill_slot_west    (fill_slot_west),
    .fill_data_west    (fill_data_west),
    .fill_slot_east    (fill_slot_east),
    .fill_data_east    (fill_data_east)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  engine_dispatch u_dispatch (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .disp_valid      (disp_valid),
    .disp_bank       (disp_bank),
    .disp_key        (disp_key),
    .disp_row_id     (disp_row_id),
    .disp_line       (disp_line),
    .disp_slot       (disp_slot),
    .disp_gen        (disp_gen),
    .disp_rob_addr   (disp_rob_addr),
    .bank_disp_valid (bank_disp_valid),
    .west_key        (west_key),
    .west_row_id     (west_row_id),
    .west_line       (west_line),
    .west_slot       (west_slot),
    .west_gen        (west_gen),
    .west_rob_addr   (west_rob_addr),
    .east_key        (east_key),
    .east_row_id     (east_row_id),
    .east_line       (east_line),
    .east_slot       (east_slot),
    .east_gen        (east_gen),
    .east_rob_addr   (east_rob_addr)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  // banks 0 and 2 are fed from the west spine registers, 1 and 3 from the east
  probe_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .disp_valid      (bank_disp_valid[0]),
    .disp_key        (west_key),
    .disp_row_id     (west_row_id),
    .disp_line       (west_line),
    .disp_slot       (west_slot),
    .disp_gen        (west_gen),
    .disp_rob_addr   (west_rob_addr),
    .fill_valid      (fill_valid[0]),
    .fill_slot       (fill_slot_west),
    .fill_data       (fill_data_west),
    .result_valid    (bank_result_valid[0]),
    .result_hit      (bank_result_hit[0]),
    .result_rob_addr (bank_result_rob_addr[0]),
    .result_row_id   (bank_result_row_id[0]),
    .result_payload  (bank_result_payload[0]),
    .release_valid   (bank_release_valid[0]),
    .release_slot    (bank_release_slot[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  probe_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .disp_valid      (bank_disp_valid[1]),
    .disp_key        (east_key),
    .disp_row_id     (east_row_id),
    .disp_line       (east_line),
    .disp_slot       (east_slot),
    .disp_gen        (east_gen),
    .disp_rob_addr   (east_rob_addr),
    .fill_valid      (fill_valid[1]),
    .fill_slot       (fill_slot_east),
    .fill_data       (fill_data_east),
    .result_valid    (bank_result_valid[1]),
    .result_hit      (bank_result_hit[1]),
    .result_rob_addr (bank_result_rob_addr[1]),
    .result_row_id   (bank_result_row_id[1]),
    .result_payload  (bank_result_payload[1]),
    .release_valid   (bank_release_valid[1]),
    .release_slot    (bank_release_slot[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  probe_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .disp_valid      (bank_disp_valid[2]),
    .disp_key        (west_key),
    .disp_row_id     (west_row_id),
    .disp_line       (west_line),
    .disp_slot       (west_slot),
    .disp_gen        (west_gen),
    .disp_rob_addr   (west_rob_addr),
    .fill_valid      (fill_valid[2]),
    .fill_slot       (fill_slot_west),
    .fill_data       (fill_data_west),
    .result_valid    (bank_result_valid[2]),
    .result_hit      (bank_result_hit[2]),
    .result_rob_addr (bank_result_rob_addr[2]),
    .result_row_id   (bank_result_row_id[2]),
    .result_payload  (bank_result_payload[2]),
    .release_valid   (bank_release_valid[2]),
    .release_slot    (bank_release_slot[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  probe_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .disp_valid      (bank_disp_valid[3]),
    .disp_key        (east_key),
    .disp_row_id     (east_row_id),
    .disp_line       (east_line),
    .disp_slot       (east_slot),
    .disp_gen        (east_gen),
    .disp_rob_addr   (east_rob_addr),
    .fill_valid      (fill_valid[3]),
    .fill_slot       (fill_slot_east),
    .fill_data       (fill_data_east),
    .result_valid    (bank_result_valid[3]),
    .result_hit      (bank_result_hit[3]),
    .result_rob_addr (bank_result_rob_addr[3]),
    .result_row_id   (bank_result_row_id[3]),
    .result_payload  (bank_result_payload[3]),
    .release_valid   (bank_release_valid[3]),
    .release_slot    (bank_release_slot[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  // ==========================================================================
  // Return and reorder buffer
  // ==========================================================================

  engine_return u_return (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .bank_result_valid    (bank_result_valid),
    .bank_result_hit      (bank_result_hit),
    .bank_result_rob_addr (bank_result_rob_addr),
    .bank_result_row_id   (bank_result_row_id),
    .bank_result_payload  (bank_result_payload),
    .bank_release_valid   (bank_release_valid),
    .bank_release_slot    (bank_release_slot),
    .slice_write_valid    (slice_write_valid),
    .slice_write_hit      (slice_write_hit),
    .slice_write_addr     (slice_write_addr),
    .slice_write_row_id   (slice_write_row_id),
    .slice_write_payload  (slice_write_payload),
    .release_valid        (release_valid),
    .release_slot         (release_slot)
  );

  engine_reorder_buffer u_reorder_buffer (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_port_reset_n (core_port_reset_n),
    .order_valid       (order_valid),
    .order_bank        (order_bank),
    .write_valid       (slice_write_valid),
    .write_hit         (slice_write_hit),
    .write_addr        (slice_write_addr),
    .write_row_id      (slice_write_row_id),
    .write_payload     (slice_write_payload),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_row_id     (result_row_id),
    .result_payload    (result_payload),
    .rob_credit        (rob_credit),
    .miss_event        (miss_event),
    .empty             (rob_empty)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // top-level chains are stitched at scan insertion
  assign scan_out[1:0] = 2'b00;

endmodule
