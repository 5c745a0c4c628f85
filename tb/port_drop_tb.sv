// ============================================================================
// port_drop_tb.sv -- det-domain accesses dropped by a det_clk reset
// ============================================================================

module port_drop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import detector_tb_pkg::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real period_ns     = 0.952;
  real reg_period_ns = 8.0;

  logic det_clk = 1'b0;
  logic reg_clk = 1'b0;

  logic                   det_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   smp_valid = 1'b0;
  wire                    smp_ready;
  logic [127:0]           smp_data  = '0;
  logic                   apr_valid = 1'b0;
  wire                    apr_ready;
  logic [63:0]            apr_data  = '0;
  logic [15:0]            apr_step  = '0;
  wire                    ext_valid;
  wire  [63:0]            ext_data;
  wire  [15:0]            ext_step;
  logic                   csr_req   = 1'b0;
  logic                   csr_write = 1'b0;
  logic [15:0]            csr_addr  = '0;
  logic [31:0]            csr_wdata = '0;
  wire                    csr_ack;
  wire  [31:0]            csr_rdata;
  wire  [SCAN_CHAINS-1:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      det_clk = ~det_clk;
    end
  end

  // Offset reg_clk by an odd number of picoseconds, so that its edges never
  // meet det_clk edges.
  initial begin
    #(2.417);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  detector dut (
    .det_clk   (det_clk),
    .det_rst_n (det_rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .apr_valid (apr_valid),
    .apr_ready (apr_ready),
    .apr_data  (apr_data),
    .apr_step  (apr_step),
    .ext_valid (ext_valid),
    .ext_ready (1'b1),
    .ext_data  (ext_data),
    .ext_step  (ext_step),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}}),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Points
  // ==========================================================================

  // point_reg_low counts reg_clk cycles and point_det_low det_clk cycles.
  // det_rst_n falls point_delay reg_clk cycles after the second request
  // rises. A point_det_low of zero marks a control point without a det_clk
  // reset, where the a priori beats are released at that time instead.
  //
  // A point_id_read point reads ID after reg_rst_n rises, so that a dropped
  // read returning the last read's data in place of zero is caught. Without
  // that read the last data is the zero that the reg_clk reset leaves.
  //
  // A point_next point goes on after its sector with a further det_clk
  // reset, without a reg_clk reset in between. A write to point_next_addr
  // raised in that reset waits in PENDING, since the reg side cannot see
  // the det side idle, and then behind the next sector's first beat.
  localparam int POINTS = 18;

  int          point_reg_low   [POINTS] = '{2,  4,  6,  2,  4,  6,  2,  4,  6,  4,  4, 4, 4,  2,  6,  4,  2,  4};
  int          point_delay     [POINTS] = '{3,  6,  10, 10, 3,  6,  6,  10, 3,  6,  6, 6, 10, 3,  6,  6,  10, 6};
  int          point_det_low   [POINTS] = '{16, 23, 30, 23, 30, 16, 30, 16, 23, 23, 0, 0, 30, 16, 23, 23, 16, 2};
  bit          point_write     [POINTS] = '{1,  1,  1,  1,  1,  1,  0,  0,  0,  0,  1, 0, 0,  0,  0,  1,  0,  1};
  bit          point_id_read   [POINTS] = '{0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0, 0, 1,  1,  1,  0,  1,  0};
  bit          point_next      [POINTS] = '{0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0, 0, 0,  0,  0,  1,  1,  0};
  logic [15:0] point_addr      [POINTS] = '{16'h0104, 16'h0104, 16'h0104, 16'h0104, 16'h0104, 16'h0104,
                                            16'h0104, 16'h0104, 16'h0120, 16'h0134, 16'h0104, 16'h0104,
                                            16'h0104, 16'h0010, 16'h0110, 16'h0104, 16'h0104, 16'h0104};
  logic [15:0] point_next_addr [POINTS] = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                                            16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                                            16'h0000, 16'h0000, 16'h0000, 16'h0124, 16'h0134, 16'h0000};

  localparam logic [31:0] HELD_DATA    = 32'h0000_002B;
  localparam logic [31:0] DROP_DATA    = 32'h0000_0018;
  localparam logic [31:0] NEXT_DATA    = 32'h0000_0013;
  localparam int          HELD_CYCLES  = 12;
  localparam int          RAISE_CYCLES = 18;
  localparam int          QUIET_CYCLES = 6;
  localparam int          ID_CYCLES    = RAISE_CYCLES - QUIET_CYCLES - 2;
  localparam int          NEXT_CYCLES  = 4;
  localparam int          ACK_LIMIT    = 200;
  localparam int          DRAIN_LIMIT  = 2000;

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string   revision     = "";
  string   point_label  = "";
  int      error_count  = 0;
  bit      armed        = 1'b0;
  int      ack_total    = 0;
  bit      ack_before   = 1'b0;
  realtime ack_last_at  = 0.0;

  function automatic void bench_error(string message);
    error_count++;
    if (point_label == "") begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end else begin
      $display("ERROR at %0.3f ns: %s: %s", $realtime, point_label, message);
    end
  endfunction

  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic string register_name(logic [15:0] addr);
    if (addr == ADDR_ID) begin
      return "ID";
    end
    if (addr == ADDR_DET_STATUS) begin
      return "DET_STATUS";
    end
    for (int k = 0; k < LANES; k++) begin
      if (addr == addr_track(k)) begin
        return $sformatf("TRACK_CTRL %0d", k);
      end
      if (addr == addr_offset(k)) begin
        return $sformatf("INIT_OFFSET %0d", k);
      end
    end
    return $sformatf("register %04h", addr);
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] addr);
    return addr[3:0] == 4'h4 ? {26'd0, OFFSET_RESET} : {31'd0, TRACK_RESET};
  endfunction

  // ==========================================================================
  // Sector
  // ==========================================================================

  // Four shares of one window each, terminated, with a priori input
  localparam int SECTOR_BEATS   = WINDOW;
  localparam int CTL_LANE_LAST  = CTL_LANE_VALID + 4;
  localparam int CTL_TERMINATED = 123;

  function automatic logic [127:0] sample_beat(int beat);
    logic [127:0] word;
    word = '0;
    word[CTL_LANE_VALID +: LANES] = '1;
    word[CTL_LANE_LAST +: LANES]  = beat == SECTOR_BEATS - 1 ? '1 : '0;
    word[CTL_FIRST]               = beat == 0;
    word[CTL_LAST]                = beat == SECTOR_BEATS - 1;
    word[CTL_TERMINATED]          = 1'b1;
    return word;
  endfunction

  // ==========================================================================
  // Sources and extrinsic count
  // ==========================================================================

  // Both sources drive at the falling edge of det_clk and book a transfer
  // from the ready they saw there. While det_rst_n is low they go back to
  // the sector's first beat, so that they restart at the same sector.
  bit sample_on      = 1'b0;
  bit apriori_on     = 1'b0;
  int smp_beat       = 0;
  int apr_beat       = 0;
  bit smp_ready_seen = 1'b0;
  bit apr_ready_seen = 1'b0;
  int ext_beats      = 0;

  initial begin
    forever begin
      @(negedge det_clk);
      if (smp_valid && smp_ready_seen) begin
        smp_beat++;
      end
      if (!det_rst_n) begin
        smp_beat = 0;
      end
      smp_valid      = sample_on && det_rst_n && smp_beat < SECTOR_BEATS;
      smp_data       = sample_beat(smp_beat);
      smp_ready_seen = smp_ready === 1'b1;
    end
  end

  initial begin
    forever begin
      @(negedge det_clk);
      if (apr_valid && apr_ready_seen) begin
        apr_beat++;
      end
      if (!det_rst_n) begin
        apr_beat = 0;
      end
      apr_valid      = apriori_on && det_rst_n && apr_beat < SECTOR_BEATS;
      apr_step       = 16'(apr_beat);
      apr_data       = '0;
      apr_ready_seen = apr_ready === 1'b1;
    end
  end

  initial begin
    forever begin
      @(posedge det_clk);
      if (det_rst_n && ext_valid === 1'b1) begin
        ext_beats++;
      end
    end
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // Read between the edges, where the host holds its request and csr_ack
  // holds the value of the last edge.
  initial begin
    forever begin
      @(posedge reg_clk);
      #(reg_period_ns / 4.0);
      if (armed) begin
        if ($isunknown(csr_ack)) begin
          bench_error("unknown value on csr_ack");
        end else if (csr_ack) begin
          ack_total++;
          ack_last_at = $realtime;
          if (!reg_rst_n) begin
            bench_error("csr_ack high while reg_clk is in reset");
          end
          if (!csr_req) begin
            bench_error("csr_ack without csr_req");
          end
          if (ack_before) begin
            bench_error("csr_ack high for more than one cycle");
          end
        end
        ack_before = csr_ack === 1'b1;
      end
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  // The host drives at the falling edge of reg_clk. The caller stands at
  // one when it raises a request.
  task automatic host_raise(input bit write, input logic [15:0] addr, input logic [31:0] data);
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = write ? data : 32'h5A5A_A5A5;
  endtask

  task automatic host_wait(output bit acked, output logic [31:0] value, output realtime acked_at);
    acked    = 1'b0;
    value    = 'x;
    acked_at = 0.0;
    for (int cycles = 0; cycles < ACK_LIMIT; cycles++) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        acked    = 1'b1;
        value    = csr_rdata;
        acked_at = $realtime;
        return;
      end
    end
  endtask

  task automatic host_lower(input int quiet = QUIET_CYCLES);
    @(negedge reg_clk);
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = 16'hFFFF;
    repeat (quiet) @(negedge reg_clk);
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] value);
    bit      acked;
    realtime acked_at;
    int      acks;
    acks = ack_total;
    @(negedge reg_clk);
    host_raise(1'b0, addr, '0);
    host_wait(acked, value, acked_at);
    if (!acked) begin
      bench_error($sformatf("no csr_ack for the read of %s after %0d reg_clk cycles", register_name(addr), ACK_LIMIT));
    end
    host_lower();
    if (acked && ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges for the read of %s", ack_total - acks, register_name(addr)));
    end
  endtask

  // The reg side answers ID itself, with csr_ack in the cycle after csr_req.
  // The caller stands at a falling edge, and the read ends QUIET_CYCLES + 2
  // falling edges later.
  task automatic host_read_id();
    bit          acked;
    logic [31:0] value;
    realtime     raised_at;
    realtime     acked_at;
    int          acks;
    acks      = ack_total;
    raised_at = $realtime;
    host_raise(1'b0, ADDR_ID, '0);
    host_wait(acked, value, acked_at);
    if (!acked) begin
      bench_error($sformatf("no csr_ack for the read of ID after %0d reg_clk cycles", ACK_LIMIT));
    end else begin
      if (acked_at - raised_at > 1.5 * reg_period_ns) begin
        bench_error($sformatf("csr_ack for the read of ID %0d reg_clk cycles after csr_req, expected 1",
                              $rtoi((acked_at - raised_at) / reg_period_ns + 0.5)));
      end
      if (value !== ID_VALUE) begin
        bench_error($sformatf("ID returned %08h, expected %08h", value, ID_VALUE));
      end
    end
    host_lower();
    if (acked && ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges for the read of ID", ack_total - acks));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A point in the det_clk cycle at which no process of the bench acts
  task automatic settle();
    @(negedge det_clk);
    #(period_ns / 4.0);
  endtask

  task automatic bring_up();
    sample_on  = 1'b0;
    apriori_on = 1'b0;
    settle();
    det_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge det_clk);
    settle();
    det_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    ext_beats = 0;
  endtask

  // ==========================================================================
  // Sector end
  // ==========================================================================

  task automatic sector_end();
    int cycles;
    cycles = 0;
    while ((ext_beats < SECTOR_BEATS || smp_beat < SECTOR_BEATS || apr_beat < SECTOR_BEATS)
           && cycles < DRAIN_LIMIT) begin
      @(posedge det_clk);
      cycles++;
    end
    if (cycles == DRAIN_LIMIT) begin
      bench_error($sformatf("sector not finished after %0d det_clk cycles: %0d sample, %0d a priori and %0d extrinsic beats",
                            DRAIN_LIMIT, smp_beat, apr_beat, ext_beats));
    end
    repeat (20) @(posedge det_clk);
    if (ext_beats != SECTOR_BEATS) begin
      bench_error($sformatf("%0d extrinsic beats, expected %0d", ext_beats, SECTOR_BEATS));
    end
  endtask

  // ==========================================================================
  // Next sector
  // ==========================================================================

  // det_rst_n stays low for twice NEXT_CYCLES reg_clk cycles and the write
  // rises halfway, clear of the free-outcome windows at both edges. The
  // write must wait for the a priori release, be done and read back.
  task automatic next_sector(input logic [15:0] addr, output string outcome);
    int          acks;
    bit          acked;
    logic [31:0] value;
    logic [31:0] readback;
    realtime     acked_at;
    realtime     released_at;

    // det_clk reset, a priori held
    apriori_on = 1'b0;
    settle();
    det_rst_n = 1'b0;
    ext_beats = 0;

    // Write raised in the reset
    repeat (NEXT_CYCLES) @(negedge reg_clk);
    acks = ack_total;
    host_raise(1'b1, addr, NEXT_DATA);
    repeat (NEXT_CYCLES) @(negedge reg_clk);
    settle();
    det_rst_n = 1'b1;

    // First beat taken, then the a priori release
    repeat (HELD_CYCLES) @(negedge reg_clk);
    settle();
    if (smp_beat == 0) begin
      bench_error("the next sector's first sample beat was not taken");
    end
    released_at = $realtime;
    apriori_on  = 1'b1;

    if (ack_total != acks) begin
      acked    = 1'b1;
      acked_at = ack_last_at;
      bench_error($sformatf("write of %s acknowledged at %0.3f ns, before the a priori release at %0.3f ns",
                            register_name(addr), acked_at, released_at));
    end else begin
      host_wait(acked, value, acked_at);
      if (!acked) begin
        bench_error($sformatf("no csr_ack for the write of %s after %0d reg_clk cycles",
                              register_name(addr), ACK_LIMIT));
      end
    end
    host_lower();
    if (acked && ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges for the write of %s", ack_total - acks, register_name(addr)));
    end

    // Outcome
    host_read(addr, readback);
    if (readback !== NEXT_DATA) begin
      bench_error($sformatf("%s reads %0d after the write in the det_clk reset, expected %0d",
                            register_name(addr), readback, NEXT_DATA));
    end
    sector_end();

    if (!acked) begin
      outcome = "no csr_ack";
    end else if (acked_at < released_at) begin
      outcome = $sformatf("csr_ack %0.1f ns before the release, reads %0d, expected %0d", released_at - acked_at,
                          readback, NEXT_DATA);
    end else begin
      outcome = $sformatf("csr_ack %0.1f ns after the release, reads %0d, expected %0d", acked_at - released_at,
                          readback, NEXT_DATA);
    end
    outcome = $sformatf("then write of %s in a det_clk reset of %0d reg_clk cycles, %s", register_name(addr),
                        2 * NEXT_CYCLES, outcome);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_point(int index);
    int          reg_low;
    int          delay;
    int          det_low;
    bit          write;
    bit          id_read;
    bit          next;
    logic [15:0] addr;
    logic [15:0] next_addr;
    bit          control;
    int          errors_before;
    int          acks;
    int          cycles;
    bit          acked;
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] held_readback;
    logic [31:0] expected;
    realtime     acked_at;
    realtime     released_at;
    string       setting;
    string       outcome;
    string       next_outcome;

    reg_low       = point_reg_low[index];
    delay         = point_delay[index];
    det_low       = point_det_low[index];
    write         = point_write[index];
    id_read       = point_id_read[index];
    next          = point_next[index];
    addr          = point_addr[index];
    next_addr     = point_next_addr[index];
    control       = det_low == 0;
    point_label   = $sformatf("point %0d", index + 1);
    errors_before = error_count;
    released_at   = 0.0;

    bring_up();

    // First beat into the sample skid buffer
    sample_on = 1'b1;
    cycles    = 0;
    while (smp_beat == 0 && cycles < 100) begin
      @(posedge det_clk);
      cycles++;
    end
    if (smp_beat == 0) begin
      bench_error("the sector's first sample beat was not taken");
    end

    // Engine write held behind the first beat
    repeat (2) @(negedge reg_clk);
    acks = ack_total;
    host_raise(1'b1, addr_offset(1), HELD_DATA);
    repeat (HELD_CYCLES) @(negedge reg_clk);
    if (ack_total != acks) begin
      bench_error("the write of INIT_OFFSET 1 was acknowledged while the first beat waited for its a priori");
    end

    // reg_clk reset, the request lowered inside it
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = 16'hFFFF;
    repeat (reg_low - 1) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // ID read, the second access still RAISE_CYCLES after reg_rst_n rises
    if (id_read) begin
      repeat (ID_CYCLES) @(negedge reg_clk);
      host_read_id();
    end else begin
      repeat (RAISE_CYCLES) @(negedge reg_clk);
    end

    // Second access, then the det_clk reset or the a priori release
    acks = ack_total;
    host_raise(write, addr, DROP_DATA);
    fork
      begin
        repeat (delay) @(negedge reg_clk);
        settle();
        if (!control) begin
          det_rst_n = 1'b0;
          ext_beats = 0;
          repeat (det_low) @(posedge det_clk);
          settle();
          det_rst_n = 1'b1;
        end
        released_at = $realtime;
        apriori_on  = 1'b1;
      end
      host_wait(acked, value, acked_at);
    join

    if (!acked) begin
      bench_error($sformatf("no csr_ack for the %s of %s after %0d reg_clk cycles",
                            write ? "write" : "read", register_name(addr), ACK_LIMIT));
    end else if (acked_at <= released_at) begin
      bench_error($sformatf("%s of %s acknowledged at %0.3f ns, before %s at %0.3f ns",
                            write ? "write" : "read", register_name(addr), acked_at,
                            control ? "the a priori release" : "det_rst_n rose", released_at));
    end
    host_lower();
    if (acked && ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges for the %s of %s", ack_total - acks,
                            write ? "write" : "read", register_name(addr)));
    end

    // An access raised within two reg_clk cycles after det_rst_n rises has a
    // free outcome, so the read-back keeps clear of that window.
    while ($realtime - released_at < 3.0 * reg_period_ns) begin
      @(negedge reg_clk);
    end

    // Outcome
    if (write) begin
      expected = control ? DROP_DATA : reset_value(addr);
      host_read(addr, readback);
    end else begin
      expected = control ? reset_value(addr) : 32'd0;
      readback = value;
    end
    if (readback !== expected) begin
      bench_error($sformatf("%s %s %0d, expected %0d", register_name(addr), write ? "reads" : "returned",
                            readback, expected));
    end

    // The held write is not done at a det_clk reset. Without one it follows
    // a reg_clk reset, where doing it or not is free.
    host_read(addr_offset(1), held_readback);
    if (held_readback !== {26'd0, OFFSET_RESET} && (!control || held_readback !== HELD_DATA)) begin
      bench_error($sformatf("INIT_OFFSET 1 reads %0d after the held write, expected %0d%s", held_readback,
                            OFFSET_RESET, control ? $sformatf(" or %0d", HELD_DATA) : ""));
    end

    // Sector end, then the next sector
    sector_end();
    next_outcome = "";
    if (next) begin
      next_sector(next_addr, next_outcome);
      next_outcome = $sformatf("%s, ", next_outcome);
    end

    // Report
    if (control) begin
      setting = $sformatf("reg_rst_n low %0d cycles, no det_clk reset, a priori %0d cycles after csr_req",
                          reg_low, delay);
    end else begin
      setting = $sformatf("reg_rst_n low %0d cycles, %sdet_rst_n low %0d det_clk cycles from %0d cycles after csr_req",
                          reg_low, id_read ? "ID read, " : "", det_low, delay);
    end
    if (!acked) begin
      outcome = "no csr_ack";
    end else begin
      outcome = $sformatf("csr_ack %0.1f ns after %s, %s %0d, expected %0d",
                          acked_at - released_at, control ? "the release" : "det_rst_n rose",
                          write ? "reads" : "returns", readback, expected);
    end
    $display("point %0d: %s, %s of %s, %s, %s%s", index + 1, setting, write ? "write" : "read",
             register_name(addr), outcome, next_outcome, error_count == errors_before ? "pass" : "fail");
    point_label = "";
  endtask

  initial begin
    // plusargs
    // Both revisions share every outcome here. The plusarg names the run
    // and guards against a misspelt revision.
    void'($value$plusargs("revision=%s", revision));
    if (revision != "base" && revision != "b") begin
      bench_error($sformatf("+revision=%s names no revision; use base or b", revision));
      end_run();
    end

    bring_up();
    armed = 1'b1;

    for (int i = 0; i < POINTS; i++) begin
      run_point(i);
    end

    $display("run revision %s: %0d points, det_clk %0.3f ns", revision, POINTS, period_ns);
    end_run();
  end

  // Watchdog
  initial begin
    #(100_000.0);
    bench_error("watchdog: run longer than 100 us");
    end_run();
  end

endmodule
