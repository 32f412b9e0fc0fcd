# ============================================================================
# tb_crossing.patch
# ECO testbench: placement of requests that cross into xclk
# ============================================================================

--- a/tb/nxu_tb.sv
+++ b/tb/nxu_tb.sv
@@ -2690,9 +2690,28 @@
   // Invalid words
   // ==========================================================================
 
+  localparam real CROSSING_GUARD = 0.05;
+  localparam int  ALIGN_LIMIT    = 2500;
+  localparam int  ABORT_WORD     = 2;
+  localparam int  CLEAR_WORD     = 5;
+
   int     inv_steps [4] = '{3, 3, 3, 3};
   longint command_delay  = -1;
   longint register_delay = -1;
+  int     crossing_lead  = -1;
+  real    xclk_rise_ns   = 0.0;
+  real    xclk_seen_ns   = 0.0;
+  real    hclk_fall_ns   = 0.0;
+
+  // Edge times for placing requests
+  always @(posedge xclk) begin
+    xclk_seen_ns = $realtime - xclk_rise_ns;
+    xclk_rise_ns = $realtime;
+  end
+
+  always @(negedge hclk) begin
+    hclk_fall_ns = $realtime;
+  end
 
   function automatic void absorbed_cables(input int wait_cycles);
     for (int d = 0; d < DIMS; d++) begin
@@ -3051,15 +3070,110 @@
     run_clean("schedule after xrst_n");
   endtask
 
-  // The bus idle and the next request taken at a fixed phase of hclk, so
-  // that its xclk edge is the same offset from the returned edge every time
-  task automatic align_bus(output longint posted);
+  // A request placed at the falling edge after rising xclk edge `at`, with
+  // the count of xclk edges from that edge to its crossing edge, the second
+  // hclk edge after its address phase (interface 4.3). The placement is
+  // clear when the crossing edge lies clear of the rising xclk edges that
+  // sample it and the falling hclk edge at which the master takes the
+  // request lies clear of the placement edge. Future edges follow from the
+  // periods, so the placement can be planned ahead.
+  function automatic bit placement(input longint at, output int lead);
+    real rise;
+    real place;
+    real pickup;
+    real crossing;
+    real phase;
+    rise     = xclk_rise_ns + (at - xedge) * xclk_seen_ns;
+    place    = rise + xclk_seen_ns / 2.0;
+    pickup   = hclk_fall_ns + HCLK_PERIOD * ($floor((place - hclk_fall_ns) / HCLK_PERIOD) + 1.0);
+    crossing = pickup + HCLK_PERIOD / 2.0 + 2.0 * HCLK_PERIOD;
+    lead     = int'($floor((crossing - rise) / xclk_seen_ns));
+    phase    = crossing - rise - lead * xclk_seen_ns;
+    return (pickup - place >= CROSSING_GUARD) && (place - (pickup - HCLK_PERIOD) >= CROSSING_GUARD) &&
+           (phase >= CROSSING_GUARD) && (xclk_seen_ns - phase >= CROSSING_GUARD);
+  endfunction
+
+  // The first clear placement at or after edge `from`. Its reference edge
+  // is the placement edge less the difference between its count of edges
+  // to the crossing and the first request's, so that every request of the
+  // run takes effect a fixed count of edges after its reference edge.
+  function automatic longint next_placement(input longint from, output longint posted);
+    int lead;
+    for (longint at = from; at < from + ALIGN_LIMIT; at++) begin
+      if (placement(at, lead)) begin
+        if (crossing_lead < 0) begin
+          crossing_lead = lead;
+          note($sformatf("the first request crosses %0d xclk edges after its placement", lead));
+        end
+        posted = at + lead - crossing_lead;
+        return at;
+      end
+    end
+    fail($sformatf("bench: no placement within %0d xclk edges is clear of the clock edges", ALIGN_LIMIT));
+    posted = from;
+    return from;
+  endfunction
+
+  task automatic wait_edge(input longint at);
+    while (xedge < at) begin
+      @(negedge xclk);
+    end
+  endtask
+
+  // The bus idle, with the last handshake given time to close
+  task automatic settle_bus();
     ahb_drain();
     wait_xclk(6);
