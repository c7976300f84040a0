// ============================================================================
// mlseg_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module mlseg_regs #(
  parameter int STAGES = 5
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic [7:0]  reg_weight,
  output logic [3:0]  reg_min_run,
  output logic [5:0]  reg_conf_min,
  output logic        error_clear,
  input  logic        status_error,
  input  logic        status_init_done,
  input  logic [3:0]  status_row_regions,
  input  logic [15:0] status_field_count
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // word offsets
  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_WEIGHT      = 6'h01;
  localparam logic [5:0] ADDR_MIN_RUN     = 6'h02;
  localparam logic [5:0] ADDR_THRESHOLD   = 6'h03;
  localparam logic [5:0] ADDR_STATUS      = 6'h04;
  localparam logic [5:0] ADDR_FIELD_COUNT = 6'h05;

  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'h01, 8'(STAGES)};

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  // Address and data are held until both are in, then committed together
  // with the response. Only byte 0 is kept, as every writable field sits
  // there. The readies are gated by the reset itself so that the bus
  // accepts on the third edge after the release.
  logic       aw_held;
  logic       w_held;
  logic [5:0] write_index;
  logic [7:0] write_data;
  logic       write_strobe;
  logic       commit;
  logic       write_byte0;

  assign s_axi_awready = axi_rst_n && !aw_held;
  assign s_axi_wready  = axi_rst_n && !w_held;
  assign commit        = aw_held && w_held && !s_axi_bvalid;
  assign write_byte0   = commit && write_strobe;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end else if (commit) begin
        aw_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end else if (commit) begin
        w_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_index <= s_axi_awaddr[7:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata[7:0];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      reg_weight   <= 8'h10;
      reg_min_run  <= 4'd2;
      reg_conf_min <= 6'd1;
      error_clear  <= 1'b0;
    end else begin
      if (write_byte0 && write_index == ADDR_WEIGHT) begin
        reg_weight <= write_data[7:0];
      end
      if (write_byte0 && write_index == ADDR_MIN_RUN) begin
        reg_min_run <= write_data[3:0];
      end
      if (write_byte0 && write_index == ADDR_THRESHOLD) begin
        reg_conf_min <= write_data[5:0];
      end
      error_clear <= write_byte0 && write_index == ADDR_STATUS && write_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (commit) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= write_index <= ADDR_FIELD_COUNT ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  // Data is taken on the AR handshake edge, before any write committed on
  // the same edge, and from the core status as it stands on that edge.
  logic [5:0]  read_index;
  logic [31:0] read_value;

  assign s_axi_arready = axi_rst_n && !s_axi_rvalid;
  assign read_index    = s_axi_araddr[7:2];

  always_comb begin
    case (read_index)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_WEIGHT:      read_value = {24'd0, reg_weight};
      ADDR_MIN_RUN:     read_value = {28'd0, reg_min_run};
      ADDR_THRESHOLD:   read_value = {26'd0, reg_conf_min};
      ADDR_STATUS:      read_value = {7'd0, status_row_regions, 5'd0, 14'd0, status_init_done, status_error};
      ADDR_FIELD_COUNT: read_value = {16'd0, status_field_count};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= 32'd0;
      s_axi_rresp  <= RESP_OKAY;
    end else if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= read_value;
      s_axi_rresp  <= read_index <= ADDR_FIELD_COUNT ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
