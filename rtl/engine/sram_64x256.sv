// ============================================================================
// sram_64x256.sv -- forward-metric macro with separate read and write requests
// ============================================================================

module sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_en,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_en,
  input  logic [5:0]   read_addr,
  output logic [255:0] read_data
);

  logic [5:0]   address;
  logic         enable;

  assign address = write_en ? write_addr : read_addr;
  assign enable  = write_en | read_en;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // one access a cycle
  // A read that meets a write is lost. Here it would be a forward word read in
  // the cycle in which it is written, before the word is in the array.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_en && read_en))
    else $error("sram_64x256: read and write requested in one cycle");

endmodule
