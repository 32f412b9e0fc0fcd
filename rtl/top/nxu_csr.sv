// ============================================================================
// nxu_csr.sv
// Registers, access rules and configuration bus
// ============================================================================

module nxu_csr
  import nxu_pkg::*;
(
  input  logic                          xclk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Request from the AHB slave, held stable while req is high
  input  logic                          req,
  input  logic [15:2]                   req_addr,
  input  logic                          req_write,
  input  logic [31:0]                   req_wdata,
  output logic                          ack_q,
  output logic                          busy_q,
  output logic                          resp_error_q,
  output logic [31:0]                   resp_rdata_q,
  output logic                          irq_q,

  // Commands, one cycle each
  output logic                          cmd_open,
  output logic                          cmd_abort,
  output logic                          clu_reset,

  // Configuration
  output logic                          trig_en,
  output logic                          bp_en,
  output logic [RX_WAIT_BITS-1:0]       rx_wait,
  output logic [DIMS-1:0][STEP_BITS:0]  steps,
  output logic [PTR_BITS-1:0]           break_ptr,
  output logic [WORD_BITS-1:0]          trig_value,
  output logic [WORD_BITS-1:0]          trig_mask,

  // Schedule state and status
  input  logic                          ready,
  input  logic                          running,
  input  logic                          frozen,
  input  logic                          tx_vld,
  input  logic [PTR_BITS-1:0]           tx_ptr,
  input  logic                          bp_hit,
  input  logic                          aw_vld,
  input  logic [PTR_BITS-1:0]           rx_ptr,
  input  logic [WORD_BITS-1:0]          aw_data,
  input  logic                          trig_hit,
  input  logic                          done_set,
  input  logic [DIMS-1:0]               rx_overflow,
  input  logic [DIMS-1:0]               rx_missing,

  // Address lists
  output logic                          list_req,
  output logic                          list_wr,
  output logic                          list_recv,
  output logic [DIM_BITS-1:0]           list_dim,
  output logic [STEP_BITS-1:0]          list_step,
  output logic [BANKS*ROW_BITS-1:0]     list_wdata,
  input  logic [BANKS*ROW_BITS-1:0]     list_rdata,

  // Bank configuration bus, read data and acknowledge combined by OR
  output logic [BANKS-1:0]              cfg_req,
  output logic                          cfg_wr,
  output logic [1:0]                    cfg_space,
  output logic [7:0]                    cfg_index,
  output logic [2:0]                    cfg_word,
  output logic [31:0]                   cfg_wdata,
  input  logic                          cfg_ack,
  input  logic [31:0]                   cfg_rdata
);

  typedef enum logic [2:0] {
    CSR_IDLE,
    CSR_DECODE,
    CSR_EXEC,
    CSR_LIST,
    CSR_BANK,
    CSR_RESP,
    CSR_ACK
  } csr_state_t;

  // Register word offsets
  localparam logic [5:0] REG_ID         = 6'h00;
  localparam logic [5:0] REG_CTRL       = 6'h01;
  localparam logic [5:0] REG_CMD        = 6'h02;
  localparam logic [5:0] REG_STATUS     = 6'h03;
  localparam logic [5:0] REG_IRQ_EN     = 6'h04;
  localparam logic [5:0] REG_STEPS      = 6'h05;
  localparam logic [5:0] REG_BREAK      = 6'h06;
  localparam logic [5:0] REG_TX_PTR     = 6'h07;
  localparam logic [5:0] REG_RX_PTR     = 6'h08;
  localparam logic [5:0] REG_TRIG_LO    = 6'h09;
  localparam logic [5:0] REG_TRIG_HI    = 6'h0A;
  localparam logic [5:0] REG_MASK_LO    = 6'h0B;
  localparam logic [5:0] REG_MASK_HI    = 6'h0C;
  localparam logic [5:0] REG_AW_LO      = 6'h0D;
  localparam logic [5:0] REG_AW_HI      = 6'h0E;
  localparam logic [5:0] REG_FLAGS      = 6'h0F;

  localparam logic [31:0] ID_VALUE = {16'h4E58, 8'h01, 8'(VALUE_MACROS)};

  logic reset;

  assign reset = ~rst_n;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  csr_state_t  state_q;
  logic        req_sync;
  logic        seen_low_q;
  logic        take;
  logic [15:2] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  nxu_sync #(.WIDTH(1)) u_sync_req (
    .clk (xclk),
    .d   (req),
    .q   (req_sync)
  );

  // After reset a request is taken only once it has been seen low. A request
  // that the AHB side has already ended with ERROR is then never served.
  assign take = (state_q == CSR_IDLE) & req_sync & seen_low_q;

  logic capture_en;
  logic capture_address_clk;
  logic capture_data_clk;

  assign capture_en = reset | take;

  nxu_clock_gate #(.DRIVE(2)) u_gate_capture_address (
    .clk     (xclk),
    .en      (capture_en),
    .test_en (scan_en),
    .gclk    (capture_address_clk)
  );

  nxu_clock_gate #(.DRIVE(4)) u_gate_capture_data (
    .clk     (xclk),
    .en      (capture_en),
    .test_en (scan_en),
    .gclk    (capture_data_clk)
  );

  always_ff @(posedge capture_address_clk) begin
    addr_q  <= req_addr;
    write_q <= req_write;
  end

  always_ff @(posedge capture_data_clk) begin
    wdata_q <= req_wdata;
  end

  // ==========================================================================
  // Decode and access rules
  // ==========================================================================

  logic       exec;
  logic       idle;
  logic [5:0] offset;
  logic       in_register;
  logic       in_list;
  logic       in_bank;
  logic       config_register;
  logic       steps_too_large;
  logic       command_needs_idle;
  logic       region_register_q;
  logic       region_list_q;
  logic       region_bank_q;
  logic       list_now_q;
  logic       bank_now_q;
  logic       needs_idle_q;
  logic       bad_value_q;
  logic       memory_refused;
  logic       refused;

  assign exec        = state_q == CSR_EXEC;
  assign idle        = ~ready & ~running & ~frozen;
  assign offset      = addr_q[7:2];
  assign in_register = addr_q[15:8] == 8'h00;
  assign in_list     = (addr_q[15:10] == 6'h01) | (addr_q[15:10] == 6'h02);
  assign in_bank     = addr_q[15:14] != 2'b00;

  assign config_register = (offset == REG_CTRL)
                         | (offset == REG_STEPS)
                         | (offset == REG_BREAK)
                         | (offset == REG_TRIG_LO)
                         | (offset == REG_TRIG_HI)
                         | (offset == REG_MASK_LO)
                         | (offset == REG_MASK_HI);

  assign steps_too_large = (offset == REG_STEPS)
                         & ((wdata_q[6]  & (wdata_q[5:0]   != '0))
                          | (wdata_q[14] & (wdata_q[13:8]  != '0))
                          | (wdata_q[22] & (wdata_q[21:16] != '0))
                          | (wdata_q[30] & (wdata_q[29:24] != '0)));

  // OPEN or CLU_RESET needs idle unless ABORT comes with it, and ABORT then
  // takes the place of both.
  assign command_needs_idle = (offset == REG_CMD) & ~wdata_q[1] & (wdata_q[0] | wdata_q[2]);

  // The address decode is registered in the decode cycle. The state is
  // checked in the access cycle itself, because lnk_start can move the unit
  // from ready to running at any edge.
  assign memory_refused = write_q ? ~idle : running;
  assign refused        = (needs_idle_q & ~idle)
                        | bad_value_q
                        | ((region_list_q | region_bank_q) & memory_refused);

  // Register writes
  logic write_ok;
  logic write_ctrl;
  logic write_cmd;
  logic write_status;
  logic write_irq_en;
  logic write_steps;
  logic write_break;
  logic write_trig_lo;
  logic write_trig_hi;
  logic write_mask_lo;
  logic write_mask_hi;

  assign write_ok      = exec & region_register_q & write_q & ~refused;
  assign write_ctrl    = write_ok & (offset == REG_CTRL);
  assign write_cmd     = write_ok & (offset == REG_CMD);
  assign write_status  = write_ok & (offset == REG_STATUS);
  assign write_irq_en  = write_ok & (offset == REG_IRQ_EN);
  assign write_steps   = write_ok & (offset == REG_STEPS);
  assign write_break   = write_ok & (offset == REG_BREAK);
  assign write_trig_lo = write_ok & (offset == REG_TRIG_LO);
  assign write_trig_hi = write_ok & (offset == REG_TRIG_HI);
  assign write_mask_lo = write_ok & (offset == REG_MASK_LO);
  assign write_mask_hi = write_ok & (offset == REG_MASK_HI);

  // ==========================================================================
  // List and bank access
  // ==========================================================================

  // list_now_q and bank_now_q mark the access cycle itself, which keeps the
  // macro and bank strobes a few gates from their flops.
  assign list_req   = list_now_q & ~memory_refused;
  assign list_wr    = write_q;
  assign list_recv  = addr_q[11];
  assign list_dim   = addr_q[9:8];
  assign list_step  = addr_q[7:2];
  assign list_wdata = wdata_q[BANKS*ROW_BITS-1:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_cfg
    assign cfg_req[b] = bank_now_q & ~memory_refused & (addr_q[13:12] == 2'(b));
  end

  // Value rows hold eight words, list entries four
  assign cfg_wr    = write_q;
  assign cfg_space = {addr_q[15] & addr_q[14], addr_q[15] & ~addr_q[14]};
  assign cfg_index = addr_q[15] ? addr_q[11:4] : {1'b0, addr_q[11:5]};
  assign cfg_word  = addr_q[15] ? {1'b0, addr_q[3:2]} : addr_q[4:2];
  assign cfg_wdata = wdata_q;

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  logic        answer;
  logic [31:0] answer_data;
  logic [31:0] register_rdata;
  logic        sequence_en;
  logic        sequence_clk;

  // Ack rises one cycle after the answer is registered, to have the answer
  // stable before the AHB side can see the acknowledge.
  always_comb begin
    answer      = 1'b0;
    answer_data = '0;
    case (state_q)
      CSR_EXEC: begin
        answer      = refused | region_register_q | (region_list_q & write_q);
        answer_data = (refused || !region_register_q) ? '0 : register_rdata;
      end
      CSR_LIST: begin
        answer      = 1'b1;
        answer_data = 32'(list_rdata);
      end
      CSR_BANK: begin
        answer      = cfg_ack;
        answer_data = cfg_rdata;
      end
      default: begin
        answer      = 1'b0;
        answer_data = '0;
      end
    endcase
  end

  assign sequence_en = reset | req_sync | ~seen_low_q | (state_q != CSR_IDLE);

  nxu_clock_gate #(.DRIVE(3)) u_gate_sequence (
    .clk     (xclk),
    .en      (sequence_en),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      state_q           <= CSR_IDLE;
      seen_low_q        <= 1'b0;
      ack_q             <= 1'b0;
      busy_q            <= 1'b0;
      cmd_open          <= 1'b0;
      cmd_abort         <= 1'b0;
      clu_reset         <= 1'b0;
      region_register_q <= 1'b0;
      region_list_q     <= 1'b0;
      region_bank_q     <= 1'b0;
      list_now_q        <= 1'b0;
      bank_now_q        <= 1'b0;
      needs_idle_q      <= 1'b0;
      bad_value_q       <= 1'b0;
    end else begin
      seen_low_q <= seen_low_q | ~req_sync;
      list_now_q <= (state_q == CSR_DECODE) & in_list;
      bank_now_q <= (state_q == CSR_DECODE) & in_bank;
      cmd_open   <= write_cmd & wdata_q[0] & ~wdata_q[1];
      cmd_abort  <= write_cmd & wdata_q[1];
      clu_reset  <= write_cmd & wdata_q[2] & ~wdata_q[1];
      case (state_q)
        CSR_IDLE: begin
          if (take) begin
            busy_q  <= 1'b1;
            state_q <= CSR_DECODE;
          end
        end
        CSR_DECODE: begin
          region_register_q <= in_register;
          region_list_q     <= in_list;
          region_bank_q     <= in_bank;
          needs_idle_q      <= write_q & in_register & (config_register | command_needs_idle);
          bad_value_q       <= write_q & in_register & steps_too_large;
          state_q           <= CSR_EXEC;
        end
        CSR_EXEC: begin
          if (answer) begin
            state_q <= CSR_RESP;
          end else if (region_list_q) begin
            state_q <= CSR_LIST;
          end else begin
            state_q <= CSR_BANK;
          end
        end
        CSR_LIST, CSR_BANK: begin
          if (answer) begin
            state_q <= CSR_RESP;
          end
        end
        CSR_RESP: begin
          ack_q   <= 1'b1;
          state_q <= CSR_ACK;
        end
        default: begin
          if (!req_sync) begin
            ack_q   <= 1'b0;
            busy_q  <= 1'b0;
            state_q <= CSR_IDLE;
          end
        end
      endcase
    end
  end

  // Answer, held until the next request takes its place. The reset leaves
  // it alone, because the AHB side can still see the acknowledge of the
  // last answer for two hclk edges after the reset has cleared it.
  logic answer_en;
  logic answer_clk;

  assign answer_en = ~reset & answer;

  nxu_clock_gate #(.DRIVE(4)) u_gate_answer (
    .clk     (xclk),
    .en      (answer_en),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    resp_error_q <= exec & refused;
    resp_rdata_q <= answer_data;
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // CTRL, BREAK and IRQ_EN share one gate. DRIVE 3 leaves room for INV_EN,
  // which the ECO adds to this group.
  logic [2:0] irq_en_q;
  logic       small_en;
  logic       small_clk;

  assign small_en = reset | write_ctrl | write_break | write_irq_en;

  nxu_clock_gate #(.DRIVE(3)) u_gate_small (
    .clk     (xclk),
    .en      (small_en),
    .test_en (scan_en),
    .gclk    (small_clk)
  );

  always_ff @(posedge small_clk) begin
    if (reset) begin
      trig_en   <= 1'b0;
      bp_en     <= 1'b0;
      rx_wait   <= '0;
      break_ptr <= '0;
      irq_en_q  <= '0;
    end else begin
      if (write_ctrl) begin
        trig_en <= wdata_q[0];
        bp_en   <= wdata_q[1];
        rx_wait <= wdata_q[11:8];
      end
      if (write_break) begin
        break_ptr <= {wdata_q[9:8], wdata_q[5:0]};
      end
      if (write_irq_en) begin
        irq_en_q <= wdata_q[2:0];
      end
    end
  end

  // Step counts
  logic steps_en;
  logic steps_clk;

  assign steps_en = reset | write_steps;

  nxu_clock_gate #(.DRIVE(4)) u_gate_steps (
    .clk     (xclk),
    .en      (steps_en),
    .test_en (scan_en),
    .gclk    (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    for (int d = 0; d < DIMS; d++) begin
      steps[d] <= wdata_q[8*d +: STEP_BITS+1] & {(STEP_BITS+1){rst_n}};
    end
  end

  // Trigger value and mask, one gate per 32-bit word
  logic [3:0]       trigger_write;
  logic [3:0][31:0] trigger_q;

  assign trigger_write = {write_mask_hi, write_mask_lo, write_trig_hi, write_trig_lo};

  for (genvar w = 0; w < 4; w++) begin : g_trigger
    logic [31:0] value_q;
    logic        trigger_en;
    logic        trigger_clk;

    assign trigger_en = reset | trigger_write[w];

    nxu_clock_gate #(.DRIVE(4)) u_gate (
      .clk     (xclk),
      .en      (trigger_en),
      .test_en (scan_en),
      .gclk    (trigger_clk)
    );

    always_ff @(posedge trigger_clk) begin
      value_q <= wdata_q & {32{rst_n}};
    end

    assign trigger_q[w] = value_q;
  end

  assign trig_value = {trigger_q[1], trigger_q[0]};
  assign trig_mask  = {trigger_q[3], trigger_q[2]};

  // ==========================================================================
  // Status and interrupt
  // ==========================================================================

  // Sticky bits run while frozen. DRIVE 3 leaves room for INV_STATUS, which
  // the ECO adds to this group.
  logic [DIMS-1:0] overflow_q;
  logic [DIMS-1:0] missing_q;
  logic            done_q;
  logic            irq_next;
  logic            status_en;
  logic            status_clk;

  assign irq_next = (irq_en_q[0] & frozen)
                  | (irq_en_q[1] & done_q)
                  | (irq_en_q[2] & ((overflow_q != '0) | (missing_q != '0)));

  assign status_en = reset | write_status | done_set | (rx_overflow != '0) | (rx_missing != '0)
                   | (irq_next ^ irq_q);

  nxu_clock_gate #(.DRIVE(3)) u_gate_status (
    .clk     (xclk),
    .en      (status_en),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  // A bit set and cleared at one edge stays set
  always_ff @(posedge status_clk) begin
    if (reset) begin
      overflow_q <= '0;
      missing_q  <= '0;
      done_q     <= 1'b0;
      irq_q      <= 1'b0;
    end else begin
      overflow_q <= rx_overflow | (overflow_q & ~({DIMS{write_status}} & wdata_q[7:4]));
      missing_q  <= rx_missing | (missing_q & ~({DIMS{write_status}} & wdata_q[11:8]));
      done_q     <= done_set | (done_q & ~(write_status & wdata_q[12]));
      irq_q      <= irq_next;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [1:0] state_code;
  logic       cause_trig;
  logic       cause_bp;

  assign state_code = frozen ? STATE_FROZEN : running ? STATE_RUN : ready ? STATE_READY : STATE_IDLE;
  assign cause_trig = frozen & trig_en & trig_hit;
  assign cause_bp   = frozen & bp_en & bp_hit;

  // Offsets 0x00 to 0x3C; INV_STATUS reads zero
  logic [15:0][31:0] register_value;

  assign register_value[REG_ID[3:0]]      = ID_VALUE;
  assign register_value[REG_CTRL[3:0]]    = {20'b0, rx_wait, 6'b0, bp_en, trig_en};
  assign register_value[REG_CMD[3:0]]     = '0;
  assign register_value[REG_STATUS[3:0]]  = {19'b0, done_q, missing_q, overflow_q, cause_bp, cause_trig, state_code};
  assign register_value[REG_IRQ_EN[3:0]]  = {29'b0, irq_en_q};
  assign register_value[REG_STEPS[3:0]]   = {1'b0, steps[3], 1'b0, steps[2], 1'b0, steps[1], 1'b0, steps[0]};
  assign register_value[REG_BREAK[3:0]]   = {22'b0, break_ptr[7:6], 2'b0, break_ptr[5:0]};
  assign register_value[REG_TX_PTR[3:0]]  = {15'b0, tx_vld, 6'b0, tx_ptr[7:6], 2'b0, tx_ptr[5:0]};
  assign register_value[REG_RX_PTR[3:0]]  = {15'b0, aw_vld, 6'b0, rx_ptr[7:6], 2'b0, rx_ptr[5:0]};
  assign register_value[REG_TRIG_LO[3:0]] = trig_value[31:0];
  assign register_value[REG_TRIG_HI[3:0]] = trig_value[63:32];
  assign register_value[REG_MASK_LO[3:0]] = trig_mask[31:0];
  assign register_value[REG_MASK_HI[3:0]] = trig_mask[63:32];
  assign register_value[REG_AW_LO[3:0]]   = aw_data[31:0];
  assign register_value[REG_AW_HI[3:0]]   = aw_data[63:32];
  assign register_value[REG_FLAGS[3:0]]   = {30'b0, bp_hit, trig_hit};

  assign register_rdata = (offset[5:4] == 2'b00) ? register_value[offset[3:0]] : '0;

endmodule
