// ============================================================================
// csr_det_domain.sv -- register port, det_clk side and status
// ============================================================================

module csr_det_domain
  import det_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // crossing from reg_clk
  input  logic                            cross_req,
  input  logic                            cross_write,
  input  logic [15:0]                     cross_addr,
  input  logic [31:0]                     cross_wdata,
  output logic                            cross_ack,
  output logic                            cross_idle,
  output logic                            cross_live,
  output logic [31:0]                     cross_rdata,

  // advance control
  input  logic                            settings_busy,
  input  logic                            sample_dropped,
  input  logic                            apriori_dropped,
  input  logic                            apriori_error_seen,
  input  logic                            sector_started,

  // engine configuration bus
  output logic                            cfg_valid,
  output logic                            cfg_write,
  output logic [N_ENGINES-1:0]            cfg_sel,
  output logic [1:0]                      cfg_addr,
  output logic [CFG_W-1:0]                cfg_wdata,
  input  logic [N_ENGINES-1:0][CFG_W-1:0] cfg_rdata
);

  // cfg_rdata is held until the next access, so it is sampled one cycle
  // later than the two that the engines need.
  localparam logic [1:0] READ_WAIT_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    STARTUP,
    IDLE,
    DECODE,
    WRITE_WAIT,
    READ_WAIT,
    ACK
  } state_t;

  state_t               state;
  state_t               state_next;
  logic                 req_sync;
  logic [4:0]           startup;
  logic                 settled;
  logic                 started;
  logic [1:0]           read_wait;

  logic                 access_write;
  logic [15:0]          access_addr;
  logic [31:0]          access_wdata;
  logic                 status_hit;
  logic                 engine_hit;
  logic                 broadcast_hit;
  logic [1:0]           engine_index;
  logic [N_ENGINES-1:0] engine_select;
  logic [31:0]          engine_rdata;

  logic [2:0]           status_flags;
  logic [2:0]           status_clear;
  logic [15:0]          sector_count;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  // STARTUP lasts 32 cycles after release with cross_idle and cross_live
  // low, and a request still high at its end is acknowledged without being
  // done. The reg side can raise a request across up to two reg_clk edges
  // after det_rst_n falls, before its synchronizers show the reset, and that
  // request must be dropped however short the reset is. Two reg_clk periods
  // (10 ns in shift) and the synchronizers take under 24 ns, and STARTUP
  // ends at least 34 cycles (30.9 ns at 0.909 ns) after the fall. A
  // request raised later has seen the det side in reset and waits for
  // cross_idle; the reg side drops it if a further reset falls first
  // (csr_reg_domain).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= 5'd0;
    end else if (!started) begin
      startup <= startup + 5'd1;
    end
  end

  assign settled = startup >= 5'd2;
  assign started = startup == 5'd31;

  // address decode
  assign status_hit    = access_addr == 16'h0010;
  assign broadcast_hit = access_addr == 16'h01F0 || access_addr == 16'h01F4;
  assign engine_hit    = access_addr[15:8] == 8'h01
                      && 32'(access_addr[7:4]) < N_ENGINES
                      && (access_addr[3:0] == 4'h0 || access_addr[3:0] == 4'h4);
  assign engine_index  = access_addr[5:4];

  always_comb begin
    engine_select = '0;
    engine_rdata  = 32'd0;
    for (int k = 0; k < N_ENGINES; k++) begin
      if (engine_index == 2'(k)) begin
        engine_select[k] = 1'b1;
        engine_rdata     = 32'(cfg_rdata[k]);
      end
    end
  end

  // access sequence
  always_comb begin
    state_next = state;
    case (state)
      STARTUP: begin
        if (started && req_sync) begin
          state_next = ACK;
        end else if (started) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (req_sync) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if ((engine_hit || broadcast_hit) && access_write) begin
          state_next = WRITE_WAIT;
        end else if (engine_hit) begin
          state_next = READ_WAIT;
        end else begin
          state_next = ACK;
        end
      end
      WRITE_WAIT: begin
        if (!settings_busy) begin
          state_next = ACK;
        end
      end
      READ_WAIT: begin
        if (read_wait == 2'd0) begin
          state_next = ACK;
        end
      end
      default: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STARTUP;
      cross_ack  <= 1'b0;
      cross_idle <= 1'b0;
      cross_live <= 1'b0;
    end else begin
      state      <= state_next;
      cross_ack  <= state_next == ACK;
      cross_idle <= state_next == IDLE;
      cross_live <= state_next != STARTUP;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      access_write <= cross_write;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_sel   <= '0;
      cfg_addr  <= 2'd0;
      read_wait <= 2'd0;
    end else begin
      cfg_valid <= 1'b0;
      if (state == DECODE && engine_hit && !access_write) begin
        cfg_valid <= 1'b1;
        cfg_write <= 1'b0;
        cfg_sel   <= engine_select;
        cfg_addr  <= {1'b0, access_addr[2]};
        read_wait <= READ_WAIT_CYCLES;
      end
      if (state == WRITE_WAIT && !settings_busy) begin
        cfg_valid <= 1'b1;
        cfg_write <= 1'b1;
        cfg_sel   <= broadcast_hit ? '1 : engine_select;
        cfg_addr  <= {1'b0, access_addr[2]};
      end
      if (state == READ_WAIT && read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_WAIT) begin
      cfg_wdata <= access_wdata[CFG_W-1:0];
    end
  end

  // read data
  // The reg side loads cross_rdata two reg_clk edges after it first sees the
  // acknowledge, and a det_clk reset can clear or renew the acknowledge
  // meanwhile. So the data is not reset. It is loaded only with the rising
  // acknowledge of an access that was done, and cleared only while the
  // request is seen low, when the reg side is not about to load it. The
  // acknowledge after a reset leaves it as it stands: the value of a read
  // done before the reset, or zero.
  always_ff @(posedge clk) begin
    if (rst_n && state != STARTUP && state != ACK && state_next == ACK) begin
      cross_rdata <= 32'd0;
      if (state == DECODE && status_hit && !access_write) begin
        cross_rdata <= {sector_count, 13'd0, status_flags};
      end
      if (state == READ_WAIT) begin
        cross_rdata <= engine_rdata;
      end
    end else if (rst_n && !req_sync && (state != STARTUP || settled)) begin
      cross_rdata <= 32'd0;
    end
  end

  // DET_STATUS
  assign status_clear = state == DECODE && status_hit && access_write ? access_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= 3'd0;
      sector_count <= 16'd0;
    end else begin
      status_flags <= (status_flags & ~status_clear)
                    | {sample_dropped, apriori_dropped, apriori_error_seen};
      if (sector_started) begin
        sector_count <= sector_count + 16'd1;
      end
    end
  end

endmodule
