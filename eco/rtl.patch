diff -ruN rtl.orig/mlseg.sv rtl/mlseg.sv
--- rtl.orig/mlseg.sv	2026-12-25 08:59:51.053251789 +0000
+++ rtl/mlseg.sv	2026-12-25 09:00:02.067317879 +0000
@@ -73,42 +73,46 @@
   logic [7:0]  reg_weight;
   logic [3:0]  reg_min_run;
   logic [5:0]  reg_conf_min;
+  logic [11:0] reg_distance_limit;
   logic        error_clear;
   logic        protocol_error;
   logic        init_done;
   logic [3:0]  row_regions;
   logic [15:0] field_count;
+  logic [16:0] unreliable_count;
 
   mlseg_regs #(
     .STAGES (STAGES)
   ) u_regs (
-    .axi_clk            (axi_clk),
-    .axi_rst_n          (rst_axi_n),
-    .s_axi_awvalid      (s_axi_awvalid),
-    .s_axi_awready      (s_axi_awready),
-    .s_axi_awaddr       (s_axi_awaddr),
-    .s_axi_wvalid       (s_axi_wvalid),
-    .s_axi_wready       (s_axi_wready),
-    .s_axi_wdata        (s_axi_wdata),
-    .s_axi_wstrb        (s_axi_wstrb),
-    .s_axi_bvalid       (s_axi_bvalid),
-    .s_axi_bready       (s_axi_bready),
-    .s_axi_bresp        (s_axi_bresp),
-    .s_axi_arvalid      (s_axi_arvalid),
-    .s_axi_arready      (s_axi_arready),
-    .s_axi_araddr       (s_axi_araddr),
-    .s_axi_rvalid       (s_axi_rvalid),
-    .s_axi_rready       (s_axi_rready),
-    .s_axi_rdata        (s_axi_rdata),
-    .s_axi_rresp        (s_axi_rresp),
-    .reg_weight         (reg_weight),
-    .reg_min_run        (reg_min_run),
-    .reg_conf_min       (reg_conf_min),
-    .error_clear        (error_clear),
-    .status_error       (protocol_error),
-    .status_init_done   (init_done),
-    .status_row_regions (row_regions),
-    .status_field_count (field_count)
+    .axi_clk                 (axi_clk),
+    .axi_rst_n               (rst_axi_n),
+    .s_axi_awvalid           (s_axi_awvalid),
+    .s_axi_awready           (s_axi_awready),
+    .s_axi_awaddr            (s_axi_awaddr),
+    .s_axi_wvalid            (s_axi_wvalid),
+    .s_axi_wready            (s_axi_wready),
+    .s_axi_wdata             (s_axi_wdata),
+    .s_axi_wstrb             (s_axi_wstrb),
+    .s_axi_bvalid            (s_axi_bvalid),
+    .s_axi_bready            (s_axi_bready),
+    .s_axi_bresp             (s_axi_bresp),
+    .s_axi_arvalid           (s_axi_arvalid),
+    .s_axi_arready           (s_axi_arready),
+    .s_axi_araddr            (s_axi_araddr),
+    .s_axi_rvalid            (s_axi_rvalid),
+    .s_axi_rready            (s_axi_rready),
+    .s_axi_rdata             (s_axi_rdata),
+    .s_axi_rresp             (s_axi_rresp),
+    .reg_weight              (reg_weight),
+    .reg_min_run             (reg_min_run),
+    .reg_conf_min            (reg_conf_min),
+    .reg_distance_limit      (reg_distance_limit),
+    .error_clear             (error_clear),
+    .status_error            (protocol_error),
+    .status_init_done        (init_done),
+    .status_row_regions      (row_regions),
+    .status_field_count      (field_count),
+    .status_unreliable_count (unreliable_count)
   );
 
   // --------------------------------------------------------------------------
@@ -122,6 +126,7 @@
   logic        word_first;
   logic        word_take;
   logic        init_busy;
+  logic        init_busy_next;
   logic [8:0]  init_addr;
   logic        out_room;
   logic        out_eof;
@@ -129,6 +134,7 @@
   logic [7:0]  cfg_weight;
   logic [3:0]  cfg_min_run;
   logic [5:0]  cfg_conf_min;
+  logic [11:0] cfg_distance_limit;
 
   logic [STAGES:0][31:0] cascade_word;
   logic [STAGES:0]       cascade_eor;
