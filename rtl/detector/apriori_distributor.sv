// ============================================================================
// apriori_distributor.sv -- south a priori lane registers
// ============================================================================

module apriori_distributor
  import det_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 advance,
  input  logic                                 load,
  input  logic                                 clear,
  input  logic [N_ENGINES-1:0][APR_LANE_W-1:0] lane_word,
  input  logic                                 apriori_error,

  output logic [N_ENGINES-1:0][APR_LANE_W-1:0] apr_word,
  output logic [N_ENGINES-1:0]                 ctl_apr_err
);

  logic [N_ENGINES-1:0]                 south_advance;
  logic [N_ENGINES-1:0]                 south_error;
  logic [N_ENGINES-1:0][APR_LANE_W-1:0] south_word;

  // advance copy and step error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_advance <= '0;
      south_error   <= '0;
      ctl_apr_err   <= '0;
    end else begin
      south_advance <= {N_ENGINES{advance}};
      south_error   <= {N_ENGINES{apriori_error}};
      ctl_apr_err   <= south_error;
    end
  end

  // lane words, zero in a pass without a priori
  always_ff @(posedge clk) begin
    if (load) begin
      south_word <= clear ? '0 : lane_word;
    end
  end

  for (genvar k = 0; k < N_ENGINES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (south_advance[k]) begin
        apr_word[k] <= south_word[k];
      end
    end
  end

endmodule