-    while (xedge % 5 != 0) begin
-      @(negedge xclk);
+  endtask
+
+  task automatic align_bus(output longint posted);
+    settle_bus();
+    wait_edge(next_placement(xedge, posted));
+  endtask
+
+  // The edge at which the model takes an ABORT or an INV_STATUS clear
+  function automatic void expect_write_edge(input bit [15:0] addr, input longint at);
+    if (is_register(addr, REG_CMD)) begin
+      model.abort_edge = at;
+    end else begin
+      model.inv_clear_edge = at;
+    end
+  endfunction
+
+  // The schedule started and one write posted so that the write takes
+  // effect at the freeze edge of word `word`, base + word edges after the
+  // start. The start is seen two edges after its call, so the call goes at
+  // the placement edge or later, or two edges or more before it.
+  task automatic start_with_write(input bit [15:0] addr, input bit [31:0] wdata, input longint delay,
+                                  input longint base, input longint word, output longint posted);
+    longint at;
+    longint start_at;
+    settle_bus();
+    at = xedge;
+    forever begin
+      at       = next_placement(at, posted);
+      start_at = posted + delay - base - word - 2;
+      if ((start_at >= xedge && (start_at >= at || start_at <= at - 2)) || at > xedge + ALIGN_LIMIT) begin
+        break;
+      end
+      at++;
+    end
+    if (start_at < at) begin
+      wait_edge(start_at);
+      start_schedule();
+      if (xedge > at) begin
+        fail("bench: the start ran past the placement of its write");
+      end
+      wait_edge(at);
+      expect_write_edge(addr, posted + delay);
+      post_write(addr, wdata);
+    end else begin
+      wait_edge(at);
+      expect_write_edge(addr, posted + delay);
+      post_write(addr, wdata);
+      wait_edge(start_at);
+      start_schedule();
     end
-    posted = xedge;
   endtask
 
   // OPEN takes effect one edge before ld_rdy falls (interface 2.2)
@@ -3101,14 +3215,8 @@
     clear_status();
     clear_inv_status();
     open_unit();
-    align_bus(posted);
-    abort_at         = posted + command_delay;
-    model.abort_edge = abort_at;
-    post_write(16'(REG_CMD), CMD_ABORT);
-    if (command_delay > 14) begin
-      wait_xclk(command_delay - 14);
-    end
-    start_schedule();
+    start_with_write(16'(REG_CMD), CMD_ABORT, command_delay, READ_BASE + 2, ABORT_WORD, posted);
+    abort_at = posted + command_delay;
     k = abort_at + offset - (bench_start + READ_BASE + 2);
     d = model.step_of(k, s);
     note($sformatf("ABORT at edge %0d, invalid word %0d at edge %0d", abort_at, k, abort_at + offset));
@@ -3144,7 +3252,7 @@
       open_unit();
       align_bus(posted);
       post_write(16'(REG_STATUS), 32'h0000_1000);
-      wait_xclk(gap);
+      wait_edge(posted + gap);
       start_schedule();
       ahb_drain();
       reg_read(16'(REG_STATUS), value);
@@ -3182,10 +3290,7 @@
     new_peer_words();
     clear_status();
     open_unit();
-    start_schedule();
-    align_bus(posted);
-    model.inv_clear_edge = posted + register_delay;
-    post_write(16'(REG_INV_STATUS), 32'h0000_0100);
+    start_with_write(16'(REG_INV_STATUS), 32'h0000_0100, register_delay, READ_BASE + 4 + 2, CLEAR_WORD, posted);
     k = posted + register_delay + offset - (bench_start + READ_BASE + 4 + 2);
     d = model.step_of(k, s);
     note($sformatf("VALID clear at edge %0d, invalid word %0d at edge %0d", posted + register_delay, k,
