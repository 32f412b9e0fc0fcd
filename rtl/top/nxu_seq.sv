// ============================================================================
// nxu_seq.sv
// Step sequencer, freeze term and frozen flag
// ============================================================================

module nxu_seq
  import nxu_pkg::*;
(
  input  logic                          xclk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Start and commands
  input  logic                          lnk_start,
  input  logic                          cmd_open,
  input  logic                          cmd_abort,

  // Configuration
  input  logic [DIMS-1:0][STEP_BITS:0]  steps,
  input  logic [PTR_BITS-1:0]           break_ptr,
  input  logic [RX_WAIT_BITS-1:0]       rx_wait,
  input  logic                          trig_en,
  input  logic                          bp_en,

  // Trigger flag, registered beside aw_data
  input  logic                          trig_hit_q,

  // Schedule state
  output logic                          ready_q,
  output logic                          run_q,
  output logic                          frozen_q,
  output logic                          idle,
  output logic                          link_open,
  output logic                          flush,
  output logic                          done_set,

  // Transmit pointer, send edge 0
  output logic                          tx_vld_q,
  output logic [PTR_BITS-1:0]           tx_ptr_q,
  output logic                          bp_hit_q,

  // Link read at the next edge, one bit per dimension
  output logic [DIMS-1:0]               read_select_q,

  // Receive pointer, receive edge 0
  output logic [PTR_BITS-1:0]           rx_ptr_q,

  // Freeze to every schedule gate of the top and the banks
  output logic                          freeze
);

  // ==========================================================================
  // Step walk
  // ==========================================================================

  // Next step after {dim, step} in dimension order, skipping empty dimensions
  function automatic logic [PTR_BITS:0] next_step(
    input logic [DIM_BITS-1:0]          dim,
    input logic [STEP_BITS-1:0]         step,
    input logic [DIMS-1:0][STEP_BITS:0] counts
  );
    logic [PTR_BITS:0] result;
    result = '0;
    if ({1'b0, step} + 1'b1 != counts[dim]) begin
      result = {1'b1, dim, step + 1'b1};
    end else begin
      for (int d = DIMS - 1; d >= 0; d--) begin
        if (d > int'(dim) && counts[d] != '0) begin
          result = {1'b1, DIM_BITS'(d), STEP_BITS'(0)};
        end
      end
    end
    return result;
  endfunction

  // First step of the schedule, invalid when every count is zero
  function automatic logic [PTR_BITS:0] first_step(
    input logic [DIMS-1:0][STEP_BITS:0] counts
  );
    logic [PTR_BITS:0] result;
    result = '0;
    for (int d = DIMS - 1; d >= 0; d--) begin
      if (counts[d] != '0) begin
        result = {1'b1, DIM_BITS'(d), STEP_BITS'(0)};
      end
    end
    return result;
  endfunction

  logic                reset;
  logic                frz;
  logic [PTR_BITS:0]   first;
  logic                schedule_empty;
  logic                start_q;
  logic                start_take;
  logic                complete;

  assign reset          = ~rst_n;
  assign first          = first_step(steps);
  assign schedule_empty = ~first[PTR_BITS];

  // ==========================================================================
  // Freeze term
  // ==========================================================================

  // frz is held low in reset to open every gate of the top and the banks
  // while the synchronised reset is active.
  assign frz    = rst_n & run_q & ((trig_en & trig_hit_q) | (bp_en & bp_hit_q));
  assign freeze = frz | frozen_q;

  // ==========================================================================
  // Start register and frozen flag
  // ==========================================================================

  // Both run while frozen
  logic control_en;
  logic control_clk;

  assign control_en = reset | cmd_abort | lnk_start | start_q | freeze;

  nxu_clock_gate #(.DRIVE(1)) u_gate_control (
    .clk     (xclk),
    .en      (control_en),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    start_q  <= rst_n & lnk_start & ready_q;
    frozen_q <= rst_n & ~cmd_abort & freeze;
  end

  // ==========================================================================
  // State and transmit pointer
  // ==========================================================================

  logic [PTR_BITS:0]   tx_walk;
  logic [PTR_BITS:0]   tx_next;
  logic                state_en;
  logic                state_clk;

  assign start_take = start_q & ready_q & ~cmd_abort;
  assign tx_walk    = next_step(tx_ptr_q[PTR_BITS-1:STEP_BITS], tx_ptr_q[STEP_BITS-1:0], steps);

  always_comb begin
    tx_next = '0;
    if (start_take) begin
      tx_next = first;
    end else if (tx_vld_q) begin
      tx_next = tx_walk;
    end
  end

  assign state_en = reset | cmd_abort | (~freeze & (cmd_open | start_take | tx_vld_q | complete));

  nxu_clock_gate #(.DRIVE(2)) u_gate_state (
    .clk     (xclk),
    .en      (state_en),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  // The pointer keeps its last step with the valid bit low until completion.
  always_ff @(posedge state_clk) begin
    if (reset || cmd_abort) begin
      ready_q  <= 1'b0;
      run_q    <= 1'b0;
      tx_vld_q <= 1'b0;
      tx_ptr_q <= '0;
      bp_hit_q <= 1'b0;
    end else begin
      ready_q  <= cmd_open | (ready_q & ~start_take);
      run_q    <= (start_take & ~schedule_empty) | (run_q & ~complete);
      tx_vld_q <= tx_next[PTR_BITS];
      bp_hit_q <= tx_next[PTR_BITS] & (tx_next[PTR_BITS-1:0] == break_ptr);
      if (complete) begin
        tx_ptr_q <= '0;
      end else if (tx_next[PTR_BITS]) begin
        tx_ptr_q <= tx_next[PTR_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic [4:0]          wait_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic                read_vld;
  logic [PTR_BITS:0]   read_walk;
  logic [2:0]          done_q;
  logic                receive_en;
  logic                receive_clk;

  assign read_vld  = read_select_q != '0;
  assign read_walk = next_step(read_ptr_q[PTR_BITS-1:STEP_BITS], read_ptr_q[STEP_BITS-1:0], steps);
  assign complete  = done_q[2];

  assign receive_en = reset | cmd_abort
                    | (~freeze & (start_take | (wait_q != '0) | read_vld | (done_q != '0)));

  nxu_clock_gate #(.DRIVE(4)) u_gate_receive (
    .clk     (xclk),
    .en      (receive_en),
    .test_en (scan_en),
    .gclk    (receive_clk)
  );

  // The counter loads RD - 1 at t0 to have the first step ready for the read
  // at edge t0 + RD. The read dimension is one-hot because each select bit
  // drives 64 multiplexer inputs in its own link's section of the strip.
  always_ff @(posedge receive_clk) begin
    if (reset || cmd_abort) begin
      wait_q        <= '0;
      read_select_q <= '0;
      read_ptr_q    <= '0;
      rx_ptr_q      <= '0;
      done_q        <= '0;
    end else begin
      if (start_take && !schedule_empty) begin
        wait_q <= 5'(READ_DELAY - 1) + 5'(rx_wait);
      end else if (wait_q != '0) begin
        wait_q <= wait_q - 1'b1;
      end

      if (wait_q == 5'd1) begin
        read_select_q <= DIMS'(1) << first[PTR_BITS-1:STEP_BITS];
        read_ptr_q    <= first[PTR_BITS-1:0];
      end else if (read_vld) begin
        read_select_q <= DIMS'(read_walk[PTR_BITS]) << read_walk[PTR_BITS-1:STEP_BITS];
        if (read_walk[PTR_BITS]) begin
          read_ptr_q <= read_walk[PTR_BITS-1:0];
        end
      end

      if (complete) begin
        rx_ptr_q <= '0;
      end else if (read_vld) begin
        rx_ptr_q <= read_ptr_q;
      end

      done_q <= {done_q[1:0], read_vld & ~read_walk[PTR_BITS]};
    end
  end

  // ==========================================================================
  // State outputs
  // ==========================================================================

  assign idle      = ~ready_q & ~run_q;
  assign flush     = cmd_abort | complete | (start_take & schedule_empty);
  assign done_set  = (complete & ~cmd_abort) | (start_take & schedule_empty);
  assign link_open = run_q & ~flush;

endmodule
