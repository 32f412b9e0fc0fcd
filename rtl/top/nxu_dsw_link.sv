// ============================================================================
// nxu_dsw_link.sv
// Link registers and four-word alignment buffer
// ============================================================================

module nxu_dsw_link
  import nxu_pkg::*;
(
  input  logic                 xclk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Schedule control
  input  logic                 link_open,
  input  logic                 flush,
  input  logic                 read,
  input  logic                 send,
  input  logic [WORD_BITS-1:0] gth_bits,

  // Link ports
  input  logic [WORD_BITS-1:0] rx_data,
  input  logic                 rx_vld,
  output logic [WORD_BITS-1:0] tx_data,
  output logic                 tx_vld,

  // Word offered to the aligned-word register
  output logic [WORD_BITS-1:0] word,
  output logic                 has_word,

  // Status events, one cycle late
  output logic                 overflow_q,
  output logic                 missing_q
);

  localparam int HALF = WORD_BITS / 2;

  logic reset;

  assign reset = ~rst_n;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [HALF-1:0]      in_low_q;
  logic [HALF-1:0]      in_high_q;
  logic                 in_vld_q;
  logic                 accept;
  logic                 input_en;
  logic                 input_low_clk;
  logic                 input_high_clk;

  assign accept   = rx_vld & link_open;
  assign input_en = reset | accept;

  // DRIVE 5 on the upper half holds the invalid flag that the ECO adds
  nxu_clock_gate #(.DRIVE(4)) u_gate_input_low (
    .clk     (xclk),
    .en      (input_en),
    .test_en (scan_en),
    .gclk    (input_low_clk)
  );

  nxu_clock_gate #(.DRIVE(5)) u_gate_input_high (
    .clk     (xclk),
    .en      (input_en),
    .test_en (scan_en),
    .gclk    (input_high_clk)
  );

  always_ff @(posedge input_low_clk) begin
    in_low_q <= rx_data[HALF-1:0];
  end

  always_ff @(posedge input_high_clk) begin
    in_high_q <= rx_data[WORD_BITS-1:HALF];
  end

  // ==========================================================================
  // Buffer pointers
  // ==========================================================================

  // Pointers carry a wrap bit, so equal pointers mean empty and pointers
  // that differ only in the wrap bit mean full.
  logic [2:0]             wr_ptr_q;
  logic [2:0]             rd_ptr_q;
  logic [ALIGN_DEPTH:0]   select_q;
  logic                   empty;
  logic                   filled;
  logic                   full;
  logic                   clear;

  assign empty  = select_q[ALIGN_DEPTH];
  assign filled = ~empty;
  assign full   = (wr_ptr_q[1:0] == rd_ptr_q[1:0]) & (wr_ptr_q[2] != rd_ptr_q[2]);
  assign clear  = reset | flush;

  // The next state is prepared both without and with a read. read carries
  // freeze, so it only picks between the two at the end of each cone.
  logic [2:0]             wr_ptr_hold;
  logic [2:0]             wr_ptr_read;
  logic [2:0]             rd_ptr_read;
  logic [ALIGN_DEPTH:0]   select_hold;
  logic [ALIGN_DEPTH:0]   select_read;
  logic                   write_hold;
  logic                   write_read;
  logic                   write;
  logic                   head_read;
  logic                   drop;
  logic [2:0]             wr_ptr_next;
  logic [ALIGN_DEPTH:0]   select_next;

  // A read of an empty buffer takes the input register, so nothing is written
  assign write_hold = in_vld_q & ~full;
  assign write_read = in_vld_q & filled;

  assign wr_ptr_hold = clear ? 3'd0 : wr_ptr_q + 3'(write_hold);
  assign wr_ptr_read = clear ? 3'd0 : wr_ptr_q + 3'(write_read);
  assign rd_ptr_read = clear ? 3'd0 : rd_ptr_q + 3'(filled);

  // One-hot source of the next word offered: the head entry, or the input
  // register when the buffer is empty. It is registered beside the pointers
  // because it selects 64 bits on the trigger compare path.
  assign select_hold[ALIGN_DEPTH] = wr_ptr_hold == (clear ? 3'd0 : rd_ptr_q);
  assign select_read[ALIGN_DEPTH] = wr_ptr_read == rd_ptr_read;

  for (genvar i = 0; i < ALIGN_DEPTH; i++) begin : g_select
    assign select_hold[i] = ~select_hold[ALIGN_DEPTH] & ((clear ? 2'd0 : rd_ptr_q[1:0]) == 2'(i));
    assign select_read[i] = ~select_read[ALIGN_DEPTH] & (rd_ptr_read[1:0] == 2'(i));
  end

  assign write       = read ? write_read : write_hold;
  assign head_read   = read & filled;
  assign drop        = ~read & in_vld_q & full;
  assign wr_ptr_next = read ? wr_ptr_read : wr_ptr_hold;
  assign select_next = read ? select_read : select_hold;

  // Write side, kept running while frozen
  logic write_en;
  logic write_clk;

  assign write_en = reset | link_open | flush | in_vld_q | tx_vld | overflow_q | missing_q;

  nxu_clock_gate #(.DRIVE(2)) u_gate_write (
    .clk     (xclk),
    .en      (write_en),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    in_vld_q   <= rst_n & accept;
    tx_vld     <= rst_n & send;
    overflow_q <= rst_n & drop;
    missing_q  <= rst_n & read & ~has_word;
    wr_ptr_q   <= wr_ptr_next;
    select_q   <= select_next;
  end

  // Read side, held by freeze through read
  logic read_en;
  logic read_clk;

  assign read_en = reset | flush | head_read;

  nxu_clock_gate #(.DRIVE(1)) u_gate_read (
    .clk     (xclk),
    .en      (read_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_ptr_q <= rd_ptr_read;
  end

  // ==========================================================================
  // Buffer entries
  // ==========================================================================

  logic [ALIGN_DEPTH:0][WORD_BITS-1:0] source;

  for (genvar i = 0; i < ALIGN_DEPTH; i++) begin : g_entry
    logic [HALF-1:0] low_q;
    logic [HALF-1:0] high_q;
    logic            entry_en;
    logic            entry_low_clk;
    logic            entry_high_clk;

    assign entry_en = reset | (write & (wr_ptr_q[1:0] == 2'(i)));

    // DRIVE 5 on the upper half holds the invalid flag that the ECO adds
    nxu_clock_gate #(.DRIVE(4)) u_gate_low (
      .clk     (xclk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_low_clk)
    );

    nxu_clock_gate #(.DRIVE(5)) u_gate_high (
      .clk     (xclk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_high_clk)
    );

    always_ff @(posedge entry_low_clk) begin
      low_q <= in_low_q;
    end

    always_ff @(posedge entry_high_clk) begin
      high_q <= in_high_q;
    end

    assign source[i] = {high_q, low_q} & {WORD_BITS{select_q[i]}};
  end

  // Head, or the input register when the buffer is empty
  assign source[ALIGN_DEPTH] = {in_high_q, in_low_q} & {WORD_BITS{select_q[ALIGN_DEPTH]}};
  assign word                = source[0] | source[1] | source[2] | source[3] | source[4];

  assign has_word = ~empty | in_vld_q;

  // ==========================================================================
  // Output register
  // ==========================================================================

  // gth_bits cross the strip from the banks, so only the reset gate sits
  // in front of these flops.
  logic [HALF-1:0] tx_low_q;
  logic [HALF-1:0] tx_high_q;
  logic            output_en;
  logic            output_low_clk;
  logic            output_high_clk;

  assign output_en = reset | send;

  nxu_clock_gate #(.DRIVE(4)) u_gate_output_low (
    .clk     (xclk),
    .en      (output_en),
    .test_en (scan_en),
    .gclk    (output_low_clk)
  );

  nxu_clock_gate #(.DRIVE(4)) u_gate_output_high (
    .clk     (xclk),
    .en      (output_en),
    .test_en (scan_en),
    .gclk    (output_high_clk)
  );

  always_ff @(posedge output_low_clk) begin
    tx_low_q <= gth_bits[HALF-1:0] & {HALF{rst_n}};
  end

  always_ff @(posedge output_high_clk) begin
    tx_high_q <= gth_bits[WORD_BITS-1:HALF] & {HALF{rst_n}};
  end

  assign tx_data = {tx_high_q, tx_low_q};

endmodule
