// ============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS  = 2;
  parameter int LIMIT   = 16384;
  parameter int PATTERN = 512;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Every other input floats. With scan_en high no flop reads its D pin,
  // and test_mode holds the register clock gate open.
  `SCAN_TOP dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 200 MHz shift clock
  always #2.5 clk = !clk;

  int   length   [CHAINS];
  logic resting  [CHAINS];
  logic sent     [CHAINS][LIMIT + PATTERN];
  int   errors   [CHAINS];
  int   flops;
  int   total;
  int   failures;
  int   longest;
  logic found;
  logic [31:0] lfsr;

  function automatic logic parity(int value);
    return value % 2 == 1;
  endfunction

  task automatic shift_cycle();
    @(negedge clk);
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("flops=%d", flops)) begin
      flops = -1;
    end

    // ------------------------------------------------------------------------
    // Flush with zeros until every scan_out is known
    // ------------------------------------------------------------------------

    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    for (int cycle = 0; cycle < LIMIT; cycle++) begin
      shift_cycle();
      if (!$isunknown(scan_out)) begin
        break;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      resting[chain] = scan_out[chain];
      if ($isunknown(scan_out[chain])) begin
        $display("SCAN chain %0d: scan_out stays unknown after %0d cycles of zeros", chain, LIMIT);
        failures++;
      end
    end
    repeat (8) shift_cycle();

    // ------------------------------------------------------------------------
    // Length: one 1 among zeros
    // ------------------------------------------------------------------------

    scan_in = '1;
    shift_cycle();
    scan_in = '0;
    for (int cycle = 1; cycle <= LIMIT; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && scan_out[chain] !== resting[chain]) begin
          length[chain] = cycle;
        end
      end
      found = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        found &= length[chain] >= 0;
      end
      if (found) begin
        break;
      end
      shift_cycle();
    end

    total = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("SCAN chain %0d: no bit reached scan_out within %0d cycles (scan_out rests at %b)",
                 chain, LIMIT, resting[chain]);
        failures++;
      end else begin
        // Every SDFH has only QN, so a chain of an odd length inverts, and
        // a flushed chain rests at its own parity.
        $display("SCAN chain %0d: %0d flops, %s", chain, length[chain],
                 length[chain] % 2 ? "inverting" : "not inverting");
        if (resting[chain] !== parity(length[chain])) begin
          $display("SCAN chain %0d: rests at %b after zeros, expected %0d", chain,
                   resting[chain], length[chain] % 2);
          failures++;
        end
        total += length[chain];
        longest = length[chain] > longest ? length[chain] : longest;
      end
    end
    repeat (longest + 8) shift_cycle();

    // ------------------------------------------------------------------------
    // Pattern: pseudo-random bits, each seen at scan_out one length later
    // ------------------------------------------------------------------------

    lfsr = 32'hACE1_2468;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] &&
            scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ parity(length[chain]))) begin
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[chain][cycle] = lfsr[0];
        scan_in[chain] = lfsr[0];
      end
      shift_cycle();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        $display("SCAN chain %0d: %0d of %0d pattern bits wrong", chain, errors[chain], PATTERN);
        if (errors[chain] > 0) begin
          failures++;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    if (flops >= 0) begin
      $display("SCAN %0d flops in %0d chains, %0d scan flops in the netlist", total, CHAINS, flops);
      if (total != flops) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d faults", failures);
    end
    $finish;
  end

endmodule
