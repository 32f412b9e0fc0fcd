# ============================================================================
# tb.patch
# ECO revision: model and tests of invalid link words
# ============================================================================

--- a/tb/nxu_model.sv
+++ b/tb/nxu_model.sv
@@ -81,6 +81,9 @@
     bit [3:0] missing_any;
     bit       done_any;
     int       written_word;
+    bit       inv_set;
+    bit [8:0] inv_before;
+    bit [8:0] inv_loaded;
   } edge_event_t;
 
   // ==========================================================================
@@ -92,6 +95,7 @@
     // Configuration registers
     bit          trig_en;
     bit          bp_en;
+    bit          inv_en;
     bit [3:0]    rx_wait;
     bit [2:0]    irq_en;
     bit [6:0]    steps [DIMS];
@@ -144,6 +148,14 @@
     bit          aw_known;
     bit          trig_hit;
     bit          bp_hit;
+    bit          aw_inv;
+
+    // INV_STATUS, and the other value it can hold while a clear is unsettled
+    bit          inv_valid;
+    bit [1:0]    inv_dim;
+    bit [5:0]    inv_step;
+    bit          inv_maybe;
+    bit [8:0]    inv_other;
 
     // Sticky status and open bits
     bit [3:0]    overflow;
@@ -163,6 +175,8 @@
     bit [63:0]   in_data      [DIMS];
     bit          in_consumed  [DIMS];
     bit [63:0]   buffer       [DIMS][$];
+    bit          in_inv       [DIMS];
+    bit          buffer_inv   [DIMS][$];
 
     // Cluster ports
     int          load_ptr     [BANKS];
@@ -182,6 +196,7 @@
     bit          in_start;
     bit          in_rx_valid  [DIMS];
     bit [63:0]   in_rx_data   [DIMS];
+    bit          in_rx_inv    [DIMS];
     bit          in_load      [BANKS];
     bit [63:0]   in_load_data [BANKS];
     bit          in_unload    [BANKS];
@@ -194,6 +209,11 @@
     edge_event_t current_event;
     string       bench_error;
     int          freeze_count;
+    int          inv_freezes;
+
+    // Edges of a command that the bench has measured, else -1
+    longint      abort_edge;
+    longint      inv_clear_edge;
     longint      freeze_edge;
     longint      done_edge;
     int          overflow_events;
@@ -232,6 +252,7 @@
       window_open  = 0;
       bench_error  = "";
       freeze_count = 0;
+      inv_freezes  = 0;
       overflow_events = 0;
       frozen_overflow_events = 0;
       missing_events  = 0;
@@ -242,6 +263,7 @@
     function void reset_registers();
       trig_en        = 0;
       bp_en          = 0;
+      inv_en         = 0;
       rx_wait        = 0;
       irq_en         = 0;
       break_step     = 0;
@@ -254,8 +276,10 @@
         tx_out_data[d]  = 0;
         tx_out_known[d] = '1;
         in_valid[d]     = 0;
+        in_inv[d]       = 0;
         in_consumed[d]  = 0;
         buffer[d].delete();
+        buffer_inv[d].delete();
       end
       state          = IDLE;
       total_steps    = 0;
@@ -269,8 +293,16 @@
       rx_step        = 0;
       rx_ptr_known   = 1;
       aw_known       = 0;
+      aw_inv         = 0;
       trig_hit       = 0;
       bp_hit         = 0;
+      inv_valid      = 0;
+      inv_dim        = 0;
+      inv_step       = 0;
+      inv_maybe      = 0;
+      inv_other      = 0;
+      abort_edge     = -1;
+      inv_clear_edge = -1;
       overflow       = 0;
       missing        = 0;
       done           = 0;
@@ -291,11 +323,7 @@
     function void reset_edge();
       if (!in_reset) begin
         if (state == RUN || state == FROZEN) begin
-          for (int j = writes_done; j < reads_done; j++) begin
-            if (recv_valid[j]) begin
-              forget_word(j);
-            end
-          end
+          forget_pending();
         end
         for (int b = 0; b < BANKS; b++) begin
           if (in_load[b]) begin
@@ -309,6 +337,14 @@
       in_reset = 1;
     endfunction
 
+    function void forget_pending();
+      for (int j = writes_done; j < reads_done; j++) begin
+        if (recv_valid[j]) begin
+          forget_word(j);
+        end
+      end
+    endfunction
+
     // Cleared outputs are allowed early while the reset pin is sampled but
     // the synchroniser and the register after it have not yet passed it on.
     function bit reset_tolerance();
@@ -452,6 +488,7 @@
             REG_CTRL: begin
               value[0]    = trig_en;
               value[1]    = bp_en;
+              value[2]    = inv_en;
               value[11:8] = rx_wait;
             end
             REG_STATUS: begin
@@ -464,6 +501,7 @@
               known[7:4]   = ~overflow_maybe;
               known[11:8]  = ~missing_maybe;
               known[12]    = ~done_maybe;
+              value[13]    = (state == FROZEN) && inv_en && aw_valid && aw_inv;
             end
             REG_IRQ_EN: begin
               value[2:0] = irq_en;
@@ -525,6 +563,13 @@
             REG_FLAGS: begin
               value[0] = trig_hit;
               value[1] = bp_hit;
+              value[2] = aw_valid && aw_inv;
+            end
+            REG_INV_STATUS: begin
+              value[8:0] = inv_status();
+              if (inv_maybe) begin
+                known[8:0] = 0;
+              end
             end
             default: begin
               value = 0;
