// ============================================================================
// ack_after_release_tb.sv -- csr_ack cycle of a read soon after det_rst_n
// ============================================================================

module ack_after_release_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import detector_tb_pkg::*;

  real period_ns = 0.952;
  real fall_at   = 500.0;
  real rise_at   = 501.0;
  real offset_ns = 1.0;
  int  edge_index;

  logic det_clk   = 1'b0;
  logic reg_clk   = 1'b0;
  logic det_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req   = 1'b0;

  wire                   smp_ready;
  wire                   apr_ready;
  wire                   ext_valid;
  wire [63:0]            ext_data;
  wire [15:0]            ext_step;
  wire                   csr_ack;
  wire [31:0]            csr_rdata;
  wire [SCAN_CHAINS-1:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) det_clk = ~det_clk;
  end

  // reg_clk at 125 MHz, rising at 2.417 ns and every 8 ns after
  initial begin
    #(2.417);
    forever #(4.0) reg_clk = ~reg_clk;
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
    .csr_write (1'b0),
    .csr_addr  (16'h0134),
    .csr_wdata (32'd0),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}}),
    .scan_out  (scan_out)
  );

  initial begin
    #3000;
    $display("BENCH FAIL: no csr_ack");
    $finish;
  end

  // One read of INIT_OFFSET 3, raised offset_ns after the reg_clk edge
  // numbered edge_index from det_rst_n's rise (0 is the first edge after it)
  initial begin
    realtime raised_at;
    int      cycle;

    void'($value$plusargs("fall_at=%f", fall_at));
    void'($value$plusargs("rise_at=%f", rise_at));
    void'($value$plusargs("offset_ns=%f", offset_ns));
    void'($value$plusargs("edge_index=%d", edge_index));

    #100;
    reg_rst_n = 1'b1;
    det_rst_n = 1'b1;
    #(fall_at - $realtime);
    det_rst_n = 1'b0;
    #(rise_at - $realtime);
    det_rst_n = 1'b1;

    repeat (edge_index + 1) @(posedge reg_clk);
    #(offset_ns);
    raised_at = $realtime;
    csr_req   = 1'b1;

    cycle = 0;
    do begin
      @(posedge reg_clk);
      cycle++;
      #0.001;
    end while (!csr_ack);
    $display("raised %0.3f reg_clk cycles after det_rst_n rose, csr_ack in cycle %0d",
             (raised_at - rise_at) / 8.0, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