@@ -153,30 +159,33 @@
   );
 
   mlseg_flow u_flow (
-    .clk            (clk),
-    .rst_n          (rst_core_n),
-    .word_valid     (word_valid),
-    .word           (word),
-    .word_eor       (word_eor),
-    .word_eof       (word_eof),
-    .word_first     (word_first),
-    .word_take      (word_take),
-    .row_regions    (row_regions),
-    .out_room       (out_room),
-    .out_eof        (out_eof),
-    .reg_weight     (reg_weight),
-    .reg_min_run    (reg_min_run),
-    .reg_conf_min   (reg_conf_min),
-    .adv_next       (adv_next),
-    .init_busy      (init_busy),
-    .init_addr      (init_addr),
-    .init_done      (init_done),
-    .entry_word     (cascade_word[0]),
-    .entry_eor      (cascade_eor[0]),
-    .entry_eof      (cascade_eof[0]),
-    .cfg_weight     (cfg_weight),
-    .cfg_min_run    (cfg_min_run),
-    .cfg_conf_min   (cfg_conf_min)
+    .clk                (clk),
+    .rst_n              (rst_core_n),
+    .word_valid         (word_valid),
+    .word               (word),
+    .word_eor           (word_eor),
+    .word_eof           (word_eof),
+    .word_first         (word_first),
+    .word_take          (word_take),
+    .row_regions        (row_regions),
+    .out_room           (out_room),
+    .out_eof            (out_eof),
+    .reg_weight         (reg_weight),
+    .reg_min_run        (reg_min_run),
+    .reg_conf_min       (reg_conf_min),
+    .reg_distance_limit (reg_distance_limit),
+    .adv_next           (adv_next),
+    .init_busy          (init_busy),
+    .init_busy_next     (init_busy_next),
+    .init_addr          (init_addr),
+    .init_done          (init_done),
+    .entry_word         (cascade_word[0]),
+    .entry_eor          (cascade_eor[0]),
+    .entry_eof          (cascade_eof[0]),
+    .cfg_weight         (cfg_weight),
+    .cfg_min_run        (cfg_min_run),
+    .cfg_conf_min       (cfg_conf_min),
+    .cfg_distance_limit (cfg_distance_limit)
   );
 
   // --------------------------------------------------------------------------
@@ -191,26 +200,27 @@
 
   for (genvar i = 0; i < STAGES; i++) begin : g_stage
     mlseg_stage u_stage (
-      .clk            (clk),
-      .rst_n          (rst_core_n),
-      .scan_en        (scan_en),
-      .adv_next       (adv_next),
-      .init_busy      (init_busy),
-      .init_addr      (init_addr),
-      .row_regions    (row_regions),
-      .cfg_weight     (cfg_weight),
-      .cfg_min_run    (cfg_min_run),
-      .in_word        (cascade_word[i]),
-      .in_eor         (cascade_eor[i]),
-      .in_eof         (cascade_eof[i]),
-      .out_word       (cascade_word[i+1]),
-      .out_eor        (cascade_eor[i+1]),
-      .out_eof        (cascade_eof[i+1]),
-      .tbl_req        (rd_req[i]),
-      .tbl_req_field  (rd_req_field[i]),
-      .tbl_req_region (rd_req_region[8*i +: 8]),
-      .tbl_ack        (rd_ack[i]),
-      .tbl_rdata      (rd_data)
+      .clk                (clk),
+      .rst_n              (rst_core_n),
+      .scan_en            (scan_en),
+      .adv_next           (adv_next),
+      .init_busy_next     (init_busy_next),
+      .init_addr          (init_addr),
+      .row_regions        (row_regions),
+      .cfg_weight         (cfg_weight),
+      .cfg_min_run        (cfg_min_run),
+      .cfg_distance_limit (cfg_distance_limit),
+      .in_word            (cascade_word[i]),
+      .in_eor             (cascade_eor[i]),
+      .in_eof             (cascade_eof[i]),
+      .out_word           (cascade_word[i+1]),
+      .out_eor            (cascade_eor[i+1]),
+      .out_eof            (cascade_eof[i+1]),
+      .tbl_req            (rd_req[i]),
+      .tbl_req_field      (rd_req_field[i]),
+      .tbl_req_region     (rd_req_region[8*i +: 8]),
+      .tbl_ack            (rd_ack[i]),
+      .tbl_rdata          (rd_data)
     );
   end
 
@@ -228,6 +238,7 @@
   logic        blk_valid;
   logic [7:0]  blk_region;
   logic        blk_layer;
+  logic        blk_unreliable;
   logic [10:0] blk_x;
   logic [10:0] blk_y;
   logic [5:0]  blk_conf;
