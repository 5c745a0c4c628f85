// ============================================================================
// reset_tree.sv -- registered det_clk reset distribution
// ============================================================================

module reset_tree #(
  parameter int LEAVES = 5
) (
  input  logic              clk,
  input  logic              rst_n_root,
  output logic [LEAVES-1:0] rst_n_leaf
);

  logic trunk;

  // Keep one flop per leaf, so that synthesis does not merge the equal
  // copies and every leaf can sit next to its own load.
  (* keep *) logic [LEAVES-1:0] leaf;

  always_ff @(posedge clk) begin
    trunk <= rst_n_root;
    leaf  <= {LEAVES{trunk}};
  end

  assign rst_n_leaf = leaf;

endmodule
