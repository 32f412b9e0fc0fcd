// ============================================================================
// four_state_tb.sv
// Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  logic xclk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 xclk = ~xclk;
  always #1.25 hclk = ~hclk;

  logic        xrst_n = 1'b0;
  logic        hrst_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_irq;

  wire  [3:0]  tx_vld;
  wire  [3:0][63:0] tx_data;
  wire  [3:0]  ld_rdy;
  wire  [3:0]  ul_vld;
  wire  [3:0][63:0] ul_data;
  wire  [23:0] scan_out;

  // ==========================================================================
  // Unit
  // ==========================================================================

  // Link and cluster inputs stay idle, and the unit is its bus's only slave
  nxu_top dut (
    .lnk0_tx_data  (tx_data[0]),
    .lnk0_tx_vld   (tx_vld[0]),
    .lnk0_rx_data  (64'd0),
    .lnk0_rx_vld   (1'b0),
    .lnk0_rx_inv   (1'b0),
    .lnk1_tx_data  (tx_data[1]),
    .lnk1_tx_vld   (tx_vld[1]),
    .lnk1_rx_data  (64'd0),
    .lnk1_rx_vld   (1'b0),
    .lnk1_rx_inv   (1'b0),
    .lnk2_tx_data  (tx_data[2]),
    .lnk2_tx_vld   (tx_vld[2]),
    .lnk2_rx_data  (64'd0),
    .lnk2_rx_vld   (1'b0),
    .lnk2_rx_inv   (1'b0),
    .lnk3_tx_data  (tx_data[3]),
    .lnk3_tx_vld   (tx_vld[3]),
    .lnk3_rx_data  (64'd0),
    .lnk3_rx_vld   (1'b0),
    .lnk3_rx_inv   (1'b0),
    .lnk_start     (1'b0),
    .clu0_ld_data  (64'd0),
    .clu0_ld_vld   (1'b0),
    .clu0_ld_rdy   (ld_rdy[0]),
    .clu0_ul_data  (ul_data[0]),
    .clu0_ul_vld   (ul_vld[0]),
    .clu0_ul_rdy   (1'b0),
    .clu1_ld_data  (64'd0),
    .clu1_ld_vld   (1'b0),
    .clu1_ld_rdy   (ld_rdy[1]),
    .clu1_ul_data  (ul_data[1]),
    .clu1_ul_vld   (ul_vld[1]),
    .clu1_ul_rdy   (1'b0),
    .clu2_ld_data  (64'd0),
    .clu2_ld_vld   (1'b0),
    .clu2_ld_rdy   (ld_rdy[2]),
    .clu2_ul_data  (ul_data[2]),
    .clu2_ul_vld   (ul_vld[2]),
    .clu2_ul_rdy   (1'b0),
    .clu3_ld_data  (64'd0),
    .clu3_ld_vld   (1'b0),
    .clu3_ld_rdy   (ld_rdy[3]),
    .clu3_ul_data  (ul_data[3]),
    .clu3_ul_vld   (ul_vld[3]),
    .clu3_ul_rdy   (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .xclk          (xclk),
    .hclk          (hclk),
    .xrst_n        (xrst_n),
    .hrst_n        (hrst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Output watch
  // ==========================================================================

  int checking = 0;
  int samples  = 0;
  int errors   = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ps: %s", $time, text);
    end
  endtask

  // Sampled at falling edges, away from every rising edge
  task automatic check_outputs(input string clock);
    samples++;
    for (int link = 0; link < 4; link++) begin
      if ($isunknown(tx_vld[link])) report_error($sformatf("lnk%0d_tx_vld is %b (%s)", link, tx_vld[link], clock));
      if ($isunknown(tx_data[link])) report_error($sformatf("lnk%0d_tx_data is %h (%s)", link, tx_data[link], clock));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if ($isunknown(ld_rdy[bank])) report_error($sformatf("clu%0d_ld_rdy is %b (%s)", bank, ld_rdy[bank], clock));
      if ($isunknown(ul_vld[bank])) report_error($sformatf("clu%0d_ul_vld is %b (%s)", bank, ul_vld[bank], clock));
    end
    if ($isunknown(ahb_hreadyout)) report_error($sformatf("ahb_hreadyout is %b (%s)", ahb_hreadyout, clock));
    if ($isunknown(ahb_hresp)) report_error($sformatf("ahb_hresp is %b (%s)", ahb_hresp, clock));
    if ($isunknown(ahb_irq)) report_error($sformatf("ahb_irq is %b (%s)", ahb_irq, clock));
  endtask

  always @(negedge xclk) begin
    if (checking) check_outputs("xclk");
  end

  always @(negedge hclk) begin
    if (checking) check_outputs("hclk");
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  // One 32-bit transfer. Inputs change and outputs are read at falling
  // edges of hclk.
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic error, output logic [31:0] read_data);
    int waits;

    @(negedge hclk);
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      waits++;
      @(negedge hclk);
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;

    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 200) begin
        report_error($sformatf("transfer to 0x%04h has no answer after 200 hclk cycles", address));
        break;
      end
      @(negedge hclk);
    end
    error     = ahb_hresp;
    read_data = ahb_hrdata;
    if (!write && error === 1'b0 && $isunknown(read_data)) begin
      report_error($sformatf("ahb_hrdata is %h in the last cycle of an OKAY read of 0x%04h", read_data, address));
    end
  endtask

  task automatic expect_access(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                               input logic error_expected, input logic [31:0] data_expected, input logic [31:0] data_mask);
    logic        error;
    logic [31:0] read_data;

    ahb_access(write, address, write_data, error, read_data);
    if (error !== error_expected) begin
      report_error($sformatf("%s 0x%04h ended with hresp %b, not %b", write ? "write" : "read", address, error, error_expected));
    end else if (!write && !error && (read_data & data_mask) !== (data_expected & data_mask)) begin
      report_error($sformatf("read 0x%04h gave 0x%08h, not 0x%08h under mask 0x%08h", address, read_data, data_expected, data_mask));
    end
    $display("%0t ps: %-5s 0x%04h  data 0x%08h  %s", $time, write ? "write" : "read", address,
             write ? write_data : read_data, error ? "ERROR" : "OKAY");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam logic [15:0] ID       = 16'h0000;
  localparam logic [15:0] CTRL     = 16'h0004;
  localparam logic [15:0] CMD      = 16'h0008;
  localparam logic [15:0] STATUS   = 16'h000C;
  localparam logic [15:0] IRQ_EN   = 16'h0010;
  localparam logic [15:0] UNMAPPED = 16'h0100;

  initial begin
    // Both resets for their minimum length, from an unknown state
    #16;
    xrst_n = 1'b1;
    hrst_n = 1'b1;
    checking = 1;

    // Idle, then until the bus side sees the exchange side out of reset
    repeat (40) @(posedge xclk);
    repeat (8) @(posedge hclk);

    // A few register accesses
    expect_access(1'b0, ID,       32'h0, 1'b0, 32'h4E58_0104, 32'hFFFF_FFFF);
    expect_access(1'b1, CTRL,     32'h0000_0303, 1'b0, 32'h0, 32'h0);
    expect_access(1'b0, CTRL,     32'h0, 1'b0, 32'h0000_0303, 32'h0000_0F03);
    expect_access(1'b1, IRQ_EN,   32'h0000_0003, 1'b0, 32'h0, 32'h0);
    expect_access(1'b0, STATUS,   32'h0, 1'b0, 32'h0000_0000, 32'h0000_0003);
    expect_access(1'b1, CMD,      32'h0000_0001, 1'b0, 32'h0, 32'h0);
    expect_access(1'b0, STATUS,   32'h0, 1'b0, 32'h0000_0001, 32'h0000_0003);
    expect_access(1'b1, CMD,      32'h0000_0002, 1'b0, 32'h0, 32'h0);
    expect_access(1'b0, STATUS,   32'h0, 1'b0, 32'h0000_0000, 32'h0000_0003);
    expect_access(1'b0, UNMAPPED, 32'h0, 1'b1, 32'h0, 32'h0);
    expect_access(1'b1, CTRL,     32'h0, 1'b0, 32'h0, 32'h0);

    repeat (20) @(posedge xclk);
    if (errors == 0) begin
      $display("four_state: PASS, %0d samples of the control outputs after reset, none unknown", samples);
    end else begin
      $display("four_state: FAIL, %0d faults in %0d samples", errors, samples);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("four_state: FAIL, the sequence did not finish in 20 us");
    $finish;
  end

endmodule
