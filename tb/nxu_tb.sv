`timescale 1ns/1ps

// ============================================================================
// nxu_tb.sv
// Self-checking top-level testbench of Suining-NXU
// ============================================================================

module nxu_tb;

  import nxu_model_pkg::*;

  // ==========================================================================
  // Run options, clocks and resets
  // ==========================================================================

  localparam real HCLK_PERIOD  = 2.5;
  localparam real RESET_LENGTH = 16.0;
  localparam real RUN_LIMIT_NS = 3_000_000.0;
  localparam int  RING         = 1024;

  real    xclk_period = 1.0;
  string  test_name   = "workload";
  int     seed        = 1;
  bit     trace       = 1'b0;

  logic   xclk   = 1'b0;
  logic   hclk   = 1'b0;
  logic   xrst_n = 1'b0;
  logic   hrst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", xclk_period));
    forever begin
      #(xclk_period / 2.0) xclk = ~xclk;
    end
  end

  // The fabric clock starts 0.1 ns late so that its edges never meet xclk's
  initial begin
    #0.1;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [63:0] lnk0_tx_data, lnk1_tx_data, lnk2_tx_data, lnk3_tx_data;
  logic        lnk0_tx_vld, lnk1_tx_vld, lnk2_tx_vld, lnk3_tx_vld;
  logic [63:0] lnk0_rx_data, lnk1_rx_data, lnk2_rx_data, lnk3_rx_data;
  logic        lnk0_rx_vld, lnk1_rx_vld, lnk2_rx_vld, lnk3_rx_vld;
  logic        lnk0_rx_inv, lnk1_rx_inv, lnk2_rx_inv, lnk3_rx_inv;
  logic        lnk_start = 1'b0;

  logic [63:0] clu0_ld_data, clu1_ld_data, clu2_ld_data, clu3_ld_data;
  logic        clu0_ld_vld, clu1_ld_vld, clu2_ld_vld, clu3_ld_vld;
  logic        clu0_ld_rdy, clu1_ld_rdy, clu2_ld_rdy, clu3_ld_rdy;
  logic [63:0] clu0_ul_data, clu1_ul_data, clu2_ul_data, clu3_ul_data;
  logic        clu0_ul_vld, clu1_ul_vld, clu2_ul_vld, clu3_ul_vld;
  logic        clu0_ul_rdy, clu1_ul_rdy, clu2_ul_rdy, clu3_ul_rdy;

  logic        ahb_hsel      = 1'b0;
  logic [15:0] ahb_haddr     = 16'h0000;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [2:0]  ahb_hburst    = 3'd0;
  logic [3:0]  ahb_hprot     = 4'b0011;
  logic        ahb_hmastlock = 1'b0;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata    = 32'h0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in   = 24'h0;
  logic [23:0] scan_out;

  // One slave on the bus, so its own ready closes every data phase
  assign ahb_hready = ahb_hreadyout;

  nxu_top dut (
    .xclk          (xclk),
    .hclk          (hclk),
    .xrst_n        (xrst_n),
    .hrst_n        (hrst_n),
    .lnk0_tx_data  (lnk0_tx_data),
    .lnk0_tx_vld   (lnk0_tx_vld),
    .lnk0_rx_data  (lnk0_rx_data),
    .lnk0_rx_vld   (lnk0_rx_vld),
    .lnk0_rx_inv   (lnk0_rx_inv),
    .lnk1_tx_data  (lnk1_tx_data),
    .lnk1_tx_vld   (lnk1_tx_vld),
    .lnk1_rx_data  (lnk1_rx_data),
    .lnk1_rx_vld   (lnk1_rx_vld),
    .lnk1_rx_inv   (lnk1_rx_inv),
    .lnk2_tx_data  (lnk2_tx_data),
    .lnk2_tx_vld   (lnk2_tx_vld),
    .lnk2_rx_data  (lnk2_rx_data),
    .lnk2_rx_vld   (lnk2_rx_vld),
    .lnk2_rx_inv   (lnk2_rx_inv),
    .lnk3_tx_data  (lnk3_tx_data),
    .lnk3_tx_vld   (lnk3_tx_vld),
    .lnk3_rx_data  (lnk3_rx_data),
    .lnk3_rx_vld   (lnk3_rx_vld),
    .lnk3_rx_inv   (lnk3_rx_inv),
    .lnk_start     (lnk_start),
    .clu0_ld_data  (clu0_ld_data),
    .clu0_ld_vld   (clu0_ld_vld),
    .clu0_ld_rdy   (clu0_ld_rdy),
    .clu0_ul_data  (clu0_ul_data),
    .clu0_ul_vld   (clu0_ul_vld),
    .clu0_ul_rdy   (clu0_ul_rdy),
    .clu1_ld_data  (clu1_ld_data),
    .clu1_ld_vld   (clu1_ld_vld),
    .clu1_ld_rdy   (clu1_ld_rdy),
    .clu1_ul_data  (clu1_ul_data),
    .clu1_ul_vld   (clu1_ul_vld),
    .clu1_ul_rdy   (clu1_ul_rdy),
    .clu2_ld_data  (clu2_ld_data),
    .clu2_ld_vld   (clu2_ld_vld),
    .clu2_ld_rdy   (clu2_ld_rdy),
    .clu2_ul_data  (clu2_ul_data),
    .clu2_ul_vld   (clu2_ul_vld),
    .clu2_ul_rdy   (clu2_ul_rdy),
    .clu3_ld_data  (clu3_ld_data),
    .clu3_ld_vld   (clu3_ld_vld),
    .clu3_ld_rdy   (clu3_ld_rdy),
    .clu3_ul_data  (clu3_ul_data),
    .clu3_ul_vld   (clu3_ul_vld),
    .clu3_ul_rdy   (clu3_ul_rdy),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Port groups as arrays
  logic [63:0] tx_data [4];
  logic        tx_vld  [4];
  logic        ld_rdy  [4];
  logic [63:0] ul_data [4];
  logic        ul_vld  [4];

  assign tx_data[0] = lnk0_tx_data;
  assign tx_data[1] = lnk1_tx_data;
  assign tx_data[2] = lnk2_tx_data;
  assign tx_data[3] = lnk3_tx_data;
  assign tx_vld[0]  = lnk0_tx_vld;
  assign tx_vld[1]  = lnk1_tx_vld;
  assign tx_vld[2]  = lnk2_tx_vld;
  assign tx_vld[3]  = lnk3_tx_vld;
  assign ld_rdy[0]  = clu0_ld_rdy;
  assign ld_rdy[1]  = clu1_ld_rdy;
  assign ld_rdy[2]  = clu2_ld_rdy;
  assign ld_rdy[3]  = clu3_ld_rdy;
  assign ul_data[0] = clu0_ul_data;
  assign ul_data[1] = clu1_ul_data;
  assign ul_data[2] = clu2_ul_data;
  assign ul_data[3] = clu3_ul_data;
  assign ul_vld[0]  = clu0_ul_vld;
  assign ul_vld[1]  = clu1_ul_vld;
  assign ul_vld[2]  = clu2_ul_vld;
  assign ul_vld[3]  = clu3_ul_vld;

  bit        drive_rx_valid  [4] = '{default: 1'b0};
  bit [63:0] drive_rx_data   [4] = '{default: 64'h0};
  bit        drive_rx_inv    [4] = '{default: 1'b0};
  bit        drive_load      [4] = '{default: 1'b0};
  bit [63:0] drive_load_data [4] = '{default: 64'h0};
  bit        drive_unload    [4] = '{default: 1'b0};
  bit        drive_start         = 1'b0;

  assign lnk0_rx_vld  = drive_rx_valid[0];
  assign lnk1_rx_vld  = drive_rx_valid[1];
  assign lnk2_rx_vld  = drive_rx_valid[2];
  assign lnk3_rx_vld  = drive_rx_valid[3];
  assign lnk0_rx_data = drive_rx_data[0];
  assign lnk1_rx_data = drive_rx_data[1];
  assign lnk2_rx_data = drive_rx_data[2];
  assign lnk3_rx_data = drive_rx_data[3];
  assign lnk0_rx_inv  = drive_rx_inv[0];
  assign lnk1_rx_inv  = drive_rx_inv[1];
  assign lnk2_rx_inv  = drive_rx_inv[2];
  assign lnk3_rx_inv  = drive_rx_inv[3];
  assign clu0_ld_vld  = drive_load[0];
  assign clu1_ld_vld  = drive_load[1];
  assign clu2_ld_vld  = drive_load[2];
  assign clu3_ld_vld  = drive_load[3];
  assign clu0_ld_data = drive_load_data[0];
  assign clu1_ld_data = drive_load_data[1];
  assign clu2_ld_data = drive_load_data[2];
  assign clu3_ld_data = drive_load_data[3];
  assign clu0_ul_rdy  = drive_unload[0];
  assign clu1_ul_rdy  = drive_unload[1];
  assign clu2_ul_rdy  = drive_unload[2];
  assign clu3_ul_rdy  = drive_unload[3];

  // ==========================================================================
  // Random numbers, failures and notes
  // ==========================================================================

  nxu_model         model = new();
  longint unsigned  random_state = 64'h9E37_79B9_7F4A_7C15;
  int               errors       = 0;

  // What the run has compared
  longint           count_link_cycles  = 0;
  int               count_okay         = 0;
  int               count_error        = 0;
  int               count_reads        = 0;
  int               count_must_error   = 0;
  int               count_either       = 0;
  int               count_loads        = 0;
  int               count_unloads      = 0;
  int               count_aborts_seen  = 0;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (test %s, xclk edge %0d, %0.3f ns)", message, test_name, xedge, $realtime);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: the run did not finish in time");
    $finish;
  end

  // ==========================================================================
  // Reset history
  // ==========================================================================

  real    xrst_fall [$];
  real    xrst_rise [$];
  real    hrst_fall [$];
  real    hrst_rise [$];
  real    last_reset_event = 0.0;

  function automatic void xreset_low();
    if (trace) begin
      note("xrst_n low");
    end
    xrst_n = 1'b0;
    xrst_fall.push_back($realtime);
    last_reset_event = $realtime;
  endfunction

  function automatic void xreset_high();
    if (trace) begin
      note("xrst_n high");
    end
    xrst_n = 1'b1;
    xrst_rise.push_back($realtime);
    last_reset_event = $realtime;
  endfunction

  function automatic void hreset_low();
    if (trace) begin
      note("hrst_n low");
    end
    hrst_n = 1'b0;
    hrst_fall.push_back($realtime);
    last_reset_event = $realtime;
  endfunction

  function automatic void hreset_high();
    if (trace) begin
      note("hrst_n high");
    end
    hrst_n = 1'b1;
    hrst_rise.push_back($realtime);
    last_reset_event = $realtime;
  endfunction

  // 0 follows the access rules, 1 may end either way, 2 must end with ERROR.
  // An access whose data phase meets the xclk reset may still see an
  // acknowledge that crossed before the reset status did.
  function automatic int reset_class(input real accepted, input real finished);
    int  result;
    real fall;
    real rise;
    result = 0;
    for (int i = 0; i < xrst_fall.size(); i++) begin
      fall = xrst_fall[i];
      rise = (i < xrst_rise.size()) ? xrst_rise[i] : 1.0e18;
      if (accepted >= fall + 4.0 && accepted <= rise) begin
        return 2;
      end
      if (finished >= fall && accepted <= rise + 4.0 * HCLK_PERIOD) begin
        result = 1;
      end
    end
    return result;
  endfunction

  function automatic real last_xrst_rise();
    if (xrst_rise.size() == 0) begin
      return 0.0;
    end
    return xrst_rise[xrst_rise.size() - 1];
  endfunction

  // ==========================================================================
  // Peers, start and cluster stimulus
  // ==========================================================================

  typedef struct {
    longint    arrive;
    bit [63:0] data;
  } peer_word_t;

  peer_word_t peer_queue [4][$];
  bit [63:0]  peer_words [MAX_SCHEDULE];
  int         cable      [4] = '{default: 0};
  int         peer_steps [4] = '{default: 0};
  bit         peers_follow   = 1'b1;
  int         start_cycles   = 0;
  bit         start_seen     = 1'b0;
  longint     bench_start    = 0;

  bit [63:0]  load_queue    [4][$];
  int         load_percent   = 100;
  int         unload_percent = 100;
  int         unload_wanted [4] = '{default: 0};
  int         unload_count  [4] = '{default: 0};
  bit         take_load     [4] = '{default: 1'b0};
  bit         take_unload   [4] = '{default: 1'b0};
  bit         prev_ul_vld   [4] = '{default: 1'b0};
  bit [63:0]  prev_ul_data  [4] = '{default: 64'h0};
  bit         prev_hold_ok  [4] = '{default: 1'b0};
  bit         take_unload_prev [4] = '{default: 1'b0};

  // Peer d sends word k of the schedule started at edge S, and the word
  // reaches the input register at edge t0 + k + 5 + L with t0 = S + 1.
  function automatic void peers_schedule(input longint start_edge);
    int k;
    peer_word_t entry;
    k = 0;
    for (int d = 0; d < DIMS; d++) begin
      for (int s = 0; s < peer_steps[d]; s++) begin
        entry.arrive = start_edge + 6 + k + cable[d];
        entry.data   = peer_words[k];
        peer_queue[d].push_back(entry);
        k++;
      end
    end
  endfunction

  function automatic bit peers_quiet();
    for (int d = 0; d < DIMS; d++) begin
      if (peer_queue[d].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Measurement
  // ==========================================================================

  bit     measure_on = 1'b0;
  longint tx_cycles  = 0;
  longint tx_first   = -1;
  longint tx_last    = -1;
  longint rx_words   = 0;
  longint rx_first   = -1;
  longint rx_last    = -1;

  function automatic void measure_reset();
    tx_cycles = 0;
    tx_first  = -1;
    tx_last   = -1;
    rx_words  = 0;
    rx_first  = -1;
    rx_last   = -1;
  endfunction

  // ==========================================================================
  // AHB bookkeeping shared with the exchange-clock checks
  // ==========================================================================

  typedef struct {
    bit [15:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        sel;
    bit [31:0] wdata;
    bit        check;
    int        id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_posted   = 0;
  int           ahb_finished = 0;
  int           ahb_accepted = 0;
  bit           ahb_resp_ring   [RING];
  bit [31:0]    ahb_data_ring   [RING];
  real          ahb_accept_ring [RING];
  bit           ahb_drop_ring   [RING];
  int           value_access_open = 0;

  // Window of the access in its data phase
  bit           window_active = 1'b0;
  ahb_request_t window_request;
  bit           window_okay;
  bit           window_error;
  bit [31:0]    window_values [$];
  bit [31:0]    window_masks  [$];
  bit           window_many;
  longint       window_start_edge;
  bit           command_window = 1'b0;
  bit           abort_window   = 1'b0;
  bit           abort_detected = 1'b0;

  function automatic void window_sample();
    bit        response;
    bit [31:0] value;
    bit [31:0] known;
    int        last;
    response = model.expect_response(window_request.addr, window_request.write,
                                     window_request.size, window_request.wdata);
    if (response == OKAY) begin
      window_okay = 1'b1;
    end else begin
      window_error = 1'b1;
    end
    if (!window_request.write) begin
      model.read_value(window_request.addr, value, known);
      last = window_values.size() - 1;
      if (last < 0 || window_values[last] != value || window_masks[last] != known) begin
        if (window_values.size() >= 16) begin
          window_many = 1'b1;
        end else begin
          window_values.push_back(value);
          window_masks.push_back(known);
        end
      end
    end
  endfunction

  function automatic bit is_register(input bit [15:0] addr, input int offset);
    return (addr == 16'(offset));
  endfunction

  function automatic bit value_space(input bit [15:0] addr);
    int unit;
    int index;
    int word;
    return model.decode(addr, unit, index, word) == SPACE_VALUE;
  endfunction

  // Cluster transfers wait while the value memory or the pointers are in use
  function automatic bit guarded(input ahb_request_t request);
    return value_space(request.addr) ||
           (request.write && request.addr == 16'(REG_CMD) && request.wdata[2]);
  endfunction

  // ==========================================================================
  // Exchange-clock cycle
  // ==========================================================================

  longint xedge        = 0;
  bit     xrst_at_edge = 1'b0;

  always @(posedge xclk) begin
    xedge        = xedge + 1;
    xrst_at_edge = xrst_n;
  end

  function automatic bit link_matches(input int d);
    bit ok;
    ok = (tx_vld[d] === model.tx_out_valid[d]) &&
         (((tx_data[d] ^ model.tx_out_data[d]) & model.tx_out_known[d]) === 64'd0);
    if (model.reset_tolerance()) begin
      ok = ok || (tx_vld[d] === 1'b0 && tx_data[d] === 64'd0);
    end
    return ok;
  endfunction

  // An ABORT while words are sent shows its edge as the first missing word
  function automatic void check_links();
    bit all_ok;
    bit dut_quiet;
    bit model_busy;
    all_ok     = 1'b1;
    dut_quiet  = 1'b1;
    model_busy = 1'b0;
    for (int d = 0; d < DIMS; d++) begin
      all_ok     &= link_matches(d);
      dut_quiet  &= (tx_vld[d] === 1'b0);
      model_busy |= model.tx_out_valid[d];
    end
    if (!all_ok && abort_window && model.window_open && !abort_detected && dut_quiet && model_busy) begin
      abort_detected = 1'b1;
      count_aborts_seen++;
      model.close_window_abort(model.edge_count - 2, 1'b1, 1'b1);
    end
    for (int d = 0; d < DIMS; d++) begin
      assert (link_matches(d))
      else begin
        fail($sformatf("link %0d: tx_vld %b tx_data %h, model expects tx_vld %b tx_data %h (known %h), state %0d, schedule edge %0d",
                       d, tx_vld[d], tx_data[d], model.tx_out_valid[d], model.tx_out_data[d],
                       model.tx_out_known[d], model.state, model.edge_index));
      end
    end
  endfunction

  function automatic bit cluster_guard();
    return value_access_open != 0;
  endfunction

  function automatic void drive_inputs();
    longint next_edge;
    next_edge = xedge + 1;

    // Start
    if (start_cycles > 0) begin
      drive_start = 1'b1;
      if (!start_seen) begin
        start_seen  = 1'b1;
        bench_start = next_edge;
        if (peers_follow) begin
          peers_schedule(next_edge);
        end
      end
      start_cycles--;
    end else begin
      drive_start = 1'b0;
    end
    lnk_start = drive_start;

    // Peers
    for (int d = 0; d < DIMS; d++) begin
      if (peer_queue[d].size() > 0 && peer_queue[d][0].arrive < next_edge) begin
        fail($sformatf("bench: peer word of link %0d missed its edge", d));
      end
      if (peer_queue[d].size() > 0 && peer_queue[d][0].arrive == next_edge) begin
        drive_rx_valid[d] = 1'b1;
        drive_rx_data[d]  = peer_queue[d][0].data;
        void'(peer_queue[d].pop_front());
        if (measure_on && model.state != IDLE) begin
          rx_words++;
          if (rx_first < 0) begin
            rx_first = next_edge;
          end
          rx_last = next_edge;
        end
      end else begin
        drive_rx_valid[d] = 1'b0;
        if (model.state != IDLE) begin
          drive_rx_data[d] = random64();
        end
      end
      if (model.state != IDLE) begin
        drive_rx_inv[d] = random64() & 1;
      end
    end

    // Cluster
    for (int b = 0; b < BANKS; b++) begin
      if (load_queue[b].size() > 0 && !cluster_guard() && random_below(100) < load_percent) begin
        drive_load[b]      = 1'b1;
        drive_load_data[b] = load_queue[b][0];
      end else begin
        drive_load[b] = 1'b0;
      end
      drive_unload[b] = (unload_wanted[b] > 0) && !cluster_guard() && !model.unload_stale[b] &&
                        (random_below(100) < unload_percent);
    end
  endfunction

  function automatic void sample_cluster();
    bit quiet_state;
    bit hold_ok;
    quiet_state = model.reset_stage2 && !model.reset_tolerance() && model.state != IDLE && !command_window;
    for (int b = 0; b < BANKS; b++) begin
      take_load[b]   = drive_load[b] && (ld_rdy[b] === 1'b1);
      take_unload[b] = drive_unload[b] && (ul_vld[b] === 1'b1);
      if (take_load[b]) begin
        count_loads++;
        if (trace) begin
          note($sformatf("cluster %0d load word %0d: %h", b, model.load_ptr[b], drive_load_data[b]));
        end
        void'(load_queue[b].pop_front());
      end
      if (take_unload[b]) begin
        count_unloads++;
        if (trace) begin
          note($sformatf("cluster %0d unload word %0d: %h", b, model.unload_ptr[b], ul_data[b]));
        end
        assert (model.unload_matches(b, ul_data[b]))
        else begin
          fail($sformatf("cluster %0d: unload word %0d is %h, model holds %h (known %h)",
                         b, model.unload_ptr[b], ul_data[b], model.unload_value[b][model.unload_value[b].size() - 1],
                         model.unload_mask[b][model.unload_mask[b].size() - 1]));
        end
        unload_wanted[b]--;
        unload_count[b]++;
      end
      if (xedge >= 5) begin
        if (!model.reset_stage2) begin
          assert (ld_rdy[b] === 1'b0 && ul_vld[b] === 1'b0)
          else begin
            fail($sformatf("cluster %0d: ld_rdy %b ul_vld %b in reset", b, ld_rdy[b], ul_vld[b]));
          end
        end else if (quiet_state) begin
          assert (ld_rdy[b] === 1'b0 && ul_vld[b] === 1'b0)
          else begin
            fail($sformatf("cluster %0d: ld_rdy %b ul_vld %b outside the idle state (state %0d)",
                           b, ld_rdy[b], ul_vld[b], model.state));
          end
        end
        if (prev_hold_ok[b] && prev_ul_vld[b] && !take_unload_prev[b]) begin
          assert (ul_vld[b] === 1'b1 && ul_data[b] === prev_ul_data[b])
          else begin
            fail($sformatf("cluster %0d: offered unload word changed (%b %h, before %h)",
                           b, ul_vld[b], ul_data[b], prev_ul_data[b]));
          end
        end
      end
      hold_ok = model.state == IDLE && !model.in_reset && !model.reset_tolerance() &&
                !command_window && !model.unload_stale[b];
      prev_hold_ok[b]     = hold_ok;
      prev_ul_vld[b]      = (ul_vld[b] === 1'b1);
      prev_ul_data[b]     = ul_data[b];
      take_unload_prev[b] = take_unload[b];
    end
  endfunction

  initial begin : exchange_cycle
    bit any_tx;
    forever begin
      @(negedge xclk);

      // Model over the edge just taken, with the inputs it sampled
      model.in_reset_pin = xrst_at_edge;
      model.in_start     = drive_start;
      for (int d = 0; d < DIMS; d++) begin
        model.in_rx_valid[d] = drive_rx_valid[d];
        model.in_rx_data[d]  = drive_rx_data[d];
      end
      for (int b = 0; b < BANKS; b++) begin
        model.in_load[b]      = take_load[b];
        model.in_load_data[b] = drive_load_data[b];
        model.in_unload[b]    = take_unload[b];
      end
      model.advance();
      if (model.bench_error != "") begin
        fail($sformatf("bench: %s", model.bench_error));
        model.bench_error = "";
      end

      // Link outputs in every cycle
      if (xedge >= 5) begin
        check_links();
        count_link_cycles++;
      end
      if (window_active) begin
        window_sample();
      end
      if (measure_on) begin
        any_tx = 1'b0;
        for (int d = 0; d < DIMS; d++) begin
          any_tx |= (tx_vld[d] === 1'b1);
        end
        if (any_tx) begin
          tx_cycles++;
          if (tx_first < 0) begin
            tx_first = xedge;
          end
          tx_last = xedge;
        end
      end

      // Inputs for the next edge, then the handshakes they make with the
      // registered ready and valid outputs of this cycle
      drive_inputs();
      sample_cluster();
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit           address_valid = 1'b0;
  ahb_request_t address_request;
  bit           data_valid    = 1'b0;
  ahb_request_t data_request;
  real          data_accepted;
  int           data_cycles;
  bit           previous_ready = 1'b1;
  bit           error_first    = 1'b0;
  int           hclk_count     = 0;
  int           hrst_cycles    = 0;
  int           since_hrst     = 100;
  bit           pause_master   = 1'b0;

  function automatic void drive_address(input bit valid, input ahb_request_t request);
    if (valid) begin
      ahb_hsel   = request.sel;
      ahb_haddr  = request.addr;
      ahb_htrans = request.trans;
      ahb_hwrite = request.write;
      ahb_hsize  = request.size;
      ahb_hburst    = random64();
      ahb_hprot     = random64();
      ahb_hmastlock = random64() & 1;
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
  endfunction

  function automatic void start_window(input ahb_request_t request);
    int unit;
    int index;
    int word;
    window_active     = (request.trans >= 2) && request.sel;
    window_request    = request;
    window_okay       = 1'b0;
    window_error      = 1'b0;
    window_many       = 1'b0;
    window_values.delete();
    window_masks.delete();
    window_start_edge = model.edge_count;
    command_window    = 1'b0;
    abort_window      = 1'b0;
    abort_detected    = 1'b0;
    if (!window_active) begin
      return;
    end
    if (request.write && (is_register(request.addr, REG_CMD) || is_register(request.addr, REG_STATUS))) begin
      model.open_window();
      command_window = is_register(request.addr, REG_CMD);
      abort_window   = is_register(request.addr, REG_CMD) && request.wdata[1];
    end
    window_sample();
  endfunction

  function automatic void drop_request(input ahb_request_t request);
    int unit;
    int index;
    int word;
    if (request.write && request.sel && request.trans >= 2) begin
      if (model.decode(request.addr, unit, index, word) != SPACE_REG) begin
        model.forget_address(request.addr);
      end else begin
        note($sformatf("register write to %h lost in the fabric reset", request.addr));
      end
    end
    if (guarded(request)) begin
      value_access_open--;
    end
    if (trace) begin
      note($sformatf("AHB #%0d %s dropped", request.id, describe(request)));
    end
    ahb_drop_ring[request.id % RING] = 1'b1;
    ahb_resp_ring[request.id % RING] = ERROR;
    ahb_finished++;
  endfunction

  function automatic void write_effect(input ahb_request_t request, input bit response, input int class_of_reset, input real accepted);
    int unit;
    int index;
    int word;
    space_t space;
    space = model.decode(request.addr, unit, index, word);
    if (class_of_reset == 2) begin
      if (model.window_open) begin
        model.close_window();
      end
      return;
    end
    if (class_of_reset != 0) begin
      if (model.window_open) begin
        model.close_window();
      end
      if (response == OKAY && (space != SPACE_REG || accepted > last_xrst_rise())) begin
        model.apply_write(request.addr, request.wdata);
      end else if (response == ERROR && space != SPACE_REG) begin
        model.forget_address(request.addr);
      end
      return;
    end
    if (response == OKAY) begin
      if (is_register(request.addr, REG_CMD) && request.wdata[1]) begin
        if (!abort_detected) begin
          model.close_window_abort(window_start_edge, model.state == RUN, 1'b0);
        end
      end else if (is_register(request.addr, REG_STATUS)) begin
        model.close_window_clear(request.wdata);
      end else begin
        if (model.window_open) begin
          model.close_window();
        end
        model.apply_write(request.addr, request.wdata);
      end
    end else begin
      if (abort_detected) begin
        fail("ABORT answered ERROR although the unit stopped sending");
      end
      if (model.window_open) begin
        model.close_window();
      end
    end
  endfunction

  function automatic string describe(input ahb_request_t request);
    return $sformatf("%s %h (size %0d, trans %0d, data %h)", request.write ? "write" : "read",
                     request.addr, request.size, request.trans, request.wdata);
  endfunction

  function automatic void finish_request(input ahb_request_t request, input bit response, input bit [31:0] rdata);
    int  class_of_reset;
    bit  allow_okay;
    bit  allow_error;
    bit  matched;
    real accepted;
    accepted = ahb_accept_ring[request.id % RING];
    if (guarded(request)) begin
      value_access_open--;
    end
    if (request.trans < 2 || !request.sel) begin
      ahb_resp_ring[request.id % RING] = response;
      ahb_data_ring[request.id % RING] = rdata;
      ahb_finished++;
      return;
    end
    class_of_reset = reset_class(accepted, $realtime);
    if (trace) begin
      note($sformatf("AHB #%0d %s accepted %0.2f: %s data %h, reset class %0d, state %0d", request.id,
                     describe(request), accepted, response ? "ERROR" : "OKAY", rdata, class_of_reset, model.state));
    end
    allow_okay  = window_okay;
    allow_error = window_error;
    if (class_of_reset == 2) begin
      allow_okay  = 1'b0;
      allow_error = 1'b1;
      count_must_error++;
    end else if (class_of_reset == 1) begin
      allow_okay  = 1'b1;
      allow_error = 1'b1;
      count_either++;
    end
    if (response == OKAY) begin
      count_okay++;
    end else begin
      count_error++;
    end
    assert ((response == OKAY && allow_okay) || (response == ERROR && allow_error))
    else begin
      fail($sformatf("AHB %s answered %s, expected %s (state %0d)", describe(request),
                     response ? "ERROR" : "OKAY", allow_okay ? "OKAY" : "ERROR", model.state));
    end
    if (request.write) begin
      write_effect(request, response, class_of_reset, accepted);
    end else if (response == OKAY && class_of_reset == 0 && request.check) begin
      matched = window_many;
      foreach (window_values[i]) begin
        if (((rdata ^ window_values[i]) & window_masks[i]) == 32'd0) begin
          matched = 1'b1;
        end
      end
      count_reads++;
      assert (matched)
      else begin
        string seen;
        seen = "";
        foreach (window_values[i]) begin
          seen = {seen, $sformatf(" %h/%h", window_values[i], window_masks[i])};
        end
        fail($sformatf("AHB read %h returned %h, the model held value/known%s during the access (state %0d)",
                       request.addr, rdata, seen, model.state));
      end
      if (is_register(request.addr, REG_STATUS)) begin
        model.settle_status(rdata, window_start_edge);
      end
    end
    window_active  = 1'b0;
    command_window = 1'b0;
    abort_window   = 1'b0;
    ahb_resp_ring[request.id % RING] = response;
    ahb_data_ring[request.id % RING] = rdata;
    ahb_finished++;
  endfunction

  initial begin : ahb_master
    bit        ready_now;
    bit        resp_now;
    bit [31:0] data_now;
    forever begin
      @(negedge hclk);
      hclk_count++;

      // The master shares the fabric reset and drops what it had started
      if (hrst_n !== 1'b1) begin
        if (data_valid) begin
          if (window_active && model.window_open) begin
            model.close_window();
          end
          window_active  = 1'b0;
          command_window = 1'b0;
          abort_window   = 1'b0;
          drop_request(data_request);
        end
        if (address_valid) begin
          drop_request(address_request);
        end
        data_valid     = 1'b0;
        address_valid  = 1'b0;
        previous_ready = 1'b1;
        error_first    = 1'b0;
        drive_address(1'b0, address_request);
        ahb_hsel   = 1'b0;
        hrst_cycles++;
        since_hrst = 0;
        if (hrst_cycles >= 3 && hclk_count >= 4) begin
          assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
          else begin
            fail($sformatf("hreadyout %b hresp %b while hrst_n is low", ahb_hreadyout, ahb_hresp));
          end
        end
        continue;
      end
      hrst_cycles = 0;
      since_hrst++;

      // Address phase of the last cycle moved on at the last edge
      if (previous_ready) begin
        data_valid   = address_valid;
        data_request = address_request;
        if (data_valid) begin
          data_accepted = $realtime - HCLK_PERIOD / 2.0;
          data_cycles   = 0;
          ahb_accept_ring[data_request.id % RING] = data_accepted;
          ahb_accepted++;
          start_window(data_request);
        end
        if (ahb_queue.size() > 0 && !pause_master) begin
          address_request = ahb_queue.pop_front();
          address_valid   = 1'b1;
        end else begin
          address_valid = 1'b0;
        end
        drive_address(address_valid, address_request);
        if (data_valid) begin
          ahb_hwdata = data_request.wdata;
        end
      end

      ready_now = (ahb_hreadyout === 1'b1);
      resp_now  = (ahb_hresp === 1'b1);
      data_now  = ahb_hrdata;

      // Protocol
      if (hclk_count >= 4 && since_hrst >= 1) begin
        if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
          fail("hreadyout is unknown");
        end
        if (error_first) begin
          assert (resp_now && ready_now)
          else begin
            fail("ERROR response did not take its second cycle");
          end
        end
        if (resp_now && ready_now) begin
          assert (error_first)
          else begin
            fail("ERROR response without its first cycle");
          end
        end
        if (!data_valid) begin
          assert (ready_now && !resp_now)
          else begin
            fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ready_now, resp_now));
          end
        end else if (data_request.trans < 2 || !data_request.sel) begin
          assert (ready_now && !resp_now)
          else begin
            fail("IDLE, BUSY or unselected transfer did not get a zero-wait OKAY");
          end
        end
      end
      error_first = resp_now && !ready_now;

      if (data_valid) begin
        data_cycles++;
        if (data_cycles > 3000) begin
          fail($sformatf("AHB %s never completed", describe(data_request)));
        end
        if (ready_now) begin
          finish_request(data_request, resp_now, data_now);
          data_valid = 1'b0;
        end
      end
      previous_ready = ready_now;
    end
  end

  // ==========================================================================
  // Interrupt level
  // ==========================================================================

  real irq_since  = 0.0;
  bit  irq_expect = 1'b0;
  int  irq_checks = 0;

  initial begin : irq_monitor
    bit level;
    bit known;
    forever begin
      @(negedge hclk);
      level = model.irq_level(known);
      if (!known || level != irq_expect) begin
        irq_since = $realtime;
      end
      irq_expect = level;
      if ((data_valid && data_request.write) || (address_valid && address_request.write) ||
          hrst_n !== 1'b1 || xrst_n !== 1'b1 || model.in_reset) begin
        irq_since = $realtime;
      end
      if (known && hclk_count >= 4 && $realtime - irq_since > 15.0 && $realtime - last_reset_event > 25.0) begin
        irq_checks++;
        assert (ahb_irq === level)
        else begin
          fail($sformatf("ahb_irq %b, model expects %b (IRQ_EN %b, state %0d, DONE %b, errors %b %b)",
                         ahb_irq, level, model.irq_en, model.state, model.done, model.overflow, model.missing));
        end
      end
    end
  end

  // ==========================================================================
  // AHB tasks
  // ==========================================================================

  task automatic ahb_post(input bit [15:0] addr, input bit write, input bit [31:0] wdata, output int id,
                          input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10,
                          input bit sel = 1'b1, input bit check = 1'b1);
    ahb_request_t request;
    request.addr  = addr;
    request.write = write;
    request.wdata = wdata;
    request.size  = size;
    request.trans = trans;
    request.sel   = sel;
    request.check = check;
    request.id    = ahb_posted;
    id            = ahb_posted;
    ahb_drop_ring[id % RING] = 1'b0;
    ahb_posted++;
    if (guarded(request)) begin
      value_access_open++;
    end
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int id, output bit response, output bit [31:0] rdata);
    int guard;
    guard = 0;
    while (ahb_finished <= id) begin
      @(negedge hclk);
      guard++;
      if (guard > 200000) begin
        fail("AHB wait timed out");
        break;
      end
    end
    response = ahb_resp_ring[id % RING];
    rdata    = ahb_data_ring[id % RING];
  endtask

  task automatic ahb_drain();
    int guard;
    guard = 0;
    while (ahb_finished < ahb_posted) begin
      @(negedge hclk);
      guard++;
      if (guard > 400000) begin
        fail("AHB queue did not drain");
        break;
      end
    end
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] wdata);
    int        id;
    bit        response;
    bit [31:0] rdata;
    ahb_post(addr, 1'b1, wdata, id);
    ahb_wait(id, response, rdata);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] rdata, input bit check = 1'b1);
    int id;
    bit response;
    ahb_post(addr, 1'b0, 32'h0, id, 3'd2, 2'b10, 1'b1, check);
    ahb_wait(id, response, rdata);
  endtask

  task automatic post_read(input bit [15:0] addr);
    int id;
    ahb_post(addr, 1'b0, 32'h0, id);
  endtask

  task automatic post_write(input bit [15:0] addr, input bit [31:0] wdata);
    int id;
    ahb_post(addr, 1'b1, wdata, id);
  endtask

  // ==========================================================================
  // Addresses
  // ==========================================================================

  function automatic bit [15:0] send_address(input int d, input int s);
    return 16'(BASE_SEND + 256 * d + 4 * s);
  endfunction

  function automatic bit [15:0] recv_address(input int d, input int s);
    return 16'(BASE_RECV + 256 * d + 4 * s);
  endfunction

  function automatic bit [15:0] value_address(input int b, input int r, input int w);
    return 16'(BASE_VALUE + 4096 * b + 32 * r + 4 * w);
  endfunction

  function automatic bit [15:0] gather_address(input int b, input int e, input int w);
    return 16'(BASE_GATHER + 4096 * b + 16 * e + 4 * w);
  endfunction

  function automatic bit [15:0] scatter_address(input int b, input int e, input int w);
    return 16'(BASE_SCATTER + 4096 * b + 16 * e + 4 * w);
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_xclk(input int cycles);
    repeat (cycles) @(negedge xclk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_state(input int wanted, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (model.state != wanted) begin
      @(negedge xclk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("bench: %s, the model did not reach state %0d (state %0d)", what, wanted, model.state));
        break;
      end
    end
  endtask

  task automatic wait_peers_quiet();
    while (!peers_quiet()) begin
      @(negedge xclk);
    end
    wait_xclk(4);
  endtask

  task automatic wait_cluster();
    int  cycles;
    bit  busy;
    cycles = 0;
    busy   = 1'b1;
    while (busy) begin
      @(negedge xclk);
      busy = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        busy |= (load_queue[b].size() > 0) || (unload_wanted[b] > 0);
      end
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("cluster transfers did not finish (loads %0d, unloads %0d, guard %0d, ld_rdy %b, state %0d)", load_queue[0].size(), unload_wanted[0], value_access_open, ld_rdy[0], model.state));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Set-up and readback
  // ==========================================================================

  task automatic write_lists(input int s0, input int s1, input int s2, input int s3);
    int count [4];
    count = '{s0, s1, s2, s3};
    for (int d = 0; d < DIMS; d++) begin
      for (int s = 0; s < count[d]; s++) begin
        post_write(send_address(d, s), 32'(random64()) & 32'h0FFF_FFFF);
        post_write(recv_address(d, s), 32'(random64()) & 32'h0FFF_FFFF);
        for (int b = 0; b < BANKS; b++) begin
          for (int w = 0; w < 4; w++) begin
            post_write(gather_address(b, 64 * d + s, w), 32'(random64()));
            post_write(scatter_address(b, 64 * d + s, w), 32'(random64()));
          end
        end
      end
    end
    ahb_drain();
  endtask

  bit [63:0] value_image [4][CLUSTER_WORDS];

  task automatic load_values(input bit fresh);
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < CLUSTER_WORDS; n++) begin
        if (fresh) begin
          value_image[b][n] = random64();
        end
        load_queue[b].push_back(value_image[b][n]);
      end
    end
    wait_cluster();
  endtask

  task automatic unload_all();
    for (int b = 0; b < BANKS; b++) begin
      unload_wanted[b] = CLUSTER_WORDS;
    end
    wait_cluster();
  endtask

  task automatic program_unit(input int s0, input int s1, input int s2, input int s3, input int wait_cycles,
                              input bit trig_on, input bit bp_on, input int break_dim = 0, input int break_step = 0,
                              input bit [63:0] trig = 64'h0, input bit [63:0] mask = '1);
    post_write(16'(REG_STEPS), {1'b0, 7'(s3), 1'b0, 7'(s2), 1'b0, 7'(s1), 1'b0, 7'(s0)});
    post_write(16'(REG_CTRL), {20'h0, 4'(wait_cycles), 6'h0, bp_on, trig_on});
    post_write(16'(REG_BREAK), {22'h0, 2'(break_dim), 2'h0, 6'(break_step)});
    post_write(16'(REG_TRIG_LO), trig[31:0]);
    post_write(16'(REG_TRIG_HI), trig[63:32]);
    post_write(16'(REG_MASK_LO), mask[31:0]);
    post_write(16'(REG_MASK_HI), mask[63:32]);
    ahb_drain();
  endtask

  task automatic read_state();
    int registers [17];
    registers = '{REG_STATUS, REG_TX_PTR, REG_RX_PTR, REG_AW_LO, REG_AW_HI, REG_FLAGS, REG_CTRL, REG_STEPS,
                  REG_BREAK, REG_TRIG_LO, REG_TRIG_HI, REG_MASK_LO, REG_MASK_HI, REG_IRQ_EN, REG_INV_STATUS,
                  REG_ID, REG_CMD};
    foreach (registers[i]) begin
      post_read(16'(registers[i]));
    end
    ahb_drain();
  endtask

  task automatic read_frozen();
    post_read(16'(REG_STATUS));
    post_read(16'(REG_TX_PTR));
    post_read(16'(REG_RX_PTR));
    post_read(16'(REG_AW_LO));
    post_read(16'(REG_AW_HI));
    post_read(16'(REG_FLAGS));
    ahb_drain();
  endtask

  task automatic read_status();
    post_read(16'(REG_STATUS));
    ahb_drain();
  endtask

  // Receive-list entry and one value word per bank of words first..last
  task automatic read_rows(input int first, input int last);
    int d;
    int s;
    for (int j = first; j <= last; j++) begin
      if (j < 0 || j >= model.schedule_length()) begin
        continue;
      end
      d = model.step_of(j, s);
      post_read(recv_address(d, s));
      for (int b = 0; b < BANKS; b++) begin
        post_read(value_address(b, model.recv_list[d][s][7 * b +: 7], (j + b) % 8));
      end
    end
    ahb_drain();
  endtask

  // Frozen state, the last word written and the next one held, then ABORT
  task automatic freeze_readback();
    int last_read;
    last_read = model.reads_done - 1;
    read_frozen();
    read_rows(last_read - 3, last_read - 2);
    wait_peers_quiet();
    read_status();
    abort_unit();
    read_status();
    read_rows(last_read - 2, last_read - 2);
  endtask

  task automatic set_control(input int wait_cycles, input bit trig_on, input bit bp_on);
    reg_write(16'(REG_CTRL), {20'h0, 4'(wait_cycles), 6'h0, bp_on, trig_on});
  endtask

  task automatic set_break(input int break_dim, input int break_step);
    reg_write(16'(REG_BREAK), {22'h0, 2'(break_dim), 2'h0, 6'(break_step)});
  endtask

  task automatic set_trigger(input bit [63:0] trig, input bit [63:0] mask);
    post_write(16'(REG_TRIG_LO), trig[31:0]);
    post_write(16'(REG_TRIG_HI), trig[63:32]);
    post_write(16'(REG_MASK_LO), mask[31:0]);
    post_write(16'(REG_MASK_HI), mask[63:32]);
    ahb_drain();
  endtask

  // The peers go on sending on every link, as boards that have not stopped
  function automatic void peer_tail(input int cycles);
    longint     next;
    peer_word_t entry;
    for (int d = 0; d < DIMS; d++) begin
      next = xedge + 3;
      if (peer_queue[d].size() > 0 && peer_queue[d][peer_queue[d].size() - 1].arrive >= next) begin
        next = peer_queue[d][peer_queue[d].size() - 1].arrive + 1;
      end
      for (int i = 0; i < cycles; i++) begin
        entry.arrive = next + i;
        entry.data   = random64();
        peer_queue[d].push_back(entry);
      end
    end
  endfunction

  task automatic clear_status();
    reg_write(16'(REG_STATUS), 32'h0000_1FF0);
  endtask

  task automatic open_unit();
    reg_write(16'(REG_CMD), CMD_OPEN);
  endtask

  task automatic abort_unit();
    reg_write(16'(REG_CMD), CMD_ABORT);
  endtask

  // CLU_RESET, then a pass through ready so that the offered unload word is
  // read afresh at the cleared pointer
  task automatic cluster_restart();
    reg_write(16'(REG_CMD), CMD_CLU_RESET);
    open_unit();
    wait_xclk(4);
    abort_unit();
  endtask

  task automatic new_peer_words();
    for (int k = 0; k < MAX_SCHEDULE; k++) begin
      peer_words[k] = random64();
    end
  endtask

  task automatic start_schedule(input int hold = 1);
    for (int d = 0; d < DIMS; d++) begin
      peer_steps[d] = model.steps[d];
    end
    start_seen   = 1'b0;
    start_cycles = hold;
    while (start_cycles > 0 || !start_seen) begin
      @(negedge xclk);
    end
  endtask

  task automatic run_schedule(input string label, input int limit = 3000);
    clear_status();
    open_unit();
    start_schedule();
    wait_state(IDLE, limit, label);
    read_state();
  endtask

  task automatic run_clean(input string label);
    wait_peers_quiet();
    new_peer_words();
    run_schedule(label);
    if (model.overflow != 0 || model.missing != 0) begin
      fail($sformatf("bench: %s was meant to be clean but the model saw errors %b %b", label,
                     model.overflow, model.missing));
    end
  endtask

  task automatic expect_freeze(input longint wanted, input string label);
    wait_state(FROZEN, 2000, label);
    if (model.freeze_edge != wanted) begin
      fail($sformatf("bench: %s froze the model at edge %0d, section 4.3 gives %0d", label,
                     model.freeze_edge, wanted));
    end
  endtask

  function automatic int step_number(input int d, input int s);
    int k;
    k = s;
    for (int i = 0; i < d; i++) begin
      k += model.steps[i];
    end
    return k;
  endfunction

  task automatic check_irq(input string label);
    bit level;
    bit known;
    wait_hclk(10);
    level = model.irq_level(known);
    if (known) begin
      assert (ahb_irq === level)
      else begin
        fail($sformatf("%s: ahb_irq %b, model expects %b", label, ahb_irq, level));
      end
    end
  endtask

  // ==========================================================================
  // Initial reset
  // ==========================================================================

  // Both resets are low from time zero and rise just after an hclk edge
  task automatic initial_reset();
    xrst_fall.push_back(0.0);
    hrst_fall.push_back(0.0);
    #16.55;
    hreset_high();
    #0.2;
    xreset_high();
    for (int i = 0; i < 6; i++) begin
      post_read(16'(REG_ID));
    end
    ahb_drain();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full schedule, sustained, then a second one on the state it left. The
  // full lists then serve the empty dimensions and the freezes at the two
  // ends of the schedule.
  task automatic test_workload();
    real       from_ns;
    real       tx_figure;
    real       rx_figure;
    bit [63:0] trig;
    int        shapes [6][4];
    write_lists(64, 64, 64, 64);
    load_values(1'b1);
    program_unit(64, 64, 64, 64, 3, 1'b0, 1'b0);
    cable = '{3, 3, 3, 3};
    new_peer_words();
    measure_reset();
    clear_status();
    open_unit();
    from_ns    = $realtime;
    measure_on = 1'b1;
    start_schedule();
    wait_state(IDLE, 2000, "first workload schedule");
    measure_on = 1'b0;
    tx_figure = (tx_first < 0) ? 0.0 : 64.0 * real'(tx_cycles) / real'(tx_last - tx_first + 1);
    rx_figure = (rx_first < 0) ? 0.0 : 64.0 * real'(rx_words) / real'(rx_last - rx_first + 1);
    note($sformatf("%0d words sent in %0d cycles, %0d taken in %0d cycles", tx_cycles,
                   tx_last - tx_first + 1, rx_words, rx_last - rx_first + 1));
    $display("FIGURE tx_bits_per_cycle %0.2f", tx_figure);
    $display("FIGURE rx_bits_per_cycle %0.2f", rx_figure);
    if (tx_cycles != MAX_SCHEDULE || rx_words != MAX_SCHEDULE) begin
      fail($sformatf("workload moved %0d words out and %0d in, not %0d", tx_cycles, rx_words, MAX_SCHEDULE));
    end

    cable = '{0, 3, 1, 2};
    new_peer_words();
    open_unit();
    start_schedule();
    wait_state(IDLE, 2000, "second workload schedule");
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    read_state();
    unload_all();

    // Dimensions of 0 steps, with a breakpoint in an empty one
    shapes = '{'{64, 0, 64, 64}, '{0, 0, 0, 0}, '{0, 7, 0, 0}, '{3, 0, 0, 0}, '{0, 0, 0, 5}, '{1, 0, 1, 0}};
    foreach (shapes[i]) begin
      program_unit(shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3], 3, 1'b0, i == 0, 1, 20);
      new_peer_words();
      note($sformatf("schedule {%0d, %0d, %0d, %0d}", shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3]));
      run_schedule("schedule with empty dimensions");
      if (model.schedule_length() == 0 && model.done_edge != bench_start + 1) begin
        fail("bench: an empty schedule did not complete at t0 in the model");
      end
    end
    unload_all();

    // Breakpoint in the last running cycle
    program_unit(64, 64, 64, 64, 3, 1'b0, 1'b1, 3, 63);
    wait_peers_quiet();
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    expect_freeze(bench_start + 255 + 2, "breakpoint at {3, 63}");
    freeze_readback();

    // Trigger on the last word
    trig = random64();
    program_unit(64, 64, 64, 64, 3, 1'b1, 1'b0, 0, 0, trig, '1);
    wait_peers_quiet();
    new_peer_words();
    peer_words[255] = trig;
    clear_status();
    open_unit();
    start_schedule();
    expect_freeze(bench_start + READ_BASE + 3 + 255 + 2, "trigger on word 255");
    freeze_readback();
    set_control(3, 1'b0, 1'b0);
    run_clean("schedule after the freezes");
    unload_all();
  endtask

  // One freeze: trigger word and breakpoint, either of them or both
  task automatic freeze_case(input int trig_word, input bit masked, input int bp_dim, input int bp_step);
    bit [63:0] trig;
    bit [63:0] mask;
    longint    expected;
    longint    by_break;
    trig = random64();
    mask = masked ? (random64() | 64'h0000_0001_0000_0001) : '1;
    set_control(1, trig_word >= 0, bp_dim >= 0);
    if (bp_dim >= 0) begin
      set_break(bp_dim, bp_step);
    end
    if (trig_word >= 0) begin
      set_trigger(trig, mask);
    end
    new_peer_words();
    if (trig_word >= 0) begin
      peer_words[trig_word] = masked ? ((trig & mask) | (random64() & ~mask)) : trig;
    end
    note($sformatf("freeze on word %0d, breakpoint {%0d, %0d}%s", trig_word, bp_dim, bp_step, masked ? ", masked" : ""));
    clear_status();
    open_unit();
    start_schedule();
    expected = (trig_word >= 0) ? bench_start + READ_BASE + model.rx_wait + trig_word + 2 : 64'h7FFF_FFFF_FFFF;
    if (bp_dim >= 0) begin
      by_break = bench_start + step_number(bp_dim, bp_step) + 2;
      if (by_break < expected) begin
        expected = by_break;
      end
    end
    expect_freeze(expected, "freeze");
    freeze_readback();
    set_control(1, 1'b0, 1'b0);
    run_clean("schedule after a freeze");
  endtask

  // Triggers and breakpoints in each dimension, at both ends, and together
  task automatic test_freeze();
    write_lists(6, 1, 1, 1);
    load_values(1'b1);
    cable = '{1, 1, 1, 1};

    // A breakpoint at {0, 0} leaves the idle unit idle and loading
    program_unit(6, 1, 1, 1, 1, 1'b0, 1'b1, 0, 0);
    wait_xclk(30);
    read_status();
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < 8; n++) begin
        load_queue[b].push_back(random64());
      end
      unload_wanted[b] = 8;
    end
    wait_cluster();
    open_unit();
    wait_xclk(20);
    read_status();
    new_peer_words();
    start_schedule();
    expect_freeze(bench_start + 2, "breakpoint at {0, 0}");
    freeze_readback();
    set_control(1, 1'b0, 1'b0);
    run_clean("schedule after a breakpoint at {0, 0}");

    freeze_case(0, 1'b0, -1, 0);
    freeze_case(3, 1'b1, -1, 0);
    freeze_case(6, 1'b0, -1, 0);
    freeze_case(7, 1'b0, -1, 0);
    freeze_case(8, 1'b0, -1, 0);
    freeze_case(-1, 1'b0, 1, 0);
    freeze_case(-1, 1'b0, 2, 0);
    freeze_case(-1, 1'b0, 3, 0);
    freeze_case(2, 1'b0, 3, 0);
    freeze_case(7, 1'b0, 0, 4);
    unload_all();
    if (model.frozen_overflow_events == 0) begin
      fail("bench: no word was dropped while frozen");
    end
  endtask

  // Cable skew within and beyond the alignment buffer
  task automatic test_skew();
    bit [255:0] result [BANKS][ROWS];
    bit [63:0]  words  [MAX_SCHEDULE];
    bit         same;
    write_lists(6, 6, 1, 1);
    cluster_restart();
    load_values(1'b1);

    // Four words of difference between links 0 and 1
    program_unit(6, 6, 1, 1, 6, 1'b0, 1'b0);
    cable = '{6, 2, 4, 5};
    new_peer_words();
    words = peer_words;
    run_schedule("cable set A");
    if (model.overflow != 0 || model.missing != 0) begin
      fail("bench: four words of skew gave errors in the model");
    end
    result = model.value_mem;
    unload_all();

    // The same schedule over another cable set in range
    cluster_restart();
    load_values(1'b0);
    cable = '{3, 6, 2, 6};
    peer_words = words;
    wait_peers_quiet();
    run_schedule("cable set B");
    same = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        same &= (result[b][r] == model.value_mem[b][r]);
      end
    end
    if (!same) begin
      fail("bench: two cable sets in range gave the model different results");
    end
    unload_all();

    // Five words of difference overflow link 1
    set_control(7, 1'b0, 1'b0);
    cable = '{7, 2, 7, 7};
    wait_peers_quiet();
    new_peer_words();
    run_schedule("five words of skew");
    if (model.overflow != 4'b0010) begin
      fail($sformatf("bench: five words of skew gave overflow %b in the model", model.overflow));
    end

    // A link longer than RX_WAIT misses words
    set_control(4, 1'b0, 1'b0);
    cable = '{4, 5, 4, 4};
    wait_peers_quiet();
    new_peer_words();
    run_schedule("late link");
    if (model.missing != 4'b0010) begin
      fail($sformatf("bench: a late link gave missing %b in the model", model.missing));
    end

    // Leftover words must not reach the next schedule
    set_control(3, 1'b0, 1'b0);
    cable = '{3, 3, 3, 3};
    run_clean("schedule after skew errors");
    unload_all();
  endtask

  // Start rules and triggers that must not match a stale word
  task automatic test_start_stale();
    bit [63:0] last_word;
    write_lists(1, 1, 1, 1);
    load_values(1'b1);
    cable = '{1, 1, 1, 1};

    // Trigger on zero right after reset
    program_unit(1, 1, 1, 1, 1, 1'b1, 1'b0, 0, 0, 64'h0, '1);
    new_peer_words();
    for (int k = 0; k < MAX_SCHEDULE; k++) begin
      peer_words[k] |= 64'h1;
    end
    peer_words[2] = 64'h0;
    clear_status();
    open_unit();
    start_schedule();
    expect_freeze(bench_start + READ_BASE + 1 + 2 + 2, "trigger on zero");
    freeze_readback();
    set_control(1, 1'b0, 1'b0);

    // lnk_start in idle while the other boards start and send
    new_peer_words();
    start_schedule();
    wait_peers_quiet();
    read_status();

    // OPEN alone sends nothing
    open_unit();
    wait_xclk(60);
    read_status();

    // lnk_start held for three cycles, then again while running
    new_peer_words();
    start_schedule(3);
    peers_follow = 1'b0;
    start_schedule();
    peers_follow = 1'b1;
    wait_state(IDLE, 2000, "schedule with lnk_start repeated");
    read_status();

    // lnk_start while frozen
    set_control(1, 1'b0, 1'b1);
    set_break(2, 0);
    wait_peers_quiet();
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    expect_freeze(bench_start + step_number(2, 0) + 2, "breakpoint freeze");
    peers_follow = 1'b0;
    start_schedule();
    peers_follow = 1'b1;
    wait_xclk(10);
    freeze_readback();

    // OPEN then ABORT, then lnk_start in idle again
    set_control(1, 1'b0, 1'b0);
    open_unit();
    abort_unit();
    new_peer_words();
    start_schedule();
    wait_peers_quiet();
    read_status();

    // OPEN and ABORT in one write
    open_unit();
    reg_write(16'(REG_CMD), CMD_OPEN | CMD_ABORT);
    read_status();

    // Schedule 1 ends in a word that the trigger is then armed with
    new_peer_words();
    last_word = peer_words[3];
    for (int k = 0; k < 3; k++) begin
      if (peer_words[k] == last_word) begin
        peer_words[k] = ~last_word;
      end
    end
    run_schedule("schedule ending in the trigger word");
    set_trigger(last_word, '1);
    set_control(1, 1'b1, 1'b0);
    read_frozen();

    // Schedule 2 freezes only on a new matching word
    wait_peers_quiet();
    new_peer_words();
    for (int k = 0; k < MAX_SCHEDULE; k++) begin
      if (peer_words[k] == last_word) begin
        peer_words[k] = ~last_word;
      end
    end
    peer_words[2] = last_word;
    clear_status();
    open_unit();
    start_schedule();
    expect_freeze(bench_start + READ_BASE + 1 + 2 + 2, "stale trigger");
    freeze_readback();

    // Armed, with no matching word, the schedule completes
    wait_peers_quiet();
    new_peer_words();
    for (int k = 0; k < MAX_SCHEDULE; k++) begin
      if (peer_words[k] == last_word) begin
        peer_words[k] = ~last_word;
      end
    end
    run_schedule("armed trigger with no match");
    if (model.freeze_count != 3) begin
      fail($sformatf("bench: the model froze %0d times, not 3", model.freeze_count));
    end
    unload_all();
  endtask

  // Words that keep arriving after ABORT or an xclk reset
  task automatic test_abort_words();
    int seen_before;
    write_lists(4, 4, 1, 1);
    load_values(1'b1);
    cable = '{2, 2, 2, 2};

    // Freeze, then ABORT while the peers send on
    program_unit(4, 4, 1, 1, 2, 1'b0, 1'b1, 0, 1);
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    peer_tail(160);
    expect_freeze(bench_start + 1 + 2, "early breakpoint");
    abort_unit();
    read_frozen();
    wait_peers_quiet();
    read_status();
    set_control(2, 1'b0, 1'b0);
    run_clean("schedule after ABORT with words in flight");
    unload_all();

    // ABORT while running, with a long read delay to keep the unit running
    set_control(15, 1'b0, 1'b0);
    cable = '{15, 15, 15, 15};
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    peer_tail(100);
    seen_before = count_aborts_seen;
    abort_unit();
    read_frozen();
    note(count_aborts_seen > seen_before ? "ABORT seen on the links" : "ABORT landed where no word was sent");
    run_clean("schedule after ABORT while running");
    unload_all();

    // xrst_n alone in mid-traffic
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    peer_tail(120);
    wait_xclk(10);
    exchange_reset_now();
    for (int i = 0; i < 6; i++) begin
      post_read(16'(REG_STATUS));
    end
    ahb_drain();
    read_state();
    wait_peers_quiet();
    program_unit(4, 4, 1, 1, 2, 1'b0, 1'b0);
    cable = '{2, 2, 2, 2};
    run_clean("schedule after an xclk reset in mid-traffic");
    unload_all();
    if (model.frozen_overflow_events == 0) begin
      fail("bench: no word was dropped while frozen");
    end
  endtask

  // Access rules by state, and the interrupt
  task automatic test_access();
    bit [15:0] unmapped [10];
    bit [15:0] addr;
    int        id;
    write_lists(1, 1, 1, 1);
    load_values(1'b1);
    cable = '{2, 2, 2, 2};

    // Idle: every register
    post_write(16'(REG_CTRL), 32'hFFFF_FFFF);
    post_read(16'(REG_CTRL));
    post_write(16'(REG_CTRL), 32'(random64()));
    post_read(16'(REG_CTRL));
    post_write(16'(REG_IRQ_EN), 32'hFFFF_FFF8);
    post_read(16'(REG_IRQ_EN));
    post_write(16'(REG_STEPS), 32'h4040_4040);
    post_read(16'(REG_STEPS));
    post_write(16'(REG_STEPS), 32'h0041_0000);
    post_write(16'(REG_STEPS), 32'h4100_0000);
    post_write(16'(REG_STEPS), 32'h7F00_0000);
    post_write(16'(REG_STEPS), 32'h0000_0085);
    post_read(16'(REG_STEPS));
    post_write(16'(REG_BREAK), 32'hFFFF_FFFF);
    post_read(16'(REG_BREAK));
    for (int r = REG_TRIG_LO; r <= REG_MASK_HI; r += 4) begin
      post_write(16'(r), 32'(random64()));
      post_read(16'(r));
    end
    for (int r = 0; r <= REG_LAST; r += 4) begin
      if (r == REG_CMD || r == REG_STATUS) begin
        continue;
      end
      if (r == REG_ID || r == REG_TX_PTR || r == REG_RX_PTR || r == REG_AW_LO || r == REG_AW_HI ||
          r == REG_FLAGS || r == REG_INV_STATUS) begin
        post_write(16'(r), 32'(random64()));
      end
      post_read(16'(r));
    end
    post_write(16'(REG_STATUS), 32'h0);
    post_write(16'(REG_CMD), 32'h0);
    post_write(16'(REG_CMD), 32'hFFFF_FFF8);
    post_read(16'(REG_CMD));
    post_read(16'(REG_STATUS));
    ahb_drain();

    // Unmapped addresses, sizes, alignment, IDLE, BUSY and no select
    unmapped = '{16'h0044, 16'h0080, 16'h00FC, 16'h0100, 16'h0200, 16'h03FC, 16'h0C00, 16'h2000, 16'h3FFC, 16'h0FF0};
    foreach (unmapped[i]) begin
      post_read(unmapped[i]);
      post_write(unmapped[i], 32'(random64()));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_post(16'(REG_CTRL), 1'b1, 32'h0000_0F03, id, 3'(size));
      ahb_post(value_address(1, 5, 2), 1'b0, 32'h0, id, 3'(size));
    end
    post_read(16'h0006);
    post_write(16'h0005, 32'h0000_0F03);
    post_read(16'h4001);
    post_write(16'h0402, 32'h0);
    ahb_post(16'(REG_CTRL), 1'b1, 32'h0000_0F03, id, 3'd2, 2'b00);
    ahb_post(16'(REG_CTRL), 1'b1, 32'h0000_0F03, id, 3'd2, 2'b01);
    ahb_post(16'(REG_CTRL), 1'b1, 32'h0000_0F03, id, 3'd2, 2'b10, 1'b0);
    post_read(16'(REG_CTRL));
    ahb_drain();

    // Lists and memory, written and read back to back
    for (int i = 0; i < 15; i++) begin
      case (i % 5)
        0: addr = send_address(random_below(4), random_below(64));
        1: addr = recv_address(random_below(4), random_below(64));
        2: addr = value_address(random_below(4), random_below(128), random_below(8));
        3: addr = gather_address(random_below(4), random_below(256), random_below(4));
        default: addr = scatter_address(random_below(4), random_below(256), random_below(4));
      endcase
      post_write(addr, 32'(random64()));
      post_read(addr);
    end
    ahb_drain();

    // Ready
    program_unit(1, 1, 1, 1, 15, 1'b0, 1'b0);
    cable = '{15, 15, 15, 15};
    open_unit();
    post_write(16'(REG_CTRL), 32'h0000_0003);
    post_write(16'(REG_STEPS), 32'h0101_0101);
    post_write(16'(REG_BREAK), 32'h0000_0101);
    post_write(16'(REG_TRIG_LO), 32'h1);
    post_write(16'(REG_MASK_HI), 32'h1);
    post_write(send_address(0, 0), 32'h0);
    post_write(value_address(0, 0, 0), 32'h0);
    post_write(gather_address(2, 3, 1), 32'h0);
    post_read(recv_address(1, 0));
    post_read(value_address(3, 100, 7));
    post_read(scatter_address(1, 64, 3));
    post_write(16'(REG_CMD), CMD_OPEN);
    post_write(16'(REG_CMD), CMD_CLU_RESET);
    post_write(16'(REG_CMD), 32'h0);
    post_write(16'(REG_STATUS), 32'h1FF0);
    post_write(16'(REG_IRQ_EN), 32'h0);
    ahb_drain();
    read_state();

    // Running, two accesses per schedule
    for (int group = 0; group < 7; group++) begin
      new_peer_words();
      start_schedule();
      case (group)
        0: begin
          post_write(16'(REG_CTRL), 32'h0000_0003);
          post_read(value_address(1, 7, 3));
        end
        1: begin
          post_write(16'(REG_STEPS), 32'h0101_0101);
          post_read(send_address(2, 0));
        end
        2: begin
          post_write(16'(REG_BREAK), 32'h0000_0101);
          post_write(value_address(0, 9, 1), 32'h1234_5678);
        end
        3: begin
          post_write(16'(REG_TRIG_HI), 32'hFFFF_FFFF);
          post_read(gather_address(3, 70, 2));
        end
        4: begin
          post_write(16'(REG_MASK_LO), 32'h0);
          post_write(scatter_address(1, 5, 0), 32'h0);
        end
        5: begin
          post_write(16'(REG_CMD), CMD_OPEN);
          post_write(recv_address(0, 0), 32'h0);
        end
        default: begin
          post_write(16'(REG_CMD), CMD_CLU_RESET);
          post_read(16'(REG_STATUS));
        end
      endcase
      ahb_drain();
      wait_state(IDLE, 2000, "schedule with accesses while running");
      wait_peers_quiet();
      open_unit();
    end
    abort_unit();
    read_state();
    post_read(value_address(1, 7, 3));
    post_read(value_address(0, 9, 1));
    post_read(send_address(2, 0));
    post_read(recv_address(0, 0));
    post_read(scatter_address(1, 5, 0));
    ahb_drain();

    // Frozen
    program_unit(1, 1, 1, 1, 2, 1'b0, 1'b1, 2, 0);
    cable = '{2, 2, 2, 2};
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    expect_freeze(bench_start + step_number(2, 0) + 2, "breakpoint freeze");
    post_write(16'(REG_CTRL), 32'h0000_0000);
    post_write(16'(REG_BREAK), 32'h0000_0306);
    post_write(16'(REG_STEPS), 32'h0000_0001);
    post_write(16'(REG_TRIG_LO), 32'h0);
    post_write(16'(REG_MASK_HI), 32'h0);
    post_write(send_address(2, 0), 32'h0);
    post_write(value_address(2, 17, 4), 32'h0);
    post_write(gather_address(0, 128, 1), 32'h0);
    post_write(16'(REG_CMD), CMD_OPEN);
    post_write(16'(REG_CMD), CMD_CLU_RESET);
    post_read(value_address(2, 17, 4));
    post_read(gather_address(0, 128, 1));
    post_read(send_address(2, 0));
    post_write(16'(REG_IRQ_EN), 32'h1);
    ahb_drain();
    read_state();
    check_irq("frozen with the FROZEN interrupt enabled");
    wait_peers_quiet();
    abort_unit();
    read_status();
    check_irq("idle after ABORT");

    // Interrupt causes
    reg_write(16'(REG_IRQ_EN), 32'h2);
    set_control(2, 1'b0, 1'b0);
    run_clean("schedule for the DONE interrupt");
    check_irq("DONE set and enabled");
    clear_status();
    check_irq("DONE cleared");
    reg_write(16'(REG_IRQ_EN), 32'h4);
    cable = '{2, 3, 2, 2};
    wait_peers_quiet();
    new_peer_words();
    run_schedule("late link for the ERROR interrupt");
    check_irq("RX_MISSING set and enabled");
    clear_status();
    check_irq("RX_MISSING cleared");
    reg_write(16'(REG_IRQ_EN), 32'h0);
    cable = '{2, 2, 2, 2};
    run_clean("schedule after the access rules");
    if (irq_checks == 0) begin
      fail("bench: ahb_irq was never compared");
    end
    unload_all();
  endtask

  // Cluster ports
  task automatic test_cluster();
    int        offered  [4];
    bit [63:0] previous [4];
    bit [63:0] after;
    bit [63:0] known;
    bit [27:0] entry;
    write_lists(1, 1, 1, 1);
    cable = '{2, 2, 2, 2};

    // All four banks, with random gaps on both sides
    load_percent   = 60;
    unload_percent = 45;
    cluster_restart();
    load_values(1'b1);
    unload_all();
    for (int i = 0; i < 12; i++) begin
      post_read(value_address(random_below(4), random_below(128), random_below(8)));
    end
    ahb_drain();

    // Loads and unloads wait while the unit is not idle
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < 40; n++) begin
        load_queue[b].push_back(random64());
      end
      unload_wanted[b] = 40;
    end
    program_unit(1, 1, 1, 1, 2, 1'b0, 1'b1, 3, 0);
    new_peer_words();
    clear_status();
    open_unit();
    wait_xclk(10);
    start_schedule();
    expect_freeze(bench_start + step_number(3, 0) + 2, "breakpoint freeze");
    wait_xclk(30);
    abort_unit();
    wait_cluster();

    // The offered unload word is read again after a schedule
    load_percent   = 100;
    unload_percent = 100;
    wait_xclk(20);
    for (int b = 0; b < BANKS; b++) begin
      offered[b] = model.unload_ptr[b];
      model.cluster_word(b, offered[b], previous[b], known);
    end
    for (int d = 0; d < DIMS; d++) begin
      for (int s = 0; s < 1; s++) begin
        entry = 0;
        for (int b = 0; b < BANKS; b++) begin
          entry[7 * b +: 7] = 7'(offered[b] / 4);
        end
        post_write(recv_address(d, s), {4'h0, entry});
      end
    end
    ahb_drain();
    set_control(2, 1'b0, 1'b0);
    run_clean("schedule over the offered unload words");
    for (int b = 0; b < BANKS; b++) begin
      model.cluster_word(b, offered[b], after, known);
      if (after == previous[b]) begin
        note($sformatf("offered word of bank %0d was not changed by the schedule", b));
      end
      unload_wanted[b] = 1;
    end
    wait_cluster();
    unload_all();
  endtask

  // Resets alone and together, in mid-traffic and while frozen
  task automatic fabric_reset_at_edge();
    @(posedge hclk);
    #1.7;
    hreset_low();
    #(RESET_LENGTH);
    hreset_high();
  endtask

  task automatic both_reset_at_edge();
    @(posedge hclk);
    #1.7;
    xreset_low();
    hreset_low();
    #(RESET_LENGTH);
    hreset_high();
    xreset_high();
  endtask

  task automatic exchange_reset_now();
    @(posedge xclk);
    #(xclk_period * 0.3);
    xreset_low();
    #(RESET_LENGTH);
    xreset_high();
  endtask

  task automatic busy_schedule();
    wait_peers_quiet();
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    peer_tail(60);
  endtask

  task automatic test_resets();
    write_lists(1, 1, 1, 1);
    load_values(1'b1);
    cable = '{15, 15, 15, 15};
    program_unit(1, 1, 1, 1, 15, 1'b0, 1'b0);

    // hrst_n alone during a schedule: the schedule goes on
    busy_schedule();
    post_read(value_address(1, 2, 3));
    fabric_reset_at_edge();
    post_read(16'(REG_STATUS));
    post_read(16'(REG_TX_PTR));
    ahb_drain();
    wait_state(IDLE, 2000, "schedule through a fabric reset");
    read_status();
    if (!model.done) begin
      fail("bench: the schedule through hrst_n did not complete in the model");
    end

    // xrst_n alone during a schedule
    busy_schedule();
    post_read(16'(REG_STATUS));
    exchange_reset_now();
    for (int i = 0; i < 6; i++) begin
      post_read(16'(REG_CTRL));
    end
    ahb_drain();
    read_state();
    program_unit(1, 1, 1, 1, 15, 1'b0, 1'b0);
    run_clean("schedule after xrst_n alone");

    // Both together during a schedule
    busy_schedule();
    post_read(16'(REG_RX_PTR));
    both_reset_at_edge();
    for (int i = 0; i < 6; i++) begin
      post_read(16'(REG_STEPS));
    end
    ahb_drain();
    read_state();
    program_unit(1, 1, 1, 1, 15, 1'b0, 1'b0);
    run_clean("schedule after both resets");

    // xrst_n while frozen: the freeze clears, the unit starts and loads
    cable = '{2, 2, 2, 2};
    program_unit(1, 1, 1, 1, 2, 1'b0, 1'b1, 1, 0);
    busy_schedule();
    expect_freeze(bench_start + step_number(1, 0) + 2, "breakpoint freeze");
    wait_xclk(10);
    exchange_reset_now();
    for (int i = 0; i < 6; i++) begin
      post_read(16'(REG_STATUS));
    end
    ahb_drain();
    read_frozen();
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < 12; n++) begin
        load_queue[b].push_back(random64());
      end
      unload_wanted[b] = 12;
    end
    wait_cluster();
    program_unit(1, 1, 1, 1, 2, 1'b0, 1'b0);
    run_clean("schedule after a reset while frozen");

    // hrst_n while frozen: the freeze holds and readback works afterwards
    set_control(2, 1'b0, 1'b1);
    set_break(3, 0);
    busy_schedule();
    expect_freeze(bench_start + step_number(3, 0) + 2, "breakpoint freeze");
    fabric_reset_at_edge();
    freeze_readback();

    // Both while frozen
    set_control(2, 1'b0, 1'b1);
    set_break(2, 0);
    busy_schedule();
    expect_freeze(bench_start + step_number(2, 0) + 2, "breakpoint freeze");
    both_reset_at_edge();
    for (int i = 0; i < 6; i++) begin
      post_read(16'(REG_STATUS));
    end
    ahb_drain();
    read_state();
    program_unit(1, 1, 1, 1, 2, 1'b0, 1'b0);
    run_clean("schedule after both resets while frozen");
    unload_all();
  endtask

  // Reset pins must not change at the sampling edge of their synchroniser
  function automatic bit near_xclk_edge(input real at);
    real phase;
    phase = at - xclk_period / 2.0;
    phase = phase - xclk_period * $floor(phase / xclk_period);
    return phase < 0.05 || phase > xclk_period - 0.05;
  endfunction

  // A reset in each cycle of a transfer between the clocks
  task automatic test_reset_phases();
    bit [15:0] target;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] seen;
    bit [15:0] second;
    int        id;
    int        offsets;
    real       offset;
    real       fall;
    bit        as_write;
    load_values(1'b1);
    for (int kind = 0; kind < 3; kind++) begin
      offsets = (kind == 0) ? 16 : 8;
      for (int m = 0; m < offsets; m++) begin
        target    = value_address(random_below(4), random_below(128), random_below(8));
        old_value = 32'(random64());
        new_value = 32'(random64());
        reg_write(target, old_value);
        as_write = (m % 2 == 0);
        ahb_post(target, as_write, new_value, id);
        while (ahb_accepted <= id && ahb_finished <= id) begin
          @(negedge hclk);
        end
        offset = (kind == 0) ? (0.3 + 1.65 * m) : (1.7 + 2.5 * m);
        fall   = ahb_accept_ring[id % RING] + offset;
        if (kind == 0 && near_xclk_edge(fall)) begin
          fall += 0.1;
        end
        if (fall > $realtime) begin
          #(fall - $realtime);
        end
        case (kind)
          0: begin
            xreset_low();
            #6.0;
            post_read(16'(REG_ID));
            post_write(value_address(random_below(4), random_below(128), random_below(8)), 32'(random64()));
            #(RESET_LENGTH - 6.0);
            xreset_high();
          end
          1: begin
            hreset_low();
            #(RESET_LENGTH);
            hreset_high();
          end
          default: begin
            xreset_low();
            hreset_low();
            #(RESET_LENGTH);
            hreset_high();
            xreset_high();
          end
        endcase

        // Access in the first cycle after the reset
        if (m % 4 < 2) begin
          for (int i = 0; i < 6; i++) begin
            post_read(16'(REG_ID));
          end
        end else begin
          second = value_address(random_below(4), random_below(128), random_below(8));
          post_write(second, 32'(random64()));
          for (int i = 0; i < 5; i++) begin
            post_read(16'(REG_ID));
          end
          post_read(second);
        end
        ahb_drain();

        // The word written across the reset holds its old or its new value
        reg_read(target, seen, 1'b0);
        if (as_write && seen != old_value && seen != new_value) begin
          fail($sformatf("value word %h holds %h after a reset, neither %h nor %h", target, seen, old_value, new_value));
        end
        if (!as_write && seen != old_value) begin
          fail($sformatf("value word %h holds %h after a read across a reset, not %h", target, seen, old_value));
        end
        model.apply_write(target, seen);
      end
    end
    post_read(16'(REG_CTRL));
    ahb_drain();
    unload_all();
    if (count_must_error == 0) begin
      fail("bench: no access was made while the xclk side was in reset");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    ahb_drain();
    wait_xclk(30);
    note($sformatf("compared %0d link cycles, %0d AHB responses (%0d OKAY, %0d ERROR, %0d in a reset window, %0d required ERROR), %0d read data, %0d unload words, %0d interrupt levels",
                   count_link_cycles, count_okay + count_error, count_okay, count_error, count_either,
                   count_must_error, count_reads, count_unloads, irq_checks));
    note($sformatf("model saw %0d freezes, %0d dropped words (%0d while frozen), %0d missing words, %0d loads, %0d ABORTs seen on the links",
                   model.freeze_count, model.overflow_events, model.frozen_overflow_events, model.missing_events,
                   count_loads, count_aborts_seen));
    $display("FIGURE cycles %0d", xedge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end

    note($sformatf("seed %0d, xclk period %0.3f ns", seed, xclk_period));
    initial_reset();
    case (test_name)
      "workload":      test_workload();
      "freeze":        test_freeze();
      "skew":          test_skew();
      "start_stale":   test_start_stale();
      "abort_words":   test_abort_words();
      "access":        test_access();
      "cluster":       test_cluster();
      "resets":        test_resets();
      "reset_phases":  test_reset_phases();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
