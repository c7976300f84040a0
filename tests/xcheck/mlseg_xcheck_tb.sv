// ============================================================================
// mlseg_xcheck_tb.sv : four-state check of control outputs across resets
// ============================================================================

`timescale 1ns/1ps

module mlseg_xcheck_tb #(
  parameter int REVISION = 1,
  parameter int STEPPING = 0
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_HIGH_NS  = 4.347;
  localparam real CLK_LOW_NS   = 4.348;
  localparam int  ROW_BLOCKS   = 32;
  localparam int  ROWS         = 48;
  localparam int  FIELD_BEATS  = ROW_BLOCKS * ROWS;
  localparam int  CYCLE_LIMIT  = 60000;
  localparam int  WAIT_LIMIT   = 4000;

  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_WEIGHT           = 8'h04;
  localparam logic [7:0] ADDR_MIN_RUN          = 8'h08;
  localparam logic [7:0] ADDR_THRESHOLD        = 8'h0C;
  localparam logic [7:0] ADDR_STATUS           = 8'h10;
  localparam logic [7:0] ADDR_DISTANCE_LIMIT   = 8'h18;
  localparam logic [7:0] ADDR_UNRELIABLE_COUNT = 8'h1C;

  localparam logic [31:0] ID_VALUE       = {16'h4D4C, 4'(STEPPING), 4'(REVISION), 8'h05};
  localparam logic [31:0] MIN_RUN_RESET  = (STEPPING == 1) ? 32'h3 : 32'h2;
  localparam logic [31:0] STATUS_END     = (STEPPING == 1) ? 32'h0020_000A : 32'h0020_0002;
  localparam logic [31:0] DISTANCE_RESET = 32'h0000_0FFF;

  // DISTANCE_LOW makes most random blocks unreliable, which leaves
  // UNRELIABLE_COUNT nonzero ahead of the core reset. Bit 8 is set to write
  // both byte lanes.
  localparam logic [31:0] DISTANCE_LOW   = 32'h0000_01A0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;

  logic        vec_valid = 1'b0;
  logic        vec_ready;
  logic [31:0] vec_data = 'x;
  logic        lbl_valid;
  logic        lbl_ready = 1'b0;
  logic [47:0] lbl_data;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = 'x;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = 'x;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  mlseg dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .lbl_valid     (lbl_valid),
    .lbl_ready     (lbl_ready),
    .lbl_data      (lbl_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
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

  // axi_clk toggles on every rising clk edge, in the same time step.
  initial begin : clocks
    forever begin
      #(CLK_LOW_NS);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_HIGH_NS);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int  cycle = 0;
  int  beats = 0;
  int  labels = 0;
  int  eof_labels = 0;
  int  last_eof_label = -1;
  int  handshakes = 0;
  int  failures = 0;
  int  samples = 0;
  bit  finished = 1'b0;
  string phase = "power-up";

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 10) $display("ERROR at %.3f ns, cycle %0d (%s): %s", $realtime, cycle, phase, reason);
  endfunction

  task automatic finish();
    if (finished) return;
    finished = 1'b1;
    $display("traffic: %0d beats, %0d labels in %0d fields, %0d bus handshakes", beats, labels, eof_labels,
             handshakes);
    $display("%0d samples of the control outputs, %0d failures", samples, failures);
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d failures", failures);
    $finish;
  endtask

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // A domain is armed once its reset port has been low for two of its own
  // clock edges, which is when the synchronizer's output reaches the
  // flip-flops. It stays armed for the rest of the run, through every later
  // reset.
  int  core_low_edges = 0;
  int  axi_low_edges = 0;
  bit  core_armed = 1'b0;
  bit  axi_armed = 1'b0;

  always @(posedge clk) begin
    cycle++;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 2) core_armed = 1'b1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish();
    end
  end

  always @(posedge axi_clk) begin
    axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
    if (axi_low_edges >= 2) axi_armed = 1'b1;
  end

  // ==========================================================================
  // Four-state checks
  // ==========================================================================

  task automatic known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) fail($sformatf("%s is %b", name, value));
  endtask

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Sampled on both clk edges, so that a value that is unknown for only half
  // a cycle is seen too.
  always @(clk) begin
    #0.1;
    if (core_armed) begin
      samples++;
      known("vec_ready", vec_ready);
      known("lbl_valid", lbl_valid);
      if (lbl_valid === 1'b1 && unknown(lbl_data)) fail($sformatf("lbl_data is %h while valid", lbl_data));
    end
    if (axi_armed) begin
      samples++;
      known("s_axi_awready", s_axi_awready);
      known("s_axi_wready", s_axi_wready);
      known("s_axi_bvalid", s_axi_bvalid);
      known("s_axi_arready", s_axi_arready);
      known("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1 && unknown(s_axi_bresp))
        fail($sformatf("s_axi_bresp is %b while valid", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && unknown({s_axi_rresp, s_axi_rdata}))
        fail($sformatf("s_axi_rdata %h, s_axi_rresp %b while valid", s_axi_rdata, s_axi_rresp));
    end
    if (core_armed && axi_armed) begin
      for (int bit_index = 0; bit_index < 8; bit_index++)
        known($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
    end
  end

  // ==========================================================================
  // Label sink
  // ==========================================================================

  int  seed = 7;

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : ($unsigned($random(seed)) % limit);
  endfunction

  always @(negedge clk) lbl_ready <= random_below(10) < 7;

  always @(posedge clk) begin
    if (lbl_valid === 1'b1 && lbl_ready === 1'b1) begin
      labels++;
      if (lbl_data[47] === 1'b1) begin
        eof_labels++;
        last_eof_label = labels;
      end
    end
  end

  // ==========================================================================
  // Vector stream
  // ==========================================================================

  bit  feed_stop = 1'b0;

  always @(posedge clk) if (vec_valid === 1'b1 && vec_ready === 1'b1) beats++;

  task automatic wait_ready();
    int waited = 0;
    while (vec_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail("vec_ready never rose");
        finish();
      end
    end
  endtask

  // One legal field of random vectors, with idle cycles between beats.
  task automatic feed_field();
    feed_stop = 1'b0;
    for (int index = 0; index < FIELD_BEATS && !feed_stop; index++) begin
      int column = index % ROW_BLOCKS;
      if (random_below(8) == 0) begin
        vec_valid = 1'b0;
        vec_data  = 'x;
        repeat (1 + random_below(3)) @(negedge clk);
      end
      vec_data  = {index == FIELD_BEATS - 1, column == ROW_BLOCKS - 1, index == 0, 29'($random(seed))};
      vec_valid = 1'b1;
      do @(posedge clk); while (vec_ready !== 1'b1 && !feed_stop);
      @(negedge clk);
    end
    vec_valid = 1'b0;
    vec_data  = 'x;
  endtask

  task automatic wait_labels(input int count);
    int waited = 0;
    int seen = labels;
    while (labels < count) begin
      @(negedge clk);
      waited = (labels == seen) ? waited + 1 : 0;
      seen = labels;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%0d of %0d labels, then none for %0d cycles", labels, count, WAIT_LIMIT));
        finish();
      end
    end
  endtask

  // Complete field: every beat gives one label, the last with eof.
  task automatic check_field(input int first_label);
    wait_labels(first_label + FIELD_BEATS);
    repeat (50) @(negedge clk);
    if (labels != first_label + FIELD_BEATS || last_eof_label != first_label + FIELD_BEATS)
      fail($sformatf("field: %0d labels, eof on label %0d, expected %0d", labels - first_label,
                     last_eof_label - first_label, FIELD_BEATS));
  endtask

  // ==========================================================================
  // Register bus
  // ==========================================================================

  always @(posedge axi_clk) begin
    handshakes += (s_axi_awvalid && s_axi_awready === 1'b1) + (s_axi_wvalid && s_axi_wready === 1'b1) +
                  (s_axi_bvalid === 1'b1 && s_axi_bready) + (s_axi_arvalid && s_axi_arready === 1'b1) +
                  (s_axi_rvalid === 1'b1 && s_axi_rready);
  end

  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_W  = 1;
  localparam int CHANNEL_B  = 2;
  localparam int CHANNEL_AR = 3;
  localparam int CHANNEL_R  = 4;

  function automatic logic channel_ready(input int channel);
    case (channel)
      CHANNEL_AW: return s_axi_awready;
      CHANNEL_W:  return s_axi_wready;
      CHANNEL_B:  return s_axi_bvalid;
      CHANNEL_AR: return s_axi_arready;
      default:    return s_axi_rvalid;
    endcase
  endfunction

  // Returns at the falling clk edge after the handshake
  task automatic bus_wait(input int channel);
    int waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("handshake on channel %0d (AW, W, B, AR, R) never completed", channel));
        finish();
      end
    end while (channel_ready(channel) !== 1'b1);
    @(negedge clk);
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    fork
      begin
        bus_wait(CHANNEL_AW);
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
      end
      begin
        bus_wait(CHANNEL_W);
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
        s_axi_wstrb  = 'x;
      end
    join
    s_axi_bready = 1'b1;
    bus_wait(CHANNEL_B);
    s_axi_bready = 1'b0;
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    bus_wait(CHANNEL_AR);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_rready  = 1'b1;
    bus_wait(CHANNEL_R);
    data = s_axi_rdata;
    s_axi_rready = 1'b0;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== value) fail($sformatf("read of %02h: %h, expected %h", address, data, value));
  endtask

  // Writes and reads that keep the bus busy while the stream runs
  task automatic bus_traffic(input int rounds);
    logic [31:0] data;
    for (int round = 0; round < rounds; round++) begin
      logic [7:0] weight = 8'($random(seed));
      bus_write(ADDR_WEIGHT, {24'h0, weight});
      read_expect(ADDR_WEIGHT, {24'h0, weight});
      bus_read(ADDR_STATUS, data);
      repeat (random_below(20)) @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    int first_label;
    logic [31:0] unreliable_count;

    $display("revision: %0d", REVISION);
    if (REVISION != 1 && REVISION != 2) begin
      fail($sformatf("REVISION is %0d, not 1 or 2", REVISION));
      finish();
    end

    // both resets, from an unknown start
    @(negedge clk);
    if (!unknown({vec_ready, lbl_valid, s_axi_awready, s_axi_bvalid}))
      fail("control outputs known before either reset acted, so the start is not unknown");
    repeat (7) @(negedge clk);
    @(posedge axi_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    phase = "after both resets";
    read_expect(ADDR_ID, ID_VALUE);
    if (REVISION == 2) begin
      read_expect(ADDR_DISTANCE_LIMIT, DISTANCE_RESET);
      read_expect(ADDR_UNRELIABLE_COUNT, 32'h0);
      bus_write(ADDR_DISTANCE_LIMIT, DISTANCE_LOW);
    end
    bus_write(ADDR_MIN_RUN, 32'h3);
    bus_write(ADDR_THRESHOLD, 32'h2);
    wait_ready();
    first_label = labels;
    fork
      feed_field();
      bus_traffic(8);
    join
    check_field(first_label);
    if (REVISION == 2) begin
      bus_read(ADDR_UNRELIABLE_COUNT, unreliable_count);
      if (unknown(unreliable_count))
        fail($sformatf("UNRELIABLE_COUNT is %h after the first field", unreliable_count));
      else if (unreliable_count == 32'h0)
        fail("UNRELIABLE_COUNT is 0 after the first field, so the core reset has nothing to clear");
    end

    // core reset alone, with beats, labels and bus transfers in flight
    phase = "around a core reset";
    fork
      feed_field();
      bus_traffic(6);
      begin
        while (beats < FIELD_BEATS + 600) @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        feed_stop = 1'b1;
        rst_n = 1'b1;
      end
    join
    phase = "after a core reset";
    wait_ready();
    read_expect(ADDR_MIN_RUN, 32'h3);
    if (REVISION == 2) begin
      read_expect(ADDR_DISTANCE_LIMIT, DISTANCE_LOW);
      read_expect(ADDR_UNRELIABLE_COUNT, 32'h0);
    end
    first_label = labels;
    fork
      feed_field();
      bus_traffic(4);
    join
    check_field(first_label);
    if (REVISION == 2) begin
      bus_read(ADDR_UNRELIABLE_COUNT, unreliable_count);
      if (unknown(unreliable_count))
        fail($sformatf("UNRELIABLE_COUNT is %h before the register-file reset", unreliable_count));
    end

    // register-file reset alone, with a write and a read left open
    phase = "around a register-file reset";
    first_label = labels;
    fork
      feed_field();
      begin
        repeat (300) @(negedge clk);
        s_axi_awaddr  = ADDR_WEIGHT;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = 32'h0000_00A5;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        s_axi_araddr  = ADDR_MIN_RUN;
        s_axi_arvalid = 1'b1;
        fork
          begin
            bus_wait(CHANNEL_AW);
            s_axi_awvalid = 1'b0;
            s_axi_awaddr  = 'x;
          end
          begin
            bus_wait(CHANNEL_W);
            s_axi_wvalid = 1'b0;
            s_axi_wdata  = 'x;
            s_axi_wstrb  = 'x;
          end
          begin
            bus_wait(CHANNEL_AR);
            s_axi_arvalid = 1'b0;
            s_axi_araddr  = 'x;
          end
        join
        repeat (3) @(negedge clk);
        axi_rst_n = 1'b0;
        repeat (10) @(negedge clk);
        axi_rst_n = 1'b1;
        phase = "after a register-file reset";
        read_expect(ADDR_WEIGHT, 32'h10);
        read_expect(ADDR_MIN_RUN, MIN_RUN_RESET);
        read_expect(ADDR_THRESHOLD, 32'h1);
        if (REVISION == 2) begin
          read_expect(ADDR_DISTANCE_LIMIT, DISTANCE_RESET);
          read_expect(ADDR_UNRELIABLE_COUNT, unreliable_count);
        end
        bus_traffic(4);
      end
    join
    check_field(first_label);

    // framing held throughout: no protocol error, row length 32, initialized
    read_expect(ADDR_STATUS, STATUS_END);
    finish();
  end

endmodule