@@ -581,6 +626,7 @@
             REG_CTRL: begin
               trig_en = wdata[0];
               bp_en   = wdata[1];
+              inv_en  = wdata[2];
               rx_wait = wdata[11:8];
             end
             REG_CMD: begin
@@ -598,6 +644,11 @@
             REG_STATUS: begin
               clear_sticky(wdata[7:4], wdata[11:8], wdata[12]);
             end
+            REG_INV_STATUS: begin
+              if (wdata[8]) begin
+                clear_inv();
+              end
+            end
             REG_IRQ_EN: begin
               irq_en = wdata[2:0];
             end
@@ -708,6 +759,7 @@
         tx_out_valid[d] = 0;
         in_valid[d]     = 0;
         buffer[d].delete();
+        buffer_inv[d].delete();
       end
     endfunction
 
@@ -739,6 +791,10 @@
           if (window_log[i].written_word >= 0) begin
             forget_word(window_log[i].written_word);
           end
+          if (window_log[i].inv_set && !inv_maybe) begin
+            inv_maybe = 1;
+            inv_other = window_log[i].inv_before;
+          end
         end
       end
       if (aw_lost) begin
@@ -786,6 +842,73 @@
       window_log.delete();
     endfunction
 
+    // A VALID clear before or at a freeze edge of the window leaves the
+    // step of that freeze, a clear after it leaves zero
+    function void close_window_inv(input bit [31:0] wdata);
+      bit       seen;
+      bit [8:0] loaded;
+      seen = 0;
+      foreach (window_log[i]) begin
+        if (window_log[i].inv_set) begin
+          seen   = 1;
+          loaded = window_log[i].inv_loaded;
+        end
+      end
+      if (wdata[8]) begin
+        clear_inv();
+        if (seen) begin
+          inv_maybe = 1;
+          inv_other = loaded;
+        end
+      end
+      window_open = 0;
+      window_log.delete();
+    endfunction
+
+    // A read of INV_STATUS settles it, and gives 0 for a third value
+    function bit settle_inv(input bit [31:0] value);
+      if (!inv_maybe || window_open) begin
+        return 1;
+      end
+      inv_maybe = 0;
+      if (value[8:0] == inv_status()) begin
+        return 1;
+      end
+      if (value[8:0] == inv_other) begin
+        {inv_valid, inv_dim, inv_step} = inv_other;
+        return 1;
+      end
+      return 0;
+    endfunction
+
+    // ========================================================================
+    // Invalid-word status
+    // ========================================================================
+
+    function bit [8:0] inv_status();
+      return {inv_valid, inv_dim, inv_step};
+    endfunction
+
+    function void clear_inv();
+      inv_valid = 0;
+      inv_dim   = 0;
+      inv_step  = 0;
+      inv_maybe = 0;
+    endfunction
+
+    // The first freeze keeps its step until VALID is cleared
+    function void set_inv();
+      current_event.inv_set    = 1;
+      current_event.inv_before = inv_status();
+      current_event.inv_loaded = {1'b1, rx_dim, rx_step};
+      if (!inv_valid) begin
+        inv_dim  = rx_dim;
+        inv_step = rx_step;
+      end
+      inv_valid = 1;
+      inv_freezes++;
+    endfunction
+
     // A STATUS read settles the open bits when nothing could set them since
     function void settle_status(input bit [31:0] value, input longint since_edge);
       bit [3:0] overflow_seen;
@@ -825,6 +948,7 @@
     function void advance();
       bit reset_active;
       bit open_before;
+      bit inv_hit;
       bit frz;
       edge_count++;
       reset_active = !reset_stage3;
@@ -839,6 +963,7 @@
       current_event.missing_any  = 0;
       current_event.done_any     = 0;
       current_event.written_word = -1;
+      current_event.inv_set      = 0;
       if (reset_active) begin
         reset_edge();
         return;
@@ -848,28 +973,46 @@
         tx_data_before[d]  = tx_out_data[d];
         tx_known_before[d] = tx_out_known[d];
       end
-      open_before = (state != IDLE);
-      frz = (state == RUN) && ((trig_en && trig_hit) || (bp_en && bp_hit));
+      open_before = (state == RUN) || (state == FROZEN);
+      inv_hit = inv_en && aw_valid && aw_inv;
+      frz = (state == RUN) && ((trig_en && trig_hit) || (bp_en && bp_hit) || inv_hit);
       cluster_edge();
-      case (state)
-        READY: begin
-          if (in_start) begin
-            begin_schedule();
-          end
+      if (edge_count == inv_clear_edge) begin
+        clear_inv();
+      end
+
+      // A measured abort wins over a freeze or a completion at its edge.
+      // The value write due at that edge may or may not land.
+      if (edge_count == abort_edge) begin
+        if (state == RUN || state == FROZEN) begin
+          forget_pending();
         end
-        RUN: begin
-          if (frz) begin
+        abort();
+        open_before = 0;
+      end else begin
+        case (state)
+          READY: begin
+            if (in_start) begin
+              begin_schedule();
+            end
+          end
+          RUN: begin
+            if (frz) begin
+              freeze_edge_actions();
+              if (inv_hit) begin
+                set_inv();
+              end
+            end else begin
+              run_edge();
+            end
+          end
+          FROZEN: begin
             freeze_edge_actions();
-          end else begin
-            run_edge();
           end
-        end
-        FROZEN: begin
-          freeze_edge_actions();
-        end
-        default: begin
-        end
-      endcase
+          default: begin
+          end
+        endcase
+      end
       link_inputs(open_before);
 
       // The inputs close at the completion edge, so a word dropped at that
@@ -881,6 +1024,7 @@
         for (int d = 0; d < DIMS; d++) begin
           in_valid[d] = 0;
           buffer[d].delete();
+          buffer_inv[d].delete();
         end
       end
       unload_edge();
@@ -889,7 +1033,7 @@
       end
       if (window_open) begin
         if (current_event.overflow_any != 0 || current_event.missing_any != 0 ||
-            current_event.done_any || current_event.written_word >= 0) begin
+            current_event.done_any || current_event.written_word >= 0 || current_event.inv_set) begin
           window_log.push_back(current_event);
         end
       end