@@ -258,58 +269,15 @@
   );
 
   mlseg_stats u_stats (
-    .clk          (clk),
-    .rst_n        (rst_core_n),
-    .scan_en      (scan_en),
-    .init_busy    (init_busy),
-    .init_addr    (init_addr),
-    .blk_valid    (blk_valid),
-    .blk_region   (blk_region),
-    .blk_layer    (blk_layer),
-    .blk_x        (blk_x),
-    .blk_y        (blk_y),
-    .blk_conf     (blk_conf),
-    .blk_occl     (blk_occl),
-    .blk_field    (blk_field),
-    .blk_eor      (blk_eor),
-    .blk_eof      (blk_eof),
-    .blk_row      (blk_row),
-    .cfg_conf_min (cfg_conf_min),
-    .pass_req     (pass_req),
-    .pass_write   (pass_write),
-    .pass_field   (pass_field),
-    .pass_region  (pass_region),
-    .pass_wdata   (pass_wdata),
-    .pass_ack     (pass_ack),
-    .rd_data      (rd_data)
-  );
-
-  // --------------------------------------------------------------------------
-  // Output port
-  // --------------------------------------------------------------------------
-
-  mlseg_out_port u_out (
     .clk            (clk),
     .rst_n          (rst_core_n),
-    .adv_next       (adv_next),
+    .scan_en        (scan_en),
     .init_busy      (init_busy),
-    .row_regions    (row_regions),
-    .in_word        (cascade_word[STAGES]),
-    .in_eor         (cascade_eor[STAGES]),
-    .in_eof         (cascade_eof[STAGES]),
-    .tbl_req        (rd_req[STAGES]),
-    .tbl_req_field  (rd_req_field[STAGES]),
-    .tbl_req_region (rd_req_region[8*STAGES +: 8]),
-    .tbl_ack        (rd_ack[STAGES]),
-    .tbl_rdata      (rd_data),
-    .lbl_valid      (lbl_valid),
-    .lbl_ready      (lbl_ready),
-    .lbl_data       (lbl_data),
-    .out_room       (out_room),
-    .out_eof        (out_eof),
+    .init_addr      (init_addr),
     .blk_valid      (blk_valid),
     .blk_region     (blk_region),
     .blk_layer      (blk_layer),
+    .blk_unreliable (blk_unreliable),
     .blk_x          (blk_x),
     .blk_y          (blk_y),
     .blk_conf       (blk_conf),
@@ -318,7 +286,53 @@
     .blk_eor        (blk_eor),
     .blk_eof        (blk_eof),
     .blk_row        (blk_row),
-    .field_count    (field_count)
+    .cfg_conf_min   (cfg_conf_min),
+    .pass_req       (pass_req),
+    .pass_write     (pass_write),
+    .pass_field     (pass_field),
+    .pass_region    (pass_region),
+    .pass_wdata     (pass_wdata),
+    .pass_ack       (pass_ack),
+    .rd_data        (rd_data)
+  );
+
+  // --------------------------------------------------------------------------
+  // Output port
+  // --------------------------------------------------------------------------
+
+  mlseg_out_port u_out (
+    .clk              (clk),
+    .rst_n            (rst_core_n),
+    .adv_next         (adv_next),
+    .init_busy        (init_busy),
+    .row_regions      (row_regions),
+    .in_word          (cascade_word[STAGES]),
+    .in_eor           (cascade_eor[STAGES]),
+    .in_eof           (cascade_eof[STAGES]),
+    .tbl_req          (rd_req[STAGES]),
+    .tbl_req_field    (rd_req_field[STAGES]),
+    .tbl_req_region   (rd_req_region[8*STAGES +: 8]),
+    .tbl_ack          (rd_ack[STAGES]),
+    .tbl_rdata        (rd_data),
+    .lbl_valid        (lbl_valid),
+    .lbl_ready        (lbl_ready),
+    .lbl_data         (lbl_data),
+    .out_room         (out_room),
+    .out_eof          (out_eof),
+    .blk_valid        (blk_valid),
+    .blk_region       (blk_region),
+    .blk_layer        (blk_layer),
+    .blk_unreliable   (blk_unreliable),
+    .blk_x            (blk_x),
+    .blk_y            (blk_y),
+    .blk_conf         (blk_conf),
+    .blk_occl         (blk_occl),
+    .blk_field        (blk_field),
+    .blk_eor          (blk_eor),
+    .blk_eof          (blk_eof),
+    .blk_row          (blk_row),
+    .field_count      (field_count),
+    .unreliable_count (unreliable_count)
   );
 
 endmodule
