diff -ruN rtl.orig/mlseg.sv rtl/mlseg.sv
--- rtl.orig/mlseg.sv	2026-12-26 10:44:06.669824432 +0000
+++ rtl/mlseg.sv	2026-12-26 10:44:22.385935930 +0000
@@ -74,8 +74,10 @@
   logic [3:0]  reg_min_run;
   logic [5:0]  reg_conf_min;
   logic        error_clear;
+  logic        stall_clear;
   logic        protocol_error;
   logic        init_done;
+  logic        label_stall;
   logic [3:0]  row_regions;
   logic [15:0] field_count;
 
@@ -105,8 +107,10 @@
     .reg_min_run        (reg_min_run),
     .reg_conf_min       (reg_conf_min),
     .error_clear        (error_clear),
+    .stall_clear        (stall_clear),
     .status_error       (protocol_error),
     .status_init_done   (init_done),
+    .status_label_stall (label_stall),
     .status_row_regions (row_regions),
     .status_field_count (field_count)
   );
@@ -318,7 +322,9 @@
     .blk_eor        (blk_eor),
     .blk_eof        (blk_eof),
     .blk_row        (blk_row),
-    .field_count    (field_count)
+    .field_count    (field_count),
+    .stall_clear    (stall_clear),
+    .label_stall    (label_stall)
   );
 
 endmodule
diff -ruN rtl.orig/mlseg_out_port.sv rtl/mlseg_out_port.sv
--- rtl.orig/mlseg_out_port.sv	2026-12-26 10:44:06.670201949 +0000
+++ rtl/mlseg_out_port.sv	2026-12-26 10:44:22.385753077 +0000
@@ -32,7 +32,9 @@
   output logic        blk_eor,
   output logic        blk_eof,
   output logic [8:0]  blk_row,
-  output logic [15:0] field_count
+  output logic [15:0] field_count,
+  input  logic        stall_clear,
+  output logic        label_stall
 );
 
   // Output register plus five stored labels. Five places cover the words in
@@ -326,4 +328,22 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Label stall flag
+  // --------------------------------------------------------------------------
+
+  // The clear request lasts one axi_clk cycle, two clk cycles. It acts in
+  // the first only, so a stall in the second is kept.
+  logic stall_clear_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_clear_seen <= 1'b0;
+      label_stall      <= 1'b0;
+    end else begin
+      stall_clear_seen <= stall_clear;
+      label_stall      <= (lbl_valid && !lbl_ready) || (label_stall && !(stall_clear && !stall_clear_seen));
+    end
+  end
+
 endmodule
diff -ruN rtl.orig/mlseg_regs.sv rtl/mlseg_regs.sv
--- rtl.orig/mlseg_regs.sv	2026-12-26 10:44:06.670252284 +0000
+++ rtl/mlseg_regs.sv	2026-12-26 10:44:22.385543274 +0000
@@ -34,8 +34,10 @@
   output logic [3:0]  reg_min_run,
   output logic [5:0]  reg_conf_min,
   output logic        error_clear,
+  output logic        stall_clear,
   input  logic        status_error,
   input  logic        status_init_done,
+  input  logic        status_label_stall,
   input  logic [3:0]  status_row_regions,
   input  logic [15:0] status_field_count
 );
@@ -51,7 +53,8 @@
   localparam logic [5:0] ADDR_STATUS      = 6'h04;
   localparam logic [5:0] ADDR_FIELD_COUNT = 6'h05;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'h01, 8'(STAGES)};
+  // revision 1, stepping 1
+  localparam logic [31:0] ID_VALUE = {16'h4D4C, 4'h1, 4'h1, 8'(STAGES)};
 
   // --------------------------------------------------------------------------
   // Write channels
@@ -109,7 +112,7 @@
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
       reg_weight   <= 8'h10;
-      reg_min_run  <= 4'd2;
+      reg_min_run  <= 4'd3;
       reg_conf_min <= 6'd1;
       error_clear  <= 1'b0;
     end else begin
@@ -126,6 +129,11 @@
     end
   end
 
+  // Left unregistered, because the metal fix had no spare axi_clk
+  // flip-flop. It is high for the whole commit cycle, and the core acts on
+  // it at the clk edge in the middle of that cycle.
+  assign stall_clear = write_byte0 && write_index == ADDR_STATUS && write_data[3];
+
   // --------------------------------------------------------------------------
   // Write response
   // --------------------------------------------------------------------------
@@ -160,7 +168,8 @@
       ADDR_WEIGHT:      read_value = {24'd0, reg_weight};
       ADDR_MIN_RUN:     read_value = {28'd0, reg_min_run};
       ADDR_THRESHOLD:   read_value = {26'd0, reg_conf_min};
-      ADDR_STATUS:      read_value = {7'd0, status_row_regions, 5'd0, 14'd0, status_init_done, status_error};
+      ADDR_STATUS:      read_value = {7'd0, status_row_regions, 5'd0, 12'd0, status_label_stall, 1'b0, status_init_done,
+                                      status_error};
       ADDR_FIELD_COUNT: read_value = {16'd0, status_field_count};
       default:          read_value = 32'd0;
     endcase
