// ============================================================================
// mlseg.sv : motion-layer segmentation unit, top level
// ============================================================================

module mlseg #(
  parameter int STAGES = 5
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [31:0] vec_data,
  output logic        lbl_valid,
  input  logic        lbl_ready,
  output logic [47:0] lbl_data,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int READERS = STAGES + 1;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_axi_n;

  mlseg_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  mlseg_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_axi_n)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [7:0]  reg_weight;
  logic [3:0]  reg_min_run;
  logic [5:0]  reg_conf_min;
  logic        error_clear;
  logic        protocol_error;
  logic        init_done;
  logic [3:0]  row_regions;
  logic [15:0] field_count;

  mlseg_regs #(
    .STAGES (STAGES)
  ) u_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (rst_axi_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .reg_weight         (reg_weight),
    .reg_min_run        (reg_min_run),
    .reg_conf_min       (reg_conf_min),
    .error_clear        (error_clear),
    .status_error       (protocol_error),
    .status_init_done   (init_done),
    .status_row_regions (row_regions),
    .status_field_count (field_count)
  );

  // --------------------------------------------------------------------------
  // Input port and flow control
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic [31:0] word;
  logic        word_eor;
  logic        word_eof;
  logic        word_first;
  logic        word_take;
  logic        init_busy;
  logic [8:0]  init_addr;
  logic        out_room;
  logic        out_eof;
  logic        adv_next;
  logic [7:0]  cfg_weight;
  logic [3:0]  cfg_min_run;
  logic [5:0]  cfg_conf_min;

  logic [STAGES:0][31:0] cascade_word;
  logic [STAGES:0]       cascade_eor;
  logic [STAGES:0]       cascade_eof;

  mlseg_in_port u_in (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .init_busy      (init_busy),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_data       (vec_data),
    .word_valid     (word_valid),
    .word           (word),
    .word_eor       (word_eor),
    .word_eof       (word_eof),
    .word_first     (word_first),
    .word_take      (word_take),
    .row_regions    (row_regions),
    .error_clear    (error_clear),
    .protocol_error (protocol_error)
  );

  mlseg_flow u_flow (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .word_valid     (word_valid),
    .word           (word),
    .word_eor       (word_eor),
    .word_eof       (word_eof),
    .word_first     (word_first),
    .word_take      (word_take),
    .row_regions    (row_regions),
    .out_room       (out_room),
    .out_eof        (out_eof),
    .reg_weight     (reg_weight),
    .reg_min_run    (reg_min_run),
    .reg_conf_min   (reg_conf_min),
    .adv_next       (adv_next),
    .init_busy      (init_busy),
    .init_addr      (init_addr),
    .init_done      (init_done),
    .entry_word     (cascade_word[0]),
    .entry_eor      (cascade_eor[0]),
    .entry_eof      (cascade_eof[0]),
    .cfg_weight     (cfg_weight),
    .cfg_min_run    (cfg_min_run),
    .cfg_conf_min   (cfg_conf_min)
  );

  // --------------------------------------------------------------------------
  // Stage cascade
  // --------------------------------------------------------------------------

  logic [READERS-1:0]   rd_req;
  logic [READERS-1:0]   rd_req_field;
  logic [READERS*8-1:0] rd_req_region;
  logic [READERS-1:0]   rd_ack;
  logic [44:0]          rd_data;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    mlseg_stage u_stage (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en),
      .adv_next       (adv_next),
      .init_busy      (init_busy),
      .init_addr      (init_addr),
      .row_regions    (row_regions),
      .cfg_weight     (cfg_weight),
      .cfg_min_run    (cfg_min_run),
      .in_word        (cascade_word[i]),
      .in_eor         (cascade_eor[i]),
      .in_eof         (cascade_eof[i]),
      .out_word       (cascade_word[i+1]),
      .out_eor        (cascade_eor[i+1]),
      .out_eof        (cascade_eof[i+1]),
      .tbl_req        (rd_req[i]),
      .tbl_req_field  (rd_req_field[i]),
      .tbl_req_region (rd_req_region[8*i +: 8]),
      .tbl_ack        (rd_ack[i]),
      .tbl_rdata      (rd_data)
    );
  end

  // --------------------------------------------------------------------------
  // Layer table and statistics
  // --------------------------------------------------------------------------

  logic        pass_req;
  logic        pass_write;
  logic        pass_field;
  logic [7:0]  pass_region;
  logic [44:0] pass_wdata;
  logic        pass_ack;

  logic        blk_valid;
  logic [7:0]  blk_region;
  logic        blk_layer;
  logic [10:0] blk_x;
  logic [10:0] blk_y;
  logic [5:0]  blk_conf;
  logic        blk_occl;
  logic        blk_field;
  logic        blk_eor;
  logic        blk_eof;
  logic [8:0]  blk_row;

  mlseg_layer_table #(
    .READERS (READERS)
  ) u_table (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .init_busy     (init_busy),
    .init_addr     (init_addr),
    .rd_req        (rd_req),
    .rd_req_field  (rd_req_field),
    .rd_req_region (rd_req_region),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data),
    .pass_req      (pass_req),
    .pass_write    (pass_write),
    .pass_field    (pass_field),
    .pass_region   (pass_region),
    .pass_wdata    (pass_wdata),
    .pass_ack      (pass_ack)
  );

  mlseg_stats u_stats (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .init_addr    (init_addr),
    .blk_valid    (blk_valid),
    .blk_region   (blk_region),
    .blk_layer    (blk_layer),
    .blk_x        (blk_x),
    .blk_y        (blk_y),
    .blk_conf     (blk_conf),
    .blk_occl     (blk_occl),
    .blk_field    (blk_field),
    .blk_eor      (blk_eor),
    .blk_eof      (blk_eof),
    .blk_row      (blk_row),
    .cfg_conf_min (cfg_conf_min),
    .pass_req     (pass_req),
    .pass_write   (pass_write),
    .pass_field   (pass_field),
    .pass_region  (pass_region),
    .pass_wdata   (pass_wdata),
    .pass_ack     (pass_ack),
    .rd_data      (rd_data)
  );

  // --------------------------------------------------------------------------
  // Output port
  // --------------------------------------------------------------------------

  mlseg_out_port u_out (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .adv_next       (adv_next),
    .init_busy      (init_busy),
    .row_regions    (row_regions),
    .in_word        (cascade_word[STAGES]),
    .in_eor         (cascade_eor[STAGES]),
    .in_eof         (cascade_eof[STAGES]),
    .tbl_req        (rd_req[STAGES]),
    .tbl_req_field  (rd_req_field[STAGES]),
    .tbl_req_region (rd_req_region[8*STAGES +: 8]),
    .tbl_ack        (rd_ack[STAGES]),
    .tbl_rdata      (rd_data),
    .lbl_valid      (lbl_valid),
    .lbl_ready      (lbl_ready),
    .lbl_data       (lbl_data),
    .out_room       (out_room),
    .out_eof        (out_eof),
    .blk_valid      (blk_valid),
    .blk_region     (blk_region),
    .blk_layer      (blk_layer),
    .blk_x          (blk_x),
    .blk_y          (blk_y),
    .blk_conf       (blk_conf),
    .blk_occl       (blk_occl),
    .blk_field      (blk_field),
    .blk_eor        (blk_eor),
    .blk_eof        (blk_eof),
    .blk_row        (blk_row),
    .field_count    (field_count)
  );

endmodule
