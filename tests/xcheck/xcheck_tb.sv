// ============================================================================
// xcheck_tb.sv : four-state reset check of the probe engine
// ============================================================================

// Both reset pins are low together from time zero for 8 clk cycles, the
// minimum full reset, and every flop and macro word starts unknown. Outputs
// are judged at each rising edge of clk by the value that the edge samples.
// The run fails when any of these holds:
//  1. A core control output (probe_ready, fetch_valid, bucket_ready,
//     result_valid, scan_out) is X or Z at any edge from the fourth edge
//     after the pins fall, the third having reset the port registers.
//  2. An AXI control output (axi_awready, axi_wready, axi_bvalid, axi_bresp,
//     axi_arready, axi_rvalid, axi_rresp) is X or Z at any edge after the
//     third reg_clk edge after the pins fall.
//  3. A data output (fetch_request, result_row_id, result_payload,
//     axi_rdata) is X or Z at an edge at which its valid is high.
//  4. Any output at all is X or Z at an edge once the engine is idle after
//     the burst, from 40 cycles after the last result to the end of the run.
//  5. A result, a register read or the end of the run does not match the
//     probes sent, or the run stalls.
// Data outputs may be unknown between the reset and their first load,
// because their registers have no reset and carry no value without valid.
// The last line of a passing run is XCHECK PASS.

