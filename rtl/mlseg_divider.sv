// ============================================================================
// mlseg_divider.sv : sequential divider of the region-row pass
// ============================================================================

module mlseg_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [20:0] dividend,
  input  logic [10:0] divisor,
  output logic        done,
  output logic [10:0] quotient
);

  logic        busy;
  logic        negative;
  logic [4:0]  step;
  logic [20:0] magnitude;
  logic [9:0]  remainder;
  logic [10:0] divisor_held;
  logic [9:0]  partial;

  // --------------------------------------------------------------------------
  // One quotient bit a cycle
  // --------------------------------------------------------------------------

  // The remainder stays below the divisor (at most 1,024), so ten bits hold
  // it and eleven bits hold the shifted trial.
  logic [10:0] shifted;
  logic [9:0]  difference;
  logic        fits;
  logic [10:0] partial_next;
  logic        last_step;

  assign shifted      = {remainder, magnitude[20]};
  assign fits         = shifted >= divisor_held;
  assign difference   = 10'(shifted - divisor_held);
  assign partial_next = {partial, fits};

  assign last_step = busy && (step == 5'd20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_step;
      if (start) begin
        busy <= 1'b1;
      end else if (last_step) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      negative     <= dividend[20];
      magnitude    <= dividend[20] ? 21'(-dividend) : dividend;
      remainder    <= 10'd0;
      divisor_held <= divisor;
      partial      <= 10'd0;
      step         <= 5'd0;
    end else if (busy) begin
      magnitude <= {magnitude[19:0], 1'b0};
      remainder <= fits ? difference : shifted[9:0];
      partial   <= partial_next[9:0];
      step      <= step + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Result, truncated toward zero
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (last_step) begin
      quotient <= negative ? 11'(-partial_next) : partial_next;
    end
  end

endmodule
