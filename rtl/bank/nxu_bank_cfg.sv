// ============================================================================
// nxu_bank_cfg.sv
// Configuration access to value memory and lists
// ============================================================================

module nxu_bank_cfg
  import nxu_pkg::*;
(
  input  logic                    clk,
  input  logic                    xrst_n,
  input  logic                    scan_en,

  input  logic                    cfg_req,
  input  logic                    cfg_wr,
  input  logic [1:0]              cfg_space,
  input  logic [PTR_BITS-1:0]     cfg_index,
  input  logic [2:0]              cfg_word,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  output logic                    value_read,
  output logic                    value_write,
  output logic [VALUE_MACROS-1:0] value_ren,
  output logic [VALUE_MACROS-1:0] value_wen,
  output logic [ROW_BITS-1:0]     value_row,
  output logic [MACRO_BITS-1:0]   value_wdata,
  output logic [MACRO_BITS-1:0]   value_wmask,
  input  logic [WINDOW-1:0]       window,

  output logic                    gather_access,
  output logic                    scatter_access,
  output logic                    list_we,
  output logic [PTR_BITS-1:0]     list_addr,
  output logic [LIST_BITS-1:0]    list_wdata,
  input  logic [LIST_BITS-1:0]    gather_rdata,
  input  logic [LIST_BITS-1:0]    scatter_rdata
);

  localparam int VALUE_WORDS = WINDOW / 32;
  localparam int LIST_WORDS  = LIST_BITS / 32;

  logic reset_active;

  assign reset_active = ~xrst_n;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  // Space 3 is not mapped by the top and falls on the scatter list.
  logic space_value;
  logic space_gather;
  logic space_scatter;
  logic space_list;

  assign space_value   = (cfg_space == SPACE_VALUE);
  assign space_gather  = (cfg_space == SPACE_GATHER);
  assign space_scatter = cfg_space[1];
  assign space_list    = ~space_value;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic list_access_q;
  logic merge_q;
  logic capture_q;
  logic write_done_q;
  logic read_done_q;
  logic state_enable;
  logic state_gclk;

  assign state_enable = cfg_req
                      | value_read
                      | value_write
                      | list_access_q
                      | merge_q
                      | capture_q
                      | write_done_q
                      | read_done_q
                      | reset_active;

  nxu_clock_gate #(
    .DRIVE (1)
  ) u_state_gate (
    .clk     (clk),
    .en      (state_enable),
    .test_en (scan_en),
    .gclk    (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (!xrst_n) begin
      value_read    <= 1'b0;
      value_write   <= 1'b0;
      list_access_q <= 1'b0;
      merge_q       <= 1'b0;
      capture_q     <= 1'b0;
      write_done_q  <= 1'b0;
      read_done_q   <= 1'b0;
    end else begin
      value_read    <= cfg_req & space_value & ~cfg_wr;
      value_write   <= cfg_req & space_value & cfg_wr;
      list_access_q <= cfg_req & space_list;
      merge_q       <= list_access_q & cfg_wr;
      capture_q     <= value_read | (list_access_q & ~cfg_wr);
      write_done_q  <= value_write | merge_q;
      read_done_q   <= capture_q;
    end
  end

  // --------------------------------------------------------------------------
  // Value memory port
  // --------------------------------------------------------------------------

  assign value_row   = cfg_index[ROW_BITS-1:0];
  assign value_wdata = {2{cfg_wdata}};
  assign value_wmask = cfg_word[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  for (genvar macro = 0; macro < VALUE_MACROS; macro++) begin : g_macro
    logic selected;

    assign selected         = (cfg_word[2:1] == 2'(macro));
    assign value_ren[macro] = value_read & selected;
    assign value_wen[macro] = value_write & selected;
  end

  // --------------------------------------------------------------------------
  // List port
  // --------------------------------------------------------------------------

  // A list write reads the entry and writes it back with one word replaced.
  logic [LIST_BITS-1:0] list_entry;

  assign gather_access  = (list_access_q | merge_q) & space_gather;
  assign scatter_access = (list_access_q | merge_q) & space_scatter;
  assign list_we        = merge_q;
  assign list_addr      = cfg_index;
  assign list_entry     = space_scatter ? scatter_rdata : gather_rdata;

  for (genvar word = 0; word < LIST_WORDS; word++) begin : g_merge
    assign list_wdata[word * 32 +: 32] = (cfg_word[1:0] == 2'(word)) ? cfg_wdata : list_entry[word * 32 +: 32];
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] value_words [VALUE_WORDS];
  logic [31:0] list_words  [LIST_WORDS];
  logic [31:0] read_data;
  logic [31:0] read_word;
  logic        rdata_enable;
  logic        rdata_gclk;

  for (genvar word = 0; word < VALUE_WORDS; word++) begin : g_value_word
    assign value_words[word] = window[word * 32 +: 32];
  end

  for (genvar word = 0; word < LIST_WORDS; word++) begin : g_list_word
    assign list_words[word] = list_entry[word * 32 +: 32];
  end

  assign read_data    = space_value ? value_words[cfg_word] : list_words[cfg_word[1:0]];
  assign rdata_enable = capture_q | reset_active;

  nxu_clock_gate #(
    .DRIVE (4)
  ) u_rdata_gate (
    .clk     (clk),
    .en      (rdata_enable),
    .test_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    read_word <= read_data;
  end

  // Acknowledge
  assign cfg_ack   = write_done_q | read_done_q;
  assign cfg_rdata = read_word & {32{read_done_q}};

endmodule