@@ -937,6 +1081,7 @@
       int j;
       int link;
       bit got;
+      bit flag;
       bit [63:0] word;
       edge_index++;
       if (total_steps == 0) begin
@@ -980,11 +1125,14 @@
         link = step_dim[j];
         got  = 0;
         word = 0;
+        flag = 0;
         if (buffer[link].size() > 0) begin
           word = buffer[link].pop_front();
+          flag = buffer_inv[link].pop_front();
           got  = 1;
         end else if (in_valid[link]) begin
           word              = in_data[link];
+          flag              = in_inv[link];
           in_consumed[link] = 1;
           got               = 1;
         end
@@ -994,6 +1142,7 @@
         reads_done     = j + 1;
         if (got) begin
           aw_data       = word;
+          aw_inv        = flag;
           aw_known      = 1;
           aw_valid      = 1;
           rx_ptr_known  = 1;
@@ -1009,10 +1158,11 @@
           set_missing(link);
         end
       end else begin
-        trig_hit = 0;
+        trig_hit       = 0;
+        aw_valid       = 0;
+        aw_valid_known = 1;
         if (j >= total_steps) begin
-          aw_valid_known = 0;
-          rx_ptr_known   = 0;
+          rx_ptr_known = 0;
         end
       end
 
@@ -1041,7 +1191,8 @@
       rx_dim         = 0;
       rx_step        = 0;
       rx_ptr_known   = 1;
-      aw_valid_known = 0;
+      aw_valid       = 0;
+      aw_valid_known = 1;
       trig_hit       = 0;
       bp_hit         = 0;
       done_edge      = edge_count;
@@ -1089,15 +1240,18 @@
           if (in_valid[d] && !in_consumed[d]) begin
             if (buffer[d].size() < ALIGN_DEPTH) begin
               buffer[d].push_back(in_data[d]);
+              buffer_inv[d].push_back(in_inv[d]);
             end else begin
               set_overflow(d);
             end
           end
           in_valid[d] = in_rx_valid[d];
           in_data[d]  = in_rx_data[d];
+          in_inv[d]   = in_rx_valid[d] && in_rx_inv[d];
         end else begin
           in_valid[d] = 0;
           buffer[d].delete();
+          buffer_inv[d].delete();
         end
         in_consumed[d] = 0;
       end
--- a/tb/nxu_tb.sv
+++ b/tb/nxu_tb.sv
@@ -345,10 +345,15 @@
   typedef struct {
     longint    arrive;
     bit [63:0] data;
+    bit        inv;
   } peer_word_t;
 
   peer_word_t peer_queue [4][$];
   bit [63:0]  peer_words [MAX_SCHEDULE];
+  bit         peer_inv   [MAX_SCHEDULE];
+  bit         inv_planned    = 1'b0;
+  bit         closed_noise   = 1'b0;
+  bit         noise_to_start = 1'b0;
   int         cable      [4] = '{default: 0};
   int         peer_steps [4] = '{default: 0};
   bit         peers_follow   = 1'b1;
@@ -378,6 +383,7 @@
       for (int s = 0; s < peer_steps[d]; s++) begin
         entry.arrive = start_edge + 6 + k + cable[d];
         entry.data   = peer_words[k];
+        entry.inv    = peer_inv[k];
         peer_queue[d].push_back(entry);
         k++;
       end
@@ -561,8 +567,9 @@
     if (start_cycles > 0) begin
       drive_start = 1'b1;
       if (!start_seen) begin
-        start_seen  = 1'b1;
-        bench_start = next_edge;
+        start_seen     = 1'b1;
+        bench_start    = next_edge;
+        noise_to_start = closed_noise;
         if (peers_follow) begin
           peers_schedule(next_edge);
         end
@@ -573,14 +580,17 @@
     end
     lnk_start = drive_start;
 
-    // Peers
+    // Peers, with random invalid flags unless a test plans them
     for (int d = 0; d < DIMS; d++) begin
+      bit planned;
+      planned = 1'b0;
       if (peer_queue[d].size() > 0 && peer_queue[d][0].arrive < next_edge) begin
         fail($sformatf("bench: peer word of link %0d missed its edge", d));
       end
       if (peer_queue[d].size() > 0 && peer_queue[d][0].arrive == next_edge) begin
         drive_rx_valid[d] = 1'b1;
         drive_rx_data[d]  = peer_queue[d][0].data;
+        planned           = peer_queue[d][0].inv;
         void'(peer_queue[d].pop_front());
         if (measure_on && model.state != IDLE) begin
           rx_words++;
@@ -589,6 +599,10 @@
           end
           rx_last = next_edge;
         end
+      end else if (closed_noise) begin
+        drive_rx_valid[d] = 1'b1;
+        drive_rx_data[d]  = random64();
+        planned           = 1'b1;
       end else begin
         drive_rx_valid[d] = 1'b0;
         if (model.state != IDLE) begin
