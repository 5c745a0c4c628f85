// ============================================================================
// engine_llr.sv -- bit LLRs and the extrinsic lane word
// ============================================================================

module engine_llr
  import det_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [STATES-1:0][3:0][8:0]     gamma,
  input  logic [STATES-1:0][METRIC_W-1:0] alpha_rel,
  input  logic [STATES-1:0][METRIC_W-1:0] beta,
  input  logic [1:0][LLR_W-1:0]           llr,
  input  logic                            valid,
  input  logic                            first_window,
  input  logic                            last_window,
  input  logic                            apr_error,
  output logic [EXT_LANE_W-1:0]           ext_word
);

  localparam int PAIR_W   = 11;
  localparam int LAMBDA_W = 12;

  function automatic logic signed [PAIR_W-1:0] larger_pair(logic signed [PAIR_W-1:0] x,
                                                           logic signed [PAIR_W-1:0] y);
    return (x >= y) ? x : y;
  endfunction

  function automatic logic signed [LAMBDA_W-1:0] larger(logic signed [LAMBDA_W-1:0] x,
                                                        logic signed [LAMBDA_W-1:0] y);
    return (x >= y) ? x : y;
  endfunction

  // The branch sums are grouped by end state n. The four branches into n
  // share its input pair a = (n[0], n[2]), so the best of them needs only
  // alpha and gamma, and beta of n is added once.

  // ==========================================================================
  // Forward and branch sums, first half of each end state
  // ==========================================================================

  logic [STATES-1:0][1:0][PAIR_W-1:0]   pair;
  logic [STATES-1:0][METRIC_W-1:0]      beta_rel;
  logic [1:0][LLR_W-1:0]                pair_llr;
  logic                                 pair_valid;

  for (genvar n = 0; n < STATES; n++) begin : end_state
    localparam int A = (n & 1) + 2*((n >> 2) & 1);

    for (genvar h = 0; h < 2; h++) begin : half
      localparam int S_LOW  = ((n >> 1) & 1) + 4*((n >> 3) & 1) + 8*h;
      localparam int S_HIGH = S_LOW + 2;

      logic signed [PAIR_W-1:0] low;
      logic signed [PAIR_W-1:0] high;

      assign low  = PAIR_W'(signed'(alpha_rel[S_LOW])) + PAIR_W'(signed'(gamma[S_LOW][A]));
      assign high = PAIR_W'(signed'(alpha_rel[S_HIGH])) + PAIR_W'(signed'(gamma[S_HIGH][A]));

      always_ff @(posedge clk) begin
        pair[n][h] <= larger_pair(low, high);
      end
    end

    always_ff @(posedge clk) begin
      beta_rel[n] <= beta[n] - beta[0];
    end
  end

  always_ff @(posedge clk) begin
    pair_llr <= llr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= valid;
    end
  end

  // ==========================================================================
  // Best path through each end state
  // ==========================================================================

  logic [STATES-1:0][LAMBDA_W-1:0] through;
  logic [1:0][LLR_W-1:0]           through_llr;
  logic                            through_valid;

  // Both sums are formed beside the compare, so that it selects a sum.
  for (genvar n = 0; n < STATES; n++) begin : best
    logic signed [LAMBDA_W-1:0] through_0;
    logic signed [LAMBDA_W-1:0] through_1;

    assign through_0 = LAMBDA_W'(signed'(pair[n][0])) + LAMBDA_W'(signed'(beta_rel[n]));
    assign through_1 = LAMBDA_W'(signed'(pair[n][1])) + LAMBDA_W'(signed'(beta_rel[n]));

    always_ff @(posedge clk) begin
      through[n] <= (signed'(pair[n][0]) >= signed'(pair[n][1])) ? through_0 : through_1;
    end
  end

  always_ff @(posedge clk) begin
    through_llr <= pair_llr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      through_valid <= 1'b0;
    end else begin
      through_valid <= pair_valid;
    end
  end

  // ==========================================================================
  // Best branch of each input pair
  // ==========================================================================

  logic [3:0][LAMBDA_W-1:0] best_pair;
  logic [1:0][LLR_W-1:0]    best_llr;
  logic                     best_valid;

  for (genvar a = 0; a < 4; a++) begin : input_pair
    localparam int BASE = (a & 1) + 4*(a >> 1);

    logic signed [LAMBDA_W-1:0] value [4];
    logic [3:0]                 pick;

    for (genvar j = 0; j < 4; j++) begin : member
      assign value[j] = through[BASE + 2*(j & 1) + 8*(j >> 1)];
    end

    // all six compares side by side, lowest index among equals
    assign pick[0] = (value[0] >= value[1]) & (value[0] >= value[2]) & (value[0] >= value[3]);
    assign pick[1] = (value[1] >  value[0]) & (value[1] >= value[2]) & (value[1] >= value[3]);
    assign pick[2] = (value[2] >  value[0]) & (value[2] >  value[1]) & (value[2] >= value[3]);
    assign pick[3] = (value[3] >  value[0]) & (value[3] >  value[1]) & (value[3] >  value[2]);

    always_ff @(posedge clk) begin
      best_pair[a] <= ({LAMBDA_W{pick[0]}} & value[0])
                    | ({LAMBDA_W{pick[1]}} & value[1])
                    | ({LAMBDA_W{pick[2]}} & value[2])
                    | ({LAMBDA_W{pick[3]}} & value[3]);
    end
  end

  always_ff @(posedge clk) begin
    best_llr <= through_llr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= through_valid;
    end
  end

  // ==========================================================================
  // Best branch of each bit value
  // ==========================================================================

  logic [1:0][LAMBDA_W-1:0] zero;
  logic [1:0][LAMBDA_W-1:0] one;
  logic [1:0][LLR_W-1:0]    bit_llr;
  logic                     bit_valid;

  for (genvar t = 0; t < 2; t++) begin : track_best
    localparam int ZERO_HIGH = (t == 0) ? 2 : 1;
    localparam int ONE_LOW   = (t == 0) ? 1 : 2;

    always_ff @(posedge clk) begin
      zero[t] <= larger(signed'(best_pair[0]), signed'(best_pair[ZERO_HIGH]));
      one[t]  <= larger(signed'(best_pair[ONE_LOW]), signed'(best_pair[3]));
    end
  end

  always_ff @(posedge clk) begin
    bit_llr <= best_llr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= best_valid;
    end
  end

  // ==========================================================================
  // Extrinsic LLRs
  // ==========================================================================

  localparam logic signed [LAMBDA_W-1:0] LIMIT = 31;

  logic [1:0][LLR_W-1:0] extrinsic;

  for (genvar t = 0; t < 2; t++) begin : track
    logic signed [LAMBDA_W-1:0] gap;

    assign gap = signed'(zero[t]) - signed'(one[t]) - LAMBDA_W'(signed'(bit_llr[t]));

    always_comb begin
      if (gap > LIMIT) begin
        extrinsic[t] = LLR_W'(LIMIT);
      end else if (gap < -LIMIT) begin
        extrinsic[t] = LLR_W'(-LIMIT);
      end else begin
        extrinsic[t] = gap[LLR_W-1:0];
      end
    end
  end

  // An invalid step leaves an all-zero lane word.
  always_ff @(posedge clk) begin
    if (!rst_n || !bit_valid) begin
      ext_word <= '0;
    end else begin
      ext_word <= {apr_error, last_window, first_window, 1'b1, extrinsic[1], extrinsic[0]};
    end
  end

endmodule
