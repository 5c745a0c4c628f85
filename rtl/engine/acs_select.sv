// ============================================================================
// acs_select.sv -- largest of four candidates from pairwise compares
// ============================================================================

module acs_select
  import det_pkg::*;
(
  input  logic [3:0][METRIC_W-1:0] candidate,
  input  logic                     ge_01,
  input  logic                     ge_02,
  input  logic                     ge_03,
  input  logic                     ge_12,
  input  logic                     ge_13,
  input  logic                     ge_23,
  output logic [METRIC_W-1:0]      winner
);

  logic [3:0] pick;

  // lowest index among equals
  assign pick[0] = ge_01 & ge_02 & ge_03;
  assign pick[1] = ~ge_01 & ge_12 & ge_13;
  assign pick[2] = ~ge_02 & ~ge_12 & ge_23;
  assign pick[3] = ~ge_03 & ~ge_13 & ~ge_23;

  always_comb begin
    winner = '0;
    for (int j = 0; j < 4; j++) begin
      winner = winner | (candidate[j] & {METRIC_W{pick[j]}});
    end
  end

endmodule
