// ============================================================================
// mlseg_in_port.sv : vector skid buffer, framing and filler blocks
// ============================================================================

module mlseg_in_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [31:0] vec_data,
  output logic        word_valid,
  output logic [31:0] word,
  output logic        word_eor,
  output logic        word_eof,
  output logic        word_first,
  input  logic        word_take,
  output logic [3:0]  row_regions,
  input  logic        error_clear,
  output logic        protocol_error
);

  // Two beats wait here in steady streaming, the row end and the beat that
  // is looked at behind it, and two more are in flight behind vec_ready.
  localparam int SKID_DEPTH = 4;

  // a field has at least 48 rows
  localparam logic [8:0] FIRST_LAST_ROW = 9'd47;

  localparam logic [1:0] CODE_UNLABELLED = 2'd2;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [31:0] skid [SKID_DEPTH];
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [2:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic        ready_d;

  assign skid_push = vec_valid && vec_ready;

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_write] <= vec_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read  <= 2'd0;
      skid_count <= 3'd0;
      vec_ready  <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
      vec_ready  <= ready_d;
    end
  end

  // --------------------------------------------------------------------------
  // Framing decision
  // --------------------------------------------------------------------------

  logic        field_open;
  logic        filling;
  logic        closing;
  logic        learned;
  logic        field_bit;
  logic [8:0]  column;
  logic [8:0]  row;

  logic [31:0] head;
  logic        behind_sof;
  logic        have_head;
  logic        have_behind;
  logic        head_sof;
  logic        head_eor;
  logic        head_eof;
  logic        marker;
  logic        room;

  assign head        = skid[skid_read];
  assign behind_sof  = skid[skid_read + 2'd1][29];
  assign have_head   = skid_count != 3'd0;
  assign have_behind = skid_count >= 3'd2;
  assign head_sof    = head[29];
  assign head_eor    = head[30];
  assign head_eof    = head[31];
  assign marker      = head_eor || head_eof;
  assign room        = !word_valid || word_take;

  logic discard;
  logic start;
  logic restart;
  logic beat;

  assign discard = !filling && have_head && !field_open && !head_sof;
  assign start   = !filling && have_head && !field_open && head_sof;
  assign restart = !filling && have_head && field_open && head_sof;
  assign beat    = !filling && have_head && (start || (field_open && !head_sof));

  // Before L is learned, every column 32k + 31 may end the first row: it
  // does when the beat behind it carries sof.
  logic [8:0] last_column;
  logic       region_end;
  logic       end_fixed;
  logic       end_open;

  assign last_column = {row_regions - 4'd1, 5'h1f};
  assign region_end  = column[4:0] == 5'h1f;
  assign end_fixed   = learned ? (column == last_column) : ((marker && region_end) || column == 9'd479);
  assign end_open    = beat && !learned && !marker && region_end && column != 9'd479;

  // A row end that does not close the field for a known reason waits for
  // the next beat, so that a sof behind it can still put eof on this word.
  logic look_have;
  logic look_sof;
  logic known_final;
  logic need_look;
  logic emit;
  logic row_end;
  logic final_row;
  logic field_end;
  logic pad_rows;
  logic early;
  logic legal_end;
  logic error;

  assign look_have   = filling ? have_head : have_behind;
  assign look_sof    = filling ? head_sof : behind_sof;
  assign known_final = closing || (beat && head_eof) || row == 9'd269;
  assign need_look   = end_open || (end_fixed && !known_final);
  assign emit        = (filling || beat) && room && !(need_look && !look_have);
  assign row_end     = end_fixed || (end_open && look_sof);
  assign final_row   = known_final || look_sof;
  assign field_end   = row_end && final_row && row >= FIRST_LAST_ROW;
  assign pad_rows    = row_end && final_row && row < FIRST_LAST_ROW;
  assign early       = beat && marker && !row_end;
  assign legal_end   = beat && head_eof && head_eor && row_end && row >= FIRST_LAST_ROW;

  assign error = discard
              || restart
              || (emit && beat && (early || (row_end && !head_eor) || (head_eof && !legal_end)))
              || (emit && row_end && final_row && !legal_end);

  assign skid_pop = discard || (emit && beat);

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------

  logic       open_d;
  logic       filling_d;
  logic       closing_d;
  logic       field_d;
  logic [8:0] column_d;
  logic [8:0] row_d;
  logic       learn;

  always_comb begin
    open_d    = field_open;
    filling_d = filling;
    closing_d = closing;
    field_d   = field_bit;
    column_d  = column;
    row_d     = row;

    if (restart) begin
      filling_d = 1'b1;
      closing_d = 1'b1;
    end

    if (emit) begin
      if (start) begin
        open_d  = 1'b1;
        field_d = !field_bit;
      end
      if (row_end) begin
        column_d = 9'd0;
        if (field_end) begin
          open_d    = 1'b0;
          filling_d = 1'b0;
          closing_d = 1'b0;
          row_d     = 9'd0;
        end else begin
          filling_d = pad_rows;
          closing_d = pad_rows;
          row_d     = row + 9'd1;
        end
      end else begin
        column_d = column + 9'd1;
        if (early) begin
          filling_d = 1'b1;
        end
        if (beat && head_eof) begin
          closing_d = 1'b1;
        end
      end
    end
  end

  assign learn = !learned && ((emit && beat && (row_end || early)) || restart);

  // vec_ready is registered, so it leaves a place for a beat accepted in
  // this cycle. Filler blocks hold the input off, except for the beat that
  // decides whether a filled row ends the field.
  assign ready_d = !init_busy
                && !(filling_d && have_head)
                && ({1'b0, skid_count} + 4'(vec_ready) <= 4'(SKID_DEPTH - 1));

  // The first field after reset gets field bit 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_open  <= 1'b0;
      filling     <= 1'b0;
      closing     <= 1'b0;
      field_bit   <= 1'b1;
      column      <= 9'd0;
      row         <= 9'd0;
      learned     <= 1'b0;
      row_regions <= 4'd0;
    end else begin
      field_open <= open_d;
      filling    <= filling_d;
      closing    <= closing_d;
      field_bit  <= field_d;
      column     <= column_d;
      row        <= row_d;
      if (learn) begin
        learned     <= 1'b1;
        row_regions <= column[8:5] + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Framed word register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (emit) begin
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  // filler blocks are all zero apart from field and code
  always_ff @(posedge clk) begin
    if (emit) begin
      word       <= filling ? {field_bit, CODE_UNLABELLED, 29'd0} : {field_d, CODE_UNLABELLED, head[28:0]};
      word_eor   <= row_end;
      word_eof   <= field_end;
      word_first <= start;
    end
  end

  // --------------------------------------------------------------------------
  // Protocol error flag
  // --------------------------------------------------------------------------

  // The clear request lasts one axi_clk cycle, two clk cycles. It acts in
  // the first only, so an error in the second is kept.
  logic clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen     <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      clear_seen     <= error_clear;
      protocol_error <= error || (protocol_error && !(error_clear && !clear_seen));
    end
  end

endmodule
