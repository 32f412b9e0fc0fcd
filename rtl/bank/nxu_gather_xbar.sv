// ============================================================================
// nxu_gather_xbar.sv
// Gather crossbar, 16 window bits per step
// ============================================================================

module nxu_gather_xbar
  import nxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [WINDOW-1:0]    window,
  input  logic [LIST_BITS-1:0] selects,
  output logic [LANES-1:0]     bits
);

  localparam int LEAVES = 2 ** SELECT_BITS;

  // Balanced tree of 2:1 selects, one level per select bit from bit 0
  function automatic logic pick(
    input logic [LEAVES-1:0]      leaves,
    input logic [SELECT_BITS-1:0] select
  );
    logic [LEAVES-1:0] stage;
    int                level;
    stage = leaves;
    level = 0;
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        stage[index] = select[level] ? stage[2 * index + 1] : stage[2 * index];
      end
      level++;
    end
    return stage[0];
  endfunction

  // Lane selects
  logic [LEAVES-1:0] leaves;
  logic [LANES-1:0]  picked;

  assign leaves = LEAVES'(window);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign picked[lane] = pick(leaves, selects[lane * SELECT_BITS +: SELECT_BITS]);
  end

  // Edge 3 register
  logic gclk;

  nxu_clock_gate #(
    .DRIVE (2)
  ) u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    bits <= picked;
  end

endmodule
