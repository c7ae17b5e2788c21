// ============================================================================
// probe_engine_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module probe_engine_tb;

  import pe_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          WINDOW_DEPTH     = 64;
  localparam int          MAX_FAILURES     = 30;
  localparam int          NEVER            = 32'h3FFFFFFF;
  localparam int          BUCKET_DELAY_MIN = 1;
  localparam int          LOOKUP_LATENCY   = 8;
  localparam int          CREDITS          = 128;
  localparam int          PROBE_BUFFER     = 64;

  // Fetches that wait for the fabric: the batcher's fetch queue and the
  // two entries of the top's fetch output buffer
  localparam int          FETCH_QUEUE      = 8;
  localparam int          FETCH_BUFFER     = 2;
  localparam int          FETCH_PARKED     = FETCH_QUEUE + FETCH_BUFFER;

  // probes held ahead of allocation: input register, skid buffer, two hash
  // stages
  localparam int          INTAKE_STAGES    = 7;

  // Probes taken beyond the credits of a bank while its results are held:
  // one result waiting at the port has returned its credit, and seven wait
  // ahead of allocation (input register, four-entry skid buffer, two hash
  // stages).
  localparam int          CREDIT_EXCESS    = 8;

  // Sort cases. Bank 0 is blocked by fills held back, so the drain register
  // keeps SORT_STALL and the window takes later probes without a drain.
  localparam logic [26:0] SORT_STALL       = 27'd40;
  localparam logic [26:0] SORT_FILLER      = 27'd41;
  localparam logic [26:0] SORT_GUARD       = 27'd45;

  // The interface gives no cycle at which a written ENABLE stops intake.
  // Intake must be stopped this many cycles after the register changes.
  localparam int          ENABLE_SETTLE    = 6;

  localparam logic [11:0] ADDR_CONTROL     = 12'h000;
  localparam logic [11:0] ADDR_TABLE_BITS  = 12'h004;
  localparam logic [11:0] ADDR_TABLE_BASE  = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_PROBES      = 12'h010;
  localparam logic [11:0] ADDR_RESULTS     = 12'h014;
  localparam logic [11:0] ADDR_MISSES      = 12'h018;
  localparam logic [11:0] ADDR_FETCHES     = 12'h01C;
  localparam logic [11:0] ADDR_DROPS       = 12'h020;

  localparam int          STATUS_IDLE       = 0;
  localparam int          STATUS_FLUSH_BUSY = 1;
  localparam int          STATUS_OWED       = 2;
  localparam int          STATUS_CORE_RESET = 3;

  localparam int          MODE_FIFO        = 0;
  localparam int          MODE_ROUND_ROBIN = 1;
  localparam int          MODE_RANDOM      = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk            = 1'b0;
  logic          rst_n          = 1'b0;
  logic          reg_rst_n      = 1'b0;
  logic          reg_phase      = 1'b0;
  logic          scan_en        = 1'b0;
  logic          test_mode      = 1'b0;
  logic [11:0]   scan_in        = '0;
  logic [11:0]   scan_out;

  logic          probe_valid    = 1'b0;
  logic          probe_ready;
  logic [63:0]   probe_key      = '0;
  logic [31:0]   probe_row_id   = '0;

  logic          fetch_valid;
  logic          fetch_ready    = 1'b0;
  logic [63:0]   fetch_request;

  logic          bucket_valid   = 1'b0;
  logic          bucket_ready;
  logic [255:0]  bucket_data    = '0;
  logic [1:0]    bucket_bank    = '0;
  logic [2:0]    bucket_slot    = '0;

  logic          result_valid;
  logic          result_ready   = 1'b0;
  logic [31:0]   result_row_id;
  logic [63:0]   result_payload;

  logic          axi_awvalid    = 1'b0;
  logic          axi_awready;
  logic [11:0]   axi_awaddr     = '0;
  logic          axi_wvalid     = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata      = '0;
  logic [3:0]    axi_wstrb      = '0;
  logic          axi_bvalid;
  logic          axi_bready     = 1'b0;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid    = 1'b0;
  logic          axi_arready;
  logic [11:0]   axi_araddr     = '0;
  logic          axi_rvalid;
  logic          axi_rready     = 1'b0;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  probe_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .reg_phase      (reg_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .probe_valid    (probe_valid),
    .probe_ready    (probe_ready),
    .probe_key      (probe_key),
    .probe_row_id   (probe_row_id),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_request  (fetch_request),
    .bucket_valid   (bucket_valid),
    .bucket_ready   (bucket_ready),
    .bucket_data    (bucket_data),
    .bucket_bank    (bucket_bank),
    .bucket_slot    (bucket_slot),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_row_id  (result_row_id),
    .result_payload (result_payload),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 0.909;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = (period_ps + 1) / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench
  // ==========================================================================

  // The bench lives in a class because Verilator copies module tasks and
  // functions into every caller, which makes the bench too large to
  // compile. Class methods stay out of line.
  int   edge_count = 0;
  event step_done;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  class bench;

    // ========================================================================
    // Input drive
    // ========================================================================

    // Inputs are copied to the design by the module after each step. Logic
    // that depends on a variable written from a class method is not woken
    // up in Verilator, so the clock gate enable would lag a cycle.
    static logic          drive_rst_n           = '0;
    static logic          drive_reg_rst_n       = '0;
    static logic          drive_reg_phase       = '0;
    static logic          drive_probe_valid     = '0;
    static logic [63:0]   drive_probe_key       = '0;
    static logic [31:0]   drive_probe_row_id    = '0;
    static logic          drive_fetch_ready     = '0;
    static logic          drive_bucket_valid    = '0;
    static logic [255:0]  drive_bucket_data     = '0;
    static logic [1:0]    drive_bucket_bank     = '0;
    static logic [2:0]    drive_bucket_slot     = '0;
    static logic          drive_result_ready    = '0;
    static logic          drive_axi_awvalid     = '0;
    static logic [11:0]   drive_axi_awaddr      = '0;
    static logic          drive_axi_wvalid      = '0;
    static logic [31:0]   drive_axi_wdata       = '0;
    static logic [3:0]    drive_axi_wstrb       = '0;
    static logic          drive_axi_bready      = '0;
    static logic          drive_axi_arvalid     = '0;
    static logic [11:0]   drive_axi_araddr      = '0;
    static logic          drive_axi_rready      = '0;

    // ========================================================================
    // Run state
    // ========================================================================

    // Every agent acts once per cycle at the falling edge, in a fixed order.
    // Inputs set there are sampled at the next rising edge, and outputs read
    // there are the values left by the previous rising edge.
    static int    cycle        = 0;
    static int    failures     = 0;
    static int    watchdog     = 150000;
    static string test_name    = "workload";
    static int    seed         = 1;

    static function void fail(input string message);
      failures++;
      $display("BENCH FAIL %s: cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
        $finish;
      end
    endfunction

    // A port rule that breaks is reported once until the next reset or
    // ENABLE change, so that one fault does not use up the failure limit.
    static bit rule_reported[string];

    static function void rule_fail(input string message);
      if (!rule_reported.exists(message)) begin
        rule_reported[message] = 1'b1;
        fail(message);
      end
    endfunction

    static function void note(input string message);
      $display("%s: cycle %0d: %s", test_name, cycle, message);
    endfunction

    static function bit chance(input int percent);
      return ($urandom_range(0, 99) < percent) ? 1 : 0;
    endfunction

    // ========================================================================
    // Reference state
    // ========================================================================

    typedef struct {
      int          row_id;
      logic [63:0] key;
      bit          hit;
      logic [63:0] payload;
      logic [26:0] bucket;
      logic [4:0]  table_bits;
      logic [31:0] table_base;
      logic [31:0] table_base_alt;
      int          accept_cycle;
      bit          qualify;
    } expect_t;

    typedef struct {
      logic [63:0] key;
      int          row_id;
      bit          qualify;
    } probe_item_t;

    typedef struct {
      logic [1:0]  bank;
      logic [2:0]  slot;
      logic [26:0] bucket;
      logic [26:0] source;
      table_t      build;
      logic [63:0] payload_mask;
      int          next_beat;
      int          limit;
      bit          stale;
      int          accept_cycle;
      int          ready_cycle;
      int          first_beat_cycle;
      int          last_beat_cycle;
    } fetch_t;

    typedef struct {
      logic [26:0] bucket;
      logic [1:0]  bank;
      logic [2:0]  slot;
      logic [31:0] page;
      int          cycle;
    } fetch_log_t;

    typedef struct {
      logic [26:0] bucket;
      int          first_beat_cycle;
      int          last_beat_cycle;
    } fill_log_t;

    typedef logic [26:0] bucket_list_t[$];

    static table_t      active_table;

    // XORed into every payload of the active table, so that one bucket can
    // be served with the same keys and other payloads.
    static logic [63:0] payload_mask      = '0;
    static logic [4:0]  model_table_bits  = '0;
    static bit          model_enable      = 1'b0;
    static int          enable_low_from   = NEVER;

    static logic        reg_enable        = 1'b0;
    static logic [4:0]  reg_table_bits    = '0;
    static logic [31:0] reg_table_base    = '0;

    static expect_t     scoreboard[$];
    static int          hits_pending      = 0;
    static int          inflight_buckets[logic [26:0]];
    static int          accept_cycle_of[int];
    static int          result_cycle_of[int];
    static int          next_row_id       = 1;
    static int          last_row_id       = 0;

    static int          exp_probes        = 0;
    static int          exp_results       = 0;
    static int          exp_misses        = 0;
    static int          exp_fetches       = 0;
    static int          exp_drops         = 0;

    // Events that a CLEAR in traffic may or may not have zeroed
    static int          clear_slack[5]    = '{0, 0, 0, 0, 0};
    static int          count_at_step[5]  = '{0, 0, 0, 0, 0};
    static bit          clear_response_wait = 1'b0;

    static int          latency_of_bank[4][$];
    static int          total_probes      = 0;
    static int          total_results     = 0;

    // ========================================================================
    // Resets
    // ========================================================================

    // first cycle in which outputs are defined after power-on: the third
    // edge of the initial reset makes them low
    localparam int POWER_ON_SETTLE = 4;

    static bit core_reset_request = 1'b1;
    static bit reg_reset_request  = 1'b1;

    // both pins low together for this many clk cycles make a full reset
    localparam int FULL_RESET_OVERLAP = 8;
    static int pins_overlap = 0;

    // core reset episode in clk edges
    static int core_fall        = 1;
    static int core_rise        = NEVER;
    static int core_low_from    = 3;
    static int core_low_until   = NEVER;
    static int core_ready_from  = NEVER;
    static int core_ready_until = NEVER;
    static int core_clear_at    = 4;

    // register reset episode in reg_clk edges
    static int reg_edges        = 0;
    static int reg_edges_done   = 0;
    static bit reg_edge_now     = 1'b0;
    static bit reg_edge_last    = 1'b0;
    static int reg_phase_parity = 0;
    static bit reg_pin_sampled  = 1'b0;
    static int reg_fall         = 1;
    static int reg_rise         = NEVER;
    static int reg_low_from     = 3;
    static int reg_low_until    = NEVER;
    static int reg_clear_at     = 4;

    static function void apply_resets();
      logic core_pin;
      logic reg_pin;
      core_pin = !core_reset_request;
      reg_pin  = !reg_reset_request;

      // core pin
      if (drive_rst_n && !core_pin) begin
        rule_reported.delete();
        core_fall        = cycle;
        core_rise        = NEVER;
        core_low_from    = cycle + 2;
        core_low_until   = NEVER;
        core_ready_until = cycle - 1;
        core_ready_from  = NEVER;
        core_clear_at    = cycle + 3;
      end
      if (!drive_rst_n && core_pin) begin
        core_rise        = cycle;
        core_low_until   = cycle + 1;
        core_ready_from  = cycle + 2;
        core_ready_until = NEVER;
      end
      drive_rst_n     = core_pin;
      drive_reg_rst_n = reg_pin;

      // The fabric sends no beat while both pins are low, and is reset with
      // the engine only by a full reset. A shorter overlap of the pins is two
      // resets alone, and the fabric keeps the beats it owes.
      if (!core_pin && !reg_pin) begin
        pins_overlap++;
      end else begin
        pins_overlap = 0;
      end
      if (pins_overlap >= FULL_RESET_OVERLAP) begin
        fabric_reset();
      end else if (pins_overlap > 0) begin
        fabric_hold();
      end
      if (cycle == core_clear_at) begin
        core_reset_effects();
      end
    endfunction

    static function void apply_reg_phase();
      reg_edge_last   = reg_edge_now;
      reg_edges_done  = reg_edges;
      reg_edge_now    = ((cycle % 2) == reg_phase_parity);
      drive_reg_phase = reg_edge_now;
      if (!reg_edge_now) begin
        return;
      end
      reg_edges++;

      // register pin as sampled by reg_clk
      if (reg_pin_sampled && !drive_reg_rst_n) begin
        rule_reported.delete();
        reg_fall      = reg_edges;
        reg_rise      = NEVER;
        reg_low_from  = reg_edges + 2;
        reg_low_until = NEVER;
        reg_clear_at  = reg_edges + 3;
      end
      if (!reg_pin_sampled && drive_reg_rst_n) begin
        reg_rise      = reg_edges;
        reg_low_until = reg_edges + 1;
      end
      reg_pin_sampled = drive_reg_rst_n;
      if (reg_edges == reg_clear_at) begin
        reg_reset_effects();
      end
    endfunction

    // Probes and results in flight are dropped by a core reset, and the
    // counters restart from zero.
    static function void core_reset_effects();
      while (scoreboard.size() > 0) begin
        retire_entry();
      end
      inflight_buckets.delete();
      exp_probes  = 0;
      exp_results = 0;
      exp_misses  = 0;
      exp_fetches = 0;
      exp_drops   = 0;
      clear_slack = '{0, 0, 0, 0, 0};
      drop_edges.delete();
      foreach (outstanding[i]) begin
        outstanding[i].stale = 1'b1;
      end
    endfunction

    // Probes taken until ENABLE 0 reaches intake keep the old table size
    // and the old TABLE_BASE, and so do their fetches.
    static int reg_clear_cycle = 0;

    static function void reg_reset_effects();
      reg_clear_cycle     = cycle;
      reg_enable          = 1'b0;
      reg_table_bits      = '0;
      reg_table_base      = '0;
      enable_low_from     = cycle + ENABLE_SETTLE;
      table_bits_zero_at  = cycle + ENABLE_SETTLE;
      table_base_zero_at  = cycle + ENABLE_SETTLE;
      model_enable        = 1'b0;
    endfunction

    static function bit core_resetting(input int at_edge);
      return (at_edge >= core_fall) && (at_edge <= core_low_until);
    endfunction

    static function bit reg_resetting(input int at_reg_edge);
      return (at_reg_edge >= reg_fall) && (at_reg_edge <= reg_low_until);
    endfunction

    // ========================================================================
    // Port rules
    // ========================================================================

    static bit          expect_probe_ready_low = 1'b0;
    static bit          results_held           = 1'b0;
    static logic        last_fetch_valid       = 1'b0;
    static logic        last_fetch_ready       = 1'b0;
    static logic [63:0] last_fetch_request     = '0;
    static logic        last_result_valid      = 1'b0;
    static logic        last_result_ready      = 1'b0;
    static logic [95:0] last_result            = '0;
    static logic        last_bvalid            = 1'b0;
    static logic        last_bready            = 1'b0;
    static logic [1:0]  last_bresp             = '0;
    static logic        last_rvalid            = 1'b0;
    static logic        last_rready            = 1'b0;
    static logic [33:0] last_read              = '0;
    static logic [7:0]  last_axi_outputs       = '0;
    static bit          monitors_armed         = 1'b0;

    static function logic [7:0] axi_outputs();
      return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, ^{axi_rdata, axi_rresp}};
    endfunction

    static function void check_ports();
      int output_edge;
      output_edge = cycle - 1;
      if (output_edge < 3) begin
        return;
      end

      // Core ports in reset. Every output is low from the third edge after
      // rst_n falls, because the core logic is in reset in the next cycle.
      // The batcher's outputs rise one edge later than the top's.
      if (output_edge >= core_low_from && output_edge <= core_low_until) begin
        if (bucket_ready) rule_fail("bucket_ready high while the core is in reset");
        if (result_valid) rule_fail("result_valid high while the core is in reset");
      end
      if (output_edge >= core_low_from && output_edge <= core_low_until + 1) begin
        if (probe_ready) rule_fail("probe_ready high while the core is in reset");
        if (fetch_valid) rule_fail("fetch_valid high while the core is in reset");
      end
      if (output_edge >= core_ready_from && output_edge <= core_ready_until && !bucket_ready) begin
        rule_fail("bucket_ready low while the core is out of reset");
      end

      // register ports in reset
      if (reg_edges_done >= reg_low_from && reg_edges_done <= reg_low_until) begin
        if (axi_awready) rule_fail("axi_awready high while the register domain is in reset");
        if (axi_wready)  rule_fail("axi_wready high while the register domain is in reset");
        if (axi_arready) rule_fail("axi_arready high while the register domain is in reset");
        if (axi_bvalid)  rule_fail("axi_bvalid high while the register domain is in reset");
        if (axi_rvalid)  rule_fail("axi_rvalid high while the register domain is in reset");
      end

      // intake
      if (expect_probe_ready_low && probe_ready) begin
        rule_fail("probe_ready high while intake must be stopped");
      end
      if (!model_enable && cycle >= enable_low_from && probe_ready) begin
        rule_fail("probe_ready high while ENABLE is 0");
      end

      // every probe in flight waits for a fill that is held back
      if (results_held && result_valid) begin
        rule_fail("result_valid before the fill of its bucket was fetched");
      end

      // held outputs
      if (monitors_armed && last_fetch_valid && !last_fetch_ready && !core_resetting(output_edge)) begin
        if (!fetch_valid) rule_fail("fetch_valid fell before its transfer");
        else if (fetch_request != last_fetch_request) rule_fail("fetch_request changed before its transfer");
      end
      if (monitors_armed && last_result_valid && !last_result_ready && !core_resetting(output_edge)) begin
        if (!result_valid) rule_fail("result_valid fell before its transfer");
        else if ({result_row_id, result_payload} != last_result) rule_fail("result changed before its transfer");
      end
      if (monitors_armed && last_bvalid && !(last_bready && reg_edge_last) && !reg_resetting(reg_edges_done)) begin
        if (!axi_bvalid) rule_fail("axi_bvalid fell before its transfer");
        else if (axi_bresp != last_bresp) rule_fail("axi_bresp changed before its transfer");
      end
      if (monitors_armed && last_rvalid && !(last_rready && reg_edge_last) && !reg_resetting(reg_edges_done)) begin
        if (!axi_rvalid) rule_fail("axi_rvalid fell before its transfer");
        else if ({axi_rdata, axi_rresp} != last_read) rule_fail("axi_rdata changed before its transfer");
      end

      // register outputs move only with reg_clk
      if (monitors_armed && !reg_edge_last && axi_outputs() != last_axi_outputs) begin
        rule_fail("an AXI output changed at a clk edge that is not a reg_clk edge");
      end
      if (axi_bvalid && axi_bresp != 2'd0) rule_fail($sformatf("axi_bresp %0d, expected OKAY", axi_bresp));
      if (axi_rvalid && axi_rresp != 2'd0) rule_fail($sformatf("axi_rresp %0d, expected OKAY", axi_rresp));

      // owed beats hold every fetch back
      if (fetch_valid && stale_beats() > 0) begin
        rule_fail("fetch_valid high with beats still owed after a core reset");
      end
    endfunction

    static function void remember_outputs();
      last_fetch_valid   = fetch_valid;
      last_fetch_ready   = drive_fetch_ready;
      last_fetch_request = fetch_request;
      last_result_valid  = result_valid;
      last_result_ready  = drive_result_ready;
      last_result        = {result_row_id, result_payload};
      last_bvalid        = axi_bvalid;
      last_bready        = drive_axi_bready;
      last_bresp         = axi_bresp;
      last_rvalid        = axi_rvalid;
      last_rready        = drive_axi_rready;
      last_read          = {axi_rdata, axi_rresp};
      last_axi_outputs   = axi_outputs();
      monitors_armed     = (cycle - 1 >= 3);
    endfunction

    // ========================================================================
    // Flash fabric
    // ========================================================================

    static fetch_t      outstanding[$];
    static fetch_log_t  fetch_log[$];
    static fill_log_t   fill_log[$];
    static bit          fetch_ready_forced_low = 1'b0;
    static int          fetch_ready_pct        = 100;
    static int          fetch_stall_pct        = 0;
    static int          fetch_stall_left       = 0;
    static int          fabric_mode            = MODE_FIFO;
    static int          beat_gap_pct           = 0;
    static int          bad_beat_pct           = 0;
    static bit          beats_paused           = 1'b0;
    static int          beats_allowed          = -1;
    static int          fabric_min_outstanding = 1;
    static bit          partial_fill           = 1'b0;
    static int          round_robin            = 0;
    static bit          beat_pending           = 1'b0;
    static int          beat_index             = -1;
    static bit          beat_is_bad            = 1'b0;
    static bit          fetch_strict           = 1'b0;
    static bit          strict_allowed[logic [26:0]];
    static int          bad_beats_sent         = 0;
    static int          table_bits_zero_at     = NEVER;
    static int          drop_edges[$];

    // TABLE_BASE that a probe taken now fetches with. A probe taken within
    // ENABLE_SETTLE cycles of a write may still fetch with the base before.
    static logic [31:0] model_table_base       = '0;
    static logic [31:0] settling_table_base    = '0;
    static int          base_settle_until      = 0;
    static int          table_base_zero_at     = NEVER;

    // first beat of a fetch from this many cycles after it is taken
    static int          first_beat_min         = BUCKET_DELAY_MIN;
    static int          first_beat_max         = BUCKET_DELAY_MIN;

    // Flash pages that hold a build table. With fabric_by_page set, a fetch
    // is served from its page field, as flash would serve it.
    static bit          fabric_by_page         = 1'b0;
    static logic [31:0] flash_base[$];
    static table_t      flash_table[$];
    static int          last_completed_bank    = 0;
    static int          last_completed_slot    = 0;
    static int          beat_target            = -1;

    static function int stale_beats();
      int total;
      total = 0;
      foreach (outstanding[i]) begin
        if (outstanding[i].stale) begin
          total += BEATS - outstanding[i].next_beat;
        end
      end
      return total;
    endfunction

    static function bit slot_outstanding(input logic [1:0] bank, input logic [2:0] slot);
      foreach (outstanding[i]) begin
        if (outstanding[i].bank == bank && outstanding[i].slot == slot) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Payloads are random while valid is low, so that nothing is taken
    // from them then.
    static function void idle_bucket_port();
      drive_bucket_bank = 2'($urandom);
      drive_bucket_slot = 3'($urandom);
      drive_bucket_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    // content of a flash page
    static function void page_content(input logic [31:0] page, output table_t build, output logic [26:0] bucket);
      foreach (flash_base[i]) begin
        if (page - flash_base[i] < (32'd1 << flash_table[i].width)) begin
          build  = flash_table[i];
          bucket = 27'(page - flash_base[i]);
          return;
        end
      end

      // a page of some other table
      build  = make_table(seed + 1000, BUCKET_WIDTH, 192, 1'b0);
      bucket = page[26:0];
    endfunction

    // Pages that the probes in flight for a bucket may fetch, each with the
    // TABLE_BASE in force when it was taken
    static function bit page_allowed(input logic [26:0] bucket, input logic [31:0] page, output logic [31:0] expected);
      bit found;
      found    = 1'b0;
      expected = model_table_base + 32'(bucket);
      foreach (scoreboard[i]) begin
        if (scoreboard[i].bucket == bucket) begin
          if (!found) begin
            expected = scoreboard[i].table_base + 32'(bucket);
          end
          found = 1'b1;
          if (page == scoreboard[i].table_base + 32'(bucket) || page == scoreboard[i].table_base_alt + 32'(bucket)) begin
            return 1'b1;
          end
        end
      end
      return !found && page == expected;
    endfunction

    static function void fabric_hold();
      beat_pending       = 1'b0;
      beat_index         = -1;
      drive_bucket_valid = 1'b0;
      idle_bucket_port();
    endfunction

    static function void fabric_reset();
      outstanding.delete();
      beat_pending       = 1'b0;
      beat_index         = -1;
      drive_bucket_valid = 1'b0;
      idle_bucket_port();
    endfunction

    static function void accept_fetch();
      fetch_t      fetch;
      fetch_log_t  entry;
      logic [26:0] bucket;
      logic [31:0] expected_page;
      bit          in_reset;
      bucket = fetch_request[58:32];

      // request word
      if (fetch_request[63:62] != bucket[1:0]) begin
        fail($sformatf("fetch bank %0d for bucket %0d", fetch_request[63:62], bucket));
      end
      if (!page_allowed(bucket, fetch_request[31:0], expected_page)) begin
        fail($sformatf("fetch page %h for bucket %0d, expected %h from the TABLE_BASE in force when its probe was taken",
                       fetch_request[31:0], bucket, expected_page));
      end
      if (slot_outstanding(fetch_request[63:62], fetch_request[61:59])) begin
        fail($sformatf("fetch for bank %0d slot %0d while a fetch for it is outstanding",
                       fetch_request[63:62], fetch_request[61:59]));
      end
      // A fetch taken after the reset has cleared the core is still owed.
      // Its beats must be dropped.
      in_reset = (cycle >= core_clear_at) && core_resetting(cycle);
      if (!in_reset && (!inflight_buckets.exists(bucket) || inflight_buckets[bucket] <= 0)) begin
        fail($sformatf("fetch of bucket %0d, which no probe in flight needs", bucket));
      end
      if (fetch_strict && !strict_allowed.exists(bucket)) begin
        fail($sformatf("fetch of bucket %0d, which must be resident", bucket));
      end

      fetch.bank             = fetch_request[63:62];
      fetch.slot             = fetch_request[61:59];
      fetch.bucket           = bucket;
      fetch.source           = bucket;
      fetch.build            = active_table;
      fetch.payload_mask     = payload_mask;
      fetch.next_beat        = 0;
      fetch.limit            = partial_fill ? $urandom_range(1, BEATS - 1) : -1;
      fetch.stale            = in_reset;
      fetch.accept_cycle     = cycle;
      fetch.ready_cycle      = cycle + first_beat_min;
      fetch.first_beat_cycle = -1;
      fetch.last_beat_cycle  = -1;
      if (first_beat_max > first_beat_min) begin
        fetch.ready_cycle = cycle + $urandom_range(first_beat_min, first_beat_max);
      end
      if (fabric_by_page) begin
        page_content(fetch_request[31:0], fetch.build, fetch.source);
      end
      outstanding.push_back(fetch);

      entry.bucket = bucket;
      entry.bank   = fetch.bank;
      entry.slot   = fetch.slot;
      entry.page   = fetch_request[31:0];
      entry.cycle  = cycle;
      fetch_log.push_back(entry);
      exp_fetches++;
    endfunction

    static function int pick_fetch();
      int candidates[$];
      foreach (outstanding[i]) begin
        if (outstanding[i].ready_cycle <= cycle
            && (outstanding[i].limit < 0 || outstanding[i].next_beat < outstanding[i].limit)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        return -1;
      end
      if (fabric_mode == MODE_FIFO) begin
        return candidates[0];
      end
      if (fabric_mode == MODE_ROUND_ROBIN) begin
        return candidates[round_robin % candidates.size()];
      end
      return candidates[$urandom_range(0, candidates.size() - 1)];
    endfunction

    static function void present_bad_beat();
      logic [1:0] bank;
      logic [2:0] slot;
      bit         found;
      found = 1'b0;
      if (!slot_outstanding(2'(last_completed_bank), 3'(last_completed_slot)) && chance(50)) begin
        bank  = 2'(last_completed_bank);
        slot  = 3'(last_completed_slot);
        found = 1'b1;
      end
      for (int tries = 0; tries < 16 && !found; tries++) begin
        bank = 2'($urandom_range(0, BANKS - 1));
        slot = 3'($urandom_range(0, SLOTS - 1));
        if (!slot_outstanding(bank, slot)) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        return;
      end
      drive_bucket_valid = 1'b1;
      drive_bucket_bank  = bank;
      drive_bucket_slot  = slot;
      drive_bucket_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat_pending = 1'b1;
      beat_is_bad  = 1'b1;
      beat_index   = -1;
    endfunction

    // one beat for a chosen bank and slot that has no accepted fetch
    static function void present_target_beat();
      drive_bucket_valid = 1'b1;
      drive_bucket_bank  = 2'(beat_target >> 3);
      drive_bucket_slot  = 3'(beat_target);
      drive_bucket_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat_pending = 1'b1;
      beat_is_bad  = 1'b1;
      beat_index   = -1;
      beat_target  = -1;
    endfunction

    static function void fabric_step();
      int index;

      // fetch port
      if (fetch_stall_left > 0) begin
        fetch_stall_left--;
      end else if (chance(fetch_stall_pct)) begin
        fetch_stall_left = $urandom_range(1, 30);
      end
      drive_fetch_ready = !fetch_ready_forced_low && (fetch_stall_left == 0) && chance(fetch_ready_pct);

      // Outputs are undefined at power-on until the first reset has acted.
      if (cycle < POWER_ON_SETTLE) begin
        drive_fetch_ready = 1'b0;
      end
      if (fetch_valid && drive_fetch_ready) begin
        accept_fetch();
      end

      // bucket port
      if (!beat_pending) begin
        drive_bucket_valid = 1'b0;
        if (beat_target >= 0) begin
          present_target_beat();
        end else if (!core_resetting(cycle) && stale_beats() == 0 && chance(bad_beat_pct)) begin
          present_bad_beat();
        end else if (pins_overlap == 0 && !beats_paused && beats_allowed != 0
                     && outstanding.size() >= fabric_min_outstanding && !chance(beat_gap_pct)) begin
          index = pick_fetch();
          if (index >= 0) begin
            drive_bucket_valid = 1'b1;
            drive_bucket_bank  = outstanding[index].bank;
            drive_bucket_slot  = outstanding[index].slot;
            drive_bucket_data  = table_beat(outstanding[index].build, outstanding[index].source,
                                            outstanding[index].next_beat)
                                 ^ {outstanding[index].payload_mask, 64'd0, outstanding[index].payload_mask, 64'd0};
            beat_pending = 1'b1;
            beat_is_bad  = 1'b0;
            beat_index   = index;
            fabric_min_outstanding = 1;
          end
        end
      end
      if (!drive_bucket_valid) begin
        idle_bucket_port();
      end
      if (drive_bucket_valid && bucket_ready) begin
        beat_transfer();
      end
    endfunction

    static function void beat_transfer();
      beat_pending = 1'b0;
      if (beats_allowed > 0) begin
        beats_allowed--;
      end
      if (beat_is_bad) begin
        bad_beats_sent++;
        exp_drops++;
        drop_edges.push_back(cycle);
        return;
      end
      round_robin++;
      if (outstanding[beat_index].first_beat_cycle < 0) begin
        outstanding[beat_index].first_beat_cycle = cycle;
      end
      outstanding[beat_index].last_beat_cycle = cycle;
      if (outstanding[beat_index].stale && cycle >= core_ready_from) begin
        exp_drops++;
        drop_edges.push_back(cycle);
      end
      outstanding[beat_index].next_beat++;
      if (outstanding[beat_index].next_beat == BEATS) begin
        fill_log_t entry;
        entry.bucket           = outstanding[beat_index].bucket;
        entry.first_beat_cycle = outstanding[beat_index].first_beat_cycle;
        entry.last_beat_cycle  = cycle;
        if (!outstanding[beat_index].stale) begin
          fill_log.push_back(entry);
        end
        last_completed_bank = int'(outstanding[beat_index].bank);
        last_completed_slot = int'(outstanding[beat_index].slot);
        outstanding.delete(beat_index);
      end
    endfunction

    // ========================================================================
    // Probe source
    // ========================================================================

    static probe_item_t probe_queue[$];
    static bit          probe_pending    = 1'b0;
    static bit          probe_pause      = 1'b0;
    static bit          probe_qualify    = 1'b0;
    static int          probe_gap_pct    = 0;
    static bit          probe_taken_now  = 1'b0;
    static bit          probe_taken_last = 1'b0;
    static bit          probe_taken_before = 1'b0;
    static int          last_accept_cycle = 0;
    static int          accepted_in_window = 0;
    static int          window_start     = NEVER;
    static int          window_end       = NEVER;

    static function void accept_probe();
      expect_t entry;
      lookup_t lookup;
      lookup = expected_lookup(active_table, drive_probe_key, model_table_bits);
      if (lookup.hit) begin
        lookup.payload ^= payload_mask;
      end
      entry.row_id         = int'(drive_probe_row_id);
      entry.key            = drive_probe_key;
      entry.hit            = lookup.hit;
      entry.payload        = lookup.payload;
      entry.bucket         = lookup.bucket;
      entry.table_bits     = model_table_bits;
      entry.table_base     = model_table_base;
      entry.table_base_alt = (cycle < base_settle_until) ? settling_table_base : model_table_base;
      entry.accept_cycle   = cycle;
      entry.qualify        = probe_qualify;
      scoreboard.push_back(entry);
      if (lookup.hit) begin
        hits_pending++;
      end else begin
        exp_misses++;
      end
      if (inflight_buckets.exists(lookup.bucket)) begin
        inflight_buckets[lookup.bucket]++;
      end else begin
        inflight_buckets[lookup.bucket] = 1;
      end
      accept_cycle_of[entry.row_id] = cycle;
      last_accept_cycle = cycle;
      exp_probes++;
      total_probes++;
      if (cycle >= window_start && cycle < window_end) begin
        accepted_in_window++;
      end
    endfunction

    static function void probe_step();
      probe_item_t item;
      probe_taken_before = probe_taken_last;
      probe_taken_last = probe_taken_now;
      probe_taken_now  = 1'b0;
      if (!probe_pending) begin
        drive_probe_valid  = 1'b0;
        drive_probe_key    = {$urandom, $urandom};
        drive_probe_row_id = $urandom;
        if (probe_queue.size() > 0 && !probe_pause && !chance(probe_gap_pct)) begin
          item               = probe_queue.pop_front();
          drive_probe_valid  = 1'b1;
          drive_probe_key    = item.key;
          drive_probe_row_id = 32'(item.row_id);
          probe_qualify      = item.qualify;
          probe_pending      = 1'b1;
        end
      end
      if (drive_probe_valid && probe_ready) begin
        accept_probe();
        probe_pending   = 1'b0;
        probe_taken_now = 1'b1;
      end
    endfunction

    // ========================================================================
    // Result sink
    // ========================================================================

    static int sink_ready_pct     = 100;
    static bit sink_forced_low    = 1'b0;
    static bit result_taken_now   = 1'b0;
    static bit result_taken_last  = 1'b0;
    static bit result_taken_before = 1'b0;
    static int results_in_window  = 0;

    static function void retire_entry();
      expect_t entry;
      entry = scoreboard.pop_front();
      if (entry.hit) begin
        hits_pending--;
      end
      if (inflight_buckets.exists(entry.bucket)) begin
        inflight_buckets[entry.bucket]--;
      end
    endfunction

    static function void check_result();
      expect_t entry;
      int      row_id;
      int      latency;
      int      position;
      row_id = int'(result_row_id);

      // misses ahead of the result retire silently
      while (scoreboard.size() > 0 && !scoreboard[0].hit) begin
        retire_entry();
      end
      if (scoreboard.size() == 0) begin
        fail($sformatf("extra result row %0d payload %h with no hit expected", row_id, result_payload));
        return;
      end

      // resynchronize on a later row
      if (scoreboard[0].row_id != row_id) begin
        position = -1;
        foreach (scoreboard[i]) begin
          if (position < 0 && scoreboard[i].row_id == row_id) begin
            position = i;
          end
        end
        if (position < 0) begin
          fail($sformatf("result row %0d, expected row %0d (key %h, bucket %0d); no such probe in flight", row_id,
                         scoreboard[0].row_id, scoreboard[0].key, scoreboard[0].bucket));
          return;
        end
        fail($sformatf("result row %0d, expected row %0d first (key %h, bucket %0d, accepted in cycle %0d)", row_id,
                       scoreboard[0].row_id, scoreboard[0].key, scoreboard[0].bucket, scoreboard[0].accept_cycle));
        repeat (position) begin
          retire_entry();
        end
      end
      entry = scoreboard[0];
      if (!entry.hit) begin
        fail($sformatf("result row %0d payload %h for a probe that misses (key %h, bucket %0d)", row_id,
                       result_payload, entry.key, entry.bucket));
      end else if (entry.payload != result_payload) begin
        fail($sformatf("result row %0d payload %h, expected %h (key %h, bucket %0d)", row_id, result_payload,
                       entry.payload, entry.key, entry.bucket));
      end
      retire_entry();
      result_cycle_of[row_id] = cycle;
      exp_results++;
      total_results++;
      if (cycle >= window_start && cycle < window_end) begin
        results_in_window++;
      end

      // end-to-end latency, less 10
      if (entry.qualify) begin
        latency = cycle - entry.accept_cycle - 10;
        latency_of_bank[entry.bucket[1:0]].push_back(latency);
      end
    endfunction

    static function void sink_step();
      result_taken_before = result_taken_last;
      result_taken_last = result_taken_now;
      result_taken_now  = 1'b0;
      drive_result_ready = !sink_forced_low && chance(sink_ready_pct) && (cycle >= POWER_ON_SETTLE);
      if (result_valid && drive_result_ready) begin
        check_result();
        result_taken_now = 1'b1;
      end
    endfunction

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    typedef struct {
      logic [11:0] addr;
      logic [31:0] data;
      logic [3:0]  strb;
      int          address_delay;
      int          data_delay;
      int          response_delay;
    } axi_request_t;

    static axi_request_t write_queue[$];
    static axi_request_t read_queue[$];
    static axi_request_t write_now;
    static axi_request_t read_now;
    static bit           write_active   = 1'b0;
    static bit           write_address_done;
    static bit           write_data_done;
    static int           write_edge     = -1;
    static int           writes_done    = 0;
    static int           writes_aborted = 0;
    static int           last_write_edge = -1;
    static int           last_write_reg_edge = -1;
    static bit           read_active    = 1'b0;
    static bit           read_address_done;
    static int           read_edge      = -1;
    static int           reads_done     = 0;
    static int           reads_aborted  = 0;
    static logic [31:0]  last_read_data = '0;
    static int           last_read_edge = -1;
    static int           last_read_reg_edge = -1;
    static int           read_reg_edge  = -1;
    static bit           axi_random_delays = 1;
    static int           snapshot_probes;
    static int           snapshot_results;

    static function int expected_count(input int index);
      case (index)
        0:       return exp_probes;
        1:       return exp_results;
        2:       return exp_misses;
        3:       return exp_fetches;
        default: return exp_drops;
      endcase
    endfunction

    static function void set_expected_count(input int index, input int value);
      case (index)
        0:       exp_probes  = value;
        1:       exp_results = value;
        2:       exp_misses  = value;
        3:       exp_fetches = value;
        default: exp_drops   = value;
      endcase
    endfunction

    // Events before the edge that completes the CLEAR write are zeroed, and
    // events after the edge at which its response turns valid are counted.
    // Events between may fall either way. A miss is counted when it retires,
    // which no port shows, so every miss still in flight may fall either way.
    static function void clear_written();
      for (int index = 0; index < 5; index++) begin
        clear_slack[index] = expected_count(index) - count_at_step[index];
        set_expected_count(index, 0);
      end
      foreach (scoreboard[i]) begin
        if (!scoreboard[i].hit && scoreboard[i].accept_cycle < cycle) begin
          clear_slack[2]++;
        end
      end
      clear_response_wait = 1'b1;
    endfunction

    static function void clear_monitor();
      for (int index = 0; index < 5; index++) begin
        count_at_step[index] = expected_count(index);
      end
      if (clear_response_wait && axi_bvalid) begin
        for (int index = 0; index < 5; index++) begin
          clear_slack[index] += expected_count(index);
          set_expected_count(index, 0);
          count_at_step[index] = 0;
        end
        clear_response_wait = 1'b0;
      end
    endfunction

    static function void register_write(input axi_request_t request);
      logic [31:0] mask;
      mask = {{8{request.strb[3]}}, {8{request.strb[2]}}, {8{request.strb[1]}}, {8{request.strb[0]}}};
      case ({request.addr[11:2], 2'b00})
        ADDR_CONTROL: begin
          if (request.strb[0]) begin
            if (model_enable != request.data[0]) begin
              rule_reported.delete();
            end
            reg_enable   = request.data[0];
            model_enable = request.data[0];
            if (!request.data[0]) begin
              enable_low_from = cycle + ENABLE_SETTLE;
            end
            if (request.data[2]) begin
              clear_written();
            end
          end
        end
        ADDR_TABLE_BITS: begin
          if (request.strb[0]) begin
            reg_table_bits = request.data[4:0];
          end
        end
        ADDR_TABLE_BASE: begin
          reg_table_base = (reg_table_base & ~mask) | (request.data & mask);
          if (reg_table_base != model_table_base) begin
            settling_table_base = model_table_base;
            base_settle_until   = cycle + ENABLE_SETTLE;
          end
          model_table_base   = reg_table_base;
          table_base_zero_at = NEVER;
        end
        default: begin
        end
      endcase
    endfunction

    static function void axi_abort();
      if (write_active) begin
        writes_aborted++;
      end
      if (read_active) begin
        reads_aborted++;
      end
      write_active = 1'b0;
      read_active  = 1'b0;
      write_queue.delete();
      read_queue.delete();
      drive_axi_awvalid  = 1'b0;
      drive_axi_wvalid   = 1'b0;
      drive_axi_bready   = 1'b0;
      drive_axi_arvalid  = 1'b0;
      drive_axi_rready   = 1'b0;
      idle_axi_payloads();
    endfunction

    // Address, data and strobes are random on every channel whose valid is
    // low, so a write whose data comes first must use the data it took.
    static function void idle_axi_payloads();
      if (!drive_axi_awvalid) drive_axi_awaddr = 12'($urandom);
      if (!drive_axi_wvalid) begin
        drive_axi_wdata = $urandom;
        drive_axi_wstrb = 4'($urandom);
      end
      if (!drive_axi_arvalid) drive_axi_araddr = 12'($urandom);
    endfunction

    static function void axi_write_step();
      if (!write_active && write_queue.size() > 0) begin
        write_now          = write_queue.pop_front();
        write_active       = 1'b1;
        write_address_done = 1'b0;
        write_data_done    = 1'b0;
        write_edge         = -1;
      end
      if (axi_bvalid && !(write_active && write_edge >= 0 && write_edge < cycle - 2)) begin
        fail("axi_bvalid without a write taken at an earlier reg_clk edge");
      end
      if (!write_active) begin
        drive_axi_awvalid = 1'b0;
        drive_axi_wvalid  = 1'b0;
        drive_axi_bready  = 1'b0;
        return;
      end

      // address and data
      drive_axi_awvalid = 1'b0;
      drive_axi_wvalid  = 1'b0;
      if (!write_address_done) begin
        if (write_now.address_delay > 0) begin
          write_now.address_delay--;
        end else begin
          drive_axi_awvalid = 1'b1;
          drive_axi_awaddr  = write_now.addr;
        end
      end
      if (!write_data_done) begin
        if (write_now.data_delay > 0) begin
          write_now.data_delay--;
        end else begin
          drive_axi_wvalid = 1'b1;
          drive_axi_wdata  = write_now.data;
          drive_axi_wstrb  = write_now.strb;
        end
      end
      if (drive_axi_awvalid && axi_awready) begin
        write_address_done = 1'b1;
      end
      if (drive_axi_wvalid && axi_wready) begin
        write_data_done = 1'b1;
      end
      if (write_address_done && write_data_done && write_edge < 0) begin
        write_edge          = cycle;
        last_write_edge     = cycle;
        last_write_reg_edge = reg_edges;
        register_write(write_now);
        return;
      end

      // response
      drive_axi_bready = 1'b0;
      if (write_edge >= 0) begin
        if (write_now.response_delay > 0) begin
          write_now.response_delay--;
        end else begin
          drive_axi_bready = 1'b1;
        end
        if (axi_bvalid && drive_axi_bready) begin
          write_active = 1'b0;
          writes_done++;
        end
      end
    endfunction

    static function void axi_read_step();
      if (!read_active && read_queue.size() > 0) begin
        read_now          = read_queue.pop_front();
        read_active       = 1'b1;
        read_address_done = 1'b0;
        read_edge         = -1;
      end
      if (axi_rvalid && !(read_active && read_edge >= 0 && read_edge < cycle - 1)) begin
        fail("axi_rvalid without a read taken");
      end
      if (!read_active) begin
        drive_axi_arvalid = 1'b0;
        drive_axi_rready  = 1'b0;
        return;
      end

      // address
      drive_axi_arvalid = 1'b0;
      if (!read_address_done) begin
        if (read_now.address_delay > 0) begin
          read_now.address_delay--;
        end else begin
          drive_axi_arvalid = 1'b1;
          drive_axi_araddr  = read_now.addr;
        end
      end
      if (drive_axi_arvalid && axi_arready) begin
        read_address_done = 1'b1;
        read_edge         = cycle;
        read_reg_edge     = reg_edges;
        // events are counted two clk edges after their transfer
        snapshot_probes   = exp_probes - (probe_taken_now ? 1 : 0) - (probe_taken_last ? 1 : 0) - (probe_taken_before ? 1 : 0);
        snapshot_results  = exp_results - (result_taken_now ? 1 : 0) - (result_taken_last ? 1 : 0) - (result_taken_before ? 1 : 0);
          return;
      end

      // data
      drive_axi_rready = 1'b0;
      if (read_address_done) begin
        if (read_now.response_delay > 0) begin
          read_now.response_delay--;
        end else begin
          drive_axi_rready = 1'b1;
        end
        if (axi_rvalid && drive_axi_rready) begin
          last_read_data = axi_rdata;
          last_read_edge     = read_edge;
          last_read_reg_edge = read_reg_edge;
          read_active    = 1'b0;
          reads_done++;
        end
      end
    endfunction

    static function void axi_step();
      if (!drive_reg_rst_n) begin
        axi_abort();
        return;
      end
      axi_write_step();
      axi_read_step();
      idle_axi_payloads();
    endfunction

    // ========================================================================
    // Cycle step
    // ========================================================================

    static function void cycle_step();
      cycle = edge_count + 1;
      apply_resets();
      apply_reg_phase();
      if (cycle == table_bits_zero_at) begin
        model_table_bits = '0;
      end
      if (cycle == table_base_zero_at) begin
        model_table_base = '0;
      end
      check_ports();
      clear_monitor();
      fabric_step();
      probe_step();
      sink_step();
      if (reg_edge_now) begin
        axi_step();
      end
      remember_outputs();
      if (cycle > watchdog) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog));
        finish_run();
      end
    endfunction

    // ========================================================================
    // Sequencer primitives
    // ========================================================================

    static task tick(input int count = 1);
      repeat (count) @(step_done);
    endtask

    static function axi_request_t make_request(input logic [11:0] addr, input logic [31:0] data,
                                               input logic [3:0] strb);
      axi_request_t request;
      request.addr           = addr;
      request.data           = data;
      request.strb           = strb;
      request.address_delay  = axi_random_delays ? $urandom_range(0, 2) : 0;
      request.data_delay     = axi_random_delays ? $urandom_range(0, 2) : 0;
      request.response_delay = axi_random_delays ? $urandom_range(0, 2) : 0;
      return request;
    endfunction

    // completed is 0 when a register reset aborted the write
    static task axi_write_try(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output bit completed);
      int done_before;
      int aborted_before;
      int start;
      done_before    = writes_done;
      aborted_before = writes_aborted;
      start          = cycle;
      write_queue.push_back(make_request(addr, data, strb));
      while (writes_done == done_before && writes_aborted == aborted_before) begin
        if (!drive_reg_rst_n && write_queue.size() == 0 && !write_active) begin
          break;
        end
        if (cycle - start > 400) begin
          fail($sformatf("AXI write to %h not answered", addr));
          break;
        end
        tick(1);
      end
      completed = (writes_done != done_before);
    endtask

    static task axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
      bit completed;
      axi_write_try(addr, data, strb, completed);
      if (!completed) begin
        fail($sformatf("AXI write to %h did not complete", addr));
      end
    endtask

    static task axi_read_try(input logic [11:0] addr, output logic [31:0] data, output bit completed);
      int done_before;
      int aborted_before;
      int start;
      done_before    = reads_done;
      aborted_before = reads_aborted;
      start          = cycle;
      read_queue.push_back(make_request(addr, 32'd0, 4'd0));
      while (reads_done == done_before && reads_aborted == aborted_before) begin
        if (!drive_reg_rst_n && read_queue.size() == 0 && !read_active) begin
          break;
        end
        if (cycle - start > 400) begin
          fail($sformatf("AXI read of %h not answered", addr));
          break;
        end
        tick(1);
      end
      completed = (reads_done != done_before);
      data      = last_read_data;
    endtask

    static task axi_read(input logic [11:0] addr, output logic [31:0] data);
      bit completed;
      axi_read_try(addr, data, completed);
      if (!completed) begin
        fail($sformatf("AXI read of %h did not complete", addr));
      end
    endtask

    static task expect_register(input logic [11:0] addr, input logic [31:0] expected, input string name);
      logic [31:0] data;
      axi_read(addr, data);
      if (data !== expected) begin
        fail($sformatf("%s reads %h, expected %h", name, data, expected));
      end
    endtask

    static task wait_core_ready();
      while (core_rise == NEVER || cycle < core_rise + 2) begin
        tick(1);
      end
    endtask

    static task wait_reg_ready();
      while (reg_rise == NEVER || reg_edges < reg_rise + 2) begin
        tick(1);
      end
    endtask

    static task full_reset(input int length = 10);
      core_reset_request = 1'b1;
      reg_reset_request  = 1'b1;
      tick(length);
      core_reset_request = 1'b0;
      reg_reset_request  = 1'b0;
      probe_queue.delete();
      wait_core_ready();
      wait_reg_ready();
      fetch_log.delete();
      fill_log.delete();
    endtask

    // Intake is paused from before the write until ENABLE_SETTLE cycles after
    // it, so that no probe is taken while the new size is on its way.
    static task set_table_bits(input int table_bits);
      bit saved_pause;
      saved_pause = probe_pause;
      probe_pause = 1'b1;
      while (probe_pending && model_enable) begin
        tick(1);
      end
      axi_write(ADDR_TABLE_BITS, 32'(table_bits));
      while (cycle < last_write_edge + ENABLE_SETTLE) begin
        tick(1);
      end
      model_table_bits = 5'(table_bits);
      probe_pause      = saved_pause;
    endtask

    static task set_enable(input bit enable);
      axi_write(ADDR_CONTROL, {31'd0, enable});
    endtask

    static task set_table_base(input logic [31:0] base);
      axi_write(ADDR_TABLE_BASE, base);
    endtask

    static task configure(input int table_bits, input logic [31:0] base, input table_t build);
      active_table = build;
      set_table_base(base);
      set_table_bits(table_bits);
      set_enable(1'b1);
      tick(4);
    endtask

    // ========================================================================
    // Traffic helpers
    // ========================================================================

    static function logic [26:0] bucket_in_bank(input int bank, input int index);
      return 27'(4 * index + bank);
    endfunction

    static function logic [63:0] hit_key(input table_t build, input logic [26:0] bucket);
      tuple_t candidate;
      for (int tries = 0; tries < 4096; tries++) begin
        candidate = table_tuple(build, bucket, 5'($urandom_range(0, 31)), 3'($urandom_range(0, 7)));
        if (candidate.present) begin
          return candidate.key;
        end
      end
      fail($sformatf("bucket %0d holds no tuple", bucket));
      return '0;
    endfunction

    static function logic [63:0] miss_key(input table_t build, input logic [26:0] bucket);
      logic [26:0] field;
      logic [63:0] key;
      field = field_for_bucket(build, bucket, 27'($urandom));
      key   = key_for_hash({field, 5'($urandom_range(0, 31))}, $urandom);
      return key;
    endfunction

    // Row IDs are a bijection of the probe number, so they stay unique and
    // use every bit of the port.
    static function int row_id_of(input int number);
      return int'((32'(number) * 32'h9E37_79B1) ^ 32'h6A09_E667);
    endfunction

    static function void push_probe(input logic [63:0] key, input bit qualify = 1'b0);
      probe_item_t item;
      item.key     = key;
      item.row_id  = row_id_of(next_row_id);
      item.qualify = qualify;
      last_row_id  = item.row_id;
      next_row_id++;
      probe_queue.push_back(item);
    endfunction

    // every key of a bucket, empty tuples included
    static function void push_bucket_keys(input table_t build, input logic [26:0] bucket);
      tuple_t candidate;
      for (int line = 0; line < LINES; line++) begin
        for (int position = 0; position < TUPLES_PER_LINE; position++) begin
          candidate = table_tuple(build, bucket, 5'(line), 3'(position));
          push_probe(candidate.key);
        end
      end
    endfunction

    static task wait_queue_empty(input int timeout = 100000);
      int start;
      start = cycle;
      while ((probe_queue.size() > 0 || probe_pending) && cycle - start < timeout) begin
        tick(1);
      end
      if (probe_queue.size() > 0 || probe_pending) begin
        fail($sformatf("intake stalled with %0d probes waiting", probe_queue.size() + probe_pending));
      end
    endtask

    // Waits for every expected result and for STATUS.IDLE, then retires the
    // remaining misses.
    static task drain(input int timeout = 60000);
      int          start;
      logic [31:0] status;
      start = cycle;
      wait_queue_empty(timeout);
      while ((hits_pending > 0 || outstanding.size() > 0 || beat_pending) && cycle - start < timeout) begin
        tick(1);
      end
      if (hits_pending > 0) begin
        foreach (scoreboard[i]) begin
          if (scoreboard[i].hit) begin
            fail($sformatf("missing result for row %0d (key %h, bucket %0d at TABLE_BITS %0d, accepted in cycle %0d), %0d missing",
                           scoreboard[i].row_id, scoreboard[i].key, scoreboard[i].bucket, scoreboard[i].table_bits,
                           scoreboard[i].accept_cycle, hits_pending));
            break;
          end
        end
      end
      if (outstanding.size() > 0) begin
        fail($sformatf("%0d fetches still owe beats", outstanding.size()));
      end
      // Trailing misses may still wait for fills that are not yet issued.
      axi_read(ADDR_STATUS, status);
      while (!status[STATUS_IDLE] && cycle - start < timeout) begin
        tick(8);
        axi_read(ADDR_STATUS, status);
      end
      if (!status[STATUS_IDLE]) begin
        fail($sformatf("STATUS.IDLE stays 0 after every result (STATUS %h)", status));
      end
      while (scoreboard.size() > 0) begin
        retire_entry();
      end
      tick(4);
    endtask

    // A flush waits for every probe in flight, which can take many fills.
    static task wait_flush_done(input string when);
      logic [31:0] status;
      int          start;
      start = cycle;
      axi_read(ADDR_STATUS, status);
      while (status[STATUS_FLUSH_BUSY] && cycle - start < 60000) begin
        tick(50);
        axi_read(ADDR_STATUS, status);
      end
      if (status[STATUS_FLUSH_BUSY]) begin
        fail($sformatf("flush still pending %0d cycles %s", cycle - start, when));
      end
    endtask

    // Called when idle, so a count read within its range settles it.
    static task expect_counter(input logic [11:0] addr, input int index, input string name);
      logic [31:0] data;
      int          low;
      int          high;
      axi_read(addr, data);
      low  = expected_count(index);
      high = low + clear_slack[index];
      if (low == high && int'(data) != low) begin
        fail($sformatf("%s reads %h, expected %h", name, data, 32'(low)));
      end else if (int'(data) < low || int'(data) > high) begin
        fail($sformatf("%s reads %0d after a CLEAR in traffic, expected %0d to %0d", name, data, low, high));
      end else begin
        set_expected_count(index, int'(data));
        clear_slack[index] = 0;
      end
    endtask

    static task check_counters();
      expect_counter(ADDR_PROBES, 0, "PROBE_COUNT");
      expect_counter(ADDR_RESULTS, 1, "RESULT_COUNT");
      expect_counter(ADDR_MISSES, 2, "MISS_COUNT");
      expect_counter(ADDR_FETCHES, 3, "FETCH_COUNT");
      expect_counter(ADDR_DROPS, 4, "BEAT_DROP_COUNT");
    endtask

    static task clear_counters();
      axi_write(ADDR_CONTROL, {29'd0, 1'b1, 1'b0, reg_enable});
      tick(4);
    endtask

    // makes the buckets resident
    static task warm(input logic [26:0] buckets[$]);
      foreach (buckets[i]) begin
        push_probe(hit_key(active_table, buckets[i]));
      end
      drain();
    endtask

    static function void set_back_pressure(input int probe_gap, input int sink_ready, input int fetch_ready_percent,
                                           input int fetch_stall, input int beat_gap);
      probe_gap_pct   = probe_gap;
      sink_ready_pct  = sink_ready;
      fetch_ready_pct = fetch_ready_percent;
      fetch_stall_pct = fetch_stall;
      beat_gap_pct    = beat_gap;
    endfunction

    static function void quiet_ports();
      set_back_pressure(0, 100, 100, 0, 0);
      fabric_mode  = MODE_FIFO;
      bad_beat_pct = 0;
    endfunction

    // random hits and misses
    static function void push_random_traffic(input int count, input int table_bits, input int miss_percent,
                                             input int span = 0);
      logic [26:0] bucket;
      if (span == 0) begin
        span = 1 << table_bits;
      end
      for (int i = 0; i < count; i++) begin
        bucket = 27'($urandom_range(0, span - 1));
        if (chance(miss_percent)) begin
          push_probe(miss_key(active_table, bucket));
        end else begin
          push_probe(hit_key(active_table, bucket));
        end
      end
    endfunction

    // Buckets 0 to 15 and 32 to 47 fill every slot at TABLE_BITS 6. At 5
    // the upper half folds onto the lower, where its keys miss.
    static function void push_split_traffic(input int count);
      logic [26:0] bucket;
      for (int i = 0; i < count; i++) begin
        bucket = 27'($urandom_range(0, 15) + (chance(50) ? 32 : 0));
        if (chance(10)) begin
          push_probe(miss_key(active_table, bucket));
        end else begin
          push_probe(hit_key(active_table, bucket));
        end
      end
    endfunction

    // ========================================================================
    // Run: workload
    // ========================================================================

    static task run_workload();
      logic [26:0] buckets[$];
      int          count;
      int          rate_probes;
      int          rate_results;
      int          window_cycles;
      count = 6000;
      void'($value$plusargs("probes=%d", count));

      // every bucket resident
      configure(5, 32'h0004_0000, make_table(seed, 5, 192, 1'b0));
      for (int bucket = 0; bucket < 32; bucket++) begin
        buckets.push_back(27'(bucket));
      end
      buckets.shuffle();
      foreach (buckets[i]) begin
        push_probe(hit_key(active_table, buckets[i]));
      end
      drain();
      check_counters();
      fetch_strict = 1'b1;

      // sustained random hits
      for (int i = 0; i < count; i++) begin
        push_probe(hit_key(active_table, 27'($urandom_range(0, 31))));
      end
      begin
        int first_probe;
        first_probe = total_probes;
        while (total_probes < first_probe + 300) begin
          tick(1);
        end
        window_start = cycle + 1;
        while (probe_queue.size() > 300) begin
          tick(1);
        end
        window_end = cycle + 1;
        tick(1);
      end
      drain();
      check_counters();

      window_cycles = window_end - window_start;
      rate_probes   = (100 * accepted_in_window) / window_cycles;
      rate_results  = (100 * results_in_window) / window_cycles;
      note($sformatf("%0d probes and %0d results in %0d steady cycles", accepted_in_window, results_in_window,
                     window_cycles));
      $display("FIGURE probe_rate_pct %0d", rate_probes);
      $display("FIGURE result_rate_pct %0d", rate_results);
      $display("FIGURE steady_from_ns %0.1f", real'(window_start) * period_ns);
      $display("FIGURE steady_to_ns %0.1f", real'(window_end) * period_ns);
      if (rate_probes < 99 || rate_results < 99) begin
        fail($sformatf("steady rate %0d%% in, %0d%% out, below one per cycle", rate_probes, rate_results));
      end
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================

    static int spare_index[4];

    static task isolated_probe(input int bank, input logic [26:0] bucket, input bit with_fills);
      push_probe(hit_key(active_table, bucket), 1'b1);

      // fills in the other banks
      if (with_fills) begin
        for (int other = 0; other < BANKS; other++) begin
          if (other != bank) begin
            logic [26:0] spare;
            spare = bucket_in_bank(other, spare_index[other]);
            spare_index[other]++;
            strict_allowed[spare] = 1'b1;
            push_probe(hit_key(active_table, spare));
          end
        end
      end
      drain();
    endtask

    static task run_latency();
      logic [26:0] buckets[$];
      int          value;
      int          bank0_latency;
      configure(6, 32'h0010_0000, make_table(seed, 6, 192, 1'b0));

      // Slots 0 to 3 of every bank are made resident. Evictions then take
      // slot 0, so the probed buckets in slots 1 to 3 stay.
      for (int index = 0; index < 4; index++) begin
        buckets.delete();
        for (int bank = 0; bank < BANKS; bank++) begin
          buckets.push_back(bucket_in_bank(bank, index));
        end
        warm(buckets);
      end
      fetch_strict = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        spare_index[bank] = 4;
      end

      // isolated probes
      for (int round = 0; round < 4; round++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          isolated_probe(bank, bucket_in_bank(bank, 1 + (round % 3)), 1'b0);
        end
      end

      // with fills in other banks
      fabric_mode = MODE_RANDOM;
      for (int round = 0; round < 3; round++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          isolated_probe(bank, bucket_in_bank(bank, 1 + (round % 3)), 1'b1);
        end
      end
      check_counters();

      // one latency per bank
      bank0_latency = -1;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (latency_of_bank[bank].size() == 0) begin
          fail($sformatf("no qualifying probe reached bank %0d", bank));
          continue;
        end
        value = latency_of_bank[bank][0];
        foreach (latency_of_bank[bank][i]) begin
          if (latency_of_bank[bank][i] != value) begin
            fail($sformatf("bank %0d lookup latency %0d in probe %0d, %0d in the first", bank,
                           latency_of_bank[bank][i], i, value));
          end
        end
        $display("FIGURE lookup_latency_bank%0d %0d", bank, value);
        note($sformatf("bank %0d: %0d qualifying probes, lookup latency %0d", bank, latency_of_bank[bank].size(),
                       value));
        if (value != LOOKUP_LATENCY) begin
          fail($sformatf("bank %0d lookup latency %0d, specified as %0d", bank, value, LOOKUP_LATENCY));
        end
        if (bank0_latency < 0) begin
          bank0_latency = value;
        end else if (value != bank0_latency) begin
          fail($sformatf("bank %0d lookup latency %0d differs from bank 0 (%0d)", bank, value, bank0_latency));
        end
      end
    endtask

    // ========================================================================
    // Run: fills
    // ========================================================================

    static task run_fills();
      int          count;
      int          base_bucket;
      logic [26:0] bucket;
      count = 1000;
      void'($value$plusargs("probes=%d", count));
      configure(8, $urandom, make_table(seed, 8, 176, 1'b0));
      set_back_pressure(20, 70, 90, 3, 15);
      fabric_mode  = MODE_RANDOM;
      bad_beat_pct = 1;

      // drifting working set
      base_bucket = 0;
      for (int i = 0; i < count; i++) begin
        if (i % 40 == 39) begin
          base_bucket++;
        end
        bucket = 27'((base_bucket + $urandom_range(0, 39)) % 256);
        if (chance(5)) begin
          bucket = 27'($urandom_range(0, 255));
        end
        if (chance(20)) begin
          push_probe(miss_key(active_table, bucket));
        end else begin
          push_probe(hit_key(active_table, bucket));
        end
      end
      drain();
      bad_beat_pct = 0;
      tick(8);
      check_counters();
      note($sformatf("%0d fetches, %0d bad beats dropped", exp_fetches, bad_beats_sent));
      if (bad_beats_sent == 0) begin
        fail("no bad beat was sent");
      end
    endtask

    // ========================================================================
    // Run: interleave
    // ========================================================================

    static task run_interleave();
      logic [26:0] buckets[$];
      configure(7, 32'h0200_0000, make_table(seed, 7, 192, 1'b0));

      // two buckets of bank 0, beat by beat
      fabric_mode            = MODE_ROUND_ROBIN;
      fabric_min_outstanding = 2;
      push_probe(hit_key(active_table, 27'd8));
      push_probe(hit_key(active_table, 27'd12));
      drain();
      if (fill_log.size() != 2) begin
        fail($sformatf("%0d fills for two buckets", fill_log.size()));
      end else begin
        foreach (fill_log[i]) begin
          if (fill_log[i].last_beat_cycle - fill_log[i].first_beat_cycle < 2 * BEATS - 3) begin
            fail($sformatf("fill of bucket %0d did not alternate beat by beat", fill_log[i].bucket));
          end
        end
      end
      if (fetch_log.size() == 2 && fetch_log[0].slot == fetch_log[1].slot) begin
        fail("two buckets of bank 0 fetched into one slot");
      end
      push_bucket_keys(active_table, 27'd8);
      push_bucket_keys(active_table, 27'd12);
      probe_queue.shuffle();
      drain();

      // sixteen buckets of every bank at random
      fabric_mode = MODE_RANDOM;
      set_back_pressure(5, 80, 80, 2, 10);
      for (int bucket = 32; bucket < 48; bucket++) begin
        buckets.push_back(27'(bucket));
      end
      foreach (buckets[i]) begin
        push_probe(hit_key(active_table, buckets[i]));
      end
      fabric_min_outstanding = 8;
      drain();
      foreach (buckets[i]) begin
        push_bucket_keys(active_table, buckets[i]);
      end
      probe_queue.shuffle();
      drain();
      quiet_ports();
      check_counters();
    endtask

    // ========================================================================
    // Run: backlog
    // ========================================================================

    static task backlog_case(input int bank);
      logic [26:0] hot;
      logic [26:0] first;
      logic [26:0] second;
      int          fills_before;
      int          fetches_before;
      hot    = bucket_in_bank(bank, 1);
      first  = bucket_in_bank(bank, 2);
      second = bucket_in_bank(bank, 3);

      // hot bucket resident
      push_probe(hit_key(active_table, hot));
      drain();
      fills_before   = fill_log.size();
      fetches_before = fetch_log.size();

      // two fills among hot probes
      beats_paused = 1'b1;
      push_probe(hit_key(active_table, first));
      for (int i = 0; i < 60; i++) begin
        push_probe(hit_key(active_table, hot));
      end
      push_probe(hit_key(active_table, second));
      for (int i = 0; i < 60; i++) begin
        push_probe(hit_key(active_table, hot));
      end
      while (fetch_log.size() < fetches_before + 2) begin
        tick(1);
        if (cycle > watchdog - 10) break;
      end
      tick(100);
      beats_paused = 1'b0;
      drain();

      // 128 beats in 128 cycles
      for (int i = fills_before; i < fill_log.size(); i++) begin
        if (fill_log[i].last_beat_cycle - fill_log[i].first_beat_cycle + 1 != BEATS) begin
          fail($sformatf("fill of bucket %0d took %0d cycles for 128 beats", fill_log[i].bucket,
                         fill_log[i].last_beat_cycle - fill_log[i].first_beat_cycle + 1));
        end
      end
      if (fill_log.size() != fills_before + 2) begin
        fail($sformatf("%0d fills, expected 2", fill_log.size() - fills_before));
      end
    endtask

    // With the result port held, a bank takes exactly its credits of probes,
    // and only the stages ahead of allocation hold more. Credits are first
    // returned while others are taken, at random.
    static task credit_case(input int bank);
      logic [26:0] bucket;
      int          taken;
      bucket = bucket_in_bank(bank, 5);
      sink_ready_pct = 40;
      for (int i = 0; i < 300; i++) begin
        push_probe(hit_key(active_table, bucket));
      end
      drain();
      sink_ready_pct = 100;

      // result port held
      sink_forced_low = 1'b1;
      taken = total_probes;
      for (int i = 0; i < CREDITS + CREDIT_EXCESS + 8; i++) begin
        push_probe(hit_key(active_table, bucket));
      end
      tick(3 * CREDITS);
      taken = total_probes - taken;
      note($sformatf("bank %0d took %0d probes with the result port held", bank, taken));
      if (taken < CREDITS || taken > CREDITS + CREDIT_EXCESS) begin
        fail($sformatf("bank %0d took %0d probes with the result port held, expected %0d to %0d", bank, taken,
                       CREDITS, CREDITS + CREDIT_EXCESS));
      end
      sink_forced_low = 1'b0;
      drain();
    endtask

    static task run_backlog();
      configure(6, 32'h0300_0000, make_table(seed, 6, 192, 1'b0));
      backlog_case(0);
      backlog_case(3);
      check_counters();
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_case(bank);
      end
      check_counters();
    endtask

    // ========================================================================
    // Run: core reset
    // ========================================================================

    // Releases rst_n and offers a probe from the cycle that ends with the
    // fourth edge after the rise. The batcher takes it at the fifth.
    static task core_reset_pulse(input int length, input bit probe_after);
      int saved_gap;
      core_reset_request = 1'b1;
      tick(length);
      core_reset_request = 1'b0;
      tick(1);
      while (cycle < core_rise + 2) begin
        tick(1);
      end
      if (probe_after) begin
        saved_gap     = probe_gap_pct;
        probe_gap_pct = 0;
        if (!probe_pending && probe_queue.size() == 0) begin
          push_probe(hit_key(active_table, 27'($urandom_range(0, (1 << model_table_bits) - 1))));
        end
        tick(1);
        probe_gap_pct = saved_gap;
        if (!bucket_ready) begin
          fail("bucket_ready low at the fourth edge after rst_n rose");
        end
        tick(1);
        if (last_accept_cycle != core_rise + 4) begin
          fail($sformatf("probe offered through the end of the reset was not taken at the fifth edge (cycle %0d)",
                         core_rise + 4));
        end
      end
    endtask

    static task fill_reset_case(input int beat);
      logic [26:0] interrupted;
      logic [26:0] next_bucket;
      logic [31:0] status;
      int          fetches_before;
      int          drops_expected;
      full_reset();
      configure(6, 32'h0500_0000, make_table(seed + beat, 6, 192, 1'b0));
      interrupted = bucket_in_bank(1, 1);
      next_bucket = bucket_in_bank(1, 2);

      // first fill stops at the beat
      beats_allowed = beat;
      push_probe(hit_key(active_table, interrupted));
      while (fetch_log.size() == 0 || (outstanding.size() > 0 && outstanding[0].next_beat < beat)) begin
        tick(1);
        if (cycle > watchdog - 10) break;
      end
      if (fetch_log.size() == 0 || fetch_log[0].slot != 3'd0) begin
        fail("first fill of bank 1 after a full reset is not in slot 0");
      end

      // rst_n alone, other beats owed
      beats_paused  = 1'b1;
      beats_allowed = -1;
      tick(2);
      core_reset_request = 1'b1;
      tick(4);
      core_reset_request = 1'b0;
      wait_core_ready();
      tick(8);

      // owed beats hold the next fetch back
      drops_expected = stale_beats();
      fetches_before = fetch_log.size();
      push_probe(hit_key(active_table, next_bucket));
      tick(40);
      axi_read(ADDR_STATUS, status);
      if (drops_expected > 0 && !status[STATUS_OWED]) begin
        fail($sformatf("STATUS.OWED is 0 with %0d beats owed", drops_expected));
      end
      beats_paused = 1'b0;
      drain();
      if (fetch_log.size() != fetches_before + 1) begin
        fail($sformatf("%0d fetches after the reset, expected 1", fetch_log.size() - fetches_before));
      end else if (fetch_log[fetches_before].slot != 3'd0) begin
        fail($sformatf("next bucket of bank 1 placed in slot %0d, expected 0", fetch_log[fetches_before].slot));
      end
      note($sformatf("reset at beat %0d: %0d owed beats dropped", beat, drops_expected));

      // every key of the next bucket
      push_bucket_keys(active_table, next_bucket);
      drain();
      check_counters();
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_OWED]) begin
        fail("STATUS.OWED still 1 after every owed beat");
      end
    endtask

    // Every slot of every bank is part-filled when rst_n falls, so each slot
    // is fetched again after beats have already arrived for it.
    static task refetch_reset_case();
      int fetch_base;
      int covered;
      bit done;
      bit seen[BANKS][SLOTS];
      full_reset();
      configure(6, 32'h0580_0000, make_table(seed + 3, 6, 192, 1'b0));

      // 32 fetches, each stopped at its own beat
      partial_fill = 1'b1;
      fetch_base   = fetch_log.size();
      for (int bucket = 0; bucket < BANKS * SLOTS; bucket++) begin
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      done = 1'b0;
      while (!done && cycle < watchdog - 10) begin
        tick(1);
        done = (fetch_log.size() >= fetch_base + BANKS * SLOTS);
        foreach (outstanding[i]) begin
          if (outstanding[i].next_beat < outstanding[i].limit) begin
            done = 1'b0;
          end
        end
      end
      partial_fill = 1'b0;

      // rst_n alone
      beats_paused = 1'b1;
      tick(2);
      core_reset_request = 1'b1;
      tick(4);
      core_reset_request = 1'b0;
      wait_core_ready();
      foreach (outstanding[i]) begin
        outstanding[i].limit = -1;
      end
      beats_paused = 1'b0;
      tick(8);

      // new buckets in every slot
      fetch_base = fetch_log.size();
      for (int bucket = BANKS * SLOTS; bucket < 2 * BANKS * SLOTS; bucket++) begin
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      drain();
      covered = 0;
      for (int i = fetch_base; i < fetch_log.size(); i++) begin
        if (!seen[fetch_log[i].bank][fetch_log[i].slot]) begin
          covered++;
        end
        seen[fetch_log[i].bank][fetch_log[i].slot] = 1'b1;
      end
      if (covered != BANKS * SLOTS) begin
        fail($sformatf("%0d slots fetched again after the reset, expected %0d", covered, BANKS * SLOTS));
      end
      check_counters();
    endtask

    // Beats for slots with no fetch, sent while nothing is owed, are dropped
    // and must leave nothing owed for a later core reset.
    static task idle_beats_reset_case();
      logic [31:0] status;
      bad_beat_pct = 100;
      tick(20);
      bad_beat_pct = 0;
      tick(4);
      core_reset_request = 1'b1;
      tick(4);
      core_reset_request = 1'b0;
      wait_core_ready();
      tick(8);
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_OWED]) begin
        fail("STATUS.OWED is 1 after a core reset with no beat owed");
      end
      push_random_traffic(60, 6, 20, 24);
      drain();
      check_counters();
    endtask

    // A core reset returns every generation to 0 in the batcher and in the
    // banks. Slot 0 of the bank keeps the bucket's earlier content through
    // the reset, so a probe whose generation agrees too early reads it and
    // returns a result before its new fill is fetched. With queued set, the
    // first fetch is still in the fetch queue when rst_n falls, so no beat
    // is owed and only the batcher's generation has flipped.
    static task generation_reset_case(input bit queued, input logic [63:0] first_mask,
                                      input logic [63:0] second_mask);
      logic [26:0] bucket;
      logic [63:0] key;
      int          fetch_base;
      int          results_before;
      full_reset();
      configure(6, 32'h0540_0000, make_table(seed + 20, 6, 192, 1'b0));
      bucket = bucket_in_bank(2, 5);
      key    = hit_key(active_table, bucket);

      // first fetch, filled or left queued
      payload_mask           = first_mask;
      fetch_ready_forced_low = queued;
      results_before         = total_results;
      push_probe(key);
      if (queued) begin
        wait_queue_empty();
        while (!fetch_valid && cycle < watchdog - 10) begin
          tick(1);
        end
        tick(20);
        if (fetch_request[58:32] != bucket || fetch_request[61:59] != 3'd0) begin
          fail($sformatf("queued fetch is bucket %0d slot %0d, expected bucket %0d slot 0", fetch_request[58:32],
                         fetch_request[61:59], bucket));
        end
      end else begin
        fetch_base = fetch_log.size();
        drain();
        if (total_results != results_before + 1) begin
          fail($sformatf("%0d results before the core reset, expected 1", total_results - results_before));
        end
        if (fetch_log.size() != fetch_base + 1 || fetch_log[fetch_base].slot != 3'd0) begin
          fail("first fill of bank 2 after a full reset is not one fetch into slot 0");
        end
      end

      // rst_n alone at its minimum length
      core_reset_request = 1'b1;
      tick(4);
      core_reset_request = 1'b0;
      wait_core_ready();

      // same key, new content, fetch held
      payload_mask           = second_mask;
      fetch_ready_forced_low = 1'b1;
      results_held           = 1'b1;
      results_before         = total_results;
      push_probe(key);
      wait_queue_empty();
      tick(300);
      if (!fetch_valid) begin
        fail($sformatf("no fetch offered for bucket %0d after the core reset", bucket));
      end else if (fetch_request[58:32] != bucket || fetch_request[61:59] != 3'd0) begin
        fail($sformatf("fetch after the core reset is bucket %0d slot %0d, expected bucket %0d slot 0",
                       fetch_request[58:32], fetch_request[61:59], bucket));
      end

      // fabric serves the new content
      results_held           = 1'b0;
      fetch_ready_forced_low = 1'b0;
      drain();
      if (total_results != results_before + 1) begin
        fail($sformatf("%0d results after the core reset, expected 1", total_results - results_before));
      end
      check_counters();
      note($sformatf("generation case %s: bucket %0d refetched after rst_n", queued ? "B" : "A", bucket));
      payload_mask = '0;
    endtask

    static task run_core_reset();
      logic [31:0] status;
      bit          completed;
      configure(6, 32'h0400_0000, make_table(seed, 6, 192, 1'b0));
      set_back_pressure(10, 80, 90, 2, 10);
      fabric_mode = MODE_RANDOM;

      // rst_n alone in mid-traffic. The second trial holds a result and a
      // fetch valid through the reset.
      for (int trial = 0; trial < 3; trial++) begin
        push_random_traffic(200, 6, 20, 24);
        tick($urandom_range(100, 400));
        if (trial == 1) begin
          sink_forced_low        = 1'b1;
          fetch_ready_forced_low = 1'b1;
          push_probe(hit_key(active_table, bucket_in_bank(3, 12)));
          while (!(result_valid && fetch_valid) && cycle < watchdog - 10) begin
            tick(1);
          end
        end
        core_reset_pulse(4 + trial, 1'b1);
        sink_forced_low        = 1'b0;
        fetch_ready_forced_low = 1'b0;
        drain();
        check_counters();
      end

      // rst_n alone during an AXI write
      push_random_traffic(200, 6, 20, 24);
      tick(50);
      fork
        begin
          axi_write_try(ADDR_TABLE_BASE, 32'h0400_1000, 4'hF, completed);
        end
        begin
          tick(1);
          core_reset_pulse(4, 1'b0);
        end
      join
      if (!completed) begin
        fail("AXI write lost to a core reset alone");
      end
      expect_register(ADDR_TABLE_BASE, 32'h0400_1000, "TABLE_BASE");
      expect_register(ADDR_CONTROL, 32'h1, "CONTROL");
      expect_register(ADDR_TABLE_BITS, 32'd6, "TABLE_BITS");

      // STATUS during a long core reset
      core_reset_request = 1'b1;
      tick(12);
      axi_read(ADDR_STATUS, status);
      if (!status[STATUS_CORE_RESET]) begin
        fail($sformatf("STATUS.CORE_RESET is 0 during a core reset (STATUS %h)", status));
      end
      core_reset_request = 1'b0;
      wait_core_ready();
      push_random_traffic(200, 6, 20, 24);
      drain();
      check_counters();
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_CORE_RESET]) begin
        fail("STATUS.CORE_RESET still 1 after the core reset");
      end

      // rst_n alone during a fill
      quiet_ports();
      fill_reset_case(0);
      fill_reset_case(1);
      fill_reset_case(50);
      fill_reset_case(127);
      idle_beats_reset_case();
      refetch_reset_case();

      // generations across rst_n
      generation_reset_case(1'b0, 64'd0, 64'h1111_1111_1111_1111);
      generation_reset_case(1'b1, 64'h2222_2222_2222_2222, 64'h3333_3333_3333_3333);
    endtask

    // ========================================================================
    // Run: register reset
    // ========================================================================

    static task run_reg_reset();
      logic [31:0] data;
      logic [31:0] status;
      bit          completed;
      int          start;
      configure(6, 32'h0600_0000, make_table(seed, 6, 192, 1'b0));
      set_back_pressure(0, 90, 100, 0, 5);
      fabric_mode = MODE_RANDOM;

      // TABLE_BITS in traffic
      for (int change = 0; change < 6; change++) begin
        push_split_traffic(120);
        tick($urandom_range(60, 140));
        set_table_bits((change % 2 == 0) ? 5 : 6);
      end
      drain();
      check_counters();

      // reg_rst_n alone in traffic, with a read response held valid. Every
      // probe taken must keep TABLE_BITS 6.
      set_table_bits(6);
      push_split_traffic(400);
      tick($urandom_range(100, 200));
      read_queue.push_back(make_request(ADDR_TABLE_BASE, 32'd0, 4'd0));
      read_queue[0].response_delay = 40;
      while (!axi_rvalid && cycle < watchdog - 10) begin
        tick(1);
      end
      reg_reset_request = 1'b1;
      tick(8);
      reg_reset_request = 1'b0;
      while (reg_rise == NEVER || reg_edges < reg_rise + 2) begin
        tick(1);
      end

      // access right after the reset
      axi_random_delays = 0;
      fork
        axi_write_try(ADDR_TABLE_BASE, 32'h0600_2000, 4'hF, completed);
        axi_read(ADDR_TABLE_BITS, data);
      join
      axi_random_delays = 1;
      if (!completed) begin
        fail("write after the register reset did not complete");
      end
      if (last_write_reg_edge != reg_rise + 3) begin
        fail($sformatf("write offered at reg_clk edge %0d after the reset was taken at edge %0d", reg_rise + 3,
                       last_write_reg_edge));
      end
      if (last_read_reg_edge != reg_rise + 3) begin
        fail($sformatf("read offered at reg_clk edge %0d after the reset was taken at edge %0d", reg_rise + 3,
                       last_read_reg_edge));
      end
      if (data != 32'd0) begin
        fail($sformatf("TABLE_BITS reads %h after the register reset", data));
      end
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after the register reset");

      // accepted probes finish
      start = cycle;
      while (hits_pending > 0 && cycle - start < 20000) begin
        tick(1);
      end
      foreach (scoreboard[i]) begin
        if (scoreboard[i].hit) begin
          fail($sformatf("row %0d (bucket %0d), accepted in cycle %0d, %0d cycles after the registers reset, returned no result%s",
                         scoreboard[i].row_id, scoreboard[i].bucket, scoreboard[i].accept_cycle,
                         scoreboard[i].accept_cycle - reg_clear_cycle,
                         expected_lookup(active_table, scoreboard[i].key, 5'd0).hit ? "" :
                         "; with TABLE_BITS 0 it misses, so it was taken after the reset reached intake"));
        end
      end
      if (probe_queue.size() == 0) begin
        fail("the register reset came after all traffic; no probe was held back");
      end
      probe_queue.delete();
      axi_read(ADDR_PROBES, data);
      if (data != 32'(exp_probes)) begin
        fail($sformatf("PROBE_COUNT %0d after a register reset alone, expected %0d", data, exp_probes));
      end
      set_table_bits(6);
      set_enable(1'b1);
      drain();
      check_counters();

      // a pending flush against a register reset
      fetch_ready_forced_low = 1'b1;
      push_probe(hit_key(active_table, bucket_in_bank(2, 9)));
      tick(40);
      axi_write(ADDR_CONTROL, 32'h3);
      tick(10);
      reg_reset_request = 1'b1;
      tick(8);
      reg_reset_request = 1'b0;
      wait_reg_ready();
      fetch_ready_forced_low = 1'b0;
      drain();
      wait_flush_done("after a register reset");

      // traffic after reconfiguration
      configure(6, 32'h0600_3000, make_table(seed + 1, 6, 192, 1'b0));
      push_random_traffic(300, 6, 10, 32);
      drain();
      check_counters();

      // ENABLE cleared with probes queued
      sink_forced_low = 1'b1;
      push_random_traffic(200, 6, 10, 32);
      tick(100);
      set_enable(1'b0);
      tick(10);
      sink_forced_low = 1'b0;
      tick(300);
      if (probe_queue.size() == 0) begin
        fail("all probes were taken although ENABLE was cleared");
      end
      set_enable(1'b1);
      drain();
      check_counters();
    endtask

    // ========================================================================
    // Run: minimum resets
    // ========================================================================

    static task reset_trial(input int kind, input int offset, input int extra, input int transfer);
      bit          completed;
      logic [31:0] data;
      int          length;
      int          target;

      // random state
      set_back_pressure($urandom_range(0, 30), $urandom_range(50, 100), $urandom_range(60, 100), 2,
                        $urandom_range(0, 20));
      fabric_mode = MODE_RANDOM;
      push_random_traffic($urandom_range(50, 200), 6, 20, 16);
      tick($urandom_range(20, 300));

      note($sformatf("%s reset of %0d cycles, %0d cycles into a %s", kind == 0 ? "core" : (kind == 1 ? "register" : "full"),
                     (kind == 0 ? 4 : 8) + extra, offset, transfer == 0 ? "TABLE_BITS write" :
                     (transfer == 1 ? "FLUSH write" : "counter read")));

      // reset within a clock crossing
      axi_random_delays = 0;
      fork
        begin
          case (transfer)
            0:       axi_write_try(ADDR_TABLE_BITS, 32'd6, 4'hF, completed);
            1:       axi_write_try(ADDR_CONTROL, 32'h3, 4'hF, completed);
            default: axi_read_try(ADDR_PROBES, data, completed);
          endcase
        end
        begin
          target = cycle + offset + 1;
          while (cycle < target) begin
            tick(1);
          end
          length = (kind == 0) ? 4 + extra : 8 + extra;
          if (kind != 1) core_reset_request = 1'b1;
          if (kind != 0) reg_reset_request = 1'b1;
          tick(length);
          core_reset_request = 1'b0;
          reg_reset_request  = 1'b0;
        end
      join
      axi_random_delays = 1;
      if (kind != 1) wait_core_ready();
      if (kind != 0) wait_reg_ready();
      tick(4);

      // registers after the reset
      if (kind == 0) begin
        expect_register(ADDR_TABLE_BITS, 32'd6, "TABLE_BITS after rst_n alone");
      end else begin
        expect_register(ADDR_TABLE_BITS, 32'd0, "TABLE_BITS after reg_rst_n");
        // FLUSH may still read 1 when the flush had reached the batcher
        axi_read(ADDR_CONTROL, data);
        if ((data & ~32'h2) != 32'd0 || (data[1] && transfer != 1)) begin
          fail($sformatf("CONTROL reads %h after reg_rst_n", data));
        end
        expect_register(ADDR_TABLE_BASE, 32'd0, "TABLE_BASE after reg_rst_n");
      end

      // recover and check traffic
      probe_queue.delete();
      set_table_base(model_table_base);
      set_table_bits(6);
      set_enable(1'b1);
      wait_flush_done("after a reset");
      drain();
      quiet_ports();
      push_random_traffic(60, 6, 20, 16);
      drain();
      check_counters();
    endtask

    static task run_reset_min();
      configure(6, 32'h0, make_table(seed, 6, 192, 1'b0));
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 4; offset++) begin
          reset_trial(kind, offset, offset % 2, (kind + offset) % 3);
        end
      end
    endtask

    // ========================================================================
    // Run: sort window
    // ========================================================================

    static function int fetch_cycle_of(input logic [26:0] bucket, input int after_index);
      for (int i = after_index; i < fetch_log.size(); i++) begin
        if (fetch_log[i].bucket == bucket) begin
          return fetch_log[i].cycle;
        end
      end
      return -1;
    endfunction

    // New buckets drain into the fetch queue and the fetch output buffer,
    // which the fabric does not serve. Once both are full the next one waits
    // in the directory stage until a fetch leaves, so every one is fetched
    // once, into its own slot.
    static task window_fetch_stall();
      logic [26:0] buckets[$];
      int          rows[$];
      int          fetch_base;
      int          results_before;
      int          first_accept;
      int          bank_fetches[BANKS];
      bit          pair_seen[int];
      bank_fetches = '{0, 0, 0, 0};
      configure(7, 32'h0700_0000, make_table(seed, 7, 192, 1'b0));
      for (int i = 0; i < FETCH_PARKED + 1; i++) begin
        buckets.push_back(bucket_in_bank(i % BANKS, 28 + i / BANKS));
      end

      // misses back to back, fetches held
      fetch_ready_forced_low = 1'b1;
      results_held           = 1'b1;
      fetch_base             = fetch_log.size();
      results_before         = total_results;
      foreach (buckets[i]) begin
        push_probe(hit_key(active_table, buckets[i]));
        rows.push_back(last_row_id);
      end
      wait_queue_empty();
      tick(200);
      first_accept = accept_cycle_of[rows[0]];
      foreach (rows[i]) begin
        if (accept_cycle_of[rows[i]] != first_accept + i) begin
          fail($sformatf("probe %0d of the fetch stall taken in cycle %0d, expected %0d", i,
                         accept_cycle_of[rows[i]], first_accept + i));
        end
      end
      if (!fetch_valid) begin
        fail($sformatf("no fetch offered with %0d buckets waiting", buckets.size()));
      end

      // fabric released
      results_held           = 1'b0;
      fetch_ready_forced_low = 1'b0;
      drain();
      if (total_results != results_before + buckets.size()) begin
        fail($sformatf("%0d results for the %0d probes of the fetch stall", total_results - results_before,
                       buckets.size()));
      end
      if (fetch_log.size() != fetch_base + buckets.size()) begin
        fail($sformatf("%0d fetches for the %0d buckets of the fetch stall", fetch_log.size() - fetch_base,
                       buckets.size()));
      end

      // Buckets rise with probe order, so they drain and are fetched in that
      // order, and each bank takes its free slots from the lowest.
      for (int i = 0; i < buckets.size() && fetch_base + i < fetch_log.size(); i++) begin
        fetch_log_t entry;
        entry = fetch_log[fetch_base + i];
        if (entry.bucket != buckets[i]) begin
          fail($sformatf("fetch %0d of the fetch stall is bucket %0d, expected %0d", i, entry.bucket, buckets[i]));
        end
        if (pair_seen.exists(int'({entry.bank, entry.slot}))) begin
          fail($sformatf("bank %0d slot %0d fetched twice in the fetch stall", entry.bank, entry.slot));
        end
        pair_seen[int'({entry.bank, entry.slot})] = 1'b1;
        if (entry.slot != 3'(bank_fetches[entry.bank])) begin
          fail($sformatf("bucket %0d placed in slot %0d of bank %0d, expected slot %0d", entry.bucket, entry.slot,
                         entry.bank, bank_fetches[entry.bank]));
        end
        bank_fetches[entry.bank]++;
      end
      check_counters();

      // empty directory for the next case
      axi_write(ADDR_CONTROL, 32'h3);
      wait_flush_done("after the fetch stall");
    endtask

    static task window_hot_stream();
      logic [26:0] hot;
      logic [26:0] old_buckets[$];
      int          release_cycle;
      int          fetch_base;
      int          last_old_row;
      int          bound;
      int          wait_cycles;
      int          worst;
      configure(7, 32'h0700_0000, make_table(seed, 7, 192, 1'b0));
      hot = 27'd4;

      // resident buckets
      push_probe(hit_key(active_table, hot));
      for (int bank = 1; bank < BANKS; bank++) begin
        push_probe(hit_key(active_table, bucket_in_bank(bank, 16)));
      end
      drain();

      // fetch queue and output buffer full, window filled behind them
      fetch_ready_forced_low = 1'b1;
      for (int i = 0; i < FETCH_PARKED + 1; i++) begin
        push_probe(hit_key(active_table, bucket_in_bank(1 + i % 3, 24 + i / 3)));
      end
      tick(60);
      fetch_base = fetch_log.size();
      for (int i = 0; i < 9; i++) begin
        logic [26:0] bucket;
        bucket = bucket_in_bank(1 + i % 3, 8 + i / 3);
        old_buckets.push_back(bucket);
        push_probe(hit_key(active_table, bucket));
      end
      for (int i = 0; i < 19; i++) begin
        push_probe(hit_key(active_table, bucket_in_bank(1 + i % 3, 16)));
      end
      last_old_row = last_row_id;
      for (int i = 0; i < 300; i++) begin
        push_probe(hit_key(active_table, hot));
      end
      tick(200);

      // release the fabric
      fetch_ready_forced_low = 1'b0;
      release_cycle = cycle + 1;
      while (!result_cycle_of.exists(last_old_row)) begin
        tick(1);
        if (cycle > watchdog - 10) break;
      end

      // wait bound of old entries
      bound = 3 * WINDOW_DEPTH + 16;
      worst = 0;
      foreach (old_buckets[i]) begin
        wait_cycles = fetch_cycle_of(old_buckets[i], 0) - release_cycle;
        if (fetch_cycle_of(old_buckets[i], 0) < 0) begin
          fail($sformatf("bucket %0d never fetched", old_buckets[i]));
        end else if (wait_cycles > bound) begin
          fail($sformatf("bucket %0d fetched %0d cycles after the window restarted, bound %0d", old_buckets[i],
                         wait_cycles, bound));
        end
        if (wait_cycles > worst) worst = wait_cycles;
      end
      note($sformatf("hot stream: worst old entry fetched %0d cycles after release", worst));

      // intake keeps up
      tick(16);
      begin
        int offered;
        int taken;
        int start;
        start   = cycle;
        offered = 0;
        taken   = total_probes;
        while (probe_queue.size() > 0) begin
          tick(1);
          offered++;
        end
        taken = total_probes - taken;
        if (offered > 0 && taken + 1 < offered) begin
          fail($sformatf("intake took %0d hot probes in %0d cycles after the backlog cleared", taken, offered));
        end
        note($sformatf("hot stream tail: %0d probes in %0d cycles", taken, offered));
        if (offered < 50) begin
          fail($sformatf("only %0d cycles of hot stream left to check intake", offered));
        end
      end
      drain();
    endtask

    static task window_ascending();
      logic [26:0] low;
      int          low_row;
      int          low_accept;
      int          low_fetch;
      int          drains_before;
      int          stream;
      axi_write(ADDR_CONTROL, 32'h3);
      wait_flush_done("before the ascending stream");
      configure(8, 32'h0800_0000, make_table(seed, 8, 192, 1'b0));
      fetch_log.delete();
      low = 27'd3;

      // Ascending stream of new buckets, so that every drain issues a fetch.
      // The first 48 use up the slots and fill the window before the low
      // bucket arrives behind the sweep.
      stream = 160;
      for (int i = 0; i < 48; i++) begin
        push_probe(hit_key(active_table, 27'(16 + i)));
      end
      push_probe(hit_key(active_table, low));
      low_row = last_row_id;
      for (int i = 48; i < stream; i++) begin
        push_probe(hit_key(active_table, 27'(16 + i)));
      end
      while (!accept_cycle_of.exists(low_row)) begin
        tick(1);
        if (cycle > watchdog - 10) break;
      end
      low_accept = accept_cycle_of[low_row];
      while (fetch_cycle_of(low, 0) < 0) begin
        tick(1);
        if (cycle > watchdog - 10) break;
      end
      low_fetch = fetch_cycle_of(low, 0);

      // drains counted by the fetches between the two
      drains_before = 0;
      foreach (fetch_log[i]) begin
        if (fetch_log[i].cycle > low_accept + 6 && fetch_log[i].cycle < low_fetch) begin
          drains_before++;
        end
      end
      note($sformatf("low bucket fetched after %0d other drains", drains_before));
      if (drains_before > 3 * WINDOW_DEPTH + 8) begin
        fail($sformatf("low bucket waited %0d drains, bound %0d", drains_before, 3 * WINDOW_DEPTH));
      end
      if (drains_before < WINDOW_DEPTH) begin
        fail($sformatf("low bucket waited only %0d drains; the window was not full behind the sweep",
                       drains_before));
      end
      drain(200000);
    endtask

    // Order of a window that took every entry without a drain. An entry at or
    // below SORT_STALL, the last drained bucket, waits for the next sweep and
    // is placed behind every entry of the current one. Once the head waits for
    // the next sweep, the sweep ends, and later entries are not marked.
    static function bucket_list_t drain_order(input bucket_list_t buckets);
      bucket_list_t order;
      bit           marked[$];
      bit           record_valid;
      bit           sweep;
      int           place;
      record_valid = 1'b1;
      foreach (buckets[i]) begin
        sweep = record_valid && buckets[i] <= SORT_STALL;
        place = order.size();
        foreach (order[j]) begin
          if (place == order.size() && {marked[j], order[j]} > {sweep, buckets[i]}) begin
            place = j;
          end
        end
        order.insert(place, buckets[i]);
        marked.insert(place, sweep);
        if (marked[0]) begin
          foreach (marked[j]) begin
            marked[j] = 1'b0;
          end
          record_valid = 1'b0;
        end
      end
      return order;
    endfunction

    // Fillers take the window positions below the first case bucket, so the
    // compares of that bucket happen at a chosen position. The fetches after
    // the release must then come in drain order. Every case starts from a
    // full reset with a random TABLE_BASE, so the page sum meets many
    // operands. Most cases end once their fetches are seen, and the next
    // full reset drops the fills still owed, which keeps a case to the fills
    // that free the slots its buckets need.
    static int     sort_cases = 0;
    static table_t sort_table;

    static task sort_case(input string name, input int fillers, input bucket_list_t buckets,
                          input logic [26:0] filler = SORT_FILLER, input bit all_results = 1'b0);
      int           fetch_base;
      int           release_base;
      int           start;
      int           fills;
      int           count;
      logic [1:0]   banks[$];
      bucket_list_t expected;

      // fresh engine
      full_reset();
      quiet_ports();
      configure(27, $urandom, sort_table);

      // every bank-0 slot held by a fill that is kept back
      beats_paused = 1'b1;
      fetch_base   = fetch_log.size();
      for (int index = 1; index <= SLOTS; index++) begin
        push_probe(hit_key(active_table, bucket_in_bank(0, index)));
      end
      while (fetch_log.size() < fetch_base + SLOTS && cycle < watchdog - 10) begin
        tick(1);
      end
      push_probe(hit_key(active_table, SORT_STALL));
      tick(20);

      // window filled without a drain
      for (int i = 0; i < fillers; i++) begin
        push_probe(hit_key(active_table, filler));
      end
      foreach (buckets[i]) begin
        push_probe(hit_key(active_table, buckets[i]));
      end
      wait_queue_empty(1000);
      tick(16);

      // drained in bucket order
      if (fillers > 0) begin
        buckets.push_front(filler);
      end
      expected = drain_order(buckets);
      expected.push_front(SORT_STALL);
      // Fill beats have priority over lookups, and a slot is free only once
      // its probe has looked up, so the fabric sends only the fills that
      // free the slots the case needs, and then stops. Fills are served in
      // fetch order, the held bank-0 fills first. A bucket that finds every
      // slot of its bank taken needs the fill of the bank's bucket eight
      // fetches back.
      fills = 0;
      banks.delete();
      for (int index = 0; index < SLOTS; index++) begin
        banks.push_back(2'd0);
      end
      foreach (expected[i]) begin
        banks.push_back(expected[i][1:0]);
      end
      for (int index = SLOTS; index < banks.size(); index++) begin
        count = 0;
        for (int back = index - 1; back >= 0; back--) begin
          if (banks[back] == banks[index]) begin
            count++;
            if (count == SLOTS && back + 1 > fills) fills = back + 1;
          end
        end
      end
      release_base  = fetch_log.size();
      beats_allowed = BEATS * fills;
      beats_paused  = 1'b0;
      start         = cycle;
      while (fetch_log.size() - release_base < expected.size()
             && cycle - start < 400 + (BEATS + 40) * fills + 4 * expected.size()) begin
        tick(1);
      end
      tick(16);
      beats_allowed = -1;
      sort_cases++;
      if (fetch_log.size() - release_base != expected.size()) begin
        fail($sformatf("sort case %s: %0d fetches, expected %0d", name, fetch_log.size() - release_base,
                       expected.size()));
      end
      for (int i = 0; i < expected.size() && release_base + i < fetch_log.size(); i++) begin
        if (fetch_log[release_base + i].bucket != expected[i]) begin
          fail($sformatf("sort case %s: fetch %0d is bucket %h, expected %h", name, i,
                         fetch_log[release_base + i].bucket, expected[i]));
          break;
        end
      end

      // A wrong compare away from the insertion point shows as a lost or
      // repeated entry, which only the results reveal.
      if (all_results) begin
        drain(20000);
      end
    endtask

    // One bucket against a window full of another that differs from it
    // first in bit b, with every lower bit opposite. Bit b decides the
    // compare at every position at once, and every result is checked. Bits
    // 1:0 stay off bank 0 where they decide nothing, so only the stall
    // bucket waits for a fill.
    static function bucket_list_t bit_pair(input int b, input bit above, input bit alternate);
      bucket_list_t pair;
      logic [26:0]  high;
      logic [26:0]  low_ones;
      logic [26:0]  low_zeros;
      logic [26:0]  decide;
      decide    = 27'd1 << b;
      low_ones  = decide - 27'd1;
      low_zeros = (b >= 2) ? 27'd1 : 27'd0;
      high      = (alternate ? 27'h2AA_AAAA : {27{1'b1}}) & ~(decide | low_ones);
      if (b < 2) begin
        high[1:0] = 2'b11 & ~(decide[1:0] | low_ones[1:0]);
        high[1]   = (b == 0) ? 1'b1 : high[1];
      end
      if (above) begin
        pair.push_back(high | low_ones);
        pair.push_back(high | decide | low_zeros);
      end else begin
        pair.push_back(high | decide | low_zeros);
        pair.push_back(high | low_ones);
      end
      return pair;
    endfunction

    // Each bucket is the one before with one bit cleared, so every new entry
    // is placed below the previous one, which differs from it in that bit
    // alone.
    static function bucket_list_t descending_chain(input int bits[$]);
      bucket_list_t buckets;
      logic [26:0]  value;
      value = {27{1'b1}};
      buckets.push_back(value);
      foreach (bits[i]) begin
        value[bits[i]] = 1'b0;
        buckets.push_back(value);
      end
      return buckets;
    endfunction

    // Each later bucket is above the first in one bit group and has every
    // lower bit clear, so it is below the first in the group under that one.
    // Groups are taken from the lowest up, and group 13 holds only bit 26.
    static function bucket_list_t ascending_groups(input logic [26:0] first, input bit odd, input int count);
      bucket_list_t buckets;
      logic [26:0]  value;
      int           group;
      buckets.push_back(first);
      for (int index = 0; index < count; index++) begin
        group = odd ? index : index + 1;
        if (group == 13) begin
          value = 27'd1 << 26;
        end else if (odd) begin
          value = (first & ~((27'd1 << (2 * group + 1)) - 27'd1)) | (27'd1 << (2 * group));
        end else begin
          value = (first & ~((27'd1 << (2 * group + 2)) - 27'd1)) | (27'd1 << (2 * group + 1));
        end
        buckets.push_back(value);
      end
      return buckets;
    endfunction

    // As above, but the lower group cleared is k groups down (k from 1 to
    // the group itself, turned by the rotation) and the groups between are
    // kept equal, so a prefix of equal groups must stop at the raised group.
    static function bucket_list_t sparse_groups(input logic [26:0] first, input bit odd, input int count,
                                                input int rotation);
      bucket_list_t buckets;
      logic [26:0]  value;
      int           group;
      int           lower;
      buckets.push_back(first);
      for (int index = 0; index < count; index++) begin
        group = index + 1;
        lower = group - 1 - ((rotation + 5 * index) % group);
        value = first;
        value[2 * lower +: 2] = 2'b00;
        if (group == 13) begin
          value[26] = 1'b1;
        end else if (odd) begin
          value[2 * group +: 2] = 2'b11;
        end else begin
          value[2 * group +: 2] = 2'b10;
        end
        buckets.push_back(value);
      end
      return buckets;
    endfunction

    // A new entry is compared with every entry already in the window, so the
    // k-th bit of a chain, or the k-th group, is tested at the k positions
    // from the first case bucket up. The stalled probe keeps its buffer
    // entry, so the window holds at most PROBE_BUFFER - 1 entries while the
    // drain is stalled, and positions 0 to PROBE_BUFFER - 3 decide an
    // insertion. Chains and groups start at chosen positions among them, so
    // that every bit and group is judged at the head, in the middle and at
    // the tail. The bit pairs judge every bit at every such position.
    static task window_sort_cases();
      int           room;
      int           count;
      int           chain[$];
      int           chain_starts[$];
      int           group_starts[$];
      bucket_list_t buckets;
      bucket_list_t pair;
      string        name;
      room         = PROBE_BUFFER - 2;
      sort_table   = make_table(seed + 5, 27, 192, 1'b0);
      chain_starts = '{0, 1, 2, 3, 18, 35, 44, 53, 59, 60, 61};
      group_starts = '{0, 1, 2, 25, 48, 49, 60, 61};

      // every bit at every position
      for (int b = 0; b < BUCKET_WIDTH; b++) begin
        for (int kind = 0; kind < 4; kind++) begin
          if (b == BUCKET_WIDTH - 1 && kind >= 2) begin
            continue;
          end
          pair = bit_pair(b, kind[0], kind[1]);
          buckets.delete();
          buckets.push_back(pair[1]);
          name = $sformatf("bit %0d", b);
          name = {name, kind[0] ? " above" : " below"};
          name = {name, kind[1] ? ", alternate groups" : ""};
          sort_case(name, room, buckets, pair[0], 1'b1);
        end
      end

      // descending chains
      foreach (chain_starts[s]) begin
        chain.delete();
        for (int bit_index = 0; bit_index < room - chain_starts[s] && bit_index < BUCKET_WIDTH; bit_index++) begin
          chain.push_back(bit_index);
        end
        sort_case($sformatf("bits 0 to %0d at %0d", chain.size() - 1, chain_starts[s]), chain_starts[s],
                  descending_chain(chain));
      end

      // ascending groups, with SORT_GUARD last where it fits
      foreach (group_starts[s]) begin
        for (int parity = 0; parity < 2; parity++) begin
          count   = room - group_starts[s];
          count   = (count > 13 + parity) ? 13 + parity : count;
          buckets = ascending_groups(parity == 1 ? 27'h2AA_AAAA : 27'h155_5555, parity == 1, count);
          if (group_starts[s] + buckets.size() <= room) begin
            buckets.push_back(SORT_GUARD);
          end
          sort_case($sformatf("%s groups at %0d", parity == 1 ? "odd" : "even", group_starts[s]), group_starts[s],
                    buckets);
        end
      end

      // ascending groups over equal groups
      foreach (group_starts[s]) begin
        for (int parity = 0; parity < 2; parity++) begin
          count = room - group_starts[s];
          count = (count > 13) ? 13 : count;
          sort_case($sformatf("%s sparse groups at %0d", parity == 1 ? "odd" : "even", group_starts[s]),
                    group_starts[s], sparse_groups(parity == 1 ? 27'h2AA_AAAA : 27'h155_5555, parity == 1, count,
                                                   group_starts[s] + 7 * parity));
        end
      end

      // Buckets at or below SORT_STALL wait for the next sweep, behind the
      // head of the current one. Each later bucket of the current sweep moves
      // them one place up, and they must keep their sweep bits there.
      for (int fillers = 0; fillers <= 6; fillers += 3) begin
        buckets = '{27'd1001, 27'd39, 27'd13, 27'd502, 27'd27, 27'd2003, 27'd22, 27'd700, 27'd34, 27'd3001,
                    27'd17};
        sort_case($sformatf("two sweeps at %0d", fillers), fillers, buckets);
      end
      note($sformatf("%0d sort cases", sort_cases));

      // engine back in traffic
      full_reset();
      configure(7, 32'h0C00_0000, make_table(seed + 6, 7, 192, 1'b0));
      push_random_traffic(200, 7, 20);
      drain();
    endtask

    static task run_window();
      window_fetch_stall();
      window_hot_stream();
      window_ascending();
      check_counters();
      window_sort_cases();
      check_counters();
    endtask

    // ========================================================================
    // Run: drain
    // ========================================================================

    // Bank 0 is blocked as in the sort cases: its eight slots wait for fills
    // that are held back, and the stall bucket waits in the directory stage.
    static task block_bank_zero(input logic [26:0] first, input logic [26:0] stall);
      int fetch_base;
      beats_paused = 1'b1;
      fetch_base   = fetch_log.size();
      for (int index = 0; index < SLOTS; index++) begin
        push_probe(hit_key(active_table, first + 27'(4 * index)));
      end
      while (fetch_log.size() < fetch_base + SLOTS && cycle < watchdog - 10) begin
        tick(1);
      end
      push_probe(hit_key(active_table, stall));
      tick(20);
    endtask

    // A full probe buffer behind a stalled drain. The intake must fill the
    // buffer and the stages ahead of allocation, and every probe must drain
    // once the stall ends. The stalled probe may still hold its buffer
    // entry, so the window then holds one entry less than the buffer.
    static task drain_full_buffer();
      logic [26:0] resident[$];
      logic [26:0] fresh[$];
      logic [26:0] expected[$];
      logic [26:0] stall;
      int          taken;
      int          results_before;
      int          fetch_base;
      int          release_cycle;
      full_reset();
      quiet_ports();
      configure(8, 32'h0D00_0000, make_table(seed + 30, 8, 192, 1'b0));
      for (int bank = 1; bank < BANKS; bank++) begin
        for (int index = 1; index <= 4; index++) begin
          resident.push_back(bucket_in_bank(bank, index));
        end
      end
      warm(resident);

      // drain stalled
      stall = bucket_in_bank(0, 20);
      block_bank_zero(bucket_in_bank(0, 40), stall);

      // More probes than the window holds. The new buckets come in
      // descending order above the stall bucket, so they must be fetched in
      // ascending order.
      for (int index = 30; index > 24; index--) begin
        fresh.push_back(bucket_in_bank(1 + index % 3, index));
      end
      results_before = total_results;
      taken          = total_probes;
      for (int i = 0; i < PROBE_BUFFER + INTAKE_STAGES + 16; i++) begin
        if (i % 12 == 5 && fresh.size() > 0) begin
          expected.push_front(fresh[0]);
          push_probe(hit_key(active_table, fresh.pop_front()));
        end else if (chance(20)) begin
          push_probe(miss_key(active_table, resident[$urandom_range(0, resident.size() - 1)]));
        end else begin
          push_probe(hit_key(active_table, resident[$urandom_range(0, resident.size() - 1)]));
        end
      end
      tick(300);
      taken = total_probes - taken;
      note($sformatf("full buffer: %0d probes taken behind the stalled drain", taken));
      if (taken < PROBE_BUFFER - 1 + INTAKE_STAGES || taken > PROBE_BUFFER + INTAKE_STAGES) begin
        fail($sformatf("%0d probes taken behind a stalled drain, expected %0d to %0d", taken,
                       PROBE_BUFFER - 1 + INTAKE_STAGES, PROBE_BUFFER + INTAKE_STAGES));
      end
      if (total_results != results_before) begin
        fail("a result left while every probe waited behind the stalled drain");
      end

      // drain released
      expected.push_front(stall);
      fetch_base    = fetch_log.size();
      release_cycle = cycle;
      beats_paused  = 1'b0;
      drain(20000);
      note($sformatf("full buffer: drained in %0d cycles after the release", cycle - release_cycle));
      void'(fetches_are(fetch_base, expected, "fetches after the full buffer"));
      check_counters();
    endtask

    // The last drained bucket is 0 and the window is empty when probe P of
    // a high bucket arrives, followed by buckets 1, 2, 3 and so on. Every
    // later bucket is above the last drained one and below P, so only the
    // age of P can close the sweep. P must leave within 3 x WINDOW_DEPTH
    // drains of its insertion. Every bucket is new, so the fetches give the
    // drain order.
    localparam logic [26:0] STARVED_BUCKET = 27'd5000;
    localparam int          STREAM_LENGTH  = 4 * WINDOW_DEPTH;

    static task drain_ascending_bound();
      int starved_row;
      int fetch_base;
      int zero_index;
      int starved_index;
      int drains;
      int start;
      int gap;
      int longest_gap;
      int results_seen;
      full_reset();
      quiet_ports();
      configure(13, 32'h0E00_0000, make_table(seed + 31, 13, 192, 1'b0));

      // bucket 0 drained last, then stalled in the directory stage
      block_bank_zero(27'd8000, 27'd0);

      // P, then the ascending stream
      push_probe(hit_key(active_table, STARVED_BUCKET));
      starved_row = last_row_id;
      for (int bucket = 1; bucket <= STREAM_LENGTH; bucket++) begin
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      tick(200);

      // released
      fetch_base   = fetch_log.size();
      beats_paused = 1'b0;
      start        = cycle;
      while (fetch_cycle_of(STARVED_BUCKET, fetch_base) < 0 && cycle - start < 200 * STREAM_LENGTH) begin
        tick(1);
      end
      zero_index    = -1;
      starved_index = -1;
      for (int i = fetch_base; i < fetch_log.size(); i++) begin
        if (fetch_log[i].bucket == 27'd0 && zero_index < 0) zero_index = i;
        if (fetch_log[i].bucket == STARVED_BUCKET && starved_index < 0) starved_index = i;
      end
      if (zero_index < 0 || starved_index < 0) begin
        fail($sformatf("bucket %0d not fetched in %0d cycles (bucket 0 %s)", STARVED_BUCKET, cycle - start,
                       zero_index < 0 ? "not fetched" : "fetched"));
      end else begin
        drains = starved_index - zero_index;
        note($sformatf("bucket %0d drained at the %0dth drain after its insertion", STARVED_BUCKET, drains));
        $display("FIGURE starved_probe_drains %0d", drains);
        if (drains > 3 * WINDOW_DEPTH) begin
          fail($sformatf("bucket %0d drained at the %0dth drain after its insertion, bound %0d", STARVED_BUCKET,
                         drains, 3 * WINDOW_DEPTH));
        end
      end

      // results keep leaving
      while (!result_cycle_of.exists(starved_row) && cycle - start < 200 * STREAM_LENGTH) begin
        tick(1);
      end
      longest_gap  = 0;
      gap          = 0;
      results_seen = total_results;
      while ((hits_pending > 0 || probe_queue.size() > 0) && cycle - start < 200 * STREAM_LENGTH) begin
        tick(1);
        gap++;
        if (total_results != results_seen) begin
          results_seen = total_results;
          gap          = 0;
        end
        if (gap > longest_gap) longest_gap = gap;
      end
      note($sformatf("ascending stream: longest wait between results %0d cycles", longest_gap));
      if (longest_gap > 8 * BEATS) begin
        fail($sformatf("no result for %0d cycles in the ascending stream", longest_gap));
      end
      drain();
      check_counters();
    endtask

    static task run_drain();
      drain_full_buffer();
      drain_ascending_bound();
    endtask

    // ========================================================================
    // Run: fetch port
    // ========================================================================

    static function bit fetches_are(input int base, input bucket_list_t expected, input string name);
      if (fetch_log.size() - base != expected.size()) begin
        fail($sformatf("%s: %0d fetches, expected %0d", name, fetch_log.size() - base, expected.size()));
        return 1'b0;
      end
      foreach (expected[i]) begin
        if (fetch_log[base + i].bucket != expected[i]) begin
          fail($sformatf("%s: fetch %0d is bucket %0d, expected %0d", name, i, fetch_log[base + i].bucket,
                         expected[i]));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static task wait_fetch_count(input int count, input int timeout);
      int start;
      start = cycle;
      while (fetch_log.size() < count && cycle - start < timeout) begin
        tick(1);
      end
    endtask

    static function void expect_consecutive(input int base, input int count, input string name);
      for (int i = base + 1; i < base + count && i < fetch_log.size(); i++) begin
        if (fetch_log[i].cycle != fetch_log[i - 1].cycle + 1) begin
          fail($sformatf("%s: fetch %0d taken %0d cycles after the one before", name, i - base,
                         fetch_log[i].cycle - fetch_log[i - 1].cycle));
          return;
        end
      end
    endfunction

    static task fetch_back_pressure();
      bucket_list_t buckets;
      int           base;
      logic [31:0]  status;

      // queue and buffer full, one more waiting in the directory stage
      fetch_ready_forced_low = 1'b1;
      base = fetch_log.size();
      for (int bucket = 100; bucket < 100 + FETCH_PARKED + 2; bucket++) begin
        buckets.push_back(27'(bucket));
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      wait_queue_empty();
      tick(60);
      if (!fetch_valid || fetch_request[58:32] != 27'd100) begin
        fail($sformatf("parked fetch: fetch_valid %0d bucket %0d, expected bucket 100", fetch_valid,
                       fetch_request[58:32]));
      end

      // Nothing was taken at the port, so nothing is counted, and a beat for
      // the parked fetch's bank and slot has no accepted fetch to join.
      expect_counter(ADDR_FETCHES, 3, "FETCH_COUNT with fetches parked");
      beat_target = {fetch_request[63:62], fetch_request[61:59]};
      tick(8);
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_OWED]) begin
        fail("STATUS.OWED is 1 with fetches parked and none taken");
      end

      // released with fetch_ready high
      fetch_ready_forced_low = 1'b0;
      wait_fetch_count(base + buckets.size(), 400);
      expect_consecutive(base, FETCH_PARKED, "parked fetches after the release");
      void'(fetches_are(base, buckets, "parked fetches"));
      drain();
      check_counters();

      // Random and held fetch_ready. Each bucket is probed several times in
      // a row and never again, so the fetches are the buckets in order.
      set_back_pressure(10, 80, 40, 5, 10);
      fabric_mode = MODE_RANDOM;
      buckets.delete();
      base = fetch_log.size();
      for (int bucket = 120; bucket < 180; bucket++) begin
        buckets.push_back(27'(bucket));
        repeat ($urandom_range(1, 3)) begin
          if (chance(20)) push_probe(miss_key(active_table, 27'(bucket)));
          else push_probe(hit_key(active_table, 27'(bucket)));
        end
      end
      drain();
      void'(fetches_are(base, buckets, "fetches under random fetch_ready"));
      check_counters();

      // one fetch a cycle into every free slot
      quiet_ports();
      axi_write(ADDR_CONTROL, 32'h3);
      wait_flush_done("before the sustained fetches");
      buckets.delete();
      base = fetch_log.size();
      for (int bucket = 200; bucket < 200 + BANKS * SLOTS; bucket++) begin
        buckets.push_back(27'(bucket));
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      wait_fetch_count(base + buckets.size(), 400);
      expect_consecutive(base, buckets.size(), "fetches with fetch_ready high");
      void'(fetches_are(base, buckets, "sustained fetches"));
      drain();
      check_counters();
    endtask

    // Once two fetches have left and none waits, the buffer's head shows the
    // first of them again, with fetch_valid low. A new bucket is probed each
    // time a fill completes, so every slot fills while its own request
    // stands at the head. Its beats must still be counted, so that a beat
    // for the slot after the fill is dropped.
    static task fetch_stale_head();
      int base;
      int fills_before;
      int start;
      bit seen[BANKS][SLOTS];
      axi_write(ADDR_CONTROL, 32'h3);
      wait_flush_done("before the stale head case");
      quiet_ports();

      // every slot fetched in turn
      base         = fetch_log.size();
      fills_before = fill_log.size();
      push_probe(hit_key(active_table, 27'd64));
      push_probe(hit_key(active_table, 27'd65));
      for (int bucket = 66; bucket <= 64 + BANKS * SLOTS; bucket++) begin
        start = cycle;
        while (fill_log.size() - fills_before < bucket - 65 && cycle - start < 4 * BEATS) begin
          tick(1);
        end
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      drain();
      for (int i = base; i < fetch_log.size(); i++) begin
        seen[fetch_log[i].bank][fetch_log[i].slot] = 1'b1;
      end

      // a beat for every slot after its fill
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (!seen[bank][slot]) begin
            fail($sformatf("bank %0d slot %0d not fetched in the stale head case", bank, slot));
          end
          beat_target = bank * SLOTS + slot;
          tick(3);
        end
      end
      tick(8);
      check_counters();
    endtask

    // After rst_n alone with beats owed, fetch_valid stays low at the port
    // until the last owed beat has arrived, and the fetches then resume.
    localparam int FETCH_RESUME = 8;

    static task fetch_hold_owed();
      bucket_list_t buckets;
      logic [31:0]  status;
      int           base;
      int           owed_end;
      int           start;

      // a fill begun
      beats_allowed = 20;
      push_probe(hit_key(active_table, 27'd240));
      start = cycle;
      while ((outstanding.size() == 0 || outstanding[0].next_beat < 20) && cycle - start < 400) begin
        tick(1);
      end
      beats_paused  = 1'b1;
      beats_allowed = -1;
      tick(2);

      // rst_n alone
      core_reset_request = 1'b1;
      tick(4);
      core_reset_request = 1'b0;
      wait_core_ready();

      // fetches wait for the owed beats
      base = fetch_log.size();
      for (int bucket = 241; bucket < 247; bucket++) begin
        buckets.push_back(27'(bucket));
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      tick(300);
      axi_read(ADDR_STATUS, status);
      if (!status[STATUS_OWED]) begin
        fail($sformatf("STATUS.OWED is 0 with %0d beats owed", stale_beats()));
      end
      if (fetch_log.size() != base) begin
        fail("a fetch was taken while beats were owed");
      end

      // owed beats sent with gaps
      beat_gap_pct = 60;
      beats_paused = 1'b0;
      start        = cycle;
      while (stale_beats() > 0 && cycle - start < 2000) begin
        tick(1);
      end
      owed_end = cycle;
      while (!fetch_valid && cycle - owed_end < 200) begin
        tick(1);
      end
      note($sformatf("fetches resumed %0d cycles after the last owed beat", cycle - owed_end));
      if (!fetch_valid) begin
        fail("no fetch offered after the owed beats arrived");
      end else if (cycle - owed_end > FETCH_RESUME) begin
        fail($sformatf("fetches resumed %0d cycles after the last owed beat, expected at most %0d", cycle - owed_end,
                       FETCH_RESUME));
      end
      beat_gap_pct = 0;
      drain();
      void'(fetches_are(base, buckets, "fetches after the owed beats"));
      check_counters();
    endtask

    // A reset alone while the port holds a fetch valid that the fabric does
    // not take, with one or two fetches in the output buffer. With taken
    // set, fetch_ready rises as rst_n falls, so the fetches that leave
    // before fetch_valid falls are owed.
    static int reset_bucket = 20;

    static task fetch_reset_trial(input bit core, input int parked, input bit taken);
      bucket_list_t buckets;
      bucket_list_t after;
      logic [26:0]  next_bucket;
      logic [31:0]  data;
      logic [31:0]  status;
      bit           completed;
      int           base;
      int           prefix;
      int           release_cycle;
      string        reset_name;
      string        ready_name;
      if (core) reset_name = "rst_n";
      else reset_name = "reg_rst_n";
      if (taken) ready_name = "rising with the reset";
      else ready_name = "low";
      note($sformatf("%s alone with %0d fetches in the output buffer, fetch_ready %s", reset_name, parked,
                     ready_name));

      // fetches parked
      quiet_ports();
      fetch_ready_forced_low = 1'b1;
      for (int i = 0; i < parked; i++) begin
        buckets.push_back(27'(reset_bucket));
        push_probe(hit_key(active_table, 27'(reset_bucket)));
        reset_bucket++;
      end
      next_bucket = 27'(reset_bucket);
      reset_bucket++;
      wait_queue_empty();
      tick(40);
      if (!fetch_valid || fetch_request[58:32] != buckets[0]) begin
        fail($sformatf("fetch_valid %0d bucket %0d before the reset, expected bucket %0d", fetch_valid,
                       fetch_request[58:32], buckets[0]));
      end
      base = fetch_log.size();

      if (core) begin
        // rst_n alone at its minimum length
        core_reset_request     = 1'b1;
        fetch_ready_forced_low = !taken;
        tick(4);
        core_reset_request = 1'b0;
        if (fetch_valid) begin
          fail("fetch_valid still high at the third edge after rst_n fell");
        end

        // Offered through the end of the reset and taken at the fifth edge.
        // The fabric is ready from the first cycle after the reset.
        push_probe(hit_key(active_table, next_bucket));
        tick(1);
        fetch_ready_forced_low = 1'b0;
        while (cycle < core_rise + 4) begin
          tick(1);
        end
        tick(1);
        if (last_accept_cycle != core_rise + 4) begin
          fail($sformatf("probe offered through rst_n not taken at the fifth edge (cycle %0d)", core_rise + 4));
        end
        if (!taken) begin
          axi_read(ADDR_STATUS, status);
          if (status[STATUS_OWED]) begin
            fail("STATUS.OWED is 1 after rst_n although no parked fetch was taken");
          end
        end
        wait_fetch_count(base + 1 + (taken ? parked : 0), 400 + parked * BEATS * 2);
        tick(40);

        // The taken fetches come first, each once, then the new bucket.
        // Fetches left in the buffer are dropped by the reset.
        prefix = fetch_log.size() - base - 1;
        for (int i = 0; i < prefix && i < parked; i++) begin
          after.push_back(buckets[i]);
        end
        after.push_back(next_bucket);
        if (prefix > (taken ? parked : 0) || prefix < 0) begin
          fail($sformatf("%0d fetches around rst_n ahead of the new bucket, at most %0d taken", prefix,
                         taken ? parked : 0));
        end else begin
          void'(fetches_are(base, after, "fetches around rst_n"));
        end
        for (int i = base; i < fetch_log.size() && i < base + prefix; i++) begin
          if (fetch_log[i].cycle >= core_fall + 3) begin
            fail($sformatf("fetch of bucket %0d taken at edge %0d after rst_n fell", fetch_log[i].bucket,
                           fetch_log[i].cycle - core_fall));
          end
        end
      end else begin
        // reg_rst_n alone at its minimum length; the fetch stays valid
        reg_reset_request = 1'b1;
        tick(8);
        reg_reset_request = 1'b0;
        while (reg_rise == NEVER || reg_edges < reg_rise + 2) begin
          tick(1);
        end

        // fabric and AXI master in the first cycle after the reset
        fetch_ready_forced_low = 1'b0;
        release_cycle          = cycle;
        axi_random_delays      = 0;
        fork
          axi_write_try(ADDR_TABLE_BASE, 32'h0F00_0000, 4'hF, completed);
          axi_read(ADDR_TABLE_BITS, data);
        join
        axi_random_delays = 1;
        if (!completed || last_write_reg_edge != reg_rise + 3) begin
          fail($sformatf("write after reg_rst_n taken at reg_clk edge %0d, expected %0d", last_write_reg_edge,
                         reg_rise + 3));
        end
        if (data != 32'd0) begin
          fail($sformatf("TABLE_BITS reads %h after reg_rst_n", data));
        end
        wait_fetch_count(base + parked, 200);
        if (fetch_log.size() > base && fetch_log[base].cycle != release_cycle + 1) begin
          fail($sformatf("parked fetch taken %0d cycles after fetch_ready rose at the end of reg_rst_n",
                         fetch_log[base].cycle - release_cycle));
        end
        void'(fetches_are(base, buckets, "parked fetches across reg_rst_n"));
        set_table_bits(8);
        set_enable(1'b1);
        base = fetch_log.size();
        push_probe(hit_key(active_table, next_bucket));
        wait_fetch_count(base + 1, 400);
        after.push_back(next_bucket);
        void'(fetches_are(base, after, "fetch after reg_rst_n"));
      end
      drain();
      check_counters();
    endtask

    static task run_fetch_port();
      configure(8, 32'h0F00_0000, make_table(seed + 40, 8, 192, 1'b0));
      fetch_back_pressure();
      fetch_stale_head();
      fetch_hold_owed();
      for (int parked = 1; parked <= FETCH_BUFFER; parked++) begin
        fetch_reset_trial(1'b1, parked, 1'b0);
        fetch_reset_trial(1'b1, parked, 1'b1);
        fetch_reset_trial(1'b0, parked, 1'b0);
      end
    endtask

    // ========================================================================
    // Run: registers
    // ========================================================================

    static task run_registers();
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] value;
      logic [3:0]  strobes;
      logic [31:0] status;
      bit          completed;
      table_t      first_table;
      table_t      second_table;

      // reset values
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
      expect_register(ADDR_TABLE_BITS, 32'h0, "TABLE_BITS");
      expect_register(ADDR_TABLE_BASE, 32'h0, "TABLE_BASE");
      expect_register(ADDR_STATUS, 32'h1, "STATUS");
      check_counters();
      expect_register(12'h024, 32'h0, "unmapped 0x024");
      expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");

      // read-write registers under strobes
      for (int i = 0; i < 16; i++) begin
        value   = $urandom;
        strobes = 4'($urandom_range(0, 15));
        axi_write(ADDR_TABLE_BASE, value, strobes);
        expect_register(ADDR_TABLE_BASE, reg_table_base, "TABLE_BASE");
        axi_write(ADDR_TABLE_BITS, value, strobes);
        expect_register(ADDR_TABLE_BITS, {27'd0, reg_table_bits}, "TABLE_BITS");
      end
      expect_register(ADDR_TABLE_BASE | 12'h3, reg_table_base, "TABLE_BASE at offset 0x00B");
      axi_write(ADDR_CONTROL, 32'hFFFF_FFF9, 4'hE);
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a write without strobe 0");

      // writes that are ignored
      axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
      axi_write(ADDR_PROBES, 32'h1234_5678);
      axi_write(ADDR_DROPS, 32'h1234_5678);
      axi_write(12'h800, 32'hFFFF_FFFF);
      expect_register(ADDR_STATUS, 32'h1, "STATUS after a write");
      check_counters();
      expect_register(12'h800, 32'h0, "unmapped 0x800 after a write");

      // read in the cycle of a write
      axi_random_delays = 0;
      for (int i = 0; i < 4; i++) begin
        expected = reg_table_base;
        value    = $urandom;
        fork
          axi_write_try(ADDR_TABLE_BASE, value, 4'hF, completed);
          axi_read(ADDR_TABLE_BASE, data);
        join
        if (last_read_edge == last_write_edge && data != expected) begin
          fail($sformatf("read in the cycle of the write returned %h, old value %h", data, expected));
        end else if (last_read_edge > last_write_edge && data != value) begin
          fail($sformatf("read after the write returned %h, expected %h", data, value));
        end else if (last_read_edge < last_write_edge && data != expected) begin
          fail($sformatf("read before the write returned %h, expected %h", data, expected));
        end
        if (i == 0 && last_read_edge != last_write_edge) begin
          note("read and write were not taken at one edge");
        end
      end
      axi_random_delays = 1;

      // first table resident
      first_table = make_table(seed, 6, 192, 1'b0);
      configure(5, 32'h0900_0000, first_table);
      for (int bucket = 0; bucket < 32; bucket++) begin
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      push_random_traffic(200, 5, 20);
      drain();
      check_counters();

      // counters during traffic
      push_random_traffic(300, 5, 20);
      tick(60);
      begin
        int probe_misses;
        int result_misses;
        int probe_offset;
        int result_offset;
        probe_misses  = 0;
        result_misses = 0;
        for (int i = 0; i < 4; i++) begin
          axi_read(ADDR_PROBES, data);
          if (data != 32'(snapshot_probes)) begin
            probe_misses++;
            probe_offset = int'(data) - snapshot_probes;
          end
          axi_read(ADDR_RESULTS, data);
          if (data != 32'(snapshot_results)) begin
            result_misses++;
            result_offset = int'(data) - snapshot_results;
          end
        end
        if (probe_misses > 0) begin
          fail($sformatf("PROBE_COUNT differs by %0d from the count at its read edge in %0d of 4 reads",
                         probe_offset, probe_misses));
        end
        if (result_misses > 0) begin
          fail($sformatf("RESULT_COUNT differs by %0d from the count at its read edge in %0d of 4 reads",
                         result_offset, result_misses));
        end
      end
      drain();

      // CLEAR in traffic
      for (int trial = 0; trial < 6; trial++) begin
        push_random_traffic(200, 5, 20);
        tick($urandom_range(40, 80));
        clear_counters();
        drain();
        check_counters();
      end

      // STATUS.IDLE while a probe waits
      sink_forced_low = 1'b1;
      push_random_traffic(10, 5, 0);
      tick(40);
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_IDLE]) begin
        fail("STATUS.IDLE is 1 with results waiting");
      end
      sink_forced_low = 1'b0;
      drain();

      // CLEAR
      clear_counters();
      check_counters();
      expect_register(ADDR_CONTROL, 32'h1, "CONTROL after CLEAR");

      // flush held by a fill
      set_table_bits(6);
      fetch_ready_forced_low = 1'b1;
      push_probe(hit_key(active_table, 27'd45));
      tick(40);
      axi_write(ADDR_CONTROL, 32'h3);
      tick(10);
      expect_register(ADDR_CONTROL, 32'h3, "CONTROL with a flush pending");
      axi_read(ADDR_STATUS, status);
      if (!status[STATUS_FLUSH_BUSY] || status[STATUS_IDLE]) begin
        fail($sformatf("STATUS %h with a flush pending behind a fill", status));
      end
      expect_probe_ready_low = 1'b1;
      axi_write(ADDR_CONTROL, 32'h3);
      push_probe(hit_key(active_table, 27'd3));
      tick(40);
      expect_probe_ready_low = 1'b0;
      fetch_ready_forced_low = 1'b0;
      drain();
      for (int poll = 0; poll < 50; poll++) begin
        axi_read(ADDR_CONTROL, data);
        if (!data[1]) break;
      end
      if (data[1]) begin
        fail("FLUSH still reads 1 after the engine went idle");
      end

      // new table after FLUSH
      set_table_bits(5);
      for (int bucket = 0; bucket < 32; bucket++) begin
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      drain();
      axi_write(ADDR_CONTROL, 32'h3);
      wait_flush_done("before the new table");
      second_table = make_table(seed + 7, 6, 192, 1'b0);
      active_table = second_table;
      set_table_base(32'h0A00_0000);
      begin
        int fetch_base;
        fetch_base = fetch_log.size();
        for (int bucket = 0; bucket < 32; bucket++) begin
          push_probe(hit_key(active_table, 27'(bucket)));
        end
        push_random_traffic(300, 5, 10);
        drain();
        for (int bucket = 0; bucket < 32; bucket++) begin
          if (fetch_cycle_of(27'(bucket), fetch_base) < 0) begin
            fail($sformatf("bucket %0d of the new table was not fetched after FLUSH", bucket));
          end
        end
      end
      check_counters();

      // hash examples, TABLE_BASE wrapping
      axi_write(ADDR_CONTROL, 32'h3);
      tick(20);
      active_table = make_table(seed + 9, 10, 192, 1'b1);
      set_table_base(32'hFFFF_FF00);
      set_table_bits(10);
      begin
        int fetch_base;
        fetch_base = fetch_log.size();
        for (int index = 0; index < 3; index++) begin
          push_probe(example_key(index));
        end
        drain();
        for (int index = 0; index < 3; index++) begin
          logic [26:0] bucket;
          bucket = example_hash(index)[31:5] & 27'h3FF;
          if (fetch_cycle_of(bucket, fetch_base) < 0) begin
            fail($sformatf("example key %0d did not fetch bucket %0d", index, bucket));
          end
        end
        if (fetch_log.size() != fetch_base + 3) begin
          fail($sformatf("%0d fetches for the three example keys", fetch_log.size() - fetch_base));
        end
      end

      // TABLE_BITS 31, full bucket number
      axi_write(ADDR_CONTROL, 32'h3);
      tick(20);
      active_table = make_table(seed + 11, 27, 192, 1'b1);
      set_table_base(32'h0);
      set_table_bits(31);
      begin
        int fetch_base;
        fetch_base = fetch_log.size();
        for (int index = 0; index < 3; index++) begin
          push_probe(example_key(index));
        end
        drain();
        for (int index = 0; index < 3; index++) begin
          if (fetch_cycle_of(example_hash(index)[31:5], fetch_base) < 0) begin
            fail($sformatf("example key %0d did not fetch bucket %h", index, example_hash(index)[31:5]));
          end
        end
      end
      expect_register(ADDR_TABLE_BITS, 32'd31, "TABLE_BITS");
      check_counters();
    endtask

    // ========================================================================
    // Run: reset overlap
    // ========================================================================

    localparam int          OWED_FILLS     = 27;
    localparam logic [31:0] OVERLAP_BASE   = 32'h0120_0000;
    localparam logic [26:0] OVERLAP_BUCKET = 27'd40;

    static int owed_beats_dropped = 0;
    static int slowest_resume     = 0;

    // The fabric takes a fetch for each of 27 new buckets and holds every
    // beat, so 3,456 beats are owed.
    static task hold_owed_fills();
      int base;
      full_reset();
      configure(6, OVERLAP_BASE, make_table(seed + 60, 6, 192, 1'b0));
      quiet_ports();
      beats_paused = 1'b1;
      base = fetch_log.size();
      for (int bucket = 0; bucket < OWED_FILLS; bucket++) begin
        push_probe(hit_key(active_table, 27'(bucket)));
      end
      wait_fetch_count(base + OWED_FILLS, 1000);
      if (fetch_log.size() != base + OWED_FILLS) begin
        fail($sformatf("%0d fetches taken for the %0d held fills", fetch_log.size() - base, OWED_FILLS));
      end
      tick(4);
    endtask

    // After two resets that are not a full reset the owed beats must still
    // be dropped, and no fetch may be offered until the last of them.
    static task expect_owed_kept(input string name);
      logic [31:0]  status;
      bucket_list_t expected;
      int           owed;
      int           base;
      int           start;
      int           owed_end;
      owed = stale_beats();
      if (owed != OWED_FILLS * BEATS) begin
        fail($sformatf("%s: the fabric owes %0d beats, expected %0d", name, owed, OWED_FILLS * BEATS));
      end
      axi_read(ADDR_STATUS, status);
      if (!status[STATUS_OWED]) begin
        fail($sformatf("%s: STATUS.OWED reads 0 %0d cycles after rst_n rose, with %0d beats owed", name,
                       cycle - core_rise, owed));
      end

      // registers written again, probe of a new bucket
      set_table_base(OVERLAP_BASE);
      set_table_bits(6);
      set_enable(1'b1);
      base = fetch_log.size();
      push_probe(hit_key(active_table, OVERLAP_BUCKET));
      wait_queue_empty(400);
      tick(200);
      if (fetch_log.size() != base) begin
        fail($sformatf("%s: fetch of bucket %0d taken with %0d beats owed", name, fetch_log[base].bucket,
                       stale_beats()));
      end
      axi_read(ADDR_STATUS, status);
      if (!status[STATUS_OWED]) begin
        fail($sformatf("%s: STATUS.OWED reads 0 with %0d beats owed", name, stale_beats()));
      end

      // owed beats, oldest fill first, then the new fill
      beats_paused = 1'b0;
      start        = cycle;
      while (stale_beats() > 0 && cycle - start < 8000) begin
        tick(1);
      end
      owed_end = cycle;
      while (!fetch_valid && fetch_log.size() == base && cycle - owed_end < 200) begin
        tick(1);
      end
      if (fetch_log.size() == base && !fetch_valid) begin
        fail($sformatf("%s: no fetch offered after the owed beats", name));
      end else if (cycle - owed_end > FETCH_RESUME) begin
        fail($sformatf("%s: fetch offered %0d cycles after the last owed beat, expected at most %0d", name,
                       cycle - owed_end, FETCH_RESUME));
      end
      if (cycle - owed_end > slowest_resume) begin
        slowest_resume = cycle - owed_end;
      end
      drain(10000);
      expected.push_back(OVERLAP_BUCKET);
      void'(fetches_are(base, expected, name));
      owed_beats_dropped += exp_drops;
      check_counters();
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_OWED]) begin
        fail($sformatf("%s: STATUS.OWED still 1 after every owed beat", name));
      end
    endtask

    // reg_rst_n at its minimum, then rst_n at its minimum from delay cycles
    // after reg_rst_n rises, so the pins do not overlap
    static task overlap_after_case(input int delay);
      string name;
      name = $sformatf("rst_n %0d cycles after reg_rst_n", delay);
      note(name);
      hold_owed_fills();
      reg_reset_request = 1'b1;
      tick(8);
      reg_reset_request = 1'b0;
      tick(delay);
      core_reset_request = 1'b1;
      tick(4);
      core_reset_request = 1'b0;
      wait_core_ready();
      wait_reg_ready();
      expect_owed_kept(name);
    endtask

    // rst_n low for length cycles, from two cycles after reg_rst_n falls to
    // two cycles before it rises
    static task overlap_inside_case(input int length);
      string name;
      name = $sformatf("rst_n of %0d cycles inside reg_rst_n", length);
      note(name);
      hold_owed_fills();
      reg_reset_request = 1'b1;
      tick(2);
      core_reset_request = 1'b1;
      tick(length);
      core_reset_request = 1'b0;
      tick(2);
      reg_reset_request = 1'b0;
      wait_core_ready();
      wait_reg_ready();
      expect_owed_kept(name);
    endtask

    // Both pins low in the same 8 cycles, falling in a cycle with reg_phase
    // high or low. The fabric is reset with the engine, so the next fetch
    // must not wait for the beats that were owed.
    static task overlap_full_case(input bit phase_high);
      logic [31:0]  status;
      bucket_list_t expected;
      string        name;
      int           base;
      name = $sformatf("full reset of 8 cycles from a cycle with reg_phase %0d", phase_high);
      note(name);
      hold_owed_fills();
      core_reset_request = 1'b1;
      tick(4);
      core_reset_request = 1'b0;
      wait_core_ready();
      tick(8);
      axi_read(ADDR_STATUS, status);
      if (!status[STATUS_OWED]) begin
        fail($sformatf("%s: STATUS.OWED reads 0 after rst_n alone with %0d beats owed", name, stale_beats()));
      end

      // full reset
      while ((((cycle + 1) % 2) == reg_phase_parity) != phase_high) begin
        tick(1);
      end
      core_reset_request = 1'b1;
      reg_reset_request  = 1'b1;
      tick(8);
      core_reset_request = 1'b0;
      reg_reset_request  = 1'b0;
      wait_core_ready();
      wait_reg_ready();
      if (outstanding.size() != 0) begin
        fail($sformatf("%s: the fabric still holds %0d fetches", name, outstanding.size()));
      end
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_OWED]) begin
        fail($sformatf("%s: STATUS.OWED reads 1 after the full reset", name));
      end

      // the next fetch goes out at once
      beats_paused = 1'b0;
      set_table_base(OVERLAP_BASE);
      set_table_bits(6);
      set_enable(1'b1);
      base = fetch_log.size();
      push_probe(hit_key(active_table, OVERLAP_BUCKET));
      wait_queue_empty(400);
      wait_fetch_count(base + 1, 100);
      if (fetch_log.size() == base) begin
        fail($sformatf("%s: no fetch taken within 100 cycles of the probe", name));
      end
      drain(10000);
      expected.push_back(OVERLAP_BUCKET);
      void'(fetches_are(base, expected, name));
      check_counters();
    endtask

    static task run_reset_overlap();
      for (int delay = 0; delay < 3; delay++) begin
        overlap_after_case(delay);
      end
      for (int length = 4; length <= 6; length++) begin
        overlap_inside_case(length);
      end
      overlap_full_case(1'b1);
      overlap_full_case(1'b0);
      $display("FIGURE owed_beats_dropped %0d", owed_beats_dropped);
      $display("FIGURE fetch_resume_cycles %0d", slowest_resume);
    endtask

    // ========================================================================
    // Run: refill after a reset in a fill
    // ========================================================================

    localparam logic [31:0] REFILL_BASE  = 32'h0260_0000;
    localparam int          REFILL_BEATS = 40;

    // A fill is stopped after REFILL_BEATS beats, then rst_n alone or a full
    // reset at its minimum. The first new bucket of the bank after either
    // reset must be placed in the slot of the stopped fill, and its own 128
    // beats must fill it from the first.
    static task refill_reset_case(input bit full, input int bank);
      logic [31:0]  status;
      logic [26:0]  stopped;
      logic [26:0]  refilled;
      logic [1:0]   stopped_bank;
      logic [2:0]   stopped_slot;
      bucket_list_t expected;
      table_t       build;
      string        name;
      int           owed;
      int           base;
      if (full) begin
        name = $sformatf("full reset in a fill of bank %0d", bank);
      end else begin
        name = $sformatf("rst_n alone in a fill of bank %0d", bank);
      end
      build    = make_table(seed + 70 + bank, 6, 192, 1'b0);
      stopped  = bucket_in_bank(bank, 3);
      refilled = bucket_in_bank(bank, 9);
      note(name);
      full_reset();
      configure(6, REFILL_BASE, build);
      quiet_ports();

      // fill stopped after its first beats
      beats_paused  = 1'b0;
      beats_allowed = REFILL_BEATS;
      push_probe(hit_key(active_table, stopped));
      while ((fetch_log.size() == 0 || outstanding.size() == 0 || outstanding[0].next_beat < REFILL_BEATS)
             && cycle < watchdog - 10) begin
        tick(1);
      end
      beats_paused  = 1'b1;
      beats_allowed = -1;
      if (fetch_log.size() != 1 || fetch_log[0].bucket != stopped || outstanding.size() != 1) begin
        fail($sformatf("%s: no single fetch of bucket %0d before the reset", name, stopped));
        beats_paused = 1'b0;
        return;
      end
      stopped_bank = fetch_log[0].bank;
      stopped_slot = fetch_log[0].slot;
      owed         = BEATS - outstanding[0].next_beat;
      tick(2);

      // reset at its minimum length
      if (full) begin
        full_reset(8);
        configure(6, REFILL_BASE, build);
        owed = 0;
      end else begin
        core_reset_request = 1'b1;
        tick(4);
        core_reset_request = 1'b0;
        wait_core_ready();
      end
      tick(8);
      if (stale_beats() != owed) begin
        fail($sformatf("%s: the fabric owes %0d beats, expected %0d", name, stale_beats(), owed));
      end
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_OWED] != (owed > 0)) begin
        fail($sformatf("%s: STATUS.OWED reads %0d with %0d beats owed", name, status[STATUS_OWED], owed));
      end

      // every key of a new bucket of the bank, owed beats sent first
      base = fetch_log.size();
      push_bucket_keys(active_table, refilled);
      tick(40);
      beats_paused = 1'b0;
      drain(5000);
      expected.push_back(refilled);
      if (fetches_are(base, expected, name)
          && (fetch_log[base].bank != stopped_bank || fetch_log[base].slot != stopped_slot)) begin
        fail($sformatf("%s: bucket %0d placed in bank %0d slot %0d, not in the stopped fill's bank %0d slot %0d",
                       name, refilled, fetch_log[base].bank, fetch_log[base].slot, stopped_bank, stopped_slot));
      end
      check_counters();
    endtask

    static task run_refill_reset();
      for (int bank = 0; bank < BANKS; bank++) begin
        refill_reset_case(1'b0, bank);
        refill_reset_case(1'b1, bank);
      end
    endtask

    // ========================================================================
    // Run: register reset against TABLE_BASE
    // ========================================================================

    localparam logic [31:0] BASE_RESET_BASE = 32'h400F_AF4A;
    localparam int          HOT_BANK0       = 12;
    localparam int          HOT_OTHERS      = 6;

    // Fetches taken this long after the reset were formed after it, because
    // the ten that can wait in the fetch queue and buffer leave sooner.
    localparam int          FORMED_AFTER    = 100;

    // Twelve buckets of bank 0 and six of each other bank, from bucket
    // indices first to first + 255, so bank 0 has more buckets than slots.
    static function bucket_list_t hot_buckets(input int first);
      bucket_list_t buckets;
      bit           taken[logic [26:0]];
      logic [26:0]  bucket;
      for (int bank = 0; bank < BANKS; bank++) begin
        while (buckets.size() < HOT_BANK0 + HOT_OTHERS * bank) begin
          bucket = bucket_in_bank(bank, first + $urandom_range(0, 255));
          if (!taken.exists(bucket)) begin
            taken[bucket] = 1'b1;
            buckets.push_back(bucket);
          end
        end
      end
      return buckets;
    endfunction

    static function void push_hot_traffic(input bucket_list_t buckets, input int count);
      logic [26:0] bucket;
      for (int i = 0; i < count; i++) begin
        bucket = buckets[$urandom_range(0, buckets.size() - 1)];
        if (chance(10)) begin
          push_probe(miss_key(active_table, bucket));
        end else begin
          push_probe(hit_key(active_table, bucket));
        end
      end
    endfunction

    // Every slot of bank 0 is filling, and a probe in flight waits for a
    // bucket of bank 0 that has not been fetched.
    static function bit bank_zero_waits(input int base);
      bit fetched[logic [26:0]];
      int filling;
      filling = 0;
      foreach (outstanding[i]) begin
        if (outstanding[i].bank == 2'd0) begin
          filling++;
        end
      end
      if (filling < SLOTS) begin
        return 1'b0;
      end
      for (int i = base; i < fetch_log.size(); i++) begin
        fetched[fetch_log[i].bucket] = 1'b1;
      end
      foreach (scoreboard[i]) begin
        if (scoreboard[i].bucket[1:0] == 2'd0 && !fetched.exists(scoreboard[i].bucket)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Probes of the hot buckets until bank 0 is blocked, then reg_rst_n
    // alone at its minimum length
    static task base_reset_in_traffic(input bucket_list_t buckets, input string name);
      int base;
      int start;
      set_back_pressure(0, 90, 30, 0, 5);
      fabric_mode    = MODE_RANDOM;
      first_beat_min = 50;
      first_beat_max = 200;
      base  = fetch_log.size();
      start = cycle;
      push_hot_traffic(buckets, 500);
      while (!bank_zero_waits(base) && cycle - start < 20000) begin
        tick(1);
      end
      if (!bank_zero_waits(base)) begin
        fail($sformatf("%s: bank 0 never had every slot filling with a probe waiting", name));
      end
      note($sformatf("%s: reg_rst_n with %0d probes in flight and %0d fetches outstanding", name, scoreboard.size(),
                     outstanding.size()));
      reg_reset_request = 1'b1;
      tick(8);
      reg_reset_request = 1'b0;
      wait_reg_ready();
      expect_register(ADDR_TABLE_BASE, 32'd0, $sformatf("%s: TABLE_BASE after reg_rst_n", name));
    endtask

    // fetches taken after the cycle whose page is the given base plus bucket
    static function int fetches_with_base(input int after_cycle, input logic [31:0] base);
      int count;
      count = 0;
      foreach (fetch_log[i]) begin
        if (fetch_log[i].cycle > after_cycle && fetch_log[i].page == base + 32'(fetch_log[i].bucket)) begin
          count++;
        end
      end
      return count;
    endfunction

    static task run_base_reset();
      bucket_list_t old_buckets;
      bucket_list_t new_buckets;
      table_t       low_table;
      int           formed_from;
      int           start;
      int           old_after_reset;
      int           page_is_bucket;

      // the table at a base away from page 0
      configure(11, BASE_RESET_BASE, make_table(seed + 80, 11, 192, 1'b0));
      fabric_by_page = 1'b1;
      flash_base.push_back(BASE_RESET_BASE);
      flash_table.push_back(active_table);
      old_buckets = hot_buckets(0);

      // The same registers are written again while the old probes are
      // still fetching.
      base_reset_in_traffic(old_buckets, "registers written again");
      formed_from = reg_clear_cycle + FORMED_AFTER;
      start       = cycle;
      while (fetches_with_base(formed_from, BASE_RESET_BASE) < 4 && hits_pending > 0 && cycle - start < 4000) begin
        tick(1);
      end
      old_after_reset = fetches_with_base(formed_from, BASE_RESET_BASE);
      if (old_after_reset == 0) begin
        fail("no fetch with the old TABLE_BASE after the register reset for the probes taken before it");
      end
      set_table_bits(11);
      set_table_base(BASE_RESET_BASE);
      set_enable(1'b1);
      push_hot_traffic(old_buckets, 200);
      drain(40000);
      check_counters();

      // empty directory for the next case
      axi_write(ADDR_CONTROL, 32'h3);
      wait_flush_done("before the second register reset");

      // TABLE_BASE left at 0. Page n then holds bucket n of another table,
      // which only probes taken after the reset may read.
      base_reset_in_traffic(old_buckets, "TABLE_BASE left at 0");
      formed_from = reg_clear_cycle + FORMED_AFTER;
      while (cycle < enable_low_from) begin
        tick(1);
      end

      // the probe offered through the reset is withdrawn
      probe_queue.delete();
      probe_pending = 1'b0;
      tick(1);
      low_table = make_table(seed + 81, 11, 192, 1'b0);
      flash_base.push_back(32'd0);
      flash_table.push_back(low_table);
      active_table = low_table;
      set_table_bits(11);
      set_enable(1'b1);
      new_buckets = hot_buckets(256);
      push_hot_traffic(new_buckets, 200);
      drain(40000);
      expect_register(ADDR_TABLE_BASE, 32'd0, "TABLE_BASE after ENABLE was written");
      check_counters();
      page_is_bucket = fetches_with_base(formed_from, 32'd0);
      if (fetches_with_base(formed_from, BASE_RESET_BASE) == 0) begin
        fail("no fetch with the old TABLE_BASE after the second register reset");
      end
      if (page_is_bucket == 0) begin
        fail("no fetch with TABLE_BASE 0 after the register reset");
      end
      old_after_reset += fetches_with_base(formed_from, BASE_RESET_BASE);

      $display("FIGURE old_base_fetches_after_reset %0d", old_after_reset);
      $display("FIGURE zero_base_fetches %0d", page_is_bucket);
    endtask

    // ========================================================================
    // Run: beat drop count
    // ========================================================================

    localparam int DROP_SETTLE = 3;

    static int drop_reads_required = 0;
    static int drop_reads_early    = 0;
    static int drop_early_included = 0;

    static function int drops_until(input int last_edge);
      int count;
      count = 0;
      foreach (drop_edges[i]) begin
        if (drop_edges[i] <= last_edge) begin
          count++;
        end
      end
      return count;
    endfunction

    // A run of owed beats is dropped, ending offset edges before the
    // reg_clk edge that takes a read of BEAT_DROP_COUNT. The read must count
    // every drop at least three edges before that edge and none at it.
    static task drop_read_trial(input int offset, input int burst);
      logic [31:0] data;
      int          read_edge;
      int          low;
      int          high;
      read_edge = cycle + 8;
      if ((read_edge % 2) != reg_phase_parity) begin
        read_edge++;
      end

      // owed beats at edges read_edge - offset - burst + 1 to read_edge - offset
      while (cycle < read_edge - offset - burst) begin
        tick(1);
      end
      beats_paused  = 1'b0;
      beats_allowed = burst;
      while (cycle < read_edge - 1) begin
        tick(1);
      end
      axi_read(ADDR_DROPS, data);
      beats_paused  = 1'b1;
      beats_allowed = -1;
      if (last_read_edge != read_edge) begin
        fail($sformatf("BEAT_DROP_COUNT read taken at edge %0d, planned for %0d", last_read_edge, read_edge));
        return;
      end
      if (drop_edges.size() == 0 || drop_edges[$] != read_edge - offset) begin
        fail($sformatf("owed beat dropped at edge %0d, planned for %0d", (drop_edges.size() > 0) ? drop_edges[$] : -1,
                       read_edge - offset));
        return;
      end

      low  = drops_until(read_edge - DROP_SETTLE);
      high = drops_until(read_edge - 1);
      if (int'(data) < low) begin
        fail($sformatf("BEAT_DROP_COUNT reads %0d at reg_clk edge %0d, expected at least %0d: the beat dropped at edge %0d is left out",
                       data, read_edge, low, drop_edges[low - 1]));
      end else if (int'(data) > high) begin
        fail($sformatf("BEAT_DROP_COUNT reads %0d at reg_clk edge %0d, expected at most %0d", data, read_edge, high));
      end
      if (offset <= DROP_SETTLE && offset + burst > DROP_SETTLE) begin
        drop_reads_required++;
      end
      if (offset < DROP_SETTLE && offset + burst >= DROP_SETTLE) begin
        drop_reads_early++;
        if (int'(data) >= drops_until(read_edge - DROP_SETTLE + 1)) begin
          drop_early_included++;
        end
      end
    endtask

    static task run_drop_count();
      logic [31:0] status;
      int          offsets[$];
      configure(6, 32'h0130_0000, make_table(seed + 90, 6, 192, 1'b0));
      quiet_ports();

      // one fill owed after rst_n alone
      beats_paused = 1'b1;
      push_probe(hit_key(active_table, 27'd9));
      wait_fetch_count(1, 400);
      tick(4);
      core_reset_request = 1'b1;
      tick(4);
      core_reset_request = 1'b0;
      wait_core_ready();
      tick(8);
      axi_read(ADDR_STATUS, status);
      if (!status[STATUS_OWED]) begin
        fail($sformatf("STATUS.OWED reads 0 with %0d beats owed", stale_beats()));
      end
      expect_counter(ADDR_DROPS, 4, "BEAT_DROP_COUNT before the owed beats");

      // single drops at three edges before the read, and at other offsets
      axi_random_delays = 0;
      offsets = '{3, 2, 3, 4, 3, 1, 3, 2, 3, 5, 3, 0, 3, 2, 3, 3};
      foreach (offsets[i]) begin
        drop_read_trial(offsets[i], 1);
      end

      // runs of drops that end three or two edges before the read
      drop_read_trial(3, 4);
      drop_read_trial(2, 4);
      drop_read_trial(3, 2);
      drop_read_trial(1, 3);
      axi_random_delays = 1;

      // the rest of the owed beats, then a new fill
      beats_paused = 1'b0;
      push_probe(hit_key(active_table, 27'd14));
      drain();
      check_counters();
      axi_read(ADDR_STATUS, status);
      if (status[STATUS_OWED]) begin
        fail("STATUS.OWED still 1 after every owed beat");
      end
      note($sformatf("%0d of %0d reads two edges after a drop included it", drop_early_included, drop_reads_early));
      $display("FIGURE drop_reads_at_three_edges %0d", drop_reads_required);
      $display("FIGURE drop_reads_at_two_edges %0d", drop_reads_early);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    static function void finish_run();
      $display("FIGURE cycles %0d", cycle);
      note($sformatf("%0d probes, %0d results, %0d failures", total_probes, total_results, failures));
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d failures", test_name, failures);
      end
      $finish;
    endfunction

    // The model must reproduce the worked values of the hash section.
    static function void check_model();
      byte unsigned digits[];
      logic [26:0]  example_bucket[3];
      logic [1:0]   example_bank[3];
      example_bucket = '{27'd705, 27'd404, 27'd606};
      example_bank   = '{2'd1, 2'd0, 2'd2};
      digits = new[9];
      foreach (digits[i]) begin
        digits[i] = 8'(8'h31 + i);
      end
      if (crc32c_bytes(digits) != 32'hE3069283) begin
        fail($sformatf("model check value %h, expected E3069283", crc32c_bytes(digits)));
      end
      for (int index = 0; index < 3; index++) begin
        if (crc32c(example_key(index)) != example_hash(index)
            || bucket_of_key(example_key(index), 5'd10) != example_bucket[index]
            || line_of_key(example_key(index)) != example_hash(index)[4:0]
            || bank_of_bucket(example_bucket[index]) != example_bank[index]
            || tag_of_bucket(example_hash(index)[31:5]) != example_hash(index)[31:7]) begin
          fail($sformatf("model disagrees with the hash example of key %h", example_key(index)));
        end
      end
    endfunction

    static task main();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      if (test_name == "window") begin
        watchdog = 400000;
      end
      void'($value$plusargs("watchdog=%d", watchdog));
      void'($urandom(seed));
      reg_phase_parity = $urandom_range(0, 1);
      active_table     = make_table(seed, 5, 192, 1'b0);
      check_model();
      quiet_ports();
      full_reset();
      case (test_name)
        "workload":      run_workload();
        "latency":       run_latency();
        "fills":         run_fills();
        "interleave":    run_interleave();
        "backlog":       run_backlog();
        "core_reset":    run_core_reset();
        "window":        run_window();
        "drain":         run_drain();
        "fetch_port":    run_fetch_port();
        "reset_overlap": run_reset_overlap();
        "base_reset":    run_base_reset();
        "drop_count":    run_drop_count();
        "refill_reset":  run_refill_reset();

        // Sign-off takes at most twelve runs, so three of them also carry
        // the cases of other runs, which start from a full reset.
        "reg_reset": begin
          run_reg_reset();
          full_reset();
          run_base_reset();
        end
        "reset_min": begin
          run_reset_min();
          full_reset();
          run_reset_overlap();
          run_refill_reset();
        end
        "registers": begin
          run_registers();
          full_reset();
          run_drop_count();
        end
        default:         fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  always @(negedge clk) begin
    bench::cycle_step();
    rst_n         = bench::drive_rst_n;
    reg_rst_n     = bench::drive_reg_rst_n;
    reg_phase     = bench::drive_reg_phase;
    probe_valid   = bench::drive_probe_valid;
    probe_key     = bench::drive_probe_key;
    probe_row_id  = bench::drive_probe_row_id;
    fetch_ready   = bench::drive_fetch_ready;
    bucket_valid  = bench::drive_bucket_valid;
    bucket_data   = bench::drive_bucket_data;
    bucket_bank   = bench::drive_bucket_bank;
    bucket_slot   = bench::drive_bucket_slot;
    result_ready  = bench::drive_result_ready;
    axi_awvalid   = bench::drive_axi_awvalid;
    axi_awaddr    = bench::drive_axi_awaddr;
    axi_wvalid    = bench::drive_axi_wvalid;
    axi_wdata     = bench::drive_axi_wdata;
    axi_wstrb     = bench::drive_axi_wstrb;
    axi_bready    = bench::drive_axi_bready;
    axi_arvalid   = bench::drive_axi_arvalid;
    axi_araddr    = bench::drive_axi_araddr;
    axi_rready    = bench::drive_axi_rready;
    -> step_done;
  end

  initial begin
    bench::main();
  end

endmodule
