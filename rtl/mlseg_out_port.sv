// ============================================================================
// mlseg_out_port.sv : label formatting, table reader and output FIFO
// ============================================================================

module mlseg_out_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv_next,
  input  logic        init_busy,
  input  logic [3:0]  row_regions,
  input  logic [31:0] in_word,
  input  logic        in_eor,
  input  logic        in_eof,
  output logic        tbl_req,
  output logic        tbl_req_field,
  output logic [7:0]  tbl_req_region,
  input  logic        tbl_ack,
  input  logic [44:0] tbl_rdata,
  output logic        lbl_valid,
  input  logic        lbl_ready,
  output logic [47:0] lbl_data,
  output logic        out_room,
  output logic        out_eof,
  output logic        blk_valid,
  output logic [7:0]  blk_region,
  output logic        blk_layer,
  output logic [10:0] blk_x,
  output logic [10:0] blk_y,
  output logic [5:0]  blk_conf,
  output logic        blk_occl,
  output logic        blk_field,
  output logic        blk_eor,
  output logic        blk_eof,
  output logic [8:0]  blk_row,
  output logic [15:0] field_count
);

  // Output register plus five stored labels. Five places cover the words in
  // flight behind the registered room flag, the sixth rides out a one-cycle
  // drop of lbl_ready without stopping the cascade.
  localparam int FIFO_DEPTH  = 6;
  localparam int STORE_DEPTH = FIFO_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Advance copy and capture register
  // --------------------------------------------------------------------------

  // The last stage sits in the next tile, so its word is captured before any
  // decoding.
  logic        advance;
  logic        take;
  logic        block_field;
  logic        block_plane;
  logic [28:0] block_payload;
  logic        block_eor;
  logic        block_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      take    <= 1'b0;
    end else begin
      advance <= adv_next;
      take    <= advance && in_word[30:29] != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      block_field   <= in_word[31];
      block_plane   <= in_word[29];
      block_payload <= in_word[28:0];
      block_eor     <= in_eor;
      block_eof     <= in_eof;
    end
  end

  // --------------------------------------------------------------------------
  // Block position
  // --------------------------------------------------------------------------

  logic        field_start;
  logic [8:0]  column;
  logic [8:0]  row;
  logic [7:0]  row_base;
  logic [7:0]  region;
  logic        region_start;
  logic        row_last_region;

  assign region          = row_base + 8'(column[8:5]);
  assign region_start    = column[4:0] == 5'd0;
  assign row_last_region = column[8:5] == row_regions - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_start <= 1'b1;
      column      <= 9'd0;
      row         <= 9'd0;
      row_base    <= 8'd0;
    end else if (take) begin
      field_start <= block_eof;
      if (block_eof) begin
        column   <= 9'd0;
        row      <= 9'd0;
        row_base <= 8'd0;
      end else if (block_eor) begin
        column <= 9'd0;
        row    <= row + 9'd1;
        if (row[4:0] == 5'h1f) begin
          row_base <= row_base + 8'd15;
        end
      end else begin
        column <= column + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table reader
  // --------------------------------------------------------------------------

  // At each region start the entry of the next region of the field is
  // fetched. At the last region of a row, region 0 of the other field is
  // fetched as well, because whether the row ends the field is only known
  // from its last block.
  logic [44:0] current_entry;
  logic [44:0] next_entry;
  logic [44:0] other_entry;
  logic [44:0] entry;
  logic        want_next;
  logic        want_other;
  logic        next_field;
  logic [7:0]  next_region;
  logic        other_field;
  logic        fetch_other;

  assign entry = field_start ? other_entry : (region_start ? next_entry : current_entry);

  always_ff @(posedge clk) begin
    if (take) begin
      current_entry <= entry;
    end
    if (tbl_ack && !fetch_other) begin
      next_entry <= tbl_rdata;
    end
    if (tbl_ack && fetch_other) begin
      other_entry <= tbl_rdata;
    end
  end

  // After reset only region 0 of field 0 is wanted, once initialization ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_next   <= 1'b0;
      want_other  <= 1'b1;
      next_field  <= 1'b0;
      next_region <= 8'd0;
      other_field <= 1'b0;
    end else if (take && region_start) begin
      want_next  <= 1'b1;
      next_field <= block_field;
      if (!row_last_region) begin
        next_region <= region + 8'd1;
      end else if (row[4:0] == 5'h1f) begin
        next_region <= row_base + 8'd15;
      end else begin
        next_region <= row_base;
      end
      if (row_last_region) begin
        want_other  <= 1'b1;
        other_field <= !block_field;
      end
    end else if (tbl_req && tbl_ack) begin
      if (fetch_other) begin
        want_other <= 1'b0;
      end else begin
        want_next <= 1'b0;
      end
    end
  end

  // one request at a time, dropped in the cycle after its ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req        <= 1'b0;
      tbl_req_field  <= 1'b0;
      tbl_req_region <= 8'd0;
      fetch_other    <= 1'b0;
    end else if (tbl_req) begin
      if (tbl_ack) begin
        tbl_req <= 1'b0;
      end
    end else if (!init_busy && want_next) begin
      tbl_req        <= 1'b1;
      tbl_req_field  <= next_field;
      tbl_req_region <= next_region;
      fetch_other    <= 1'b0;
    end else if (!init_busy && want_other) begin
      tbl_req        <= 1'b1;
      tbl_req_field  <= other_field;
      tbl_req_region <= 8'd0;
      fetch_other    <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Label formatting
  // --------------------------------------------------------------------------

  // class is the layer index, plane xor depth
  logic        layer;
  logic [47:0] label;

  assign layer = block_plane ^ entry[44];
  assign label = {block_eof, entry[43:33], entry[32:22], entry[21:11], entry[10:0], entry[44], 1'b0, layer};

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  logic [47:0] store [STORE_DEPTH];
  logic [2:0]  store_write;
  logic [2:0]  store_read;
  logic [2:0]  store_count;
  logic [2:0]  fill;
  logic        transfer;
  logic        out_load;
  logic        store_push;
  logic        store_pop;

  assign transfer   = lbl_valid && lbl_ready;
  assign out_load   = !lbl_valid || transfer;
  assign store_pop  = out_load && store_count != 3'd0;
  assign store_push = take && !(out_load && store_count == 3'd0);
  assign fill       = store_count + 3'(lbl_valid);

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[store_write] <= label;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 3'd0;
      store_read  <= 3'd0;
      store_count <= 3'd0;
      lbl_valid   <= 1'b0;
      lbl_data    <= 48'd0;
    end else begin
      if (store_push) begin
        store_write <= store_write == 3'(STORE_DEPTH - 1) ? 3'd0 : store_write + 3'd1;
      end
      if (store_pop) begin
        store_read <= store_read == 3'(STORE_DEPTH - 1) ? 3'd0 : store_read + 3'd1;
      end
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
      if (out_load) begin
        lbl_valid <= store_count != 3'd0 || take;
        if (store_count != 3'd0) begin
          lbl_data <= store[store_read];
        end else if (take) begin
          lbl_data <= label;
        end
      end
    end
  end

  // Room for the captured word, the word of this cycle's advance and the two
  // advances that the flow may still schedule before it sees the next value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_room <= 1'b0;
    end else begin
      out_room <= 4'(fill) + 4'(take) + 4'(advance) + 4'd2 <= 4'(FIFO_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Statistics feed and field end
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      out_eof   <= 1'b0;
    end else begin
      blk_valid <= take;
      out_eof   <= take && block_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      blk_region <= region;
      blk_layer  <= layer;
      blk_x      <= block_payload[10:0];
      blk_y      <= block_payload[21:11];
      blk_conf   <= block_payload[27:22];
      blk_occl   <= block_payload[28];
      blk_field  <= block_field;
      blk_eor    <= block_eor;
      blk_eof    <= block_eof;
      blk_row    <= row;
    end
  end

  // fields whose last label has been transferred
  // The transfer is registered first, because lbl_ready arrives late in the
  // cycle and the count's carry chain would follow it.
  logic eof_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eof_sent <= 1'b0;
    end else begin
      eof_sent <= transfer && lbl_data[47];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= 16'd0;
    end else if (eof_sent) begin
      field_count <= field_count + 16'd1;
    end
  end

endmodule
