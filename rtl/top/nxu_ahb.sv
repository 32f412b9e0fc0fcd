// ============================================================================
// nxu_ahb.sv
// AHB-Lite slave and fabric-clock half of the crossing
// ============================================================================

module nxu_ahb (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Request to xclk, held stable from before req_q rises until ack
  output logic        req_q,
  output logic [15:2] req_addr_q,
  output logic        req_write_q,
  output logic [31:0] req_wdata_q,

  // Answer from xclk, stable while ack is high
  input  logic        ack,
  input  logic        busy,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,

  // Level signals from xclk
  input  logic        xclk_rst_n,
  input  logic        irq
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_DATA,
    AHB_REQ,
    AHB_WAIT,
    AHB_ERROR
  } ahb_state_t;

  logic reset;

  assign reset = ~rst_n;

  // ==========================================================================
  // Synchronisers from xclk
  // ==========================================================================

  logic ack_sync;
  logic busy_sync;
  logic xclk_rst_n_sync;
  logic xclk_reset_sync;

  nxu_sync #(.WIDTH(4)) u_sync (
    .clk (hclk),
    .d   ({ack, busy, xclk_rst_n, irq}),
    .q   ({ack_sync, busy_sync, xclk_rst_n_sync, ahb_irq})
  );

  assign xclk_reset_sync = ~xclk_rst_n_sync;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  ahb_state_t state_q;
  logic       accept;
  logic       mapped;
  logic       reject;
  logic       fresh_q;
  logic       hold_reset;

  // Registers 0x00 to 0x40, send lists, receive lists and the bank regions
  assign mapped = ((ahb_haddr[15:8] == 8'h00)
                   & ((ahb_haddr[7:6] == 2'b00) | (ahb_haddr[7:2] == 6'h10)))
                | (ahb_haddr[15:10] == 6'h01)
                | (ahb_haddr[15:10] == 6'h02)
                | (ahb_haddr[15:14] != 2'b00);

  // The master leaves the shared fabric reset up to two cycles before the
  // synchroniser releases this slave. A transfer seen while the synchronised
  // reset is still active is therefore taken as the first one after reset,
  // and it carries the slave out of reset.
  assign accept = ((state_q == AHB_IDLE) | reset) & ahb_hsel & ahb_hready
                & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign reject = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00) | ~mapped | xclk_reset_sync;

  assign hold_reset = reset & ~accept & ~fresh_q;

  // Request address, loaded only by an accepted transfer. The xclk side can
  // still be taking a request that a reset of this side abandoned, so the
  // reset must leave the request registers alone.
  logic address_en;
  logic address_clk;

  assign address_en = accept;

  nxu_clock_gate #(.DRIVE(2)) u_gate_address (
    .clk     (hclk),
    .en      (address_en),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    req_addr_q  <= ahb_haddr[15:2];
    req_write_q <= ahb_hwrite;
  end

  // Write data, taken in the first data-phase cycle
  logic wdata_en;
  logic wdata_clk;

  assign wdata_en = (state_q == AHB_DATA) & req_write_q;

  nxu_clock_gate #(.DRIVE(4)) u_gate_wdata (
    .clk     (hclk),
    .en      (wdata_en),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    req_wdata_q <= ahb_hwdata;
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  logic hreadyout_q;
  logic hresp_q;
  logic control_en;
  logic control_clk;

  assign control_en = reset | accept | (state_q != AHB_IDLE) | hresp_q;

  nxu_clock_gate #(.DRIVE(1)) u_gate_control (
    .clk     (hclk),
    .en      (control_en),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  // An ERROR takes two cycles, the first with hreadyout low. A new request
  // waits until the xclk side is idle with its acknowledge low. The xclk side
  // still answers a request that a reset of this side abandoned, and that
  // answer must not be taken for the next request.
  always_ff @(posedge control_clk) begin
    fresh_q <= reset & accept;
    if (hold_reset) begin
      state_q     <= AHB_IDLE;
      req_q       <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      case (state_q)
        AHB_IDLE: begin
          hreadyout_q <= ~accept;
          hresp_q     <= accept & reject;
          if (accept && reject) begin
            state_q <= AHB_ERROR;
          end else if (accept) begin
            state_q <= AHB_DATA;
          end
        end
        AHB_DATA: begin
          state_q <= AHB_REQ;
        end
        AHB_REQ: begin
          if (xclk_reset_sync) begin
            hresp_q <= 1'b1;
            state_q <= AHB_ERROR;
          end else if (!ack_sync && !busy_sync) begin
            req_q   <= 1'b1;
            state_q <= AHB_WAIT;
          end
        end
        AHB_WAIT: begin
          if (xclk_reset_sync) begin
            req_q   <= 1'b0;
            hresp_q <= 1'b1;
            state_q <= AHB_ERROR;
          end else if (ack_sync && resp_error) begin
            req_q   <= 1'b0;
            hresp_q <= 1'b1;
            state_q <= AHB_ERROR;
          end else if (ack_sync) begin
            req_q       <= 1'b0;
            hreadyout_q <= 1'b1;
            state_q     <= AHB_IDLE;
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          state_q     <= AHB_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] hrdata_q;
  logic        rdata_en;
  logic        rdata_clk;

  assign rdata_en = reset | ((state_q == AHB_WAIT) & ack_sync & ~xclk_reset_sync & ~req_write_q);

  nxu_clock_gate #(.DRIVE(4)) u_gate_rdata (
    .clk     (hclk),
    .en      (rdata_en),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    hrdata_q <= resp_rdata & {32{rst_n}};
  end

  // Registered outputs only, so no path runs from the reset pin to a port
  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

endmodule
