// ============================================================================
// freeze_flags.sv
// Harness of the freeze flag proof
// ============================================================================

module freeze_flags
  import nxu_pkg::*;
(
  input logic formal_clk
);

  // ==========================================================================
  // Time base
  // ==========================================================================

  // The script turns the flops on formal_clk into flops of the solver's own
  // step, so one step is half an xclk period.
  logic xclk = 1'b0;

  always_ff @(posedge formal_clk) begin
    xclk <= ~xclk;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  typedef struct packed {
    logic                           rst_n;
    logic                           lnk_start;
    logic                           cmd_open;
    logic                           cmd_abort;
    logic [WORD_BITS-1:0]           gth_bits;
    logic [DIMS-1:0][WORD_BITS-1:0] lnk_rx_data;
    logic [DIMS-1:0]                lnk_rx_vld;
  } control_t;

  typedef struct packed {
    logic [DIMS-1:0][STEP_BITS:0]   steps;
    logic [PTR_BITS-1:0]            break_ptr;
    logic [RX_WAIT_BITS-1:0]        rx_wait;
    logic                           trig_en;
    logic                           bp_en;
    logic [WORD_BITS-1:0]           trig_value;
    logic [WORD_BITS-1:0]           trig_mask;
  } config_t;

  // The free values are left undriven, and the script makes every undefined
  // value free in every step. They load at rising xclk edges, and the
  // configuration loads only at an edge that closes an idle cycle, as the
  // register block allows writes of CTRL, STEPS, BREAK, TRIG and MASK only
  // while idle.
  control_t free_control;
  config_t  free_config;
  control_t in;
  config_t  cfg;
  logic     idle;

  always_ff @(posedge xclk) begin
    in <= free_control;
    if (idle) begin
      cfg <= free_config;
    end
  end

  // ==========================================================================
  // Sequencer and dimension switch, joined as in nxu_top
  // ==========================================================================

  logic                           ready;
  logic                           run;
  logic                           frozen;
  logic                           link_open;
  logic                           flush;
  logic                           done_set;
  logic                           tx_vld;
  logic [PTR_BITS-1:0]            tx_ptr;
  logic                           bp_hit;
  logic [DIMS-1:0]                read_select;
  logic [PTR_BITS-1:0]            rx_ptr;
  logic                           freeze;
  logic [DIMS-1:0][WORD_BITS-1:0] lnk_tx_data;
  logic [DIMS-1:0]                lnk_tx_vld;
  logic [WORD_BITS-1:0]           aw_data;
  logic                           aw_vld;
  logic                           trig_hit;
  logic [DIMS-1:0]                rx_overflow;
  logic [DIMS-1:0]                rx_missing;

  // Functional mode only: in shift mode the flops take scan data.
  nxu_seq u_seq (
    .xclk          (xclk),
    .rst_n         (in.rst_n),
    .scan_en       (1'b0),
    .lnk_start     (in.lnk_start),
    .cmd_open      (in.cmd_open),
    .cmd_abort     (in.cmd_abort),
    .steps         (cfg.steps),
    .break_ptr     (cfg.break_ptr),
    .rx_wait       (cfg.rx_wait),
    .trig_en       (cfg.trig_en),
    .bp_en         (cfg.bp_en),
    .trig_hit_q    (trig_hit),
    .ready_q       (ready),
    .run_q         (run),
    .frozen_q      (frozen),
    .idle          (idle),
    .link_open     (link_open),
    .flush         (flush),
    .done_set      (done_set),
    .tx_vld_q      (tx_vld),
    .tx_ptr_q      (tx_ptr),
    .bp_hit_q      (bp_hit),
    .read_select_q (read_select),
    .rx_ptr_q      (rx_ptr),
    .freeze        (freeze)
  );

  nxu_dsw u_dsw (
    .xclk        (xclk),
    .rst_n       (in.rst_n),
    .scan_en     (1'b0),
    .freeze      (freeze),
    .cmd_abort   (in.cmd_abort),
    .link_open   (link_open),
    .flush       (flush),
    .read_select (read_select),
    .tx_vld      (tx_vld),
    .tx_dim      (tx_ptr[PTR_BITS-1:STEP_BITS]),
    .trig_value  (cfg.trig_value),
    .trig_mask   (cfg.trig_mask),
    .gth_bits    (in.gth_bits),
    .lnk_rx_data (in.lnk_rx_data),
    .lnk_rx_vld  (in.lnk_rx_vld),
    .lnk_tx_data (lnk_tx_data),
    .lnk_tx_vld  (lnk_tx_vld),
    .aw_data     (aw_data),
    .aw_vld      (aw_vld),
    .trig_hit_q  (trig_hit),
    .rx_overflow (rx_overflow),
    .rx_missing  (rx_missing)
  );

  // ==========================================================================
  // What the register block guarantees
  // ==========================================================================

  // Reset in the first cycle, OPEN only while idle
  logic started = 1'b0;

  always_ff @(posedge xclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!in.rst_n);
    end
    if (in.cmd_open) begin
      assume (idle);
    end
  end

  // Step counts above 64 are refused.
  always_comb begin
    for (int d = 0; d < DIMS; d++) begin
      assume (cfg.steps[d] <= (STEP_BITS + 1)'(MAX_STEPS));
    end
  end

  // ==========================================================================
  // Flags and freeze term
  // ==========================================================================

  logic out_of_reset;
  logic trig_compare;
  logic bp_compare;

  assign out_of_reset = started & in.rst_n;
  assign trig_compare = aw_vld & (((aw_data ^ cfg.trig_value) & cfg.trig_mask) == '0);
  assign bp_compare   = tx_vld & (tx_ptr == cfg.break_ptr);

  always_comb begin
    if (out_of_reset) begin
      trig_flag: assert (trig_hit == trig_compare);
      bp_flag: assert (bp_hit == bp_compare);
      freeze_term: assert (u_seq.frz == (run & ((cfg.trig_en & trig_hit) | (cfg.bp_en & bp_hit))));
      freeze_latch: assert (freeze == (u_seq.frz | frozen));
    end
  end

  // ==========================================================================
  // Sequencer invariants for the induction
  // ==========================================================================

  // Pointers in schedule order compare as numbers, because dimensions run
  // in order and steps count up inside a dimension.
  function automatic logic in_schedule(input logic [PTR_BITS-1:0] pointer);
    return {1'b0, pointer[STEP_BITS-1:0]} < cfg.steps[pointer[PTR_BITS-1:STEP_BITS]];
  endfunction

  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] first_ptr;
  logic [4:0]          wait_count;
  logic [2:0]          done;
  logic [4:0]          wait_start;
  logic                reading;

  assign read_ptr   = u_seq.read_ptr_q;
  assign first_ptr  = u_seq.first[PTR_BITS-1:0];
  assign wait_count = u_seq.wait_q;
  assign done       = u_seq.done_q;
  assign wait_start = 5'(READ_DELAY - 1) + 5'(cfg.rx_wait);
  assign reading    = read_select != '0;

  always_comb begin
    if (out_of_reset) begin
      // Nothing moves outside the running state
      ready_or_run: assert (!(ready && run));
      run_has_steps: assert (!run || u_seq.first[PTR_BITS]);
      rest_when_stopped: assert (run || (!reading && wait_count == '0 && done == '0 && !frozen && !aw_vld && !tx_vld && !bp_hit));

      // Receive side: wait count, then reads, then the completion count
      wait_range: assert (wait_count <= wait_start);
      read_after_wait: assert (!reading || wait_count == '0);
      done_single: assert ((done & (done - 1'b1)) == '0);
      done_after_reads: assert (done == '0 || (!reading && wait_count == '0 && !tx_vld));
      read_pointer: assert (!reading || (in_schedule(read_ptr) && read_select == (DIMS'(1) << read_ptr[PTR_BITS-1:STEP_BITS])));

      // The transmit pointer leads the reads until it runs out of steps.
      tx_pointer: assert (!tx_vld || in_schedule(tx_ptr));
      tx_leads_wait: assert (!tx_vld || wait_count == '0 || tx_ptr > first_ptr || (tx_ptr == first_ptr && wait_count == wait_start));
      tx_leads_read: assert (!tx_vld || !reading || tx_ptr > read_ptr);
    end
  end

  // ==========================================================================
  // Reachability
  // ==========================================================================

  always_comb begin
    trigger_freeze: cover (out_of_reset && u_seq.frz && trig_hit && !bp_hit);
    breakpoint_freeze: cover (out_of_reset && u_seq.frz && bp_hit && !trig_hit);
    masked_match: cover (out_of_reset && run && trig_hit && cfg.trig_mask != '0 && aw_data != cfg.trig_value);
  end

endmodule
