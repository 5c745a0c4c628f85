// ============================================================================
// skid_buffer.sv -- two-entry input buffer with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       fill;
  logic [1:0]       fill_next;
  logic             push;

  assign push = in_valid && in_ready;

  // fill level
  always_comb begin
    fill_next = fill;
    if (push && !head_pop) begin
      fill_next = fill + 2'd1;
    end
    if (head_pop && !push) begin
      fill_next = fill - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill     <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      fill     <= fill_next;
      in_ready <= fill_next != 2'd2;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign head_valid = fill != 2'd0;
  assign head_data  = entry[read_pointer];

endmodule
