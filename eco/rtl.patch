# ============================================================================
# rtl.patch -- suspension field, its travel and the update gate
# ============================================================================

--- a/rtl/engine/engine.sv
+++ b/rtl/engine/engine.sv
@@ -82,6 +82,7 @@
   // ==========================================================================
 
   logic                track_en;
+  logic [2:0]          suspend;
   logic [OFFSET_W-1:0] init_offset;
 
   engine_config u_config (
@@ -94,6 +95,7 @@
     .cfg_wdata   (cfg_wdata),
     .cfg_rdata   (cfg_rdata),
     .track_en    (track_en),
+    .suspend     (suspend),
     .init_offset (init_offset)
   );
 
@@ -113,6 +115,7 @@
   logic                buffer_select;
   logic                forward_live;
   logic                forward_track;
+  logic [2:0]          forward_suspend;
   logic [OFFSET_W-1:0] forward_offset;
   logic                warm_live;
   logic                warm_first;
@@ -129,6 +132,7 @@
     .step_ctl          (step_ctl),
     .apr_err           (apr_err),
     .track_en          (track_en),
+    .suspend           (suspend),
     .init_offset       (init_offset),
     .window_write      (window_write),
     .write_addr        (write_addr),
@@ -142,6 +146,7 @@
     .buffer_select     (buffer_select),
     .forward_live      (forward_live),
     .forward_track     (forward_track),
+    .forward_suspend   (forward_suspend),
     .forward_offset    (forward_offset),
     .warm_live         (warm_live),
     .warm_first        (warm_first),
@@ -224,15 +229,16 @@
                          forward_apr[APR_LANE_W-1:0]};
 
   engine_forward u_forward (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .smp_word   (forward_smp),
-    .apr_word   (forward_word),
-    .set_offset (forward_offset),
-    .set_track  (forward_track),
-    .fwd_word   (fwd_word),
-    .fwd_phase0 (fwd_phase0),
-    .fwd_step   (fwd_step)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .smp_word    (forward_smp),
+    .apr_word    (forward_word),
+    .set_offset  (forward_offset),
+    .set_track   (forward_track),
+    .set_suspend (forward_suspend),
+    .fwd_word    (fwd_word),
+    .fwd_phase0  (fwd_phase0),
+    .fwd_step    (fwd_step)
   );
 
   logic [1:0][FWD_WORD_W-1:0] buffer_read;
--- a/rtl/engine/engine_config.sv
+++ b/rtl/engine/engine_config.sv
@@ -14,6 +14,7 @@
   input  logic [CFG_W-1:0]    cfg_wdata,
   output logic [CFG_W-1:0]    cfg_rdata,
   output logic                track_en,
+  output logic [2:0]          suspend,
   output logic [OFFSET_W-1:0] init_offset
 );
 
@@ -43,26 +44,26 @@
   end
 
   // registers
-  // Bits 3:1 of TRACK_CTRL are reserved. They are decoded with the register
-  // and read as zero.
   logic [OFFSET_W-1:0] rdata;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       track_en    <= 1'b1;
+      suspend     <= '0;
       init_offset <= OFFSET_RESET;
       rdata       <= '0;
     end else if (valid_q && sel_q) begin
       if (write_q) begin
         if (addr_q == TRACK_CTRL) begin
           track_en <= wdata_q[0];
+          suspend  <= wdata_q[3:1];
         end
         if (addr_q == INIT_OFFSET) begin
           init_offset <= wdata_q;
         end
       end else begin
         case (addr_q)
-          TRACK_CTRL:  rdata <= OFFSET_W'(track_en);
+          TRACK_CTRL:  rdata <= OFFSET_W'({suspend, track_en});
           INIT_OFFSET: rdata <= init_offset;
           default:     rdata <= '0;
         endcase
--- a/rtl/engine/engine_control.sv
+++ b/rtl/engine/engine_control.sv
@@ -10,6 +10,7 @@
   input  logic [STEP_CTL_W-1:0] step_ctl,
   input  logic                  apr_err,
   input  logic                  track_en,
+  input  logic [2:0]            suspend,
   input  logic [OFFSET_W-1:0]   init_offset,
   output logic [3:0]            window_write,
   output logic [5:0]            write_addr,
@@ -23,6 +24,7 @@
   output logic                  buffer_select,
   output logic                  forward_live,
   output logic                  forward_track,
+  output logic [2:0]            forward_suspend,
   output logic [OFFSET_W-1:0]   forward_offset,
   output logic                  warm_live,
   output logic                  warm_first,
@@ -178,6 +180,24 @@
     end
   end
 
+  // ==========================================================================
+  // Suspension field
+  // ==========================================================================
+
+  // Three copies shift at each window's first step, the fewest that carry the
+  // field to the forward unit two slots on with three one-window sectors in
+  // flight. Only a share's first window reads its copy, so none is kept per
+  // table slot or per sector.
+  logic [1:0][2:0] window_suspend;
+
+  always_ff @(posedge clk) begin
+    if (pos == 6'd0) begin
+      window_suspend[0] <= suspend;
+      window_suspend[1] <= window_suspend[0];
+      forward_suspend   <= window_suspend[1];
+    end
+  end
+
   // ==========================================================================
   // Read side
   // ==========================================================================
--- a/rtl/engine/engine_forward.sv
+++ b/rtl/engine/engine_forward.sv
@@ -11,9 +11,9 @@
   input  logic [APR_WORD_W-1:0] apr_word,
   input  logic [OFFSET_W-1:0]   set_offset,
   input  logic                  set_track,
+  input  logic [2:0]            set_suspend,
   output logic [FWD_WORD_W-1:0] fwd_word,
   output logic [2:0]            fwd_phase0,
-  // Nothing reads the step count in this revision; keep holds it for the ECO.
   (* keep *) output logic [5:0] fwd_step
 );
 
@@ -22,6 +22,7 @@
   logic                                  step_known;
   logic                                  track_enable;
   logic                                  track_gate;
+  logic                                  suspend;
   logic [1:0][PHASES-1:0][Z_W-1:0]       sample;
   logic [1:0][1:0][PHASES-1:0][Z_W-1:0]  timing_error;
   logic [LLR_W-1:0]                      apriori_0;
@@ -56,7 +57,11 @@
     end
   end
 
-  assign track_gate = step_first ? set_track : track_enable;
+  // update suspension
+  // fwd_step still holds the previous share's count at a share's first step,
+  // so that step is suspended by the first-step flag alone.
+  assign suspend    = (step_first & |set_suspend) | (fwd_step[5:3] < set_suspend);
+  assign track_gate = (step_first ? set_track : track_enable) & ~suspend;
 
   // pre-loop stage
   fwd_terms u_terms (
