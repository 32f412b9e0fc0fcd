// ============================================================================
// fakeram7_64x28.sv
// Simulation model of the 64 x 28 single-port RAM
// ============================================================================

module fakeram7_64x28 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [0:63];

  // Read data hold while ce_in is low and across a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
