// ============================================================================
// register_map_tb.sv -- register map and access lengths of the port
// ============================================================================

module register_map_tb;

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
  // Register map
  // ==========================================================================

  // csr_addr[7:4] names sixteen engine blocks. Blocks LANES to 14 are
  // unmapped, and block 15 holds the broadcast addresses.
  localparam int ENGINE_BLOCKS = 16;

  // The cycle of csr_ack, counted from cycle 0 in which csr_req rises, and
  // the cycles from csr_ack to the next possible request, with the host
  // answering at once
  localparam int REG_ACK_CYCLE   = 1;
  localparam int DET_ACK_CYCLE   = 5;
  localparam int DET_ACK_CYCLE_B = 4;
  localparam int ACCESS_TAIL     = 2;
  localparam int ACK_LIMIT       = 200;
  localparam int HOLD_CYCLES     = 6;

  localparam logic [31:0] ONES          = 32'hFFFF_FFFF;
  localparam logic [31:0] TRACK_OFF     = 32'hFFFF_FFFE;
  localparam logic [31:0] OFFSET_FILL   = 32'hFFFF_FFC0;
  localparam logic [5:0]  OFFSET_SHARED = 6'd21;

  // Values kept apart from each other, from the reset value, from
  // OFFSET_SHARED and from the 63 that an all-ones write leaves.
  logic [5:0] engine_offset  [LANES] = '{6'd5, 6'd18, 6'd40, 6'd51};
  logic [5:0] cadence_offset [LANES] = '{6'd12, 6'd33, 6'd47, 6'd60};

  // Unmapped addresses outside the first two words of engine blocks: next to
  // ID, PORT_STATUS and DET_STATUS, the third and fourth words of mapped
  // and unmapped blocks, unaligned addresses, and the mapped low bytes with
  // other bits of csr_addr[15:8] set.
  localparam int OTHER_COUNT = 40;

  logic [15:0] other_addr [OTHER_COUNT] = '{
    16'h0001, 16'h0002, 16'h0003, 16'h0008, 16'h000C, 16'h0014, 16'h0018, 16'h0020,
    16'h0040, 16'h0080, 16'h00F0, 16'h00F4, 16'h0101, 16'h0102, 16'h0105, 16'h0108,
    16'h010C, 16'h0138, 16'h013C, 16'h0148, 16'h0188, 16'h01F8, 16'h01FC, 16'h0200,
    16'h0204, 16'h0210, 16'h0300, 16'h0314, 16'h0500, 16'h0904, 16'h1120, 16'h2134,
    16'h41F0, 16'h81F4, 16'h8000, 16'h8004, 16'h8010, 16'hFF00, 16'hFFF0, 16'hFFFC
  };

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string   revision      = "";
  string   check_label   = "";
  int      check_count   = 0;
  int      check_errors  = 0;
  int      error_count   = 0;
  bit      armed         = 1'b0;
  int      ack_total     = 0;
  bit      ack_before    = 1'b0;
  int      ack_cycle     = 0;
  int      det_ack_cycle = DET_ACK_CYCLE;

  logic [31:0] read_value = '0;

  function automatic void bench_error(string message);
    error_count++;
    if (check_label == "") begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end else begin
      $display("ERROR at %0.3f ns: %s: %s", $realtime, check_label, message);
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

  function automatic void check_begin(string label);
    check_count++;
    check_label  = label;
    check_errors = error_count;
  endfunction

  function automatic void check_end(string summary);
    $display("check %0d: %s, %s, %s", check_count, check_label, summary,
             error_count == check_errors ? "pass" : "fail");
    check_label = "";
  endfunction

  function automatic string register_name(logic [15:0] addr);
    case (addr)
      ADDR_ID:          return "ID";
      ADDR_PORT_STATUS: return "PORT_STATUS";
      ADDR_DET_STATUS:  return "DET_STATUS";
      ADDR_TRACK_ALL:   return "TRACK_CTRL broadcast";
      ADDR_OFFSET_ALL:  return "INIT_OFFSET broadcast";
      default:          ;
    endcase
    for (int k = 0; k < LANES; k++) begin
      if (addr == addr_track(k)) begin
        return $sformatf("TRACK_CTRL %0d", k);
      end
      if (addr == addr_offset(k)) begin
        return $sformatf("INIT_OFFSET %0d", k);
      end
    end
    return $sformatf("%04h", addr);
  endfunction

  // ==========================================================================
  // Sector
  // ==========================================================================

  // Four shares of one window each, terminated, with a priori input. One
  // a priori beat carries a wrong step index, so that DET_STATUS holds a
  // flag that a stray write of ones would clear.
  localparam int SECTOR_BEATS   = WINDOW;
  localparam int CTL_LANE_LAST  = CTL_LANE_VALID + 4;
  localparam int CTL_TERMINATED = 123;
  localparam int STEP_ERROR     = 20;
  localparam int DRAIN_LIMIT    = 2000;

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
  // from the ready they saw there.
  bit sources_on     = 1'b0;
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
      smp_valid      = sources_on && smp_beat < SECTOR_BEATS;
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
      apr_valid      = sources_on && apr_beat < SECTOR_BEATS;
      apr_step       = apr_beat == STEP_ERROR ? 16'(apr_beat + 1) : 16'(apr_beat);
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

  // One access, raised at the falling edge of reg_clk where the caller
  // stands. The host lowers csr_req one falling edge after the one that sees
  // csr_ack, or hold edges later, and returns at the next falling edge,
  // where the next request may rise. A det access expects csr_ack in the
  // revision's det-domain cycle, any other in the reg-domain cycle.
  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             input bit det, output logic [31:0] value, input int hold = 0);
    string access;
    int    acks;
    int    expected;
    access    = $sformatf("%s of %s", write ? "write" : "read", register_name(addr));
    acks      = ack_total;
    expected  = det ? det_ack_cycle : REG_ACK_CYCLE;
    value     = 'x;
    ack_cycle = 0;
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = write ? data : 32'h5A5A_A5A5;

    for (int cycles = 1; cycles <= ACK_LIMIT; cycles++) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        ack_cycle = cycles;
        value     = csr_rdata;
        break;
      end
    end
    if (ack_cycle == 0) begin
      bench_error($sformatf("no csr_ack for the %s after %0d reg_clk cycles", access, ACK_LIMIT));
    end else if (ack_cycle != expected) begin
      bench_error($sformatf("%s: csr_ack in cycle %0d, expected %0d from the %s domain", access, ack_cycle,
                            expected, det ? "det" : "reg"));
    end

    // release
    repeat (1 + hold) @(negedge reg_clk);
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = 16'hFFFF;
    @(negedge reg_clk);
    if (ack_cycle != 0 && ack_total - acks != 1) begin
      bench_error($sformatf("%0d acknowledges for the %s", ack_total - acks, access));
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input bit det, input logic [31:0] expected,
                             input string when);
    logic [31:0] value;
    host_access(1'b0, addr, '0, det, value);
    read_value = value;
    if (ack_cycle != 0 && value !== expected) begin
      bench_error($sformatf("%s reads %08h %s, expected %08h", register_name(addr), value, when, expected));
    end
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data, input bit det);
    logic [31:0] value;
    host_access(1'b1, addr, data, det, value);
  endtask

  // ==========================================================================
  // Expected register contents
  // ==========================================================================

  logic [31:0] track_model  [LANES];
  logic [31:0] offset_model [LANES];
  logic [31:0] status_model = '0;

  function automatic void model_reset();
    for (int k = 0; k < LANES; k++) begin
      track_model[k]  = {31'd0, TRACK_RESET};
      offset_model[k] = {26'd0, OFFSET_RESET};
    end
    status_model = '0;
  endfunction

  // A register that reads wrong is expected at the value read from then on,
  // so that a fault fails the check that caused it and not every later one.
  function automatic logic [31:0] as_read(logic [31:0] model);
    return ack_cycle != 0 && !$isunknown(read_value) ? read_value : model;
  endfunction

  // Every readable mapped register against the model
  task automatic check_mapped(input string when);
    expect_read(ADDR_ID, 1'b0, ID_VALUE, when);
    expect_read(ADDR_PORT_STATUS, 1'b0, 32'd0, when);
    expect_read(ADDR_DET_STATUS, 1'b1, status_model, when);
    status_model = as_read(status_model);
    for (int k = 0; k < LANES; k++) begin
      expect_read(addr_track(k), 1'b1, track_model[k], when);
      track_model[k] = as_read(track_model[k]);
      expect_read(addr_offset(k), 1'b1, offset_model[k], when);
      offset_model[k] = as_read(offset_model[k]);
    end
  endtask

  // An unmapped address: a write of ones changes no mapped register, and a
  // read returns zero, both from the reg domain.
  task automatic check_unmapped(input logic [15:0] addr);
    host_write(addr, ONES, 1'b0);
    expect_read(addr, 1'b0, 32'd0, "after a write of ones");
    check_mapped($sformatf("after the write of %04h", addr));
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
    sources_on = 1'b0;
    settle();
    det_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge det_clk);
    settle();
    det_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    model_reset();
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_id();
    check_begin("ID");
    expect_read(ADDR_ID, 1'b0, ID_VALUE, "with both domains running");
    check_end($sformatf("reads %08h with csr_ack in cycle %0d", ID_VALUE, REG_ACK_CYCLE));
  endtask

  // Returns at the falling edge of reg_clk before the first rising edge
  // later than span ns after since, which takes a request raised there.
  task automatic wait_past(input realtime since, input real span);
    @(negedge reg_clk);
    while ($realtime + reg_period_ns / 2.0 <= since + span) begin
      @(negedge reg_clk);
    end
  endtask

  // PORT_STATUS is read at the first edge past its bound of 4 det_clk and
  // 3 reg_clk cycles after each edge of det_rst_n.
  task automatic check_port_status();
    realtime edge_at;
    real     bound;
    check_begin("PORT_STATUS");
    bound = 4.0 * period_ns + 3.0 * reg_period_ns;
    expect_read(ADDR_PORT_STATUS, 1'b0, 32'd0, "with det_clk running");

    // det_clk reset
    settle();
    det_rst_n = 1'b0;
    edge_at   = $realtime;
    wait_past(edge_at, bound);
    expect_read(ADDR_PORT_STATUS, 1'b0, 32'd1, "with det_clk in reset");
    expect_read(ADDR_ID, 1'b0, ID_VALUE, "with det_clk in reset");

    // release
    settle();
    det_rst_n = 1'b1;
    edge_at   = $realtime;
    wait_past(edge_at, bound);
    expect_read(ADDR_PORT_STATUS, 1'b0, 32'd0, "after det_clk reset");
    model_reset();

    // The det side holds cross_live low for 32 det_clk cycles after release,
    // so the next det-domain access keeps clear of that.
    repeat (8) @(negedge reg_clk);
    check_end($sformatf("reads 1 from %0.1f ns after det_rst_n falls and 0 from %0.1f ns after it rises, ID in reset",
                        bound, bound));
  endtask

  task automatic check_det_status();
    int cycles;
    check_begin("DET_STATUS");
    expect_read(ADDR_DET_STATUS, 1'b1, 32'd0, "after det_clk reset");

    // One sector
    sources_on = 1'b1;
    cycles     = 0;
    while ((ext_beats < SECTOR_BEATS || smp_beat < SECTOR_BEATS || apr_beat < SECTOR_BEATS)
           && cycles < DRAIN_LIMIT) begin
      @(posedge det_clk);
      cycles++;
    end
    if (cycles == DRAIN_LIMIT) begin
      bench_error($sformatf("sector not finished after %0d det_clk cycles: %0d sample, %0d a priori and %0d extrinsic beats",
                            DRAIN_LIMIT, smp_beat, apr_beat, ext_beats));
    end
    sources_on = 1'b0;
    repeat (20) @(posedge det_clk);
    @(negedge reg_clk);

    status_model = 32'h0001_0000 | STATUS_APR_STEP_ERR;
    expect_read(ADDR_DET_STATUS, 1'b1, status_model, "after a sector with an a priori step error");
    check_end($sformatf("reads 0 after reset and %08h after one sector with a step error", status_model));
  endtask

  task automatic check_reset_values();
    check_begin("reset values");
    check_mapped("after reset");
    check_end($sformatf("TRACK_CTRL %0d and INIT_OFFSET %0d in every engine", TRACK_RESET, OFFSET_RESET));
  endtask

  // Reserved bits are written as ones and read as zero.
  task automatic check_broadcast();
    check_begin("broadcast");
    host_write(ADDR_TRACK_ALL, TRACK_OFF, 1'b1);
    for (int k = 0; k < LANES; k++) begin
      track_model[k] = 32'd0;
    end
    check_mapped("after the TRACK_CTRL broadcast");
    host_write(ADDR_OFFSET_ALL, OFFSET_FILL | 32'(OFFSET_SHARED), 1'b1);
    for (int k = 0; k < LANES; k++) begin
      offset_model[k] = 32'(OFFSET_SHARED);
    end
    check_mapped("after the INIT_OFFSET broadcast");
    expect_read(ADDR_TRACK_ALL, 1'b1, 32'd0, "after the broadcasts");
    expect_read(ADDR_OFFSET_ALL, 1'b1, 32'd0, "after the broadcasts");
    check_end($sformatf("%04h and %04h write every engine and read zero", ADDR_TRACK_ALL, ADDR_OFFSET_ALL));
  endtask

  // Engine k's TRACK_CTRL is set while every other one is clear, and then
  // cleared again, so that a write landing in another engine shows.
  task automatic check_engine(input int k);
    check_begin($sformatf("engine %0d", k));
    host_write(addr_track(k), ONES, 1'b1);
    host_write(addr_offset(k), OFFSET_FILL | 32'(engine_offset[k]), 1'b1);
    track_model[k]  = 32'd1;
    offset_model[k] = 32'(engine_offset[k]);
    check_mapped($sformatf("after the writes of engine %0d", k));
    host_write(addr_track(k), TRACK_OFF, 1'b1);
    track_model[k] = 32'd0;
    check_mapped($sformatf("after TRACK_CTRL %0d was cleared", k));
    check_end($sformatf("%04h and %04h read back as written, other engines unchanged", addr_track(k),
                        addr_offset(k)));
  endtask

  task automatic check_unmapped_engine(input int k);
    check_begin($sformatf("engine %0d unmapped", k));
    check_unmapped(addr_track(k));
    check_unmapped(addr_offset(k));
    check_end($sformatf("%04h and %04h read zero, writes change nothing", addr_track(k), addr_offset(k)));
  endtask

  task automatic check_other_unmapped();
    check_begin("other unmapped");
    for (int i = 0; i < OTHER_COUNT; i++) begin
      check_unmapped(other_addr[i]);
    end
    check_end($sformatf("%0d addresses from %04h to %04h read zero, writes change nothing", OTHER_COUNT,
                        other_addr[0], other_addr[OTHER_COUNT - 1]));
  endtask

  // Four det-domain writes and four reg-domain reads back to back, then
  // requests held past csr_ack
  task automatic check_protocol();
    logic [31:0] value;
    realtime     started_at;
    int          write_cycles;
    int          read_cycles;
    check_begin("port protocol");

    // Four writes
    started_at = $realtime;
    for (int k = 0; k < LANES; k++) begin
      host_write(addr_offset(k), 32'(cadence_offset[k]), 1'b1);
      offset_model[k] = 32'(cadence_offset[k]);
    end
    write_cycles = $rtoi(($realtime - started_at) / reg_period_ns + 0.5);
    if (write_cycles != 4 * (det_ack_cycle + ACCESS_TAIL)) begin
      bench_error($sformatf("four writes take %0d reg_clk cycles, expected %0d", write_cycles,
                            4 * (det_ack_cycle + ACCESS_TAIL)));
    end

    // Four reads
    started_at = $realtime;
    expect_read(ADDR_ID, 1'b0, ID_VALUE, "in a run of four reads");
    expect_read(ADDR_PORT_STATUS, 1'b0, 32'd0, "in a run of four reads");
    expect_read(16'h0008, 1'b0, 32'd0, "in a run of four reads");
    expect_read(16'h0200, 1'b0, 32'd0, "in a run of four reads");
    read_cycles = $rtoi(($realtime - started_at) / reg_period_ns + 0.5);
    if (read_cycles != 4 * (REG_ACK_CYCLE + ACCESS_TAIL)) begin
      bench_error($sformatf("four reg-domain reads take %0d reg_clk cycles, expected %0d", read_cycles,
                            4 * (REG_ACK_CYCLE + ACCESS_TAIL)));
    end

    // Held requests
    host_access(1'b1, addr_track(2), ONES, 1'b1, value, HOLD_CYCLES);
    track_model[2] = 32'd1;
    host_access(1'b0, ADDR_ID, '0, 1'b0, value, HOLD_CYCLES);
    if (ack_cycle != 0 && value !== ID_VALUE) begin
      bench_error($sformatf("ID reads %08h with csr_req held, expected %08h", value, ID_VALUE));
    end
    host_access(1'b0, addr_offset(1), '0, 1'b1, value, HOLD_CYCLES);
    if (ack_cycle != 0 && value !== offset_model[1]) begin
      bench_error($sformatf("INIT_OFFSET 1 reads %08h with csr_req held, expected %08h", value, offset_model[1]));
    end
    check_mapped("after the run of writes");
    check_end($sformatf("four writes in %0.0f ns, four reg-domain reads in %0.0f ns, one csr_ack with csr_req held",
                        write_cycles * reg_period_ns, read_cycles * reg_period_ns));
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

    bring_up();
    armed = 1'b1;

    check_id();
    check_port_status();
    check_det_status();
    check_reset_values();
    check_broadcast();
    for (int k = 0; k < LANES; k++) begin
      check_engine(k);
    end
    for (int k = LANES; k < ENGINE_BLOCKS - 1; k++) begin
      check_unmapped_engine(k);
    end
    check_other_unmapped();
    check_protocol();

    $display("run revision %s: %0d checks, det_clk %0.3f ns", revision, check_count, period_ns);
    end_run();
  end

  // Watchdog
  initial begin
    #(200_000.0);
    bench_error("watchdog: run longer than 200 us");
    end_run();
  end

endmodule
