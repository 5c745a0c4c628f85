// ============================================================================
// reset_sync.sv -- asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_stage;

  // These two flops, and the register port's det_clear, are the only ones
  // with an asynchronous reset and stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
      rst_n_sync  <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n_sync  <= first_stage;
    end
  end

endmodule
