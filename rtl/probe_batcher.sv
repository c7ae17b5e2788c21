// ============================================================================
// probe_batcher.sv : batcher partition, hash, sort and dispatch
// ============================================================================

module probe_batcher #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic [4:0]  cfg_table_bits,
  input  logic [31:0] cfg_table_base,
  input  logic        cfg_flush,
  output logic        flush_busy,
  output logic        idle,
  input  logic        fetch_hold,

  input  logic        probe_valid,
  output logic        probe_ready,
  input  logic [63:0] probe_key,
  input  logic [31:0] probe_row_id,

  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [63:0] fetch_request,

  output logic        order_valid,
  output logic [1:0]  order_bank,

  output logic        disp_valid,
  output logic [1:0]  disp_bank,
  output logic [63:0] disp_key,
  output logic [31:0] disp_row_id,
  output logic [4:0]  disp_line,
  output logic [2:0]  disp_slot,
  output logic        disp_gen,
  output logic [6:0]  disp_rob_addr,

  input  logic [3:0]  release_valid,
  input  logic [11:0] release_slot,
  input  logic [3:0]  rob_credit,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // intake to hash
  logic         intake_enable;
  logic         accept;
  logic         intake_busy;
  logic         intake_valid;
  logic         intake_take;
  logic [63:0]  intake_key;
  logic [31:0]  intake_row_id;
  logic [4:0]   intake_table_bits;
  logic         hash_busy;

  // hash to allocation
  logic         hashed_valid;
  logic         hashed_take;
  logic [26:0]  hashed_bucket;
  logic [4:0]   hashed_line;
  logic [63:0]  hashed_key;
  logic [31:0]  hashed_row_id;

  // probe buffer
  logic         free_available;
  logic [5:0]   free_index;
  logic         buffer_write;
  logic [127:0] buffer_write_data;
  logic [127:0] buffer_read_data;

  // window
  logic         window_full;
  logic         insert_valid;
  logic [26:0]  insert_bucket;
  logic [3:0][26:0] compare_bucket;
  logic [5:0]   insert_index;
  logic         pop;
  logic         head_valid;
  logic [26:0]  head_bucket;
  logic [3:0]   head_bank_select;
  logic [5:0]   head_index;

  // directory and fetch
  logic         fetch_full;
  logic         allocate;
  logic [26:0]  allocate_bucket;
  logic [2:0]   allocate_slot;
  logic         flush_clear;
  logic         all_released;
  logic         directory_busy;

  // The scan chains are stitched in at scan insertion.
  assign scan_out = 2'b00;

  // ==========================================================================
  // Intake and hash
  // ==========================================================================

  batcher_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .intake_enable  (intake_enable),
    .cfg_table_bits (cfg_table_bits),
    .probe_valid    (probe_valid),
    .probe_ready    (probe_ready),
    .probe_key      (probe_key),
    .probe_row_id   (probe_row_id),
    .accept         (accept),
    .busy           (intake_busy),
    .out_valid      (intake_valid),
    .out_take       (intake_take),
    .out_key        (intake_key),
    .out_row_id     (intake_row_id),
    .out_table_bits (intake_table_bits)
  );

  batcher_hash u_hash (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (intake_valid),
    .in_take       (intake_take),
    .in_key        (intake_key),
    .in_row_id     (intake_row_id),
    .in_table_bits (intake_table_bits),
    .out_valid     (hashed_valid),
    .out_take      (hashed_take),
    .out_bucket    (hashed_bucket),
    .out_line      (hashed_line),
    .out_key       (hashed_key),
    .out_row_id    (hashed_row_id),
    .busy          (hash_busy)
  );

  // ==========================================================================
  // Allocation and probe buffer
  // ==========================================================================

  batcher_allocate u_allocate (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (hashed_valid),
    .in_take        (hashed_take),
    .in_bucket      (hashed_bucket),
    .in_line        (hashed_line),
    .in_key         (hashed_key),
    .in_row_id      (hashed_row_id),
    .rob_credit     (rob_credit),
    .free_available (free_available),
    .free_index     (free_index),
    .buffer_write   (buffer_write),
    .buffer_data    (buffer_write_data),
    .order_valid    (order_valid),
    .order_bank     (order_bank),
    .window_full    (window_full),
    .insert_valid   (insert_valid),
    .insert_bucket  (insert_bucket),
    .compare_bucket (compare_bucket),
    .insert_index   (insert_index)
  );

  batcher_probe_buffer u_probe_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .free_available (free_available),
    .free_index     (free_index),
    .write_enable   (buffer_write),
    .write_data     (buffer_write_data),
    .read_enable    (pop),
    .read_index     (head_index),
    .read_data      (buffer_read_data)
  );

  // ==========================================================================
  // Sort window
  // ==========================================================================

  batcher_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .insert_valid     (insert_valid),
    .insert_bucket    (insert_bucket),
    .compare_bucket   (compare_bucket),
    .insert_index     (insert_index),
    .full             (window_full),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_bucket      (head_bucket),
    .head_bank_select (head_bank_select),
    .head_index       (head_index)
  );

  // ==========================================================================
  // Directory, dispatch and fetch
  // ==========================================================================

  batcher_directory u_directory (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_bucket      (head_bucket),
    .head_bank_select (head_bank_select),
    .pop              (pop),
    .read_data        (buffer_read_data),
    .fetch_full       (fetch_full),
    .allocate         (allocate),
    .allocate_bucket  (allocate_bucket),
    .allocate_slot    (allocate_slot),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .flush_clear      (flush_clear),
    .all_released     (all_released),
    .busy             (directory_busy),
    .disp_valid       (disp_valid),
    .disp_bank        (disp_bank),
    .disp_key         (disp_key),
    .disp_row_id      (disp_row_id),
    .disp_line        (disp_line),
    .disp_slot        (disp_slot),
    .disp_gen         (disp_gen),
    .disp_rob_addr    (disp_rob_addr)
  );

  batcher_fetch_queue u_fetch_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .allocate        (allocate),
    .allocate_bucket (allocate_bucket),
    .allocate_slot   (allocate_slot),
    .full            (fetch_full),
    .cfg_table_base  (cfg_table_base),
    .fetch_hold      (fetch_hold),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_request   (fetch_request)
  );

  // ==========================================================================
  // Flush and idle
  // ==========================================================================

  batcher_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_enable    (cfg_enable),
    .cfg_flush     (cfg_flush),
    .all_released  (all_released),
    .accept        (accept),
    .active        (intake_busy || hash_busy || insert_valid || head_valid || directory_busy),
    .intake_enable (intake_enable),
    .flush_clear   (flush_clear),
    .flush_busy    (flush_busy),
    .idle          (idle)
  );

endmodule
