// ============================================================================
// sample_distributor.sv -- north lane registers and advance broadcast
// ============================================================================

module sample_distributor
  import det_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 advance,
  input  logic                                 load,
  input  logic [N_ENGINES-1:0][LANE_W-1:0]     lane_word,
  input  logic [N_ENGINES-1:0][STEP_CTL_W-1:0] lane_step,

  output logic [N_ENGINES-1:0]                 ctl_advance,
  output logic [N_ENGINES-1:0][STEP_CTL_W-1:0] ctl_step,
  output logic [N_ENGINES-1:0][LANE_W-1:0]     smp_word
);

  logic [N_ENGINES-1:0]                 north_advance;
  logic [N_ENGINES-1:0][STEP_CTL_W-1:0] north_step;
  logic [N_ENGINES-1:0][LANE_W-1:0]     north_word;

  // advance and step control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_advance <= '0;
      north_step    <= '0;
      ctl_advance   <= '0;
      ctl_step      <= '0;
    end else begin
      north_advance <= {N_ENGINES{advance}};
      north_step    <= lane_step;
      ctl_advance   <= north_advance;
      ctl_step      <= north_step;
    end
  end

  // The north register follows the skid head whenever one is present, so
  // the advance decision does not have to reach these enables in its own
  // cycle. The forward stage then loads only on an advance.
  always_ff @(posedge clk) begin
    if (load) begin
      north_word <= lane_word;
    end
  end

  for (genvar k = 0; k < N_ENGINES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (north_advance[k]) begin
        smp_word[k] <= north_word[k];
      end
    end
  end

endmodule
