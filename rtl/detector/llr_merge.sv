// ============================================================================
// llr_merge.sv -- south extrinsic lane registers and beat assembly
// ============================================================================

module llr_merge
  import det_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [N_ENGINES-1:0][EXT_LANE_W-1:0] ext_word,
  input  logic [N_ENGINES-1:0]                 ext_strobe,
  input  logic [STEP_W-1:0]                    first_ext_step,

  output logic                                 beat_valid,
  output logic [STEP_W+4*EXT_LANE_W-1:0]       beat_data
);

  localparam int VALID_BIT = 12;

  logic [N_ENGINES-1:0]                 lane_valid;
  logic [N_ENGINES-1:0][EXT_LANE_W-1:0] south_word;
  logic [STEP_W-1:0]                    south_step;
  logic [3:0][EXT_LANE_W-1:0]           beat_lanes;

  for (genvar k = 0; k < N_ENGINES; k++) begin : g_valid
    assign lane_valid[k] = ext_strobe[k] && ext_word[k][VALID_BIT];
  end

  // south lane registers
  for (genvar k = 0; k < N_ENGINES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        south_word[k] <= '0;
      end else begin
        south_word[k] <= lane_valid[k] ? ext_word[k] : '0;
      end
    end
  end

  // The beat flag is formed from the lanes' own flops across the strip
  // and registered once in the middle, so the FIFO control starts its
  // cycle from a local flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= |lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ext_strobe[0]) begin
      south_step <= first_ext_step;
    end
  end

  // beat assembly
  always_comb begin
    beat_lanes = '0;
    for (int k = 0; k < N_ENGINES; k++) begin
      beat_lanes[k] = south_word[k];
    end
  end

  assign beat_data = {south_step, beat_lanes};

endmodule