diff -ruN rtl.orig/mlseg_flow.sv rtl/mlseg_flow.sv
--- rtl.orig/mlseg_flow.sv	2026-12-25 08:59:51.053579373 +0000
+++ rtl/mlseg_flow.sv	2026-12-25 09:02:24.453538496 +0000
@@ -17,8 +17,10 @@
   input  logic [7:0]  reg_weight,
   input  logic [3:0]  reg_min_run,
   input  logic [5:0]  reg_conf_min,
+  input  logic [11:0] reg_distance_limit,
   output logic        adv_next,
   output logic        init_busy,
+  output logic        init_busy_next,
   output logic [8:0]  init_addr,
   output logic        init_done,
   output logic [31:0] entry_word,
@@ -26,7 +28,8 @@
   output logic        entry_eof,
   output logic [7:0]  cfg_weight,
   output logic [3:0]  cfg_min_run,
-  output logic [5:0]  cfg_conf_min
+  output logic [5:0]  cfg_conf_min,
+  output logic [11:0] cfg_distance_limit
 );
 
   localparam logic [31:0] PADDING_WORD = {1'b0, 2'd3, 29'd0};
@@ -35,6 +38,9 @@
   // Initialization sequence
   // --------------------------------------------------------------------------
 
+  // Kept apart from the stages' copies of init_busy, which synthesis would
+  // otherwise merge it into.
+  (* keep *)
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       init_busy <= 1'b1;
@@ -47,7 +53,8 @@
     end
   end
 
-  assign init_done = !init_busy;
+  assign init_done      = !init_busy;
+  assign init_busy_next = init_busy && (init_addr != 9'd511);
 
   // --------------------------------------------------------------------------
   // Entry register source
@@ -149,13 +156,15 @@
   // Taken on the edge at which stage 1 samples the field's first block.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cfg_weight   <= 8'h10;
-      cfg_min_run  <= 4'd2;
-      cfg_conf_min <= 6'd1;
+      cfg_weight         <= 8'h10;
+      cfg_min_run        <= 4'd2;
+      cfg_conf_min       <= 6'd1;
+      cfg_distance_limit <= 12'hFFF;
     end else if (advance && entry_first) begin
-      cfg_weight   <= reg_weight;
-      cfg_min_run  <= reg_min_run;
-      cfg_conf_min <= reg_conf_min;
+      cfg_weight         <= reg_weight;
+      cfg_min_run        <= reg_min_run;
+      cfg_conf_min       <= reg_conf_min;
+      cfg_distance_limit <= reg_distance_limit;
     end
   end
 
diff -ruN rtl.orig/mlseg_out_port.sv rtl/mlseg_out_port.sv
--- rtl.orig/mlseg_out_port.sv	2026-12-25 03:34:49.437668855 +0000
+++ rtl/mlseg_out_port.sv	2026-12-25 03:34:49.441659178 +0000
@@ -24,6 +24,7 @@
   output logic        blk_valid,
   output logic [7:0]  blk_region,
   output logic        blk_layer,
+  output logic        blk_unreliable,
   output logic [10:0] blk_x,
   output logic [10:0] blk_y,
   output logic [5:0]  blk_conf,
@@ -32,7 +33,8 @@
   output logic        blk_eor,
   output logic        blk_eof,
   output logic [8:0]  blk_row,
-  output logic [15:0] field_count
+  output logic [15:0] field_count,
+  output logic [16:0] unreliable_count
 );
 
   // Output register plus five stored labels. Five places cover the words in
@@ -51,6 +53,7 @@
   logic        take;
   logic        block_field;
   logic        block_plane;
+  logic        block_unreliable;
   logic [28:0] block_payload;
   logic        block_eor;
   logic        block_eof;
@@ -67,11 +70,12 @@
 
   always_ff @(posedge clk) begin
     if (advance) begin
-      block_field   <= in_word[31];
-      block_plane   <= in_word[29];
-      block_payload <= in_word[28:0];
-      block_eor     <= in_eor;
-      block_eof     <= in_eof;
+      block_field      <= in_word[31];
+      block_plane      <= in_word[29];
+      block_unreliable <= in_word[30];
+      block_payload    <= in_word[28:0];
+      block_eor        <= in_eor;
+      block_eof        <= in_eof;
     end
   end
 
@@ -207,12 +211,14 @@
   // Label formatting
   // --------------------------------------------------------------------------
 
-  // class is the layer index, plane xor depth
+  // class is the layer index, plane xor depth, or 2 for an unreliable block
   logic        layer;
+  logic [1:0]  block_class;
   logic [47:0] label;
 
-  assign layer = block_plane ^ entry[44];
-  assign label = {block_eof, entry[43:33], entry[32:22], entry[21:11], entry[10:0], entry[44], 1'b0, layer};
+  assign layer       = block_plane ^ entry[44];
+  assign block_class = block_unreliable ? 2'd2 : {1'b0, layer};
+  assign label       = {block_eof, entry[43:33], entry[32:22], entry[21:11], entry[10:0], entry[44], block_class};
 
   // --------------------------------------------------------------------------
   // Output FIFO
@@ -292,16 +298,17 @@
 
   always_ff @(posedge clk) begin
     if (take) begin
-      blk_region <= region;
-      blk_layer  <= layer;
-      blk_x      <= block_payload[10:0];
-      blk_y      <= block_payload[21:11];
-      blk_conf   <= block_payload[27:22];
-      blk_occl   <= block_payload[28];
-      blk_field  <= block_field;
-      blk_eor    <= block_eor;
-      blk_eof    <= block_eof;
-      blk_row    <= row;
+      blk_region     <= region;
+      blk_layer      <= layer;
+      blk_unreliable <= block_unreliable;
+      blk_x          <= block_payload[10:0];
+      blk_y          <= block_payload[21:11];
+      blk_conf       <= block_payload[27:22];
+      blk_occl       <= block_payload[28];
+      blk_field      <= block_field;
+      blk_eor        <= block_eor;
+      blk_eof        <= block_eof;
+      blk_row        <= row;
     end
   end
 
@@ -309,12 +316,15 @@
   // The transfer is registered first, because lbl_ready arrives late in the
   // cycle and the count's carry chain would follow it.
   logic eof_sent;
+  logic unreliable_sent;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      eof_sent <= 1'b0;
+      eof_sent        <= 1'b0;
+      unreliable_sent <= 1'b0;
     end else begin
-      eof_sent <= transfer && lbl_data[47];
+      eof_sent        <= transfer && lbl_data[47];
+      unreliable_sent <= transfer && lbl_data[1];
     end
   end
 
@@ -326,4 +336,22 @@
     end
   end
 
+  // unreliable labels of the open field, and of the last field sent
+  logic [16:0] unreliable_tally;
+  logic [16:0] unreliable_next;
+
+  assign unreliable_next = unreliable_tally + 17'(unreliable_sent);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unreliable_tally <= 17'd0;
+      unreliable_count <= 17'd0;
+    end else if (eof_sent) begin
+      unreliable_tally <= 17'd0;
+      unreliable_count <= unreliable_next;
+    end else begin
+      unreliable_tally <= unreliable_next;
+    end
+  end
+
 endmodule
diff -ruN rtl.orig/mlseg_regs.sv rtl/mlseg_regs.sv
--- rtl.orig/mlseg_regs.sv	2026-12-25 03:34:49.437720082 +0000
+++ rtl/mlseg_regs.sv	2026-12-25 03:34:49.441724270 +0000
@@ -33,46 +33,52 @@
   output logic [7:0]  reg_weight,
   output logic [3:0]  reg_min_run,
   output logic [5:0]  reg_conf_min,
+  output logic [11:0] reg_distance_limit,
   output logic        error_clear,
   input  logic        status_error,
   input  logic        status_init_done,
   input  logic [3:0]  status_row_regions,
-  input  logic [15:0] status_field_count
+  input  logic [15:0] status_field_count,
+  input  logic [16:0] status_unreliable_count
 );
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
   // word offsets
