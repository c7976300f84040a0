// ============================================================================
// mlseg_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module mlseg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Neither flop has a reset pin, so the domain enters and leaves reset on
  // its own clock edge.
  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    sync_n <= meta_n;
  end

  // test bypass
  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