`timescale 1ps / 1ps

module xcheck_tb;

  localparam int PROBE_COUNT   = 16;
  localparam int RESET_CYCLES  = 8;
  localparam int STALL_LIMIT   = 3000;
  localparam int REPORT_LIMIT  = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic         reg_phase     = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [11:0]  scan_in       = '0;
  logic [11:0]  scan_out;

  logic         probe_valid   = 1'b0;
  logic         probe_ready;
  logic [63:0]  probe_key     = '0;
  logic [31:0]  probe_row_id  = '0;

  logic         fetch_valid;
  logic         fetch_ready   = 1'b0;
  logic [63:0]  fetch_request;

  logic         bucket_valid  = 1'b0;
  logic         bucket_ready;
  logic [255:0] bucket_data   = '0;
  logic [1:0]   bucket_bank   = '0;
  logic [2:0]   bucket_slot   = '0;

  logic         result_valid;
  logic         result_ready  = 1'b0;
  logic [31:0]  result_row_id;
  logic [63:0]  result_payload;

  logic         axi_awvalid   = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr    = '0;
  logic         axi_wvalid    = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata     = '0;
  logic [3:0]   axi_wstrb     = '0;
  logic         axi_bvalid;
  logic         axi_bready    = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid   = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr    = '0;
  logic         axi_rvalid;
  logic         axi_rready    = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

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
  // Clock and register phase
  // ==========================================================================

  // Cycle n ends with rising edge n. The phase is set before the falling
  // edge, so every process woken by that edge sees it.
  int cycle = 1;

  initial begin
    forever begin
      #454 clk = 1'b1;
      #455;
      cycle     = cycle + 1;
      reg_phase = (cycle % 2) == 0;
      clk       = 1'b0;
    end
  end

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Table and probes
  // ==========================================================================

  // Every line of every bucket holds the same eight keys, one per tuple
  // position, so a probe of one of them hits wherever its hash sends it.
  function automatic logic [63:0] build_key(input int position);
    return 64'h9E3779B97F4A7C15 * 64'(position + 1);
  endfunction

  function automatic logic [63:0] build_payload(input int position);
    return ~build_key(position);
  endfunction

  // even probes hit, odd probes miss
  function automatic logic [63:0] probe_key_of(input int index);
    if (index % 2 == 0) begin
      return build_key(index / 2);
    end
    return build_key(index / 2) ^ 64'hFFFF000000000000;
  endfunction

  function automatic logic [31:0] probe_row_id_of(input int index);
    return 32'h00000100 + 32'(index);
  endfunction

  // ==========================================================================
  // Probe source
  // ==========================================================================

  // Agents act at the falling edge: a transfer happens at the next rising
  // edge when valid and ready are both high now.
  logic probes_on      = 1'b0;
  int   probe_next     = 0;
  logic probe_transfer = 1'b0;

  always @(negedge clk) begin
    if (probe_transfer) begin
      probe_next++;
    end
    probe_valid    = probes_on && probe_next < PROBE_COUNT;
    probe_key      = probe_valid ? probe_key_of(probe_next) : '0;
    probe_row_id   = probe_valid ? probe_row_id_of(probe_next) : '0;
    probe_transfer = probe_valid && probe_ready;
  end

  // ==========================================================================
  // Flash fabric
  // ==========================================================================

  logic [63:0] fetch_queue [8];
  int          fetch_head     = 0;
  int          fetch_tail     = 0;
  int          fetches_taken  = 0;
  int          beat_number    = 0;
  logic        fetch_transfer = 1'b0;
  logic        beat_transfer  = 1'b0;

  function automatic logic [255:0] beat_of(input int beat);
    int pair;
    pair = beat % 4;
    return {build_payload(2 * pair + 1), build_key(2 * pair + 1), build_payload(2 * pair), build_key(2 * pair)};
  endfunction

  always @(negedge clk) begin
    if (beat_transfer) begin
      beat_number++;
      if (beat_number == 128) begin
        beat_number = 0;
        fetch_head++;
      end
    end

    // a beat goes out no earlier than the cycle after its fetch is taken
    bucket_valid = fetch_head < fetch_tail;
    if (bucket_valid) begin
      bucket_bank = fetch_queue[fetch_head % 8][63:62];
      bucket_slot = fetch_queue[fetch_head % 8][61:59];
      bucket_data = beat_of(beat_number);
    end else begin
      bucket_bank = '0;
      bucket_slot = '0;
      bucket_data = '0;
    end
    beat_transfer = bucket_valid && bucket_ready;

    fetch_ready    = rst_n && fetch_tail - fetch_head < 8;
    fetch_transfer = fetch_valid && fetch_ready;
    if (fetch_transfer) begin
      fetch_queue[fetch_tail % 8] = fetch_request;
      fetch_tail++;
      fetches_taken++;
    end
  end

  // ==========================================================================
  // Result sink
  // ==========================================================================

  // Results are expected for the even probes, in probe order. The sink
  // stalls in every third cycle to use the retirement skid register.
  int result_next = 0;

  always @(negedge clk) begin
    result_ready = rst_n && (cycle % 3) != 0;
    if (result_valid === 1'b1 && result_ready) begin
      if (result_next >= PROBE_COUNT) begin
        fail($sformatf("extra result, row ID %h", result_row_id));
      end else if (result_row_id !== probe_row_id_of(result_next)
                   || result_payload !== build_payload(result_next / 2)) begin
        fail($sformatf("result row ID %h payload %h, expected row ID %h payload %h",
                       result_row_id, result_payload, probe_row_id_of(result_next),
                       build_payload(result_next / 2)));
      end
      result_next += 2;
    end
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  localparam int SIGNAL_COUNT = 20;

  logic idle_window = 1'b0;
  int   reg_edges   = 0;
  logic reported [SIGNAL_COUNT];

  initial begin
    for (int index = 0; index < SIGNAL_COUNT; index++) begin
      reported[index] = 1'b0;
    end
  end

  // Each output is reported once, at the first edge where it breaks a rule.
  function automatic void judge(input int index, input string name, input logic unknown, input string rule);
    if (unknown && !reported[index]) begin
      reported[index] = 1'b1;
      fail($sformatf("%s is unknown (%s)", name, rule));
    end
  endfunction

  always @(posedge clk) begin
    if (cycle >= 4) begin
      judge(0, "probe_ready",  $isunknown(probe_ready),  "control after reset");
      judge(1, "fetch_valid",  $isunknown(fetch_valid),  "control after reset");
      judge(2, "bucket_ready", $isunknown(bucket_ready), "control after reset");
      judge(3, "result_valid", $isunknown(result_valid), "control after reset");
      judge(4, "scan_out",     $isunknown(scan_out),     "control after reset");
    end

    if (reg_edges >= 3) begin
      judge(5,  "axi_awready", $isunknown(axi_awready), "control after reset");
      judge(6,  "axi_wready",  $isunknown(axi_wready),  "control after reset");
      judge(7,  "axi_bvalid",  $isunknown(axi_bvalid),  "control after reset");
      judge(8,  "axi_bresp",   $isunknown(axi_bresp),   "control after reset");
      judge(9,  "axi_arready", $isunknown(axi_arready), "control after reset");
      judge(10, "axi_rvalid",  $isunknown(axi_rvalid),  "control after reset");
      judge(11, "axi_rresp",   $isunknown(axi_rresp),   "control after reset");
    end

    judge(12, "fetch_request",  fetch_valid === 1'b1 && $isunknown(fetch_request),   "data with valid");
    judge(13, "result_row_id",  result_valid === 1'b1 && $isunknown(result_row_id),  "data with valid");
    judge(14, "result_payload", result_valid === 1'b1 && $isunknown(result_payload), "data with valid");
    judge(15, "axi_rdata",      axi_rvalid === 1'b1 && $isunknown(axi_rdata),        "data with valid");

    // control outputs are judged at every edge above
    if (idle_window) begin
      judge(16, "fetch_request",  $isunknown(fetch_request),  "idle");
      judge(17, "result_row_id",  $isunknown(result_row_id),  "idle");
      judge(18, "result_payload", $isunknown(result_payload), "idle");
      judge(19, "axi_rdata",      $isunknown(axi_rdata),      "idle");
    end

    if (reg_phase) begin
      reg_edges++;
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // The master acts in cycles that end with a reg_clk edge.
  task automatic to_register_edge();
    do begin
      @(negedge clk);
    end while (!reg_phase);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int   waited;
    logic address_done;
    logic data_done;
    to_register_edge();
    axi_awaddr   = address;
    axi_wdata    = data;
    axi_wstrb    = 4'hF;
    axi_awvalid  = 1'b1;
    axi_wvalid   = 1'b1;
    axi_bready   = 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    while (!(address_done && data_done)) begin
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      to_register_edge();
      axi_awvalid = !address_done;
      axi_wvalid  = !data_done;
      if (++waited > 20) begin
        fail($sformatf("write to %h not taken", address));
        return;
      end
    end
    while (axi_bvalid !== 1'b1) begin
      to_register_edge();
      if (++waited > 40) begin
        fail($sformatf("no write response for %h", address));
        return;
      end
    end
    if (axi_bresp !== 2'b00) begin
      fail($sformatf("write response %b for %h", axi_bresp, address));
    end
    to_register_edge();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    to_register_edge();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    waited      = 0;
    while (axi_arready !== 1'b1) begin
      to_register_edge();
      if (++waited > 20) begin
        fail($sformatf("read of %h not taken", address));
        data = 'x;
        return;
      end
    end
    to_register_edge();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) begin
      to_register_edge();
      if (++waited > 40) begin
        fail($sformatf("no read response for %h", address));
        data = 'x;
        return;
      end
    end
    data = axi_rdata;
    if (axi_rresp !== 2'b00) begin
      fail($sformatf("read response %b for %h", axi_rresp, address));
    end
    to_register_edge();
    axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input string name, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int          waited;
    logic [31:0] value;

    // full reset at its minimum length
    while (cycle <= RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // idle after reset
    repeat (12) begin
      @(negedge clk);
    end

    // registers, then a burst of probes
    expect_register(12'h00C, "STATUS", 32'h00000001);
    axi_write(12'h004, 32'd2);
    axi_write(12'h000, 32'd1);
    probes_on = 1'b1;

    waited = 0;
    while (result_next < PROBE_COUNT || fetch_head < fetch_tail) begin
      @(negedge clk);
      if (++waited > STALL_LIMIT) begin
        fail($sformatf("stalled with %0d of %0d probes taken and %0d results", probe_next, PROBE_COUNT, result_next / 2));
        break;
      end
    end

    // counters once the last miss has retired
    repeat (40) begin
      @(negedge clk);
    end
    idle_window = 1'b1;
    expect_register(12'h00C, "STATUS",          32'h00000001);
    expect_register(12'h010, "PROBE_COUNT",     32'(PROBE_COUNT));
    expect_register(12'h014, "RESULT_COUNT",    32'(PROBE_COUNT / 2));
    expect_register(12'h018, "MISS_COUNT",      32'(PROBE_COUNT / 2));
    expect_register(12'h01C, "FETCH_COUNT",     32'(fetches_taken));
    expect_register(12'h020, "BEAT_DROP_COUNT", 32'd0);
    axi_read(12'h000, value);
    if (value !== 32'h00000001) begin
      fail($sformatf("CONTROL reads %h, expected 00000001", value));
    end

    repeat (12) begin
      @(negedge clk);
    end

    if (fetches_taken == 0) begin
      fail("no fetch was issued");
    end
    $display("XCHECK cycles %0d fetches %0d results %0d", cycle, fetches_taken, result_next / 2);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d failures", failures);
    end
    $finish(0);
  end

endmodule
