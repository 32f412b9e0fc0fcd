// ============================================================================
// fakeram_256x128.sv
// Formal stand-in for the list macro, free read data
// ============================================================================

// The proofs check the pins, so the array is left out. The read data are
// left undriven, and the proof script makes them free in every step.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

endmodule
