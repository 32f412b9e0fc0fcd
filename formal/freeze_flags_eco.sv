// ============================================================================
// freeze_flags_eco.sv
// Harness of the ECO freeze flag proof
// ============================================================================

module freeze_flags_eco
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
    logic [DIMS-1:0]                lnk_rx_inv;
  } control_t;

  typedef struct packed {
    logic [DIMS-1:0][STEP_BITS:0]   steps;
    logic [PTR_BITS-1:0]            break_ptr;
    logic [RX_WAIT_BITS-1:0]        rx_wait;
    logic                           trig_en;
    logic                           bp_en;
    logic                           inv_en;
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
  logic                           inv_freeze;
  logic                           freeze;
  logic [DIMS-1:0][WORD_BITS-1:0] lnk_tx_data;
  logic [DIMS-1:0]                lnk_tx_vld;
  logic [WORD_BITS-1:0]           aw_data;
  logic                           aw_vld;
  logic                           trig_hit;
  logic                           inv_hit;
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
    .inv_en        (cfg.inv_en),
    .trig_hit_q    (trig_hit),
    .inv_hit_q     (inv_hit),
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
    .inv_freeze    (inv_freeze),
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
    .lnk_rx_inv  (in.lnk_rx_inv),
    .lnk_tx_data (lnk_tx_data),
    .lnk_tx_vld  (lnk_tx_vld),
    .aw_data     (aw_data),
    .aw_vld      (aw_vld),
    .trig_hit_q  (trig_hit),
    .inv_hit_q   (inv_hit),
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
  // Freeze term as specified
  // ==========================================================================

  logic spec_frz;
  logic spec_freeze;

  assign spec_frz    = run & ((cfg.trig_en & trig_hit) | (cfg.bp_en & bp_hit) | (cfg.inv_en & inv_hit));
  assign spec_freeze = spec_frz | frozen;

  // ==========================================================================
  // Invalid flags of the words in each link
  // ==========================================================================

  // Each link keeps the flags of its input register and of its buffer words
  // in arrival order, with the head at bit 0. A word that is not taken at a
  // read stays, a read of an empty buffer takes the input register, and the
  // input register word is dropped when the buffer is full and not read.
  logic [DIMS-1:0]                  model_in_vld;
  logic [DIMS-1:0]                  model_in_inv;
  logic [DIMS-1:0][2:0]             model_count;
  logic [DIMS-1:0][ALIGN_DEPTH-1:0] model_queue;
  logic [DIMS-1:0]                  model_has_word;
  logic [DIMS-1:0]                  model_word_inv;

  for (genvar d = 0; d < DIMS; d++) begin : g_model
    logic                   link_read;
    logic                   pop;
    logic                   push;
    logic [2:0]             kept;
    logic [ALIGN_DEPTH-1:0] queue_kept;
    logic [ALIGN_DEPTH-1:0] queue_next;

    assign model_has_word[d] = (model_count[d] != '0) | model_in_vld[d];
    assign model_word_inv[d] = (model_count[d] != '0) ? model_queue[d][0] : model_in_inv[d];

    assign link_read  = ~spec_freeze & ~in.cmd_abort & read_select[d];
    assign pop        = link_read & (model_count[d] != '0);
    assign push       = model_in_vld[d] & ~(link_read & (model_count[d] == '0))
                      & ((model_count[d] != 3'(ALIGN_DEPTH)) | pop);
    assign kept       = model_count[d] - 3'(pop);
    assign queue_kept = pop ? (model_queue[d] >> 1) : model_queue[d];

    always_comb begin
      queue_next = queue_kept;
      if (push) begin
        queue_next[kept[1:0]] = model_in_inv[d];
      end
    end

    always_ff @(posedge xclk) begin
      model_in_vld[d] <= in.rst_n & link_open & in.lnk_rx_vld[d];
      if (link_open && in.lnk_rx_vld[d]) begin
        model_in_inv[d] <= in.lnk_rx_inv[d];
      end

      if (!in.rst_n || flush) begin
        model_count[d] <= '0;
      end else begin
        model_count[d] <= kept + 3'(push);
      end
      model_queue[d] <= queue_next;
    end
  end

  // Word and flag entering aw_data, at every edge that is not frozen
  logic model_taken;
  logic model_taken_inv;
  logic model_aw_vld;
  logic model_aw_inv;

  assign model_taken     = ~in.cmd_abort & ((read_select & model_has_word) != '0);
  assign model_taken_inv = ~in.cmd_abort & ((read_select & model_has_word & model_word_inv) != '0);

  always_ff @(posedge xclk) begin
    if (!in.rst_n || in.cmd_abort || !spec_freeze) begin
      model_aw_vld <= in.rst_n & model_taken;
      model_aw_inv <= in.rst_n & model_taken_inv;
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
      aligned_valid: assert (aw_vld == model_aw_vld);
      inv_flag: assert (inv_hit == model_aw_inv);
      freeze_term: assert (u_seq.frz == spec_frz);
      freeze_latch: assert (freeze == spec_freeze);
      inv_status_set: assert (inv_freeze == (run & cfg.inv_en & inv_hit & ~frozen));
    end
  end

  // An invalid word in aw_data while running with INV_EN set freezes the
  // next edge, unless that edge aborts or resets.
  logic inv_stop_due = 1'b0;

  always_ff @(posedge xclk) begin
    inv_stop_due <= out_of_reset & ~in.cmd_abort & run & cfg.inv_en & model_aw_inv;
  end

  always_comb begin
    if (started) begin
      inv_freeze_edge: assert (!inv_stop_due || frozen);
    end
  end

  // ==========================================================================
  // Link buffers against the flag model, for the induction
  // ==========================================================================

  for (genvar d = 0; d < DIMS; d++) begin : g_buffer
    logic [2:0]             wr_ptr;
    logic [2:0]             rd_ptr;
    logic [ALIGN_DEPTH:0]   select;
    logic [ALIGN_DEPTH-1:0] entry_inv;
    logic [ALIGN_DEPTH-1:0] head_order;
    logic [2:0]             count;

    assign wr_ptr = u_dsw.g_link[d].u_link.wr_ptr_q;
    assign rd_ptr = u_dsw.g_link[d].u_link.rd_ptr_q;
    assign select = u_dsw.g_link[d].u_link.select_q;
    assign count  = wr_ptr - rd_ptr;

    for (genvar i = 0; i < ALIGN_DEPTH; i++) begin : g_entry
      assign entry_inv[i] = u_dsw.g_link[d].u_link.g_entry[i].inv_q;
    end

    always_comb begin
      for (int j = 0; j < ALIGN_DEPTH; j++) begin
        head_order[j] = entry_inv[2'(rd_ptr[1:0] + 2'(j))];
      end
    end

    always_comb begin
      if (started) begin
        input_valid: assert (u_dsw.g_link[d].u_link.in_vld_q == model_in_vld[d]);
        input_flag: assert (!model_in_vld[d] || u_dsw.g_link[d].u_link.in_inv_q == model_in_inv[d]);
        buffer_count: assert (count == model_count[d] && count <= 3'(ALIGN_DEPTH));
        buffer_select: assert (select == ((count == '0) ? (ALIGN_DEPTH + 1)'(1 << ALIGN_DEPTH)
                                                        : (ALIGN_DEPTH + 1)'(1 << rd_ptr[1:0])));
      end
    end

    for (genvar j = 0; j < ALIGN_DEPTH; j++) begin : g_word
      always_comb begin
        if (started && 3'(j) < count) begin
          buffer_flag: assert (head_order[j] == model_queue[d][j]);
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      model_flag_valid: assert (!model_aw_inv || model_aw_vld);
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
    invalid_freeze: cover (out_of_reset && u_seq.frz && inv_hit && !trig_hit && !bp_hit);
    invalid_ignored: cover (out_of_reset && run && inv_hit && !cfg.inv_en && !u_seq.frz);
    trigger_freeze: cover (out_of_reset && u_seq.frz && trig_hit && !bp_hit && !inv_hit);
    breakpoint_freeze: cover (out_of_reset && u_seq.frz && bp_hit && !trig_hit && !inv_hit);
  end

  // An invalid word read from a buffer that holds more words
  logic deep_invalid_taken;

  always_comb begin
    deep_invalid_taken = 1'b0;
    for (int d = 0; d < DIMS; d++) begin
      deep_invalid_taken |= read_select[d] & (model_count[d] >= 3'd2) & model_queue[d][0];
    end
  end

  always_comb begin
    buffered_invalid: cover (out_of_reset && !spec_freeze && !in.cmd_abort && deep_invalid_taken);
  end

endmodule
