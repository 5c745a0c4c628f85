// ============================================================================
// fwd_terms.sv -- interpolated samples and a priori terms, one step ahead
// ============================================================================

module fwd_terms
  import det_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [LANE_W-1:0]                     smp_word,
  input  logic [APR_WORD_W-1:0]                 apr_word,
  input  logic                                  track_gate,
  output logic [1:0][PHASES-1:0][Z_W-1:0]       sample,
  output logic [1:0][1:0][PHASES-1:0][Z_W-1:0]  timing_error,
  output logic [LLR_W-1:0]                      apriori_0,
  output logic [LLR_W-1:0]                      apriori_1,
  output logic [LLR_W:0]                        apriori_both,
  output logic                                  terms_valid
);

  logic [1:0][PHASES-1:0][Z_W-1:0]       sample_next;
  logic [1:0][1:0][PHASES-1:0][Z_W-1:0]  timing_error_next;
  logic signed [LLR_W-1:0]               effective [2];

  // interpolation at every phase
  for (genvar r = 0; r < 2; r++) begin : reader
    logic signed [11:0] early;
    logic signed [11:0] late;

    assign early = 12'($signed(smp_word[(2*r)*SAMPLE_W +: SAMPLE_W]));
    assign late  = 12'($signed(smp_word[(2*r+1)*SAMPLE_W +: SAMPLE_W]));

    for (genvar p = 0; p < PHASES; p++) begin : phase
      localparam logic signed [11:0] WEIGHT_EARLY = 12'(15 - 2 * p);
      localparam logic signed [11:0] WEIGHT_LATE  = 12'(2 * p + 1);

      logic signed [11:0] weighted;
      logic signed [11:0] below;
      logic signed [11:0] above;

      // The sums for z - 6 and z + 6 carry the offset of 6 x 64 themselves.
      // Deriving them from z would put a second carry chain behind the first.
      assign weighted = WEIGHT_EARLY * early + WEIGHT_LATE * late + 12'sd32;
      assign below    = WEIGHT_EARLY * early + WEIGHT_LATE * late - 12'sd352;
      assign above    = WEIGHT_EARLY * early + WEIGHT_LATE * late + 12'sd416;

      assign sample_next[r][p]          = weighted[11:6];
      assign timing_error_next[r][0][p] = below[11:6] & {Z_W{track_gate}};
      assign timing_error_next[r][1][p] = above[11:6] & {Z_W{track_gate}};
    end
  end

  // effective a priori LLRs
  for (genvar t = 0; t < 2; t++) begin : track
    logic signed [LLR_W-1:0] llr;
    logic                    erase;
    logic                    known;

    assign llr   = apr_word[t*LLR_W +: LLR_W];
    assign erase = apr_word[12 + t];
    assign known = apr_word[14 + t];

    always_comb begin
      if (apr_word[CTL_NOAPR] || erase) begin
        effective[t] = '0;
      end else if (known) begin
        effective[t] = llr[LLR_W-1] ? -6'sd31 : 6'sd31;
      end else if (llr == -6'sd32) begin
        effective[t] = -6'sd31;
      end else begin
        effective[t] = llr;
      end
    end
  end

  // step registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample       <= '0;
      timing_error <= '0;
      apriori_0    <= '0;
      apriori_1    <= '0;
      apriori_both <= '0;
      terms_valid  <= 1'b0;
    end else begin
      sample       <= sample_next;
      timing_error <= timing_error_next;
      apriori_0    <= effective[0];
      apriori_1    <= effective[1];
      apriori_both <= 7'(effective[0] + effective[1]);
      terms_valid  <= apr_word[CTL_VALID];
    end
  end

endmodule
