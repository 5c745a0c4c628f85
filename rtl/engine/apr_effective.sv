// ============================================================================
// apr_effective.sv -- effective a priori LLR of both tracks
// ============================================================================

module apr_effective
  import det_pkg::*;
(
  input  logic [APR_WORD_W-1:0] apr_word,
  output logic [LLR_W-1:0]      llr_0,
  output logic [LLR_W-1:0]      llr_1
);

  localparam logic [LLR_W-1:0] LLR_POSITIVE = 6'b011111;
  localparam logic [LLR_W-1:0] LLR_NEGATIVE = 6'b100001;
  localparam logic [LLR_W-1:0] LLR_LOWEST   = 6'b100000;

  logic [1:0][LLR_W-1:0] value;

  for (genvar t = 0; t < 2; t++) begin : track
    logic [LLR_W-1:0] raw;
    logic             erase;
    logic             known;

    assign raw   = apr_word[LLR_W*t +: LLR_W];
    assign erase = apr_word[12 + t];
    assign known = apr_word[14 + t];

    always_comb begin
      if (apr_word[CTL_NOAPR] || erase) begin
        value[t] = '0;
      end else if (known) begin
        value[t] = raw[LLR_W-1] ? LLR_NEGATIVE : LLR_POSITIVE;
      end else if (raw == LLR_LOWEST) begin
        value[t] = LLR_NEGATIVE;
      end else begin
        value[t] = raw;
      end
    end
  end

  assign llr_0 = value[0];
  assign llr_1 = value[1];

endmodule