@@ -598,6 +612,15 @@
       if (model.state != IDLE) begin
         drive_rx_inv[d] = random64() & 1;
       end
+      if (inv_planned && drive_rx_valid[d]) begin
+        drive_rx_inv[d] = planned;
+      end
+    end
+
+    // Invalid words on every link up to and including the start edge
+    if (noise_to_start) begin
+      closed_noise   = 1'b0;
+      noise_to_start = 1'b0;
     end
 
     // Cluster
@@ -682,6 +705,7 @@
       for (int d = 0; d < DIMS; d++) begin
         model.in_rx_valid[d] = drive_rx_valid[d];
         model.in_rx_data[d]  = drive_rx_data[d];
+        model.in_rx_inv[d]   = drive_rx_inv[d];
       end
       for (int b = 0; b < BANKS; b++) begin
         model.in_load[b]      = take_load[b];
@@ -777,10 +801,11 @@
     if (!window_active) begin
       return;
     end
-    if (request.write && (is_register(request.addr, REG_CMD) || is_register(request.addr, REG_STATUS))) begin
+    if (request.write && (is_register(request.addr, REG_CMD) || is_register(request.addr, REG_STATUS) ||
+                          is_register(request.addr, REG_INV_STATUS))) begin
       model.open_window();
       command_window = is_register(request.addr, REG_CMD);
-      abort_window   = is_register(request.addr, REG_CMD) && request.wdata[1];
+      abort_window   = is_register(request.addr, REG_CMD) && request.wdata[1] && model.abort_edge < 0;
     end
     window_sample();
   endfunction
@@ -831,11 +856,21 @@
     end
     if (response == OKAY) begin
       if (is_register(request.addr, REG_CMD) && request.wdata[1]) begin
