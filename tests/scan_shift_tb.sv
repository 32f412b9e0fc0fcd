// ============================================================================
// scan_shift_tb.sv
// Shift of a known pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, LONGEST, LENGTHS and PARITIES, traced from the netlist
  `include "scan_chains.svh"

  localparam int TAIL   = 64;
  localparam int CYCLES = LONGEST + TAIL;

  // Shift clock at 100 MHz
  logic clock = 1'b0;

  always #5 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  nxu_top dut (
    .xclk      (clock),
    .hclk      (clock),
    .xrst_n    (1'b1),
    .hrst_n    (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  nxu_bank dut (
    .xclk     (clock),
    .xrst_n   (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  logic [CHAINS-1:0] pattern [CYCLES];
  int                compared [CHAINS];
  int                errors = 0;
  int                seed   = 17;

  // Every SDFH stage drives QN, so a chain returns its pattern inverted
  // once for each stage and each inverter on its path.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'($random(seed));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
    end

    // Inputs change and outputs are read at falling edges
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   length;
        logic expected;

        length = int'(LENGTHS[chain * 16 +: 16]);
        if (cycle >= length) begin
          expected = pattern[cycle - length][chain] ^ PARITIES[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("chain %0d: bit %0d out of %0d flops is %b, not %b", chain, cycle - length, length,
                       scan_out[chain], expected);
            end
          end
          compared[chain]++;
        end
      end
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, int'(LENGTHS[chain * 16 +: 16]), compared[chain]);
    end
    if (errors == 0) begin
      $display("scan_shift: PASS, %0d chains, every pattern out after its chain length", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d bits differ", errors);
    end
    $finish;
  end

endmodule
