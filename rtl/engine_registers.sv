// ============================================================================
// engine_registers.sv : AXI4-Lite register block
// ============================================================================

module engine_registers (
  input  logic        reg_clk,
  input  logic        register_reset_n,
  input  logic        register_port_reset_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        control_enable,
  output logic [4:0]  control_table_bits,
  output logic [31:0] control_table_base,
  output logic        flush_request,
  output logic        clear_request,

  input  logic        flush_core_pending,
  input  logic        status_idle,
  input  logic        status_owed,
  input  logic        status_core_reset,
  input  logic [31:0] probe_count,
  input  logic [31:0] result_count,
  input  logic [31:0] miss_count,
  input  logic [31:0] fetch_count,
  input  logic [31:0] beat_drop_count
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] INDEX_CONTROL         = 10'h000;
  localparam logic [9:0] INDEX_TABLE_BITS      = 10'h001;
  localparam logic [9:0] INDEX_TABLE_BASE      = 10'h002;
  localparam logic [9:0] INDEX_STATUS          = 10'h003;
  localparam logic [9:0] INDEX_PROBE_COUNT     = 10'h004;
  localparam logic [9:0] INDEX_RESULT_COUNT    = 10'h005;
  localparam logic [9:0] INDEX_MISS_COUNT      = 10'h006;
  localparam logic [9:0] INDEX_FETCH_COUNT     = 10'h007;
  localparam logic [9:0] INDEX_BEAT_DROP_COUNT = 10'h008;

  logic        address_held;
  logic        data_held;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_taken;
  logic        data_taken;
  logic        write_fire;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        read_taken;
  logic        rvalid_next;
  logic        flush_pending;
  logic        control_write;
  logic [31:0] read_value;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  assign address_taken = axi_awvalid && axi_awready;
  assign data_taken    = axi_wvalid && axi_wready;
  assign write_fire    = address_held && data_held;

  assign address_held_next = !write_fire && (address_held || address_taken);
  assign data_held_next    = !write_fire && (data_held || data_taken);
  assign bvalid_next       = write_fire || (axi_bvalid && !axi_bready);

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (address_taken) begin
      write_index <= axi_awaddr[11:2];
    end
    if (data_taken) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // one write in flight until its response is taken
  always_ff @(posedge reg_clk) begin
    if (!register_port_reset_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin
      axi_awready <= !address_held_next && !bvalid_next;
      axi_wready  <= !data_held_next && !bvalid_next;
      axi_bvalid  <= bvalid_next;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  assign flush_pending = flush_request || flush_core_pending;
  assign control_write = write_fire && (write_index == INDEX_CONTROL) && write_strobe[0];

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      control_enable     <= 1'b0;
      control_table_bits <= 5'd0;
      control_table_base <= 32'd0;
      flush_request      <= 1'b0;
      clear_request      <= 1'b0;
    end else begin
      flush_request <= control_write && write_data[1] && !flush_pending;
      clear_request <= control_write && write_data[2];

      if (control_write) begin
        control_enable <= write_data[0];
      end

      if (write_fire && (write_index == INDEX_TABLE_BITS) && write_strobe[0]) begin
        control_table_bits <= write_data[4:0];
      end

      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (write_fire && (write_index == INDEX_TABLE_BASE) && write_strobe[byte_index]) begin
          control_table_base[byte_index*8 +: 8] <= write_data[byte_index*8 +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  always_comb begin
    case (axi_araddr[11:2])
      INDEX_CONTROL:         read_value = {29'd0, 1'b0, flush_pending, control_enable};
      INDEX_TABLE_BITS:      read_value = {27'd0, control_table_bits};
      INDEX_TABLE_BASE:      read_value = control_table_base;
      INDEX_STATUS:          read_value = {28'd0, status_core_reset, status_owed, flush_pending, status_idle};
      INDEX_PROBE_COUNT:     read_value = probe_count;
      INDEX_RESULT_COUNT:    read_value = result_count;
      INDEX_MISS_COUNT:      read_value = miss_count;
      INDEX_FETCH_COUNT:     read_value = fetch_count;
      INDEX_BEAT_DROP_COUNT: read_value = beat_drop_count;
      default:               read_value = 32'd0;
    endcase
  end

  assign read_taken  = axi_arvalid && axi_arready;
  assign rvalid_next = read_taken || (axi_rvalid && !axi_rready);

  // read data is the value at the edge that takes the address
  always_ff @(posedge reg_clk) begin
    if (read_taken) begin
      axi_rdata <= read_value;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!register_port_reset_n) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      axi_arready <= !rvalid_next;
      axi_rvalid  <= rvalid_next;
    end
  end

endmodule
