// ============================================================================
// nxu_clock_gate.sv
// Integrated clock gate wrapper, sized by load
// ============================================================================

module nxu_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // DRIVE follows the group's load: 1 up to about 10 flops, 2 up to 16,
  // 3 up to 24, 4 up to 32 and 5 beyond, to hold the clock slew limit.
  if (DRIVE <= 1) begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
  end else begin : g_x5
    ICGx5_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
  end

endmodule
