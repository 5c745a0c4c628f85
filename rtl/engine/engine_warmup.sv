// ============================================================================
// engine_warmup.sv -- backward warm-up at one phase per window
// ============================================================================

module engine_warmup
  import det_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [LANE_W-1:0]               smp_data,
  input  logic [APR_WORD_W-1:0]           apr_data,
  input  logic                            live,
  input  logic                            start,
  input  logic                            share_first,
  input  logic [2:0]                      share_phase,
  input  logic [2:0]                      fwd_phase0,
  output logic [STATES-1:0][METRIC_W-1:0] result
);

  function automatic int level(int now, int previous, int older);
    return 2 - now - 2 * previous - older;
  endfunction

  function automatic logic signed [7:0] channel(logic signed [Z_W-1:0] z, int t);
    logic signed [7:0] wide;
    wide = 8'(z);
    case (t)
      2:       return (wide <<< 1) - 8'sd12;
      1:       return wide - 8'sd3;
      -1:      return -wide - 8'sd3;
      -2:      return -(wide <<< 1) - 8'sd12;
      default: return 8'sd0;
    endcase
  endfunction

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic [LANE_W-1:0]     read_smp;
  logic [APR_LANE_W-1:0] read_apr;
  logic [STEP_CTL_W-1:0] read_ctl;
  logic                  read_start;

  always_ff @(posedge clk) begin
    read_smp <= smp_data;
    read_apr <= apr_data[APR_LANE_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ctl   <= '0;
      read_start <= 1'b0;
    end else begin
      read_ctl   <= apr_data[APR_WORD_W-1:APR_LANE_W] & {STEP_CTL_W{live}};
      read_start <= start;
    end
  end

  // ==========================================================================
  // Window phase and interpolation parts
  // ==========================================================================

  // The phase of forward word 0 of the window before is on the forward unit's
  // output for this one cycle only, at the window's first step, so it is
  // taken here and held for the rest of the window. Each reader's sum is
  // split as 15 y_r0 + y_r1 + 32 and 2 (y_r1 - y_r0), so that the phase
  // weighs the second part alone one cycle later.
  logic [2:0]            phase;
  logic [1:0][11:0]      base;
  logic [1:0][8:0]       slope;
  logic [1:0][LLR_W-1:0] part_llr;
  logic [1:0][LLR_W-1:0] llr_now;
  logic                  part_valid;
  logic                  part_last;
  logic                  part_known;
  logic                  part_start;

  for (genvar r = 0; r < 2; r++) begin : reader_part
    logic signed [SAMPLE_W-1:0] early;
    logic signed [SAMPLE_W-1:0] late;

    assign early = read_smp[14*r +: SAMPLE_W];
    assign late  = read_smp[14*r + SAMPLE_W +: SAMPLE_W];

    always_ff @(posedge clk) begin
      base[r]  <= 12'sd15 * 12'(early) + 12'(late) + 12'sd32;
      slope[r] <= (9'(late) - 9'(early)) <<< 1;
    end
  end

  apr_effective u_effective (
    .apr_word ({read_ctl, read_apr}),
    .llr_0    (llr_now[0]),
    .llr_1    (llr_now[1])
  );

  always_ff @(posedge clk) begin
    part_llr <= llr_now;
    if (read_start) begin
      phase <= share_first ? share_phase : fwd_phase0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_last  <= 1'b0;
      part_known <= 1'b0;
      part_start <= 1'b0;
    end else begin
      part_valid <= read_ctl[CTL_VALID-APR_LANE_W];
      part_last  <= read_ctl[CTL_LAST-APR_LANE_W];
      part_known <= read_ctl[CTL_KNOWN-APR_LANE_W];
      part_start <= read_start;
    end
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  logic [1:0][Z_W-1:0]   z_value;
  logic [1:0][LLR_W-1:0] llr;
  logic                  z_valid;
  logic                  z_last;
  logic                  z_known;
  logic                  z_start;

  for (genvar r = 0; r < 2; r++) begin : reader
    logic signed [11:0] sum;

    assign sum = signed'(base[r])
               + (phase[0] ? 12'(signed'(slope[r])) : 12'sd0)
               + (phase[1] ? 12'(signed'(slope[r])) <<< 1 : 12'sd0)
               + (phase[2] ? 12'(signed'(slope[r])) <<< 2 : 12'sd0);

    // floor shift by six, as in the phase interpolator
    always_ff @(posedge clk) begin
      z_value[r] <= sum[11:6];
    end
  end

  always_ff @(posedge clk) begin
    llr <= part_llr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_last  <= 1'b0;
      z_known <= 1'b0;
      z_start <= 1'b0;
    end else begin
      z_valid <= part_valid;
      z_last  <= part_last;
      z_known <= part_known;
      z_start <= part_start;
    end
  end

  // ==========================================================================
  // Reader terms
  // ==========================================================================

  // term[r][g] is the part of a branch metric that belongs to reader r, with
  // g = a_r + 2 u_r[k-1] + 4 u_r[k-2]. difference[r][h] is term[r][2h] minus
  // term[r][2h+1], formed directly from z and the LLR, and best_term[r][h]
  // is the larger of the two.
  logic [1:0][7:0][7:0] term_now;
  logic [1:0][7:0][7:0] term;
  logic [1:0][3:0][6:0] difference;
  logic [1:0][3:0][7:0] best_term;
  logic                 term_valid;
  logic                 term_last;
  logic                 term_known;
  logic                 term_start;

  for (genvar r = 0; r < 2; r++) begin : reader_term
    logic signed [Z_W-1:0]   z;
    logic signed [LLR_W-1:0] prior;

    assign z     = z_value[r];
    assign prior = llr[r];

    for (genvar g = 0; g < 8; g++) begin : branch
      localparam int LEVEL = level(g & 1, (g >> 1) & 1, g >> 2);

      logic signed [7:0] value;

      always_comb begin
        value = channel(z, LEVEL);
        if ((g & 1) == 0) begin
          value = value + 8'(prior);
        end
      end

      assign term_now[r][g] = value;
    end

    for (genvar h = 0; h < 4; h++) begin : gap
      localparam int LEVEL_ONE = level(1, h & 1, h >> 1);
      localparam int OFFSET    = -3 * (2 * LEVEL_ONE + 1);

      logic signed [6:0] value;

      assign value = 7'(z) + 7'(prior) + 7'(OFFSET);

      always_ff @(posedge clk) begin
        difference[r][h] <= value;
        best_term[r][h]  <= value[6] ? term_now[r][2*h + 1] : term_now[r][2*h];
      end
    end
  end

  always_ff @(posedge clk) begin
    term <= term_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last  <= 1'b0;
      term_known <= 1'b0;
      term_start <= 1'b0;
    end else begin
      term_valid <= z_valid;
      term_last  <= z_last;
      term_known <= z_known;
      term_start <= z_start;
    end
  end

  // ==========================================================================
  // Compare-select loop
  // ==========================================================================

  logic [STATES-1:0][METRIC_W-1:0] beta;
  logic                            start_over;
  logic                            from_known;
  logic [STATES-1:0][METRIC_W-1:0] beta_next;
  logic [STATES-1:0][METRIC_W-1:0] beta_start;
  logic [STATES-1:0][METRIC_W-1:0] start_next;

  // A window starts from EQUAL and a share's last step from KNOWN0 or EQUAL.
  // Both are applied on the register's input side, with the first step from
  // them formed apart, so the loop carries no mask.
  assign start_over = term_last | term_start;
  assign from_known = term_last & term_known;

  // From EQUAL each state keeps its best branch, and the branch metric is a
  // sum of two reader terms, so the best is the sum of each reader's best.
  // From KNOWN0 the branch into state 0 wins wherever there is one, because
  // branch metrics of one step differ by less than 192.

  for (genvar n = 0; n < STATES; n++) begin : entry
    localparam int S0 = n & 1;
    localparam int S1 = (n >> 1) & 1;
    localparam int S2 = (n >> 2) & 1;
    localparam int S3 = (n >> 3) & 1;
    localparam logic [METRIC_W-1:0] KNOWN = (n == 0) ? '0 : KNOWN_OTHER;

    logic [METRIC_W-1:0] from_equal;
    logic [METRIC_W-1:0] into_zero;

    assign from_equal = METRIC_W'(signed'(best_term[0][S0 + 2*S1]))
                      + METRIC_W'(signed'(best_term[1][S2 + 2*S3]));
    assign into_zero  = METRIC_W'(signed'(term[0][4*S1])) + METRIC_W'(signed'(term[1][4*S3]));

    assign beta_start[n] = from_known ? KNOWN : '0;

    always_comb begin
      if (!from_known) begin
        start_next[n] = from_equal;
      end else if (S0 == 0 && S2 == 0) begin
        start_next[n] = into_zero;
      end else begin
        start_next[n] = from_equal + KNOWN_OTHER;
      end
    end
  end

  // A compare between inputs that differ in a_0 alone does not depend on
  // s[3], and one between inputs that differ in a_1 alone does not depend on
  // s[1], so two states share each. ge_a0 is indexed by s[0] + 2 s[1] + 4 s[2]
  // and ge_a1 by s[0] + 2 s[3] + 4 s[2].
  logic [1:0][7:0] ge_a0;
  logic [1:0][7:0] ge_a1;

  for (genvar i = 0; i < 8; i++) begin : shared
    localparam int S0 = i & 1;
    localparam int S1 = (i >> 1) & 1;
    localparam int S2 = (i >> 2) & 1;
    localparam int S3 = (i >> 1) & 1;

    for (genvar b = 0; b < 2; b++) begin : other
      logic [METRIC_W-1:0] over_a0;
      logic [METRIC_W-1:0] over_a1;

      assign over_a0 = beta[2*S0 + 4*b + 8*S2] - beta[1 + 2*S0 + 4*b + 8*S2]
                     + METRIC_W'(signed'(difference[0][S0 + 2*S1]));
      assign over_a1 = beta[b + 2*S0 + 8*S2] - beta[b + 2*S0 + 4 + 8*S2]
                     + METRIC_W'(signed'(difference[1][S2 + 2*S3]));

      assign ge_a0[b][i] = ~over_a0[METRIC_W-1];
      assign ge_a1[b][i] = ~over_a1[METRIC_W-1];
    end
  end

  for (genvar s = 0; s < STATES; s++) begin : state
    localparam int S0 = s & 1;
    localparam int S1 = (s >> 1) & 1;
    localparam int S2 = (s >> 2) & 1;
    localparam int S3 = (s >> 3) & 1;
    localparam int NEXT = 2*S0 + 8*S2;

    logic [3:0][METRIC_W-1:0] candidate;
    logic [METRIC_W-1:0]      over_03;
    logic [METRIC_W-1:0]      over_12;

    for (genvar a = 0; a < 4; a++) begin : input_pair
      assign candidate[a] = beta[NEXT + (a & 1) + 4*(a >> 1)]
                          + METRIC_W'(signed'(term[0][(a & 1) + 2*S0 + 4*S1]))
                          + METRIC_W'(signed'(term[1][(a >> 1) + 2*S2 + 4*S3]));
    end

    assign over_03 = beta[NEXT] - beta[NEXT + 5]
                   + METRIC_W'(signed'(difference[0][S0 + 2*S1]))
                   + METRIC_W'(signed'(difference[1][S2 + 2*S3]));
    assign over_12 = beta[NEXT + 1] - beta[NEXT + 4]
                   - METRIC_W'(signed'(difference[0][S0 + 2*S1]))
                   + METRIC_W'(signed'(difference[1][S2 + 2*S3]));

    acs_select u_select (
      .candidate (candidate),
      .ge_01     (ge_a0[0][S0 + 2*S1 + 4*S2]),
      .ge_02     (ge_a1[0][S0 + 2*S3 + 4*S2]),
      .ge_03     (~over_03[METRIC_W-1]),
      .ge_12     (~over_12[METRIC_W-1]),
      .ge_13     (ge_a1[1][S0 + 2*S3 + 4*S2]),
      .ge_23     (ge_a0[1][S0 + 2*S1 + 4*S2]),
      .winner    (beta_next[s])
    );
  end

  // The register's input is also the warm-up result at a window's last step,
  // which the backward recursion takes in the same cycle. An invalid step
  // passes its entering metrics on unchanged.
  logic                            take_next;
  logic                            take_start_next;
  logic                            take_start;
  logic                            take_beta;

  assign take_next       = ~start_over & term_valid;
  assign take_start_next = start_over & term_valid;
  assign take_start      = start_over & ~term_valid;
  assign take_beta       = ~start_over & ~term_valid;

  for (genvar n = 0; n < STATES; n++) begin : load
    assign result[n] = (beta_next[n] & {METRIC_W{take_next}})
                     | (start_next[n] & {METRIC_W{take_start_next}})
                     | (beta_start[n] & {METRIC_W{take_start}})
                     | (beta[n] & {METRIC_W{take_beta}});
  end

  always_ff @(posedge clk) begin
    beta <= result;
  end

endmodule
