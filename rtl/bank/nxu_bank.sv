// ============================================================================
// nxu_bank.sv
// Value bank partition
// ============================================================================

module nxu_bank
  import nxu_pkg::*;
(
  input  logic                   xclk,
  input  logic                   xrst_n,
  input  logic                   frz,
  input  logic                   idle,

  input  logic                   tx_vld,
  input  logic [PTR_BITS-1:0]    tx_ptr,
  input  logic [ROW_BITS-1:0]    tx_row,
  output logic [LANES-1:0]       gth_bits,

  input  logic                   rx_vld,
  input  logic [PTR_BITS-1:0]    rx_ptr,
  input  logic [LANES-1:0]       rx_bits,
  input  logic [ROW_BITS-1:0]    rx_row,

  input  logic                   cfg_req,
  input  logic                   cfg_wr,
  input  logic [1:0]             cfg_space,
  input  logic [PTR_BITS-1:0]    cfg_index,
  input  logic [2:0]             cfg_word,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  input  logic [WORD_BITS-1:0]   clu_ld_data,
  input  logic                   clu_ld_vld,
  output logic                   clu_ld_rdy,
  output logic [WORD_BITS-1:0]   clu_ul_data,
  output logic                   clu_ul_vld,
  input  logic                   clu_ul_rdy,
  input  logic                   clu_reset,

  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Freeze and reset terms
  // --------------------------------------------------------------------------

  // frz reaches every schedule clock gate and macro enable through a single
  // AND-OR term, with no register on the way, because the freeze must act in
  // the cycle in which it rises. The reset opens every clock gate.
  logic advance;
  logic reset_active;

  assign advance      = ~frz;
  assign reset_active = ~xrst_n;

  // --------------------------------------------------------------------------
  // Schedule valids
  // --------------------------------------------------------------------------

  logic tx_vld1;
  logic tx_vld2;
  logic rx_vld1;
  logic rx_vld2;
  logic tx_live1;
  logic tx_live2;
  logic rx_live1;
  logic rx_live2;
  logic valid_enable;
  logic valid_gclk;

  // Steps held in the bank are dropped once the unit is idle, because an
  // abort clears the valids in the top only.
  assign tx_live1 = tx_vld1 & ~idle;
  assign tx_live2 = tx_vld2 & ~idle;
  assign rx_live1 = rx_vld1 & ~idle;
  assign rx_live2 = rx_vld2 & ~idle;

  assign valid_enable = ((tx_vld | tx_vld1 | tx_vld2 | rx_vld | rx_vld1 | rx_vld2) & advance) | reset_active;

  nxu_clock_gate #(
    .DRIVE (1)
  ) u_valid_gate (
    .clk     (xclk),
    .en      (valid_enable),
    .test_en (scan_en),
    .gclk    (valid_gclk)
  );

  always_ff @(posedge valid_gclk) begin
    if (!xrst_n) begin
      tx_vld1 <= 1'b0;
      tx_vld2 <= 1'b0;
      rx_vld1 <= 1'b0;
      rx_vld2 <= 1'b0;
    end else begin
      tx_vld1 <= tx_vld;
      tx_vld2 <= tx_live1;
      rx_vld1 <= rx_vld;
      rx_vld2 <= rx_live1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration and cluster ports
  // --------------------------------------------------------------------------

  logic [WINDOW-1:0]       window;
  logic [LIST_BITS-1:0]    gather_selects;
  logic [LIST_BITS-1:0]    scatter_selects;

  logic                    cfg_value_read;
  logic                    cfg_value_write;
  logic [VALUE_MACROS-1:0] cfg_value_ren;
  logic [VALUE_MACROS-1:0] cfg_value_wen;
  logic [ROW_BITS-1:0]     cfg_value_row;
  logic [MACRO_BITS-1:0]   cfg_value_wdata;
  logic [MACRO_BITS-1:0]   cfg_value_wmask;
  logic                    cfg_gather_access;
  logic                    cfg_scatter_access;
  logic                    cfg_list_we;
  logic [PTR_BITS-1:0]     cfg_list_addr;
  logic [LIST_BITS-1:0]    cfg_list_wdata;

  nxu_bank_cfg u_cfg (
    .clk            (xclk),
    .xrst_n         (xrst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_wr         (cfg_wr),
    .cfg_space      (cfg_space),
    .cfg_index      (cfg_index),
    .cfg_word       (cfg_word),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .value_read     (cfg_value_read),
    .value_write    (cfg_value_write),
    .value_ren      (cfg_value_ren),
    .value_wen      (cfg_value_wen),
    .value_row      (cfg_value_row),
    .value_wdata    (cfg_value_wdata),
    .value_wmask    (cfg_value_wmask),
    .window         (window),
    .gather_access  (cfg_gather_access),
    .scatter_access (cfg_scatter_access),
    .list_we        (cfg_list_we),
    .list_addr      (cfg_list_addr),
    .list_wdata     (cfg_list_wdata),
    .gather_rdata   (gather_selects),
    .scatter_rdata  (scatter_selects)
  );

  logic                    clu_value_read;
  logic                    clu_value_write;
  logic [VALUE_MACROS-1:0] clu_value_ren;
  logic [VALUE_MACROS-1:0] clu_value_wen;
  logic [ROW_BITS-1:0]     clu_read_row;
  logic [ROW_BITS-1:0]     clu_write_row;
  logic [MACRO_BITS-1:0]   clu_write_data;

  nxu_bank_cluster u_cluster (
    .clk           (xclk),
    .xrst_n        (xrst_n),
    .scan_en       (scan_en),
    .idle          (idle),
    .clu_reset     (clu_reset),
    .clu_ld_data   (clu_ld_data),
    .clu_ld_vld    (clu_ld_vld),
    .clu_ld_rdy    (clu_ld_rdy),
    .clu_ul_data   (clu_ul_data),
    .clu_ul_vld    (clu_ul_vld),
    .clu_ul_rdy    (clu_ul_rdy),
    .read_blocked  (cfg_value_read),
    .write_blocked (cfg_value_write),
    .value_read    (clu_value_read),
    .value_write   (clu_value_write),
    .value_ren     (clu_value_ren),
    .value_wen     (clu_value_wen),
    .read_row      (clu_read_row),
    .write_row     (clu_write_row),
    .write_data    (clu_write_data),
    .window        (window)
  );

  // Value port, configuration ahead of cluster
  logic                    port_read;
  logic                    port_write;
  logic [VALUE_MACROS-1:0] port_ren;
  logic [VALUE_MACROS-1:0] port_wen;
  logic [ROW_BITS-1:0]     port_read_row;
  logic [ROW_BITS-1:0]     port_write_row;
  logic [MACRO_BITS-1:0]   port_wdata;
  logic [MACRO_BITS-1:0]   port_wmask;

  // A cluster word that the top's ports took at the last edge before the
  // reset acts is still written at the reset edge. No other word is pending
  // in reset, since the ports stay closed until after it. A configuration
  // write still pending then is dropped and leaves the port to that word.
  logic                    cfg_port_write;

  assign cfg_port_write = cfg_value_write & xrst_n;

  assign port_read      = cfg_value_read | clu_value_read;
  assign port_write     = cfg_port_write | clu_value_write;
  assign port_ren       = (cfg_value_ren | clu_value_ren) & {VALUE_MACROS{xrst_n}};
  assign port_wen       = (cfg_value_wen & {VALUE_MACROS{cfg_port_write}}) | clu_value_wen;
  assign port_read_row  = cfg_value_read ? cfg_value_row : clu_read_row;
  assign port_write_row = cfg_port_write ? cfg_value_row : clu_write_row;
  assign port_wdata     = cfg_port_write ? cfg_value_wdata : clu_write_data;
  assign port_wmask     = cfg_port_write ? cfg_value_wmask : {MACRO_BITS{1'b1}};

  // --------------------------------------------------------------------------
  // Send path
  // --------------------------------------------------------------------------

  // Edge 1: step address copy
  logic [PTR_BITS-1:0] tx_ptr1;
  logic                tx_ptr_enable;
  logic                tx_ptr_gclk;

  assign tx_ptr_enable = (tx_vld & advance) | reset_active;

  nxu_clock_gate #(
    .DRIVE (1)
  ) u_tx_ptr_gate (
    .clk     (xclk),
    .en      (tx_ptr_enable),
    .test_en (scan_en),
    .gclk    (tx_ptr_gclk)
  );

  always_ff @(posedge tx_ptr_gclk) begin
    tx_ptr1 <= tx_ptr;
  end

  // Edge 2: gather list read
  logic                tx_read;
  logic                gather_ce;
  logic [PTR_BITS-1:0] gather_addr;

  assign tx_read     = tx_live1 & xrst_n;
  assign gather_ce   = (tx_read & advance) | (cfg_gather_access & xrst_n);
  assign gather_addr = cfg_gather_access ? cfg_list_addr : tx_ptr1;

  nxu_list_ram u_gather_list (
    .clk   (xclk),
    .ce    (gather_ce),
    .we    (cfg_list_we),
    .addr  (gather_addr),
    .wdata (cfg_list_wdata),
    .rdata (gather_selects)
  );

  // Edge 3: gather crossbar
  logic gather_load;

  assign gather_load = (tx_live2 & advance) | reset_active;

  nxu_gather_xbar u_gather (
    .clk     (xclk),
    .scan_en (scan_en),
    .load    (gather_load),
    .window  (window),
    .selects (gather_selects),
    .bits    (gth_bits)
  );

  // --------------------------------------------------------------------------
  // Receive path
  // --------------------------------------------------------------------------

  // Edge 1: received bits
  logic [LANES-1:0] rx_bits1;
  logic             rx_bits_enable;
  logic             rx_bits_gclk;

  assign rx_bits_enable = (rx_vld & advance) | reset_active;

  nxu_clock_gate #(
    .DRIVE (2)
  ) u_rx_bits_gate (
    .clk     (xclk),
    .en      (rx_bits_enable),
    .test_en (scan_en),
    .gclk    (rx_bits_gclk)
  );

  always_ff @(posedge rx_bits_gclk) begin
    rx_bits1 <= rx_bits;
  end

  // Edge 1: scatter list read
  logic                rx_read;
  logic                scatter_ce;
  logic [PTR_BITS-1:0] scatter_addr;

  assign rx_read      = rx_vld & xrst_n;
  assign scatter_ce   = (rx_read & advance) | (cfg_scatter_access & xrst_n);
  assign scatter_addr = cfg_scatter_access ? cfg_list_addr : rx_ptr;

  nxu_list_ram u_scatter_list (
    .clk   (xclk),
    .ce    (scatter_ce),
    .we    (cfg_list_we),
    .addr  (scatter_addr),
    .wdata (cfg_list_wdata),
    .rdata (scatter_selects)
  );

  // Edge 2: scatter crossbar and write row
  logic [WINDOW-1:0]   scatter_data;
  logic [WINDOW-1:0]   scatter_mask;
  logic [ROW_BITS-1:0] rx_row2;
  logic                scatter_load;
  logic                rx_row_gclk;

  assign scatter_load = (rx_live1 & advance) | reset_active;

  nxu_scatter_xbar u_scatter (
    .clk     (xclk),
    .scan_en (scan_en),
    .load    (scatter_load),
    .bits    (rx_bits1),
    .selects (scatter_selects),
    .data    (scatter_data),
    .mask    (scatter_mask)
  );

  nxu_clock_gate #(
    .DRIVE (1)
  ) u_rx_row_gate (
    .clk     (xclk),
    .en      (scatter_load),
    .test_en (scan_en),
    .gclk    (rx_row_gclk)
  );

  always_ff @(posedge rx_row_gclk) begin
    rx_row2 <= rx_row;
  end

  // --------------------------------------------------------------------------
  // Value memory
  // --------------------------------------------------------------------------

  // Edge 2 reads at the send row and edge 3 writes at the receive row. The
  // late rows pass one select each, steered by the port request.
  logic                rx_write;
  logic [ROW_BITS-1:0] value_raddr;
  logic [ROW_BITS-1:0] value_waddr;

  assign rx_write    = rx_live2 & xrst_n;
  assign value_raddr = port_read ? port_read_row : tx_row;
  assign value_waddr = port_write ? port_write_row : rx_row2;

  for (genvar macro = 0; macro < VALUE_MACROS; macro++) begin : g_value
    logic                  ren;
    logic                  wen;
    logic [MACRO_BITS-1:0] wdata;
    logic [MACRO_BITS-1:0] wmask;

    assign ren   = (tx_read & advance) | port_ren[macro];
    assign wen   = (rx_write & advance) | port_wen[macro];
    assign wdata = port_write ? port_wdata : scatter_data[macro * MACRO_BITS +: MACRO_BITS];
    assign wmask = port_write ? port_wmask : scatter_mask[macro * MACRO_BITS +: MACRO_BITS];

    nxu_value_ram u_ram (
      .clk   (xclk),
      .ren   (ren),
      .raddr (value_raddr),
      .rdata (window[macro * MACRO_BITS +: MACRO_BITS]),
      .wen   (wen),
      .waddr (value_waddr),
      .wdata (wdata),
      .wmask (wmask)
    );
  end

endmodule
