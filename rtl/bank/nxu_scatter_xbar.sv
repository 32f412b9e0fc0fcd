// ============================================================================
// nxu_scatter_xbar.sv
// Scatter crossbar, received bits to window positions
// ============================================================================

module nxu_scatter_xbar
  import nxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [LANES-1:0]     bits,
  input  logic [LIST_BITS-1:0] selects,
  output logic [WINDOW-1:0]    data,
  output logic [WINDOW-1:0]    mask
);

  localparam int HALF_BITS = SELECT_BITS / 2;
  localparam int HALF_SIZE = 2 ** HALF_BITS;
  localparam int SLICES    = 16;
  localparam int SLICE     = WINDOW / SLICES;

  // --------------------------------------------------------------------------
  // Lane decode
  // --------------------------------------------------------------------------

  // Each lane's position is the AND of two 16-line decodes of its select.
  logic [WINDOW-1:0] hit [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SELECT_BITS-1:0] select;
    logic [HALF_SIZE-1:0]   upper;
    logic [HALF_SIZE-1:0]   lower;

    assign select = selects[lane * SELECT_BITS +: SELECT_BITS];

    for (genvar code = 0; code < HALF_SIZE; code++) begin : g_code
      assign upper[code] = (select[SELECT_BITS-1:HALF_BITS] == HALF_BITS'(code));
      assign lower[code] = (select[HALF_BITS-1:0] == HALF_BITS'(code));
    end

    for (genvar position = 0; position < WINDOW; position++) begin : g_position
      assign hit[lane][position] = upper[position / HALF_SIZE] & lower[position % HALF_SIZE];
    end
  end

  // --------------------------------------------------------------------------
  // Lane priority
  // --------------------------------------------------------------------------

  // The higher of two lanes on one position wins. A lane is dropped when a
  // higher lane carries the same select, so each position keeps at most one
  // driving lane and its data is a plain OR.
  logic [LANES-1:0] drive;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_priority
    logic [LANES-1:0] shadowed;

    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other > lane) begin : g_higher
        assign shadowed[other] = (selects[other * SELECT_BITS +: SELECT_BITS] == selects[lane * SELECT_BITS +: SELECT_BITS]);
      end else begin : g_lower
        assign shadowed[other] = 1'b0;
      end
    end

    assign drive[lane] = bits[lane] & ~|shadowed;
  end

  // --------------------------------------------------------------------------
  // Position merge
  // --------------------------------------------------------------------------

  logic [WINDOW-1:0] next_data;
  logic [WINDOW-1:0] next_mask;

  for (genvar position = 0; position < WINDOW; position++) begin : g_merge
    logic [LANES-1:0] hits;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      assign hits[lane] = hit[lane][position];
    end

    assign next_mask[position] = |hits;
    assign next_data[position] = |(hits & drive);
  end

  // --------------------------------------------------------------------------
  // Edge 2 registers
  // --------------------------------------------------------------------------

  // One gate per slice of 16 positions, data and mask
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic             gclk;
    logic [SLICE-1:0] data_q;
    logic [SLICE-1:0] mask_q;

    nxu_clock_gate #(
      .DRIVE (4)
    ) u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= next_data[slice * SLICE +: SLICE];
      mask_q <= next_mask[slice * SLICE +: SLICE];
    end

    assign data[slice * SLICE +: SLICE] = data_q;
    assign mask[slice * SLICE +: SLICE] = mask_q;
  end

endmodule
