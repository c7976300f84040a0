diff -ruN tb.orig/mlseg_tb.sv tb/mlseg_tb.sv
--- tb.orig/mlseg_tb.sv	2026-12-26 10:50:19.001257438 +0000
+++ tb/mlseg_tb.sv	2026-12-26 11:05:27.947548604 +0000
@@ -31,11 +31,17 @@
   localparam logic [7:0] ADDR_STATUS      = 8'h10;
   localparam logic [7:0] ADDR_FIELD_COUNT = 8'h14;
 
+  // revision 1, stepping 1
+  localparam logic [3:0]  STEPPING    = 4'h1;
+  localparam logic [3:0]  REVISION    = 4'h1;
+  localparam logic [31:0] ID_VALUE    = 32'h4D4C_1105;
+  localparam logic [31:0] LABEL_STALL = 32'h0000_0008;
+
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
   localparam logic [7:0] WEIGHT_RESET    = 8'h10;
-  localparam logic [3:0] MIN_RUN_RESET   = 4'd2;
+  localparam logic [3:0] MIN_RUN_RESET   = 4'd3;
   localparam logic [5:0] THRESHOLD_RESET = 6'd1;
 
   localparam int INIT_CYCLES     = 512;
@@ -144,6 +150,7 @@
   bit          sweep_resets = 1'b0;
   bit          bus_directed = 1'b0;
   bit          test_mode_check = 1'b0;
+  bit          own_run = 1'b0;           // a testbench run with no case file
 
   task automatic configure_run();
     bubble_percent        = 0;
@@ -156,6 +163,7 @@
     sweep_resets          = 1'b0;
     bus_directed          = 1'b0;
     test_mode_check       = 1'b0;
+    own_run               = 1'b0;
 
     case (test_name)
       "workload": begin
@@ -186,6 +194,7 @@
         test_mode_check = 1'b1;
       end
       "protocol": ;
+      "label_stall": own_run = 1'b1;
       default: drain_check = 1'b1;
     endcase
   endtask
@@ -242,9 +251,20 @@
   int          label_count = 0;
   int          eof_position [$];
 
+  // Runs whose labels change with MIN_RUN's reset value have cases of this
+  // stepping. The others play the base's cases.
+  function automatic bit metal_case(input string name);
+    case (name)
+      "workload", "stalls", "geometry", "drain", "protocol", "bus_reset", "resets", "reset_sweep", "random",
+      "min_run": return 1'b1;
+      default:   return 1'b0;
+    endcase
+  endfunction
+
   task automatic load_case();
-    string stim_path   = {"tests/cases/", test_name, ".stim.hex"};
-    string labels_path = {"tests/cases/", test_name, ".labels.hex"};
+    string folder      = metal_case(test_name) ? "tests/cases/metal/" : "tests/cases/";
+    string stim_path   = {folder, test_name, ".stim.hex"};
+    string labels_path = {folder, test_name, ".labels.hex"};
     int    handle;
 
     foreach (stim[index]) stim[index] = {1'b1, 64'h0};
@@ -379,6 +399,18 @@
   logic [1:0]  previous_bresp = '0, previous_rresp = '0;
   logic [31:0] previous_rdata = '0;
 
+  // label stall flag as the core must hold it
+  int  last_stall_edge = -1;
+  int  last_clear_edge = -1;
+  int  commit_edge = -1;
+  int  stall_log [$];
+  bit  aw_status = 1'b0;
+  bit  w_clears = 1'b0;
+  bit  clear_pending = 1'b0;
+  bit  previous_bvalid_clk = 1'b0;
+  bit  stall_at_ar = 1'b0;
+  bit  stall_near_ar = 1'b0;
+
   // ==========================================================================
   // Framing and drain bookkeeping
   // ==========================================================================
@@ -476,9 +508,26 @@
     frame_beat(beat);
   endfunction
 
