// ============================================================================
// csr_reg_domain.sv -- register port, reg_clk side
// ============================================================================

module csr_reg_domain #(
  parameter int N_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // host
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // crossing to det_clk
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_idle,
  input  logic        cross_live,
  input  logic [31:0] cross_rdata,
  input  logic        det_running,

  // the det domain's reset port, as it comes in
  input  logic        det_rst_n
);

  localparam logic [31:0] ID_VALUE = 32'h4454_0100 | 32'(N_ENGINES);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    CROSSING,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   idle_sync;
  logic   live_sync;
  logic   live_seen;
  logic   det_clear;
  logic   det_released;
  logic   released_seen;
  logic   dropped;
  logic   live_fell;
  logic   running_sync;
  logic   engine_register;
  logic   det_register;
  logic   [31:0] local_rdata;

  // synchronizers
  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  sync_bit u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_idle),
    .q     (idle_sync)
  );

  sync_bit u_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_live),
    .q     (live_sync)
  );

  sync_bit u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (det_running),
    .q     (running_sync)
  );

  // det_rst_n as reg_clk sees it. det_clear falls at once with det_rst_n,
  // however short the pulse, and rises at the first edge after its release;
  // like the reset synchronizers' flops it has an asynchronous clear and
  // stays out of the scan chains. det_released samples it, so it is low at
  // one edge at least after every det_clk reset, from the first edge after
  // the fall, and high again from the second edge after the release. Its
  // fall is taken asynchronously and settles within the reg_clk cycle before
  // the flops below sample it.
  always_ff @(posedge clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      det_clear <= 1'b0;
    end else begin
      det_clear <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_released <= 1'b0;
    end else begin
      det_released <= det_clear;
    end
  end

  // address decode
  assign engine_register = csr_addr[15:8] == 8'h01
                        && 32'(csr_addr[7:4]) < N_ENGINES
                        && (csr_addr[3:0] == 4'h0 || csr_addr[3:0] == 4'h4);

  assign det_register = csr_addr == 16'h0010
                     || engine_register
                     || csr_addr == 16'h01F0
                     || csr_addr == 16'h01F4;

  always_comb begin
    case (csr_addr)
      16'h0000: local_rdata = ID_VALUE;
      16'h0004: local_rdata = {31'd0, !running_sync};
      default:  local_rdata = 32'd0;
    endcase
  end

  // A request is raised only when the det side is seen idle with its
  // acknowledge low. An access that a reset left running there then
  // finishes first, and a late acknowledge cannot close the next one.
  //
  // A det_clk reset while an access waits in PENDING drops it, since the
  // det side cannot tell a waiting access from a new one after its reset.
  // cross_live stays low for 32 det_clk cycles after any det_clk reset, so
  // the reg side sees it fall before it can see the det side idle again;
  // live_seen is sampled from the first PENDING cycle on. det_released
  // shows every reset, also one that falls while the det side still starts
  // up from the one before and cross_live is low throughout. released_seen
  // takes it at the edge that takes the access, so an access raised more
  // than two reg_clk cycles after det_rst_n rises has seen the release (one
  // edge later where det_clear's release meets a reg_clk edge). An access
  // raised while the det side is seen in reset waits for it, and a further
  // reset that falls before it is raised across drops it once the release
  // was seen. A request that goes across before the synchronizers show the
  // reset reaches the det side while it starts up, and is dropped there. A
  // dropped access is acknowledged with zero data once cross_live has been
  // seen low and then high again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_seen     <= 1'b0;
      released_seen <= 1'b0;
    end else begin
      live_seen     <= state == PENDING && (live_seen || live_sync);
      released_seen <= (state == IDLE || state == PENDING) && det_released
                    || state == PENDING && released_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      cross_req <= 1'b0;
      csr_ack   <= 1'b0;
      csr_rdata <= 32'd0;
      dropped   <= 1'b0;
      live_fell <= 1'b0;
    end else begin
      csr_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (csr_req && det_register) begin
            state <= PENDING;
          end else if (csr_req) begin
            state     <= RELEASE;
            csr_ack   <= 1'b1;
            csr_rdata <= local_rdata;
          end
        end
        PENDING: begin
          if (dropped) begin
            if (!live_sync) begin
              live_fell <= 1'b1;
            end
            if (live_fell && live_sync) begin
              state     <= RELEASE;
              dropped   <= 1'b0;
              live_fell <= 1'b0;
              csr_ack   <= 1'b1;
              csr_rdata <= 32'd0;
            end
          end else if (live_seen && !live_sync || released_seen && !det_released) begin
            dropped <= 1'b1;
          end else if (idle_sync && !ack_sync) begin
            state     <= CROSSING;
            cross_req <= 1'b1;
          end
        end
        CROSSING: begin
          if (ack_sync) begin
            state     <= RELEASE;
            cross_req <= 1'b0;
            csr_ack   <= 1'b1;
            csr_rdata <= cross_rdata;
          end
        end
        default: begin
          if (!csr_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request held stable for the det side
  always_ff @(posedge clk) begin
    if (state == IDLE && csr_req) begin
      cross_write <= csr_write;
      cross_addr  <= csr_addr;
      cross_wdata <= csr_wdata;
    end
  end

endmodule
