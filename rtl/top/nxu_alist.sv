// ============================================================================
// nxu_alist.sv
// Send and receive address lists
// ============================================================================

module nxu_alist
  import nxu_pkg::*;
(
  input  logic                              xclk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              freeze,

  // Transmit pointer, send edge 0
  input  logic                              tx_vld,
  input  logic [PTR_BITS-1:0]               tx_ptr,

  // Receive pointer, receive edge 0
  input  logic                              rx_vld,
  input  logic [PTR_BITS-1:0]               rx_ptr,

  // Rows to the banks, after edge 1
  output logic [BANKS-1:0][ROW_BITS-1:0]    tx_row,
  output logic [BANKS-1:0][ROW_BITS-1:0]    rx_row,

  // Configuration access
  input  logic                              list_req,
  input  logic                              list_wr,
  input  logic                              list_recv,
  input  logic [DIM_BITS-1:0]               list_dim,
  input  logic [STEP_BITS-1:0]              list_step,
  input  logic [BANKS*ROW_BITS-1:0]         list_wdata,
  output logic [BANKS*ROW_BITS-1:0]         list_rdata
);

  localparam int ENTRY_BITS = BANKS * ROW_BITS;

  logic                                reset;
  logic                                send_read;
  logic                                recv_read;
  logic [DIMS-1:0][ENTRY_BITS-1:0]     send_rdata;
  logic [DIMS-1:0][ENTRY_BITS-1:0]     recv_rdata;

  assign reset     = ~rst_n;
  assign send_read = ~freeze & tx_vld;
  assign recv_read = ~freeze & rx_vld;

  // ==========================================================================
  // List macros
  // ==========================================================================

  for (genvar d = 0; d < DIMS; d++) begin : g_dim
    logic cfg_send;
    logic cfg_recv;
    logic send_ce;
    logic recv_ce;

    assign cfg_send = list_req & ~list_recv & (list_dim == DIM_BITS'(d));
    assign cfg_recv = list_req & list_recv & (list_dim == DIM_BITS'(d));
    assign send_ce  = cfg_send | (send_read & (tx_ptr[PTR_BITS-1:STEP_BITS] == DIM_BITS'(d)));
    assign recv_ce  = cfg_recv | (recv_read & (rx_ptr[PTR_BITS-1:STEP_BITS] == DIM_BITS'(d)));

    nxu_addr_ram u_send_list (
      .clk   (xclk),
      .ce    (send_ce),
      .we    (cfg_send & list_wr),
      .addr  (cfg_send ? list_step : tx_ptr[STEP_BITS-1:0]),
      .wdata (list_wdata),
      .rdata (send_rdata[d])
    );

    nxu_addr_ram u_recv_list (
      .clk   (xclk),
      .ce    (recv_ce),
      .we    (cfg_recv & list_wr),
      .addr  (cfg_recv ? list_step : rx_ptr[STEP_BITS-1:0]),
      .wdata (list_wdata),
      .rdata (recv_rdata[d])
    );
  end

  // ==========================================================================
  // Output select
  // ==========================================================================

  // Dimension of the last schedule read on each side
  logic [DIM_BITS-1:0] send_dim_q;
  logic [DIM_BITS-1:0] recv_dim_q;
  logic                select_en;
  logic                select_clk;

  assign select_en = reset | send_read | recv_read;

  nxu_clock_gate #(.DRIVE(1)) u_gate_select (
    .clk     (xclk),
    .en      (select_en),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (reset) begin
      send_dim_q <= '0;
      recv_dim_q <= '0;
    end else begin
      if (tx_vld) begin
        send_dim_q <= tx_ptr[PTR_BITS-1:STEP_BITS];
      end
      if (rx_vld) begin
        recv_dim_q <= rx_ptr[PTR_BITS-1:STEP_BITS];
      end
    end
  end

  logic [ENTRY_BITS-1:0] send_entry;
  logic [ENTRY_BITS-1:0] recv_entry;

  assign send_entry = send_rdata[send_dim_q];
  assign recv_entry = recv_rdata[recv_dim_q];

  for (genvar b = 0; b < BANKS; b++) begin : g_row
    assign tx_row[b] = send_entry[ROW_BITS*b +: ROW_BITS];
    assign rx_row[b] = recv_entry[ROW_BITS*b +: ROW_BITS];
  end

  // Configuration read data, selected by the held request
  assign list_rdata = list_recv ? recv_rdata[list_dim] : send_rdata[list_dim];

endmodule
