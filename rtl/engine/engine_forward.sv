// ============================================================================
// engine_forward.sv -- forward recursion with offset update
// ============================================================================

module engine_forward
  import det_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANE_W-1:0]     smp_word,
  input  logic [APR_WORD_W-1:0] apr_word,
  input  logic [OFFSET_W-1:0]   set_offset,
  input  logic                  set_track,
  output logic [FWD_WORD_W-1:0] fwd_word,
  output logic [2:0]            fwd_phase0,
  // Nothing reads the step count in this revision; keep holds it for the ECO.
  (* keep *) output logic [5:0] fwd_step
);

  logic                                  step_valid;
  logic                                  step_first;
  logic                                  step_known;
  logic                                  track_enable;
  logic                                  track_gate;
  logic [1:0][PHASES-1:0][Z_W-1:0]       sample;
  logic [1:0][1:0][PHASES-1:0][Z_W-1:0]  timing_error;
  logic [LLR_W-1:0]                      apriori_0;
  logic [LLR_W-1:0]                      apriori_1;
  logic [LLR_W:0]                        apriori_both;
  logic                                  terms_valid;
  logic                                  update;
  logic                                  start;
  logic                                  hold;
  logic [PHASES-1:0]                     start_phase;

  logic [STATES-1:0][METRIC_W-1:0]       metric;
  logic [STATES-1:0][Z_W-1:0]            state_sample_0;
  logic [STATES-1:0][Z_W-1:0]            state_sample_1;
  logic [STATES-1:0][3:0][OFFSET_W-1:0]  branch_offset;
  logic [STATES-1:0][3:0][PHASES-1:0]    branch_phase;
  logic [STATES-1:0][METRIC_W-1:0]       next_metric;
  logic [STATES-1:0][OFFSET_W-1:0]       next_offset;

  assign step_valid = apr_word[CTL_VALID];
  assign step_first = apr_word[CTL_FIRST] & step_valid;
  assign step_known = apr_word[CTL_KNOWN];

  // tracking enable
  // The flop holds the setting of the step before. A share's first step may
  // open a new sector, so that step takes the port value instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_enable <= 1'b1;
    end else begin
      track_enable <= set_track;
    end
  end

  assign track_gate = step_first ? set_track : track_enable;

  // pre-loop stage
  fwd_terms u_terms (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_word     (smp_word),
    .apr_word     (apr_word),
    .track_gate   (track_gate),
    .sample       (sample),
    .timing_error (timing_error),
    .apriori_0    (apriori_0),
    .apriori_1    (apriori_1),
    .apriori_both (apriori_both),
    .terms_valid  (terms_valid)
  );

  // loop select lines
  assign start       = step_first;
  assign update      = terms_valid & ~step_first;
  assign hold        = ~terms_valid & ~step_first;
  assign start_phase = PHASES'(1) << set_offset[5:3];

  // state array
  for (genvar n = 0; n < STATES; n++) begin : state
    localparam int BRANCH = (n & 1) + 2 * ((n >> 2) & 1);

    logic [3:0][METRIC_W-1:0] candidate_metric;
    logic [3:0][Z_W-1:0]      candidate_sample_0;
    logic [3:0][Z_W-1:0]      candidate_sample_1;
    logic [3:0][OFFSET_W-1:0] candidate_offset;
    logic [3:0][PHASES-1:0]   candidate_phase;

    for (genvar j = 0; j < 4; j++) begin : candidate
      localparam int SOURCE = ((n >> 1) & 1) + 2 * (j & 1) + 4 * ((n >> 3) & 1) + 8 * (j >> 1);

      assign candidate_metric[j]   = metric[SOURCE];
      assign candidate_sample_0[j] = state_sample_0[SOURCE];
      assign candidate_sample_1[j] = state_sample_1[SOURCE];
      assign candidate_offset[j]   = branch_offset[SOURCE][BRANCH];
      assign candidate_phase[j]    = branch_phase[SOURCE][BRANCH];
    end

    fwd_state #(
      .STATE (n)
    ) u_state (
      .clk                (clk),
      .rst_n              (rst_n),
      .update             (update),
      .start              (start),
      .hold               (hold),
      .known              (step_known),
      .start_offset       (set_offset),
      .start_phase        (start_phase),
      .sample             (sample),
      .timing_error       (timing_error),
      .apriori_0          (apriori_0),
      .apriori_1          (apriori_1),
      .apriori_both       (apriori_both),
      .candidate_metric   (candidate_metric),
      .candidate_sample_0 (candidate_sample_0),
      .candidate_sample_1 (candidate_sample_1),
      .candidate_offset   (candidate_offset),
      .candidate_phase    (candidate_phase),
      .metric             (metric[n]),
      .state_sample_0     (state_sample_0[n]),
      .state_sample_1     (state_sample_1[n]),
      .branch_offset      (branch_offset[n]),
      .branch_phase       (branch_phase[n]),
      .next_metric        (next_metric[n]),
      .next_offset        (next_offset[n])
    );
  end

  // forward word copy
  // The copy loads the same next state as the loop flops and drives only the
  // write bus. The keep attribute stops synthesis from merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int s = 0; s < STATES; s++) begin
      if (!rst_n) begin
        fwd_word[16*s +: 16] <= {OFFSET_RESET, METRIC_W'(0)};
      end else begin
        fwd_word[16*s +: 16] <= {next_offset[s], next_metric[s]};
      end
    end
  end

  assign fwd_phase0 = fwd_word[15:13];

  // valid steps of the share
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_step <= '0;
    end else if (step_first) begin
      fwd_step <= 6'd1;
    end else if (step_valid && fwd_step != 6'd63) begin
      fwd_step <= fwd_step + 6'd1;
    end
  end

endmodule
