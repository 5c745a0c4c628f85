// ============================================================================
// fwd_state.sv -- one trellis state of the forward recursion
// ============================================================================

module fwd_state
  import det_pkg::*;
#(
  parameter int STATE = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  update,
  input  logic                                  start,
  input  logic                                  hold,
  input  logic                                  known,
  input  logic [OFFSET_W-1:0]                   start_offset,
  input  logic [PHASES-1:0]                     start_phase,
  input  logic [1:0][PHASES-1:0][Z_W-1:0]       sample,
  input  logic [1:0][1:0][PHASES-1:0][Z_W-1:0]  timing_error,
  input  logic [LLR_W-1:0]                      apriori_0,
  input  logic [LLR_W-1:0]                      apriori_1,
  input  logic [LLR_W:0]                        apriori_both,
  input  logic [3:0][METRIC_W-1:0]              candidate_metric,
  input  logic [3:0][Z_W-1:0]                   candidate_sample_0,
  input  logic [3:0][Z_W-1:0]                   candidate_sample_1,
  input  logic [3:0][OFFSET_W-1:0]              candidate_offset,
  input  logic [3:0][PHASES-1:0]                candidate_phase,
  output logic [METRIC_W-1:0]                   metric,
  output logic [Z_W-1:0]                        state_sample_0,
  output logic [Z_W-1:0]                        state_sample_1,
  output logic [3:0][OFFSET_W-1:0]              branch_offset,
  output logic [3:0][PHASES-1:0]                branch_phase,
  output logic [METRIC_W-1:0]                   next_metric,
  output logic [OFFSET_W-1:0]                   next_offset
);

  localparam int S0 = STATE & 1;
  localparam int S1 = (STATE >> 1) & 1;
  localparam int S2 = (STATE >> 2) & 1;
  localparam int S3 = (STATE >> 3) & 1;

  function automatic int level(int bit_value);
    return 1 - 2 * bit_value;
  endfunction

  // target levels of candidate j
  function automatic int target_0(int j);
    return (level(S0) + 2 * level(S1) + level(j & 1)) / 2;
  endfunction

  function automatic int target_1(int j);
    return (level(S2) + 2 * level(S3) + level(j >> 1)) / 2;
  endfunction

  // constant part of candidate j
  function automatic logic [METRIC_W-1:0] constant_part(int j);
    int value;
    value = -3 * (target_0(j) * target_0(j) + target_1(j) * target_1(j));
    value += (target_0(j) < 0) ? 1 : 0;
    value += (target_1(j) < 0) ? 1 : 0;
    return METRIC_W'(value);
  endfunction

  function automatic logic [METRIC_W-1:0] scaled(int factor, logic [METRIC_W-1:0] value);
    case (factor)
      2:       return {value[METRIC_W-2:0], 1'b0};
      1:       return value;
      -1:      return ~value;
      -2:      return ~{value[METRIC_W-2:0], 1'b0};
      default: return '0;
    endcase
  endfunction

  logic [OFFSET_W-1:0]        offset;
  logic [PHASES-1:0]          phase;
  logic signed [Z_W-1:0]      state_error_0;
  logic signed [Z_W-1:0]      state_error_1;
  logic [METRIC_W-1:0]        partial_sum   [4];
  logic [METRIC_W-1:0]        partial_carry [4];
  logic [METRIC_W-1:0]        apriori_wide;
  logic [METRIC_W-1:0]        candidate_sum [4];
  logic                       ahead [4][4];
  logic [3:0]                 win;
  logic [METRIC_W-1:0]        start_metric;
  logic [PHASES-1:0]          next_phase;

  // terms at this state's phase
  always_comb begin
    state_sample_0 = '0;
    state_sample_1 = '0;
    state_error_0  = '0;
    state_error_1  = '0;
    for (int p = 0; p < PHASES; p++) begin
      state_sample_0 |= sample[0][p] & {Z_W{phase[p]}};
      state_sample_1 |= sample[1][p] & {Z_W{phase[p]}};
      state_error_0  |= timing_error[0][S0][p] & {Z_W{phase[p]}};
      state_error_1  |= timing_error[1][S2][p] & {Z_W{phase[p]}};
    end
  end

  // outgoing branch offsets
  for (genvar a = 0; a < 4; a++) begin : branch
    // A reader's slope is zero where the new bit repeats the oldest one.
    localparam int SLOPE_0 = ((a & 1) != S1) ? level(a & 1) : 0;
    localparam int SLOPE_1 = ((a >> 1) != S3) ? level(a >> 1) : 0;

    logic signed [11:0]   scaled_offset;
    logic signed [11:0]   moved_scaled;
    logic signed [7:0]    moved;
    logic [OFFSET_W-1:0]  limited;

    // The update o - ((e + 4) >> 3) is formed as (8 o - e + 3) >> 3, which
    // needs one carry chain instead of two.
    assign scaled_offset = {3'b000, offset, 3'b000};
    assign moved_scaled  = scaled_offset
                           - 12'(SLOPE_0) * 12'(state_error_0)
                           - 12'(SLOPE_1) * 12'(state_error_1)
                           + 12'sd3;
    assign moved         = moved_scaled[10:3];

    always_comb begin
      if (moved < 0) begin
        limited = '0;
      end else if (moved > 63) begin
        limited = 6'd63;
      end else begin
        limited = moved[OFFSET_W-1:0];
      end
    end

    assign branch_offset[a] = limited;
    assign branch_phase[a]  = PHASES'(1) << limited[5:3];
  end

  // candidate operands
  // Negative target levels enter inverted. The ones that this leaves out are
  // added back with the constant part.
  for (genvar j = 0; j < 4; j++) begin : operand
    logic [METRIC_W-1:0] sample_0_wide;
    logic [METRIC_W-1:0] sample_1_wide;
    logic [METRIC_W-1:0] term_0;
    logic [METRIC_W-1:0] term_1;

    assign sample_0_wide = METRIC_W'($signed(candidate_sample_0[j]));
    assign sample_1_wide = METRIC_W'($signed(candidate_sample_1[j]));
    assign term_0        = scaled(target_0(j), sample_0_wide);
    assign term_1        = scaled(target_1(j), sample_1_wide);

    // carry-save row, shared by three compares
    assign partial_sum[j]   = candidate_metric[j] ^ term_0 ^ term_1;
    assign partial_carry[j] = {(candidate_metric[j][8:0] & term_0[8:0])
                               | (candidate_metric[j][8:0] & term_1[8:0])
                               | (term_0[8:0] & term_1[8:0]), 1'b0};
  end

  // a priori term
  always_comb begin
    case (2 * S2 + S0)
      0:       apriori_wide = METRIC_W'($signed(apriori_both));
      1:       apriori_wide = METRIC_W'($signed(apriori_1));
      2:       apriori_wide = METRIC_W'($signed(apriori_0));
      default: apriori_wide = '0;
    endcase
  end

  // candidate sums
  for (genvar j = 0; j < 4; j++) begin : sum
    assign candidate_sum[j] = partial_sum[j] + partial_carry[j] + apriori_wide + constant_part(j);
  end

  // pairwise compares, sign only
  for (genvar i = 0; i < 4; i++) begin : pair_first
    for (genvar j = i + 1; j < 4; j++) begin : pair_second
      localparam logic [METRIC_W-1:0] PAIR_CONSTANT = constant_part(i) - constant_part(j) + METRIC_W'(2);

      logic [METRIC_W-1:0] difference;

      assign difference = partial_sum[i] + partial_carry[i]
                          + ~partial_sum[j] + ~partial_carry[j]
                          + PAIR_CONSTANT;

      assign ahead[i][j] = ~difference[METRIC_W-1];
      assign ahead[j][i] = difference[METRIC_W-1];
    end
  end

  // winner, lowest index on a tie
  assign win[0] = ahead[0][1] & ahead[0][2] & ahead[0][3];
  assign win[1] = ahead[1][0] & ahead[1][2] & ahead[1][3];
  assign win[2] = ahead[2][0] & ahead[2][1] & ahead[2][3];
  assign win[3] = ahead[3][0] & ahead[3][1] & ahead[3][2];

  // next state
  assign start_metric = (STATE != 0 && known) ? KNOWN_OTHER : '0;

  always_comb begin
    next_metric = ({METRIC_W{start}} & start_metric) | ({METRIC_W{hold}} & metric);
    next_offset = ({OFFSET_W{start}} & start_offset) | ({OFFSET_W{hold}} & offset);
    next_phase  = ({PHASES{start}} & start_phase) | ({PHASES{hold}} & phase);
    for (int j = 0; j < 4; j++) begin
      next_metric |= {METRIC_W{update & win[j]}} & candidate_sum[j];
      next_offset |= {OFFSET_W{update & win[j]}} & candidate_offset[j];
      next_phase  |= {PHASES{update & win[j]}} & candidate_phase[j];
    end
  end

  // The forward word copy loads the same values and must stay a separate flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric <= '0;
      offset <= OFFSET_RESET;
      phase  <= PHASES'(1) << OFFSET_RESET[5:3];
    end else begin
      metric <= next_metric;
      offset <= next_offset;
      phase  <= next_phase;
    end
  end

endmodule
