// ============================================================================
// engine_backward.sv -- backward recursion with feed-forward branch metrics
// ============================================================================

module engine_backward
  import det_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [LANE_W-1:0]               smp_data,
  input  logic [APR_WORD_W-1:0]           apr_data,
  input  logic                            live,
  input  logic                            start,
  input  logic [FWD_WORD_W-1:0]           buffer_data,
  input  logic [STATES-1:0][METRIC_W-1:0] warm_result,
  output logic [STATES-1:0][3:0][8:0]     gamma,
  output logic [STATES-1:0][METRIC_W-1:0] alpha_rel,
  output logic [STATES-1:0][METRIC_W-1:0] beta,
  output logic [1:0][LLR_W-1:0]           llr,
  output logic                            valid
);

  localparam int D = 2;

  // ==========================================================================
  // Alignment with the forward buffer
  // ==========================================================================

  logic [D-1:0][LANE_W-1:0]     delay_smp;
  logic [D-1:0][APR_LANE_W-1:0] delay_apr;
  logic [D-1:0][STEP_CTL_W-1:0] delay_ctl;
  logic [D-1:0]                 delay_start;

  always_ff @(posedge clk) begin
    delay_smp[0] <= smp_data;
    delay_apr[0] <= apr_data[APR_LANE_W-1:0];
    for (int i = 1; i < D; i++) begin
      delay_smp[i] <= delay_smp[i-1];
      delay_apr[i] <= delay_apr[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_ctl   <= '0;
      delay_start <= '0;
    end else begin
      delay_ctl[0]   <= apr_data[APR_WORD_W-1:APR_LANE_W] & {STEP_CTL_W{live}};
      delay_start[0] <= start;
      for (int i = 1; i < D; i++) begin
        delay_ctl[i]   <= delay_ctl[i-1];
        delay_start[i] <= delay_start[i-1];
      end
    end
  end

  // ==========================================================================
  // Forward word, interpolation and a priori
  // ==========================================================================

  logic [STATES-1:0][METRIC_W-1:0]   alpha;
  logic [STATES-1:0][1:0][Z_W-1:0]   own_z;
  logic [1:0][PHASES-1:0][Z_W-1:0]   z_now;
  logic [1:0][LLR_W-1:0]             llr_now;
  logic [1:0][LLR_W-1:0]             llr_word;
  logic                              word_valid;
  logic                              word_last;
  logic                              word_known;
  logic                              word_start;

  for (genvar r = 0; r < 2; r++) begin : reader
    for (genvar p = 0; p < PHASES; p++) begin : at_phase
      phase_interpolator u_interpolator (
        .early (delay_smp[D-1][14*r +: SAMPLE_W]),
        .late  (delay_smp[D-1][14*r + SAMPLE_W +: SAMPLE_W]),
        .phase (3'(p)),
        .z     (z_now[r][p])
      );
    end
  end

  // The macro's read data arrive late, so each state keeps only its metric
  // and the interpolated samples at the phase of its offset, which is a
  // plain select.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STATES; s++) begin
      alpha[s]    <= buffer_data[16*s +: METRIC_W];
      own_z[s][0] <= z_now[0][buffer_data[16*s + 13 +: 3]];
      own_z[s][1] <= z_now[1][buffer_data[16*s + 13 +: 3]];
    end
  end

  apr_effective u_effective (
    .apr_word ({delay_ctl[D-1], delay_apr[D-1]}),
    .llr_0    (llr_now[0]),
    .llr_1    (llr_now[1])
  );

  always_ff @(posedge clk) begin
    llr_word <= llr_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
      word_known <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= delay_ctl[D-1][CTL_VALID-APR_LANE_W];
      word_last  <= delay_ctl[D-1][CTL_LAST-APR_LANE_W];
      word_known <= delay_ctl[D-1][CTL_KNOWN-APR_LANE_W];
      word_start <= delay_start[D-1];
    end
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  logic [STATES-1:0][3:0][8:0] gamma_now;

  for (genvar s = 0; s < STATES; s++) begin : state_branch
    backward_branch #(
      .STATE (s)
    ) u_branch (
      .z_0   (own_z[s][0]),
      .z_1   (own_z[s][1]),
      .llr_0 (llr_word[0]),
      .llr_1 (llr_word[1]),
      .gamma (gamma_now[s])
    );
  end

  always_ff @(posedge clk) begin
    gamma <= gamma_now;
    llr   <= llr_word;
    for (int s = 0; s < STATES; s++) begin
      alpha_rel[s] <= alpha[s] - alpha[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= word_valid;
    end
  end

  // ==========================================================================
  // Compare-select loop
  // ==========================================================================

  logic [STATES-1:0][METRIC_W-1:0] beta_next;

  for (genvar s = 0; s < STATES; s++) begin : state
    localparam int NEXT = 2*(s & 1) + 8*((s >> 2) & 1);

    logic [3:0][METRIC_W-1:0] candidate;
    logic [3:0][METRIC_W-1:0] branch;
    logic [3:0][METRIC_W-1:0] successor;
    logic [5:0]               ge;

    for (genvar a = 0; a < 4; a++) begin : input_pair
      assign successor[a] = beta[NEXT + (a & 1) + 4*(a >> 1)];
      assign branch[a]    = METRIC_W'(signed'(gamma[s][a]));
      assign candidate[a] = successor[a] + branch[a];
    end

    // The six compares work on the metric and branch differences together,
    // so none waits for a candidate sum.
    for (genvar i = 0; i < 6; i++) begin : pair
      localparam int A = (i < 3) ? 0 : (i < 5) ? 1 : 2;
      localparam int B = (i < 3) ? i + 1 : (i < 5) ? i - 1 : 3;

      logic [METRIC_W-1:0] over;

      assign over  = successor[A] - successor[B] + branch[A] - branch[B];
      assign ge[i] = ~over[METRIC_W-1];
    end

    acs_select u_select (
      .candidate (candidate),
      .ge_01     (ge[0]),
      .ge_02     (ge[1]),
      .ge_03     (ge[2]),
      .ge_12     (ge[3]),
      .ge_13     (ge[4]),
      .ge_23     (ge[5]),
      .winner    (beta_next[s])
    );
  end

  // The register holds the metrics entering the next step: a share's end
  // sets them, a window's first step takes the warm-up result of the window
  // after, which the warm-up forms in this same cycle, and an invalid step
  // passes them on unchanged.
  logic                            take_next;
  logic                            take_warm;
  logic                            take_beta;
  logic [STATES-1:0][METRIC_W-1:0] beta_end;

  assign take_next = ~word_last & ~word_start & valid;
  assign take_warm = ~word_last & word_start;
  assign take_beta = ~word_last & ~word_start & ~valid;

  for (genvar n = 0; n < STATES; n++) begin : load
    localparam logic [METRIC_W-1:0] KNOWN = (n == 0) ? '0 : KNOWN_OTHER;

    assign beta_end[n] = KNOWN & {METRIC_W{word_last & word_known}};

    always_ff @(posedge clk) begin
      beta[n] <= (beta_next[n] & {METRIC_W{take_next}})
               | (warm_result[n] & {METRIC_W{take_warm}})
               | (beta[n] & {METRIC_W{take_beta}})
               | beta_end[n];
    end
  end

endmodule