+  // ==========================================================================
+  // Label stall flag
+  // ==========================================================================
+
+  // Set by every stall edge, cleared by a clearing write at its commit edge;
+  // a stall on that edge wins.
+  function automatic bit label_stall_now();
+    return last_stall_edge >= 0 && last_stall_edge >= last_clear_edge;
+  endfunction
+
+  // A change within two edges of a STATUS read may or may not be seen.
+  function automatic void stall_event(input int edge_cycle);
+    if (edge_cycle >= ar_cycle - 2 && edge_cycle <= ar_cycle + 2) stall_near_ar = 1'b1;
+  endfunction
+
   // Core reset reached the design
   function automatic void core_reset_reached();
     core_resets_done++;
+    last_stall_edge = -1;
+    stall_event(cycle);
     frame_open   = 1'b0;
     frame_length = 0;
     frame_column = 0;
@@ -571,6 +620,11 @@
     // transfers, once the first reset has acted
     if (core_checked && vec_valid && vec_ready) take_beat(vec_data);
     if (core_checked && lbl_valid && lbl_ready) take_label(lbl_data);
+    if (core_checked && lbl_valid === 1'b1 && lbl_ready === 1'b0) begin
+      last_stall_edge = cycle;
+      if (stall_log.size() < 1000) stall_log.push_back(cycle);
+      stall_event(cycle);
+    end
     previous_lbl_valid = lbl_valid;
     previous_lbl_ready = lbl_ready;
     previous_lbl_data  = lbl_data;
@@ -587,6 +641,7 @@
           axi_checked = 1'b1;
           axi_resets_done++;
           aw_count = 0; w_count = 0; b_count = 0; ar_count = 0; r_count = 0;
+          clear_pending = 1'b0;
         end
       end else begin
         axi_low_edges = 0;
@@ -619,6 +674,16 @@
         if (s_axi_bvalid && s_axi_bready)   begin b_count++;  b_cycle  = cycle; last_activity = cycle; end
         if (s_axi_arvalid && s_axi_arready) begin ar_count++; ar_cycle = cycle; last_activity = cycle; end
         if (s_axi_rvalid && s_axi_rready)   begin r_count++;  last_activity = cycle; end
+
+        // a write to STATUS with bit 3 under strobe 0 clears LABEL_STALL
+        if (s_axi_awvalid && s_axi_awready) aw_status = s_axi_awaddr[7:2] == ADDR_STATUS[7:2];
+        if (s_axi_wvalid && s_axi_wready) w_clears = s_axi_wstrb[0] && s_axi_wdata[3];
+        if (((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)) && aw_count == w_count)
+          clear_pending = aw_status && w_clears;
+        if (s_axi_arvalid && s_axi_arready) begin
+          stall_at_ar   = label_stall_now();
+          stall_near_ar = (last_stall_edge >= 0 && last_stall_edge >= cycle - 2) || last_clear_edge >= cycle - 2;
+        end
       end
       previous_bvalid = s_axi_bvalid;
       previous_bready = s_axi_bready;
@@ -629,6 +694,19 @@
       previous_rresp  = s_axi_rresp;
     end
 
+    // The register file commits a write in the axi_clk cycle before bvalid
+    // rises, and the clear acts on the clk edge in its middle. bvalid is
+    // seen high one clk edge after it rose.
+    if (s_axi_bvalid === 1'b1 && !previous_bvalid_clk) begin
+      commit_edge = cycle - 2;
+      if (clear_pending) begin
+        last_clear_edge = commit_edge;
+        stall_event(commit_edge);
+      end
+      clear_pending = 1'b0;
+    end
+    previous_bvalid_clk = s_axi_bvalid === 1'b1;
+
     if (cycle - last_activity > IDLE_TIMEOUT)
       fail($sformatf("watchdog: nothing moved for %0d cycles", IDLE_TIMEOUT));
     if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
@@ -638,8 +716,14 @@
   // Label back-pressure
   // ==========================================================================
 
+  // rising clk edges at which a directed check holds lbl_ready low
+  int stall_first = -1;
+  int stall_last  = -2;
+
   always @(negedge clk) begin : label_sink
-    if (force_ready || (short_hold_percent == 0 && long_hold_per_million == 0)) begin
+    if (cycle + 1 >= stall_first && cycle + 1 <= stall_last) begin
+      lbl_ready = 1'b0;
+    end else if (force_ready || (short_hold_percent == 0 && long_hold_per_million == 0)) begin
       lbl_ready = 1'b1;
       hold_left = 0;
       long_hold = 1'b0;
@@ -680,7 +764,7 @@
 
   function automatic logic [31:0] config_value(input logic [7:0] address);
     case (address[7:2])
-      6'd0:    return {16'h4D4C, 8'h01, 8'(stages)};
+      6'd0:    return {16'h4D4C, STEPPING, REVISION, 8'(stages)};
       6'd1:    return {24'h0, weight_shadow};
       6'd2:    return {28'h0, min_run_shadow};
       6'd3:    return {26'h0, threshold_shadow};
