// ============================================================================
// mlseg_stats.sv : run statistics and region-row pass
// ============================================================================

module mlseg_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic [8:0]  init_addr,
  input  logic        blk_valid,
  input  logic [7:0]  blk_region,
  input  logic        blk_layer,
  input  logic [10:0] blk_x,
  input  logic [10:0] blk_y,
  input  logic [5:0]  blk_conf,
  input  logic        blk_occl,
  input  logic        blk_field,
  input  logic        blk_eor,
  input  logic        blk_eof,
  input  logic [8:0]  blk_row,
  input  logic [5:0]  cfg_conf_min,
  output logic        pass_req,
  output logic        pass_write,
  output logic        pass_field,
  output logic [7:0]  pass_region,
  output logic [44:0] pass_wdata,
  input  logic        pass_ack,
  input  logic [44:0] rd_data
);

  // Region row 0 of a field with field bit 1 is kept in words 135 to 149.
  // The last pass of a short field can still be reading region row 0 when
  // the next field's first runs arrive, and the two must not share words.
  function automatic logic [7:0] stats_address(input logic field, input logic [7:0] region);
    if (field && (region < 8'd15)) begin
      stats_address = region + 8'd135;
    end
    else begin
      stats_address = region;
    end
  endfunction

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_READ,
    PASS_WAIT,
    PASS_CLEAR,
    PASS_COPY,
    PASS_ENTRY,
    PASS_WRITE
  } pass_state_t;

  pass_state_t pass_state;
  logic        pass_bit;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;
  logic activity;

  mlseg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (activity),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Run accumulators
  // --------------------------------------------------------------------------

  logic             field_open;
  logic [5:0]       conf_min;
  logic [5:0]       conf_threshold;
  logic             counted;
  logic [4:0]       run_column;
  logic             run_end;
  logic             row_done;
  logic [1:0][15:0] run_sx;
  logic [1:0][15:0] run_sy;
  logic [1:0][5:0]  run_count;
  logic [1:0][5:0]  run_hits;
  logic [1:0][15:0] next_sx;
  logic [1:0][15:0] next_sy;
  logic [1:0][5:0]  next_count;
  logic [1:0][5:0]  next_hits;

  // the field's threshold is latched at its first block
  assign conf_threshold = field_open ? conf_min : cfg_conf_min;
  assign counted        = blk_valid && (blk_conf != 6'd0) && (blk_conf >= conf_threshold);
  assign run_end        = blk_valid && (blk_eor || (run_column == 5'd31));
  assign row_done       = blk_eor && ((blk_row[4:0] == 5'd31) || blk_eof);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_open <= 1'b0;
      run_column <= 5'd0;
    end else if (blk_valid) begin
      field_open <= !blk_eof;
      run_column <= run_end ? 5'd0 : run_column + 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (blk_valid && !field_open) begin
      conf_min <= cfg_conf_min;
    end
  end

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      next_sx[layer]    = run_sx[layer];
      next_sy[layer]    = run_sy[layer];
      next_count[layer] = run_count[layer];
      next_hits[layer]  = run_hits[layer];
      if (counted && (blk_layer == 1'(layer))) begin
        next_sx[layer]    = run_sx[layer] + {{5{blk_x[10]}}, blk_x};
        next_sy[layer]    = run_sy[layer] + {{5{blk_y[10]}}, blk_y};
        next_count[layer] = run_count[layer] + 6'd1;
        next_hits[layer]  = run_hits[layer] + {5'd0, blk_occl};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sx    <= '0;
      run_sy    <= '0;
      run_count <= '0;
      run_hits  <= '0;
    end else if (run_end) begin
      run_sx    <= '0;
      run_sy    <= '0;
      run_count <= '0;
      run_hits  <= '0;
    end else begin
      run_sx    <= next_sx;
      run_sy    <= next_sy;
      run_count <= next_count;
      run_hits  <= next_hits;
    end
  end

  // --------------------------------------------------------------------------
  // Finished run, waiting for its read-modify-write
  // --------------------------------------------------------------------------

  // Runs end at least 32 blocks apart and a read-modify-write frees this
  // buffer within five cycles, so one buffer behind the accumulators is
  // enough.
  logic             pending_valid;
  logic [7:0]       pending_address;
  logic [1:0][15:0] pending_sx;
  logic [1:0][15:0] pending_sy;
  logic [1:0][5:0]  pending_count;
  logic [1:0][5:0]  pending_hits;
  logic             pending_row_done;
  logic             pending_last;
  logic             pending_field;
  logic [3:0]       pending_row;
  logic             pending_counted;
  logic             rmw_busy;
  logic             rmw_read_issue;
  logic             rmw_write_issue;
  logic             rmw_skip;

  assign pending_counted = (pending_count[0] != 6'd0) || (pending_count[1] != 6'd0);
  assign rmw_read_issue  = pending_valid && !rmw_busy && pending_counted;
  assign rmw_skip        = pending_valid && !rmw_busy && !pending_counted;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      rmw_busy      <= 1'b0;
    end else begin
      if (run_end) begin
        pending_valid <= 1'b1;
      end else if (rmw_write_issue || rmw_skip) begin
        pending_valid <= 1'b0;
      end
      if (rmw_read_issue) begin
        rmw_busy <= 1'b1;
      end else if (rmw_write_issue) begin
        rmw_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (run_end) begin
      pending_address  <= stats_address(blk_field, blk_region);
      pending_sx       <= next_sx;
      pending_sy       <= next_sy;
      pending_count    <= next_count;
      pending_hits     <= next_hits;
      pending_row_done <= row_done;
      pending_last     <= blk_eof;
      pending_field    <= blk_field;
      pending_row      <= blk_row[8:5];
    end
  end

  // --------------------------------------------------------------------------
  // Statistics macros
  // --------------------------------------------------------------------------

  logic             init_write;
  logic             pass_stats_grant;
  logic             pass_stats_read;
  logic             pass_stats_clear;
  logic             stats_enable;
  logic             stats_write;
  logic             stats_read;
  logic [7:0]       stats_macro_address;
  logic [1:0][63:0] stats_write_data;
  logic [1:0][63:0] stats_data;
  logic [1:0][63:0] rmw_word;
  logic [2:0]       tag_rmw;
  logic [2:0]       tag_pass;

  assign init_write       = init_busy && !init_addr[8];
  assign pass_stats_read  = pass_state == PASS_READ;
  assign pass_stats_clear = pass_state == PASS_CLEAR;

  // init first, then the read-modify-write, then the pass
  assign pass_stats_grant = !init_busy && !rmw_write_issue && !rmw_read_issue && (pass_stats_read || pass_stats_clear);

  // the read returns three cycles after its issue
  assign rmw_write_issue = tag_rmw[2];

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      rmw_word[layer][20:0]  = stats_data[layer][20:0] + {{5{pending_sx[layer][15]}}, pending_sx[layer]};
      rmw_word[layer][41:21] = stats_data[layer][41:21] + {{5{pending_sy[layer][15]}}, pending_sy[layer]};
      rmw_word[layer][52:42] = stats_data[layer][52:42] + {5'd0, pending_count[layer]};
      rmw_word[layer][63:53] = stats_data[layer][63:53] + {5'd0, pending_hits[layer]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_enable <= 1'b0;
      stats_write  <= 1'b0;
      stats_read   <= 1'b0;
      tag_rmw      <= 3'd0;
      tag_pass     <= 3'd0;
    end else begin
      stats_enable <= init_write || rmw_write_issue || rmw_read_issue || pass_stats_grant;
      stats_write  <= init_write || rmw_write_issue || (pass_stats_grant && pass_stats_clear);
      stats_read   <= rmw_read_issue || (pass_stats_grant && pass_stats_read);
      tag_rmw      <= {tag_rmw[1:0], rmw_read_issue};
      tag_pass     <= {tag_pass[1:0], pass_stats_grant && pass_stats_read};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (init_busy) begin
      stats_macro_address <= init_addr[7:0];
    end else if (rmw_write_issue || rmw_read_issue) begin
      stats_macro_address <= pending_address;
    end else begin
      stats_macro_address <= stats_address(pass_bit, pass_region);
    end
    for (int layer = 0; layer < 2; layer++) begin
      stats_write_data[layer] <= rmw_write_issue ? rmw_word[layer] : 64'd0;
    end
  end

  mlseg_sram_st u_st0 (
    .clk          (gated_clk),
    .enable       (stats_enable),
    .write_enable (stats_write),
    .read_enable  (stats_read),
    .address      (stats_macro_address),
    .write_data   (stats_write_data[0]),
    .read_data    (stats_data[0])
  );

  mlseg_sram_st u_st1 (
    .clk          (gated_clk),
    .enable       (stats_enable),
    .write_enable (stats_write),
    .read_enable  (stats_read),
    .address      (stats_macro_address),
    .write_data   (stats_write_data[1]),
    .read_data    (stats_data[1])
  );

  // --------------------------------------------------------------------------
  // Finished region rows
  // --------------------------------------------------------------------------

  // A region row is queued once the write of its last run is issued. A
  // pass with its copy takes far less than the 32 rows between region rows,
  // so only a field's last two region rows can ever wait together.
  logic       event_push;
  logic       event_pop;
  logic [5:0] event_queue [2];
  logic       event_write_pointer;
  logic       event_read_pointer;
  logic [1:0] event_count;
  logic [5:0] event_head;

  assign event_push = pending_row_done && (rmw_write_issue || rmw_skip);
  assign event_pop  = (pass_state == PASS_IDLE) && (event_count != 2'd0);
  assign event_head = event_queue[event_read_pointer];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_write_pointer <= 1'b0;
      event_read_pointer  <= 1'b0;
      event_count         <= 2'd0;
    end else begin
      if (event_push) begin
        event_write_pointer <= !event_write_pointer;
      end
      if (event_pop) begin
        event_read_pointer <= !event_read_pointer;
      end
      if (event_push && !event_pop) begin
        event_count <= event_count + 2'd1;
      end else if (event_pop && !event_push) begin
        event_count <= event_count - 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (event_push) begin
      event_queue[event_write_pointer] <= {pending_field, pending_row, pending_last};
    end
  end

  // --------------------------------------------------------------------------
  // Region-row pass
  // --------------------------------------------------------------------------

  logic [134:0]     synced;
  logic             pass_last;
  logic             copy_mode;
  logic [3:0]       pass_column;
  logic [3:0][20:0] pass_sum;
  logic [1:0][10:0] pass_count;
  logic             hits_more_0;
  logic             hits_more_1;
  logic [3:0]       update_mask;
  logic [3:0]       division_pending;
  logic             division_active;
  logic [1:0]       division_index;
  logic [1:0]       division_next;
  logic             division_start;
  logic             division_done;
  logic [10:0]      quotient;
  logic             entry_ready;
  logic             stats_touched;
  logic             region_synced;
  logic             region_done;
  logic             row_end;
  logic             copy_next;
  logic [7:0]       event_region;

  // A region with no counted block is skipped when both tables already hold
  // the same entry for it. Initialization leaves every pair equal.
  assign stats_touched  = (stats_data[0][52:42] != 11'd0) || (stats_data[1][52:42] != 11'd0);
  assign region_synced  = synced[pass_region];
  assign row_end        = pass_column == 4'd14;
  assign copy_next      = (copy_mode || pass_last) && (pass_region != 8'd134);
  assign event_region   = 8'd15 * {4'd0, event_head[4:1]};
  assign division_start = (pass_state == PASS_ENTRY) && !division_active && (division_pending != 4'd0);

  // lowest quotient still owed: sx0, sy0, sx1, sy1
  always_comb begin
    division_next = 2'd3;
    for (int index = 3; index >= 0; index--) begin
      if (division_pending[index]) begin
        division_next = 2'(index);
      end
    end
  end

  always_comb begin
    region_done = 1'b0;
    case (pass_state)
      PASS_WAIT:  region_done = tag_pass[2] && !stats_touched && region_synced;
      PASS_COPY:  region_done = region_synced;
      PASS_WRITE: region_done = pass_ack;
      default:    region_done = 1'b0;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_req   <= 1'b0;
      pass_write <= 1'b0;
      pass_field <= 1'b0;
      synced     <= '1;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          if (event_pop) begin
            pass_state <= PASS_READ;
          end
        end
        PASS_READ: begin
          if (pass_stats_grant) begin
            pass_state <= PASS_WAIT;
          end
        end
        PASS_WAIT: begin
          if (tag_pass[2] && stats_touched) begin
            pass_state <= PASS_CLEAR;
          end else if (tag_pass[2] && !region_synced) begin
            pass_state <= PASS_ENTRY;
            pass_req   <= 1'b1;
            pass_write <= 1'b0;
            pass_field <= pass_bit;
          end
        end
        PASS_CLEAR: begin
          if (pass_stats_grant) begin
            pass_state <= PASS_ENTRY;
            pass_req   <= 1'b1;
            pass_write <= 1'b0;
            pass_field <= pass_bit;
          end
        end
        PASS_COPY: begin
          if (!region_synced) begin
            pass_state <= PASS_ENTRY;
            pass_req   <= 1'b1;
            pass_write <= 1'b0;
            pass_field <= pass_bit;
          end
        end
        PASS_ENTRY: begin
          if (pass_ack) begin
            pass_req <= 1'b0;
          end else if (entry_ready && (division_pending == 4'd0)) begin
            pass_state <= PASS_WRITE;
            pass_req   <= 1'b1;
            pass_write <= 1'b1;
            pass_field <= !pass_bit;
          end
        end
        PASS_WRITE: begin
          if (pass_ack) begin
            pass_req <= 1'b0;
            synced[pass_region] <= update_mask == 4'd0;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
      if (region_done) begin
        if (!row_end) begin
          pass_state <= copy_mode ? PASS_COPY : PASS_READ;
        end else if (copy_next) begin
          pass_state <= PASS_COPY;
        end else begin
          pass_state <= PASS_IDLE;
        end
      end
    end
  end

  // region position and the new entry
  always_ff @(posedge gated_clk) begin
    if (event_pop) begin
      pass_bit    <= event_head[5];
      pass_last   <= event_head[0];
      copy_mode   <= 1'b0;
      pass_region <= event_region;
      pass_column <= 4'd0;
    end else if (region_done) begin
      copy_mode   <= copy_mode || row_end;
      pass_region <= pass_region + 8'd1;
      pass_column <= row_end ? 4'd0 : pass_column + 4'd1;
    end

    if ((pass_state == PASS_WAIT) && tag_pass[2]) begin
      pass_sum[0]   <= stats_data[0][20:0];
      pass_sum[1]   <= stats_data[0][41:21];
      pass_sum[2]   <= stats_data[1][20:0];
      pass_sum[3]   <= stats_data[1][41:21];
      pass_count[0] <= stats_data[0][52:42];
      pass_count[1] <= stats_data[1][52:42];
      hits_more_0   <= stats_data[0][63:53] > stats_data[1][63:53];
      hits_more_1   <= stats_data[1][63:53] > stats_data[0][63:53];
      update_mask   <= {{2{stats_data[1][52:42] != 11'd0}}, {2{stats_data[0][52:42] != 11'd0}}};
    end else if (pass_state == PASS_COPY) begin
      hits_more_0   <= 1'b0;
      hits_more_1   <= 1'b0;
      update_mask   <= 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Divisions and table entry
  // --------------------------------------------------------------------------

  mlseg_divider u_divider (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (division_start),
    .dividend (pass_sum[division_next]),
    .divisor  (pass_count[division_next[1]]),
    .done     (division_done),
    .quotient (quotient)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      division_active <= 1'b0;
    end else if (division_start) begin
      division_active <= 1'b1;
    end else if (division_done) begin
      division_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((pass_state == PASS_WAIT) && tag_pass[2]) begin
      division_pending <= {{2{stats_data[1][52:42] != 11'd0}}, {2{stats_data[0][52:42] != 11'd0}}};
    end else if (pass_state == PASS_COPY) begin
      division_pending <= 4'd0;
    end else if (division_done) begin
      division_pending[division_index] <= 1'b0;
    end

    if (division_start) begin
      division_index <= division_next;
    end

    if (pass_state != PASS_ENTRY) begin
      entry_ready <= 1'b0;
    end else if (pass_ack) begin
      entry_ready <= 1'b1;
    end

    // a read ack fills the fields that no quotient replaces
    for (int index = 0; index < 4; index++) begin
      if ((pass_state == PASS_ENTRY) && pass_ack && !update_mask[index]) begin
        pass_wdata[11*index +: 11] <= rd_data[11*index +: 11];
      end else if (division_done && (division_index == 2'(index))) begin
        pass_wdata[11*index +: 11] <= quotient;
      end
    end

    if ((pass_state == PASS_ENTRY) && pass_ack) begin
      if (hits_more_0) begin
        pass_wdata[44] <= 1'b0;
      end else if (hits_more_1) begin
        pass_wdata[44] <= 1'b1;
      end else begin
        pass_wdata[44] <= rd_data[44];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  // The clock also runs in reset, so that a reset held from power-up
  // reaches the gated registers in simulation as well.
  assign activity = !rst_n
                 || blk_valid
                 || init_busy
                 || pending_valid
                 || stats_enable
                 || tag_rmw[1]
                 || tag_pass[1]
                 || (pass_state != PASS_IDLE)
                 || (event_count != 2'd0);

endmodule
