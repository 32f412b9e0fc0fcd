// ============================================================================
// nxu_sync.sv
// Two-stage synchroniser for level signals
// ============================================================================

module nxu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // No reset on the stages: each resetting domain holds its reset for many
  // more cycles than the two stages need to flush.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
