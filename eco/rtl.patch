# ============================================================================
# rtl.patch
# ECO revision: freeze on an invalid link word
# ============================================================================

--- a/rtl/top/nxu_csr.sv
+++ b/rtl/top/nxu_csr.sv
@@ -29,6 +29,7 @@
   // Configuration
   output logic                          trig_en,
   output logic                          bp_en,
+  output logic                          inv_en,
   output logic [RX_WAIT_BITS-1:0]       rx_wait,
   output logic [DIMS-1:0][STEP_BITS:0]  steps,
   output logic [PTR_BITS-1:0]           break_ptr,
@@ -46,6 +47,8 @@
   input  logic [PTR_BITS-1:0]           rx_ptr,
   input  logic [WORD_BITS-1:0]          aw_data,
   input  logic                          trig_hit,
+  input  logic                          inv_hit,
+  input  logic                          inv_freeze,
   input  logic                          done_set,
   input  logic [DIMS-1:0]               rx_overflow,
   input  logic [DIMS-1:0]               rx_missing,
@@ -97,6 +100,7 @@
   localparam logic [5:0] REG_AW_LO      = 6'h0D;
   localparam logic [5:0] REG_AW_HI      = 6'h0E;
   localparam logic [5:0] REG_FLAGS      = 6'h0F;
