# ============================================================================
# tb.patch -- field writes, case format and the ECO runs
# ============================================================================

--- a/tb/detector_tb_pkg.sv
+++ b/tb/detector_tb_pkg.sv
@@ -80,6 +80,7 @@
     int        ext_first;
     int        ext_count;
     bit [31:0] settings;
+    bit [31:0] suspend;
     int        hold_apr_for;
     int        pause_beat;
     int        pause_cycles;
--- a/tb/detector_tb.sv
+++ b/tb/detector_tb.sv
@@ -92,7 +92,7 @@
   // ==========================================================================
 
   string       test_name    = "workload";
-  string       case_root    = "tests/cases";
+  string       case_root    = "build/eco/source/tests/cases";
   int unsigned seed         = 1;
   int          error_count  = 0;
   bit          checks_armed = 1'b0;
@@ -179,7 +179,7 @@
   bit [127:0] case_smp     [0:MAX_BEATS-1];
   bit [79:0]  case_apr     [0:MAX_BEATS-1];
   bit [79:0]  case_ext     [0:MAX_BEATS-1];
-  bit [127:0] case_sectors [0:MAX_SECTORS-1];
+  bit [159:0] case_sectors [0:MAX_SECTORS-1];
 
   string     case_name = "";
   int        sector_total = 0;
@@ -191,6 +191,7 @@
   int        sector_ext_first [MAX_SECTORS];
   int        sector_ext_count [MAX_SECTORS];
   bit [31:0] sector_settings  [MAX_SECTORS];
+  bit [31:0] sector_suspend   [MAX_SECTORS];
 
   function automatic bit file_exists(string path);
     int handle;
@@ -243,6 +244,7 @@
       sector_apr_first[s] = (case_sectors[s][95:64] == 32'hFFFF_FFFF) ? -1 : int'(case_sectors[s][95:64]);
       sector_smp_first[s] = int'(case_sectors[s][63:32]);
       sector_settings[s]  = case_sectors[s][31:0];
+      sector_suspend[s]   = case_sectors[s][159:128];
     end
     for (int s = 0; s < sector_total; s++) begin
       sector_smp_count[s] = ((s + 1 < sector_total) ? sector_smp_first[s + 1] : smp_total) - sector_smp_first[s];
@@ -309,6 +311,7 @@
     job.ext_first    = sector_ext_first[sector];
     job.ext_count    = sector_ext_count[sector];
     job.settings     = sector_settings[sector];
+    job.suspend      = sector_suspend[sector];
     job.hold_apr_for = hold_apr_for;
     job.pause_beat   = -1;
     job.pause_cycles = 0;
@@ -1032,9 +1035,9 @@
   int      host_request_cycles = 0;
   realtime last_ack_time = 0.0;
 
-  logic       model_track              [LANES];
+  logic [3:0] model_track              [LANES];
   logic [5:0] model_offset             [LANES];
-  logic       model_track_alternative  [LANES];
+  logic [3:0] model_track_alternative  [LANES];
   logic [5:0] model_offset_alternative [LANES];
   bit         model_track_known        [LANES];
   bit         model_offset_known       [LANES];
@@ -1042,9 +1045,9 @@
 
   function automatic void model_reset_values();
     for (int k = 0; k < LANES; k++) begin
-      model_track[k]              = TRACK_RESET;
+      model_track[k]              = 4'(TRACK_RESET);
       model_offset[k]             = OFFSET_RESET;
-      model_track_alternative[k]  = TRACK_RESET;
+      model_track_alternative[k]  = 4'(TRACK_RESET);
       model_offset_alternative[k] = OFFSET_RESET;
       model_track_known[k]        = 1'b1;
       model_offset_known[k]       = 1'b1;
@@ -1068,12 +1071,12 @@
     for (int k = 0; k < LANES; k++) begin
       if (addr == addr_track(k) || addr == ADDR_TRACK_ALL) begin
         if (certain) begin
-          model_track[k] = data[0];
+          model_track[k] = data[3:0];
           model_track_known[k] = 1'b1;
         end else begin
           model_track_known[k] = 1'b0;
         end
-        model_track_alternative[k] = data[0];
+        model_track_alternative[k] = data[3:0];
       end
       if (addr == addr_offset(k) || addr == ADDR_OFFSET_ALL) begin
         if (certain) begin
@@ -1091,11 +1094,11 @@
   function automatic void model_check_read(logic [15:0] addr, logic [31:0] value, bit settle_model);
     for (int k = 0; k < LANES; k++) begin
       if (addr == addr_track(k)) begin
-        if (value !== {31'b0, model_track[k]} && (model_track_known[k] || value !== {31'b0, model_track_alternative[k]})) begin
-          bench_error($sformatf("TRACK_CTRL %0d reads %08h, expected %0d%s", k, value, model_track[k],
-                                model_track_known[k] ? "" : $sformatf(" or %0d", model_track_alternative[k])));
+        if (value !== {28'b0, model_track[k]} && (model_track_known[k] || value !== {28'b0, model_track_alternative[k]})) begin
+          bench_error($sformatf("TRACK_CTRL %0d reads %08h, expected %0h%s", k, value, model_track[k],
+                                model_track_known[k] ? "" : $sformatf(" or %0h", model_track_alternative[k])));
         end else if (settle_model) begin
