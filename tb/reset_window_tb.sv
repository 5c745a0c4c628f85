// ============================================================================
// reset_window_tb.sv -- register writes raised as det_clk reset falls
// ============================================================================

module reset_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import detector_tb_pkg::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real period_ns     = 0.909;
  real reg_period_ns = 8.0;

  logic det_clk = 1'b0;
  logic reg_clk = 1'b0;

  logic                   det_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  wire                    smp_ready;
  wire                    apr_ready;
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
    .smp_valid (1'b0),
    .smp_ready (smp_ready),
    .smp_data  (128'd0),
    .apr_valid (1'b0),
    .apr_ready (apr_ready),
    .apr_data  (64'd0),
    .apr_step  (16'd0),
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

  // Each point is one det_clk reset. det_rst_n falls PHASE ns after a
  // reg_clk rising edge, and the write rises at the falling edge before the
  // EDGE-th rising edge after it, which takes the request. The last two
  // columns say whether the write is done, on the base and on revision B.
  localparam int POINTS = 7;

  real point_phase  [POINTS] = '{3.7, 7.5, 0.3, 7.5, 4.3, 3.7, 0.3};
  int  point_edge   [POINTS] = '{1,   2,   2,   3,   3,   3,   6};
  bit  point_base   [POINTS] = '{0,   0,   1,   1,   1,   1,   1};
  bit  point_b      [POINTS] = '{0,   0,   0,   0,   1,   1,   1};

  localparam int RESET_CYCLES = 12;
  localparam int ACK_LIMIT    = 200;
  localparam int QUIET_CYCLES = 6;

  // reg_clk cycles from csr_req to csr_ack, base and revision B
  localparam int CYCLES_IDLE_BASE        = 5;
  localparam int CYCLES_IDLE_B           = 4;
  localparam int CYCLES_NEXT_BASE        = 5;
  localparam int CYCLES_NEXT_B           = 5;
  localparam int CYCLES_LOCAL_RESET      = 3;
  localparam int CYCLES_WRITE_RESET_BASE = 8;
  localparam int CYCLES_WRITE_RESET_B    = 8;

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string   revision        = "";
  int      error_count     = 0;
  bit      armed           = 1'b0;
  int      ack_total       = 0;
  bit      ack_before      = 1'b0;
  realtime release_time    = 0.0;
  bit      acked_in_reset  = 1'b0;
  int      ack_cycles      = 0;
  bit      reset_after_ack = 1'b0;
  event    ack_seen;

  // Print the verdict ahead of the first $error, at which Verilator stops.
  // Other simulators run on and repeat it at the end.
  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 1) begin
      $display("BENCH FAIL");
    end
    $error("%s", message);
  endfunction

  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  endfunction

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

  // One access, raised at a falling edge of reg_clk. The request stays high
  // for HOLD falling edges after the one that sees csr_ack, and the task
  // returns QUIET falling edges after it falls, where the next request may
  // rise. ack_cycles counts the falling edges up to csr_ack.
  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             output logic [31:0] value, output realtime acked_at,
                             input int hold = 1, input int quiet = QUIET_CYCLES);
    int    acks;
    string kind;
    kind           = write ? "write" : "read";
    acks           = ack_total;
    ack_cycles     = 0;
    acked_in_reset = 1'b0;
    value          = 'x;
    acked_at       = 0.0;
    csr_req        = 1'b1;
    csr_write      = write;
    csr_addr       = addr;
    csr_wdata      = write ? data : 32'h5A5A_A5A5;
    do begin
      @(negedge reg_clk);
      ack_cycles++;
    end while (csr_ack !== 1'b1 && ack_cycles < ACK_LIMIT);
    if (csr_ack !== 1'b1) begin
      bench_error($sformatf("no csr_ack for %s of %04h after %0d reg_clk cycles", kind, addr, ACK_LIMIT));
      csr_req = 1'b0;
      @(negedge reg_clk);
      return;
    end
    value          = csr_rdata;
    acked_at       = $realtime;
    acked_in_reset = det_rst_n === 1'b0;
    -> ack_seen;

    // release, then quiet
    repeat (hold) @(negedge reg_clk);
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = 16'hFFFF;
    repeat (quiet) @(negedge reg_clk);
    if (ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges for the %s of %04h", ack_total - acks, kind, addr));
    end
  endtask

  task automatic host_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    realtime     acked_at;
    host_access(1'b0, addr, '0, value, acked_at);
    if (value !== expected) begin
      bench_error($sformatf("%s reads %08h, expected %08h", what, value, expected));
    end
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    realtime     acked_at;
    host_access(1'b1, addr, data, value, acked_at);
  endtask

  // ==========================================================================
  // det_clk reset
  // ==========================================================================

  task automatic settle();
    @(negedge det_clk);
    #(period_ns / 4.0);
  endtask

  task automatic det_reset_end();
    settle();
    det_rst_n    = 1'b1;
    release_time = $realtime;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Write out of reset, ID and PORT_STATUS
  task automatic run_plain();
    host_write(addr_offset(0), 32'd45);
    host_read(addr_offset(0), 32'd45, "INIT_OFFSET 0");
    host_read(ADDR_ID, ID_VALUE, "ID");
    host_read(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS");
  endtask

  function automatic bit mapped(logic [15:0] addr);
    if (addr inside {ADDR_ID, ADDR_PORT_STATUS, ADDR_DET_STATUS, ADDR_TRACK_ALL, ADDR_OFFSET_ALL}) begin
      return 1'b1;
    end
    for (int k = 0; k < LANES; k++) begin
      if (addr == addr_track(k) || addr == addr_offset(k)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The reg domain answers ID, PORT_STATUS and unmapped addresses while
  // det_clk is in reset. The unmapped ones are every address one bit away
  // from a mapped one, so that each decoded address bit is tried.
  task automatic run_unmapped();
    logic [15:0] mapped_addresses [6];
    logic [15:0] addresses [$];
    logic [31:0] expected  [$];
    bit          listed    [logic [15:0]];
    logic [15:0] neighbour;
    logic [31:0] value;
    realtime     acked_at;

    // address list
    // Set INIT_OFFSET 1 on its own, since a function call inside an
    // assignment pattern reads as zero in Verilator.
    mapped_addresses    = '{ADDR_ID, ADDR_PORT_STATUS, ADDR_DET_STATUS, 16'd0, ADDR_TRACK_ALL, ADDR_OFFSET_ALL};
    mapped_addresses[3] = addr_offset(1);
    addresses = '{ADDR_ID, ADDR_PORT_STATUS};
    expected  = '{ID_VALUE, 32'd1};
    foreach (mapped_addresses[m]) begin
      for (int b = 0; b < 16; b++) begin
        neighbour = mapped_addresses[m] ^ (16'd1 << b);
        if (!mapped(neighbour) && !listed.exists(neighbour)) begin
          listed[neighbour] = 1'b1;
          addresses.push_back(neighbour);
          expected.push_back(32'd0);
        end
      end
    end

    settle();
    det_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    foreach (addresses[i]) begin
      host_access(1'b0, addresses[i], '0, value, acked_at, 1, 1);
      if (acked_at == 0.0) begin
        continue;
      end
      if (value !== expected[i]) begin
        bench_error($sformatf("%04h reads %08h in det_clk reset, expected %08h", addresses[i], value, expected[i]));
      end
      if (!acked_in_reset) begin
        bench_error($sformatf("%04h not acknowledged while det_clk was in reset", addresses[i]));
      end
    end
    det_reset_end();
    $display("%0d addresses read while det_clk was in reset", addresses.size());

    repeat (8) @(negedge reg_clk);
    host_read(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS after the reset");
  endtask

  // Each access's reg_clk cycles from csr_req to csr_ack against the
  // revision's figure
  task automatic check_cycles(string what, int base, int b);
    int expected;
    expected = revision == "base" ? base : b;
    $display("%s: csr_ack after %0d reg_clk cycles", what, ack_cycles);
    if (ack_cycles != expected) begin
      bench_error($sformatf("%s: csr_ack after %0d reg_clk cycles, expected %0d on revision %s",
                            what, ack_cycles, expected, revision));
    end
  endtask

  // Host timing at the limits of the protocol. A pair of writes as close as
  // the protocol allows, the second raised while the det side still
  // acknowledges the first, and a request held long after csr_ack.
  task automatic run_cadence();
    logic [31:0] value;
    realtime     acked_at;

    host_access(1'b1, addr_offset(2), 32'd7, value, acked_at, 0, 1);
    check_cycles("write from idle", CYCLES_IDLE_BASE, CYCLES_IDLE_B);
    host_access(1'b1, addr_offset(3), 32'd9, value, acked_at, 0, 1);
    check_cycles("write right after another", CYCLES_NEXT_BASE, CYCLES_NEXT_B);
    host_read(addr_offset(2), 32'd7, "INIT_OFFSET 2 after the close pair");
    host_read(addr_offset(3), 32'd9, "INIT_OFFSET 3 after the close pair");

    host_access(1'b1, addr_offset(2), 32'd11, value, acked_at, 8, 1);
    host_write(addr_offset(3), 32'd13);
    host_read(addr_offset(2), 32'd11, "INIT_OFFSET 2 after a long request");
    host_read(addr_offset(3), 32'd13, "INIT_OFFSET 3 after a long request");
  endtask

  // A close pair of writes with det_rst_n falling 6.3 ns after the first
  // csr_ack is seen, so that the det side's reset ends its idle spell
  // between the last two reg_clk edges before the second write crosses.
  // The second write rises 1.7 ns after det_rst_n falls and is not done on
  // either revision.
  task automatic run_close_reset();
    logic [31:0] value;
    realtime     acked_at;

    reset_after_ack = 1'b1;
    host_access(1'b1, addr_offset(0), 32'd19, value, acked_at, 0, 1);
    host_access(1'b1, addr_offset(1), 32'd21, value, acked_at);
    if (acked_at <= release_time) begin
      bench_error($sformatf("second write of the close pair acknowledged at %0.3f ns, before det_rst_n rose at %0.3f ns",
                            acked_at, release_time));
    end
    host_read(addr_offset(1), {26'd0, OFFSET_RESET}, "INIT_OFFSET 1 after the close pair and reset");
  endtask

  // A separate process, since Verilator's code for a fork in this task
  // fails to compile when its functions are split.
  initial begin
    forever begin
      @(ack_seen);
      if (reset_after_ack) begin
        reset_after_ack = 1'b0;
        #(6.3);
        det_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge reg_clk);
        det_reset_end();
      end
    end
  end

  // Accesses raised as reg_rst_n rises. The reg side's synchronizers leave
  // reset low, so PORT_STATUS reads the det domain in reset, and a
  // det-domain access waits, until they have caught up.
  task automatic run_reg_reset();
    logic [31:0] value;
    realtime     acked_at;

    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    host_access(1'b0, ADDR_PORT_STATUS, '0, value, acked_at);
    check_cycles("PORT_STATUS after reg_clk reset", CYCLES_LOCAL_RESET, CYCLES_LOCAL_RESET);
    if (value !== 32'd1) begin
      bench_error($sformatf("PORT_STATUS reads %08h at the end of a reg_clk reset, expected 00000001", value));
    end
    host_read(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS after reg_clk reset");

    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    host_access(1'b1, addr_offset(1), 32'd17, value, acked_at);
    check_cycles("write after reg_clk reset", CYCLES_WRITE_RESET_BASE, CYCLES_WRITE_RESET_B);
    host_read(addr_offset(1), 32'd17, "INIT_OFFSET 1 after reg_clk reset");
  endtask

  task automatic run_point(int index);
    int          engine;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    realtime     fell_at;
    realtime     rose_at;
    realtime     acked_at;
    bit          done;
    string       outcome;

    engine  = index % LANES;
    data    = 32'(10 + 5 * index);
    done    = revision == "base" ? point_base[index] : point_b[index];
    outcome = done ? "done" : "not done";

    @(posedge reg_clk);
    fork
      begin
        #(point_phase[index]);
        det_rst_n = 1'b0;
        fell_at   = $realtime;
        repeat (RESET_CYCLES) @(posedge reg_clk);
        det_reset_end();
      end
      begin
        repeat (point_edge[index] - 1) @(posedge reg_clk);
        @(negedge reg_clk);
        rose_at = $realtime;
        host_access(1'b1, addr_offset(engine), data, value, acked_at);
      end
    join

    if (rose_at <= fell_at) begin
      bench_error($sformatf("point %0d: the write rose before det_rst_n fell", index + 1));
    end
    if (acked_at <= release_time) begin
      bench_error($sformatf("point %0d: write acknowledged at %0.3f ns, before det_rst_n rose at %0.3f ns",
                            index + 1, acked_at, release_time));
    end

    expected = done ? data : {26'd0, OFFSET_RESET};
    host_access(1'b0, addr_offset(engine), '0, value, acked_at);
    $display("point %0d: write rose %0.3f ns after det_rst_n fell, INIT_OFFSET %0d reads %0d, %s expected",
             index + 1, rose_at - fell_at, engine, value, outcome);
    if (value !== expected) begin
      bench_error($sformatf("point %0d: INIT_OFFSET %0d reads %08h, expected %08h (%s on revision %s)",
                            index + 1, engine, value, expected, outcome, revision));
    end
    host_read(addr_offset((engine + 1) % LANES), {26'd0, OFFSET_RESET},
              $sformatf("point %0d: INIT_OFFSET %0d", index + 1, (engine + 1) % LANES));
  endtask

  initial begin
    // plusargs
    void'($value$plusargs("revision=%s", revision));
    if (revision != "base" && revision != "b") begin
      bench_error($sformatf("+revision=%s names no revision; use base or b", revision));
      end_run();
    end

    // The det side drops cross_idle at the third det_clk edge after
    // det_rst_n falls. The expected outcomes hold only while that edge comes
    // before the next reg_clk edge, at least 3.7 ns later.
    if (3.0 * period_ns > 3.6) begin
      bench_error($sformatf("det_clk period %0.3f ns too long for the points", period_ns));
      end_run();
    end

    // power-on resets
    repeat (16) @(posedge det_clk);
    det_reset_end();
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (6) @(negedge reg_clk);
    armed = 1'b1;

    run_plain();
    run_unmapped();
    run_cadence();
    run_close_reset();
    run_reg_reset();
    for (int i = 0; i < POINTS; i++) begin
      run_point(i);
    end

    repeat (20) @(negedge reg_clk);
    $display("run revision %s: %0d points, det_clk %0.3f ns", revision, POINTS, period_ns);
    end_run();
  end

  // Watchdog
  initial begin
    #(40_000.0);
    bench_error("watchdog: run longer than 40 us");
    end_run();
  end

endmodule
