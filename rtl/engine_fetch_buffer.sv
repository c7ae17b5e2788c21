// ============================================================================
// engine_fetch_buffer.sv : two-entry fetch output buffer at the west port
// ============================================================================

module engine_fetch_buffer (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        fetch_hold,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_request,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_request
);

  logic [1:0][63:0] entry;
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             head_valid;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign pop  = out_valid && out_ready;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  // out_ready arrives late from the fabric, so it only moves the pointers,
  // the count and the registered ready. The entries never shift.
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      count         <= '0;
      head_valid    <= 1'b0;
      in_ready      <= 1'b0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count      <= count_next;
      head_valid <= count_next != 2'd0;
      in_ready   <= count_next != 2'd2;
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_request;
    end
  end

  // The request stays in its entry while fetch_hold is high and is only
  // withheld from the port.
  assign out_valid   = head_valid && !fetch_hold;
  assign out_request = entry[read_pointer];

endmodule