-          model_track[k] = value[0];
+          model_track[k] = value[3:0];
           model_track_known[k] = 1'b1;
         end
       end
@@ -1188,7 +1191,7 @@
 
   task automatic host_settings_pass(int job, output bit again);
     bit         window_hit;
-    logic       track  [LANES];
+    logic [3:0] track  [LANES];
     logic [5:0] offset [LANES];
     int         track_changes;
     int         offset_changes;
@@ -1204,7 +1207,7 @@
     track_changes  = 0;
     offset_changes = 0;
     for (int k = 0; k < LANES; k++) begin
-      track[k]  = jobs[job].settings[8 * k + 6];
+      track[k]  = {jobs[job].suspend[8 * k +: 3], jobs[job].settings[8 * k + 6]};
       offset[k] = jobs[job].settings[8 * k +: 6];
       if (!model_track_known[k] || model_track[k] !== track[k]) begin
         track_changes++;
@@ -1220,17 +1223,17 @@
 
     // Tracking enables
     if (track_same && track_changes > 1) begin
-      host_access(1'b1, ADDR_TRACK_ALL, {31'b0, track[0]}, 0, 0, acked, value);
+      host_access(1'b1, ADDR_TRACK_ALL, {28'b0, track[0]}, 0, 0, acked, value);
       all_acked &= acked;
       window_hit |= free_at_reset(ADDR_TRACK_ALL);
