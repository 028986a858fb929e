// ============================================================================
// rpe_reset_sync.sv : reset synchronizer for one clock domain
// ============================================================================

module rpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_port_n,
  output logic rst_core_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  // The chain has no reset, so assertion is synchronized as well as release.
  // The clock must run for at least four cycles while rst_n_in is low.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  // Scan bypass
  assign rst_port_n = test_mode ? rst_n_in : stage2_q;
  assign rst_core_n = test_mode ? rst_n_in : stage4_q;

endmodule