+  localparam logic [5:0] REG_INV_STATUS = 6'h10;
 
   localparam logic [31:0] ID_VALUE = {16'h4E58, 8'h01, 8'(VALUE_MACROS)};
 
@@ -223,6 +227,7 @@
   logic write_trig_hi;
   logic write_mask_lo;
   logic write_mask_hi;
+  logic write_inv_status;
 
   assign write_ok      = exec & region_register_q & write_q & ~refused;
   assign write_ctrl    = write_ok & (offset == REG_CTRL);
@@ -236,6 +241,8 @@
   assign write_mask_lo = write_ok & (offset == REG_MASK_LO);
   assign write_mask_hi = write_ok & (offset == REG_MASK_HI);
 
+  assign write_inv_status = write_ok & (offset == REG_INV_STATUS);
+
   // ==========================================================================
   // List and bank access
   // ==========================================================================
@@ -268,6 +275,10 @@
   logic [31:0] answer_data;
   logic [31:0] register_rdata;
   logic        sequence_en;
+
+  // Kept as nets, because the ECO layout adds them at the response flops
+  (* keep *) logic [8:0] inv_rdata;
+  (* keep *) logic       inv_cause_rdata;
   logic        sequence_clk;
 
   // Ack rises one cycle after the answer is registered, to have the answer
@@ -388,7 +399,7 @@
 
   always_ff @(posedge answer_clk) begin
     resp_error_q <= exec & refused;
-    resp_rdata_q <= answer_data;
+    resp_rdata_q <= answer_data | {18'b0, inv_cause_rdata, 4'b0, inv_rdata};
   end
 
   // ==========================================================================
@@ -414,6 +425,7 @@
     if (reset) begin
       trig_en   <= 1'b0;
       bp_en     <= 1'b0;
+      inv_en    <= 1'b0;
       rx_wait   <= '0;
       break_ptr <= '0;
       irq_en_q  <= '0;
@@ -421,6 +433,7 @@
       if (write_ctrl) begin
         trig_en <= wdata_q[0];
         bp_en   <= wdata_q[1];
+        inv_en  <= wdata_q[2];
         rx_wait <= wdata_q[11:8];
       end
       if (write_break) begin
@@ -491,6 +504,11 @@
   logic [DIMS-1:0] missing_q;
   logic            done_q;
   logic            irq_next;
+  logic            inv_set;
+  logic            inv_clear;
+  (* keep *) logic inv_status_en;
+  logic            inv_valid_q;
+  logic [7:0]      inv_step_q;
   logic            status_en;
   logic            status_clk;
 
@@ -498,8 +516,14 @@
                   | (irq_en_q[1] & done_q)
                   | (irq_en_q[2] & ((overflow_q != '0) | (missing_q != '0)));
 
-  assign status_en = reset | write_status | done_set | (rx_overflow != '0) | (rx_missing != '0)
-                   | (irq_next ^ irq_q);
+  // An invalid word that meets an abort sets nothing
+  assign inv_set   = inv_freeze & ~cmd_abort;
+  assign inv_clear = write_inv_status & wdata_q[8];
+
+  // Kept as a net, because the ECO layout adds it at the status gate
+  assign inv_status_en = inv_set | write_inv_status;
+  assign status_en     = reset | write_status | done_set | (rx_overflow != '0) | (rx_missing != '0)
+                       | (irq_next ^ irq_q) | inv_status_en;
 
   nxu_clock_gate #(.DRIVE(3)) u_gate_status (
     .clk     (xclk),
@@ -515,11 +539,19 @@
       missing_q  <= '0;
       done_q     <= 1'b0;
       irq_q      <= 1'b0;
+      inv_valid_q <= 1'b0;
+      inv_step_q  <= '0;
     end else begin
       overflow_q <= rx_overflow | (overflow_q & ~({DIMS{write_status}} & wdata_q[7:4]));
       missing_q  <= rx_missing | (missing_q & ~({DIMS{write_status}} & wdata_q[11:8]));
       done_q     <= done_set | (done_q & ~(write_status & wdata_q[12]));
       irq_q      <= irq_next;
+      inv_valid_q <= inv_set | (inv_valid_q & ~inv_clear);
+      if (inv_set && (!inv_valid_q || inv_clear)) begin
+        inv_step_q <= rx_ptr;
+      end else if (inv_clear) begin
+        inv_step_q <= '0;
+      end
     end
   end
 
@@ -557,4 +589,17 @@
 
   assign register_rdata = (offset[5:4] == 2'b00) ? register_value[offset[3:0]] : '0;
 
+  // The ECO's fields are read through terms of their own beside the
+  // register mux, and only on reads, so that the ECO layout adds one OR gate
+  // at each of the ten response flops that they reach.
+  logic inv_read;
+  logic cause_inv;
+
+  assign inv_read        = rst_n & exec & region_register_q & ~write_q;
+  assign cause_inv       = frozen & inv_en & inv_hit;
+  assign inv_rdata       = {9{inv_read & (offset == REG_INV_STATUS)}} & {inv_valid_q, inv_step_q}
+                         | {9{inv_read & (offset == REG_CTRL)}} & {6'b0, inv_en, 2'b0}
+                         | {9{inv_read & (offset == REG_FLAGS)}} & {6'b0, inv_hit, 2'b0};
+  assign inv_cause_rdata = inv_read & (offset == REG_STATUS) & cause_inv;
+
 endmodule
--- a/rtl/top/nxu_dsw.sv
+++ b/rtl/top/nxu_dsw.sv
@@ -29,6 +29,7 @@
   // Links
   input  logic [DIMS-1:0][WORD_BITS-1:0]  lnk_rx_data,
   input  logic [DIMS-1:0]                 lnk_rx_vld,
+  input  logic [DIMS-1:0]                 lnk_rx_inv,
   output logic [DIMS-1:0][WORD_BITS-1:0]  lnk_tx_data,
   output logic [DIMS-1:0]                 lnk_tx_vld,
 
@@ -36,6 +37,7 @@
   output logic [WORD_BITS-1:0]            aw_data,
   output logic                            aw_vld,
   output logic                            trig_hit_q,
+  output logic                            inv_hit_q,
 
   // Status events
   output logic [DIMS-1:0]                 rx_overflow,
@@ -87,6 +89,7 @@
 
   logic [DIMS-1:0]                 read;
   logic [DIMS-1:0][WORD_BITS-1:0]  word;
+  logic [DIMS-1:0]                 word_inv;
   logic [DIMS-1:0]                 has_word;
   logic [DIMS-1:0][WORD_BITS-1:0]  word_masked;
 
@@ -105,9 +108,11 @@
       .gth_bits   (gth_bits),
       .rx_data    (lnk_rx_data[d]),
       .rx_vld     (lnk_rx_vld[d]),
+      .rx_inv     (lnk_rx_inv[d]),
       .tx_data    (lnk_tx_data[d]),
       .tx_vld     (lnk_tx_vld[d]),
       .word       (word[d]),
+      .word_inv   (word_inv[d]),
       .has_word   (has_word[d]),
       .overflow_q (rx_overflow[d]),
       .missing_q  (rx_missing[d])
@@ -119,10 +124,12 @@
   // ==========================================================================
 
   logic [WORD_BITS-1:0] word_selected;
+  logic                 inv_selected;
   logic                 word_taken;
   logic                 trig_match;
 
   assign word_selected = word_masked[0] | word_masked[1] | word_masked[2] | word_masked[3];
+  assign inv_selected  = (word_inv & read_select) != '0;
   assign word_taken    = ~cmd_abort & ((read_select & has_word) != '0);
   assign trig_match    = ((word_selected ^ trig_value) & trig_mask) == '0;
 
@@ -176,6 +183,7 @@
   always_ff @(posedge flag_clk) begin
     aw_vld     <= rst_n & word_taken;
     trig_hit_q <= rst_n & word_taken & trig_match;
+    inv_hit_q  <= rst_n & word_taken & inv_selected;
   end
 
 endmodule
--- a/rtl/top/nxu_dsw_link.sv
+++ b/rtl/top/nxu_dsw_link.sv
@@ -20,11 +20,13 @@
   // Link ports
   input  logic [WORD_BITS-1:0] rx_data,
   input  logic                 rx_vld,
+  input  logic                 rx_inv,
   output logic [WORD_BITS-1:0] tx_data,
   output logic                 tx_vld,
 
   // Word offered to the aligned-word register
   output logic [WORD_BITS-1:0] word,
+  output logic                 word_inv,
   output logic                 has_word,
 
   // Status events, one cycle late
@@ -44,6 +46,7 @@
 
   logic [HALF-1:0]      in_low_q;
   logic [HALF-1:0]      in_high_q;
+  logic                 in_inv_q;
   logic                 in_vld_q;
   logic                 accept;
   logic                 input_en;
@@ -74,6 +77,7 @@
 
   always_ff @(posedge input_high_clk) begin
     in_high_q <= rx_data[WORD_BITS-1:HALF];
+    in_inv_q  <= rx_inv;
   end
 
   // ==========================================================================
@@ -179,10 +183,12 @@
   // ==========================================================================
 
   logic [ALIGN_DEPTH:0][WORD_BITS-1:0] source;
+  logic [ALIGN_DEPTH:0]                source_inv;
 
   for (genvar i = 0; i < ALIGN_DEPTH; i++) begin : g_entry
     logic [HALF-1:0] low_q;
     logic [HALF-1:0] high_q;
+    logic            inv_q;
     logic            entry_en;
     logic            entry_low_clk;
     logic            entry_high_clk;
@@ -210,14 +216,18 @@
 
     always_ff @(posedge entry_high_clk) begin
       high_q <= in_high_q;
+      inv_q  <= in_inv_q;
     end
 
-    assign source[i] = {high_q, low_q} & {WORD_BITS{select_q[i]}};
+    assign source[i]     = {high_q, low_q} & {WORD_BITS{select_q[i]}};
+    assign source_inv[i] = inv_q & select_q[i];
   end
 
   // Head, or the input register when the buffer is empty
-  assign source[ALIGN_DEPTH] = {in_high_q, in_low_q} & {WORD_BITS{select_q[ALIGN_DEPTH]}};
-  assign word                = source[0] | source[1] | source[2] | source[3] | source[4];
+  assign source[ALIGN_DEPTH]     = {in_high_q, in_low_q} & {WORD_BITS{select_q[ALIGN_DEPTH]}};
+  assign source_inv[ALIGN_DEPTH] = in_inv_q & select_q[ALIGN_DEPTH];
+  assign word                    = source[0] | source[1] | source[2] | source[3] | source[4];
+  assign word_inv                = source_inv != '0;
 
   assign has_word = ~empty | in_vld_q;
 
--- a/rtl/top/nxu_seq.sv
+++ b/rtl/top/nxu_seq.sv
@@ -21,9 +21,11 @@
   input  logic [RX_WAIT_BITS-1:0]       rx_wait,
   input  logic                          trig_en,
   input  logic                          bp_en,
+  input  logic                          inv_en,
 
-  // Trigger flag, registered beside aw_data
+  // Trigger and invalid-word flags, registered beside aw_data
   input  logic                          trig_hit_q,
+  input  logic                          inv_hit_q,
 
   // Schedule state
   output logic                          ready_q,
@@ -45,6 +47,9 @@
   // Receive pointer, receive edge 0
   output logic [PTR_BITS-1:0]           rx_ptr_q,
 
+  // Freeze on an invalid word, for the status register
+  output logic                          inv_freeze,
+
   // Freeze to every schedule gate of the top and the banks
   output logic                          freeze
 );
@@ -104,9 +109,15 @@
   // ==========================================================================
 
   // frz is held low in reset to open every gate of the top and the banks
-  // while the synchronised reset is active.
-  assign frz    = rst_n & run_q & ((trig_en & trig_hit_q) | (bp_en & bp_hit_q));
-  assign freeze = frz | frozen_q;
+  // while the synchronised reset is active. The invalid-word term is kept
+  // as a net of its own, because the ECO layout adds it to the routed
+  // freeze gate.
+  (* keep *) logic inv_stop;
+
+  assign inv_stop   = rst_n & run_q & inv_en & inv_hit_q;
+  assign frz        = (rst_n & run_q & ((trig_en & trig_hit_q) | (bp_en & bp_hit_q))) | inv_stop;
+  assign freeze     = frz | frozen_q;
+  assign inv_freeze = inv_stop & ~frozen_q;
 
   // ==========================================================================
   // Start register and frozen flag
--- a/rtl/top/nxu_top.sv
+++ b/rtl/top/nxu_top.sv
@@ -135,10 +135,12 @@
   logic [DIMS-1:0]                   read_select;
   logic [PTR_BITS-1:0]               rx_ptr;
   logic                              freeze;
+  logic                              inv_freeze;
 
   // Configuration
   logic                              trig_en;
   logic                              bp_en;
+  logic                              inv_en;
   logic [RX_WAIT_BITS-1:0]           rx_wait;
   logic [DIMS-1:0][STEP_BITS:0]      steps;
   logic [PTR_BITS-1:0]               break_ptr;
@@ -148,12 +150,14 @@
   // Dimension switch
   logic [DIMS-1:0][WORD_BITS-1:0]    lnk_rx_data;
   logic [DIMS-1:0]                   lnk_rx_vld;
+  logic [DIMS-1:0]                   lnk_rx_inv;
   logic [DIMS-1:0][WORD_BITS-1:0]    lnk_tx_data;
   logic [DIMS-1:0]                   lnk_tx_vld;
   logic [BANKS-1:0][LANES-1:0]       gth_bits;
   logic [WORD_BITS-1:0]              aw_data;
   logic                              aw_vld;
   logic                              trig_hit;
+  logic                              inv_hit;
   logic [DIMS-1:0]                   rx_overflow;
   logic [DIMS-1:0]                   rx_missing;
 
@@ -207,7 +211,9 @@
     .rx_wait       (rx_wait),
     .trig_en       (trig_en),
     .bp_en         (bp_en),
+    .inv_en        (inv_en),
     .trig_hit_q    (trig_hit),
+    .inv_hit_q     (inv_hit),
     .ready_q       (ready),
     .run_q         (run),
     .frozen_q      (frozen),
@@ -220,6 +226,7 @@
     .bp_hit_q      (bp_hit),
     .read_select_q (read_select),
     .rx_ptr_q      (rx_ptr),
+    .inv_freeze    (inv_freeze),
     .freeze        (freeze)
   );
 
@@ -253,6 +260,7 @@
 
   assign lnk_rx_data = {lnk3_rx_data, lnk2_rx_data, lnk1_rx_data, lnk0_rx_data};
   assign lnk_rx_vld  = {lnk3_rx_vld, lnk2_rx_vld, lnk1_rx_vld, lnk0_rx_vld};
+  assign lnk_rx_inv  = {lnk3_rx_inv, lnk2_rx_inv, lnk1_rx_inv, lnk0_rx_inv};
 
   assign lnk0_tx_data = lnk_tx_data[0];
   assign lnk1_tx_data = lnk_tx_data[1];
@@ -279,11 +287,13 @@
     .gth_bits    (gth_bits),
     .lnk_rx_data (lnk_rx_data),
     .lnk_rx_vld  (lnk_rx_vld),
+    .lnk_rx_inv  (lnk_rx_inv),
     .lnk_tx_data (lnk_tx_data),
     .lnk_tx_vld  (lnk_tx_vld),
     .aw_data     (aw_data),
     .aw_vld      (aw_vld),
     .trig_hit_q  (trig_hit),
+    .inv_hit_q   (inv_hit),
     .rx_overflow (rx_overflow),
     .rx_missing  (rx_missing)
   );
@@ -337,6 +347,7 @@
     .clu_reset    (clu_reset),
     .trig_en      (trig_en),
     .bp_en        (bp_en),
+    .inv_en       (inv_en),
     .rx_wait      (rx_wait),
     .steps        (steps),
     .break_ptr    (break_ptr),
@@ -352,6 +363,8 @@
     .rx_ptr       (rx_ptr),
     .aw_data      (aw_data),
     .trig_hit     (trig_hit),
+    .inv_hit      (inv_hit),
+    .inv_freeze   (inv_freeze),
     .done_set     (done_set),
     .rx_overflow  (rx_overflow),
     .rx_missing   (rx_missing),