-      model_write(ADDR_TRACK_ALL, {31'b0, track[0]}, acked && generation == start_generation && !free_at_reset(ADDR_TRACK_ALL));
+      model_write(ADDR_TRACK_ALL, {28'b0, track[0]}, acked && generation == start_generation && !free_at_reset(ADDR_TRACK_ALL));
     end else begin
       for (int k = 0; k < LANES; k++) begin
         if (!model_track_known[k] || model_track[k] !== track[k]) begin
-          host_access(1'b1, addr_track(k), {31'b0, track[k]}, 0, 0, acked, value);
+          host_access(1'b1, addr_track(k), {28'b0, track[k]}, 0, 0, acked, value);
           all_acked &= acked;
           window_hit |= free_at_reset(addr_track(k));
-          model_write(addr_track(k), {31'b0, track[k]}, acked && generation == start_generation && !free_at_reset(addr_track(k)));
+          model_write(addr_track(k), {28'b0, track[k]}, acked && generation == start_generation && !free_at_reset(addr_track(k)));
         end
       end
     end
@@ -1545,7 +1548,7 @@
   endtask
 
   function automatic logic [31:0] track_of(int job, int engine);
-    return {31'b0, jobs[job].settings[8 * engine + 6]};
+    return {28'b0, jobs[job].suspend[8 * engine +: 3], jobs[job].settings[8 * engine + 6]};
   endfunction
 
   function automatic logic [31:0] offset_of(int job, int engine);
@@ -1600,6 +1603,10 @@
   // pause          pause inside a sector
   // flags          R7 a priori pairing and framing, erase and known flags,
   //                equivalent a priori encodings
+  // suspend        update suspension at N = 1 and N = 7 after reset, back
+  //                to back and after short shares, read-back, drain
+  // suspend_reset  field writes during a sector, det_clk and reg_clk resets
+  //                with the field set, writes cut by or waiting for a reset
   //
   // Every run covers R1 forward buffer read before written, since it compares
   // steps 62 and 63 of every window.
@@ -1968,9 +1975,9 @@
     stage(first, make_op(OP_WRITE, ADDR_DET_STATUS, 32'hFFFF_FFFF));
     stage(first, status_op(0));
     stage(first, make_op(OP_WRITE, addr_track(0), 32'hFFFF_FFFE));
-    stage(first, read_op(addr_track(0), 32'h0));
-    stage(first, make_op(OP_WRITE, addr_track(0), 32'h0000_000F));
-    stage(first, read_op(addr_track(0), 32'h1));
+    stage(first, read_op(addr_track(0), 32'hE));
+    stage(first, make_op(OP_WRITE, addr_track(0), 32'h0000_001F));
+    stage(first, read_op(addr_track(0), 32'hF));
     stage(first, make_op(OP_WRITE, addr_offset(0), 32'hFFFF_FFC0));
     stage(first, read_op(addr_offset(0), 32'h0));
     stage(first, make_op(OP_WRITE, addr_offset(0), 32'hFFFF_FFFF));
@@ -2118,11 +2125,179 @@
     csr_run(status_op(0));
   endtask
 
+  // Sectors of one slot follow each other without an idle window only if the
+  // next sector's settings are written within 64 cycles, which the register
+  // port cannot do. A pause at beat 1 holds each sector in its first slot
+  // until the writes are done, so three fields are in flight at once.
+  function automatic void pause_for_settings(int first, int cycles);
+    for (int j = first; j < job_count; j++) begin
+      jobs[j].pause_beat   = 1;
+      jobs[j].pause_cycles = cycles;
+    end
+  endfunction
+
+  task automatic run_suspend();
+    int first;
+
+    load_case("suspend");
+    quiet_traffic();
+
+    // Case order, sector 0 first after reset, back to back
+    first = add_sectors(0, sector_total - 1);
+    pause_for_settings(first, 600);
+    wait_done();
+    check_engine_registers();
+
+    // Under gaps, with read-back of the pending values
+    busy_traffic();
+    settings_readback = 1'b1;
+    void'(add_sectors(0, sector_total - 1));
+    wait_done();
+    settings_readback = 1'b0;
+
+    // Sector 1 first after a det_clk reset, then all in reverse order
+    quiet_traffic();
+    det_reset_begin(1'b1);
+    det_wait(20);
+    det_reset_end();
+    first = add_job(1);
+    for (int s = sector_total - 1; s >= 0; s--) begin
+      void'(add_job(s));
+    end
+    pause_for_settings(first, 600);
+    wait_done();
+
+    // One sector and then silence, so that it leaves through drain slots
+    void'(add_job(sector_total - 2));
+    wait_done();
+    quiet(600);
+    check_engine_registers();
+    csr_run(status_op(0));
+  endtask
+
+  // A det_clk reset between two sectors. TRACK_CTRL is read back as its
+  // reset value and the model settled on it, so the second sector's field
+  // is not written where it is zero and that sector runs on the reset value.
+  task automatic reset_between(int sector_before, int sector_after);
+    void'(add_job(sector_before));
+    wait_done();
+    sequencer_hold = 1'b1;
+    wait_host_idle();
+    det_reset_begin(1'b1);
+    det_wait(30);
+    det_reset_end();
+    for (int k = 0; k < LANES; k++) begin
+      csr_run(make_op(OP_READ_MODEL, addr_track(k), '0));
+    end
+    sequencer_hold = 1'b0;
+    void'(add_job(sector_after));
+    wait_done();
+  endtask
+
+  task automatic run_suspend_reset();
+    csr_op_t op;
+    int      first;
+    int      ticket;
+
+    load_case("suspend");
+    quiet_traffic();
+
+    // Stray fields written while the sector before stands in mid-slot
+    first = add_sectors(0, sector_total - 1);
+    for (int j = first + 1; j < job_count; j++) begin
+      for (int k = 0; k < LANES; k++) begin
+        stage(j, make_op(OP_WRITE, addr_track(k), ~track_of(j, k)));
+      end
+    end
+    pause_for_settings(first, 1000);
+    wait_done();
+    check_engine_registers();
+
+    // det_clk reset in mid sector with the fields set: they read back as
+    // zero while the reset holds, and the sectors restart exact
+    first = add_sectors(0, 3);
+    wait_samples(first + 1, jobs[first + 1].smp_count / 2);
+    sequencer_hold = 1'b1;
+    wait_host_idle();
+    det_reset_begin(1'b1);
+    reg_wait(4);
+    ticket = -1;
+    for (int k = 0; k < LANES; k++) begin
+      ticket = csr_push(read_op(addr_track(k), {31'b0, TRACK_RESET}));
+    end
+    det_wait(40);
+    det_reset_end();
+    csr_wait(ticket);
+    sequencer_hold = 1'b0;
+    wait_done();
+
+    // The reset value of the field acts in the next sector
+    reset_between(0, 11);
+    reset_between(1, 3);
+    reset_between(18, 21);
+
+    // A write waiting for the end of a det_clk reset lands once it ends
+    sequencer_hold = 1'b1;
+    wait_host_idle();
+    det_reset_begin(1'b1);
+    reg_wait(6);
+    ticket = csr_push(make_op(OP_WRITE, addr_track(3), 32'h0000_000B));
+    reg_wait(8);
+    det_reset_end();
+    csr_wait(ticket);
+    csr_run(read_op(addr_track(3), 32'h0000_000B));
+    sequencer_hold = 1'b0;
+
+    // reg_clk resets with the fields set. The detector runs on, a write cut
+    // by the reset lands once at most, and a request made in reset is never
+    // taken.
+    first = add_sectors(0, 7);
+    op = make_op(OP_RESET, '0, '0);
+    op.reset_cycles = 5;
+    stage(first + 2, op);
+    stage(first + 2, read_op(addr_track(0), track_of(first + 1, 0)));
+    op = make_op(OP_WRITE, addr_track(1), ~track_of(first + 4, 1));
+    op.reset_after  = 3;
+    op.reset_cycles = 4;
+    stage(first + 4, op);
+    stage(first + 4, make_op(OP_READ_MODEL, addr_track(1), '0));
+    op = make_op(OP_REQUEST_IN_RESET, addr_track(2), ~track_of(first + 5, 2));
+    op.reset_after  = 1;
+    op.reset_cycles = 4;
+    stage(first + 6, op);
+    stage(first + 6, read_op(addr_track(2), track_of(first + 5, 2)));
+    pause_for_settings(first, 1000);
+    wait_done();
+    check_engine_registers();
+    csr_run(status_op(0));
+  endtask
+
   // ==========================================================================
   // Sequence of a run
   // ==========================================================================
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":      run_workload();
+      "backpressure":  run_backpressure();
+      "det_reset":     run_det_reset();
+      "reg_reset":     run_reg_reset();
+      "drain":         run_drain();
+      "uneven":        run_uneven();
+      "apr_error":     run_apr_error();
+      "settings":      run_settings();
+      "gate_reset":    run_gate_reset();
+      "pause":         run_pause();
+      "flags":         run_flags();
+      "suspend":       run_suspend();
+      "suspend_reset": run_suspend_reset();
+      default:         abort_run($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
+    int test_count;
+    int test_start;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_root));
@@ -2144,20 +2319,19 @@
     end
     checks_armed = 1'b1;
 
-    case (test_name)
-      "workload":     run_workload();
-      "backpressure": run_backpressure();
-      "det_reset":    run_det_reset();
-      "reg_reset":    run_reg_reset();
-      "drain":        run_drain();
-      "uneven":       run_uneven();
-      "apr_error":    run_apr_error();
-      "settings":     run_settings();
-      "gate_reset":   run_gate_reset();
-      "pause":        run_pause();
-      "flags":        run_flags();
-      default:        abort_run($sformatf("unknown test %s", test_name));
-    endcase
+    // Several tests in one run, separated by commas, each on its own seed
+    test_count = 0;
+    test_start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        if (test_count > 0) begin
+          seed_streams(seed + test_count);
+        end
+        run_test(test_name.substr(test_start, i - 1));
+        test_count++;
+        test_start = i + 1;
+      end
+    end
 
     quiet(200);
     $display("run %s: %0d sample beats, %0d a priori beats, %0d extrinsic beats checked, %0d register accesses, %0d det_clk resets",
