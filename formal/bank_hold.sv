// ============================================================================
// bank_hold.sv
// Harness of the bank freeze-hold proof
// ============================================================================

module bank_hold
  import nxu_pkg::*;
(
  input logic formal_clk
);

  // ==========================================================================
  // Time base
  // ==========================================================================

  // bank_hold.tcl turns the flops on formal_clk into flops of the solver's
  // own step, so one step is half an xclk period.
  logic xclk = 1'b0;

  always_ff @(posedge formal_clk) begin
    xclk <= ~xclk;
  end

  // ==========================================================================
  // Bank inputs
  // ==========================================================================

  typedef struct packed {
    logic                   xrst_n;
    logic                   frz;
    logic                   idle;
    logic                   tx_vld;
    logic [PTR_BITS-1:0]    tx_ptr;
    logic [ROW_BITS-1:0]    tx_row;
    logic                   rx_vld;
    logic [PTR_BITS-1:0]    rx_ptr;
    logic [LANES-1:0]       rx_bits;
    logic [ROW_BITS-1:0]    rx_row;
    logic                   cfg_req;
    logic                   clu_ld_vld;
    logic [WORD_BITS-1:0]   clu_ld_data;
    logic                   clu_ul_rdy;
    logic                   clu_reset;
    logic                   scan_en;
    logic [BANK_CHAINS-1:0] scan_in;
  } bank_inputs_t;

  typedef struct packed {
    logic                   wr;
    logic [1:0]             space;
    logic [PTR_BITS-1:0]    index;
    logic [2:0]             word;
    logic [31:0]            wdata;
  } cfg_fields_t;

  // The free values are left undriven, and bank_hold.tcl makes every
  // undefined value free in every step. They load at each rising xclk edge
  // like the outputs of the top's flops.
  bank_inputs_t free_inputs;
  cfg_fields_t  free_fields;
  bank_inputs_t in;
  cfg_fields_t  cfg;

  always_ff @(posedge xclk) begin
    in  <= free_inputs;
    cfg <= free_fields;
  end

  // ==========================================================================
  // Bank
  // ==========================================================================

  logic [LANES-1:0]       gth_bits;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic                   clu_ld_rdy;
  logic [WORD_BITS-1:0]   clu_ul_data;
  logic                   clu_ul_vld;
  logic [BANK_CHAINS-1:0] scan_out;

  nxu_bank dut (
    .xclk        (xclk),
    .xrst_n      (in.xrst_n),
    .frz         (in.frz),
    .idle        (in.idle),
    .tx_vld      (in.tx_vld),
    .tx_ptr      (in.tx_ptr),
    .tx_row      (in.tx_row),
    .gth_bits    (gth_bits),
    .rx_vld      (in.rx_vld),
    .rx_ptr      (in.rx_ptr),
    .rx_bits     (in.rx_bits),
    .rx_row      (in.rx_row),
    .cfg_req     (in.cfg_req),
    .cfg_wr      (cfg.wr),
    .cfg_space   (cfg.space),
    .cfg_index   (cfg.index),
    .cfg_word    (cfg.word),
    .cfg_wdata   (cfg.wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .clu_ld_data (in.clu_ld_data),
    .clu_ld_vld  (in.clu_ld_vld),
    .clu_ld_rdy  (clu_ld_rdy),
    .clu_ul_data (clu_ul_data),
    .clu_ul_vld  (clu_ul_vld),
    .clu_ul_rdy  (in.clu_ul_rdy),
    .clu_reset   (in.clu_reset),
    .scan_en     (in.scan_en),
    .scan_in     (in.scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // What the top guarantees
  // ==========================================================================

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge xclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!in.xrst_n);
    end
  end

  // One configuration request at a time, fields stable until cfg_ack
  logic        cfg_busy = 1'b0;
  cfg_fields_t cfg_held;

  always_ff @(posedge xclk) begin
    cfg_busy <= in.xrst_n & (in.cfg_req | cfg_busy) & ~cfg_ack;
    if (in.cfg_req) begin
      cfg_held <= cfg;
    end
  end

  always_comb begin
    if (cfg_busy) begin
      assume (!in.cfg_req);
      assume (cfg == cfg_held);
    end
  end

  // Freeze only while running or frozen, and CLU_RESET only while idle.
  // OPEN leaves idle at least two edges before t0, and the first cycle that
  // can freeze is the one after t0.
  logic [1:0] idle_before;

  always_ff @(posedge xclk) begin
    idle_before <= {idle_before[0], in.idle};
  end

  always_comb begin
    if (in.frz) begin
      assume (!in.idle && idle_before == '0);
    end
    if (in.clu_reset) begin
      assume (in.idle);
    end
  end

  // ==========================================================================
  // Check conditions
  // ==========================================================================

  logic                cfg_in_flight;
  logic                cfg_write;
  logic                cfg_value_read;
  logic                cfg_list_read;
  logic [PTR_BITS-1:0] cfg_index;
  logic                macro_check;
  logic                hold_check = 1'b0;
  logic                readback_check = 1'b0;

  assign cfg_in_flight  = in.cfg_req | cfg_busy;
  assign cfg_write      = cfg_in_flight & cfg.wr;
  assign cfg_value_read = cfg_in_flight & ~cfg.wr & (cfg.space == SPACE_VALUE);
  assign cfg_list_read  = cfg_in_flight & ~cfg.wr & (cfg.space != SPACE_VALUE);
  assign cfg_index      = cfg.index;

  // Macro pins in a frozen cycle
  assign macro_check = in.xrst_n & in.frz & ~in.scan_en & ~cfg_write;

  // Flops after the edge that closes a frozen cycle, with no configuration
  // request or with reads only. The checks are written by bank_hold.tcl, one
  // for every flop and macro that it finds.
  always_ff @(posedge xclk) begin
    hold_check     <= in.xrst_n & in.frz & ~in.scan_en & ~cfg_in_flight;
    readback_check <= in.xrst_n & in.frz & ~in.scan_en & ~cfg_write;
  end

  `include "bank_hold_checks.svh"

  // ==========================================================================
  // Reachability
  // ==========================================================================

  // Freeze with steps in every stage, and a value readback while frozen
  logic [1:0] steps_in_flight = '0;

  always_ff @(posedge xclk) begin
    if (in.xrst_n && in.tx_vld && in.rx_vld && !in.frz && !in.idle) begin
      steps_in_flight <= steps_in_flight + (steps_in_flight != 2'd3);
    end else if (!in.frz) begin
      steps_in_flight <= '0;
    end
  end

  always_comb begin
    freeze_full: cover (hold_check && steps_in_flight == 2'd3);
    frozen_readback: cover (macro_check && cfg_value_read && cfg_ack && started);
  end

endmodule