@@ -873,8 +957,7 @@
   task automatic read_identity(input int delay = -1);
     logic [31:0] data;
     read_value(ADDR_ID, data, delay);
-    if (data[31:8] !== 24'h4D4C01 || data[7:0] < 4 || data[7:0] > 6)
-      fail($sformatf("ID reads %08h", data));
+    if (data !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
     stages = int'(data[7:0]);
     checks_passed++;
   endtask
@@ -1020,6 +1103,39 @@
   // Case operations
   // ==========================================================================
 
+  // ID and MIN_RUN reads of a base case hold the first stepping's values,
+  // so the testbench's own stand in, and a case of this stepping must agree
+  // with them. The model leaves LABEL_STALL at 0. The bit is checked against
+  // the stall edges and clears seen here, and either value passes when one
+  // lies within two edges of the AR handshake.
+  int status_reads [3];   // LABEL_STALL clear, set, near a change
+
+  task automatic read_case_register(input logic [7:0] address, input logic [31:0] value);
+    logic [31:0] expected_value = value;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          done;
+
+    if (address[7:2] == ADDR_ID[7:2] || address[7:2] == ADDR_MIN_RUN[7:2]) begin
+      expected_value = config_value(address);
+      if (metal_case(test_name) && value !== expected_value)
+        fail($sformatf("read of %02h: the case holds %08h, the testbench %08h", address, value, expected_value));
+    end
+    if (address[7:2] == ADDR_STATUS[7:2] && value[3]) fail("a case expects LABEL_STALL set");
+
+    bus_read(address, -1, done, data, response);
+    if (!done) fail($sformatf("read of %02h got no response", address));
+    if (response !== response_of(address))
+      fail($sformatf("read of %02h: response %0d, expected %0d", address, response, response_of(address)));
+    if (address[7:2] == ADDR_STATUS[7:2]) begin
+      expected_value[3] = stall_near_ar ? data[3] : stall_at_ar;
+      status_reads[stall_near_ar ? 2 : stall_at_ar]++;
+    end
+    if (data !== expected_value)
+      fail($sformatf("read of %02h: expected %08h, seen %08h", address, expected_value, data));
+    checks_passed++;
+  endtask
+
   task automatic run_case();
     int index = 1;
 
@@ -1036,7 +1152,7 @@
 
         OP_WRITE: write_checked(word[39:32], word[31:0]);
 
-        OP_READ: read_checked(word[39:32], word[31:0]);
+        OP_READ: read_case_register(word[39:32], word[31:0]);
 
         OP_WAIT_IDLE: begin
           int target = labels_so_far();
@@ -1228,14 +1344,19 @@
     check_capture(reference_count, "reference field after a core reset");
   endtask
 
-  // Zero field, then a discarded beat so that every status field is set.
+  // Zero field with lbl_ready low for four edges, then a discarded beat, so
+  // that every status field is set.
   task automatic zero_field_status(output logic [31:0] status, output logic [31:0] fields);
     rst_n = 1'b0;
     repeat (4) @(negedge clk);
     rst_n = 1'b1;
     start_capture();
-    feed_field(1'b0, 0, 0);
+    fork
+      feed_field(1'b0, 0, 0);
+      hold_ready_after(64, 4);
+    join
     wait_capture(ZERO_BEATS, "zero field");
+    if (!label_stall_now()) fail("no stall edge while lbl_ready was held low in the zero field");
     for (int index = 0; index < ZERO_BEATS; index++)
       capture_expected[index] = ZERO_LABEL | {index == ZERO_BEATS - 1, 47'h0};
     check_capture(ZERO_BEATS, "zero field after a core reset");
@@ -1244,7 +1365,7 @@
     repeat (16) @(negedge clk);
     read_value(ADDR_STATUS, status);
     read_value(ADDR_FIELD_COUNT, fields);
-    if (status !== {7'h0, 9'(ZERO_ROW_BLOCKS), 14'h0, 2'b11} || fields !== 32'd1)
+    if (status !== {7'h0, 9'(ZERO_ROW_BLOCKS), 12'h0, 4'b1011} || fields !== 32'd1)
       fail($sformatf("status after the zero field: STATUS %08h, FIELD_COUNT %08h", status, fields));
     checks_passed++;
   endtask
@@ -1257,15 +1378,16 @@
   // meets the read; before the reset it must be old, after it zero.
   task automatic check_status_fields(input logic [7:0] address, input logic [31:0] data, input logic [31:0] old,
                                      input int offset);
-    logic [31:0] fields_mask [3];
+    logic [31:0] fields_mask [4];
     int          reset_edge = core_fall_cycle;
     int          handshake = ar_cycle;
-    int          count = (address == ADDR_STATUS) ? 3 : 1;
+    int          count = (address == ADDR_STATUS) ? 4 : 1;
 
     fields_mask[0] = (address == ADDR_STATUS) ? 32'h0000_0001 : 32'h0000_FFFF;
     fields_mask[1] = 32'h0000_0002;
     fields_mask[2] = 32'h01FF_0000;
-    if ((data & ~((address == ADDR_STATUS) ? 32'h01FF_0003 : 32'h0000_FFFF)) != 0)
+    fields_mask[3] = LABEL_STALL;
+    if ((data & ~((address == ADDR_STATUS) ? 32'h01FF_000B : 32'h0000_FFFF)) != 0)
       fail($sformatf("reserved bits set in %02h: %08h", address, data));
     for (int field = 0; field < count; field++) begin
       logic [31:0] seen = data & fields_mask[field];
@@ -1503,7 +1625,7 @@
     write_checked(ADDR_STATUS, 32'hFFFF_FFFE);
     read_checked(ADDR_ID | 8'h1, config_value(ADDR_ID));
     read_checked(ADDR_FIELD_COUNT, fields);
-    read_checked(ADDR_STATUS, status);
+    read_checked(ADDR_STATUS, status & ~LABEL_STALL);
 
     for (int address = 8'h18; address <= 8'hFF; address += 8'h1C) begin
       write_checked(8'(address), 32'hFFFF_FFFF);
@@ -1745,6 +1867,186 @@
   endtask
 
   // ==========================================================================
+  // Label stall checks
+  // ==========================================================================
+
+  localparam int SWEEP_REACH = 8;
+
+  // lbl_ready low for count rising edges from the edge first on
+  function automatic void hold_ready(input int first, input int count);
+    stall_first = first;
+    stall_last  = first + count - 1;
+  endfunction
+
+  // While labels leave, so that lbl_valid is high at the held edges
+  task automatic hold_ready_after(input int labels, input int count);
+    wait (capture_count >= labels);
+    @(negedge clk);
+    hold_ready(cycle + 2, count);
+  endtask
+
+  task automatic expect_label_stall(input bit value, input string what);
+    logic [31:0] status;
+    read_value(ADDR_STATUS, status, 0);
+    if (status[3] !== value) fail($sformatf("LABEL_STALL reads %b %s, expected %b", status[3], what, value));
+    checks_passed++;
+  endtask
+
+  task automatic check_zero_fields(input int fields, input string what);
+    wait_capture(fields * ZERO_BEATS, what);
+    for (int index = 0; index < fields * ZERO_BEATS; index++)
+      capture_expected[index] = ZERO_LABEL | {index % ZERO_BEATS == ZERO_BEATS - 1, 47'h0};
+    check_capture(fields * ZERO_BEATS, what);
+  endtask
+
+  // Zero field with lbl_ready low at the given number of edges
+  task automatic zero_field_stalls(input int count, input string what);
+    start_capture();
+    stall_log.delete();
+    fork
+      feed_field(1'b0, 0, 0);
+      if (count > 0) hold_ready_after(64, count);
+    join
+    check_zero_fields(1, what);
+    if (label_stall_now() != (count > 0))
+      fail($sformatf("%s: %0d stall edges seen with lbl_ready low at %0d", what, stall_log.size(), count));
+  endtask
+
+  bit zero_feeding = 1'b0;
+  bit zero_feeder_busy = 1'b0;
+  int zero_fields_fed = 0;
+
+  task automatic feed_zero_fields();
+    zero_feeder_busy = 1'b1;
+    while (zero_feeding) begin
+      feed_field(1'b0, 0, 0);
+      zero_fields_fed++;
+    end
+    zero_feeder_busy = 1'b0;
+  endtask
+
+  // One stall edge placed offset edges from the clear edge of a STATUS write.
+  // Kind 0 writes 1 to bit 3, kind 1 writes 0 to it, kind 2 writes 1 with
+  // strobe 0 low. The flag is clear before, and afterwards it must be set
+  // if a stall edge lies at or after the clear edge of a clearing write, or
+  // anywhere for a write that does not clear.
+  task automatic stall_trial(input int kind, input int offset, inout int latency, output int distance);
+    logic [31:0] value = (kind == 1) ? 32'hFFFF_FFF7 : 32'h0000_0008;
+    logic [3:0]  strobe = (kind == 2) ? 4'b1110 : 4'hF;
+    string       write_kind [3] = '{"write of 1", "write of 0", "write of 1 with strobe 0 low"};
+    string       edges = "";
+    logic [31:0] status;
+    logic [1:0]  response;
+    bit          done;
+    bit          expected;
+    int          start;
+    int          target;
+
+    write_checked(ADDR_STATUS, 32'h0000_0008);
+    expect_label_stall(1'b0, "after a clearing write with no stall near");
+
+    axi_tick();
+    start  = cycle + 2 * SWEEP_REACH + 6;
+    target = start + latency + offset;
+    if (latency >= 0) hold_ready(target, 1);
+    stall_log.delete();
+    while (cycle < start) @(negedge clk);
+    bus_write(ADDR_STATUS, value, strobe, 0, 0, done, response);
+    if (!done || response !== RESP_OKAY) fail("STATUS write of the stall sweep failed");
+    if (latency < 0) latency = commit_edge - start;
+    while (cycle < target + 4 || cycle < commit_edge + 4) @(negedge clk);
+
+    read_value(ADDR_STATUS, status, 0);
+    expected = 1'b0;
+    foreach (stall_log[index]) begin
+      if (kind != 0 || stall_log[index] >= commit_edge) expected = 1'b1;
+      edges = {edges, $sformatf(" %0d", stall_log[index] - commit_edge)};
+    end
+    if (edges == "") edges = " none";
+    if (status[3] !== expected)
+      fail($sformatf("LABEL_STALL reads %b after a %s with stall edges at%s from its clear edge", status[3],
+                     write_kind[kind], edges));
+    distance = (stall_log.size() == 1) ? stall_log[0] - commit_edge : -1000;
+    checks_passed++;
+  endtask
+
+  task automatic sweep_stall_clear();
+    bit covered [3][2 * SWEEP_REACH + 1];
+    int set_count [3] = '{0, 0, 0};
+    int latency = -1;
+    int distance;
+    int trials = 0;
+
+    foreach (covered[kind, index]) covered[kind][index] = 1'b0;
+    zero_feeding    = 1'b1;
+    zero_fields_fed = 0;
+    start_capture();
+    fork
+      feed_zero_fields();
+    join_none
+    wait (capture_count >= 64);
+
+    // the clear edge, as seen from the write's start
+    stall_trial(0, 0, latency, distance);
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++) begin
+        for (int attempt = 0; attempt < 4 && !covered[kind][offset + SWEEP_REACH]; attempt++) begin
+          stall_trial(kind, offset, latency, distance);
+          trials++;
+          if (distance >= -SWEEP_REACH && distance <= SWEEP_REACH && !covered[kind][distance + SWEEP_REACH]) begin
+            covered[kind][distance + SWEEP_REACH] = 1'b1;
+            set_count[kind] += label_stall_now();
+          end
+        end
+        if (!covered[kind][offset + SWEEP_REACH])
+          fail($sformatf("stall sweep: no single stall edge %0d edges from the clear edge", offset));
+      end
+    end
+
+    zero_feeding = 1'b0;
+    wait (!zero_feeder_busy);
+    check_zero_fields(zero_fields_fed, "zero fields of the stall sweep");
+    $display("LABEL_STALL sweep: %0d trials, stall edges %0d to %0d from the clear edge, which lies %0d edges %s",
+             trials, -SWEEP_REACH, SWEEP_REACH, latency, "after the write starts");
+    $display("LABEL_STALL sweep: set afterwards at %0d (write of 1), %0d (write of 0), %0d (no strobe 0) of %0d edges",
+             set_count[0], set_count[1], set_count[2], 2 * SWEEP_REACH + 1);
+  endtask
+
+  task automatic label_stall_checks();
+    quick_bus = 1'b1;
+    wait_ready();
+
+    zero_field_stalls(0, "zero field with lbl_ready high");
+    expect_label_stall(1'b0, "after a field without a stall");
+
+    zero_field_stalls(1, "zero field with one stall edge");
+    expect_label_stall(1'b1, "after one stall edge");
+    write_checked(ADDR_STATUS, 32'hFFFF_FFF7);
+    expect_label_stall(1'b1, "after a write of 0 to bit 3");
+    write_checked(ADDR_STATUS, 32'h0000_0008, 4'b1110);
+    expect_label_stall(1'b1, "after a write of 1 to bit 3 with strobe 0 low");
+    write_checked(ADDR_STATUS, 32'h0000_0008);
+    expect_label_stall(1'b0, "after a write of 1 to bit 3");
+
+    // kept through a register-file reset, cleared by a core reset
+    zero_field_stalls(3, "zero field before the resets");
+    axi_rst_n = 1'b0;
+    repeat (8) @(negedge clk);
+    axi_rst_n = 1'b1;
+    shadow_reset();
+    read_configuration();
+    expect_label_stall(1'b1, "after a register-file reset");
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    wait_ready();
+    expect_label_stall(1'b0, "after a core reset");
+
+    sweep_stall_clear();
+    quick_bus = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -1790,9 +2092,8 @@
     rst_n     = 1'b1;
     axi_rst_n = 1'b1;
     last_activity = cycle;
-    fork
-      read_identity(0);
-    join_none
+    read_identity(0);
+    read_checked(ADDR_MIN_RUN, {28'h0, MIN_RUN_RESET});
   endtask
 
   task automatic play_case(input bit first);
@@ -1801,20 +2102,32 @@
     int axi_before;
 
     configure_run();
-    load_case();
-    reference_found = 1'b0;
-    find_reference();
+    if (!own_run) begin
+      load_case();
+      reference_found = 1'b0;
+      find_reference();
+    end
     start_case(first);
     beats_before = beats_accepted;
     core_before  = core_resets_done;
     axi_before   = axi_resets_done;
 
+    if (own_run) begin
+      label_stall_checks();
+      $display("run %s done at cycle %0d", test_name, cycle);
+      return;
+    end
+
+    status_reads = '{0, 0, 0};
+
     run_case();
     wait (!read_busy);
     $display("case %s done at cycle %0d: %0d beats, %0d labels checked, %0d core resets, %0d register-file resets",
              test_name, cycle, beats_accepted - beats_before, expect_index, core_resets_done - core_before,
              axi_resets_done - axi_before);
     if (drain_check) $display("drain: %0d fields timed, worst %0d cycles", drain_checked, worst_drain);
+    $display("LABEL_STALL in the case's STATUS reads: %0d clear, %0d set, %0d within two edges of a change",
+             status_reads[0], status_reads[1], status_reads[2]);
     $display("rst_n to vec_ready: worst %0d cycles", worst_ready_cycles);
     if (long_hold_per_million != 0) $display("long lbl_ready holds: %0d", long_holds);
     if (throughput_check) report_throughput();