-  localparam logic [5:0] ADDR_ID          = 6'h00;
-  localparam logic [5:0] ADDR_WEIGHT      = 6'h01;
-  localparam logic [5:0] ADDR_MIN_RUN     = 6'h02;
-  localparam logic [5:0] ADDR_THRESHOLD   = 6'h03;
-  localparam logic [5:0] ADDR_STATUS      = 6'h04;
-  localparam logic [5:0] ADDR_FIELD_COUNT = 6'h05;
+  localparam logic [5:0] ADDR_ID               = 6'h00;
+  localparam logic [5:0] ADDR_WEIGHT           = 6'h01;
+  localparam logic [5:0] ADDR_MIN_RUN          = 6'h02;
+  localparam logic [5:0] ADDR_THRESHOLD        = 6'h03;
+  localparam logic [5:0] ADDR_STATUS           = 6'h04;
+  localparam logic [5:0] ADDR_FIELD_COUNT      = 6'h05;
+  localparam logic [5:0] ADDR_DISTANCE_LIMIT   = 6'h06;
+  localparam logic [5:0] ADDR_UNRELIABLE_COUNT = 6'h07;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'h01, 8'(STAGES)};
+  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'h02, 8'(STAGES)};
 
   // --------------------------------------------------------------------------
   // Write channels
   // --------------------------------------------------------------------------
 
   // Address and data are held until both are in, then committed together
