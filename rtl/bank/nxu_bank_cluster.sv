// ============================================================================
// nxu_bank_cluster.sv
// Cluster load and unload port of the value bank
// ============================================================================

module nxu_bank_cluster
  import nxu_pkg::*;
(
  input  logic                    clk,
  input  logic                    xrst_n,
  input  logic                    scan_en,
  input  logic                    idle,
  input  logic                    clu_reset,

  input  logic [WORD_BITS-1:0]    clu_ld_data,
  input  logic                    clu_ld_vld,
  output logic                    clu_ld_rdy,
  output logic [WORD_BITS-1:0]    clu_ul_data,
  output logic                    clu_ul_vld,
  input  logic                    clu_ul_rdy,

  input  logic                    read_blocked,
  input  logic                    write_blocked,
  output logic                    value_read,
  output logic                    value_write,
  output logic [VALUE_MACROS-1:0] value_ren,
  output logic [VALUE_MACROS-1:0] value_wen,
  output logic [ROW_BITS-1:0]     read_row,
  output logic [ROW_BITS-1:0]     write_row,
  output logic [MACRO_BITS-1:0]   write_data,
  input  logic [WINDOW-1:0]       window
);

  // Word n sits in macro n mod 4 at row n / 4.
  localparam int POINTER_BITS = ROW_BITS + 2;

  logic reset_active;

  assign reset_active = ~xrst_n;

  // --------------------------------------------------------------------------
  // Port open
  // --------------------------------------------------------------------------

  logic port_open;
  logic open_enable;
  logic open_gclk;

  // The handshake outputs follow a registered copy of idle, so that no path
  // runs from the idle pin to a cluster pin. Both ports therefore close one
  // edge after the unit leaves idle; a word taken at that edge is written
  // long before the first schedule access at t0 + 2.
  assign open_enable = (idle ^ port_open) | reset_active;

  nxu_clock_gate #(
    .DRIVE (1)
  ) u_open_gate (
    .clk     (clk),
    .en      (open_enable),
    .test_en (scan_en),
    .gclk    (open_gclk)
  );

  always_ff @(posedge open_gclk) begin
    if (!xrst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= idle;
    end
  end

  // --------------------------------------------------------------------------
  // Load
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] load_pointer;
  logic [POINTER_BITS-1:0] load_target;
  logic [31:0]             load_low;
  logic [31:0]             load_high;
  logic                    load_pending;
  logic                    load_move;
  logic                    load_control_enable;
  logic                    load_control_gclk;
  logic                    load_data_enable;
  logic                    load_low_gclk;
  logic                    load_high_gclk;
  logic                    load_target_gclk;

  // An accepted word waits one cycle when a configuration write holds the
  // port, so the port stops accepting for that cycle. The top closes both
  // handshakes at its cluster ports during reset, so that no path runs from
  // the reset pin to a cluster pin; a transfer seen here at the reset edge is
  // cleared by the reset. For the same reason only the write, not the ready,
  // sees that a configuration write no longer holds the port in reset.
  assign clu_ld_rdy  = port_open & ~(load_pending & write_blocked);
  assign load_move   = clu_ld_vld & clu_ld_rdy;
  assign value_write = load_pending & ~(write_blocked & xrst_n);
  assign write_row   = load_target[POINTER_BITS-1:2];
  assign write_data  = {load_high, load_low};

  for (genvar macro = 0; macro < VALUE_MACROS; macro++) begin : g_load_macro
    assign value_wen[macro] = value_write & (load_target[1:0] == 2'(macro));
  end

  // Load pointer
  assign load_control_enable = load_move | load_pending | clu_reset | reset_active;

  nxu_clock_gate #(
    .DRIVE (1)
  ) u_load_control_gate (
    .clk     (clk),
    .en      (load_control_enable),
    .test_en (scan_en),
    .gclk    (load_control_gclk)
  );

  always_ff @(posedge load_control_gclk) begin
    if (!xrst_n) begin
      load_pointer <= '0;
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_move | (load_pending & write_blocked);
      if (clu_reset) begin
        load_pointer <= '0;
      end else if (load_move) begin
        load_pointer <= load_pointer + 1'b1;
      end
    end
  end

  // Load word and target
  assign load_data_enable = load_move | reset_active;

  nxu_clock_gate #(
    .DRIVE (4)
  ) u_load_low_gate (
    .clk     (clk),
    .en      (load_data_enable),
    .test_en (scan_en),
    .gclk    (load_low_gclk)
  );

  nxu_clock_gate #(
    .DRIVE (4)
  ) u_load_high_gate (
    .clk     (clk),
    .en      (load_data_enable),
    .test_en (scan_en),
    .gclk    (load_high_gclk)
  );

  nxu_clock_gate #(
    .DRIVE (1)
  ) u_load_target_gate (
    .clk     (clk),
    .en      (load_data_enable),
    .test_en (scan_en),
    .gclk    (load_target_gclk)
  );

  always_ff @(posedge load_low_gclk) begin
    load_low <= clu_ld_data[31:0];
  end

  always_ff @(posedge load_high_gclk) begin
    load_high <= clu_ld_data[63:32];
  end

  always_ff @(posedge load_target_gclk) begin
    load_target <= load_pointer;
  end

  // --------------------------------------------------------------------------
  // Unload
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] unload_pointer;
  logic                    unload_pending;
  logic                    unload_full;
  logic                    unload_move;
  logic                    unload_control_enable;
  logic                    unload_control_gclk;
  logic [MACRO_BITS-1:0]   unload_words [VALUE_MACROS];
  logic [MACRO_BITS-1:0]   unload_word;
  logic [31:0]             unload_low;
  logic [31:0]             unload_high;
  logic                    unload_data_enable;
  logic                    unload_low_gclk;
  logic                    unload_high_gclk;

  // The word at the pointer is read whenever the output register is empty.
  // It is dropped when the unit leaves idle and read again on return.
  assign value_read  = idle & ~unload_full & ~unload_pending & ~read_blocked;
  assign read_row    = unload_pointer[POINTER_BITS-1:2];
  assign clu_ul_vld  = unload_full & port_open;
  assign unload_move = clu_ul_vld & clu_ul_rdy;

  for (genvar macro = 0; macro < VALUE_MACROS; macro++) begin : g_unload_macro
    assign value_ren[macro]    = value_read & (unload_pointer[1:0] == 2'(macro));
    assign unload_words[macro] = window[macro * MACRO_BITS +: MACRO_BITS];
  end

  // Unload pointer and state
  assign unload_control_enable = value_read
                               | unload_pending
                               | unload_move
                               | (unload_full & ~idle)
                               | clu_reset
                               | reset_active;

  nxu_clock_gate #(
    .DRIVE (2)
  ) u_unload_control_gate (
    .clk     (clk),
    .en      (unload_control_enable),
    .test_en (scan_en),
    .gclk    (unload_control_gclk)
  );

  always_ff @(posedge unload_control_gclk) begin
    if (!xrst_n) begin
      unload_pointer <= '0;
      unload_pending <= 1'b0;
      unload_full    <= 1'b0;
    end else begin
      unload_pending <= value_read & ~clu_reset;
      unload_full    <= idle & ~clu_reset & (unload_pending | (unload_full & ~unload_move));
      if (clu_reset) begin
        unload_pointer <= '0;
      end else if (unload_move) begin
        unload_pointer <= unload_pointer + 1'b1;
      end
    end
  end

  // Unload word
  assign unload_data_enable = unload_pending | reset_active;

  nxu_clock_gate #(
    .DRIVE (4)
  ) u_unload_low_gate (
    .clk     (clk),
    .en      (unload_data_enable),
    .test_en (scan_en),
    .gclk    (unload_low_gclk)
  );

  nxu_clock_gate #(
    .DRIVE (4)
  ) u_unload_high_gate (
    .clk     (clk),
    .en      (unload_data_enable),
    .test_en (scan_en),
    .gclk    (unload_high_gclk)
  );

  assign unload_word = unload_words[unload_pointer[1:0]];

  always_ff @(posedge unload_low_gclk) begin
    unload_low <= unload_word[31:0];
  end

  always_ff @(posedge unload_high_gclk) begin
    unload_high <= unload_word[63:32];
  end

  assign clu_ul_data = {unload_high, unload_low};

endmodule
