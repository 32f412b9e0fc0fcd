// ============================================================================
// nxu_dsw.sv
// Dimension switch, aligned-word register and trigger compare
// ============================================================================

module nxu_dsw
  import nxu_pkg::*;
(
  input  logic                            xclk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Schedule control
  input  logic                            freeze,
  input  logic                            cmd_abort,
  input  logic                            link_open,
  input  logic                            flush,
  input  logic [DIMS-1:0]                 read_select,
  input  logic                            tx_vld,
  input  logic [DIM_BITS-1:0]             tx_dim,

  // Trigger
  input  logic [WORD_BITS-1:0]            trig_value,
  input  logic [WORD_BITS-1:0]            trig_mask,

  // Gathered word from the banks, send edge 3
  input  logic [WORD_BITS-1:0]            gth_bits,

  // Links
  input  logic [DIMS-1:0][WORD_BITS-1:0]  lnk_rx_data,
  input  logic [DIMS-1:0]                 lnk_rx_vld,
  output logic [DIMS-1:0][WORD_BITS-1:0]  lnk_tx_data,
  output logic [DIMS-1:0]                 lnk_tx_vld,

  // Aligned word, receive edge 0
  output logic [WORD_BITS-1:0]            aw_data,
  output logic                            aw_vld,
  output logic                            trig_hit_q,

  // Status events
  output logic [DIMS-1:0]                 rx_overflow,
  output logic [DIMS-1:0]                 rx_missing
);

  localparam int HALF = WORD_BITS / 2;

  logic reset;

  assign reset = ~rst_n;

  // ==========================================================================
  // Send pipeline
  // ==========================================================================

  // Valid and dimension of the step at send edges 1 to 3
  logic [2:0]                send_vld_q;
  logic [2:0][DIM_BITS-1:0]  send_dim_q;
  logic                      send_en;
  logic                      send_clk;
  logic [DIMS-1:0]           send;

  assign send_en = reset | cmd_abort | (~freeze & (tx_vld | (send_vld_q != '0)));

  nxu_clock_gate #(.DRIVE(1)) u_gate_send (
    .clk     (xclk),
    .en      (send_en),
    .test_en (scan_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (reset || cmd_abort) begin
      send_vld_q <= '0;
    end else begin
      send_vld_q <= {send_vld_q[1:0], tx_vld};
    end
    send_dim_q <= {send_dim_q[1:0], tx_dim};
  end

  for (genvar d = 0; d < DIMS; d++) begin : g_send
    assign send[d] = ~freeze & ~cmd_abort & send_vld_q[2] & (send_dim_q[2] == DIM_BITS'(d));
  end

  // ==========================================================================
  // Links
  // ==========================================================================

  logic [DIMS-1:0]                 read;
  logic [DIMS-1:0][WORD_BITS-1:0]  word;
  logic [DIMS-1:0]                 has_word;
  logic [DIMS-1:0][WORD_BITS-1:0]  word_masked;

  for (genvar d = 0; d < DIMS; d++) begin : g_link
    assign read[d]        = ~freeze & ~cmd_abort & read_select[d];
    assign word_masked[d] = word[d] & {WORD_BITS{read_select[d]}};

    nxu_dsw_link u_link (
      .xclk       (xclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .link_open  (link_open),
      .flush      (flush),
      .read       (read[d]),
      .send       (send[d]),
      .gth_bits   (gth_bits),
      .rx_data    (lnk_rx_data[d]),
      .rx_vld     (lnk_rx_vld[d]),
      .tx_data    (lnk_tx_data[d]),
      .tx_vld     (lnk_tx_vld[d]),
      .word       (word[d]),
      .has_word   (has_word[d]),
      .overflow_q (rx_overflow[d]),
      .missing_q  (rx_missing[d])
    );
  end

  // ==========================================================================
  // Aligned word and trigger compare
  // ==========================================================================

  logic [WORD_BITS-1:0] word_selected;
  logic                 word_taken;
  logic                 trig_match;

  assign word_selected = word_masked[0] | word_masked[1] | word_masked[2] | word_masked[3];
  assign word_taken    = ~cmd_abort & ((read_select & has_word) != '0);
  assign trig_match    = ((word_selected ^ trig_value) & trig_mask) == '0;

  // Aligned word, loaded only when a word is taken
  logic [HALF-1:0] aligned_low_q;
  logic [HALF-1:0] aligned_high_q;
  logic            aligned_en;
  logic            aligned_low_clk;
  logic            aligned_high_clk;

  assign aligned_en = reset | (~freeze & word_taken);

  // DRIVE 5 on the upper half holds the invalid flag that the ECO adds
  nxu_clock_gate #(.DRIVE(4)) u_gate_aligned_low (
    .clk     (xclk),
    .en      (aligned_en),
    .test_en (scan_en),
    .gclk    (aligned_low_clk)
  );

  nxu_clock_gate #(.DRIVE(5)) u_gate_aligned_high (
    .clk     (xclk),
    .en      (aligned_en),
    .test_en (scan_en),
    .gclk    (aligned_high_clk)
  );

  always_ff @(posedge aligned_low_clk) begin
    aligned_low_q <= word_selected[HALF-1:0] & {HALF{rst_n}};
  end

  always_ff @(posedge aligned_high_clk) begin
    aligned_high_q <= word_selected[WORD_BITS-1:HALF] & {HALF{rst_n}};
  end

  assign aw_data = {aligned_high_q, aligned_low_q};

  // Flags, loaded at every edge that is not frozen
  logic flag_en;
  logic flag_clk;

  assign flag_en = reset | cmd_abort | (~freeze & ((read_select != '0) | aw_vld));

  nxu_clock_gate #(.DRIVE(1)) u_gate_flag (
    .clk     (xclk),
    .en      (flag_en),
    .test_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    aw_vld     <= rst_n & word_taken;
    trig_hit_q <= rst_n & word_taken & trig_match;
  end

endmodule
