// ============================================================================
// engine_counters.sv : event counters
// ============================================================================

module engine_counters (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        clear_request,

  input  logic        probe_event,
  input  logic        result_event,
  input  logic        miss_event,
  input  logic        fetch_event,
  input  logic        beat_drop_event,

  output logic [31:0] probe_count,
  output logic [31:0] result_count,
  output logic [31:0] miss_count,
  output logic [31:0] fetch_count,
  output logic [31:0] beat_drop_count
);

  logic        clear_request_seen;
  logic        clear_pulse;
  logic [3:0]  event_captured;
  logic [3:0]  event_delayed;
  logic [4:0]  count_event;
  logic [31:0] count [5];

  // clear once per reg_clk request
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clear_request_seen <= 1'b0;
    end else begin
      clear_request_seen <= clear_request;
    end
  end

  assign clear_pulse = clear_request && !clear_request_seen;

  // events
  // Two registers carry each event, because the probe, fetch and beat
  // events start at the west edge and the counters sit by the register block.
  // A beat drop is known one cycle after its transfer and arrives registered
  // beside the fill, so it is counted directly.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_captured <= 4'd0;
      event_delayed  <= 4'd0;
    end else begin
      event_captured <= {fetch_event, miss_event, result_event, probe_event};
      event_delayed  <= event_captured;
    end
  end

  // counters
  assign count_event = {beat_drop_event, event_delayed};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      if (!core_reset_n || clear_pulse) begin
        count[index] <= 32'd0;
      end else if (count_event[index]) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  assign probe_count     = count[0];
  assign result_count    = count[1];
  assign miss_count      = count[2];
  assign fetch_count     = count[3];
  assign beat_drop_count = count[4];

endmodule