-  // with the response. Only byte 0 is kept, as every writable field sits
-  // there. The readies are gated by the reset itself so that the bus
+  // with the response. Only bytes 0 and 1 are kept, as every writable field
+  // sits there. The readies are gated by the reset itself so that the bus
   // accepts on the third edge after the release.
-  logic       aw_held;
-  logic       w_held;
-  logic [5:0] write_index;
-  logic [7:0] write_data;
-  logic       write_strobe;
-  logic       commit;
-  logic       write_byte0;
+  logic        aw_held;
+  logic        w_held;
+  logic [5:0]  write_index;
+  logic [11:0] write_data;
+  logic [1:0]  write_strobe;
+  logic        commit;
+  logic        write_byte0;
+  logic        write_byte1;
 
   assign s_axi_awready = axi_rst_n && !aw_held;
   assign s_axi_wready  = axi_rst_n && !w_held;
   assign commit        = aw_held && w_held && !s_axi_bvalid;
-  assign write_byte0   = commit && write_strobe;
+  assign write_byte0   = commit && write_strobe[0];
+  assign write_byte1   = commit && write_strobe[1];
 
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
@@ -97,8 +103,8 @@
       write_index <= s_axi_awaddr[7:2];
     end
     if (s_axi_wvalid && s_axi_wready) begin
-      write_data   <= s_axi_wdata[7:0];
-      write_strobe <= s_axi_wstrb[0];
+      write_data   <= s_axi_wdata[11:0];
+      write_strobe <= s_axi_wstrb[1:0];
     end
   end
 
@@ -108,10 +114,11 @@
 
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
-      reg_weight   <= 8'h10;
-      reg_min_run  <= 4'd2;
-      reg_conf_min <= 6'd1;
-      error_clear  <= 1'b0;
+      reg_weight         <= 8'h10;
+      reg_min_run        <= 4'd2;
+      reg_conf_min       <= 6'd1;
+      reg_distance_limit <= 12'hFFF;
+      error_clear        <= 1'b0;
     end else begin
       if (write_byte0 && write_index == ADDR_WEIGHT) begin
         reg_weight <= write_data[7:0];
@@ -122,6 +129,12 @@
       if (write_byte0 && write_index == ADDR_THRESHOLD) begin
         reg_conf_min <= write_data[5:0];
       end
+      if (write_byte0 && write_index == ADDR_DISTANCE_LIMIT) begin
+        reg_distance_limit[7:0] <= write_data[7:0];
+      end
+      if (write_byte1 && write_index == ADDR_DISTANCE_LIMIT) begin
+        reg_distance_limit[11:8] <= write_data[11:8];
+      end
       error_clear <= write_byte0 && write_index == ADDR_STATUS && write_data[0];
     end
   end
@@ -136,7 +149,7 @@
       s_axi_bresp  <= RESP_OKAY;
     end else if (commit) begin
       s_axi_bvalid <= 1'b1;
-      s_axi_bresp  <= write_index <= ADDR_FIELD_COUNT ? RESP_OKAY : RESP_SLVERR;
+      s_axi_bresp  <= write_index <= ADDR_UNRELIABLE_COUNT ? RESP_OKAY : RESP_SLVERR;
     end else if (s_axi_bready) begin
       s_axi_bvalid <= 1'b0;
     end
@@ -156,13 +169,15 @@
 
   always_comb begin
     case (read_index)
