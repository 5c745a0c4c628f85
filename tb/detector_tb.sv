// ============================================================================
// detector_tb.sv -- self-checking top-level bench of the detector
// ============================================================================

module detector_tb;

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
  logic                   ext_ready = 1'b0;
  wire  [63:0]            ext_data;
  wire  [15:0]            ext_step;
  logic                   csr_req   = 1'b0;
  logic                   csr_write = 1'b0;
  logic [15:0]            csr_addr  = '0;
  logic [31:0]            csr_wdata = '0;
  wire                    csr_ack;
  wire  [31:0]            csr_rdata;
  logic                   scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      det_clk = ~det_clk;
    end
  end

  // Offset reg_clk by an odd number of picoseconds, so that at the nominal
  // period its edges never coincide with det_clk edges.
  initial begin
    #(1.701);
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
    .ext_ready (ext_ready),
    .ext_data  (ext_data),
    .ext_step  (ext_step),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string       test_name    = "workload";
  string       case_root    = "tests/cases";
  int unsigned seed         = 1;
  int          error_count  = 0;
  bit          checks_armed = 1'b0;
  longint      det_cycle    = 0;
  longint      reg_cycle    = 0;
  longint      det_reset_cycles = 0;
  longint      reg_reset_cycles = 0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (error_count == 200) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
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

  function automatic void abort_run(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    forever begin
      @(posedge det_clk);
      det_cycle++;
      det_reset_cycles += det_rst_n ? 0 : 1;
    end
  end

  initial begin
    forever begin
      @(posedge reg_clk);
      reg_cycle++;
      reg_reset_cycles += reg_rst_n ? 0 : 1;
    end
  end

  // Random streams
  localparam int STREAM_SAMPLE = 0;
  localparam int STREAM_APR    = 1;
  localparam int STREAM_EXT    = 2;
  localparam int STREAM_CODE   = 3;

  int unsigned random_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic int random_below(int stream, int limit);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return (limit <= 1) ? 0 : int'(x % limit);
  endfunction

  function automatic void seed_streams(int unsigned value);
    for (int i = 0; i < 4; i++) begin
      random_state[i] = (value + 1) * 32'h9E37_79B9 ^ (32'h1234_5678 + 32'(i) * 32'h0101_0101);
      if (random_state[i] == 0) begin
        random_state[i] = 32'h1;
      end
      void'(random_below(i, 2));
    end
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  bit [31:0]  case_counts  [0:3];
  bit [127:0] case_smp     [0:MAX_BEATS-1];
  bit [79:0]  case_apr     [0:MAX_BEATS-1];
  bit [79:0]  case_ext     [0:MAX_BEATS-1];
  bit [127:0] case_sectors [0:MAX_SECTORS-1];

  string     case_name = "";
  int        sector_total = 0;
  int        apr_used     = 0;
  int        ext_used     = 0;
  int        sector_smp_first [MAX_SECTORS];
  int        sector_smp_count [MAX_SECTORS];
  int        sector_apr_first [MAX_SECTORS];
  int        sector_ext_first [MAX_SECTORS];
  int        sector_ext_count [MAX_SECTORS];
  bit [31:0] sector_settings  [MAX_SECTORS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string files [5];
    int    smp_total;
    int    apr_total;
    int    ext_total;
    int    apr_next;

    folder = {case_root, "/", name};
    files = '{"counts", "smp", "apr", "ext", "sectors"};
    foreach (files[i]) begin
      if (!file_exists({folder, "/", files[i], ".memh"})) begin
        abort_run($sformatf("case file %s/%s.memh is missing", folder, files[i]));
      end
    end

    $readmemh({folder, "/counts.memh"}, case_counts);
    sector_total = int'(case_counts[0]);
    smp_total    = int'(case_counts[1]);
    apr_total    = int'(case_counts[2]);
    ext_total    = int'(case_counts[3]);
    if (sector_total < 1 || sector_total > MAX_SECTORS || smp_total > MAX_BEATS
        || apr_total > MAX_BEATS || ext_total > MAX_BEATS) begin
      abort_run($sformatf("case %s has counts %0d %0d %0d %0d beyond the bench's capacity",
                          name, sector_total, smp_total, apr_total, ext_total));
    end

    $readmemh({folder, "/smp.memh"}, case_smp);
    $readmemh({folder, "/apr.memh"}, case_apr);
    $readmemh({folder, "/ext.memh"}, case_ext);
    $readmemh({folder, "/sectors.memh"}, case_sectors);
    case_name = name;
    apr_used  = apr_total;
    ext_used  = ext_total;

    // Sector boundaries
    for (int s = 0; s < sector_total; s++) begin
      sector_ext_first[s] = int'(case_sectors[s][127:96]);
      sector_apr_first[s] = (case_sectors[s][95:64] == 32'hFFFF_FFFF) ? -1 : int'(case_sectors[s][95:64]);
      sector_smp_first[s] = int'(case_sectors[s][63:32]);
      sector_settings[s]  = case_sectors[s][31:0];
    end
    for (int s = 0; s < sector_total; s++) begin
      sector_smp_count[s] = ((s + 1 < sector_total) ? sector_smp_first[s + 1] : smp_total) - sector_smp_first[s];
      sector_ext_count[s] = ((s + 1 < sector_total) ? sector_ext_first[s + 1] : ext_total) - sector_ext_first[s];
    end

    // Consistency of the files
    for (int s = 0; s < sector_total; s++) begin
      bit [127:0] head;
      bit [127:0] tail;
      if (sector_smp_count[s] < 1 || sector_ext_count[s] < 1) begin
        abort_run($sformatf("case %s sector %0d has no sample or extrinsic beats", name, s));
      end
      head = case_smp[sector_smp_first[s]];
      tail = case_smp[sector_smp_first[s] + sector_smp_count[s] - 1];
      if (!head[CTL_FIRST] || !tail[CTL_LAST]) begin
        abort_run($sformatf("case %s sector %0d lacks its first or last marker", name, s));
      end
      if (head[CTL_NOAPR] != (sector_apr_first[s] < 0)) begin
        abort_run($sformatf("case %s sector %0d: noapr disagrees with its a priori index", name, s));
      end
      if (sector_apr_first[s] >= 0) begin
        apr_next = apr_total;
        for (int t = s + 1; t < sector_total; t++) begin
          if (sector_apr_first[t] >= 0) begin
            apr_next = sector_apr_first[t];
            break;
          end
        end
        if (apr_next - sector_apr_first[s] != sector_smp_count[s]) begin
          abort_run($sformatf("case %s sector %0d: %0d a priori beats for %0d sample beats",
                              name, s, apr_next - sector_apr_first[s], sector_smp_count[s]));
        end
      end
    end
    $display("case %s: %0d sectors, %0d sample, %0d a priori and %0d extrinsic beats",
             name, sector_total, smp_total, apr_total, ext_total);
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  job_t   jobs                    [MAX_JOBS];
  int     job_count = 0;
  int     job_smp_done            [MAX_JOBS];
  int     job_ext_done            [MAX_JOBS];
  int     job_settings_generation [MAX_JOBS];
  int     job_queued_generation   [MAX_JOBS];
  longint window_end_cycle        [MAX_JOBS][MAX_WINDOWS];
  int     window_latency          [MAX_JOBS][MAX_WINDOWS];

  function automatic int add_job(int sector, int hold_apr_for = -1);
    job_t job;
    int   index;
    if (job_count >= MAX_JOBS) begin
      abort_run("job table full");
    end
    index = job_count;
    job.sector       = sector;
    job.smp_first    = sector_smp_first[sector];
    job.smp_count    = sector_smp_count[sector];
    job.apr_first    = sector_apr_first[sector];
    job.ext_first    = sector_ext_first[sector];
    job.ext_count    = sector_ext_count[sector];
    job.settings     = sector_settings[sector];
    job.hold_apr_for = hold_apr_for;
    job.pause_beat   = -1;
    job.pause_cycles = 0;
    job.dropped      = 1'b0;
    job.record       = 1'b0;
    job.replay       = 1'b0;
    jobs[index]                    = job;
    job_smp_done[index]            = 0;
    job_ext_done[index]            = 0;
    job_settings_generation[index] = -1;
    job_queued_generation[index]   = -1;
    for (int v = 0; v < MAX_WINDOWS; v++) begin
      window_end_cycle[index][v] = -1;
      window_latency[index][v]   = -1;
    end
    job_count++;
    return index;
  endfunction

  function automatic int add_sectors(int first, int last);
    int index;
    index = job_count;
    for (int s = first; s <= last; s++) begin
      void'(add_job(s));
    end
    return index;
  endfunction

  // A priori encodings of one effective LLR: the LLR itself, with -32 read
  // as -31, an erase flag for 0, or a known flag for 31 and -31
  function automatic int encoding_count(int value);
    if (value == 0 || value == 31) begin
      return 2;
    end
    return (value == -31) ? 3 : 1;
  endfunction

  function automatic bit [7:0] apr_encoding(int value, int choice);
    bit       flag;
    bit [5:0] llr;
    flag = random_below(STREAM_CODE, 2) == 1;
    llr  = 6'(random_below(STREAM_CODE, 32));
    if (choice == 1 && value == 0) begin
      return {flag, 1'b1, 6'(random_below(STREAM_CODE, 64))};
    end
    if (choice == 1 && value == 31) begin
      return {1'b1, 1'b0, llr};
    end
    if (choice == 1) begin
      return {1'b0, 1'b0, 6'b100000};
    end
    if (choice == 2) begin
      return {1'b1, 1'b0, 6'b100000 | llr};
    end
    return {1'b0, 1'b0, 6'(value)};
  endfunction

  // Effective LLRs, mostly -31
  function automatic int apr_value();
    int draw;
    draw = random_below(STREAM_CODE, 10);
    if (draw < 7) begin
      return -31;
    end
    if (draw < 9) begin
      return (draw == 7) ? 31 : 0;
    end
    return random_below(STREAM_CODE, 61) - 30;
  endfunction

  // The sector twice with a priori drawn by the bench. The first job records
  // its output; the second sends the same effective LLRs in other encodings
  // and must give the same output.
  function automatic void add_encoding_pair(int sector);
    int        count;
    int        first_apr;
    int        recorded;
    int        index;
    int        value;
    int        choices;
    int        choice [2];
    bit [7:0]  code;
    bit [79:0] word [2];

    count = sector_smp_count[sector];
    if (sector_apr_first[sector] < 0) begin
      abort_run($sformatf("case %s sector %0d has no a priori to encode", case_name, sector));
    end
    if (apr_used + 2 * count > MAX_BEATS || ext_used + sector_ext_count[sector] > MAX_BEATS) begin
      abort_run("no room for another pair of encodings");
    end

    // Two encodings of each step
    first_apr = apr_used;
    for (int i = 0; i < count; i++) begin
      for (int p = 0; p < 2; p++) begin
        word[p] = '0;
        word[p][79:64] = case_apr[sector_apr_first[sector] + i][79:64];
      end
      for (int k = 0; k < LANES; k++) begin
        for (int t = 0; t < 2; t++) begin
          value     = apr_value();
          choices   = encoding_count(value);
          choice[0] = random_below(STREAM_CODE, choices);
          choice[1] = (choice[0] + 1 + random_below(STREAM_CODE, choices - 1)) % choices;
          for (int p = 0; p < 2; p++) begin
            code = apr_encoding(value, choice[p]);
            word[p][16 * k + 6 * t +: 6] = code[5:0];
            word[p][16 * k + 12 + t]     = code[6];
            word[p][16 * k + 14 + t]     = code[7];
          end
        end
      end
      case_apr[first_apr + i]         = word[0];
      case_apr[first_apr + count + i] = word[1];
    end
    apr_used += 2 * count;

    // Steps and lane flags of the sector, data from the first job
    recorded = ext_used;
    for (int i = 0; i < sector_ext_count[sector]; i++) begin
      case_ext[recorded + i] = case_ext[sector_ext_first[sector] + i];
    end
    ext_used += sector_ext_count[sector];

    index = add_job(sector);
    jobs[index].apr_first = first_apr;
    jobs[index].ext_first = recorded;
    jobs[index].record    = 1'b1;
    index = add_job(sector);
    jobs[index].apr_first = first_apr + count;
    jobs[index].ext_first = recorded;
    jobs[index].replay    = 1'b1;
  endfunction

  function automatic bit job_complete(int job);
    return jobs[job].dropped || job_ext_done[job] >= jobs[job].ext_count;
  endfunction

  // ==========================================================================
  // Traffic policies
  // ==========================================================================

  int smp_gap_percent   = 0;
  int smp_gap_max       = 1;
  bit smp_sweep         = 1'b0;
  int smp_hold_job      = -1;
  int smp_hold_beat     = 0;
  int apr_gap_percent   = 0;
  int apr_gap_max       = 1;
  bit apr_sweep         = 1'b0;
  int apr_hold_job      = -1;
  int apr_hold_beat     = 0;
  int ext_low_percent   = 0;
  int ext_low_max       = 1;
  int ext_long_permille = 0;
  bit ext_sweep         = 1'b0;
  bit ext_hold          = 1'b0;
  int settings_delay    = 0;
  bit settings_readback = 1'b0;
  bit sequencer_hold    = 1'b0;

  function automatic void quiet_traffic();
    smp_gap_percent   = 0;
    smp_sweep         = 1'b0;
    smp_hold_job      = -1;
    apr_gap_percent   = 0;
    apr_sweep         = 1'b0;
    apr_hold_job      = -1;
    ext_low_percent   = 0;
    ext_long_permille = 0;
    ext_sweep         = 1'b0;
    ext_hold          = 1'b0;
    settings_delay    = 0;
  endfunction

  function automatic void busy_traffic();
    smp_gap_percent   = 6;
    smp_gap_max       = 4;
    smp_sweep         = 1'b1;
    apr_gap_percent   = 6;
    apr_gap_max       = 4;
    apr_sweep         = 1'b1;
    ext_low_percent   = 8;
    ext_low_max       = 6;
    ext_long_permille = 3;
    ext_sweep         = 1'b1;
  endfunction

  // A det_clk reset bumps the generation. Each process notices the change at
  // its next edge, after it has booked the transfer of the reset edge itself.
  int generation  = 0;
  int restart_job = -1;
  int resume_job  = 0;

  // ==========================================================================
  // Sample source
  // ==========================================================================

  int     smp_job          = 0;
  int     smp_beat         = 0;
  bit     smp_offering     = 1'b0;
  bit     smp_gap_decided  = 1'b0;
  int     smp_gap          = 0;
  bit     smp_ready_seen   = 1'b0;
  int     smp_generation   = 0;
  int     smp_windows      = 0;
  bit     smp_measure      = 1'b0;
  longint smp_first_cycle  = -1;
  longint smp_last_cycle   = -1;
  longint smp_stall_cycles = 0;
  longint valid_lane_steps = 0;
  int     samples_taken    = 0;
  int     first_beats_taken = 0;
  bit     expect_smp_dropped = 1'b0;
  longint pause_quiet_from = -1;
  longint pause_quiet_to   = -1;

  // Cycles after the start of a pause in which beats already in the skid
  // buffers and past the engines may still leave
  localparam int PAUSE_SETTLE = 24;

  function automatic int sample_gap(int job, int beat);
    int gap;
    int position;
    gap = 0;
    position = beat % WINDOW;
    if (beat == jobs[job].pause_beat) begin
      gap = jobs[job].pause_cycles;
      pause_quiet_from = det_cycle + longint'(PAUSE_SETTLE);
      pause_quiet_to   = det_cycle + longint'(gap);
    end
    if (smp_sweep) begin
      if (position == 0) begin
        smp_windows++;
      end
      if (position == smp_windows % WINDOW || position == (smp_windows + 32) % WINDOW) begin
        gap += 1 + random_below(STREAM_SAMPLE, 3);
      end
    end
    if (smp_gap_percent > 0 && random_below(STREAM_SAMPLE, 100) < smp_gap_percent) begin
      gap += 1 + random_below(STREAM_SAMPLE, smp_gap_max);
    end
    return gap;
  endfunction

  function automatic void book_sample(int job, int beat);
    bit [127:0] word;
    word = case_smp[jobs[job].smp_first + beat];
    samples_taken++;
    job_smp_done[job] = beat + 1;
    if (word[CTL_FIRST]) begin
      first_beats_taken++;
    end
    if (beat % WINDOW == WINDOW - 1 || beat == jobs[job].smp_count - 1) begin
      window_end_cycle[job][beat / WINDOW] = det_cycle;
    end
    if (smp_measure) begin
      if (smp_first_cycle < 0) begin
        smp_first_cycle = det_cycle;
      end
      smp_last_cycle = det_cycle;
      valid_lane_steps += $countones(word[CTL_LANE_VALID +: LANES]);
    end
  endfunction

  initial begin
    forever begin
      @(negedge det_clk);

      // Transfer at the last rising edge
      if (smp_offering && smp_ready_seen) begin
        book_sample(smp_job, smp_beat);
        smp_offering    = 1'b0;
        smp_gap_decided = 1'b0;
        smp_beat++;
        if (smp_beat >= jobs[smp_job].smp_count) begin
          smp_job++;
          smp_beat = 0;
        end
      end else if (smp_offering && smp_measure && smp_first_cycle >= 0) begin
        smp_stall_cycles++;
      end

      // Reset of the detector
      if (smp_generation != generation) begin
        smp_generation    = generation;
        first_beats_taken = 0;
        if (restart_job >= 0) begin
          smp_job         = restart_job;
          smp_beat        = 0;
          smp_offering    = 1'b0;
          smp_gap_decided = 1'b0;
          for (int j = restart_job; j < job_count; j++) begin
            job_smp_done[j] = 0;
          end
        end
        expect_smp_dropped = smp_job < job_count && smp_beat != 0;
      end

      // Next offer
      if (!smp_offering && smp_job < job_count) begin
        if (!smp_gap_decided) begin
          smp_gap         = sample_gap(smp_job, smp_beat);
          smp_gap_decided = 1'b1;
        end
        if (smp_gap > 0) begin
          smp_gap--;
        end else if (smp_job == smp_hold_job && smp_beat == smp_hold_beat) begin
          smp_offering = 1'b0;
        end else if (smp_beat != 0 || job_settings_generation[smp_job] == generation) begin
          smp_offering = 1'b1;
        end
      end

      smp_valid = smp_offering;
      if (smp_offering) begin
        smp_data = case_smp[jobs[smp_job].smp_first + smp_beat];
      end else begin
        smp_data = {$urandom, $urandom, $urandom, $urandom};
      end
      smp_ready_seen = smp_ready;
    end
  end

  // ==========================================================================
  // A priori source
  // ==========================================================================

  int apr_job          = 0;
  int apr_beat         = 0;
  bit apr_offering     = 1'b0;
  bit apr_gap_decided  = 1'b0;
  int apr_gap          = 0;
  bit apr_ready_seen   = 1'b0;
  int apr_generation   = 0;
  int apr_windows      = 0;
  int apr_taken        = 0;
  bit expect_apr_dropped = 1'b0;

  function automatic int next_apr_job(int job);
    int j;
    j = job;
    while (j < job_count && jobs[j].apr_first < 0) begin
      j++;
    end
    return j;
  endfunction

  function automatic int apriori_gap(int beat);
    int gap;
    int position;
    gap = 0;
    position = beat % WINDOW;
    if (apr_sweep) begin
      if (position == 0) begin
        apr_windows++;
      end
      if (position == (apr_windows + 16) % WINDOW || position == (apr_windows + 48) % WINDOW) begin
        gap += 1 + random_below(STREAM_APR, 3);
      end
    end
    if (apr_gap_percent > 0 && random_below(STREAM_APR, 100) < apr_gap_percent) begin
      gap += 1 + random_below(STREAM_APR, apr_gap_max);
    end
    return gap;
  endfunction

  function automatic bit apriori_released(int job, int beat);
    int hold;
    hold = jobs[job].hold_apr_for;
    if (job == apr_hold_job && beat == apr_hold_beat) begin
      return 1'b0;
    end
    if (beat == 0 && hold >= 0 && !job_complete(hold)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    bit [79:0] word;
    forever begin
      @(negedge det_clk);

      // Transfer at the last rising edge
      if (apr_offering && apr_ready_seen) begin
        apr_taken++;
        apr_offering    = 1'b0;
        apr_gap_decided = 1'b0;
        apr_beat++;
        if (apr_beat >= jobs[apr_job].smp_count) begin
          apr_job  = apr_job + 1;
          apr_beat = 0;
        end
      end

      // Reset of the detector
      if (apr_generation != generation) begin
        apr_generation = generation;
        if (restart_job >= 0) begin
          apr_job         = restart_job;
          apr_beat        = 0;
          apr_offering    = 1'b0;
          apr_gap_decided = 1'b0;
        end
        expect_apr_dropped = next_apr_job(apr_job) < job_count && apr_beat != 0;
      end

      // Next offer
      if (!apr_offering) begin
        if (apr_beat == 0) begin
          apr_job = next_apr_job(apr_job);
        end
        if (apr_job < job_count) begin
          if (!apr_gap_decided) begin
            apr_gap         = apriori_gap(apr_beat);
            apr_gap_decided = 1'b1;
          end
          if (apr_gap > 0) begin
            apr_gap--;
          end else if (apriori_released(apr_job, apr_beat)) begin
            apr_offering = 1'b1;
          end
        end
      end

      apr_valid = apr_offering;
      if (apr_offering) begin
        word     = case_apr[jobs[apr_job].apr_first + apr_beat];
        apr_step = word[79:64];
        apr_data = word[63:0];
      end else begin
        apr_step = 16'($urandom);
        apr_data = {$urandom, $urandom};
      end
      apr_ready_seen = apr_ready;
    end
  end

  // ==========================================================================
  // Extrinsic sink and checker
  // ==========================================================================

  int          ext_job          = 0;
  bit          ext_valid_seen   = 1'b0;
  bit          ext_ready_seen   = 1'b0;
  logic [63:0] ext_data_seen    = '0;
  logic [15:0] ext_step_seen    = '0;
  int          ext_generation   = 0;
  int          ext_low          = 0;
  int          ext_windows      = 0;
  int          ext_sweep_window = -1;
  bit [1:0]    ext_sweep_done   = '0;
  int          ext_checked      = 0;
  bit          latency_measure  = 1'b0;
  int          latency_max      = -1;
  longint      last_transfer_cycle = 0;

  function automatic void skip_finished_jobs();
    while (ext_job < job_count && job_complete(ext_job)) begin
      ext_job++;
    end
  endfunction

  function automatic string lane_list(bit [79:0] expected);
    string text;
    text = "";
    for (int k = 0; k < LANES; k++) begin
      if (expected[16 * k + 12]) begin
        text = {text, (text == "") ? "" : ",", $sformatf("%0d", k)};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic void check_extrinsic(logic [15:0] step, logic [63:0] data);
    bit [79:0] expected;
    int        beat;
    int        window;
    string     reference;
    skip_finished_jobs();
    if (ext_job >= job_count) begin
      bench_error($sformatf("unexpected extrinsic beat, step %0d, data %016h", step, data));
      return;
    end
    beat     = job_ext_done[ext_job];
    expected = case_ext[jobs[ext_job].ext_first + beat];
    if (step !== expected[79:64]) begin
      bench_error($sformatf("ext_step mismatch, lanes %s (engines), case %s sector %0d beat %0d: expected %0d, got %0d",
                            lane_list(expected), case_name, jobs[ext_job].sector, beat, expected[79:64], step));
    end
    if (jobs[ext_job].record) begin
      case_ext[jobs[ext_job].ext_first + beat][63:0] = data;
    end
    reference = "";
    if (jobs[ext_job].replay) begin
      reference = " (output of the first encoding)";
    end
    for (int k = 0; k < LANES && !jobs[ext_job].record; k++) begin
      if (data[16 * k +: 16] !== expected[16 * k +: 16]) begin
        bench_error($sformatf("ext_data mismatch, lane %0d (engine %0d), case %s sector %0d beat %0d step %0d: expected %04h%s, got %04h",
                              k, k, case_name, jobs[ext_job].sector, beat, expected[79:64], expected[16 * k +: 16],
                              reference, data[16 * k +: 16]));
      end
    end
    if (expected[69:64] == 6'd0) begin
      window = int'(expected[79:64]) / WINDOW;
      ext_windows++;
      if (window < MAX_WINDOWS && window_end_cycle[ext_job][window] >= 0) begin
        window_latency[ext_job][window] = int'(det_cycle - window_end_cycle[ext_job][window]);
        if (latency_measure && window_latency[ext_job][window] > latency_max) begin
          latency_max = window_latency[ext_job][window];
        end
      end
    end
    if (det_cycle > pause_quiet_from && det_cycle <= pause_quiet_to) begin
      bench_error($sformatf("extrinsic beat %0d cycles into a sample pause, case %s sector %0d step %0d; the rotation ran on",
                            int'(det_cycle - pause_quiet_from) + PAUSE_SETTLE, case_name, jobs[ext_job].sector, expected[79:64]));
    end
    ext_checked++;
    job_ext_done[ext_job] = beat + 1;
    skip_finished_jobs();
  endfunction

  function automatic int next_expected_position();
    skip_finished_jobs();
    if (ext_job >= job_count) begin
      return -1;
    end
    return int'(case_ext[jobs[ext_job].ext_first + job_ext_done[ext_job]][79:64]) % WINDOW;
  endfunction

  function automatic bit choose_ext_ready();
    int position;
    if (ext_hold) begin
      return 1'b0;
    end
    if (ext_low > 0) begin
      ext_low--;
      return 1'b0;
    end
    if (ext_long_permille > 0 && random_below(STREAM_EXT, 1000) < ext_long_permille) begin
      ext_low = 40 + random_below(STREAM_EXT, 160);
      return 1'b0;
    end
    if (ext_low_percent > 0 && random_below(STREAM_EXT, 100) < ext_low_percent) begin
      ext_low = random_below(STREAM_EXT, ext_low_max);
      return 1'b0;
    end
    if (ext_sweep) begin
      if (ext_sweep_window != ext_windows) begin
        ext_sweep_window = ext_windows;
        ext_sweep_done   = '0;
      end
      position = next_expected_position();
      if (position >= 0 && !ext_sweep_done[0] && position == ext_windows % WINDOW) begin
        ext_sweep_done[0] = 1'b1;
        ext_low = random_below(STREAM_EXT, 3);
        return 1'b0;
      end
      if (position >= 0 && !ext_sweep_done[1] && position == (ext_windows + 32) % WINDOW) begin
        ext_sweep_done[1] = 1'b1;
        ext_low = random_below(STREAM_EXT, 3);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    forever begin
      @(negedge det_clk);

      // Transfer at the last rising edge
      if (ext_valid_seen && ext_ready_seen) begin
        check_extrinsic(ext_step_seen, ext_data_seen);
      end

      // Reset of the detector
      if (ext_generation != generation) begin
        ext_generation = generation;
        for (int j = ext_job; j < resume_job && j < job_count; j++) begin
          if (!job_complete(j)) begin
            jobs[j].dropped = 1'b1;
          end
        end
        for (int j = resume_job; j < job_count; j++) begin
          job_ext_done[j] = 0;
        end
        ext_job = resume_job;
        ext_low = 0;
      end

      ext_ready      = checks_armed ? choose_ext_ready() : 1'b0;
      ext_valid_seen = ext_valid === 1'b1;
      ext_data_seen  = ext_data;
      ext_step_seen  = ext_step;
      ext_ready_seen = ext_ready;
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  bit det_reset_at_edge = 1'b1;
  bit reg_reset_at_edge = 1'b1;

  initial begin
    forever begin
      @(posedge det_clk);
      det_reset_at_edge = !det_rst_n;
    end
  end

  initial begin
    forever begin
      @(posedge reg_clk);
      reg_reset_at_edge = !reg_rst_n;
    end
  end

  // Outputs and transfers while det_clk is in reset
  initial begin
    forever begin
      @(negedge det_clk);
      if (checks_armed && !det_rst_n && det_reset_at_edge) begin
        if (smp_ready !== 1'b0 || apr_ready !== 1'b0 || ext_valid !== 1'b0) begin
          bench_error($sformatf("det_clk in reset but smp_ready %b, apr_ready %b, ext_valid %b",
                                smp_ready, apr_ready, ext_valid));
        end
      end
      if (smp_offering && smp_ready_seen || apr_offering && apr_ready_seen || ext_valid_seen && ext_ready_seen) begin
        last_transfer_cycle = det_cycle;
      end
    end
  end

  // Ready may only change at a rising edge, never with the valid that the
  // sources drive at the falling edge.
  initial begin
    bit [1:0] early;
    bit       running;
    forever begin
      @(posedge det_clk);
      #(period_ns / 10.0);
      early   = {smp_ready, apr_ready};
      running = det_rst_n;
      @(negedge det_clk);
      #(period_ns / 10.0);
      if (checks_armed && running && det_rst_n && {smp_ready, apr_ready} !== early) begin
        bench_error($sformatf("smp_ready or apr_ready changed between clock edges (%b to %b)",
                              early, {smp_ready, apr_ready}));
      end
    end
  end

  initial begin
    forever begin
      @(negedge reg_clk);
      if (checks_armed && !reg_rst_n && reg_reset_at_edge && csr_ack !== 1'b0) begin
        bench_error("csr_ack high while reg_clk is in reset");
      end
    end
  end

  property extrinsic_held;
    @(posedge det_clk) disable iff (!det_rst_n || !checks_armed)
      ext_valid && !ext_ready |=> ext_valid && $stable(ext_data) && $stable(ext_step);
  endproperty

  property det_outputs_known;
    @(posedge det_clk) disable iff (!det_rst_n || !checks_armed)
      !$isunknown({smp_ready, apr_ready, ext_valid});
  endproperty

  property extrinsic_known;
    @(posedge det_clk) disable iff (!det_rst_n || !checks_armed)
      ext_valid |-> !$isunknown({ext_step, ext_data});
  endproperty

  property acknowledge_single;
    @(posedge reg_clk) disable iff (!reg_rst_n || !checks_armed)
      csr_ack |=> !csr_ack;
  endproperty

  property acknowledge_requested;
    @(posedge reg_clk) disable iff (!reg_rst_n || !checks_armed)
      csr_ack |-> csr_req && !$isunknown(csr_rdata);
  endproperty

  property acknowledge_known;
    @(posedge reg_clk) disable iff (!reg_rst_n || !checks_armed)
      !$isunknown(csr_ack);
  endproperty

  assert property (extrinsic_held)
    else bench_error("extrinsic beat changed or withdrawn before it was taken");
  assert property (det_outputs_known)
    else bench_error("unknown value on smp_ready, apr_ready or ext_valid");
  assert property (extrinsic_known)
    else bench_error("unknown value in a valid extrinsic beat");
  assert property (acknowledge_single)
    else bench_error("csr_ack high for more than one cycle");
  assert property (acknowledge_requested)
    else bench_error("csr_ack without csr_req, or with unknown csr_rdata");
  assert property (acknowledge_known)
    else bench_error("unknown value on csr_ack");

  // ==========================================================================
  // Register host
  // ==========================================================================

  csr_op_t csr_queue   [$];
  csr_op_t staged_ops  [$];
  int      csr_pushed    = 0;
  int      csr_completed = 0;
  int      csr_accesses  = 0;
  bit      host_busy     = 1'b0;
  int      host_request_cycles = 0;
  realtime last_ack_time = 0.0;

  logic       model_track              [LANES];
  logic [5:0] model_offset             [LANES];
  logic       model_track_alternative  [LANES];
  logic [5:0] model_offset_alternative [LANES];
  bit         model_track_known        [LANES];
  bit         model_offset_known       [LANES];
  int         model_generation = 0;

  function automatic void model_reset_values();
    for (int k = 0; k < LANES; k++) begin
      model_track[k]              = TRACK_RESET;
      model_offset[k]             = OFFSET_RESET;
      model_track_alternative[k]  = TRACK_RESET;
      model_offset_alternative[k] = OFFSET_RESET;
      model_track_known[k]        = 1'b1;
      model_offset_known[k]       = 1'b1;
    end
  endfunction

  // After a det_clk reset the registers hold their reset values, unless an
  // access in flight lands after the reset, so nothing is known for sure.
  function automatic void model_follow_generation();
    if (model_generation != generation) begin
      model_generation = generation;
      model_reset_values();
      for (int k = 0; k < LANES; k++) begin
        model_track_known[k]  = 1'b0;
        model_offset_known[k] = 1'b0;
      end
    end
  endfunction

  function automatic void model_write(logic [15:0] addr, logic [31:0] data, bit certain);
    for (int k = 0; k < LANES; k++) begin
      if (addr == addr_track(k) || addr == ADDR_TRACK_ALL) begin
        if (certain) begin
          model_track[k] = data[0];
          model_track_known[k] = 1'b1;
        end else begin
          model_track_known[k] = 1'b0;
        end
        model_track_alternative[k] = data[0];
      end
      if (addr == addr_offset(k) || addr == ADDR_OFFSET_ALL) begin
        if (certain) begin
          model_offset[k] = data[5:0];
          model_offset_known[k] = 1'b1;
        end else begin
          model_offset_known[k] = 1'b0;
        end
        model_offset_alternative[k] = data[5:0];
      end
    end
  endfunction

  // Engine register read against the model
  function automatic void model_check_read(logic [15:0] addr, logic [31:0] value, bit settle_model);
    for (int k = 0; k < LANES; k++) begin
      if (addr == addr_track(k)) begin
        if (value !== {31'b0, model_track[k]} && (model_track_known[k] || value !== {31'b0, model_track_alternative[k]})) begin
          bench_error($sformatf("TRACK_CTRL %0d reads %08h, expected %0d%s", k, value, model_track[k],
                                model_track_known[k] ? "" : $sformatf(" or %0d", model_track_alternative[k])));
        end else if (settle_model) begin
          model_track[k] = value[0];
          model_track_known[k] = 1'b1;
        end
      end
      if (addr == addr_offset(k)) begin
        if (value !== {26'b0, model_offset[k]} && (model_offset_known[k] || value !== {26'b0, model_offset_alternative[k]})) begin
          bench_error($sformatf("INIT_OFFSET %0d reads %08h, expected %0d%s", k, value, model_offset[k],
                                model_offset_known[k] ? "" : $sformatf(" or %0d", model_offset_alternative[k])));
        end else if (settle_model) begin
          model_offset[k] = value[5:0];
          model_offset_known[k] = 1'b1;
        end
      end
    end
  endfunction

  // One register access. It returns at the falling edge at which the next
  // request may rise.
  // Interface 3: a det-domain access raised within two reg_clk cycles after
  // det_rst_n falls is done or not done, which is free
  realtime host_raise_time = 0.0;
  realtime det_fall_time   = -1.0;

  function automatic bit free_at_reset(logic [15:0] addr);
    bit det_address;
    det_address = addr == ADDR_DET_STATUS || addr == ADDR_TRACK_ALL || addr == ADDR_OFFSET_ALL;
    for (int k = 0; k < LANES; k++) begin
      det_address |= addr == addr_track(k) || addr == addr_offset(k);
    end
    return det_address && det_fall_time >= 0.0 && host_raise_time >= det_fall_time
        && host_raise_time - det_fall_time <= 2.0 * reg_period_ns;
  endfunction

  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             input int reset_after, input int reset_cycles,
                             output bit acked, output logic [31:0] value);
    int cycles;
    int waited;
    host_raise_time = $realtime;
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = write ? data : $urandom;
    acked     = 1'b0;
    value     = '0;
    cycles    = 0;
    waited    = 0;
    host_request_cycles = 0;
    csr_accesses++;
    forever begin
      @(negedge reg_clk);
      cycles++;
      host_request_cycles = cycles;
      if (det_rst_n) begin
        waited++;
      end
      if (csr_ack === 1'b1) begin
        acked = 1'b1;
        value = csr_rdata;
        last_ack_time = $realtime;
        last_transfer_cycle = det_cycle;
        break;
      end
      if (reset_after > 0 && cycles == reset_after) begin
        reg_rst_n = 1'b0;
        csr_req   = 1'b0;
        repeat (reset_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        return;
      end
      if (waited > 1000) begin
        bench_error($sformatf("no csr_ack for %s of %04h after 1000 reg_clk cycles", write ? "write" : "read", addr));
        csr_req = 1'b0;
        @(negedge reg_clk);
        return;
      end
    end
    @(negedge reg_clk);
    csr_req = 1'b0;
    @(negedge reg_clk);
  endtask

  // A pass whose write was raised within the window after a det_clk reset
  // may have been dropped, so the pass is made again.
  task automatic host_settings(int job);
    bit again;
    do begin
      host_settings_pass(job, again);
    end while (again);
  endtask

  task automatic host_settings_pass(int job, output bit again);
    bit         window_hit;
    logic       track  [LANES];
    logic [5:0] offset [LANES];
    int         track_changes;
    int         offset_changes;
    bit         track_same;
    bit         offset_same;
    bit         acked;
    bit         all_acked;
    int         start_generation;
    logic [31:0] value;

    model_follow_generation();
    start_generation = generation;
    track_changes  = 0;
    offset_changes = 0;
    for (int k = 0; k < LANES; k++) begin
      track[k]  = jobs[job].settings[8 * k + 6];
      offset[k] = jobs[job].settings[8 * k +: 6];
      if (!model_track_known[k] || model_track[k] !== track[k]) begin
        track_changes++;
      end
      if (!model_offset_known[k] || model_offset[k] !== offset[k]) begin
        offset_changes++;
      end
    end
    track_same  = track[1] == track[0] && track[2] == track[0] && track[3] == track[0];
    offset_same = offset[1] == offset[0] && offset[2] == offset[0] && offset[3] == offset[0];
    all_acked  = 1'b1;
    window_hit = 1'b0;

    // Tracking enables
    if (track_same && track_changes > 1) begin
      host_access(1'b1, ADDR_TRACK_ALL, {31'b0, track[0]}, 0, 0, acked, value);
      all_acked &= acked;
      window_hit |= free_at_reset(ADDR_TRACK_ALL);
      model_write(ADDR_TRACK_ALL, {31'b0, track[0]}, acked && generation == start_generation && !free_at_reset(ADDR_TRACK_ALL));
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (!model_track_known[k] || model_track[k] !== track[k]) begin
          host_access(1'b1, addr_track(k), {31'b0, track[k]}, 0, 0, acked, value);
          all_acked &= acked;
          window_hit |= free_at_reset(addr_track(k));
          model_write(addr_track(k), {31'b0, track[k]}, acked && generation == start_generation && !free_at_reset(addr_track(k)));
        end
      end
    end

    // Initial offsets
    if (offset_same && offset_changes > 1) begin
      host_access(1'b1, ADDR_OFFSET_ALL, {26'b0, offset[0]}, 0, 0, acked, value);
      all_acked &= acked;
      window_hit |= free_at_reset(ADDR_OFFSET_ALL);
      model_write(ADDR_OFFSET_ALL, {26'b0, offset[0]}, acked && generation == start_generation && !free_at_reset(ADDR_OFFSET_ALL));
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (!model_offset_known[k] || model_offset[k] !== offset[k]) begin
          host_access(1'b1, addr_offset(k), {26'b0, offset[k]}, 0, 0, acked, value);
          all_acked &= acked;
          window_hit |= free_at_reset(addr_offset(k));
          model_write(addr_offset(k), {26'b0, offset[k]}, acked && generation == start_generation && !free_at_reset(addr_offset(k)));
        end
      end
    end

    // Read-back of the pending values
    if (settings_readback) begin
      for (int k = 0; k < LANES; k++) begin
        host_access(1'b0, addr_track(k), '0, 0, 0, acked, value);
        if (!(free_at_reset(addr_track(k)) && value === '0)) begin
          model_check_read(addr_track(k), value, 1'b0);
        end
        host_access(1'b0, addr_offset(k), '0, 0, 0, acked, value);
        if (!(free_at_reset(addr_offset(k)) && value === '0)) begin
          model_check_read(addr_offset(k), value, 1'b0);
        end
      end
    end

    if (all_acked && generation == start_generation && !window_hit) begin
      job_settings_generation[job] = start_generation;
    end
    again = window_hit && generation == start_generation;
  endtask

  task automatic host_execute(csr_op_t op);
    bit          acked;
    logic [31:0] value;
    int          start_generation;
    int          count_low;
    int          count_high;
    logic [15:0] count;
    bit          dropped_free;

    model_follow_generation();
    start_generation = generation;
    count_low = first_beats_taken;
    case (op.kind)
      // Settings queued before a det_clk reset are dropped. The sequencer
      // queues them again once the restarted sources need them, and a stale
      // copy would mark the sector's settings as written too early.
      OP_SETTINGS: begin
        if (op.generation == generation) begin
          host_settings(op.job);
        end
      end

      OP_RESET: begin
        reg_rst_n = 1'b0;
        repeat (op.reset_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end

      // The request rises op.reset_after cycles into the reset, at the same
      // falling edge as the reset itself when that is zero.
      OP_REQUEST_IN_RESET: begin
        reg_rst_n = 1'b0;
        repeat (op.reset_after) @(negedge reg_clk);
        csr_req   = 1'b1;
        csr_write = 1'b1;
        csr_addr  = op.addr;
        csr_wdata = op.data;
        repeat (op.reset_cycles) begin
          @(negedge reg_clk);
          if (csr_ack !== 1'b0) begin
            bench_error("csr_ack answered a request made while reg_clk was in reset");
          end
        end
        csr_req = 1'b0;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end

      OP_WRITE: begin
        host_access(1'b1, op.addr, op.data, op.reset_after, op.reset_cycles, acked, value);
        model_follow_generation();
        model_write(op.addr, op.data, acked && generation == start_generation && !free_at_reset(op.addr));
        if (!acked && op.reset_after == 0) begin
          bench_error($sformatf("write of %08h to %04h was not acknowledged", op.data, op.addr));
        end
      end

      OP_READ, OP_READ_MODEL, OP_STATUS: begin
        host_access(1'b0, op.addr, '0, op.reset_after, op.reset_cycles, acked, value);
        count_high = first_beats_taken;
        model_follow_generation();
        // A read raised within the window after a det_clk reset may return
        // zero, not done.
        dropped_free = acked && free_at_reset(op.addr) && value === '0;
        if (acked && !dropped_free && op.kind == OP_READ && value !== op.data) begin
          bench_error($sformatf("read of %04h returned %08h, expected %08h", op.addr, value, op.data));
        end
        if (acked && !dropped_free && op.kind == OP_READ_MODEL) begin
          model_check_read(op.addr, value, generation == start_generation);
        end
        if (acked && !dropped_free && op.kind == OP_STATUS) begin
          count = value[31:16];
          if ((value & STATUS_FLAGS) !== (op.data & STATUS_FLAGS)) begin
            bench_error($sformatf("DET_STATUS flags %04h, expected %04h", value[15:0], op.data[15:0]));
          end
          if (generation == start_generation && (count < 16'(count_low) || count > 16'(count_high))) begin
            bench_error($sformatf("DET_STATUS sector count %0d, expected %0d to %0d", count, count_low, count_high));
          end
        end
        if (!acked && op.reset_after == 0) begin
          bench_error($sformatf("read of %04h was not acknowledged", op.addr));
        end
      end
    endcase
  endtask

  initial begin
    csr_op_t op;
    model_reset_values();
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    forever begin
      if (csr_queue.size() == 0) begin
        host_busy = 1'b0;
        @(negedge reg_clk);
      end else begin
        host_busy = 1'b1;
        op = csr_queue.pop_front();
        host_execute(op);
        csr_completed = op.ticket + 1;
      end
    end
  end

  // Settings of the next sector, once the sector before it has started
  initial begin
    int      next;
    int      needed;
    csr_op_t kept [$];
    forever begin
      @(negedge reg_clk);

      // Right after a det_clk reset the sample source has not yet moved back
      // to the restarted sector, and its position would name the wrong one.
      if (sequencer_hold || smp_generation != generation) begin
        continue;
      end
      next = (smp_beat == 0) ? smp_job : smp_job + 1;
      if (next >= job_count) begin
        continue;
      end
      if (job_settings_generation[next] == generation || job_queued_generation[next] == generation) begin
        continue;
      end
      if (smp_beat != 0) begin
        needed = settings_delay;
        if (needed > jobs[smp_job].smp_count - 1) begin
          needed = jobs[smp_job].smp_count - 1;
        end
        if (smp_beat < needed) begin
          continue;
        end
      end
      kept.delete();
      foreach (staged_ops[i]) begin
        if (staged_ops[i].job == next) begin
          void'(csr_push(staged_ops[i]));
        end else begin
          kept.push_back(staged_ops[i]);
        end
      end
      staged_ops = kept;
      void'(csr_push(make_op(OP_SETTINGS, '0, '0, next)));
      job_queued_generation[next] = generation;
    end
  end

  function automatic csr_op_t make_op(op_kind_e kind, logic [15:0] addr, logic [31:0] data, int job = -1);
    csr_op_t op;
    op.kind         = kind;
    op.addr         = addr;
    op.data         = data;
    op.job          = job;
    op.reset_after  = 0;
    op.reset_cycles = 0;
    op.ticket       = -1;
    op.generation   = 0;
    return op;
  endfunction

  function automatic int csr_push(csr_op_t op);
    op.ticket     = csr_pushed;
    op.generation = generation;
    csr_pushed++;
    csr_queue.push_back(op);
    return op.ticket;
  endfunction

  task automatic csr_wait(int ticket);
    while (csr_completed <= ticket) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic csr_run(csr_op_t op);
    csr_wait(csr_push(op));
  endtask

  function automatic void stage(int job, csr_op_t op);
    op.job = job;
    staged_ops.push_back(op);
  endfunction

  function automatic csr_op_t read_op(logic [15:0] addr, logic [31:0] expected);
    return make_op(OP_READ, addr, expected);
  endfunction

  function automatic csr_op_t status_op(logic [31:0] flags);
    return make_op(OP_STATUS, ADDR_DET_STATUS, flags);
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  int     det_resets = 0;
  realtime det_release_time = 0.0;

  task automatic det_wait(int cycles);
    repeat (cycles) @(posedge det_clk);
  endtask

  task automatic reg_wait(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // A point in the cycle at which no process of the bench acts
  task automatic settle();
    @(negedge det_clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_host_idle();
    while (csr_queue.size() != 0 || host_busy) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic wait_samples(int job, int beats);
    while (job_smp_done[job] < beats) begin
      @(posedge det_clk);
    end
  endtask

  function automatic bit traffic_done();
    return smp_job >= job_count && next_apr_job(apr_job) >= job_count
           && ext_job >= job_count && csr_queue.size() == 0 && !host_busy;
  endfunction

  task automatic wait_done();
    forever begin
      @(posedge det_clk);
      skip_finished_jobs();
      if (traffic_done()) begin
        break;
      end
    end
    det_wait(8);
  endtask

  task automatic quiet(int cycles);
    det_wait(cycles);
  endtask

  task automatic det_reset_begin(bit restart);
    settle();
    if (restart) begin
      restart_job = job_count;
      for (int j = 0; j < job_count; j++) begin
        if (!job_complete(j)) begin
          restart_job = j;
          break;
        end
      end
      resume_job = restart_job;
    end else begin
      restart_job = -1;
      resume_job  = (smp_beat == 0) ? smp_job : smp_job + 1;
    end
    det_rst_n = 1'b0;
    det_fall_time = $realtime;
    generation++;
    det_resets++;
  endtask

  task automatic det_reset_end();
    settle();
    det_rst_n = 1'b1;
    det_release_time = $realtime;
  endtask

  function automatic logic [31:0] track_of(int job, int engine);
    return {31'b0, jobs[job].settings[8 * engine + 6]};
  endfunction

  function automatic logic [31:0] offset_of(int job, int engine);
    return {26'b0, jobs[job].settings[8 * engine +: 6]};
  endfunction

  // An initial offset that no engine of the job uses
  function automatic logic [5:0] unused_offset(int job);
    for (int value = 0; value < 64; value++) begin
      bit used;
      used = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        used |= jobs[job].settings[8 * k +: 6] == 6'(value);
      end
      if (!used) begin
        return 6'(value);
      end
    end
    return 6'd0;
  endfunction

  // Read back every engine register against the model
  task automatic check_engine_registers();
    for (int k = 0; k < LANES; k++) begin
      csr_run(make_op(OP_READ_MODEL, addr_track(k), '0));
      csr_run(make_op(OP_READ_MODEL, addr_offset(k), '0));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  //
  // workload       R3 a priori for the next sector's pass, passes alternating
  //                at full rate, throughput and latency figures
  // backpressure   R2 drain under back-pressure, gaps and ext_ready low at
  //                every slot position and at random
  // det_reset      det_clk reset alone in mid traffic and in mid register
  //                access, restart at a sector start, access right after,
  //                short sectors first after a reset
  // reg_reset      reg_clk reset alone in mid traffic and in mid access, no
  //                write done twice, access right after, request rising
  //                with the reset
  // drain          R2 drain, deadlock between passes
  // uneven         R9 uneven split, partial last window, extreme samples and
  //                a priori, step indices above 1023
  // apr_error      R7 a priori pairing and framing, reset mid pass two, W1C
  // settings       R13 register write during traffic, read-back, broadcast,
  //                unmapped addresses, reserved bits, write while a first
  //                beat waits
  // gate_reset     R6 reset behind stopped clock gates
  // pause          pause inside a sector
  // flags          R7 a priori pairing and framing, erase and known flags,
  //                equivalent a priori encodings
  //
  // Every run covers R1 forward buffer read before written, since it compares
  // steps 62 and 63 of every window.

  task automatic run_workload();
    load_case("workload");
    quiet_traffic();
    smp_measure     = 1'b1;
    latency_measure = 1'b1;
    void'(add_sectors(0, sector_total - 1));
    wait_done();
    smp_measure     = 1'b0;
    latency_measure = 1'b0;
    csr_run(status_op(0));
    check_engine_registers();
    if (smp_first_cycle >= 0) begin
      $display("sample stall cycles inside the workload: %0d", smp_stall_cycles);
      $display("FIGURE throughput_mbps %0.1f",
               2.0 * real'(valid_lane_steps) * 1000.0 / (real'(smp_last_cycle - smp_first_cycle + 1) * period_ns));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_backpressure();
    load_case("workload");
    quiet_traffic();
    busy_traffic();
    void'(add_sectors(0, sector_total - 1));
    wait_done();
    load_case("uneven");
    void'(add_sectors(0, sector_total - 1));
    wait_done();
    csr_run(status_op(0));
  endtask

  task automatic run_det_reset();
    int first;
    int target;
    int ticket;

    load_case("short");
    quiet_traffic();
    smp_gap_percent = 3;
    smp_gap_max     = 3;
    ext_low_percent = 5;
    ext_low_max     = 4;
    first = add_sectors(0, sector_total - 1);
    void'(add_sectors(0, sector_total - 1));

    // Mid traffic with the host idle
    wait_samples(first + 2, jobs[first + 2].smp_count / 2);
    sequencer_hold = 1'b1;
    wait_host_idle();
    det_reset_begin(1'b1);
    reg_wait(6);
    csr_run(read_op(ADDR_ID, ID_VALUE));
    csr_run(read_op(ADDR_PORT_STATUS, 32'h1));
    ticket = csr_push(read_op(addr_offset(1), {26'b0, OFFSET_RESET}));
    reg_wait(8);
    if (csr_completed > ticket) begin
      bench_error("det-domain read completed while det_clk was in reset");
    end
    det_reset_end();
    csr_wait(ticket);
    if (last_ack_time < det_release_time) begin
      bench_error("det-domain read acknowledged before det_clk left reset");
    end
    sequencer_hold = 1'b0;

    // Mid traffic and mid register access
    wait_samples(first + 5, 20);
    sequencer_hold = 1'b1;
    wait_host_idle();
    ticket = csr_push(make_op(OP_WRITE, addr_offset(2), 32'h15));
    while (!(csr_req && host_request_cycles >= 2) && csr_completed <= ticket) begin
      @(posedge reg_clk);
    end
    det_reset_begin(1'b1);
    det_wait(60);
    det_reset_end();
    csr_wait(ticket);
    reg_wait(6);
    csr_run(read_op(ADDR_PORT_STATUS, 32'h0));
    sequencer_hold = 1'b0;

    // Access in the first cycle after the reset ends
    wait_samples(first + 9, 10);
    sequencer_hold = 1'b1;
    wait_host_idle();
    det_reset_begin(1'b1);
    det_wait(70);
    det_reset_end();
    ticket = csr_push(read_op(addr_offset(3), {26'b0, OFFSET_RESET}));
    void'(csr_push(read_op(addr_track(3), {31'b0, TRACK_RESET})));
    void'(csr_push(status_op(0)));
    sequencer_hold = 1'b0;
    wait_done();

    // Short resets spread over the slot positions, with the host running on
    for (int i = 0; i < 8; i++) begin
      first  = add_sectors(0, 3);
      target = first + 1 + i % 2;
      wait_samples(target, (i * 23) % jobs[target].smp_count);
      det_reset_begin(1'b1);
      det_wait(1 + i % 5);
      det_reset_end();
      wait_done();
    end

    // A sector of one to three windows first after a reset, then a long
    // one restarted after a reset in the middle of a slot
    load_case("stress");
    for (int i = 0; i < 3; i++) begin
      void'(add_job(1 + 3 * i));
      void'(add_job(8 - 2 * i));
      det_reset_begin(1'b1);
      det_wait(5 + 17 * i);
      det_reset_end();
      wait_done();
      void'(add_job(5));
      wait_samples(job_count - 1, 23 + 19 * i);
      det_reset_begin(1'b1);
      det_wait(3);
      det_reset_end();
      wait_done();
    end

    csr_run(status_op(0));
    check_engine_registers();
  endtask

  task automatic run_reg_reset();
    csr_op_t  op;
    int       first;
    bit [5:0] offset;

    load_case("workload");
    quiet_traffic();
    ext_low_percent = 3;
    ext_low_max     = 4;
    first = job_count;
    for (int s = 0; s < sector_total; s++) begin
      void'(add_job(s));
    end

    // Reset with the host idle, then an access in its first cycle
    op = make_op(OP_RESET, '0, '0);
    op.reset_cycles = 5;
    stage(first + 2, op);
    stage(first + 2, read_op(ADDR_ID, ID_VALUE));
    stage(first + 2, read_op(ADDR_PORT_STATUS, 32'h0));

    // Reset during a write, which then lands once or not at all
    op = make_op(OP_WRITE, addr_offset(2), {26'b0, ~jobs[first + 4].settings[21:16]});
    op.reset_after  = 3;
    op.reset_cycles = 4;
    stage(first + 4, op);
    stage(first + 4, read_op(ADDR_ID, ID_VALUE));
    stage(first + 4, make_op(OP_READ_MODEL, addr_offset(2), '0));
    stage(first + 5, read_op(addr_offset(2), offset_of(first + 4, 2)));

    // Reset during a read of a det-domain register
    op = make_op(OP_READ, ADDR_DET_STATUS, '0);
    op.reset_after  = 2;
    op.reset_cycles = 3;
    stage(first + 6, op);
    stage(first + 6, read_op(ADDR_ID, ID_VALUE));

    // Request held during the reset is never taken, also when it rises
    // together with the reset
    op = make_op(OP_REQUEST_IN_RESET, addr_track(1), {31'b0, ~jobs[first + 7].settings[14]});
    op.reset_after  = 1;
    op.reset_cycles = 4;
    stage(first + 8, op);
    stage(first + 8, read_op(addr_track(1), track_of(first + 7, 1)));
    op = make_op(OP_REQUEST_IN_RESET, addr_offset(3), {26'b0, ~jobs[first + 7].settings[29:24]});
    op.reset_cycles = 4;
    stage(first + 8, op);
    stage(first + 8, read_op(addr_offset(3), offset_of(first + 7, 3)));
    op = make_op(OP_REQUEST_IN_RESET, ADDR_ID, 32'h0);
    op.reset_cycles = 3;
    stage(first + 8, op);
    stage(first + 8, read_op(ADDR_ID, ID_VALUE));

    // Reset during a write issued while the first beat of a sector waits
    // for its a priori, then a read of another register before the beat
    // moves on. The write lands at its own register or nowhere.
    offset = ~jobs[first + 9].settings[13:8];
    if (offset == jobs[first + 9].settings[21:16]) begin
      offset ^= 6'h01;
    end
    apr_hold_job  = first + 9;
    apr_hold_beat = 0;
    op = make_op(OP_WRITE, addr_offset(1), {26'b0, offset});
    op.reset_after  = 3;
    op.reset_cycles = 4;
    stage(first + 10, op);
    stage(first + 10, make_op(OP_READ_MODEL, addr_offset(2), '0));

    // Reset right after a write request rises
    op = make_op(OP_WRITE, addr_offset(0), {26'b0, ~jobs[first + 9].settings[5:0]});
    op.reset_after  = 1;
    op.reset_cycles = 6;
    stage(first + 10, op);
    stage(first + 10, make_op(OP_READ_MODEL, addr_offset(0), '0));

    wait_samples(first + 9, 1);
    det_wait(400);
    apr_hold_job = -1;
    wait_done();
    csr_run(read_op(addr_offset(2), offset_of(job_count - 1, 2)));
    csr_run(read_op(addr_offset(0), offset_of(job_count - 1, 0)));
    csr_run(read_op(ADDR_ID, ID_VALUE));
    csr_run(status_op(0));
  endtask

  task automatic run_drain();
    int pass_one;

    // One sector and then silence
    load_case("short");
    quiet_traffic();
    void'(add_job(0));
    wait_done();
    quiet(600);

    // Two sectors, then ext_ready low in the middle of the drain
    void'(add_job(1));
    void'(add_job(2));
    wait_samples(job_count - 1, jobs[job_count - 1].smp_count);
    det_wait(30);
    ext_hold = 1'b1;
    det_wait(300);
    ext_hold = 1'b0;
    wait_done();

    // Pass two waits for its a priori until pass one has left completely
    load_case("passes");
    pass_one = add_job(0);
    void'(add_job(1, pass_one));
    wait_done();
    quiet(300);

    // Both passes twice, the second pass one behind the first pass two
    pass_one = add_job(0);
    void'(add_job(1, pass_one));
    pass_one = add_job(0);
    void'(add_job(1, pass_one));
    wait_done();
    csr_run(status_op(0));
  endtask

  task automatic run_uneven();
    load_case("uneven");
    quiet_traffic();
    void'(add_sectors(0, sector_total - 1));
    wait_done();
    for (int s = 0; s < sector_total; s++) begin
      void'(add_job(s));
      wait_done();
      quiet(100);
    end
    busy_traffic();
    void'(add_sectors(0, sector_total - 1));
    void'(add_sectors(0, sector_total - 1));
    wait_done();

    // Extreme samples and a priori, sectors back to back in two orders
    load_case("stress");
    quiet_traffic();
    void'(add_sectors(0, sector_total - 1));
    for (int s = sector_total - 1; s >= 0; s--) begin
      void'(add_job(s));
    end
    wait_done();
    csr_run(status_op(0));
  endtask

  task automatic run_apr_error();
    int first;
    int target;

    load_case("apr_error");
    quiet_traffic();
    void'(add_sectors(0, sector_total - 1));
    wait_done();

    // Sticky status and write-one-to-clear
    csr_run(status_op(STATUS_APR_STEP_ERR));
    csr_run(make_op(OP_WRITE, ADDR_DET_STATUS, 32'h0));
    csr_run(status_op(STATUS_APR_STEP_ERR));
    csr_run(make_op(OP_WRITE, ADDR_DET_STATUS, 32'hFFFF_FFFE));
    csr_run(status_op(STATUS_APR_STEP_ERR));
    csr_run(make_op(OP_WRITE, ADDR_DET_STATUS, STATUS_APR_STEP_ERR));
    csr_run(status_op(0));

    // The same sectors again with gaps
    busy_traffic();
    void'(add_sectors(0, sector_total - 1));
    wait_done();
    csr_run(status_op(STATUS_APR_STEP_ERR));
    csr_run(make_op(OP_WRITE, ADDR_DET_STATUS, STATUS_APR_STEP_ERR));

    // det_clk reset in mid pass two with the decoder side running on
    load_case("short");
    quiet_traffic();
    first = add_sectors(0, sector_total - 1);
    target = -1;
    for (int j = first + 1; j < job_count - 1; j++) begin
      if (jobs[j].apr_first >= 0) begin
        target = j;
        break;
      end
    end
    if (target < 0) begin
      abort_run("case short has no sector with a priori to reset in");
    end
    wait_samples(target, jobs[target].smp_count / 2);
    det_reset_begin(1'b0);
    det_wait(50);
    det_reset_end();
    wait_done();
    $display("beats dropped after the reset: samples %0d, a priori %0d", expect_smp_dropped, expect_apr_dropped);
    csr_run(status_op((expect_smp_dropped ? STATUS_SMP_DROPPED : 0) | (expect_apr_dropped ? STATUS_APR_DROPPED : 0)));
    csr_run(make_op(OP_WRITE, ADDR_DET_STATUS, STATUS_SMP_DROPPED | STATUS_APR_DROPPED));
    csr_run(status_op(0));
  endtask

  task automatic run_settings();
    logic [15:0] unmapped [12];
    int          first;

    load_case("settings");
    quiet_traffic();
    first = job_count;
    for (int s = 0; s < sector_total; s++) begin
      void'(add_job(s));
    end
    settings_delay = jobs[first].smp_count / 2;
    unmapped = '{16'h0008, 16'h000C, 16'h0014, 16'h0020, 16'h0108, 16'h010C,
                 16'h0140, 16'h0144, 16'h01E4, 16'h01F8, 16'h0200, 16'hFFFC};

    // Identity, reset values, unmapped addresses and reserved bits
    stage(first, read_op(ADDR_ID, ID_VALUE));
    stage(first, read_op(ADDR_PORT_STATUS, 32'h0));
    stage(first, status_op(0));
    for (int k = 0; k < LANES; k++) begin
      stage(first, read_op(addr_track(k), {31'b0, TRACK_RESET}));
      stage(first, read_op(addr_offset(k), {26'b0, OFFSET_RESET}));
    end
    stage(first, read_op(ADDR_TRACK_ALL, 32'h0));
    stage(first, read_op(ADDR_OFFSET_ALL, 32'h0));
    foreach (unmapped[i]) begin
      stage(first, read_op(unmapped[i], 32'h0));
      stage(first, make_op(OP_WRITE, unmapped[i], 32'hFFFF_FFFF));
      stage(first, read_op(unmapped[i], 32'h0));
    end
    stage(first, make_op(OP_WRITE, ADDR_ID, 32'h0));
    stage(first, make_op(OP_WRITE, ADDR_PORT_STATUS, 32'hFFFF_FFFF));
    stage(first, read_op(ADDR_ID, ID_VALUE));
    stage(first, read_op(ADDR_PORT_STATUS, 32'h0));
    for (int k = 0; k < LANES; k++) begin
      stage(first, read_op(addr_track(k), {31'b0, TRACK_RESET}));
      stage(first, read_op(addr_offset(k), {26'b0, OFFSET_RESET}));
    end
    stage(first, make_op(OP_WRITE, ADDR_DET_STATUS, 32'hFFFF_FFFF));
    stage(first, status_op(0));
    stage(first, make_op(OP_WRITE, addr_track(0), 32'hFFFF_FFFE));
    stage(first, read_op(addr_track(0), 32'h0));
    stage(first, make_op(OP_WRITE, addr_track(0), 32'h0000_000F));
    stage(first, read_op(addr_track(0), 32'h1));
    stage(first, make_op(OP_WRITE, addr_offset(0), 32'hFFFF_FFC0));
    stage(first, read_op(addr_offset(0), 32'h0));
    stage(first, make_op(OP_WRITE, addr_offset(0), 32'hFFFF_FFFF));
    stage(first, read_op(addr_offset(0), 32'h3F));
    stage(first, make_op(OP_WRITE, ADDR_OFFSET_ALL, 32'h2A));
    stage(first, make_op(OP_WRITE, ADDR_TRACK_ALL, 32'h0));
    for (int k = 0; k < LANES; k++) begin
      stage(first, read_op(addr_track(k), 32'h0));
      stage(first, read_op(addr_offset(k), 32'h2A));
    end

    // Stray values ahead of the real settings
    for (int j = first + 1; j < job_count; j++) begin
      for (int k = 0; k < LANES; k++) begin
        stage(j, make_op(OP_WRITE, addr_track(k), ~track_of(j, k)));
        stage(j, make_op(OP_WRITE, addr_offset(k), {26'b0, ~jobs[j].settings[8 * k +: 6]}));
      end
      stage(j, make_op(OP_WRITE, ADDR_OFFSET_ALL, {26'b0, ~jobs[j].settings[5:0]}));
    end
    settings_readback = 1'b1;
    wait_done();
    settings_readback = 1'b0;
    check_engine_registers();
    csr_run(status_op(0));

    // Settings between short sectors, broadcast where they agree
    load_case("short");
    settings_delay = 0;
    void'(add_sectors(0, sector_total - 1));
    wait_done();
    check_engine_registers();

    // Writes issued after the first beat of a sector is taken, while it
    // waits for its a priori, apply from the next sector
    first = job_count;
    apr_hold_job  = first + 1;
    apr_hold_beat = 0;
    void'(add_sectors(0, 2));
    stage(first + 2, make_op(OP_WRITE, ADDR_TRACK_ALL, ~track_of(first + 1, 0)));
    stage(first + 2, make_op(OP_WRITE, ADDR_OFFSET_ALL, {26'b0, unused_offset(first + 1)}));
    wait_samples(first + 1, 1);
    det_wait(300);
    apr_hold_job = -1;
    wait_done();
    check_engine_registers();
    csr_run(status_op(0));
  endtask

  task automatic run_gate_reset();
    int first;
    int target;

    load_case("short");
    quiet_traffic();
    first = add_sectors(0, sector_total - 1);

    // ext_ready held low until the rotation stops
    wait_samples(first + 1, jobs[first + 1].smp_count / 2);
    ext_hold = 1'b1;
    det_wait(400);
    det_reset_begin(1'b1);
    det_wait(40);
    det_reset_end();
    det_wait(30);
    ext_hold = 1'b0;

    // Samples paused in mid sector
    wait_samples(first + 3, 1);
    smp_hold_job  = first + 3;
    smp_hold_beat = jobs[first + 3].smp_count / 2;
    wait_samples(first + 3, smp_hold_beat);
    det_wait(300);
    det_reset_begin(1'b1);
    smp_hold_job = -1;
    det_wait(40);
    det_reset_end();

    // A priori withheld in mid sector
    target = -1;
    for (int j = first + 5; j < job_count; j++) begin
      if (jobs[j].apr_first >= 0) begin
        target = j;
        break;
      end
    end
    if (target >= 0) begin
      apr_hold_job  = target;
      apr_hold_beat = jobs[target].smp_count / 2;
      wait_samples(target, apr_hold_beat);
      det_wait(300);
      det_reset_begin(1'b1);
      apr_hold_job = -1;
      det_wait(40);
      det_reset_end();
    end else begin
      $display("note: no sector with a priori after sector 5 of case short");
    end

    wait_done();
    void'(add_sectors(0, sector_total - 1));
    wait_done();
    csr_run(status_op(0));
  endtask

  task automatic run_pause();
    int first;

    load_case("workload");
    quiet_traffic();
    latency_measure = 1'b1;
    first = add_sectors(0, sector_total - 1);
    // Every third sector pauses for 60 cycles, long enough for an inserted
    // drain slot to show at the output.
    for (int j = first + 1; j < job_count; j++) begin
      if (jobs[j].smp_count > WINDOW) begin
        jobs[j].pause_beat   = WINDOW * (1 + (j - first - 1) % ((jobs[j].smp_count - 1) / WINDOW));
        jobs[j].pause_cycles = (j % 3 == 0) ? 60 : 20;
      end
    end
    wait_done();
    latency_measure = 1'b0;
    $display("window latency at most %0d cycles with pauses", latency_max);
    csr_run(status_op(0));
  endtask

  task automatic run_flags();
    load_case("flags");
    quiet_traffic();
    void'(add_sectors(0, sector_total - 1));
    wait_done();
    busy_traffic();
    void'(add_sectors(0, sector_total - 1));
    void'(add_sectors(0, sector_total - 1));
    wait_done();

    // Equivalent encodings on the workload's second passes
    load_case("workload");
    quiet_traffic();
    for (int s = 0; s < sector_total; s++) begin
      if (sector_apr_first[s] >= 0) begin
        add_encoding_pair(s);
      end
    end
    wait_done();
    csr_run(status_op(0));
  endtask

  // ==========================================================================
  // Sequence of a run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    seed_streams(seed);
    for (int j = 0; j < MAX_JOBS; j++) begin
      job_smp_done[j]            = 0;
      job_ext_done[j]            = 0;
      job_settings_generation[j] = -1;
      job_queued_generation[j]   = -1;
    end

    det_rst_n = 1'b0;
    det_wait(16);
    settle();
    det_rst_n = 1'b1;
    det_wait(4);
    while (!reg_rst_n) begin
      @(posedge reg_clk);
    end
    checks_armed = 1'b1;

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "det_reset":    run_det_reset();
      "reg_reset":    run_reg_reset();
      "drain":        run_drain();
      "uneven":       run_uneven();
      "apr_error":    run_apr_error();
      "settings":     run_settings();
      "gate_reset":   run_gate_reset();
      "pause":        run_pause();
      "flags":        run_flags();
      default:        abort_run($sformatf("unknown test %s", test_name));
    endcase

    quiet(200);
    $display("run %s: %0d sample beats, %0d a priori beats, %0d extrinsic beats checked, %0d register accesses, %0d det_clk resets",
             test_name, samples_taken, apr_taken, ext_checked, csr_accesses, det_resets);
    $display("det_rst_n low for %0d of %0d det_clk cycles, reg_rst_n low for %0d of %0d reg_clk cycles",
             det_reset_cycles, det_cycle, reg_reset_cycles, reg_cycle);
    end_run();
  end

  // Watchdogs
  initial begin
    #(400_000.0);
    abort_run("watchdog: run longer than 400 us");
  end

  initial begin
    forever begin
      @(posedge det_clk);
      if (!traffic_done() && det_cycle - last_transfer_cycle > 4000) begin
        abort_run($sformatf("no beat moved for 4000 cycles: sample job %0d beat %0d, a priori job %0d beat %0d, extrinsic job %0d beat %0d of %0d",
                            smp_job, smp_beat, apr_job, apr_beat, ext_job,
                            (ext_job < job_count) ? job_ext_done[ext_job] : 0,
                            (ext_job < job_count) ? jobs[ext_job].ext_count : 0));
      end
    end
  end

endmodule
