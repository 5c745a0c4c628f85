// ============================================================================
// reset_pulse_tb.sv -- det-domain accesses met by a short det_clk reset
// ============================================================================

module reset_pulse_tb;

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
  logic                   csr_req   = 1'b0;
  logic                   csr_write = 1'b0;
  logic [15:0]            csr_addr  = '0;
  logic [31:0]            csr_wdata = '0;
  wire                    smp_ready;
  wire                    apr_ready;
  wire                    ext_valid;
  wire  [63:0]            ext_data;
  wire  [15:0]            ext_step;
  wire                    csr_ack;
  wire  [31:0]            csr_rdata;
  wire  [SCAN_CHAINS-1:0] scan_out;

  realtime det_edge_at = 0.0;
  realtime det_half    = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      det_clk     = ~det_clk;
      det_half    = $realtime - det_edge_at;
      det_edge_at = $realtime;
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

  // csr_req rises inside the port's 4 ns input budget after a rising edge
  // of reg_clk and det_rst_n falls before the next edge, so that no access
  // can be done before the fall. Each must then be acknowledged after the
  // reset without being done.
  localparam int  PHASES      = 16;
  localparam real RAISE_STEP  = 0.25;
  localparam int  OFFSETS     = 15;
  localparam real OFFSET_STEP = 0.25;
  localparam int  MAX_LOW     = 8;

  // Point numbers
  localparam int REPORTED_POINTS = 3;
  localparam int CONTROL_POINTS  = 2;
  localparam int FIRST_SWEEP     = REPORTED_POINTS + CONTROL_POINTS + 1;
  localparam int POINTS          = REPORTED_POINTS + CONTROL_POINTS + 2 * MAX_LOW;

  // Reported accesses
  localparam realtime READ_RAISE_AT  = 353.098;
  localparam realtime READ_FALL_AT   = 355.978;
  localparam realtime READ_RISE_AT   = 358.051;
  localparam realtime WRITE_RAISE_AT = 640.530;
  localparam realtime WRITE_FALL_AT  = 641.408;
  localparam realtime WRITE_RISE_AT  = 646.651;

  localparam logic [31:0] READ_HELD   = 32'h0000_003C;
  localparam logic [31:0] WRITE_HELD  = 32'h0000_002A;
  localparam logic [31:0] WRITE_DATA  = 32'h0000_0018;
  localparam logic [31:0] REVB_DATA   = 32'h0000_0004;
  localparam int          REVB_FALLS  = 2;
  localparam real         REVB_OFFSET = 0.1;

  // Interface 2.3 csr_ack cycles
  localparam int REG_ACK_CYCLE   = 1;
  localparam int DET_ACK_CYCLE   = 5;
  localparam int DET_ACK_CYCLE_B = 4;
  localparam int ACCESS_TAIL     = 2;

  real control_phase [3] = '{0.25, 2.25, 4.0};

  localparam int  ACK_LIMIT    = 200;
  localparam int  QUIET_CYCLES = 2;
  localparam int  FREE_CYCLES  = 3;
  localparam real EDGE_MARGIN  = 0.02;

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string   revision      = "";
  string   point_label   = "";
  string   case_label    = "";
  int      error_count   = 0;
  int      case_count    = 0;
  bit      armed         = 1'b0;
  int      ack_total     = 0;
  bit      ack_before    = 1'b0;
  int      det_ack_cycle = DET_ACK_CYCLE;

  function automatic void bench_error(string message);
    string where;
    error_count++;
    where = point_label;
    if (case_label != "") begin
      where = $sformatf("%s: %s", where, case_label);
    end
    if (where == "") begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end else begin
      $display("ERROR at %0.3f ns: %s: %s", $realtime, where, message);
    end
  endfunction

  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic string register_name(logic [15:0] addr);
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

  function automatic bit is_offset(logic [15:0] addr);
    return addr[3:0] == 4'h4;
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] addr);
    return is_offset(addr) ? {26'd0, OFFSET_RESET} : {31'd0, TRACK_RESET};
  endfunction

  function automatic logic [15:0] sweep_register(int index);
    int k;
    k = (index / 2) % LANES;
    return index % 2 == 0 ? addr_offset(k) : addr_track(k);
  endfunction

  // ==========================================================================
  // Case values
  // ==========================================================================

  // TRACK_CTRL holds one bit, so hold and write TRACK_EN clear: a done
  // write then reads 0 and a done read returns the reset value 1.
  function automatic logic [31:0] held_value(logic [15:0] addr, int number);
    logic [5:0] value;
    if (!is_offset(addr)) begin
      return 32'd0;
    end
    value = 6'((number * 37 + 11) % 64);
    if (value == 6'd0 || value == OFFSET_RESET) begin
      value = value + 6'd1;
    end
    return {26'd0, value};
  endfunction

  function automatic logic [31:0] written_value(logic [15:0] addr, int number);
    logic [31:0] held;
    logic [5:0]  value;
    if (!is_offset(addr)) begin
      return 32'd0;
    end
    held  = held_value(addr, number);
    value = held[5:0] ^ 6'h2D;
    if (value == 6'd0 || value == OFFSET_RESET) begin
      value = value ^ 6'h01;
    end
    return {26'd0, value};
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

  task automatic wait_until(input realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  task automatic host_raise(input bit write, input logic [15:0] addr, input logic [31:0] data);
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = write ? data : 32'h5A5A_A5A5;
  endtask

  // csr_ack and its cycle
  task automatic host_wait(output bit acked, output logic [31:0] value, output int ack_cycle,
                           output realtime ack_edge_at);
    acked       = 1'b0;
    value       = 'x;
    ack_cycle   = 0;
    ack_edge_at = 0.0;
    for (int cycles = 1; cycles <= ACK_LIMIT; cycles++) begin
      @(posedge reg_clk);
      ack_edge_at = $realtime;
      #(reg_period_ns / 4.0);
      if (csr_ack === 1'b1) begin
        acked     = 1'b1;
        value     = csr_rdata;
        ack_cycle = cycles;
        return;
      end
    end
  endtask

  // Lowered in the cycle after csr_ack
  task automatic host_lower();
    @(posedge reg_clk);
    #(reg_period_ns / 2.0);
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = 16'hFFFF;
  endtask

  // One access at a raise phase
  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             input real phase, output bit acked, output logic [31:0] value,
                             output int ack_cycle);
    int      acks;
    realtime ack_edge_at;
    @(posedge reg_clk);
    #(phase);
    acks = ack_total;
    host_raise(write, addr, data);
    host_wait(acked, value, ack_cycle, ack_edge_at);
    if (!acked) begin
      bench_error($sformatf("no csr_ack for the %s of %s after %0d reg_clk cycles", write ? "write" : "read",
                            register_name(addr), ACK_LIMIT));
    end
    host_lower();
    if (acked && ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges for the %s of %s", ack_total - acks, write ? "write" : "read",
                            register_name(addr)));
    end
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data);
    bit          acked;
    logic [31:0] value;
    int          ack_cycle;
    host_access(1'b1, addr, data, reg_period_ns / 2.0, acked, value, ack_cycle);
    repeat (QUIET_CYCLES) @(posedge reg_clk);
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] value);
    bit acked;
    int ack_cycle;
    host_access(1'b0, addr, '0, reg_period_ns / 2.0, acked, value, ack_cycle);
    repeat (QUIET_CYCLES) @(posedge reg_clk);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string when);
    logic [31:0] value;
    host_read(addr, value);
    if (value !== expected) begin
      bench_error($sformatf("%s reads %0d %s, expected %0d", register_name(addr), value, when, expected));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Move each det_rst_n edge off the det_clk edges, so that no reset edge
  // shares a time step with a clock edge.
  function automatic realtime clear_of_det_clk(realtime at);
    real phase;
    phase = at - det_edge_at;
    phase = phase - $floor(phase / det_half) * det_half;
    if (phase < EDGE_MARGIN) begin
      return at + EDGE_MARGIN - phase;
    end
    if (det_half - phase < EDGE_MARGIN) begin
      return at + det_half - phase + EDGE_MARGIN;
    end
    return at;
  endfunction

  task automatic det_pulse(input realtime fall_at, input realtime rise_at, output realtime fell_at,
                           output realtime rose_at);
    wait_until(clear_of_det_clk(fall_at));
    det_rst_n = 1'b0;
    fell_at   = $realtime;
    wait_until(clear_of_det_clk(rise_at > $realtime ? rise_at : $realtime));
    det_rst_n = 1'b1;
    rose_at   = $realtime;
  endtask

  // A point in the det_clk cycle at which no process of the bench acts
  task automatic settle();
    @(negedge det_clk);
    #(period_ns / 4.0);
  endtask

  task automatic bring_up();
    settle();
    det_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge det_clk);
    settle();
    det_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
  endtask

  // ==========================================================================
  // Access met by a det_clk reset
  // ==========================================================================

  // Last access outcome
  bit          pulse_acked;
  logic [31:0] pulse_value;
  realtime     pulse_raised_at;
  realtime     pulse_fell_at;
  realtime     pulse_rose_at;
  realtime     pulse_ack_at;

  // Access with a det_clk pulse
  task automatic pulse_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              input realtime raise_at, input real phase, input real offset, input real low_ns,
                              input realtime fall_at = 0.0, input realtime rise_at = 0.0);
    int acks;
    int ack_cycle;

    // Raise
    if (raise_at == 0.0) begin
      @(posedge reg_clk);
      #(phase);
    end else if ($realtime > raise_at) begin
      bench_error($sformatf("the bench reached %0.3f ns past the raise time %0.3f ns", $realtime, raise_at));
      return;
    end else begin
      wait_until(raise_at);
    end
    acks            = ack_total;
    pulse_raised_at = $realtime;
    if (fall_at == 0.0) begin
      fall_at = pulse_raised_at + offset;
    end
    if (rise_at == 0.0) begin
      rise_at = fall_at + low_ns;
    end
    host_raise(write, addr, data);

    // Pulse and acknowledge
    fork
      det_pulse(fall_at, rise_at, pulse_fell_at, pulse_rose_at);
      host_wait(pulse_acked, pulse_value, ack_cycle, pulse_ack_at);
    join
    if (!pulse_acked) begin
      bench_error($sformatf("no csr_ack after %0d reg_clk cycles", ACK_LIMIT));
    end else if (pulse_ack_at <= pulse_rose_at) begin
      bench_error($sformatf("csr_ack at %0.3f ns, before det_rst_n rose at %0.3f ns", pulse_ack_at,
                            pulse_rose_at));
    end
    host_lower();
    if (pulse_acked && ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges", ack_total - acks));
    end
    check_dropped(write, addr, data);
  endtask

  // Outcome of a dropped access
  task automatic check_dropped(input bit write, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] readback;

    // An access raised within two reg_clk cycles after det_rst_n rises has a
    // free outcome, so the read-back keeps clear of that window.
    while ($realtime < pulse_rose_at + FREE_CYCLES * reg_period_ns) begin
      @(posedge reg_clk);
    end
    repeat (QUIET_CYCLES) @(posedge reg_clk);

    if (write) begin
      expected = reset_value(addr);
      host_read(addr, readback);
      pulse_value = readback;
      if (readback !== expected) begin
        bench_error($sformatf("reads %0d after the write, expected the reset value %0d%s", readback, expected,
                              readback === data ? ", the write was done" : ""));
      end
    end else if (pulse_acked && pulse_value !== 32'd0) begin
      bench_error($sformatf("returned %0d, expected 0%s", pulse_value,
                            pulse_value === reset_value(addr) ? ", the read was done after the reset" : ""));
    end
  endtask

  // One sweep case
  task automatic run_case(input bit write, input logic [15:0] addr, input int number, input real phase,
                          input real offset, input real low_ns, output bit failed);
    int          errors_before;
    logic [31:0] held;
    errors_before = error_count;
    held          = held_value(addr, number);

    // Known value
    case_label = "";
    host_write(addr, held);
    expect_read(addr, held, "before the case");

    // Access and pulse
    case_label = $sformatf("%s of %s raised %0.2f ns after reg_clk rose, det_rst_n low %0.3f ns from %0.2f ns after csr_req",
                           write ? "write" : "read", register_name(addr), phase, low_ns, offset);
    pulse_access(write, addr, written_value(addr, number), 0.0, phase, offset, low_ns);
    case_label = "";
    case_count++;
    failed = error_count != errors_before;
  endtask

  // ==========================================================================
  // Reported accesses
  // ==========================================================================

  function automatic string pulse_outcome(bit write, logic [31:0] expected);
    string outcome;
    outcome = $sformatf("det_rst_n low from %0.3f to %0.3f ns", pulse_fell_at, pulse_rose_at);
    if (!pulse_acked) begin
      return $sformatf("%s, no csr_ack", outcome);
    end
    return $sformatf("%s, csr_ack at %0.3f ns, %0.1f ns after det_rst_n rose, %s %0d, expected %0d", outcome,
                     pulse_ack_at, pulse_ack_at - pulse_rose_at, write ? "reads" : "returns", pulse_value,
                     expected);
  endfunction

  task automatic report_point(int number, string line, int errors_before);
    $display("point %0d: %s, %s", number, line, error_count == errors_before ? "pass" : "fail");
    point_label = "";
  endtask

  // Reported read
  task automatic reported_read();
    int errors_before;
    point_label   = "point 1";
    errors_before = error_count;
    host_write(addr_offset(1), READ_HELD);
    expect_read(addr_offset(1), READ_HELD, "before the read");
    pulse_access(1'b0, addr_offset(1), '0, READ_RAISE_AT, 0.0, 0.0, 0.0, READ_FALL_AT, READ_RISE_AT);
    report_point(1, $sformatf("reported read of INIT_OFFSET 1 holding %0d, raised at %0.3f ns, %s", READ_HELD,
                              pulse_raised_at, pulse_outcome(1'b0, 32'd0)), errors_before);
  endtask

  // Reported write
  task automatic reported_write();
    int errors_before;
    point_label   = "point 2";
    errors_before = error_count;
    host_write(addr_offset(0), WRITE_HELD);
    expect_read(addr_offset(0), WRITE_HELD, "before the write");
    pulse_access(1'b1, addr_offset(0), WRITE_DATA, WRITE_RAISE_AT, 0.0, 0.0, 0.0, WRITE_FALL_AT, WRITE_RISE_AT);
    report_point(2, $sformatf("reported write of %0d to INIT_OFFSET 0 holding %0d, raised at %0.3f ns, %s",
                              WRITE_DATA, WRITE_HELD, pulse_raised_at,
                              pulse_outcome(1'b1, reset_value(addr_offset(0)))), errors_before);
  endtask

  // Revision B's reported write
  task automatic reported_revb_write();
    int          errors_before;
    int          case_errors;
    int          failing;
    logic [31:0] held;
    point_label   = "point 3";
    errors_before = error_count;
    failing       = 0;
    for (int i = 0; i < PHASES; i++) begin
      for (int j = 0; j < REVB_FALLS; j++) begin
        case_errors = error_count;
        case_label  = "";
        held        = held_value(addr_offset(3), REVB_FALLS * i + j);
        held        = held == REVB_DATA ? {26'd0, OFFSET_RESET + 6'd1} : held;
        host_write(addr_offset(3), held);
        expect_read(addr_offset(3), held, "before the case");
        case_label = $sformatf("write of %0d to INIT_OFFSET 3 raised %0.2f ns after reg_clk rose, det_rst_n low %0.3f ns from %0.2f ns after csr_req",
                               REVB_DATA, RAISE_STEP * (i + 1), period_ns, REVB_OFFSET * (j + 1));
        pulse_access(1'b1, addr_offset(3), REVB_DATA, 0.0, RAISE_STEP * (i + 1), REVB_OFFSET * (j + 1),
                     period_ns);
        case_label = "";
        case_count++;
        failing += error_count != case_errors;
      end
    end
    report_point(3, $sformatf("reported write of %0d to INIT_OFFSET 3, det_rst_n low 1 det_clk cycle from %0.2f to %0.2f ns after csr_req, raised %0.2f to %0.2f ns after reg_clk rose, %0d cases, %0d failing",
                              REVB_DATA, REVB_OFFSET, REVB_OFFSET * REVB_FALLS, RAISE_STEP, RAISE_STEP * PHASES,
                              PHASES * REVB_FALLS, failing), errors_before);
  endtask

  // ==========================================================================
  // Control points
  // ==========================================================================

  // Back-to-back plain access
  task automatic control_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                input real phase, input int expected_cycle, input logic [31:0] expected,
                                inout int cycles);
    bit          acked;
    logic [31:0] value;
    int          ack_cycle;
    host_access(write, addr, data, phase, acked, value, ack_cycle);
    if (acked && ack_cycle != expected_cycle) begin
      bench_error($sformatf("%s of %s raised %0.2f ns after reg_clk rose: csr_ack in cycle %0d, expected %0d",
                            write ? "write" : "read", register_name(addr), phase, ack_cycle, expected_cycle));
    end
    if (acked && !write && value !== expected) begin
      bench_error($sformatf("%s reads %0d, expected %0d", register_name(addr), value, expected));
    end
    cycles += ack_cycle + ACCESS_TAIL;
  endtask

  task automatic control_det();
    int      errors_before;
    int      cycles;
    int      accesses;
    realtime started_at;
    int      length;
    point_label   = "point 4";
    errors_before = error_count;
    cycles        = 0;
    accesses      = 0;

    // Cycle 0 of the first access starts at the edge after this one.
    @(posedge reg_clk);
    started_at = $realtime + reg_period_ns;
    foreach (control_phase[i]) begin
      for (int k = 0; k < LANES; k++) begin
        logic [31:0] offset;
        offset = held_value(addr_offset(k), 4 * i + k);
        control_access(1'b1, addr_offset(k), offset, control_phase[i], det_ack_cycle, '0, cycles);
        control_access(1'b0, addr_offset(k), '0, control_phase[i], det_ack_cycle, offset, cycles);
        control_access(1'b1, addr_track(k), {31'd0, ~i[0]}, control_phase[i], det_ack_cycle, '0, cycles);
        control_access(1'b0, addr_track(k), '0, control_phase[i], det_ack_cycle, {31'd0, ~i[0]}, cycles);
        accesses += 4;
      end
    end
    @(posedge reg_clk);
    length = $rtoi(($realtime - started_at) / reg_period_ns + 0.5);
    if (length != cycles) begin
      bench_error($sformatf("%0d accesses took %0d reg_clk cycles, expected %0d", accesses, length, cycles));
    end
    report_point(4, $sformatf("no reset, %0d det-domain accesses back to back raised %0.2f to %0.2f ns after reg_clk rose, csr_ack in cycle %0d, %0d cycles each, %0d cycles in all",
                              accesses, control_phase[0], control_phase[2], det_ack_cycle,
                              det_ack_cycle + ACCESS_TAIL, length), errors_before);
    repeat (QUIET_CYCLES) @(posedge reg_clk);
  endtask

  task automatic control_reg();
    int      errors_before;
    int      cycles;
    realtime started_at;
    int      length;
    point_label   = "point 5";
    errors_before = error_count;
    cycles        = 0;

    @(posedge reg_clk);
    started_at = $realtime + reg_period_ns;
    for (int i = 0; i < 4; i++) begin
      control_access(1'b0, ADDR_ID, '0, RAISE_STEP * (2 * i + 1), REG_ACK_CYCLE, ID_VALUE, cycles);
      control_access(1'b0, ADDR_PORT_STATUS, '0, RAISE_STEP * (2 * i + 2), REG_ACK_CYCLE, 32'd0, cycles);
    end
    @(posedge reg_clk);
    length = $rtoi(($realtime - started_at) / reg_period_ns + 0.5);
    if (length != cycles) begin
      bench_error($sformatf("8 accesses took %0d reg_clk cycles, expected %0d", length, cycles));
    end
    report_point(5, $sformatf("no reset, 8 reads of ID and PORT_STATUS back to back, csr_ack in cycle %0d, %0d cycles each, %0d cycles in all",
                              REG_ACK_CYCLE, REG_ACK_CYCLE + ACCESS_TAIL, length), errors_before);
    repeat (QUIET_CYCLES) @(posedge reg_clk);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // One sweep group
  task automatic sweep_group(input bit write, input int low_cycles);
    int      number;
    int      errors_before;
    int      failing;
    bit      failed;
    real     low_ns;
    realtime ack_min;
    realtime ack_max;
    number        = FIRST_SWEEP + 2 * (low_cycles - 1) + write;
    point_label   = $sformatf("point %0d", number);
    errors_before = error_count;
    failing       = 0;
    low_ns        = low_cycles * period_ns;
    ack_min       = 1.0e9;
    ack_max       = 0.0;
    for (int i = 0; i < PHASES; i++) begin
      for (int j = 0; j < OFFSETS; j++) begin
        run_case(write, sweep_register(i + j), case_count, RAISE_STEP * (i + 1), OFFSET_STEP * (j + 1), low_ns,
                 failed);
        failing += failed;
        if (pulse_acked) begin
          ack_min = pulse_ack_at - pulse_rose_at < ack_min ? pulse_ack_at - pulse_rose_at : ack_min;
          ack_max = pulse_ack_at - pulse_rose_at > ack_max ? pulse_ack_at - pulse_rose_at : ack_max;
        end
      end
    end
    report_point(number, $sformatf("%s, det_rst_n low %0d det_clk cycles (%0.3f ns), %0d cases raised %0.2f to %0.2f ns after reg_clk rose with the fall %0.2f to %0.2f ns after csr_req, csr_ack %0.1f to %0.1f ns after det_rst_n rose, %0d failing",
                                         write ? "write" : "read", low_cycles, low_ns, PHASES * OFFSETS, RAISE_STEP,
                                         RAISE_STEP * PHASES, OFFSET_STEP, OFFSET_STEP * OFFSETS, ack_min, ack_max,
                                         failing), errors_before);
  endtask

  // ==========================================================================
  // Second reset before csr_ack
  // ==========================================================================

  // Raised more than two reg_clk cycles after a first det_clk reset ends,
  // an access is met by a second one before csr_ack. It must be
  // acknowledged after the second reset without being done.
  localparam int  SECOND_FIRST   = POINTS + 1;
  localparam int  SECOND_REPLAYS = 2;
  localparam int  SECOND_BANDS   = 3;
  localparam int  SECOND_POINTS  = SECOND_REPLAYS + 2 * SECOND_BANDS;
  localparam int  MAX_PULSE      = 30;
  localparam real MIN_DELAY      = 2.1;
  localparam real MAX_DELAY      = 7.0;
  localparam int  MIN_EDGES      = 2;
  localparam int  MAX_EDGES      = 7;
  localparam int  FRACTIONS      = 5;
  localparam real FIRST_MARGIN   = 0.3;
  localparam real LAST_MARGIN    = 0.1;
  localparam int  STARTUP_CYCLES = 32;
  localparam int  CROSS_EDGE     = 2;
  localparam int  CROSS_EDGE_B   = 1;
  localparam int  IDLE_EDGES     = 2;
  localparam int  LEAD_CYCLES    = 4;

  real second_band [SECOND_BANDS + 1] = '{2.1, 3.5, 5.0, 7.0};
  real rise_phase  [4]                = '{0.5, 2.5, 4.5, 6.5};
  real raise_phase [4]                = '{0.25, 1.5, 2.75, 4.0};

  // Reported accesses, base at 0.952 ns and revision B at 0.909 ns
  localparam realtime BASE_FIRST_FALL  = 1234.203;
  localparam realtime BASE_FIRST_RISE  = 1252.712;
  localparam realtime BASE_RAISE       = 1274.172;
  localparam realtime BASE_SECOND_FALL = 1286.967;
  localparam realtime BASE_SECOND_RISE = 1312.772;
  localparam realtime REVB_FIRST_FALL  = 4993.776;
  localparam realtime REVB_FIRST_RISE  = 5007.934;
  localparam realtime REVB_RAISE       = 5033.625;
  localparam realtime REVB_SECOND_FALL = 5039.222;
  localparam realtime REVB_SECOND_RISE = 5061.259;

  localparam logic [31:0] BASE_SECOND_DATA = 32'h0000_0010;
  localparam logic [31:0] REVB_SECOND_DATA = 32'h0000_0016;

  realtime first_fell_at;
  realtime first_rose_at;
  int      cross_edge = CROSS_EDGE;

  // Both pulses and the access between them, at absolute times
  task automatic second_pulse_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                     input realtime first_fall, input realtime first_rise,
                                     input realtime raise_at, input realtime second_fall,
                                     input realtime second_rise);
    int acks;
    int ack_cycle;

    // First reset
    if ($realtime > first_fall) begin
      bench_error($sformatf("the bench reached %0.3f ns past the first fall %0.3f ns", $realtime, first_fall));
      return;
    end
    det_pulse(first_fall, first_rise, first_fell_at, first_rose_at);

    // Raise
    if ($realtime > raise_at) begin
      bench_error($sformatf("the bench reached %0.3f ns past the raise time %0.3f ns", $realtime, raise_at));
      return;
    end
    wait_until(raise_at);
    acks            = ack_total;
    pulse_raised_at = $realtime;
    if (pulse_raised_at - first_rose_at < MIN_DELAY * reg_period_ns) begin
      bench_error($sformatf("csr_req rose %0.3f ns after det_rst_n, inside the free window",
                            pulse_raised_at - first_rose_at));
    end
    host_raise(write, addr, data);

    // Second reset and acknowledge
    fork
      det_pulse(second_fall, second_rise, pulse_fell_at, pulse_rose_at);
      host_wait(pulse_acked, pulse_value, ack_cycle, pulse_ack_at);
    join
    if (pulse_fell_at <= pulse_raised_at) begin
      bench_error($sformatf("det_rst_n fell again at %0.3f ns, not after csr_req rose at %0.3f ns",
                            pulse_fell_at, pulse_raised_at));
    end
    if (!pulse_acked) begin
      bench_error($sformatf("no csr_ack after %0d reg_clk cycles", ACK_LIMIT));
    end else if (pulse_ack_at <= pulse_fell_at) begin
      bench_error($sformatf("csr_ack at %0.3f ns, before det_rst_n fell again at %0.3f ns", pulse_ack_at,
                            pulse_fell_at));
    end else if (pulse_ack_at <= pulse_rose_at) begin
      bench_error($sformatf("csr_ack at %0.3f ns, before det_rst_n rose again at %0.3f ns", pulse_ack_at,
                            pulse_rose_at));
    end
    host_lower();
    if (pulse_acked && ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges", ack_total - acks));
    end
    check_dropped(write, addr, data);
  endtask

  function automatic string second_outcome(bit write, logic [31:0] expected);
    string outcome;
    outcome = $sformatf("det_rst_n low from %0.3f to %0.3f ns and from %0.3f to %0.3f ns", first_fell_at,
                        first_rose_at, pulse_fell_at, pulse_rose_at);
    if (!pulse_acked) begin
      return $sformatf("%s, no csr_ack", outcome);
    end
    return $sformatf("%s, csr_ack at %0.3f ns, %0.1f ns after det_rst_n rose again, %s %0d, expected %0d",
                     outcome, pulse_ack_at, pulse_ack_at - pulse_rose_at, write ? "reads" : "returns",
                     pulse_value, expected);
  endfunction

  // ==========================================================================
  // Reported accesses met by a second reset
  // ==========================================================================

  function automatic longint common_multiple(longint first, longint second);
    longint a;
    longint b;
    longint rest;
    a = first;
    b = second;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return first / a * second;
  endfunction

  // The bench is past the reported times when these points run. Move each
  // case by a whole number of periods of both clocks, so that both keep
  // their phase to the reported edges.
  function automatic realtime replay_shift(realtime first_fall);
    longint  det_ps;
    longint  repeat_ps;
    realtime earliest;
    det_ps    = longint'($rtoi(2000.0 * det_half + 0.5));
    repeat_ps = common_multiple(det_ps, longint'($rtoi(1000.0 * reg_period_ns + 0.5)));
    earliest  = $realtime + LEAD_CYCLES * reg_period_ns;
    if (first_fall >= earliest) begin
      return 0.0;
    end
    return $ceil((earliest - first_fall) * 1000.0 / repeat_ps) * repeat_ps / 1000.0;
  endfunction

  task automatic second_replay(input int number, input string report, input logic [15:0] addr,
                               input logic [31:0] data, input realtime first_fall, input realtime first_rise,
                               input realtime raise_at, input realtime second_fall,
                               input realtime second_rise);
    int      errors_before;
    realtime shift;
    point_label   = $sformatf("point %0d", number);
    errors_before = error_count;
    shift         = replay_shift(first_fall);
    second_pulse_access(1'b1, addr, data, first_fall + shift, first_rise + shift, raise_at + shift,
                        second_fall + shift, second_rise + shift);
    report_point(number, $sformatf("%s write of %0d to %s, shifted by %0d reg_clk cycles (%0.3f ns), raised at %0.3f ns, %0.2f reg_clk cycles after det_rst_n rose, %s",
                                   report, data, register_name(addr), $rtoi(shift / reg_period_ns + 0.5), shift,
                                   pulse_raised_at, (pulse_raised_at - first_rose_at) / reg_period_ns,
                                   second_outcome(1'b1, reset_value(addr))), errors_before);
  endtask

  // ==========================================================================
  // Second reset sweep
  // ==========================================================================

  // Latest second fall. The reg side raises the request across no earlier
  // than cross_edge edges after it takes the access, and no earlier than
  // the second edge after the first one that can see cross_idle high. The
  // det side stays in start-up for 32 det_clk cycles after release, and
  // captures an access two det_clk edges after the request goes across at
  // the earliest, so a fall up to that edge finds the access not done.
  function automatic realtime latest_fall(realtime base, realtime rise_at, realtime raise_at, real phase);
    realtime idle_at;
    realtime idle_edge;
    realtime cross_at;
    idle_at   = rise_at + STARTUP_CYCLES * period_ns;
    idle_edge = base + ($floor((idle_at - base) / reg_period_ns) + 1.0) * reg_period_ns;
    cross_at  = raise_at - phase + cross_edge * reg_period_ns;
    idle_edge = idle_edge + IDLE_EDGES * reg_period_ns;
    return (cross_at > idle_edge ? cross_at : idle_edge) - LAST_MARGIN;
  endfunction

  // Sweep totals of one point
  int  sweep_first_min;
  int  sweep_first_max;
  int  sweep_second_min;
  int  sweep_second_max;
  real sweep_delay_min;
  real sweep_delay_max;
  real sweep_offset_min;
  real sweep_offset_max;
  real sweep_ack_min;
  real sweep_ack_max;

  task automatic sweep_reset();
    sweep_first_min  = MAX_PULSE;
    sweep_first_max  = 0;
    sweep_second_min = MAX_PULSE;
    sweep_second_max = 0;
    sweep_delay_min  = 1.0e9;
    sweep_delay_max  = 0.0;
    sweep_offset_min = 1.0e9;
    sweep_offset_max = 0.0;
    sweep_ack_min    = 1.0e9;
    sweep_ack_max    = 0.0;
  endtask

  task automatic sweep_note(int first_cycles, int second_cycles);
    real delay;
    real offset;
    delay            = (pulse_raised_at - first_rose_at) / reg_period_ns;
    offset           = pulse_fell_at - pulse_raised_at;
    sweep_first_min  = first_cycles < sweep_first_min ? first_cycles : sweep_first_min;
    sweep_first_max  = first_cycles > sweep_first_max ? first_cycles : sweep_first_max;
    sweep_second_min = second_cycles < sweep_second_min ? second_cycles : sweep_second_min;
    sweep_second_max = second_cycles > sweep_second_max ? second_cycles : sweep_second_max;
    sweep_delay_min  = delay < sweep_delay_min ? delay : sweep_delay_min;
    sweep_delay_max  = delay > sweep_delay_max ? delay : sweep_delay_max;
    sweep_offset_min = offset < sweep_offset_min ? offset : sweep_offset_min;
    sweep_offset_max = offset > sweep_offset_max ? offset : sweep_offset_max;
    if (pulse_acked) begin
      sweep_ack_min = pulse_ack_at - pulse_rose_at < sweep_ack_min ? pulse_ack_at - pulse_rose_at : sweep_ack_min;
      sweep_ack_max = pulse_ack_at - pulse_rose_at > sweep_ack_max ? pulse_ack_at - pulse_rose_at : sweep_ack_max;
    end
  endtask

  // One case. The first reset rises rise_phase after a reg_clk edge and the
  // access is raised raise_phase after the edge that lies edges cycles on.
  task automatic second_case(input bit write, input int number, input int edges, input real rise_at_phase,
                             input real raise_at_phase, input int fraction, output bit failed);
    int          errors_before;
    int          first_cycles;
    int          second_cycles;
    logic [15:0] addr;
    logic [31:0] data;
    realtime     base;
    realtime     rise_at;
    realtime     raise_at;
    realtime     latest;
    realtime     fall_at;
    errors_before = error_count;
    first_cycles  = 1 + (number * 7) % MAX_PULSE;
    second_cycles = 1 + (number * 13 + 4) % MAX_PULSE;
    addr          = sweep_register(number);
    data          = written_value(addr, number);

    // Case times
    @(posedge reg_clk);
    base     = $realtime;
    rise_at  = base + (2 + $ceil(first_cycles * period_ns / reg_period_ns)) * reg_period_ns + rise_at_phase;
    raise_at = rise_at - rise_at_phase + edges * reg_period_ns + raise_at_phase;
    latest   = latest_fall(base, rise_at, raise_at, raise_at_phase);
    fall_at  = raise_at + FIRST_MARGIN + (latest - raise_at - FIRST_MARGIN) * fraction / (FRACTIONS - 1);

    case_label = $sformatf("%s of %s, det_rst_n low %0d det_clk cycles, raised %0.2f ns after reg_clk rose and %0.2f reg_clk cycles after det_rst_n rose, low again %0d det_clk cycles from %0.3f ns after csr_req",
                           write ? "write" : "read", register_name(addr), first_cycles, raise_at_phase,
                           (raise_at - rise_at) / reg_period_ns, second_cycles, fall_at - raise_at);
    second_pulse_access(write, addr, data, rise_at - first_cycles * period_ns, rise_at, raise_at, fall_at,
                        fall_at + second_cycles * period_ns);
    case_label = "";
    case_count++;
    sweep_note(first_cycles, second_cycles);
    failed = error_count != errors_before;
  endtask

  // Accesses raised in one band of delays after the first reset
  task automatic second_group(input bit write, input int band);
    int  number;
    int  errors_before;
    int  failing;
    int  cases;
    bit  failed;
    real delay;
    number        = SECOND_FIRST + SECOND_REPLAYS + 2 * band + write;
    point_label   = $sformatf("point %0d", number);
    errors_before = error_count;
    failing       = 0;
    cases         = 0;
    sweep_reset();
    for (int edges = MIN_EDGES; edges <= MAX_EDGES; edges++) begin
      foreach (rise_phase[i]) begin
        foreach (raise_phase[j]) begin
          delay = edges + (raise_phase[j] - rise_phase[i]) / reg_period_ns;
          if (delay < MIN_DELAY || delay > MAX_DELAY || delay < second_band[band]
              || (band < SECOND_BANDS - 1 ? delay >= second_band[band + 1] : delay > second_band[band + 1])) begin
            continue;
          end
          for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
            second_case(write, case_count, edges, rise_phase[i], raise_phase[j], fraction, failed);
            failing += failed;
            cases++;
          end
        end
      end
    end
    report_point(number, $sformatf("%s, %0d cases raised %0.2f to %0.2f reg_clk cycles after a det_rst_n pulse of %0d to %0d det_clk cycles rose, det_rst_n low again %0d to %0d det_clk cycles from %0.3f to %0.3f ns after csr_req, csr_ack %0.1f to %0.1f ns after det_rst_n rose again, %0d failing",
                                   write ? "write" : "read", cases, sweep_delay_min, sweep_delay_max,
                                   sweep_first_min, sweep_first_max, sweep_second_min, sweep_second_max,
                                   sweep_offset_min, sweep_offset_max, sweep_ack_min, sweep_ack_max, failing),
                 errors_before);
  endtask

  // ==========================================================================
  // Dropped accesses in one reg_clk reset period
  // ==========================================================================

  // Each case pulses reg_rst_n and then drops two accesses, with plain
  // accesses between them. For the second drop the reg side must again see
  // cross_live fall and rise before it acknowledges. The second pulse is
  // long and falls while the reg side still sees the det side live, so an
  // acknowledge taken from the first drop comes inside it.
  localparam int  PAIR_POINT      = SECOND_FIRST + SECOND_POINTS;
  localparam int  SETTLE_CYCLES   = 8;
  localparam int  PAIR_EDGES      = 3;
  localparam real PAIR_RISE_PHASE = 0.5;
  localparam int  PAIR_LOW        = 10;
  localparam int  LATE_FALLS      = 12;
  localparam real LATE_STEP       = 1.0;
  localparam real LATE_FIRST      = 0.1;

  real pair_phase [4] = '{0.25, 1.5, 2.75, 4.0};
  real pair_lead  [5] = '{0.25, 1.0, 1.75, 2.5, 3.25};
  int  pair_low   [4] = '{8, 15, 22, 30};
  int  late_low   [4] = '{30, 23, 16, 30};

  real pair_ack_min;
  real pair_ack_max;
  int  late_low_min;
  int  late_low_max;

  function automatic real pair_delay(real raise_phase);
    return PAIR_EDGES + (raise_phase - PAIR_RISE_PHASE) / reg_period_ns;
  endfunction

  // Second access outcome
  task automatic pair_note();
    if (pulse_acked) begin
      pair_ack_min = pulse_ack_at - pulse_rose_at < pair_ack_min ? pulse_ack_at - pulse_rose_at : pair_ack_min;
      pair_ack_max = pulse_ack_at - pulse_rose_at > pair_ack_max ? pulse_ack_at - pulse_rose_at : pair_ack_max;
    end
  endtask

  // Det side back and idle
  task automatic pair_back(input logic [15:0] addr, input int number);
    int          cycles;
    logic [31:0] held;
    held       = held_value(addr, number);
    cycles     = 0;
    case_label = $sformatf("write and read of %s after the first drop", register_name(addr));
    while ($realtime < pulse_rose_at + SETTLE_CYCLES * reg_period_ns) begin
      @(posedge reg_clk);
    end
    control_access(1'b1, addr, held, control_phase[1], det_ack_cycle, '0, cycles);
    control_access(1'b0, addr, '0, control_phase[1], det_ack_cycle, held, cycles);
    case_label = "";
    repeat (QUIET_CYCLES) @(posedge reg_clk);
  endtask

  // Both accesses raised with the det side idle
  task automatic pair_idle_case(input int number, input real phase, input real lead, input int low_cycles,
                                output bit failed);
    int          errors_before;
    bit          write;
    logic [15:0] first_addr;
    logic [15:0] second_addr;
    int          first_low;
    real         first_phase;
    real         first_offset;
    real         offset;
    errors_before = error_count;
    write         = number % 2;
    first_addr    = sweep_register(number / 2);
    second_addr   = sweep_register(number / 2 + 3);
    first_low     = 1 + number % MAX_LOW;
    first_phase   = RAISE_STEP * (1 + number % PHASES);
    first_offset  = OFFSET_STEP * (1 + (number / PHASES) % OFFSETS);
    offset        = reg_period_ns - phase - lead;

    // Fresh reg side
    case_label = "";
    bring_up();
    host_write(first_addr, held_value(first_addr, number));
    expect_read(first_addr, held_value(first_addr, number), "before the case");

    // First drop
    case_label = $sformatf("first %s of %s raised %0.2f ns after reg_clk rose, det_rst_n low %0d det_clk cycles from %0.2f ns after csr_req",
                           write ? "write" : "read", register_name(first_addr), first_phase, first_low,
                           first_offset);
    pulse_access(write, first_addr, written_value(first_addr, number), 0.0, first_phase, first_offset,
                 first_low * period_ns);

    pair_back(second_addr, number);

    // Second drop
    case_label = $sformatf("second %s of %s raised %0.2f ns after reg_clk rose, det_rst_n low %0d det_clk cycles from %0.2f ns after csr_req, %0.2f ns before the next reg_clk edge",
                           write ? "write" : "read", register_name(second_addr), phase, low_cycles, offset,
                           lead);
    pulse_access(write, second_addr, written_value(second_addr, number), 0.0, phase, offset,
                 low_cycles * period_ns);
    pair_note();
    case_label = "";
    case_count++;
    failed = error_count != errors_before;
  endtask

  // Access raised in a start-up, then a second pulse
  task automatic late_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             input real raise_phase, input bit late, input real lead, input int low_cycles,
                             input string order);
    realtime base;
    realtime rise_at;
    realtime raise_at;
    realtime latest;
    realtime fall_at;

    @(posedge reg_clk);
    base     = $realtime;
    rise_at  = base + (2 + $ceil(PAIR_LOW * period_ns / reg_period_ns)) * reg_period_ns + PAIR_RISE_PHASE;
    raise_at = rise_at - PAIR_RISE_PHASE + PAIR_EDGES * reg_period_ns + raise_phase;
    latest   = latest_fall(base, rise_at, raise_at, raise_phase);
    fall_at  = late ? latest - lead : raise_at + FIRST_MARGIN;
    if (fall_at < raise_at + FIRST_MARGIN) begin
      fall_at = raise_at + FIRST_MARGIN;
    end

    case_label = $sformatf("%s %s of %s raised %0.2f reg_clk cycles after a det_rst_n pulse of %0d det_clk cycles rose, low again %0d det_clk cycles from %0.3f ns after csr_req",
                           order, write ? "write" : "read", register_name(addr),
                           (raise_at - rise_at) / reg_period_ns, PAIR_LOW, low_cycles, fall_at - raise_at);
    second_pulse_access(write, addr, data, rise_at - PAIR_LOW * period_ns, rise_at, raise_at, fall_at,
                        fall_at + low_cycles * period_ns);
  endtask

  // Revision B raises an access across at once when it sees the det side
  // idle, so there only an access raised in a start-up waits in PENDING and
  // can be dropped by the reg side. The second pulse falls as the start-up
  // ends, while the reg side still sees cross_live high.
  task automatic pair_late_case(input int number, input real raise_phase, input real lead,
                                input int low_cycles, output bit failed);
    int          errors_before;
    bit          write;
    logic [15:0] first_addr;
    logic [15:0] second_addr;
    errors_before = error_count;
    write         = number % 2;
    first_addr    = sweep_register(number / 2);
    second_addr   = sweep_register(number / 2 + 3);

    // Fresh reg side
    case_label = "";
    bring_up();

    late_access(write, first_addr, written_value(first_addr, number), raise_phase, 1'b0, 0.0, PAIR_LOW, "first");
    pair_back(second_addr, number);
    late_access(write, second_addr, written_value(second_addr, number), raise_phase, 1'b1, lead, low_cycles,
                "second");
    pair_note();
    case_label = "";
    case_count++;
    failed = error_count != errors_before;
  endtask

  task automatic pair_point();
    int  errors_before;
    int  failing;
    int  idle_cases;
    int  late_cases;
    bit  failed;
    point_label   = $sformatf("point %0d", PAIR_POINT);
    errors_before = error_count;
    failing       = 0;
    idle_cases    = 0;
    late_cases    = 0;
    pair_ack_min  = 1.0e9;
    pair_ack_max  = 0.0;

    foreach (pair_phase[i]) begin
      foreach (pair_lead[j]) begin
        foreach (pair_low[k]) begin
          pair_idle_case(case_count, pair_phase[i], pair_lead[j], pair_low[k], failed);
          failing += failed;
          idle_cases++;
        end
      end
    end

    late_low_min = MAX_PULSE;
    late_low_max = 0;
    foreach (pair_phase[i]) begin
      late_low_min = late_low[i] < late_low_min ? late_low[i] : late_low_min;
      late_low_max = late_low[i] > late_low_max ? late_low[i] : late_low_max;
      for (int j = 0; j < LATE_FALLS; j++) begin
        pair_late_case(case_count, pair_phase[i], LATE_FIRST + LATE_STEP * j, late_low[i], failed);
        failing += failed;
        late_cases++;
      end
    end

    report_point(PAIR_POINT, $sformatf("read and write, two dropped accesses after each reg_rst_n pulse, %0d cases with the second raised %0.2f to %0.2f ns after reg_clk rose and det_rst_n low %0d to %0d det_clk cycles from %0.2f to %0.2f ns before the next edge, %0d cases with both raised %0.2f to %0.2f reg_clk cycles after a det_rst_n pulse and the second low again %0d to %0d det_clk cycles from %0.2f to %0.2f ns before the latest fall, csr_ack %0.1f to %0.1f ns after the second det_rst_n rise, %0d failing",
                                       idle_cases, pair_phase[0], pair_phase[3], pair_low[0], pair_low[3],
                                       pair_lead[0], pair_lead[4], late_cases, pair_delay(pair_phase[0]),
                                       pair_delay(pair_phase[3]), late_low_min, late_low_max, LATE_FIRST,
                                       LATE_FIRST + LATE_STEP * (LATE_FALLS - 1), pair_ack_min, pair_ack_max,
                                       failing), errors_before);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    // plusargs
    void'($value$plusargs("revision=%s", revision));
    if (revision != "base" && revision != "b") begin
      bench_error($sformatf("+revision=%s names no revision; use base or b", revision));
      end_run();
    end
    det_ack_cycle = revision == "b" ? DET_ACK_CYCLE_B : DET_ACK_CYCLE;
    cross_edge    = revision == "b" ? CROSS_EDGE_B : CROSS_EDGE;

    bring_up();
    armed = 1'b1;

    reported_read();
    reported_write();
    reported_revb_write();
    control_det();
    control_reg();
    for (int low_cycles = 1; low_cycles <= MAX_LOW; low_cycles++) begin
      sweep_group(1'b0, low_cycles);
      sweep_group(1'b1, low_cycles);
    end
    second_replay(SECOND_FIRST, "reported base", addr_offset(3), BASE_SECOND_DATA, BASE_FIRST_FALL,
                  BASE_FIRST_RISE, BASE_RAISE, BASE_SECOND_FALL, BASE_SECOND_RISE);
    second_replay(SECOND_FIRST + 1, "reported revision B", addr_offset(2), REVB_SECOND_DATA, REVB_FIRST_FALL,
                  REVB_FIRST_RISE, REVB_RAISE, REVB_SECOND_FALL, REVB_SECOND_RISE);
    for (int band = 0; band < SECOND_BANDS; band++) begin
      second_group(1'b0, band);
      second_group(1'b1, band);
    end
    pair_point();

    $display("run revision %s: %0d points, %0d cases, det_clk %0.3f ns, %0.1f us", revision,
             PAIR_POINT, case_count, period_ns, $realtime / 1000.0);
    end_run();
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    bench_error("watchdog: run longer than 2 ms");
    end_run();
  end

endmodule
