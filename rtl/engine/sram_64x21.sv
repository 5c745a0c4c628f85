// ============================================================================
// sram_64x21.sv -- a priori macro with separate read and write requests
// ============================================================================

module sram_64x21 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [20:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [20:0] read_data
);

  logic [5:0]  address;
  logic        enable;

  assign address = write_en ? write_addr : read_addr;
  assign enable  = write_en | read_en;

  fakeram7_64x21 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // one access a cycle
  // A read that meets a write is lost, because the macro has a single port.
  // The check waits for a known reset, since inputs are unknown before it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_en && read_en))
    else $error("sram_64x21: read and write requested in one cycle");

endmodule
