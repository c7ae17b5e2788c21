// ============================================================================
// engine_dispatch.sv : crossbar input register and dispatch spine
// ============================================================================

module engine_dispatch (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        disp_valid,
  input  logic [1:0]  disp_bank,
  input  logic [63:0] disp_key,
  input  logic [31:0] disp_row_id,
  input  logic [4:0]  disp_line,
  input  logic [2:0]  disp_slot,
  input  logic        disp_gen,
  input  logic [6:0]  disp_rob_addr,

  output logic [3:0]  bank_disp_valid,
  output logic [63:0] west_key,
  output logic [31:0] west_row_id,
  output logic [4:0]  west_line,
  output logic [2:0]  west_slot,
  output logic        west_gen,
  output logic [6:0]  west_rob_addr,
  output logic [63:0] east_key,
  output logic [31:0] east_row_id,
  output logic [4:0]  east_line,
  output logic [2:0]  east_slot,
  output logic        east_gen,
  output logic [6:0]  east_rob_addr
);

  logic        input_valid;
  logic [1:0]  input_bank;
  logic [63:0] input_key;
  logic [31:0] input_row_id;
  logic [4:0]  input_line;
  logic [2:0]  input_slot;
  logic        input_gen;
  logic [6:0]  input_rob_addr;
  logic [3:0]  west_valid;
  logic [1:0]  east_valid;

  // ==========================================================================
  // Crossbar input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_bank     <= disp_bank;
    input_key      <= disp_key;
    input_row_id   <= disp_row_id;
    input_line     <= disp_line;
    input_slot     <= disp_slot;
    input_gen      <= disp_gen;
    input_rob_addr <= disp_rob_addr;
  end

  // ==========================================================================
  // Dispatch spine
  // ==========================================================================

  // west register, one valid per bank
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      west_valid <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        west_valid[bank] <= input_valid && (input_bank == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    west_key      <= input_key;
    west_row_id   <= input_row_id;
    west_line     <= input_line;
    west_slot     <= input_slot;
    west_gen      <= input_gen;
    west_rob_addr <= input_rob_addr;
  end

  // east register for banks 1 and 3
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      east_valid <= 2'd0;
    end else begin
      east_valid <= {west_valid[3], west_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    east_key      <= west_key;
    east_row_id   <= west_row_id;
    east_line     <= west_line;
    east_slot     <= west_slot;
    east_gen      <= west_gen;
    east_rob_addr <= west_rob_addr;
  end

  assign bank_disp_valid = {east_valid[1], west_valid[2], east_valid[0], west_valid[0]};

endmodule
