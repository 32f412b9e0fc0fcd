// ============================================================================
// nxu_reset_sync.sv
// Reset synchroniser with test bypass
// ============================================================================

module nxu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_pin_n;
    stage2_n <= stage1_n;
  end

  // Test bypass so that scan patterns control the reset from the pin
  assign rst_n = test_mode ? rst_pin_n : stage2_n;

endmodule
