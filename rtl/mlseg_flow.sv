// ============================================================================
// mlseg_flow.sv : initialization, advance enable and padded drain
// ============================================================================

module mlseg_flow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        word_eor,
  input  logic        word_eof,
  input  logic        word_first,
  output logic        word_take,
  input  logic [3:0]  row_regions,
  input  logic        out_room,
  input  logic        out_eof,
  input  logic [7:0]  reg_weight,
  input  logic [3:0]  reg_min_run,
  input  logic [5:0]  reg_conf_min,
  output logic        adv_next,
  output logic        init_busy,
  output logic [8:0]  init_addr,
  output logic        init_done,
  output logic [31:0] entry_word,
  output logic        entry_eor,
  output logic        entry_eof,
  output logic [7:0]  cfg_weight,
  output logic [3:0]  cfg_min_run,
  output logic [5:0]  cfg_conf_min
);

  localparam logic [31:0] PADDING_WORD = {1'b0, 2'd3, 29'd0};

  // --------------------------------------------------------------------------
  // Initialization sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= 9'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 9'd1;
      if (init_addr == 9'd511) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign init_done = !init_busy;

  // --------------------------------------------------------------------------
  // Entry register source
  // --------------------------------------------------------------------------

  // The entry register holds the next word for stage 1 and is refilled when
  // it is empty or consumed by an advance, from the framed word or from a
  // padding row. An advance is only scheduled for a valid entry, so nothing
  // but stream words ever reaches stage 1, even right after reset.
  logic       advance;
  logic       entry_valid;
  logic       entry_first;
  logic       drain;
  logic       pad_active;
  logic [8:0] pad_column;
  logic       load;
  logic       pad_start;
  logic       take_pad;
  logic       pad_last;

  assign load      = !entry_valid || advance;
  assign word_take = load && !pad_active && word_valid;
  assign pad_start = load && !pad_active && !word_valid && drain;
  assign take_pad  = load && (pad_active || pad_start);
  assign pad_last  = pad_column == {row_regions - 4'd1, 5'h1f};

  // --------------------------------------------------------------------------
  // Drain and padding rows
  // --------------------------------------------------------------------------

  // Padding may start while the last field's eof word is still in the
  // cascade and no later field has entered. A started row always runs to L.
  logic drain_d;
  logic pad_active_d;
  logic entry_valid_d;

  always_comb begin
    drain_d = drain;
    if (word_take && word_eof) begin
      drain_d = 1'b1;
    end else if ((word_take && word_first) || out_eof) begin
      drain_d = 1'b0;
    end
  end

  assign pad_active_d  = take_pad ? !pad_last : pad_active;
  assign entry_valid_d = (entry_valid && !advance) || word_take || take_pad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain       <= 1'b0;
      pad_active  <= 1'b0;
      pad_column  <= 9'd0;
      entry_valid <= 1'b0;
    end else begin
      drain       <= drain_d;
      pad_active  <= pad_active_d;
      entry_valid <= entry_valid_d;
      if (take_pad) begin
        pad_column <= pad_last ? 9'd0 : pad_column + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      entry_word  <= word;
      entry_eor   <= word_eor;
      entry_eof   <= word_eof;
      entry_first <= word_first;
    end else if (take_pad) begin
      entry_word  <= PADDING_WORD;
      entry_eor   <= pad_last;
      entry_eof   <= 1'b0;
      entry_first <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Advance enable
  // --------------------------------------------------------------------------

  // The next advance needs a word in the entry register after this edge and
  // room in the output FIFO for every word in flight.
  assign adv_next = !init_busy && out_room && entry_valid_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= adv_next;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  // Taken on the edge at which stage 1 samples the field's first block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_weight   <= 8'h10;
      cfg_min_run  <= 4'd2;
      cfg_conf_min <= 6'd1;
    end else if (advance && entry_first) begin
      cfg_weight   <= reg_weight;
      cfg_min_run  <= reg_min_run;
      cfg_conf_min <= reg_conf_min;
    end
  end

endmodule
