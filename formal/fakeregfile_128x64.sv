// ============================================================================
// fakeregfile_128x64.sv
// Formal stand-in for the value macro, free read data
// ============================================================================

// The proofs check the pins, so the array is left out. The read data are
// left undriven, and the proof script makes them free in every step.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

endmodule
