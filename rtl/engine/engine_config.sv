// ============================================================================
// engine_config.sv -- TRACK_CTRL and INIT_OFFSET registers
// ============================================================================

module engine_config
  import det_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic                cfg_sel,
  input  logic [1:0]          cfg_addr,
  input  logic [CFG_W-1:0]    cfg_wdata,
  output logic [CFG_W-1:0]    cfg_rdata,
  output logic                track_en,
  output logic [OFFSET_W-1:0] init_offset
);

  localparam logic [1:0] TRACK_CTRL  = 2'd0;
  localparam logic [1:0] INIT_OFFSET = 2'd1;

  // input capture
  logic                valid_q;
  logic                write_q;
  logic                sel_q;
  logic [1:0]          addr_q;
  logic [OFFSET_W-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    sel_q   <= cfg_sel;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // registers
  // Bits 3:1 of TRACK_CTRL are reserved. They are decoded with the register
  // and read as zero.
  logic [OFFSET_W-1:0] rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_en    <= 1'b1;
      init_offset <= OFFSET_RESET;
      rdata       <= '0;
    end else if (valid_q && sel_q) begin
      if (write_q) begin
        if (addr_q == TRACK_CTRL) begin
          track_en <= wdata_q[0];
        end
        if (addr_q == INIT_OFFSET) begin
          init_offset <= wdata_q;
        end
      end else begin
        case (addr_q)
          TRACK_CTRL:  rdata <= OFFSET_W'(track_en);
          INIT_OFFSET: rdata <= init_offset;
          default:     rdata <= '0;
        endcase
      end
    end
  end

  assign cfg_rdata = rdata;

endmodule
