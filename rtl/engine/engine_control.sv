// ============================================================================
// engine_control.sv -- window rotation, macro addressing and window table
// ============================================================================

module engine_control
  import det_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_CTL_W-1:0] step_ctl,
  input  logic                  apr_err,
  input  logic                  track_en,
  input  logic [OFFSET_W-1:0]   init_offset,
  output logic [3:0]            window_write,
  output logic [5:0]            write_addr,
  output logic [3:0][5:0]       read_addr,
  output logic [3:0]            warm_select,
  output logic [3:0]            forward_select,
  output logic [3:0]            backward_select,
  output logic [1:0]            buffer_write,
  output logic [5:0]            buffer_write_addr,
  output logic [5:0]            buffer_read_addr,
  output logic                  buffer_select,
  output logic                  forward_live,
  output logic                  forward_track,
  output logic [OFFSET_W-1:0]   forward_offset,
  output logic                  warm_live,
  output logic                  warm_first,
  output logic [2:0]            warm_phase,
  output logic                  backward_live,
  output logic                  read_start,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_error,
  output logic [STEP_W-1:0]     ext_step
);

  localparam int INDEX_W = STEP_W - 6;

  // advances from a step's read to the edge that loads its extrinsic word
  localparam logic [5:0] OUTPUT_LAG = 6'd9;

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  logic [7:0] count;
  logic [7:0] count_next;
  logic [1:0] slot;
  logic [5:0] pos;

  assign count_next = count + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign slot = count[7:6];
  assign pos  = count[5:0];

  // ==========================================================================
  // Macro requests
  // ==========================================================================

  // Macro slot is written, slot - 2 is read forward for the forward unit,
  // slot - 1 and slot - 3 are read in reverse for the warm-up and the
  // backward recursion. Both sides of the forward buffers run d = 2 advances
  // behind. The requests come from flops, set one advance ahead, because the
  // macros sit at the tile's edges.
  typedef struct packed {
    logic [3:0]      window_write;
    logic [5:0]      write_addr;
    logic [3:0][5:0] read_addr;
    logic [1:0]      buffer_write;
    logic [5:0]      buffer_write_addr;
    logic [5:0]      buffer_read_addr;
  } request_t;

  function automatic request_t requests(logic [7:0] at);
    logic [7:0] behind;
    request_t   result;
    behind = at - 8'd2;
    result.window_write = 4'b0001 << at[7:6];
    result.write_addr   = at[5:0];
    for (int m = 0; m < 4; m++) begin
      result.read_addr[m] = (2'(m) == at[7:6] - 2'd2) ? at[5:0] : ~at[5:0];
    end
    result.buffer_write      = behind[6] ? 2'b10 : 2'b01;
    result.buffer_write_addr = behind[5:0];
    result.buffer_read_addr  = ~behind[5:0];
    return result;
  endfunction

  request_t request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= requests(8'd0);
    end else begin
      request <= requests(count_next);
    end
  end

  assign window_write      = request.window_write;
  assign write_addr        = request.write_addr;
  assign read_addr         = request.read_addr;
  assign buffer_write      = request.buffer_write;
  assign buffer_write_addr = request.buffer_write_addr;
  assign buffer_read_addr  = request.buffer_read_addr;

  // ==========================================================================
  // Window table
  // ==========================================================================

  logic [3:0]               live;
  logic [3:0]               first;
  logic [3:0]               last;
  logic [3:0]               error;
  logic [3:0]               track;
  logic [3:0][OFFSET_W-1:0] offset;
  logic [3:0][INDEX_W-1:0]  index;
  logic                     sector_track;
  logic [OFFSET_W-1:0]      sector_offset;
  logic [INDEX_W-1:0]       window_index;
  logic                     track_now;
  logic [OFFSET_W-1:0]      offset_now;
  logic [INDEX_W-1:0]       index_now;
  logic                     step_first;
  logic                     step_last;

  assign step_first = step_ctl[CTL_FIRST-APR_LANE_W];
  assign step_last  = step_ctl[CTL_LAST-APR_LANE_W];

  // A sector starts only at a window's first step, so the settings and the
  // window index are set there.
  assign track_now  = step_first ? track_en : sector_track;
  assign offset_now = step_first ? init_offset : sector_offset;
  assign index_now  = step_first ? '0 : window_index + INDEX_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_track  <= 1'b1;
      sector_offset <= OFFSET_RESET;
      window_index  <= '0;
    end else if (pos == 6'd0) begin
      sector_track  <= track_now;
      sector_offset <= offset_now;
      window_index  <= index_now;
    end
  end

  // live marks the windows written since reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live   <= '0;
      first  <= '0;
      last   <= '0;
      error  <= '0;
      track  <= '1;
      offset <= {4{OFFSET_RESET}};
      index  <= '0;
    end else if (pos == 6'd0) begin
      live[slot]   <= 1'b1;
      first[slot]  <= step_first;
      last[slot]   <= step_last;
      error[slot]  <= apr_err;
      track[slot]  <= track_now;
      offset[slot] <= offset_now;
      index[slot]  <= index_now;
    end else begin
      first[slot]  <= first[slot] | step_first;
      last[slot]   <= last[slot] | step_last;
      error[slot]  <= error[slot] | apr_err;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [1:0] forward_window;
  logic [1:0] warm_window;
  logic [1:0] backward_window;

  assign forward_window  = slot - 2'd2;
  assign warm_window     = slot - 2'd1;
  assign backward_window = slot + 2'd1;

  // These describe the words that the macros return after this edge.
  always_ff @(posedge clk) begin
    forward_select  <= 4'b0001 << forward_window;
    warm_select     <= 4'b0001 << warm_window;
    backward_select <= 4'b0001 << backward_window;
    buffer_select   <= ~request.buffer_write[1];
    forward_track   <= track[forward_window];
    forward_offset  <= offset[forward_window];
    warm_first      <= first[warm_window];
    warm_phase      <= offset[warm_window][OFFSET_W-1:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_live  <= 1'b0;
      warm_live     <= 1'b0;
      backward_live <= 1'b0;
      read_start    <= 1'b0;
    end else begin
      forward_live  <= live[forward_window];
      warm_live     <= live[warm_window];
      backward_live <= live[backward_window];
      read_start    <= pos == 6'd0;
    end
  end

  // ==========================================================================
  // Output window
  // ==========================================================================

  logic [INDEX_W-1:0] out_index;
  logic [5:0]         out_pos;

  assign out_pos = pos - OUTPUT_LAG;

  // The window's flags are copied one advance before its first extrinsic
  // word, while its table entry is still intact. The entry is written over
  // in the next slot, before the window's last word leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_error <= 1'b0;
      out_index <= '0;
      ext_step  <= '0;
    end else begin
      if (pos == OUTPUT_LAG - 6'd1) begin
        out_first <= first[backward_window];
        out_last  <= last[backward_window];
        out_error <= error[backward_window];
        out_index <= index[backward_window];
      end
      ext_step <= {out_index, ~out_pos};
    end
  end

endmodule