-        if (!abort_detected) begin
+        if (model.abort_edge >= 0) begin
+          model.close_window();
+          model.abort_edge = -1;
+        end else if (!abort_detected) begin
           model.close_window_abort(window_start_edge, model.state == RUN, 1'b0);
         end
       end else if (is_register(request.addr, REG_STATUS)) begin
         model.close_window_clear(request.wdata);
+      end else if (is_register(request.addr, REG_INV_STATUS)) begin
+        if (model.inv_clear_edge >= 0) begin
+          model.close_window();
+          model.inv_clear_edge = -1;
+        end else begin
+          model.close_window_inv(request.wdata);
+        end
       end else begin
         if (model.window_open) begin
           model.close_window();
@@ -922,6 +957,10 @@
       if (is_register(request.addr, REG_STATUS)) begin
         model.settle_status(rdata, window_start_edge);
       end
+      if (is_register(request.addr, REG_INV_STATUS) && !model.settle_inv(rdata)) begin
+        fail($sformatf("INV_STATUS read %h, neither of the values %h and %h that the clear allows",
+                       rdata[8:0], model.inv_status(), model.inv_other));
+      end
     end
     window_active  = 1'b0;
     command_window = 1'b0;
@@ -1330,9 +1369,9 @@
 
   task automatic program_unit(input int s0, input int s1, input int s2, input int s3, input int wait_cycles,
                               input bit trig_on, input bit bp_on, input int break_dim = 0, input int break_step = 0,
-                              input bit [63:0] trig = 64'h0, input bit [63:0] mask = '1);
+                              input bit [63:0] trig = 64'h0, input bit [63:0] mask = '1, input bit inv_on = 1'b0);
     post_write(16'(REG_STEPS), {1'b0, 7'(s3), 1'b0, 7'(s2), 1'b0, 7'(s1), 1'b0, 7'(s0)});
-    post_write(16'(REG_CTRL), {20'h0, 4'(wait_cycles), 6'h0, bp_on, trig_on});
+    post_write(16'(REG_CTRL), {20'h0, 4'(wait_cycles), 5'h0, inv_on, bp_on, trig_on});
     post_write(16'(REG_BREAK), {22'h0, 2'(break_dim), 2'h0, 6'(break_step)});
     post_write(16'(REG_TRIG_LO), trig[31:0]);
     post_write(16'(REG_TRIG_HI), trig[63:32]);
@@ -1359,6 +1398,7 @@
     post_read(16'(REG_AW_LO));
     post_read(16'(REG_AW_HI));
     post_read(16'(REG_FLAGS));
+    post_read(16'(REG_INV_STATUS));
     ahb_drain();
   endtask
 
@@ -1401,8 +1441,8 @@
     reg_write(16'(REG_STEPS), {1'b0, 7'(s3), 1'b0, 7'(s2), 1'b0, 7'(s1), 1'b0, 7'(s0)});
   endtask
 
-  task automatic set_control(input int wait_cycles, input bit trig_on, input bit bp_on);
-    reg_write(16'(REG_CTRL), {20'h0, 4'(wait_cycles), 6'h0, bp_on, trig_on});
+  task automatic set_control(input int wait_cycles, input bit trig_on, input bit bp_on, input bit inv_on = 1'b0);
+    reg_write(16'(REG_CTRL), {20'h0, 4'(wait_cycles), 5'h0, inv_on, bp_on, trig_on});
   endtask
 
   task automatic set_break(input int break_dim, input int break_step);
@@ -1458,6 +1498,7 @@
   task automatic new_peer_words();
     for (int k = 0; k < MAX_SCHEDULE; k++) begin
       peer_words[k] = random64();
+      peer_inv[k]   = 1'b0;
     end
   endtask
 
@@ -2646,6 +2687,536 @@
   endtask
 
   // ==========================================================================
+  // Invalid words
+  // ==========================================================================
+
+  int     inv_steps [4] = '{3, 3, 3, 3};
+  longint command_delay  = -1;
+  longint register_delay = -1;
+
+  function automatic void absorbed_cables(input int wait_cycles);
+    for (int d = 0; d < DIMS; d++) begin
+      cable[d] = wait_cycles - random_below(((wait_cycles < 4) ? wait_cycles : 4) + 1);
+    end
+  endfunction
+
+  // A word outside the schedule, kept in arrival order
+  function automatic void stray_word(input int d, input longint arrive, input bit inv);
+    peer_word_t entry;
+    int         at;
+    entry.arrive = arrive;
+    entry.data   = random64();
+    entry.inv    = inv;
+    at = peer_queue[d].size();
+    while (at > 0 && peer_queue[d][at - 1].arrive > arrive) begin
+      at--;
+    end
+    if (at > 0 && peer_queue[d][at - 1].arrive == arrive) begin
+      fail($sformatf("bench: two words on link %0d at edge %0d", d, arrive));
+      return;
+    end
+    peer_queue[d].insert(at, entry);
+  endfunction
+
+  // Word k of the running schedule is sent invalid
+  function automatic void mark_invalid(input int k);
+    int     s;
+    int     d;
+    longint arrive;
+    d      = model.step_of(k, s);
+    arrive = bench_start + 6 + k + cable[d];
+    if (d >= 0) begin
+      foreach (peer_queue[d][i]) begin
+        if (peer_queue[d][i].arrive == arrive) begin
+          peer_queue[d][i].inv = 1'b1;
+          return;
+        end
+      end
+    end
+    fail($sformatf("bench: word %0d is not waiting to be sent", k));
+  endfunction
+
+  task automatic short_readback();
+    read_frozen();
+    abort_unit();
+  endtask
+
+  task automatic clear_inv_status();
+    reg_write(16'(REG_INV_STATUS), 32'h0000_0100);
+  endtask
+
+  // The model against section 10.3, then the unit against the model
+  task automatic expect_inv(input bit valid, input int d, input int s, input string label);
+    bit [8:0] wanted;
+    wanted = valid ? {1'b1, 2'(d), 6'(s)} : 9'h000;
+    if (model.inv_maybe || model.inv_status() != wanted) begin
+      fail($sformatf("bench: %s left INV_STATUS %h in the model, not %h", label, model.inv_status(), wanted));
+    end
+    post_read(16'(REG_INV_STATUS));
+    ahb_drain();
+  endtask
+
+  // Word k and any later word may be invalid
+  task automatic freeze_on_word(input int k, input int wait_cycles, input bit clear_first);
+    set_control(wait_cycles, 1'b0, 1'b0, 1'b1);
+    wait_peers_quiet();
+    absorbed_cables(wait_cycles);
+    new_peer_words();
+    for (int j = k; j < model.schedule_length(); j++) begin
+      peer_inv[j] = (j == k) || (random_below(2) == 1);
+    end
+    note($sformatf("invalid word %0d, RX_WAIT %0d, cables {%0d, %0d, %0d, %0d}", k, wait_cycles,
+                   cable[0], cable[1], cable[2], cable[3]));
+    clear_status();
+    if (clear_first) begin
+      clear_inv_status();
+    end
+    open_unit();
+    start_schedule();
+    expect_freeze(bench_start + READ_BASE + wait_cycles + k + 2, "invalid word");
+  endtask
+
+  // One freeze edge for the three causes, each recorded under its enable
+  task automatic three_causes(input bit trig_on, input bit bp_on, input bit inv_on);
+    bit [63:0] trig;
+    int        word;
+    int        bp_dim;
+    int        bp_step;
+    int        s;
+    int        d;
+    word    = 2;
+    bp_dim  = model.step_of(READ_BASE + 1 + word, bp_step);
+    d       = model.step_of(word, s);
+    trig    = random64();
+    set_control(1, trig_on, bp_on, inv_on);
+    set_break(bp_dim, bp_step);
+    set_trigger(trig, '1);
+    wait_peers_quiet();
+    cable = '{1, 1, 1, 1};
+    new_peer_words();
+    peer_words[word] = trig;
+    peer_inv[word]   = 1'b1;
+    note($sformatf("trigger %b, breakpoint %b, invalid %b at word %0d", trig_on, bp_on, inv_on, word));
+    clear_status();
+    clear_inv_status();
+    open_unit();
+    start_schedule();
+    expect_freeze(bench_start + READ_BASE + 1 + word + 2, "three causes");
+    if (!(model.trig_hit && model.bp_hit && model.aw_valid && model.aw_inv)) begin
+      fail("bench: the three causes did not meet at one freeze edge");
+    end
+    expect_inv(inv_on, d, s, "three causes");
+    if (trig_on && bp_on && inv_on) begin
+      freeze_readback();
+    end else begin
+      short_readback();
+    end
+  endtask
+
+  task automatic test_invalid();
+    int        middle;
+    int        last_read;
+    int        freezes_then;
+    int        k;
+    write_lists(inv_steps[0], inv_steps[1], inv_steps[2], inv_steps[3]);
+    load_values(1'b1);
+    inv_planned = 1'b1;
+    program_unit(inv_steps[0], inv_steps[1], inv_steps[2], inv_steps[3], 2, 1'b0, 1'b0, 0, 0, 64'h0, '1, 1'b1);
+    post_read(16'(REG_CTRL));
+    ahb_drain();
+    freezes_then = model.inv_freezes;
+
+    // First, middle and last step of each dimension
+    for (int d = 0; d < DIMS; d++) begin
+      middle = inv_steps[d] / 2;
+      for (int i = 0; i < 3; i++) begin
+        k = (i == 0) ? 0 : ((i == 1) ? middle : inv_steps[d] - 1);
+        freeze_on_word(step_number(d, k), random_below(7), 1'b1);
+        expect_inv(1'b1, d, k, "freeze on an invalid word");
+        if (i == 2) begin
+          freeze_readback();
+        end else begin
+          short_readback();
+        end
+        expect_inv(1'b1, d, k, "ABORT after the freeze");
+      end
+    end
+    if (model.inv_freezes - freezes_then != 4 * 3) begin
+      fail($sformatf("bench: the model froze %0d times on invalid words, not 12", model.inv_freezes - freezes_then));
+    end
+
+    // The first freeze is kept until VALID is written with 1
+    freeze_on_word(step_number(1, 1), 3, 1'b1);
+    reg_write(16'(REG_INV_STATUS), 32'hFFFF_FEFF);
+    expect_inv(1'b1, 1, 1, "a write with VALID 0");
+    abort_unit();
+    freeze_on_word(step_number(3, 2), 0, 1'b0);
+    expect_inv(1'b1, 1, 1, "a second freeze");
+    freeze_readback();
+    clear_inv_status();
+    expect_inv(1'b0, 0, 0, "a clear after ABORT");
+
+    // Cleared while frozen, and not set again before ABORT
+    freeze_on_word(step_number(2, 0), 1, 1'b1);
+    expect_inv(1'b1, 2, 0, "freeze before a clear");
+    clear_inv_status();
+    expect_inv(1'b0, 0, 0, "a clear while frozen");
+    wait_xclk(20);
+    read_frozen();
+    expect_inv(1'b0, 0, 0, "a clear while frozen");
+    freeze_readback();
+
+    // INV_EN clear: every word invalid, every word written. The reset pins
+    // stay high, so test_mode must change nothing.
+    test_mode = 1'b1;
+    set_control(2, 1'b0, 1'b0, 1'b0);
+    cable = '{2, 2, 2, 2};
+    wait_peers_quiet();
+    new_peer_words();
+    for (int j = 0; j < MAX_SCHEDULE; j++) begin
+      peer_inv[j] = 1'b1;
+    end
+    freezes_then = model.freeze_count;
+    run_schedule("invalid words with INV_EN clear");
+    if (model.freeze_count != freezes_then) begin
+      fail("bench: the model froze with INV_EN clear");
+    end
+    expect_inv(1'b0, 0, 0, "a schedule with INV_EN clear");
+    for (int j = 0; j < model.schedule_length(); j += 4) begin
+      read_rows(j, j);
+    end
+    test_mode = 1'b0;
+
+    // Frozen by the breakpoint, then invalid words while frozen
+    set_control(1, 1'b0, 1'b1, 1'b1);
+    set_break(0, 2);
+    cable = '{1, 1, 1, 1};
+    wait_peers_quiet();
+    new_peer_words();
+    for (int j = 0; j < MAX_SCHEDULE; j++) begin
+      peer_inv[j] = 1'b1;
+    end
+    clear_status();
+    open_unit();
+    post_write(16'(REG_CTRL), 32'h0000_0100);
+    post_read(16'(REG_CTRL));
+    ahb_drain();
+    start_schedule();
+    expect_freeze(bench_start + step_number(0, 2) + 2, "breakpoint with invalid words behind it");
+    post_write(16'(REG_CTRL), 32'h0000_0100);
+    post_read(16'(REG_CTRL));
+    ahb_drain();
+    wait_xclk(30);
+    expect_inv(1'b0, 0, 0, "invalid words while frozen");
+    freeze_readback();
+
+    // CTRL refused while running
+    set_control(15, 1'b0, 1'b0, 1'b1);
+    cable = '{15, 15, 15, 15};
+    wait_peers_quiet();
+    new_peer_words();
+    clear_status();
+    open_unit();
+    start_schedule();
+    post_write(16'(REG_CTRL), 32'h0000_0F00);
+    post_read(16'(REG_CTRL));
+    ahb_drain();
+    wait_state(IDLE, 2000, "schedule with a CTRL write");
+    read_status();
+
+    // Three causes at one edge
+    three_causes(1'b1, 1'b1, 1'b1);
+    three_causes(1'b1, 1'b1, 1'b0);
+    three_causes(1'b0, 1'b0, 1'b1);
+    three_causes(1'b1, 1'b0, 1'b1);
+
+    // Invalid words on closed links: idle, ready and the start edge
+    set_control(2, 1'b0, 1'b0, 1'b1);
+    cable = '{2, 2, 2, 2};
+    wait_peers_quiet();
+    new_peer_words();
+    clear_status();
+    clear_inv_status();
+    closed_noise = 1'b1;
+    wait_xclk(20);
+    open_unit();
+    wait_xclk(20);
+    freezes_then = model.freeze_count;
+    start_schedule();
+    wait_state(IDLE, 2000, "schedule after invalid words on closed links");
+    read_status();
+    if (model.freeze_count != freezes_then || model.overflow != 0 || model.missing != 0) begin
+      fail("bench: words on closed links reached the model's schedule");
+    end
+    expect_inv(1'b0, 0, 0, "invalid words on closed links");
+
+    // The last word invalid with INV_EN clear, and invalid words left in
+    // the buffers at completion
+    set_control(2, 1'b0, 1'b0, 1'b0);
+    wait_peers_quiet();
+    new_peer_words();
+    peer_inv[model.schedule_length() - 1] = 1'b1;
+    clear_status();
+    open_unit();
+    start_schedule();
+    last_read = bench_start + 1 + READ_BASE + 2 + model.schedule_length() - 1;
+    for (int i = 0; i < 4; i++) begin
+      stray_word(3, last_read + i, 1'b1);
+    end
+    stray_word(1, bench_start + 16, 1'b1);
+    stray_word(1, bench_start + 17, 1'b1);
+    wait_state(IDLE, 2000, "schedule ending in an invalid word");
+    read_status();
+    if (!model.aw_inv) begin
+      fail("bench: the last word left no invalid flag in the model");
+    end
+
+    // Next schedule with INV_EN set and its first read missing
+    set_control(2, 1'b0, 1'b0, 1'b1);
+    cable = '{3, 2, 2, 2};
+    wait_peers_quiet();
+    new_peer_words();
+    freezes_then = model.freeze_count;
+    run_schedule("schedule after stale invalid flags");
+    if (model.freeze_count != freezes_then || model.missing != 4'b0001) begin
+      fail("bench: stale invalid flags changed the model's next schedule");
+    end
+    expect_inv(1'b0, 0, 0, "stale invalid flags");
+
+    // Invalid words on a link of no dimension, then a stray one read as
+    // the first word of dimension 3
+    cable = '{2, 2, 2, 2};
+    set_steps(inv_steps[0], inv_steps[1], 0, inv_steps[3]);
+    wait_peers_quiet();
+    new_peer_words();
+    clear_status();
+    open_unit();
+    start_schedule();
+    for (int i = 0; i < 6; i++) begin
+      stray_word(2, bench_start + 3 + i, 1'b1);
+    end
+    wait_state(IDLE, 2000, "schedule with invalid words on an unused link");
+    read_status();
+    set_steps(inv_steps[0], inv_steps[1], inv_steps[2], inv_steps[3]);
+    run_clean("schedule after invalid words on an unused link");
+    wait_peers_quiet();
+    new_peer_words();
+    clear_status();
+    open_unit();
+    start_schedule();
+    stray_word(3, bench_start + 3, 1'b1);
+    k = step_number(3, 0);
+    expect_freeze(bench_start + READ_BASE + 2 + k + 2, "stray invalid word");
+    expect_inv(1'b1, 3, 0, "stray invalid word");
+    freeze_readback();
+
+    // Invalid words and the late link for RX_MISSING
+    set_control(2, 1'b0, 1'b0, 1'b1);
+    cable = '{2, 3, 2, 2};
+    clear_inv_status();
+    wait_peers_quiet();
+    new_peer_words();
+    peer_inv[step_number(1, inv_steps[1] - 1)] = 1'b1;
+    run_schedule("invalid last word of a late link");
+    expect_inv(1'b0, 0, 0, "invalid word left by a late link");
+    wait_peers_quiet();
+    new_peer_words();
+    peer_inv[step_number(1, 0)] = 1'b1;
+    clear_status();
+    open_unit();
+    start_schedule();
+    expect_freeze(bench_start + READ_BASE + 2 + step_number(1, 1) + 2, "invalid word of a late link");
+    expect_inv(1'b1, 1, 1, "invalid word of a late link");
+    freeze_readback();
+
+    // xrst_n while frozen, with invalid words through the reset
+    freeze_on_word(step_number(0, 2), 2, 1'b1);
+    expect_inv(1'b1, 0, 2, "freeze before a reset");
+    wait_peers_quiet();
+    for (int d = 0; d < DIMS; d++) begin
+      for (int i = 0; i < 30; i++) begin
+        stray_word(d, xedge + 3 + i, 1'b1);
+      end
+    end
+    exchange_reset_now();
+    for (int i = 0; i < 6; i++) begin
+      post_read(16'(REG_STATUS));
+    end
+    ahb_drain();
+    read_state();
+    expect_inv(1'b0, 0, 0, "xrst_n");
+    wait_peers_quiet();
+    program_unit(inv_steps[0], inv_steps[1], inv_steps[2], inv_steps[3], 2, 1'b0, 1'b0, 0, 0, 64'h0, '1, 1'b1);
+    cable = '{2, 2, 2, 2};
+    run_clean("schedule after xrst_n");
+  endtask
+
+  // The bus idle and the next request taken at a fixed phase of hclk, so
+  // that its xclk edge is the same offset from the returned edge every time
+  task automatic align_bus(output longint posted);
+    ahb_drain();
+    wait_xclk(6);
+    while (xedge % 5 != 0) begin
+      @(negedge xclk);
+    end
+    posted = xedge;
+  endtask
+
+  // OPEN takes effect one edge before ld_rdy falls (interface 2.2)
+  task automatic measure_command_delay();
+    longint posted;
+    longint delay;
+    int     guard;
+    for (int i = 0; i < 2; i++) begin
+      wait_peers_quiet();
+      align_bus(posted);
+      post_write(16'(REG_CMD), CMD_OPEN);
+      guard = 0;
+      while (ld_rdy[0] === 1'b1 && guard < 400) begin
+        @(negedge xclk);
+        guard++;
+      end
+      delay = xedge - 1 - posted;
+      if (i > 0 && delay != command_delay) begin
+        fail($sformatf("bench: OPEN took effect %0d and then %0d edges after its request", command_delay, delay));
+      end
+      command_delay = delay;
+      ahb_drain();
+      abort_unit();
+    end
+    note($sformatf("a command takes effect %0d edges after its request", command_delay));
+  endtask
+
+  // ABORT at offset edges from the freeze edge of an invalid word
+  task automatic abort_at_freeze(input int offset);
+    longint posted;
+    longint abort_at;
+    int     k;
+    int     d;
+    int     s;
+    set_control(0, 1'b0, 1'b0, 1'b1);
+    cable = '{0, 0, 0, 0};
+    wait_peers_quiet();
+    new_peer_words();
+    clear_status();
+    clear_inv_status();
+    open_unit();
+    align_bus(posted);
+    abort_at         = posted + command_delay;
+    model.abort_edge = abort_at;
+    post_write(16'(REG_CMD), CMD_ABORT);
+    if (command_delay > 14) begin
+      wait_xclk(command_delay - 14);
+    end
+    start_schedule();
+    k = abort_at + offset - (bench_start + READ_BASE + 2);
+    d = model.step_of(k, s);
+    note($sformatf("ABORT at edge %0d, invalid word %0d at edge %0d", abort_at, k, abort_at + offset));
+    if (k < 0 || d < 0) begin
+      fail("bench: the ABORT falls outside the schedule");
+    end else begin
+      mark_invalid(k);
+    end
+    ahb_drain();
+    wait_xclk(4);
+    if (model.state != IDLE) begin
+      fail("bench: the model did not take the ABORT");
+    end
+    expect_inv(offset < 0, d, s, "ABORT at an invalid word");
+    read_frozen();
+    read_status();
+  endtask
+
+  // A DONE clear against the completion of empty schedules. The first
+  // completion that leaves DONE set is at the clear's own edge (interface
+  // 4.2), which the INV_STATUS clear shares as a register write.
+  task automatic measure_register_delay();
+    longint    posted;
+    longint    offset;
+    longint    first;
+    longint    lowest;
+    bit [31:0] value;
+    first  = -1;
+    lowest = -1;
+    set_steps(0, 0, 0, 0);
+    for (int gap = command_delay - 5; gap <= command_delay; gap++) begin
+      clear_status();
+      open_unit();
+      align_bus(posted);
+      post_write(16'(REG_STATUS), 32'h0000_1000);
+      wait_xclk(gap);
+      start_schedule();
+      ahb_drain();
+      reg_read(16'(REG_STATUS), value);
+      offset = bench_start + 1 - posted;
+      if (lowest < 0) begin
+        lowest = offset;
+      end
+      if (value[12] && first < 0) begin
+        first = offset;
+      end
+      if (!value[12] && first >= 0) begin
+        fail($sformatf("DONE cleared by a write %0d edges before completion, but kept at %0d", offset, first));
+      end
+    end
+    if (first < 0 || first == lowest) begin
+      fail("bench: the completions did not cross the DONE clear");
+    end
+    register_delay = first;
+    note($sformatf("a register write takes effect %0d edges after its request", register_delay));
+    set_steps(inv_steps[0], inv_steps[1], inv_steps[2], inv_steps[3]);
+  endtask
+
+  // A VALID clear at offset edges from the freeze edge of an invalid word,
+  // with VALID already set by step {0, 0}
+  task automatic clear_at_freeze(input int offset);
+    longint posted;
+    int     k;
+    int     d;
+    int     s;
+    freeze_on_word(0, 0, 1'b1);
+    abort_unit();
+    set_control(4, 1'b0, 1'b0, 1'b1);
+    cable = '{4, 4, 4, 4};
+    wait_peers_quiet();
+    new_peer_words();
+    clear_status();
+    open_unit();
+    start_schedule();
+    align_bus(posted);
+    model.inv_clear_edge = posted + register_delay;
+    post_write(16'(REG_INV_STATUS), 32'h0000_0100);
+    k = posted + register_delay + offset - (bench_start + READ_BASE + 4 + 2);
+    d = model.step_of(k, s);
+    note($sformatf("VALID clear at edge %0d, invalid word %0d at edge %0d", posted + register_delay, k,
+                   posted + register_delay + offset));
+    if (k < 1 || d < 0) begin
+      fail("bench: the clear falls outside the schedule");
+      return;
+    end
+    mark_invalid(k);
+    ahb_drain();
+    expect_freeze(bench_start + READ_BASE + 4 + k + 2, "invalid word at a clear");
+    expect_inv(offset >= 0, d, s, "clear at an invalid word");
+    short_readback();
+  endtask
+
+  task automatic test_invalid_edges();
+    write_lists(inv_steps[0], inv_steps[1], inv_steps[2], inv_steps[3]);
+    inv_planned = 1'b1;
+    program_unit(inv_steps[0], inv_steps[1], inv_steps[2], inv_steps[3], 0, 1'b0, 1'b0, 0, 0, 64'h0, '1, 1'b1);
+    measure_command_delay();
+    for (int offset = -2; offset <= 2; offset++) begin
+      abort_at_freeze(offset);
+    end
+    measure_register_delay();
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_at_freeze(offset);
+    end
+    unload_all();
+  endtask
+
+  // ==========================================================================
   // Resets against the crossing and the cluster ports
   // ==========================================================================
 
@@ -3420,6 +3991,8 @@
         "xreset_in_flight":          test_xreset_in_flight();
         "cluster_reset_load":        test_cluster_reset_load();
         "cluster_reset_value_write": test_cluster_reset_value_write();
+        "invalid":       test_invalid();
+        "invalid_edges": test_invalid_edges();
         default:         fail($sformatf("unknown test %s", test_name));
       endcase
     end
