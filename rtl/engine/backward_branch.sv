// ============================================================================
// backward_branch.sv -- branch metrics leaving one state
// ============================================================================

module backward_branch
  import det_pkg::*;
#(
  parameter int STATE = 0
) (
  input  logic [Z_W-1:0]   z_0,
  input  logic [Z_W-1:0]   z_1,
  input  logic [LLR_W-1:0] llr_0,
  input  logic [LLR_W-1:0] llr_1,
  output logic [3:0][8:0]  gamma
);

  // target level of a reader from its bit and the two bits before
  function automatic int level(int now, int previous, int older);
    return 2 - now - 2 * previous - older;
  endfunction

  function automatic logic signed [7:0] channel(logic signed [Z_W-1:0] z, int t);
    logic signed [7:0] wide;
    wide = 8'(z);
    case (t)
      2:       return (wide <<< 1) - 8'sd12;
      1:       return wide - 8'sd3;
      -1:      return -wide - 8'sd3;
      -2:      return -(wide <<< 1) - 8'sd12;
      default: return 8'sd0;
    endcase
  endfunction

  logic signed [Z_W-1:0]   own_0;
  logic signed [Z_W-1:0]   own_1;
  logic signed [LLR_W-1:0] prior_0;
  logic signed [LLR_W-1:0] prior_1;

  assign own_0   = z_0;
  assign own_1   = z_1;
  assign prior_0 = llr_0;
  assign prior_1 = llr_1;

  for (genvar a = 0; a < 4; a++) begin : branch
    localparam int A0      = a & 1;
    localparam int A1      = a >> 1;
    localparam int LEVEL_0 = level(A0, STATE & 1, (STATE >> 1) & 1);
    localparam int LEVEL_1 = level(A1, (STATE >> 2) & 1, (STATE >> 3) & 1);

    logic signed [8:0] sum;

    always_comb begin
      sum = 9'(channel(own_0, LEVEL_0)) + 9'(channel(own_1, LEVEL_1));
      if (A0 == 0) begin
        sum = sum + 9'(prior_0);
      end
      if (A1 == 0) begin
        sum = sum + 9'(prior_1);
      end
    end

    assign gamma[a] = sum;
  end

endmodule
