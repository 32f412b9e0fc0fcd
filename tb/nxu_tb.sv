// ============================================================================
// nxu_tb.sv
// Self-checking top-level testbench of Suining-NXU
// ============================================================================

`timescale 1ns/1ps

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
  real    xclk_slip   = 0.0;
  string  test_name   = "workload";
  int     seed        = 1;
  bit     trace       = 1'b0;

  logic   xclk   = 1'b0;
  logic   hclk   = 1'b0;
  logic   xrst_n = 1'b0;
  logic   hrst_n = 1'b0;

  // A test can move xclk against hclk by stretching one half period
  initial begin
    void'($value$plusargs("period_ns=%f", xclk_period));
    forever begin
      #(xclk_period / 2.0) xclk = ~xclk;
      if (xclk_slip > 0.0) begin
        #(xclk_slip);
        xclk_slip = 0.0;
      end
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
  bit               both_flags         = 1'b0;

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
    last_reset_event = $realtime;
  endfunction

  function automatic void hreset_high();
    if (trace) begin
      note("hrst_n high");
    end
    hrst_n = 1'b1;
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
  // AHB state seen by the exchange-clock checks
  // ==========================================================================

  typedef struct {
    bit [15:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        sel;
    bit [31:0] wdata;
    bit        check;
    bit        burst;
    int        id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_posted   = 0;
  int           ahb_finished = 0;
  int           ahb_accepted = 0;
  bit           ahb_resp_ring   [RING];
  bit [31:0]    ahb_data_ring   [RING];
  real          ahb_accept_ring [RING];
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

  // A test whose AHB accesses and loads use different words lets the loads
  // go on beside its value accesses
  bit loads_beside_access = 1'b0;

  function automatic bit cluster_guard();
    return value_access_open != 0 && !loads_beside_access;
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
    quiet_state = model.reset_stage3 && !model.reset_tolerance() && model.state != IDLE && !command_window;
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
        if (!model.reset_stage3) begin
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
      // The beats of a burst keep its control signals
      if (request.trans != 2'b11) begin
        ahb_hburst    = request.burst ? 3'b011 : 3'(random64());
        ahb_hprot     = random64();
        ahb_hmastlock = random64() & 1;
      end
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
                          input bit sel = 1'b1, input bit check = 1'b1, input bit burst = 1'b0);
    ahb_request_t request;
    request.addr  = addr;
    request.write = write;
    request.wdata = wdata;
    request.size  = size;
    request.trans = trans;
    request.sel   = sel;
    request.check = check;
    request.burst = burst;
    request.id    = ahb_posted;
    id            = ahb_posted;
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

  // Four words as an INCR4 burst, served beat by beat
  task automatic post_burst(input bit [15:0] addr, input bit [127:0] data);
    int id;
    for (int w = 0; w < 4; w++) begin
      ahb_post(addr + 16'(4 * w), 1'b1, data[32 * w +: 32], id, 3'd2, (w == 0) ? 2'b10 : 2'b11, 1'b1, 1'b1, 1'b1);
    end
  endtask

  function automatic bit [127:0] random128();
    return {random64(), random64()};
  endfunction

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

  // Entries that an earlier test of the run left fully known are kept
  function automatic bit entry_known(input int d, input int s);
    bit known;
    known = model.send_known[d][s] && model.recv_known[d][s];
    for (int b = 0; b < BANKS; b++) begin
      known &= (model.gather_known[b][64 * d + s] == 4'hF) && (model.scatter_known[b][64 * d + s] == 4'hF);
    end
    return known;
  endfunction

  task automatic write_lists(input int s0, input int s1, input int s2, input int s3);
    int count [4];
    count = '{s0, s1, s2, s3};
    for (int d = 0; d < DIMS; d++) begin
      for (int s = 0; s < count[d]; s++) begin
        if (entry_known(d, s)) begin
          continue;
        end
        post_write(send_address(d, s), 32'(random64()) & 32'h0FFF_FFFF);
        post_write(recv_address(d, s), 32'(random64()) & 32'h0FFF_FFFF);
        for (int b = 0; b < BANKS; b++) begin
          post_burst(gather_address(b, 64 * d + s, 0), random128());
          post_burst(scatter_address(b, 64 * d + s, 0), random128());
        end
      end
    end
    ahb_drain();
  endtask

  // Rows of bank b in one half of the value memory
  function automatic bit [31:0] rows_in_half(input bit upper);
    bit [31:0] entry;
    entry = 32'(random64()) & 32'h0FFF_FFFF;
    for (int b = 0; b < BANKS; b++) begin
      entry[7 * b + 6] = upper;
    end
    return entry;
  endfunction

  // Full lists in which lane j of every bank selects window position
  // (a + 17 j) mod 256 at step address a, so that a full schedule reads each
  // position in each lane once. Sends read rows 0 to 63 and receives write
  // rows 64 to 127, so the gathered values are exactly the loaded ones.
  task automatic write_sweep_lists();
    bit [127:0] selects;
    for (int d = 0; d < DIMS; d++) begin
      for (int s = 0; s < MAX_STEPS; s++) begin
        post_write(send_address(d, s), rows_in_half(1'b0));
        post_write(recv_address(d, s), rows_in_half(1'b1));
        for (int j = 0; j < LANES; j++) begin
          selects[8 * j +: 8] = 8'(64 * d + s + 17 * j);
        end
        for (int b = 0; b < BANKS; b++) begin
          post_burst(gather_address(b, 64 * d + s, 0), selects);
          post_burst(scatter_address(b, 64 * d + s, 0), random128());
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

  // Rows of words first to last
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

  // Frozen readback, then ABORT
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

  task automatic set_steps(input int s0, input int s1, input int s2, input int s3);
    reg_write(16'(REG_STEPS), {1'b0, 7'(s3), 1'b0, 7'(s2), 1'b0, 7'(s1), 1'b0, 7'(s0)});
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
    read_status();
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
    bit [27:0] entry;
    write_sweep_lists();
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

    unload_all();

    // Complement of the sent rows, so that every gather input of every lane
    // has now carried both values
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < CLUSTER_WORDS / 2; n++) begin
        load_queue[b].push_back(~value_image[b][n]);
      end
    end
    wait_cluster();

    // Second schedule over another cable set, with reads of lists and
    // registers while the receive side works through every dimension
    cable = '{0, 3, 1, 2};
    new_peer_words();
    open_unit();
    start_schedule();
    for (int d = 0; d < DIMS; d++) begin
      post_read(recv_address(d ^ 2, random_below(MAX_STEPS)));
      post_read(16'(REG_RX_PTR));
      post_read(send_address(d, random_below(MAX_STEPS)));
      post_read(16'(REG_STATUS));
    end
    ahb_drain();
    wait_state(IDLE, 2000, "second workload schedule");
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < LANES; j++) begin
        if ((model.gathered_zero[b][j] & model.gathered_one[b][j]) != '1) begin
          fail($sformatf("bench: lane %0d of bank %0d has not sent every window position at 0 and at 1", j, b));
        end
      end
    end
    read_state();
    unload_all();

    // Sends that read the rows being written. With RD = 9 the word of step
    // k - 10 is written at the edge that reads step k and must not be seen.
    for (int s = 11; s < MAX_STEPS; s++) begin
      entry[6:0]   = model.recv_list[0][s - 10][6:0];
      entry[13:7]  = model.recv_list[0][s - 11][13:7];
      entry[20:14] = model.recv_list[0][s - 9][20:14];
      entry[27:21] = 7'(random_below(ROWS));
      post_write(send_address(0, s), {4'h0, entry});
    end
    ahb_drain();

    // Dimensions of 0 steps, with a breakpoint in an empty one
    shapes = '{'{64, 0, 64, 64}, '{0, 0, 0, 0}, '{0, 7, 0, 0}, '{3, 0, 0, 0}, '{0, 0, 0, 5}, '{1, 0, 1, 0}};
    foreach (shapes[i]) begin
      set_steps(shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3]);
      set_control((i == 5) ? 0 : 3, 1'b0, i == 0);
      if (i == 0) begin
        set_break(1, 20);
      end
      cable = (i == 5) ? '{0, 0, 0, 0} : '{3, 3, 3, 3};
      new_peer_words();
      note($sformatf("schedule {%0d, %0d, %0d, %0d}", shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3]));
      run_schedule("schedule with empty dimensions");
      if (model.schedule_length() == 0 && model.done_edge != bench_start + 1) begin
        fail("bench: an empty schedule did not complete at t0 in the model");
      end
    end
    unload_all();

    // Breakpoint in the last running cycle
    cable = '{3, 3, 3, 3};
    set_steps(64, 64, 64, 64);
    set_control(3, 1'b0, 1'b1);
    set_break(3, 63);
    wait_peers_quiet();
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    expect_freeze(bench_start + 255 + 2, "breakpoint at {3, 63}");
    freeze_readback();

    // Frozen while dimension 2 is received, then reads of every list
    set_control(3, 1'b0, 1'b1);
    set_break(2, 40);
    wait_peers_quiet();
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    expect_freeze(bench_start + step_number(2, 40) + 2, "breakpoint at {2, 40}");
    for (int d = 0; d < DIMS; d++) begin
      post_read(recv_address(d, random_below(MAX_STEPS)));
      post_read(send_address(d, random_below(MAX_STEPS)));
    end
    ahb_drain();
    freeze_readback();

    // Trigger on the last word
    trig = random64();
    set_control(3, 1'b1, 1'b0);
    set_trigger(trig, '1);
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

  // One freeze and its readback
  task automatic freeze_case(input int trig_word, input bit masked, input int bp_dim, input int bp_step,
                             input bit trig_on = 1'b1);
    bit [63:0] trig;
    bit [63:0] mask;
    longint    expected;
    longint    by_break;
    trig = random64();
    mask = masked ? (random64() | 64'h0000_0001_0000_0001) : '1;
    set_control(1, trig_on && trig_word >= 0, bp_dim >= 0);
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
    note($sformatf("freeze on word %0d%s, breakpoint {%0d, %0d}%s", trig_word, trig_on ? "" : " (trigger off)",
                   bp_dim, bp_step, masked ? ", masked" : ""));
    clear_status();
    open_unit();
    start_schedule();
    expected = (trig_on && trig_word >= 0) ? bench_start + READ_BASE + model.rx_wait + trig_word + 2 : 64'h7FFF_FFFF_FFFF;
    if (bp_dim >= 0) begin
      by_break = bench_start + step_number(bp_dim, bp_step) + 2;
      if (by_break < expected) begin
        expected = by_break;
      end
    end
    expect_freeze(expected, "freeze");
    both_flags = model.trig_hit && model.bp_hit;
    freeze_readback();
    set_control(1, 1'b0, 1'b0);
    run_clean("schedule after a freeze");
  endtask

  // Freezes in each dimension
  task automatic test_freeze();
    int dropped_before;
    write_lists(6, 1, 1, 1);
    load_values(1'b1);
    cable = '{1, 1, 1, 1};
    dropped_before = model.frozen_overflow_events;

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

    // Both flags at one freeze edge, with the trigger off and then on
    freeze_case(0, 1'b0, 2, 0, 1'b0);
    if (!both_flags) begin
      fail("bench: the breakpoint freeze did not meet the disabled trigger's match");
    end
    freeze_case(1, 1'b0, 3, 0);
    if (!both_flags) begin
      fail("bench: the trigger and the breakpoint did not meet at one edge");
    end
    unload_all();
    if (model.frozen_overflow_events == dropped_before) begin
      fail("bench: no word was dropped while frozen");
    end
  endtask

  // Cable skew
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

  // Start rules and stale triggers
  task automatic test_start_stale();
    bit [63:0] last_word;
    int        freezes_before;
    write_lists(1, 1, 1, 1);
    load_values(1'b1);
    cable = '{1, 1, 1, 1};
    freezes_before = model.freeze_count;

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

    // lnk_start in idle, peers sending
    new_peer_words();
    start_schedule();
    wait_peers_quiet();
    read_status();

    // OPEN alone sends nothing
    open_unit();
    wait_xclk(60);
    read_status();

    // lnk_start held, then repeated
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

    // Trigger armed with the last word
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

    // Freeze only on a new match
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

    // Armed, no match
    wait_peers_quiet();
    new_peer_words();
    for (int k = 0; k < MAX_SCHEDULE; k++) begin
      if (peer_words[k] == last_word) begin
        peer_words[k] = ~last_word;
      end
    end
    run_schedule("armed trigger with no match");
    if (model.freeze_count - freezes_before != 3) begin
      fail($sformatf("bench: the model froze %0d times, not 3", model.freeze_count - freezes_before));
    end
    unload_all();
  endtask

  // Words after ABORT or reset
  task automatic test_abort_words();
    int seen_before;
    int dropped_before;
    write_lists(4, 4, 1, 1);
    load_values(1'b1);
    cable = '{2, 2, 2, 2};
    dropped_before = model.frozen_overflow_events;

    // Freeze, then ABORT while the peers send on
    program_unit(4, 4, 1, 1, 2, 1'b0, 1'b1, 0, 1);
    new_peer_words();
    clear_status();
    open_unit();
    start_schedule();
    peer_tail(160);
    expect_freeze(bench_start + 1 + 2, "early breakpoint");
    wait_xclk(12);
    clear_status();
    read_status();
    abort_unit();
    read_frozen();
    wait_peers_quiet();
    read_status();
    set_control(2, 1'b0, 1'b0);
    run_clean("schedule after ABORT with words in flight");
    unload_all();

    // ABORT while running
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
    if (model.frozen_overflow_events == dropped_before) begin
      fail("bench: no word was dropped while frozen");
    end
  endtask

  // Access rules and interrupt
  task automatic test_access();
    bit [15:0] unmapped [10];
    bit [15:0] addr;
    int        id;
    int        checks_before;
    write_lists(1, 1, 1, 1);
    load_values(1'b1);
    cable = '{2, 2, 2, 2};
    checks_before = irq_checks;

    // Idle, every register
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
    ahb_drain();

    // Each field of STEPS at every value of its seven bits, with its unused
    // eighth bit at random and the other fields at random values of 0 to 64:
    // a write is refused when any field is above 64 and leaves STEPS as it
    // was, else it is taken (the model judges both)
    for (int d = 0; d < DIMS; d++) begin
      for (int v = 0; v < 128; v++) begin
        bit [31:0] steps_word;
        for (int e = 0; e < DIMS; e++) begin
          steps_word[8 * e +: 8] = {1'(random_below(2)), 7'(random_below(65))};
        end
        steps_word[8 * d +: 8] = {1'(random_below(2)), 7'(v)};
        post_write(16'(REG_STEPS), steps_word);
        post_read(16'(REG_STEPS));
      end
      ahb_drain();
    end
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

    // Decode, size, alignment, IDLE, BUSY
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

    // Lists and memory back to back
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

    // One word of a known entry, then the whole entry, because the other
    // words pass through the read-modify-write
    for (int b = 0; b < BANKS; b++) begin
      for (int list = 0; list < 2; list++) begin
        addr = list ? scatter_address(b, 64 * random_below(DIMS), 0) : gather_address(b, 64 * random_below(DIMS), 0);
        post_write(addr + 16'(4 * random_below(4)), 32'(random64()));
        for (int w = 0; w < 4; w++) begin
          post_read(addr + 16'(4 * w));
        end
      end
    end
    addr = send_address(random_below(DIMS), 0);
    post_write(addr, 32'(random64()));
    post_read(addr);
    addr = recv_address(random_below(DIMS), 0);
    post_write(addr, 32'(random64()));
    post_read(addr);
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

    // Running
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
    if (irq_checks == checks_before) begin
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

    // All banks, random gaps
    load_percent   = 60;
    unload_percent = 45;
    cluster_restart();
    load_values(1'b1);
    unload_all();
    for (int i = 0; i < 12; i++) begin
      post_read(value_address(random_below(4), random_below(128), random_below(8)));
    end
    ahb_drain();

    // Transfers wait outside idle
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

    // CLU_RESET with both pointers away from zero
    load_percent   = 100;
    unload_percent = 100;
    cluster_restart();
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < 6; n++) begin
        load_queue[b].push_back(random64());
      end
      unload_wanted[b] = 6;
    end
    wait_cluster();

    // Unload word offered again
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

  // Resets in mid-traffic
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

    // hrst_n alone during a schedule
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

    // xrst_n while frozen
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

    // hrst_n while frozen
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

  // Resets across a transfer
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
    int        must_before;
    load_values(1'b1);
    must_before = count_must_error;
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
    reset_reads();
    unload_all();
    if (count_must_error == must_before) begin
      fail("bench: no access was made while the xclk side was in reset");
    end
  endtask

  // A bank read in flight at an xclk reset, then the first read that the
  // xclk side serves after it, of another word of the same bank. Offsets up
  // to 14 ns cover the request from the fabric side to its acknowledge.
  task automatic reset_reads();
    bit [15:0] first;
    bit [15:0] second;
    bit [31:0] value;
    bit [31:0] known;
    bit [31:0] seen;
    bit        response;
    int        bank;
    int        entry;
    int        tries;
    int        id;
    real       fall;
    for (int m = 0; m < 28; m++) begin
      bank  = (m < 14) ? 2 : m % BANKS;
      entry = random_below(MAX_SCHEDULE);
      case ((m < 14) ? 0 : 1 + m % 2)
        0: begin
          first  = value_address(bank, random_below(ROWS), random_below(8));
          second = first ^ 16'h0024;
        end
        1: begin
          first  = gather_address(bank, entry, random_below(4));
          second = first ^ 16'h0014;
        end
        default: begin
          first  = scatter_address(bank, entry, random_below(4));
          second = first ^ 16'h0014;
        end
      endcase
      value = 32'(random64());
      post_write(first, value);
      post_write(second, value ^ (32'(random64()) | 32'h1));
      ahb_post(first, 1'b0, 32'h0, id);
      while (ahb_accepted <= id && ahb_finished <= id) begin
        @(negedge hclk);
      end
      fall = ahb_accept_ring[id % RING] + 0.3 + real'(m % 14);
      if (near_xclk_edge(fall)) begin
        fall += 0.2;
      end
      if (fall > $realtime) begin
        #(fall - $realtime);
      end
      xreset_low();
      #(RESET_LENGTH);
      xreset_high();
      ahb_drain();

      tries = 0;
      do begin
        ahb_post(second, 1'b0, 32'h0, id, 3'd2, 2'b10, 1'b1, 1'b0);
        ahb_wait(id, response, seen);
        tries++;
      end while (response == ERROR && tries < 12);
      model.read_value(second, value, known);
      if (response == ERROR || ((seen ^ value) & known) != 32'd0) begin
        fail($sformatf("first read of %h after an xclk reset that met the read of %h: %s data %h, model holds %h (known %h)",
                       second, first, response ? "ERROR" : "OKAY", seen, value, known));
      end
    end
  endtask

  // ==========================================================================
  // Resets against the crossing and the cluster ports
  // ==========================================================================

  localparam real EDGE_CLEARANCE = 0.05;
  localparam real PHASE_NUDGE    = 0.06;
  localparam int  ANSWER_LIMIT   = 400;
  localparam int  ID_TRIES       = 12;

  real xclk_last_rise = 0.0;

  always @(posedge xclk) begin
    xclk_last_rise = $realtime;
  end

  // True when `at` lies clear of the rising xclk edges of the grid through `rise`
  function automatic bit clear_of_grid(input real at, input real rise);
    real phase;
    phase = at - rise;
    phase = phase - xclk_period * $floor(phase / xclk_period);
    return phase >= EDGE_CLEARANCE && phase <= xclk_period - EDGE_CLEARANCE;
  endfunction

  // At a 1.0 ns period hclk meets xclk at two phases only, so the tests move
  // xclk to the phase they want. The rising edges of the two clocks are kept
  // apart, because a synchroniser that samples at the edge of its source
  // would make the order of the two edges a matter of simulator scheduling.
  function automatic real clear_phase(input real at, input real wanted);
    real phase;
    bit  clear;
    phase = wanted;
    for (int tries = 0; tries < 20; tries++) begin
      clear = 1'b1;
      for (int k = -2; k <= 8; k++) begin
        clear &= clear_of_grid(at + k * HCLK_PERIOD, at + phase);
      end
      if (clear) begin
        break;
      end
      phase += PHASE_NUDGE;
      if (phase > xclk_period - EDGE_CLEARANCE) begin
        phase = EDGE_CLEARANCE;
      end
    end
    return phase;
  endfunction

  // One half period of xclk stretched, so that its rising edges fall `phase`
  // after the hclk edge at `at`, a multiple of the period apart
  function automatic void place_xclk(input real at, input real phase);
    real shift;
    shift     = at + phase - xclk_last_rise;
    xclk_slip = shift - xclk_period * $floor(shift / xclk_period);
  endfunction

  // Phase number m of `count`, visited in a scattered order
  function automatic real swept_phase(input int m, input int count);
    return EDGE_CLEARANCE + (xclk_period - 2.0 * EDGE_CLEARANCE) * ((m * 37) % count) / (count - 1);
  endfunction

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string answer_name(input bit response);
    return response ? "ERROR" : "OKAY";
  endfunction

  task automatic drain_within(input int limit, input string label, output bit answered);
    int cycles;
    cycles   = 0;
    answered = 1'b1;
    while (ahb_finished < ahb_posted) begin
      @(negedge hclk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: no answer within %0d hclk cycles (hreadyout %b)", label, limit, ahb_hreadyout));
        answered = 1'b0;
        break;
      end
    end
  endtask

  // Only an xclk reset ends an access that the xclk side never answers
  task automatic release_hung_access();
    xreset_low();
    #(RESET_LENGTH);
    xreset_high();
    ahb_drain();
  endtask

  // ID read until the xclk side answers, as software does after xrst_n
  task automatic wait_xclk_side();
    int        id;
    int        tries;
    bit        response;
    bit [31:0] rdata;
    tries = 0;
    do begin
      ahb_post(16'(REG_ID), 1'b0, 32'h0, id);
      ahb_wait(id, response, rdata);
      tries++;
    end while (response == ERROR && tries < ID_TRIES);
    if (response == ERROR) begin
      fail($sformatf("ID read still ERROR %0d transfers after xrst_n rose", ID_TRIES));
    end
  endtask

  // hrst_n falls in the first data-phase cycle of an isolated TRIG_LO access
  // (address phase ending at hclk edge A), and the master, itself in reset,
  // leaves the bus IDLE at another address. Each access puts the first
  // rising xclk edge after A + 2, where the request rises, at another phase.
  //
  // The fall sweeps the second half of the cycle. The synchroniser takes
  // every fall between A and A + 1 at edge A + 1, but one before the falling
  // hclk edge would have the master's reset check read hreadyout at A + 2.5,
  // before the slave raises it at A + 3.
  task automatic test_hreset_data_phase();
    localparam int FALLS = 60;
    bit [15:0] idle_addr;
    bit        idle_write;
    bit [31:0] idle_wdata;
    bit [31:0] old_low;
    bit [31:0] old_high;
    bit [31:0] new_low;
    bit [31:0] seen_low;
    bit [31:0] seen_high;
    bit        response_low;
    bit        response_high;
    bit        as_write;
    bit        answered;
    int        id_low;
    int        id_high;
    int        guard;
    int        kept;
    int        written;
    real       hold;
    real       offset;
    real       fall;
    string     label;
    kept    = 0;
    written = 0;
    for (int m = 0; m < FALLS; m++) begin
      as_write = (m % 2 == 0);
      hold     = ((m / 4) % 2 == 0) ? RESET_LENGTH : 100.0;
      if ((m / 2) % 2 == 0) begin
        idle_addr  = 16'h0C00;
        idle_write = random64() & 1;
        idle_wdata = 32'(random64());
      end else begin
        idle_addr  = 16'(REG_TRIG_HI);
        idle_write = 1'b1;
        idle_wdata = 32'hDEAD_BEEF;
      end
      offset = HCLK_PERIOD / 2.0 + 0.05 + (HCLK_PERIOD / 2.0 - 0.1) * m / (FALLS - 1);
      label  = $sformatf("%s of TRIG_LO with hrst_n %0.2f ns into its data phase, bus IDLE at %h (%s) for %0.0f ns",
                         access_name(as_write), offset, idle_addr, access_name(idle_write), hold);

      // Known trigger
      old_low  = 32'(random64());
      old_high = 32'(random64());
      new_low  = 32'(random64());
      post_write(16'(REG_TRIG_LO), old_low);
      post_write(16'(REG_TRIG_HI), old_high);
      ahb_drain();
      wait_hclk(2);

      // The write data are on the bus before the address phase, so that they
      // stay there through the data phase even when the master is reset
      // before it would drive them.
      ahb_hwdata = new_low;
      ahb_post(16'(REG_TRIG_LO), as_write, new_low, id_low);
      guard = 0;
      do begin
        @(posedge hclk);
        guard++;
      end while (!(ahb_htrans == 2'b10 && ahb_haddr == 16'(REG_TRIG_LO)) && guard < 50);
      if (guard >= 50) begin
        fail("bench: the TRIG_LO access never reached its address phase");
        return;
      end

      // xclk phase, then the reset in the first data-phase cycle
      place_xclk($realtime + 2.0 * HCLK_PERIOD,
                 clear_phase($realtime + 2.0 * HCLK_PERIOD, swept_phase(m, FALLS)));
      fall = $realtime + offset;
      #(fall - $realtime);
      hreset_low();
      ahb_htrans = 2'b00;
      ahb_haddr  = idle_addr;
      ahb_hwrite = idle_write;
      @(posedge hclk);
      #(HCLK_PERIOD / 4.0);
      ahb_hwdata = idle_wdata;
      #(fall + hold - $realtime);
      hreset_high();

      // Trigger read back, then ordinary accesses
      ahb_post(16'(REG_TRIG_LO), 1'b0, 32'h0, id_low, 3'd2, 2'b10, 1'b1, 1'b0);
      ahb_post(16'(REG_TRIG_HI), 1'b0, 32'h0, id_high, 3'd2, 2'b10, 1'b1, 1'b0);
      post_read(16'(REG_STATUS));
      post_write(16'(REG_MASK_LO), 32'(random64()));
      post_read(16'(REG_MASK_LO));
      drain_within(ANSWER_LIMIT, $sformatf("AHB transfers after a %s", label), answered);
      if (!answered) begin
        release_hung_access();
        continue;
      end
      ahb_wait(id_low, response_low, seen_low);
      ahb_wait(id_high, response_high, seen_high);
      if (response_low != OKAY || response_high != OKAY) begin
        fail($sformatf("TRIG_LO and TRIG_HI reads answered %s and %s after a %s",
                       answer_name(response_low), answer_name(response_high), label));
        continue;
      end
      if (seen_high != old_high) begin
        fail($sformatf("TRIG_HI reads %h, written %h, after a %s", seen_high, old_high, label));
      end
      if (seen_low != old_low && !(as_write && seen_low == new_low)) begin
        fail($sformatf("TRIG_LO reads %h, neither its value %h nor the data %h of the access, after a %s",
                       seen_low, old_low, new_low, label));
      end
      if (seen_low == old_low) begin
        kept++;
      end else begin
        written++;
      end
      model.apply_write(16'(REG_TRIG_LO), seen_low);
      model.apply_write(16'(REG_TRIG_HI), seen_high);
    end
    note($sformatf("TRIG_LO kept its value after %0d accesses and took the interrupted write after %0d", kept, written));
    read_state();
  endtask

  // Configuration of a short schedule after the xclk reset cleared it
  task automatic program_short(input bit break_on);
    post_write(16'(REG_STEPS), 32'h0101_0101);
    post_write(16'(REG_CTRL), break_on ? 32'h0000_0202 : 32'h0000_0F00);
    post_write(16'(REG_BREAK), 32'h0000_0100);
    ahb_drain();
    wait_peers_quiet();
    new_peer_words();
    open_unit();
    start_schedule();
    wait_state(break_on ? FROZEN : RUN, 200, "short schedule before an xrst_n");
  endtask

  // One access in flight while xrst_n falls 8 to 16 ns after its address
  // phase. Reads end with ERROR or with the data the target held before the
  // reset, and refused accesses end with ERROR.
  task automatic test_xreset_in_flight();
    localparam int OFFSETS = 33;
    localparam int KINDS   = 6;
    bit [15:0] value_word;
    bit [15:0] list_word;
    bit [31:0] value_data;
    bit [31:0] list_data;
    bit [15:0] target;
    bit [31:0] expected;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        as_write;
    bit        response;
    int        id;
    int        okay_reads;
    int        error_reads;
    real       accepted;
    real       phase;
    real       offset;
    real       fall;
    string     label;
    write_lists(1, 1, 1, 1);
    cable       = '{2, 2, 2, 2};
    okay_reads  = 0;
    error_reads = 0;

    // Words that the reset keeps
    value_word = value_address(random_below(BANKS), random_below(ROWS), random_below(8));
    list_word  = gather_address(random_below(BANKS), random_below(MAX_SCHEDULE), random_below(4));
    value_data = 32'(random64()) | 32'h0100_0000;
    list_data  = 32'(random64()) | 32'h0100_0000;
    post_write(value_word, value_data);
    post_write(list_word, list_data);
    ahb_drain();

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int m = 0; m < OFFSETS; m++) begin
        wdata    = 32'(random64());
        expected = 32'h0;
        as_write = 1'b0;
        case (kind)
          0: begin
            target   = 16'(REG_TRIG_LO);
            expected = 32'hA500_0000 | (32'(random64()) & 32'h00FF_FFFF);
            reg_write(target, expected);
            label = "TRIG_LO read";
          end
          1: begin
            target   = value_word;
            expected = value_data;
            label    = "value-memory read";
          end
          2: begin
            target   = list_word;
            expected = list_data;
            label    = "gather-list read";
          end
          3: begin
            program_short(1'b1);
            target   = value_address(random_below(BANKS), random_below(ROWS), random_below(8));
            as_write = 1'b1;
            label    = "value-memory write while frozen";
          end
          4: begin
            program_short(1'b1);
            target   = 16'(REG_CTRL);
            as_write = 1'b1;
            label    = "CTRL write while frozen";
          end
          default: begin
            program_short(1'b0);
            target = value_word;
            label  = "value-memory read while running";
          end
        endcase
        ahb_post(target, as_write, wdata, id);
        while (ahb_accepted <= id && ahb_finished <= id) begin
          @(negedge hclk);
        end
        accepted = ahb_accept_ring[id % RING];
        phase    = clear_phase(accepted, swept_phase(m + 5 * kind, OFFSETS));
        place_xclk(accepted, phase);
        wait_xclk(2);
        offset = 8.0 + 8.0 * m / (OFFSETS - 1);
        fall   = accepted + offset;
        if (!clear_of_grid(fall, accepted + phase)) begin
          fall += 0.1;
        end
        #(fall - $realtime);
        if (kind >= 3 && model.state != ((kind == 5) ? RUN : FROZEN)) begin
          fail($sformatf("bench: the unit left its state before the xrst_n of a %s (state %0d)", label, model.state));
        end
        xreset_low();
        #(RESET_LENGTH);
        xreset_high();
        ahb_wait(id, response, rdata);

        // Judge the answer
        if (kind < 3) begin
          if (response == OKAY && rdata != expected) begin
            fail($sformatf("%s of %h with xrst_n %0.2f ns after its address phase: OKAY with %h, the word held %h",
                           label, target, fall - accepted, rdata, expected));
          end
          if (response == OKAY) begin
            okay_reads++;
          end else begin
            error_reads++;
          end
        end else if (response == OKAY) begin
          fail($sformatf("%s (%h) with xrst_n %0.2f ns after its address phase: OKAY, the access is refused",
                         label, target, fall - accepted));
        end
        ahb_drain();
        wait_xclk_side();
      end
    end
    note($sformatf("reads across xrst_n: %0d OKAY, %0d ERROR", okay_reads, error_reads));
    if (okay_reads == 0 || error_reads == 0) begin
      fail("bench: the xrst_n sweep did not cross the answer of the reads");
    end
    read_state();
  endtask

  // Loads on every cluster port while xrst_n falls at a swept point of an
  // xclk cycle. Each word that a handshake moved must be in the value memory.
  task automatic test_cluster_reset_load();
    localparam int FALLS   = 12;
    localparam int OFFERED = 24;
    bit [63:0] offered     [4][$];
    int        after_fall  [4][$];
    int        taken       [4];
    int        read_low    [4][$];
    int        read_high   [4][$];
    int        first_after;
    int        late_words [3];
    int        id;
    bit        response_low;
    bit        response_high;
    bit [31:0] data_low;
    bit [31:0] data_high;
    real       point;
    real       fall;
    string     when;
    late_words = '{0, 0, 0};
    reg_write(16'(REG_CMD), CMD_CLU_RESET);
    for (int m = 0; m < FALLS; m++) begin
      for (int b = 0; b < BANKS; b++) begin
        offered[b].delete();
        after_fall[b].delete();
        for (int n = 0; n < OFFERED; n++) begin
          offered[b].push_back(random64());
          load_queue[b].push_back(offered[b][n]);
        end
      end
      wait_xclk(3 + m % 4);

      // Fall at a swept point of the cycle, then the handshakes edge by edge
      @(posedge xclk);
      point = xclk_period * (0.06 + 0.88 * m / (FALLS - 1));
      fall  = $realtime + point;
      #(fall - $realtime);
      xreset_low();
      for (int k = 1; k <= 8; k++) begin
        @(posedge xclk);
        for (int b = 0; b < BANKS; b++) begin
          if (take_load[b]) begin
            after_fall[b].push_back(k);
            late_words[(k < 3) ? k - 1 : 2]++;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        taken[b] = OFFERED - load_queue[b].size();
        load_queue[b].delete();
        if (taken[b] == 0 || taken[b] == OFFERED) begin
          fail($sformatf("bench: cluster %0d took %0d of %0d words before xrst_n", b, taken[b], OFFERED));
        end
      end
      #(fall + RESET_LENGTH - $realtime);
      xreset_high();
      wait_xclk_side();

      // Read back every word taken since the last reset cleared the pointer.
      // Each word is compared here as a whole, so the reads skip the model's check.
      for (int b = 0; b < BANKS; b++) begin
        read_low[b].delete();
        read_high[b].delete();
        for (int n = 0; n < taken[b]; n++) begin
          ahb_post(value_address(b, n / 4, 2 * (n % 4)), 1'b0, 32'h0, id, 3'd2, 2'b10, 1'b1, 1'b0);
          read_low[b].push_back(id);
          ahb_post(value_address(b, n / 4, 2 * (n % 4) + 1), 1'b0, 32'h0, id, 3'd2, 2'b10, 1'b1, 1'b0);
          read_high[b].push_back(id);
        end
      end
      ahb_drain();
      for (int b = 0; b < BANKS; b++) begin
        first_after = taken[b] - after_fall[b].size();
        for (int n = 0; n < taken[b]; n++) begin
          ahb_wait(read_low[b][n], response_low, data_low);
          ahb_wait(read_high[b][n], response_high, data_high);
          if (response_low == OKAY && response_high == OKAY && {data_high, data_low} == offered[b][n]) begin
            continue;
          end
          when = (n < first_after) ? "before xrst_n fell" :
                 $sformatf("at xclk edge %0d after xrst_n fell", after_fall[b][n - first_after]);
          fail($sformatf("cluster %0d: load word %0d, taken %s %0.2f ns into a cycle, reads back %s %h, loaded %h",
                         b, n, when, point, answer_name(response_low | response_high), {data_high, data_low},
                         offered[b][n]));
        end
      end
    end
    note($sformatf("words taken after xrst_n fell: %0d at the first xclk edge, %0d at the second, %0d later",
                   late_words[0], late_words[1], late_words[2]));
    if (late_words[0] == 0) begin
      fail("bench: no cluster word was taken after xrst_n fell");
    end
  endtask

  // Loaded words of one port read back over AHB and compared as a whole.
  // The last words moved at the edges after the xrst_n fall in `edges`.
  task automatic read_back_loads(input int b, input bit [63:0] words [$], input int count, input int edges [$],
                                 input string label);
    int        low  [$];
    int        high [$];
    int        id;
    int        first_after;
    bit        response_low;
    bit        response_high;
    bit [31:0] data_low;
    bit [31:0] data_high;
    string     when;
    for (int n = 0; n < count; n++) begin
      ahb_post(value_address(b, n / 4, 2 * (n % 4)), 1'b0, 32'h0, id, 3'd2, 2'b10, 1'b1, 1'b0);
      low.push_back(id);
      ahb_post(value_address(b, n / 4, 2 * (n % 4) + 1), 1'b0, 32'h0, id, 3'd2, 2'b10, 1'b1, 1'b0);
      high.push_back(id);
    end
    ahb_drain();
    first_after = count - edges.size();
    for (int n = 0; n < count; n++) begin
      ahb_wait(low[n], response_low, data_low);
      ahb_wait(high[n], response_high, data_high);
      if (response_low == OKAY && response_high == OKAY && {data_high, data_low} == words[n]) begin
        continue;
      end
      when = (n < first_after) ? "" : $sformatf(", taken at xclk edge %0d after xrst_n fell", edges[n - first_after]);
      fail($sformatf("cluster %0d: load word %0d%s, reads back %s %h, loaded %h (%s)",
                     b, n, when, answer_name(response_low | response_high), {data_high, data_low}, words[n], label));
    end
  endtask

  // Loads on every cluster port while xrst_n falls over an AHB write of a
  // value word in rows 64 to 127, away from the loaded rows. The fall moves
  // in 0.1 ns steps from 5.5 to 9.0 ns after the write's address phase, with
  // xclk at one phase of that edge, so that the bank takes the write's
  // request at each edge around the third after the fall. The written bank
  // turns with each fall.
  //
  // A write answered OKAY must read back with its data. One that ends with
  // ERROR may have been performed, so it reads back its old or its new data.
  task automatic test_cluster_reset_value_write();
    localparam int  FALLS       = 36;
    localparam int  OFFERED     = 24;
    localparam int  LEAD_LIMIT  = 12;
    localparam real FIRST_FALL  = 5.5;
    localparam real FALL_STEP   = 0.1;
    localparam real WRITE_PHASE = 0.25;
    localparam real ROUNDING    = 0.001;
    bit [63:0] offered      [4][$];
    int        after_fall   [4][$];
    int        taken        [4];
    int        request_lead [4];
    int        hits         [4];
    int        bank;
    int        id;
    int        okay_writes;
    int        kept;
    int        written;
    int        request_edge;
    bit [15:0] target;
    bit [31:0] old_data;
    bit [31:0] new_data;
    bit [31:0] seen;
    bit [31:0] write_rdata;
    bit        response;
    bit        response_read;
    bit        third_taken;
    longint    crossing;
    longint    fall_edge;
    real       accepted;
    real       phase;
    real       fall;
    real       loads_from;
    string     label;
    hits        = '{0, 0, 0, 0};
    okay_writes = 0;
    kept        = 0;
    written     = 0;
    reg_write(16'(REG_CMD), CMD_CLU_RESET);

    // A value write holds its bank's port for one cycle, so ld_rdy is low at
    // the edge after the bank takes the request. One write to each bank with
    // its port loading gives the count of xclk edges from the crossing edge,
    // the first after hclk edge A + 2, to the bank's request edge, which the
    // bench cannot see directly.
    for (int b = 0; b < BANKS; b++) begin
      target = value_address(b, ROWS / 2 + random_below(ROWS / 2), random_below(8));
      loads_beside_access = 1'b1;
      ahb_post(target, 1'b1, 32'(random64()), id);
      while (ahb_accepted <= id && ahb_finished <= id) begin
        @(negedge hclk);
      end
      accepted = ahb_accept_ring[id % RING];
      place_xclk(accepted, clear_phase(accepted, WRITE_PHASE * xclk_period));
      #(accepted + 2.0 * HCLK_PERIOD - $realtime);
      offered[b].delete();
      for (int n = 0; n < OFFERED; n++) begin
        offered[b].push_back(random64());
        load_queue[b].push_back(offered[b][n]);
      end
      request_lead[b] = -1;
      for (int k = 0; k < LEAD_LIMIT; k++) begin
        @(posedge xclk);
        if (drive_load[b] && !take_load[b]) begin
          request_lead[b] = k - 1;
          break;
        end
      end
      taken[b] = OFFERED - load_queue[b].size();
      load_queue[b].delete();
      loads_beside_access = 1'b0;
      ahb_drain();
      if (request_lead[b] < 0 || taken[b] == OFFERED) begin
        fail($sformatf("bench: cluster %0d kept ld_rdy high through a value write to its bank (%0d words taken)",
                       b, taken[b]));
        return;
      end
      after_fall[b].delete();
      read_back_loads(b, offered[b], taken[b], after_fall[b], $sformatf("beside a value write of %h", target));
    end
    note($sformatf("banks 0 to 3 take a value write's request %0d, %0d, %0d and %0d xclk edges after its crossing edge",
                   request_lead[0], request_lead[1], request_lead[2], request_lead[3]));
    reg_write(16'(REG_CMD), CMD_CLU_RESET);

    for (int m = 0; m < FALLS; m++) begin
      bank     = m % BANKS;
      target   = value_address(bank, ROWS / 2 + random_below(ROWS / 2), random_below(8));
      old_data = 32'(random64());
      new_data = old_data ^ (32'(random64()) | 32'h1);
      post_write(target, old_data);
      ahb_drain();
      wait_hclk(4);

      // Write in flight
      loads_beside_access = 1'b1;
      ahb_post(target, 1'b1, new_data, id);
      while (ahb_accepted <= id && ahb_finished <= id) begin
        @(negedge hclk);
      end
      accepted = ahb_accept_ring[id % RING];
      phase    = clear_phase(accepted, WRITE_PHASE * xclk_period);
      place_xclk(accepted, phase);

      // At 1.0 ns two falls of each cycle lie exactly the clearance away from
      // an xclk edge. The check allows for rounding, so that neither moves.
      fall = accepted + FIRST_FALL + FALL_STEP * m;
      if (!clear_of_grid(fall - ROUNDING, accepted + phase) && !clear_of_grid(fall + ROUNDING, accepted + phase)) begin
        fall += 2.0 * EDGE_CLEARANCE;
      end

      // Every port loads from the crossing, or from two cycles before an
      // earlier fall, so that the loads meet the bank's access and the fall
      // with few words to read back
      loads_from = accepted + 2.0 * HCLK_PERIOD;
      if (fall - 2.0 * xclk_period < loads_from) begin
        loads_from = fall - 2.0 * xclk_period;
      end
      #(loads_from - $realtime);
      for (int b = 0; b < BANKS; b++) begin
        offered[b].delete();
        after_fall[b].delete();
        for (int n = 0; n < OFFERED; n++) begin
          offered[b].push_back(random64());
          load_queue[b].push_back(offered[b][n]);
        end
      end
      #(accepted + 2.0 * HCLK_PERIOD - $realtime);
      crossing = xedge + 1;

      // Fall, then the handshakes edge by edge
      #(fall - $realtime);
      xreset_low();
      fall_edge   = xedge;
      third_taken = 1'b0;
      for (int k = 1; k <= 8; k++) begin
        @(posedge xclk);
        for (int b = 0; b < BANKS; b++) begin
          if (take_load[b]) begin
            after_fall[b].push_back(k);
          end
        end
        if (k == 3) begin
          third_taken = take_load[bank];
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        taken[b] = OFFERED - load_queue[b].size();
        load_queue[b].delete();
        if (taken[b] == after_fall[b].size() || taken[b] == OFFERED) begin
          fail($sformatf("bench: cluster %0d took %0d of %0d words, %0d of them after xrst_n fell",
                         b, taken[b], OFFERED, after_fall[b].size()));
        end
      end
      loads_beside_access = 1'b0;
      #(fall + RESET_LENGTH - $realtime);
      xreset_high();
      ahb_wait(id, response, write_rdata);
      wait_xclk_side();

      // Third edge on the written bank
      request_edge = int'(crossing + request_lead[bank] - fall_edge);
      if (request_edge == 3 && third_taken) begin
        hits[bank]++;
      end
      label = $sformatf("xrst_n %0.2f ns after the address phase of a write of %h to bank %0d, request at xclk edge %0d after the fall, answered %s",
                        fall - accepted, target, bank, request_edge, answer_name(response));

      // Every word taken since the last reset, then the written word
      for (int b = 0; b < BANKS; b++) begin
        read_back_loads(b, offered[b], taken[b], after_fall[b], label);
      end
      ahb_post(target, 1'b0, 32'h0, id, 3'd2, 2'b10, 1'b1, 1'b0);
      ahb_wait(id, response_read, seen);
      if (response_read != OKAY) begin
        fail($sformatf("value word %h read back ERROR (%s)", target, label));
      end else if (response == OKAY && seen != new_data) begin
        fail($sformatf("value word %h reads %h, written %h (%s)", target, seen, new_data, label));
      end else if (seen != old_data && seen != new_data) begin
        fail($sformatf("value word %h reads %h, neither its old data %h nor the data %h of the write (%s)",
                       target, seen, old_data, new_data, label));
      end
      if (response == OKAY) begin
        okay_writes++;
      end else if (seen == old_data) begin
        kept++;
      end else begin
        written++;
      end
      model.apply_write(target, seen);
    end

    note($sformatf("value writes across xrst_n: %0d OKAY, %0d ERROR and kept, %0d ERROR and written",
                   okay_writes, kept, written));
    note($sformatf("load words taken at the third xclk edge as the bank took the write's request there: %0d, %0d, %0d and %0d on banks 0 to 3",
                   hits[0], hits[1], hits[2], hits[3]));
    for (int b = 0; b < BANKS; b++) begin
      if (hits[b] == 0) begin
        fail($sformatf("bench: no load word on cluster %0d was taken at the third xclk edge as its bank took the write's request there", b));
      end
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

  // Tests of one run share the lists that they write
  initial begin : main
    string tests;
    string queue [$];
    int    from;
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        queue.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    end
    test_name = queue[0];
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end

    note($sformatf("seed %0d, xclk period %0.3f ns", seed, xclk_period));
    initial_reset();
    foreach (queue[i]) begin
      test_name = queue[i];
      note($sformatf("from xclk edge %0d", xedge));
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
        "hreset_data_phase":         test_hreset_data_phase();
        "xreset_in_flight":          test_xreset_in_flight();
        "cluster_reset_load":        test_cluster_reset_load();
        "cluster_reset_value_write": test_cluster_reset_value_write();
        default:         fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
