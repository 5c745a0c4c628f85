// ============================================================================
// engine.sv -- window engine partition
// ============================================================================

module engine
  import det_pkg::*;
(
  input  logic                  det_clk,
  input  logic                  det_rst_n,
  input  logic                  ctl_advance,
  input  logic [STEP_CTL_W-1:0] ctl_step,
  input  logic                  ctl_apr_err,
  input  logic [LANE_W-1:0]     smp_word,
  input  logic [APR_LANE_W-1:0] apr_word,
  output logic [EXT_LANE_W-1:0] ext_word,
  output logic [STEP_W-1:0]     ext_step,
  output logic                  ext_strobe,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic                  cfg_sel,
  input  logic [1:0]            cfg_addr,
  input  logic [CFG_W-1:0]      cfg_wdata,
  output logic [CFG_W-1:0]      cfg_rdata,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // The flow stitches the chains after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Input capture and clock gate
  // ==========================================================================

  logic                  rst_n;
  logic                  advance;
  logic [STEP_CTL_W-1:0] step_ctl;
  logic                  apr_err;
  logic [LANE_W-1:0]     smp_in;
  logic [APR_LANE_W-1:0] apr_in;
  logic                  clk;

  always_ff @(posedge det_clk) begin
    rst_n <= det_rst_n;
  end

  always_ff @(posedge det_clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= ctl_advance;
    end
  end

  always_ff @(posedge det_clk) begin
    step_ctl <= ctl_step;
    apr_err  <= ctl_apr_err;
    smp_in   <= smp_word;
    apr_in   <= apr_word;
  end

  // The gate stays open in reset, because the synchronous reset reaches the
  // flops behind it only through clock edges.
  clock_gate u_gate (
    .clk         (det_clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  always_ff @(posedge det_clk) begin
    if (!rst_n) begin
      ext_strobe <= 1'b0;
    end else begin
      ext_strobe <= advance;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic                track_en;
  logic [OFFSET_W-1:0] init_offset;

  engine_config u_config (
    .clk         (det_clk),
    .rst_n       (rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .track_en    (track_en),
    .init_offset (init_offset)
  );

  // ==========================================================================
  // Window controller
  // ==========================================================================

  logic [3:0]          window_write;
  logic [5:0]          write_addr;
  logic [3:0][5:0]     read_addr;
  logic [3:0]          warm_select;
  logic [3:0]          forward_select;
  logic [3:0]          backward_select;
  logic [1:0]          buffer_write;
  logic [5:0]          buffer_write_addr;
  logic [5:0]          buffer_read_addr;
  logic                buffer_select;
  logic                forward_live;
  logic                forward_track;
  logic [OFFSET_W-1:0] forward_offset;
  logic                warm_live;
  logic                warm_first;
  logic [2:0]          warm_phase;
  logic                backward_live;
  logic                read_start;
  logic                out_first;
  logic                out_last;
  logic                out_error;

  engine_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .step_ctl          (step_ctl),
    .apr_err           (apr_err),
    .track_en          (track_en),
    .init_offset       (init_offset),
    .window_write      (window_write),
    .write_addr        (write_addr),
    .read_addr         (read_addr),
    .warm_select       (warm_select),
    .forward_select    (forward_select),
    .backward_select   (backward_select),
    .buffer_write      (buffer_write),
    .buffer_write_addr (buffer_write_addr),
    .buffer_read_addr  (buffer_read_addr),
    .buffer_select     (buffer_select),
    .forward_live      (forward_live),
    .forward_track     (forward_track),
    .forward_offset    (forward_offset),
    .warm_live         (warm_live),
    .warm_first        (warm_first),
    .warm_phase        (warm_phase),
    .backward_live     (backward_live),
    .read_start        (read_start),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_error         (out_error),
    .ext_step          (ext_step)
  );

  // ==========================================================================
  // Sample and a priori macros
  // ==========================================================================

  logic [3:0][LANE_W-1:0]     smp_read;
  logic [3:0][APR_WORD_W-1:0] apr_read;

  for (genvar m = 0; m < 4; m++) begin : window
    sram_64x28 u_smp (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (window_write[m]),
      .write_addr (write_addr),
      .write_data (smp_in),
      .read_en    (~window_write[m]),
      .read_addr  (read_addr[m]),
      .read_data  (smp_read[m])
    );

    sram_64x21 u_apr (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (window_write[m]),
      .write_addr (write_addr),
      .write_data ({step_ctl, apr_in}),
      .read_en    (~window_write[m]),
      .read_addr  (read_addr[m]),
      .read_data  (apr_read[m])
    );
  end

  // read data of each unit
  logic [LANE_W-1:0]     warm_smp;
  logic [APR_WORD_W-1:0] warm_apr;
  logic [LANE_W-1:0]     forward_smp;
  logic [APR_WORD_W-1:0] forward_apr;
  logic [LANE_W-1:0]     backward_smp;
  logic [APR_WORD_W-1:0] backward_apr;

  always_comb begin
    warm_smp     = '0;
    warm_apr     = '0;
    forward_smp  = '0;
    forward_apr  = '0;
    backward_smp = '0;
    backward_apr = '0;
    for (int m = 0; m < 4; m++) begin
      warm_smp     = warm_smp | (smp_read[m] & {LANE_W{warm_select[m]}});
      warm_apr     = warm_apr | (apr_read[m] & {APR_WORD_W{warm_select[m]}});
      forward_smp  = forward_smp | (smp_read[m] & {LANE_W{forward_select[m]}});
      forward_apr  = forward_apr | (apr_read[m] & {APR_WORD_W{forward_select[m]}});
      backward_smp = backward_smp | (smp_read[m] & {LANE_W{backward_select[m]}});
      backward_apr = backward_apr | (apr_read[m] & {APR_WORD_W{backward_select[m]}});
    end
  end

  // ==========================================================================
  // Forward recursion and forward buffers
  // ==========================================================================

  logic [FWD_WORD_W-1:0] fwd_word;
  logic [2:0]            fwd_phase0;
  logic [5:0]            fwd_step;
  logic [APR_WORD_W-1:0] forward_word;

  // Windows not written since reset hold stale step-control bits.
  assign forward_word = {forward_apr[APR_WORD_W-1:APR_LANE_W] & {STEP_CTL_W{forward_live}},
                         forward_apr[APR_LANE_W-1:0]};

  engine_forward u_forward (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_word   (forward_smp),
    .apr_word   (forward_word),
    .set_offset (forward_offset),
    .set_track  (forward_track),
    .fwd_word   (fwd_word),
    .fwd_phase0 (fwd_phase0),
    .fwd_step   (fwd_step)
  );

  logic [1:0][FWD_WORD_W-1:0] buffer_read;
  logic [FWD_WORD_W-1:0]      buffer_data;

  for (genvar b = 0; b < 2; b++) begin : buffer
    sram_64x256 u_fwd (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (buffer_write[b]),
      .write_addr (buffer_write_addr),
      .write_data (fwd_word),
      .read_en    (~buffer_write[b]),
      .read_addr  (buffer_read_addr),
      .read_data  (buffer_read[b])
    );
  end

  assign buffer_data = buffer_read[buffer_select];

  // ==========================================================================
  // Warm-up, backward recursion and bit LLRs
  // ==========================================================================

  logic [STATES-1:0][METRIC_W-1:0] warm_result;
  logic [STATES-1:0][3:0][8:0]     gamma;
  logic [STATES-1:0][METRIC_W-1:0] alpha_rel;
  logic [STATES-1:0][METRIC_W-1:0] beta;
  logic [1:0][LLR_W-1:0]           llr;
  logic                            step_valid;

  engine_warmup u_warmup (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (warm_smp),
    .apr_data    (warm_apr),
    .live        (warm_live),
    .start       (read_start),
    .share_first (warm_first),
    .share_phase (warm_phase),
    .fwd_phase0  (fwd_phase0),
    .result      (warm_result)
  );

  engine_backward u_backward (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (backward_smp),
    .apr_data    (backward_apr),
    .live        (backward_live),
    .start       (read_start),
    .buffer_data (buffer_data),
    .warm_result (warm_result),
    .gamma       (gamma),
    .alpha_rel   (alpha_rel),
    .beta        (beta),
    .llr         (llr),
    .valid       (step_valid)
  );

  engine_llr u_llr (
    .clk          (clk),
    .rst_n        (rst_n),
    .gamma        (gamma),
    .alpha_rel    (alpha_rel),
    .beta         (beta),
    .llr          (llr),
    .valid        (step_valid),
    .first_window (out_first),
    .last_window  (out_last),
    .apr_error    (out_error),
    .ext_word     (ext_word)
  );

endmodule
