// ============================================================================
// bank_queue.sv : pending-probe queue in two register files
// ============================================================================

module bank_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [111:0] push_entry,
  input  logic         pop,
  output logic         empty,
  output logic         head_valid,
  output logic [111:0] head_entry
);

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic         stored;
  logic         single;
  logic         fetch;
  logic         stored_next;
  logic         head_valid_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Pointers and head
  // --------------------------------------------------------------------------

  // An entry is read no earlier than the cycle after its write, so a read
  // never meets a write to its own address and the old-word return of the
  // register file never shows.
  assign single = (write_pointer - read_pointer) == 8'd1;
  assign fetch  = stored && (!head_valid || pop);

  // Occupancy is kept in flags so that the late push and pop decisions
  // see no pointer compare.
  assign stored_next     = push || (stored && !(fetch && single));
  assign head_valid_next = fetch || (head_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= 1'b0;
      head_valid    <= 1'b0;
      empty         <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored     <= stored_next;
      head_valid <= head_valid_next;
      empty      <= !stored_next && !head_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // The read ports keep their word while no read is enabled, so their
  // outputs serve as the head register and a new head is fetched only when
  // the old one leaves.
  pe_regfile_128x64 u_regfile_low (
    .clk          (clk),
    .write_enable (push),
    .write_addr   (write_pointer[6:0]),
    .write_data   (push_entry[63:0]),
    .read_enable  (fetch),
    .read_addr    (read_pointer[6:0]),
    .read_data    (read_word[63:0])
  );

  pe_regfile_128x64 u_regfile_high (
    .clk          (clk),
    .write_enable (push),
    .write_addr   (write_pointer[6:0]),
    .write_data   ({16'd0, push_entry[111:64]}),
    .read_enable  (fetch),
    .read_addr    (read_pointer[6:0]),
    .read_data    (read_word[127:64])
  );

  assign head_entry = read_word[111:0];

endmodule
