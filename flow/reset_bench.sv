// ============================================================================
// reset_bench.sv -- four-state reset check of the detector's outputs
// ============================================================================

module reset_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 6;
  localparam int AFTER_CYCLES = 24;

  logic det_clk = 1'b0;
  logic reg_clk = 1'b0;

  // Every input known from time zero; the design itself starts unknown.
  logic         det_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  wire          smp_ready;
  logic [127:0] smp_data  = '0;
  logic         apr_valid = 1'b0;
  wire          apr_ready;
  logic [63:0]  apr_data  = '0;
  logic [15:0]  apr_step  = '0;
  wire          ext_valid;
  logic         ext_ready = 1'b1;
  wire  [63:0]  ext_data;
  wire  [15:0]  ext_step;
  logic         csr_req   = 1'b0;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr  = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_en   = 1'b0;
  logic [4:0]   scan_in   = '0;
  wire  [4:0]   scan_out;

  initial begin
    forever begin
      #0.476;
      det_clk = ~det_clk;
    end
  end

  // reg_clk offset by an odd number of picoseconds from det_clk
  initial begin
    #1.701;
    forever begin
      #4.0;
      reg_clk = ~reg_clk;
    end
  end

  detector dut (.*);

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  // A domain's outputs are counted from the second edge of its clock after
  // its reset falls (interface, section 5), and then for good.
  bit det_watched = 1'b0;
  bit reg_watched = 1'b0;
  bit det_in_reset = 1'b0;
  bit reg_in_reset = 1'b0;
  int det_cycles, det_reset_cycles, reg_cycles, reg_reset_cycles, idle_cycles, quiet_cycles;
  int unknown_smp_ready, unknown_apr_ready, unknown_ext_valid, unknown_csr_ack;
  int high_smp_ready, high_apr_ready, high_ext_valid, high_csr_ack;
  int unknown_ext_payload, unknown_csr_rdata;

  task automatic clear_counts();
    {det_cycles, det_reset_cycles, reg_cycles, reg_reset_cycles, idle_cycles, quiet_cycles} = '0;
    {unknown_smp_ready, unknown_apr_ready, unknown_ext_valid, unknown_csr_ack} = '0;
    {high_smp_ready, high_apr_ready, high_ext_valid, high_csr_ack} = '0;
    {unknown_ext_payload, unknown_csr_rdata} = '0;
  endtask

  always @(negedge det_clk) begin
    if (det_watched) begin
      det_cycles++;
      unknown_smp_ready += $isunknown(smp_ready);
      unknown_apr_ready += $isunknown(apr_ready);
      unknown_ext_valid += $isunknown(ext_valid);
      if (ext_valid === 1'b0) begin
        idle_cycles++;
        unknown_ext_payload += $isunknown({ext_step, ext_data});
      end
      if (det_in_reset) begin
        det_reset_cycles++;
        high_smp_ready += smp_ready !== 1'b0;
        high_apr_ready += apr_ready !== 1'b0;
        high_ext_valid += ext_valid !== 1'b0;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watched) begin
      reg_cycles++;
      unknown_csr_ack += $isunknown(csr_ack);
      if (csr_ack === 1'b0) begin
        quiet_cycles++;
        unknown_csr_rdata += $isunknown(csr_rdata);
      end
      if (reg_in_reset) begin
        reg_reset_cycles++;
        high_csr_ack += csr_ack !== 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_det(string start);
    clear_counts();
    if (start != "unknown") begin
      @(posedge det_clk);
      #0.1;
    end
    det_rst_n = 1'b0;
    repeat (2) @(posedge det_clk);
    det_watched = 1'b1;
    det_in_reset = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge det_clk);
    #0.1 det_rst_n = 1'b1;
    det_in_reset = 1'b0;
    repeat (AFTER_CYCLES) @(posedge det_clk);
    report("det_rst_n", start);
  endtask

  task automatic pulse_reg(string start);
    clear_counts();
    @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    reg_watched = 1'b1;
    reg_in_reset = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    repeat (AFTER_CYCLES) @(posedge reg_clk);
    report("reg_rst_n", start);
  endtask

  // Counts of a domain not yet reset print as -1.
  function automatic void report(string port, string start);
    $display("RESULT reset=%s start=%s det_cycles=%0d det_reset_cycles=%0d reg_cycles=%0d reg_reset_cycles=%0d unknown.smp_ready=%0d unknown.apr_ready=%0d unknown.ext_valid=%0d unknown.csr_ack=%0d high.smp_ready=%0d high.apr_ready=%0d high.ext_valid=%0d high.csr_ack=%0d idle_cycles=%0d unknown.ext_payload=%0d quiet_cycles=%0d unknown.csr_rdata=%0d",
             port, start, det_watched ? det_cycles : -1, det_watched ? det_reset_cycles : -1,
             reg_watched ? reg_cycles : -1, reg_watched ? reg_reset_cycles : -1,
             unknown_smp_ready, unknown_apr_ready, unknown_ext_valid, unknown_csr_ack,
             high_smp_ready, high_apr_ready, high_ext_valid, high_csr_ack,
             idle_cycles, unknown_ext_payload, quiet_cycles, unknown_csr_rdata);
  endfunction

  // det_rst_n falls at time zero on an unknown design, with the reg domain
  // left unknown; reg_rst_n then falls on an unknown reg domain beside a
  // running det domain. Each reset then comes once more on a running design.
  initial begin
    pulse_det("unknown");
    pulse_reg("unknown");
    pulse_det("running");
    pulse_reg("running");
    $display("RESULT end");
    $finish;
  end

endmodule
