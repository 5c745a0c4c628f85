// ============================================================================
// extrinsic_fifo.sv -- extrinsic skid FIFO with output register
// ============================================================================

module extrinsic_fifo #(
  parameter int WIDTH      = 80,
  parameter int DEPTH      = 7,
  parameter int ROOM_LIMIT = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             room
);

  // The output register is one of the DEPTH entries.
  localparam int STORE     = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(STORE - 1);

  logic [WIDTH-1:0]     store [STORE];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   store_count;
  logic [COUNT_W-1:0]   store_count_next;
  logic                 out_load;
  logic                 store_empty;
  logic                 bypass;
  logic                 store_write;
  logic                 store_read;
  logic                 out_valid_next;

  assign out_load    = !out_valid || out_ready;
  assign store_empty = store_count == '0;
  assign bypass      = out_load && store_empty && in_valid;
  assign store_write = in_valid && !bypass;
  assign store_read  = out_load && !store_empty;

  // output register
  assign out_valid_next = out_load ? (!store_empty || in_valid) : out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      out_data <= store[read_pointer];
    end else if (bypass) begin
      out_data <= in_data;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_comb begin
    store_count_next = store_count;
    if (store_write && !store_read) begin
      store_count_next = store_count + 1'b1;
    end
    if (store_read && !store_write) begin
      store_count_next = store_count - 1'b1;
    end
  end

  // room for one more advance, from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
      room        <= 1'b0;
    end else begin
      store_count <= store_count_next;
      room        <= store_count_next + COUNT_W'(out_valid_next) <= COUNT_W'(ROOM_LIMIT);
    end
  end

  overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(store_write && !store_read && store_count == COUNT_W'(STORE)));

endmodule
