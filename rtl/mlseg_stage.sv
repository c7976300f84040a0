// ==========================================================================
// mlseg_stage.sv : relabel stage, 3-row window and decision loop
// ==========================================================================

module mlseg_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        adv_next,
  input  logic        init_busy,
  input  logic [8:0]  init_addr,
  input  logic [3:0]  row_regions,
  input  logic [7:0]  cfg_weight,
  input  logic [3:0]  cfg_min_run,
  input  logic [31:0] in_word,
  input  logic        in_eor,
  input  logic        in_eof,
  output logic [31:0] out_word,
  output logic        out_eor,
  output logic        out_eof,
  output logic        tbl_req,
  output logic        tbl_req_field,
  output logic [7:0]  tbl_req_region,
  input  logic        tbl_ack,
  input  logic [44:0] tbl_rdata
);

  localparam logic [31:0] PAD_WORD = 32'h6000_0000;

  // The decision for a block is launched on out_word L + 7 advances after
  // the block was launched on in_word (K = 7). Stage sN registers load N
  // advances after the edge that samples the row-below block of the same
  // column.

  // ------------------------------------------------------------------------
  // Advance and clock gate
  // ------------------------------------------------------------------------

  logic advance;
  logic stage_clk;

  // Each stage keeps its own copy beside its clock gate; without keep,
  // synthesis merges the equal copies of all stages into one register.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= adv_next;
  end

  // The gate stays open during reset, so that the stage's registers see a
  // clock edge while reset is low even when reset was low from power-up.
  logic gate_enable;

  assign gate_enable = advance || !rst_n;

  mlseg_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ------------------------------------------------------------------------
  // Columns and row flags
  // ------------------------------------------------------------------------

  // Row flags describe the centre row, whose words are read in the advances
  // after the row below ends. Columns follow the eor markers of the stream,
  // so the stage needs no row length for addressing.
  logic [8:0] next_column;
  logic [8:0] in_column;
  logic       row_real;
  logic       row_field;
  logic       row_last;
  logic [4:0] row_in_region;
  logic [7:0] region_base;
  logic       after_last;
  logic       row_start;

  assign row_start = row_real && (next_column == 9'd0);

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column   <= 9'd0;
      row_real      <= 1'b0;
      row_field     <= 1'b0;
      row_last      <= 1'b0;
      row_in_region <= 5'd0;
      region_base   <= 8'd0;
      after_last    <= 1'b1;
    end else begin
      next_column <= in_eor ? 9'd0 : next_column + 9'd1;

      if (in_eor) begin
        row_real  <= in_word[30:29] != 2'b11;
        row_field <= in_word[31];
        row_last  <= in_eof;
      end

      if (row_start) begin
        after_last <= row_last;
        if (after_last) begin
          row_in_region <= 5'd0;
          region_base   <= 8'd0;
        end else if (row_in_region == 5'd31) begin
          row_in_region <= 5'd0;
          region_base   <= region_base + 8'd15;
        end else begin
          row_in_region <= row_in_region + 5'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // s0: read issue
  // ------------------------------------------------------------------------

  logic [31:0] incoming;
  logic        real_s0;
  logic        eor_s0;
  logic        eof_s0;
  logic        region_start_s0;
  logic        first_s0;
  logic        field_start_s0;
  logic        field_s0;
  logic        last_row_s0;
  logic [3:0]  group_s0;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_column       <= 9'd511;
      real_s0         <= 1'b0;
      eor_s0          <= 1'b0;
      eof_s0          <= 1'b0;
      region_start_s0 <= 1'b0;
    end else begin
      in_column       <= next_column;
      real_s0         <= row_real;
      eor_s0          <= in_eor;
      eof_s0          <= row_last && in_eor;
      region_start_s0 <= row_real && (next_column[4:0] == 5'd0);
    end
  end

  always_ff @(posedge stage_clk) begin
    incoming       <= in_word;
    first_s0       <= next_column == 9'd0;
    field_start_s0 <= row_start && after_last;
    field_s0       <= row_field;
    last_row_s0    <= row_last;
    group_s0       <= next_column[8:5];
  end

  // ------------------------------------------------------------------------
  // Line buffers
  // ------------------------------------------------------------------------

  // Both buffers are read at next_column on every advance. Buffer 1 takes
  // the incoming word one advance after its column was read, buffer 2 the
  // decided word seven advances after, so no column is read and written in
  // one cycle.
  logic [31:0] line_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] above_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        buffer_write_enable;
  logic [8:0]  line_write_addr;
  logic [31:0] line_write_data;
  logic [8:0]  above_write_addr;
  logic [31:0] above_write_data;
  logic [8:0]  out_column;

  assign buffer_write_enable = advance || init_busy;
  assign line_write_addr     = init_busy ? init_addr : in_column;
  assign line_write_data     = init_busy ? PAD_WORD  : incoming;
  assign above_write_addr    = init_busy ? init_addr : out_column;
  assign above_write_data    = init_busy ? PAD_WORD  : out_word;

  mlseg_sram_lb u_lb1 (
    .clk          (clk),
    .write_enable (buffer_write_enable),
    .write_addr   (line_write_addr),
    .write_data   (line_write_data),
    .read_enable  (advance),
    .read_addr    (next_column),
    .read_data    (line_read_data)
  );

  mlseg_sram_lb u_lb2 (
    .clk          (clk),
    .write_enable (buffer_write_enable),
    .write_addr   (above_write_addr),
    .write_data   (above_write_data),
    .read_enable  (advance),
    .read_addr    (next_column),
    .read_data    (above_read_data)
  );

  // ------------------------------------------------------------------------
  // Table reader
  // ------------------------------------------------------------------------

  // Runs on the free clock, because acknowledges come in any cycle. The
  // following region is requested as soon as the current entry is loaded,
  // so it waits in entry_next long before its first block.
  logic [44:0] entry_next;
  logic        init_busy_last;
  logic        last_group;
  logic        next_field;
  logic [7:0]  next_region;

  assign last_group = group_s0 == (row_regions - 4'd1);

  always_comb begin
    if (!last_group) begin
      next_field  = field_s0;
      next_region = region_base + {4'd0, group_s0} + 8'd1;
    end else if (last_row_s0) begin
      next_field  = !field_s0;
      next_region = 8'd0;
    end else if (row_in_region == 5'd31) begin
      next_field  = field_s0;
      next_region = region_base + 8'd15;
    end else begin
      next_field  = field_s0;
      next_region = region_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy_last <= 1'b0;
      tbl_req        <= 1'b0;
      tbl_req_field  <= 1'b0;
      tbl_req_region <= 8'd0;
    end else begin
      init_busy_last <= init_busy;
      if (init_busy_last && !init_busy) begin
        tbl_req <= 1'b1;
      end else if (advance && region_start_s0) begin
        tbl_req        <= 1'b1;
        tbl_req_field  <= next_field;
        tbl_req_region <= next_region;
      end else if (tbl_ack) begin
        tbl_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_ack)
      entry_next <= tbl_rdata;
  end

  // ------------------------------------------------------------------------
  // s1: read registers
  // ------------------------------------------------------------------------

  // Read data goes straight into line_word and above_right, because the
  // macro leaves little of the cycle.
  logic [31:0] line_word;
  logic [2:0]  above_right;
  logic [44:0] entry;
  logic [2:0]  below_right;
  logic        real_s1;
  logic        eor_s1;
  logic        eof_s1;
  logic        first_s1;
  logic        field_start_s1;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_s1 <= 1'b0;
      eor_s1  <= 1'b0;
      eof_s1  <= 1'b0;
    end else begin
      real_s1 <= real_s0;
      eor_s1  <= eor_s0;
      eof_s1  <= eof_s0;
    end
  end

  always_ff @(posedge stage_clk) begin
    line_word      <= line_read_data;
    above_right    <= above_read_data[31:29];
    below_right    <= incoming[31:29];
    first_s1       <= first_s0;
    field_start_s1 <= field_start_s0;
    if (region_start_s0)
      entry <= entry_next;
  end

  // ------------------------------------------------------------------------
  // s2: window and absolute differences
  // ------------------------------------------------------------------------

  function automatic logic [10:0] abs_difference(input logic [10:0] a, input logic [10:0] b);
    logic [11:0] difference;
    difference = {a[10], a} - {b[10], b};
    abs_difference = difference[11] ? 11'(-difference) : difference[10:0];
  endfunction

  logic [31:0] word_s2;
  logic [2:0]  left_s2;
  logic [2:0]  above_centre;
  logic [2:0]  above_left;
  logic [2:0]  below_centre;
  logic [2:0]  below_left;
  logic [10:0] ax0_s2;
  logic [10:0] ay0_s2;
  logic [10:0] ax1_s2;
  logic [10:0] ay1_s2;
  logic        depth_s2;
  logic        real_s2;
  logic        eor_s2;
  logic        eof_s2;
  logic        first_s2;
  logic        field_start_s2;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_s2 <= 1'b0;
      eor_s2  <= 1'b0;
      eof_s2  <= 1'b0;
    end else begin
      real_s2 <= real_s1;
      eor_s2  <= eor_s1;
      eof_s2  <= eof_s1;
    end
  end

  always_ff @(posedge stage_clk) begin
    word_s2        <= line_word;
    left_s2        <= word_s2[31:29];
    above_centre   <= above_right;
    above_left     <= above_centre;
    below_centre   <= below_right;
    below_left     <= below_centre;
    ax0_s2         <= abs_difference(line_word[10:0],  entry[10:0]);
    ay0_s2         <= abs_difference(line_word[21:11], entry[21:11]);
    ax1_s2         <= abs_difference(line_word[10:0],  entry[32:22]);
    ay1_s2         <= abs_difference(line_word[21:11], entry[43:33]);
    depth_s2       <= entry[44];
    first_s2       <= first_s1;
    field_start_s2 <= field_start_s1;
  end

  // ------------------------------------------------------------------------
  // s3: distances and neighbour counts
  // ------------------------------------------------------------------------

  // Neighbour tags are {field, code}
  logic [6:0] neighbour_bg;
  logic [6:0] neighbour_fg;
  logic [2:0] count_bg;
  logic [2:0] count_fg;
  logic       left_present;
  logic [4:0] balance;

  function automatic logic [1:0] classify(input logic [2:0] tag, input logic field, input logic in_row);
    logic present;
    present = in_row && !tag[1] && (tag[2] == field);
    classify = {present && tag[0], present && !tag[0]};
  endfunction

  always_comb begin
    {neighbour_fg[0], neighbour_bg[0]} = classify(above_left,        word_s2[31], !first_s2);
    {neighbour_fg[1], neighbour_bg[1]} = classify(above_centre,      word_s2[31], 1'b1);
    {neighbour_fg[2], neighbour_bg[2]} = classify(above_right,       word_s2[31], !eor_s2);
    {neighbour_fg[3], neighbour_bg[3]} = classify(line_word[31:29],  word_s2[31], !eor_s2);
    {neighbour_fg[4], neighbour_bg[4]} = classify(below_left,        word_s2[31], !first_s2);
    {neighbour_fg[5], neighbour_bg[5]} = classify(below_centre,      word_s2[31], 1'b1);
    {neighbour_fg[6], neighbour_bg[6]} = classify(below_right,       word_s2[31], !eor_s2);

    count_bg = 3'd0;
    count_fg = 3'd0;
    for (int i = 0; i < 7; i++) begin
      count_bg = count_bg + {2'd0, neighbour_bg[i]};
      count_fg = count_fg + {2'd0, neighbour_fg[i]};
    end

    left_present = !first_s2 && (left_s2[1:0] != 2'b11) && (left_s2[2] == word_s2[31]);
    balance      = {2'd0, count_fg} - {2'd0, count_bg};
  end

  function automatic logic [9:0] saturated_sum(input logic [10:0] a, input logic [10:0] b);
    logic [11:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    saturated_sum = (sum[11:10] != 2'd0) ? 10'd1023 : sum[9:0];
  endfunction

  logic [31:0] word_s3;
  logic [9:0]  s0_s3;
  logic [9:0]  s1_s3;
  logic [4:0]  k0_s3;
  logic [4:0]  k1_s3;
  logic        left_present_s3;
  logic        depth_s3;
  logic        real_s3;
  logic        eor_s3;
  logic        eof_s3;
  logic        field_start_s3;
  logic [7:0]  weight;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_s3 <= 1'b0;
      eor_s3  <= 1'b0;
      eof_s3  <= 1'b0;
    end else begin
      real_s3 <= real_s2;
      eor_s3  <= eor_s2;
      eof_s3  <= eof_s2;
    end
  end

  always_ff @(posedge stage_clk) begin
    word_s3         <= word_s2;
    s0_s3           <= saturated_sum(ax0_s2, ay0_s2);
    s1_s3           <= saturated_sum(ax1_s2, ay1_s2);
    k0_s3           <= balance - {4'd0, left_present};
    k1_s3           <= balance + {4'd0, left_present};
    left_present_s3 <= left_present;
    depth_s3        <= depth_s2;
    field_start_s3  <= field_start_s2;
    if (field_start_s2)
      weight <= cfg_weight;
  end

  // ------------------------------------------------------------------------
  // s4: weighted distances and neighbour terms
  // ------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        product0;
  logic [15:0]        product1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [13:0] term0;
  logic signed [13:0] term1;

  assign product0 = s0_s3 * word_s3[27:22];
  assign product1 = s1_s3 * word_s3[27:22];
  assign term0    = $signed({1'b0, weight}) * $signed(k0_s3);
  assign term1    = $signed({1'b0, weight}) * $signed(k1_s3);

  logic [31:0]        word_s4;
  logic [11:0]        dw0_s4;
  logic [11:0]        dw1_s4;
  logic signed [13:0] p0_s4;
  logic signed [13:0] p1_s4;
  logic               left_present_s4;
  logic               depth_s4;
  logic               real_s4;
  logic               eor_s4;
  logic               eof_s4;
  logic               field_start_s4;
  logic [3:0]         min_run;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_s4 <= 1'b0;
      eor_s4  <= 1'b0;
      eof_s4  <= 1'b0;
    end else begin
      real_s4 <= real_s3;
      eor_s4  <= eor_s3;
      eof_s4  <= eof_s3;
    end
  end

  always_ff @(posedge stage_clk) begin
    word_s4         <= word_s3;
    dw0_s4          <= product0[15:4];
    dw1_s4          <= product1[15:4];
    p0_s4           <= term0;
    p1_s4           <= term1;
    left_present_s4 <= left_present_s3;
    depth_s4        <= depth_s3;
    field_start_s4  <= field_start_s3;
  end

  // ------------------------------------------------------------------------
  // s5: candidate planes
  // ------------------------------------------------------------------------

  // Margins are cost_bg - cost_fg for a left neighbour in plane 0 and in
  // plane 1. A positive margin picks the foreground plane.
  logic [11:0]        dw_bg;
  logic [11:0]        dw_fg;
  logic signed [14:0] margin0;
  logic signed [14:0] margin1;

  assign dw_bg   = depth_s4 ? dw1_s4 : dw0_s4;
  assign dw_fg   = depth_s4 ? dw0_s4 : dw1_s4;
  assign margin0 = $signed({3'd0, dw_bg}) - $signed({3'd0, dw_fg}) + 15'(p0_s4);
  assign margin1 = $signed({3'd0, dw_bg}) - $signed({3'd0, dw_fg}) + 15'(p1_s4);

  logic [31:0] word_s5;
  logic        pick0_s5;
  logic        pick1_s5;
  logic        left_present_s5;
  logic        real_s5;
  logic        eor_s5;
  logic        eof_s5;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_s5 <= 1'b0;
      eor_s5  <= 1'b0;
      eof_s5  <= 1'b0;
    end else begin
      real_s5 <= real_s4;
      eor_s5  <= eor_s4;
      eof_s5  <= eof_s4;
    end
  end

  always_ff @(posedge stage_clk) begin
    word_s5         <= word_s4;
    pick0_s5        <= margin0 > 15'sd0;
    pick1_s5        <= margin1 > 15'sd0;
    left_present_s5 <= left_present_s4;
    if (field_start_s4)
      min_run <= cfg_min_run;
  end

  // ------------------------------------------------------------------------
  // s6: decision loop
  // ------------------------------------------------------------------------

  // Only the select on the left plane, the minimum-run hold and the run
  // update close in this cycle. Words of a padding row leave as the padding
  // word whatever the buffer returned, which keeps the irregular rows after
  // a reset from ever carrying a block. out_column starts seven columns
  // behind next_column, the distance it keeps inside every row, so the first
  // row after a reset does not write the column being read either.
  logic       plane_left;
  logic [3:0] run_left;
  logic       pick;
  logic       hold;
  logic       plane;
  logic [3:0] run;
  logic       pass;

  always_comb begin
    pick  = plane_left ? pick1_s5 : pick0_s5;
    hold  = left_present_s5 && (pick != plane_left) && (run_left < min_run);
    plane = hold ? plane_left : pick;
    if (left_present_s5 && (plane == plane_left))
      run = (run_left == 4'd15) ? 4'd15 : run_left + 4'd1;
    else
      run = 4'd1;
    pass = word_s5[30:29] == 2'b11;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word   <= PAD_WORD;
      out_eor    <= 1'b0;
      out_eof    <= 1'b0;
      out_column <= 9'd505;
      plane_left <= 1'b0;
      run_left   <= 4'd0;
    end else begin
      if (!real_s5)
        out_word <= PAD_WORD;
      else if (pass)
        out_word <= word_s5;
      else
        out_word <= {word_s5[31], 1'b0, plane, word_s5[28:0]};
      out_eor    <= eor_s5;
      out_eof    <= eof_s5;
      out_column <= out_eor ? 9'd0 : out_column + 9'd1;
      plane_left <= plane;
      run_left   <= run;
    end
  end

endmodule