-      ADDR_ID:          read_value = ID_VALUE;
-      ADDR_WEIGHT:      read_value = {24'd0, reg_weight};
-      ADDR_MIN_RUN:     read_value = {28'd0, reg_min_run};
-      ADDR_THRESHOLD:   read_value = {26'd0, reg_conf_min};
-      ADDR_STATUS:      read_value = {7'd0, status_row_regions, 5'd0, 14'd0, status_init_done, status_error};
-      ADDR_FIELD_COUNT: read_value = {16'd0, status_field_count};
-      default:          read_value = 32'd0;
+      ADDR_ID:               read_value = ID_VALUE;
+      ADDR_WEIGHT:           read_value = {24'd0, reg_weight};
+      ADDR_MIN_RUN:          read_value = {28'd0, reg_min_run};
+      ADDR_THRESHOLD:        read_value = {26'd0, reg_conf_min};
+      ADDR_STATUS:           read_value = {7'd0, status_row_regions, 5'd0, 14'd0, status_init_done, status_error};
+      ADDR_FIELD_COUNT:      read_value = {16'd0, status_field_count};
+      ADDR_DISTANCE_LIMIT:   read_value = {20'd0, reg_distance_limit};
+      ADDR_UNRELIABLE_COUNT: read_value = {15'd0, status_unreliable_count};
+      default:               read_value = 32'd0;
     endcase
   end
 
@@ -174,7 +189,7 @@
     end else if (s_axi_arvalid && s_axi_arready) begin
       s_axi_rvalid <= 1'b1;
       s_axi_rdata  <= read_value;
-      s_axi_rresp  <= read_index <= ADDR_FIELD_COUNT ? RESP_OKAY : RESP_SLVERR;
+      s_axi_rresp  <= read_index <= ADDR_UNRELIABLE_COUNT ? RESP_OKAY : RESP_SLVERR;
     end else if (s_axi_rready) begin
       s_axi_rvalid <= 1'b0;
     end
diff -ruN rtl.orig/mlseg_stage.sv rtl/mlseg_stage.sv
--- rtl.orig/mlseg_stage.sv	2026-12-25 08:59:51.054042059 +0000
+++ rtl/mlseg_stage.sv	2026-12-25 09:00:05.247181560 +0000
@@ -7,11 +7,12 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        adv_next,
-  input  logic        init_busy,
+  input  logic        init_busy_next,
   input  logic [8:0]  init_addr,
   input  logic [3:0]  row_regions,
   input  logic [7:0]  cfg_weight,
   input  logic [3:0]  cfg_min_run,
+  input  logic [11:0] cfg_distance_limit,
   input  logic [31:0] in_word,
   input  logic        in_eor,
   input  logic        in_eof,
@@ -37,6 +38,7 @@
   // ------------------------------------------------------------------------
 
   logic advance;
+  logic init_busy;
   logic stage_clk;
 
   // Each stage keeps its own copy beside its clock gate; without keep,
@@ -49,6 +51,16 @@
       advance <= adv_next;
   end
 
+  // Each stage also keeps its own init_busy, which gates both line buffers'
+  // write ports, because one register for all stages missed setup at stage 1.
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      init_busy <= 1'b1;
+    else
+      init_busy <= init_busy_next;
+  end
+
   // The gate stays open during reset, so that the stage's registers see a
   // clock edge while reset is low even when reset was low from power-up.
   logic gate_enable;
@@ -395,8 +407,7 @@
   logic [31:0] word_s3;
   logic [9:0]  s0_s3;
   logic [9:0]  s1_s3;
-  logic [4:0]  k0_s3;
-  logic [4:0]  k1_s3;
+  logic [4:0]  balance_s3;
   logic        left_present_s3;
   logic        depth_s3;
   logic        real_s3;
@@ -404,6 +415,7 @@
   logic        eof_s3;
   logic        field_start_s3;
   logic [7:0]  weight;
+  logic [11:0] distance_limit;
 
   always_ff @(posedge stage_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -421,30 +433,43 @@
     word_s3         <= word_s2;
     s0_s3           <= saturated_sum(ax0_s2, ay0_s2);
     s1_s3           <= saturated_sum(ax1_s2, ay1_s2);
-    k0_s3           <= balance - {4'd0, left_present};
-    k1_s3           <= balance + {4'd0, left_present};
+    balance_s3      <= balance;
     left_present_s3 <= left_present;
     depth_s3        <= depth_s2;
     field_start_s3  <= field_start_s2;
-    if (field_start_s2)
-      weight <= cfg_weight;
+    if (field_start_s2) begin
+      weight         <= cfg_weight;
+      distance_limit <= cfg_distance_limit;
+    end
   end
 
   // ------------------------------------------------------------------------
-  // s4: weighted distances and neighbour terms
+  // s4: weighted distances, unreliable test and neighbour terms
   // ------------------------------------------------------------------------
 
+  // An unreliable left neighbour is taken out of the neighbour terms here.
+  // The left block is one advance ahead, and its flag reaches unreliable_s4
+  // just as this block reaches s3.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [15:0]        product0;
   logic [15:0]        product1;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic               unreliable;
+  logic               left_reliable;
+  logic [4:0]         k0;
+  logic [4:0]         k1;
   logic signed [13:0] term0;
   logic signed [13:0] term1;
+  logic               unreliable_s4;
 
-  assign product0 = s0_s3 * word_s3[27:22];
-  assign product1 = s1_s3 * word_s3[27:22];
-  assign term0    = $signed({1'b0, weight}) * $signed(k0_s3);
-  assign term1    = $signed({1'b0, weight}) * $signed(k1_s3);
+  assign product0      = s0_s3 * word_s3[27:22];
+  assign product1      = s1_s3 * word_s3[27:22];
+  assign unreliable    = (product0[15:4] > distance_limit) && (product1[15:4] > distance_limit);
+  assign left_reliable = left_present_s3 && !unreliable_s4;
+  assign k0            = balance_s3 - {4'd0, left_reliable};
+  assign k1            = balance_s3 + {4'd0, left_reliable};
+  assign term0         = $signed({1'b0, weight}) * $signed(k0);
+  assign term1         = $signed({1'b0, weight}) * $signed(k1);
 
   logic [31:0]        word_s4;
   logic [11:0]        dw0_s4;
@@ -477,7 +502,8 @@
     dw1_s4          <= product1[15:4];
     p0_s4           <= term0;
     p1_s4           <= term1;
-    left_present_s4 <= left_present_s3;
+    unreliable_s4   <= unreliable;
+    left_present_s4 <= left_reliable;
     depth_s4        <= depth_s3;
     field_start_s4  <= field_start_s3;
   end
@@ -502,6 +528,7 @@
   logic        pick0_s5;
   logic        pick1_s5;
   logic        left_present_s5;
+  logic        unreliable_s5;
   logic        real_s5;
   logic        eor_s5;
   logic        eof_s5;
@@ -523,6 +550,7 @@
     pick0_s5        <= margin0 > 15'sd0;
     pick1_s5        <= margin1 > 15'sd0;
     left_present_s5 <= left_present_s4;
+    unreliable_s5   <= unreliable_s4;
     if (field_start_s4)
       min_run <= cfg_min_run;
   end
@@ -532,7 +560,8 @@
   // ------------------------------------------------------------------------
 
   // Only the select on the left plane, the minimum-run hold and the run
-  // update close in this cycle. Words of a padding row leave as the padding
+  // update close in this cycle. The unreliable flag comes from a register
+  // and only picks the code. Words of a padding row leave as the padding
   // word whatever the buffer returned, which keeps the irregular rows after
   // a reset from ever carrying a block. out_column starts seven columns
   // behind next_column, the distance it keeps inside every row, so the first
@@ -542,6 +571,7 @@
   logic       pick;
   logic       hold;
   logic       plane;
+  logic [1:0] code;
   logic [3:0] run;
   logic       pass;
 
@@ -549,6 +579,7 @@
     pick  = plane_left ? pick1_s5 : pick0_s5;
     hold  = left_present_s5 && (pick != plane_left) && (run_left < min_run);
     plane = hold ? plane_left : pick;
+    code  = unreliable_s5 ? 2'd2 : {1'b0, plane};
     if (left_present_s5 && (plane == plane_left))
       run = (run_left == 4'd15) ? 4'd15 : run_left + 4'd1;
     else
@@ -570,7 +601,7 @@
       else if (pass)
         out_word <= word_s5;
       else
-        out_word <= {word_s5[31], 1'b0, plane, word_s5[28:0]};
+        out_word <= {word_s5[31], code, word_s5[28:0]};
       out_eor    <= eor_s5;
       out_eof    <= eof_s5;
       out_column <= out_eor ? 9'd0 : out_column + 9'd1;
diff -ruN rtl.orig/mlseg_stats.sv rtl/mlseg_stats.sv
--- rtl.orig/mlseg_stats.sv	2026-12-25 03:34:49.438045881 +0000
+++ rtl/mlseg_stats.sv	2026-12-25 03:34:49.442129950 +0000
@@ -11,6 +11,7 @@
   input  logic        blk_valid,
   input  logic [7:0]  blk_region,
   input  logic        blk_layer,
+  input  logic        blk_unreliable,
   input  logic [10:0] blk_x,
   input  logic [10:0] blk_y,
   input  logic [5:0]  blk_conf,
@@ -90,7 +91,7 @@
 
   // the field's threshold is latched at its first block
   assign conf_threshold = field_open ? conf_min : cfg_conf_min;
-  assign counted        = blk_valid && (blk_conf != 6'd0) && (blk_conf >= conf_threshold);
+  assign counted        = blk_valid && !blk_unreliable && (blk_conf != 6'd0) && (blk_conf >= conf_threshold);
   assign run_end        = blk_valid && (blk_eor || (run_column == 5'd31));
   assign row_done       = blk_eor && ((blk_row[4:0] == 5'd31) || blk_eof);
 
