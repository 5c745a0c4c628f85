// ============================================================================
// phase_interpolator.sv -- interpolated sample of one reader at one phase
// ============================================================================

module phase_interpolator
  import det_pkg::*;
(
  input  logic [SAMPLE_W-1:0] early,
  input  logic [SAMPLE_W-1:0] late,
  input  logic [2:0]          phase,
  output logic [Z_W-1:0]      z
);

  logic signed [SAMPLE_W-1:0] early_value;
  logic signed [SAMPLE_W-1:0] late_value;
  logic signed [4:0]          early_weight;
  logic signed [4:0]          late_weight;
  logic signed [11:0]         sum;

  assign early_value  = early;
  assign late_value   = late;
  assign early_weight = 5'sd15 - signed'({1'b0, phase, 1'b0});
  assign late_weight  = signed'({1'b0, phase, 1'b1});

  assign sum = early_value * early_weight + late_value * late_weight + 12'sd32;

  // The floor shift keeps bits 11:6. The sum lies within -992 to 1040, so z
  // fits six bits.
  assign z = sum[11:6];

endmodule
