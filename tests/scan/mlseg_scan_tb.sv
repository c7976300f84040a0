// ============================================================================
// mlseg_scan_tb.sv : shift test of every scan chain in the netlist
// ============================================================================

`timescale 1ns/1ps

module mlseg_scan_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS        = 8;
  localparam int  PATTERN_BITS  = 96;
  localparam real HALF_PERIOD   = 20.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         vec_ready;
  wire         lbl_valid;
  wire  [47:0] lbl_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  mlseg dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .vec_valid     (1'b0),
    .vec_ready     (vec_ready),
    .vec_data      (32'h0),
    .lbl_valid     (lbl_valid),
    .lbl_ready     (1'b0),
    .lbl_data      (lbl_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'h0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Shift mode clocks both ports at one period, in phase.
  initial begin : clocks
    forever begin
      #(HALF_PERIOD);
      clk     = 1'b1;
      axi_clk = 1'b1;
      #(HALF_PERIOD);
      clk     = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // 0011 repeated, then a one among zeros and a zero among ones. The lone
  // bits sit at a different place in each chain, so that a chain that is too
  // long or too short, or two chains exchanged, change what leaves the chain.
  function automatic logic pattern_bit(input int chain, input int index);
    if (index < 64) return index % 4 >= 2;
    if (index < 80) return index == 64 + 4 + chain;
    if (index < PATTERN_BITS) return index != 80 + 4 + chain;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int length [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin : main
    int longest = 0;
    int failed = 0;
    int index;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      errors[chain]      = 0;
      first_error[chain] = -1;
    end

    // After `step` rising edges, bit `step - length` of the pattern is due at
    // the chain's output.
    @(negedge clk);
    for (int step = 0; step <= longest + PATTERN_BITS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = step - length[chain];
        if (index >= 0 && index < PATTERN_BITS && scan_out[chain] !== pattern_bit(chain, index)) begin
          if (errors[chain] == 0) first_error[chain] = index;
          errors[chain]++;
        end
        scan_in[chain] = pattern_bit(chain, step);
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: PASS, %0d bits out after %0d clocks", chain, PATTERN_BITS, length[chain]);
      end else begin
        failed++;
        $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d clocks, the first at bit %0d", chain,
                 errors[chain], PATTERN_BITS, length[chain], first_error[chain]);
      end
    end
    if (failed == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
