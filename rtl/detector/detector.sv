// ============================================================================
// detector.sv -- detector top level with its engine row
// ============================================================================

module detector
  import det_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic         det_clk,
  input  logic         det_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [127:0] smp_data,

  input  logic         apr_valid,
  output logic         apr_ready,
  input  logic [63:0]  apr_data,
  input  logic [15:0]  apr_step,

  output logic         ext_valid,
  input  logic         ext_ready,
  output logic [63:0]  ext_data,
  output logic [15:0]  ext_step,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int SAMPLE_BITS  = 12 + N_ENGINES * LANE_W;
  localparam int APRIORI_BITS = 1 + STEP_W + N_ENGINES * APR_LANE_W;
  localparam int BEAT_BITS    = STEP_W + 4 * EXT_LANE_W;

  // Extrinsic FIFO depth. An advance reaches the engine ports two cycles
  // after the decision, the engine answers ENGINE_EXT_DELAY cycles later,
  // and the south register adds one. The beats of that many advances are
  // not yet counted when the next decision reads the FIFO level. The FIFO
  // holds them, the beat of the deciding advance, and the one in the
  // output register, so that gapless beats still flow at one per cycle.
  localparam int ENGINE_EXT_DELAY = 2;
  localparam int EXT_IN_FLIGHT    = 2 + ENGINE_EXT_DELAY + 1;
  localparam int EXT_DEPTH        = EXT_IN_FLIGHT + 2;
  localparam int EXT_ROOM_LIMIT   = EXT_DEPTH - EXT_IN_FLIGHT - 1;

  // resets
  logic                                 det_rst_n_sync;
  logic                                 reg_rst_n_sync;
  logic [N_ENGINES:0]                   det_rst_n_leaf;
  logic                                 top_rst_n;
  logic                                 stream_rst_n;

  // skid buffers
  logic [SAMPLE_BITS-1:0]               sample_in;
  logic                                 sample_valid;
  logic [SAMPLE_BITS-1:0]               sample_head;
  logic [11:0]                          sample_control;
  logic                                 sample_pop;
  logic                                 sample_push_first;
  logic [APRIORI_BITS-1:0]              apriori_in;
  logic                                 apriori_valid;
  logic [APRIORI_BITS-1:0]              apriori_head;
  logic                                 apriori_pop;

  // advance decision
  logic                                 room;
  logic                                 advance;
  logic [N_ENGINES-1:0][STEP_CTL_W-1:0] lane_step;
  logic                                 apriori_error;
  logic                                 sample_dropped;
  logic                                 apriori_dropped;
  logic                                 apriori_error_seen;
  logic                                 sector_started;
  logic                                 settings_busy;

  // engine ports
  logic [N_ENGINES-1:0]                 ctl_advance;
  logic [N_ENGINES-1:0][STEP_CTL_W-1:0] ctl_step;
  logic [N_ENGINES-1:0]                 ctl_apr_err;
  logic [N_ENGINES-1:0][LANE_W-1:0]     smp_word;
  logic [N_ENGINES-1:0][APR_LANE_W-1:0] apr_word;
  logic [N_ENGINES-1:0][EXT_LANE_W-1:0] ext_word;
  logic [N_ENGINES-1:0][STEP_W-1:0]     engine_ext_step;
  logic [N_ENGINES-1:0]                 ext_strobe;
  logic                                 cfg_valid;
  logic                                 cfg_write;
  logic [N_ENGINES-1:0]                 cfg_sel;
  logic [1:0]                           cfg_addr;
  logic [CFG_W-1:0]                     cfg_wdata;
  logic [N_ENGINES-1:0][CFG_W-1:0]      cfg_rdata;
  logic [N_ENGINES:0][3:0]              scan_link;

  // extrinsic beats
  logic                                 beat_valid;
  logic [BEAT_BITS-1:0]                 beat_data;
  logic [BEAT_BITS-1:0]                 ext_beat;

  // register crossing
  logic                                 cross_req;
  logic                                 cross_write;
  logic [15:0]                          cross_addr;
  logic [31:0]                          cross_wdata;
  logic                                 cross_ack;
  logic                                 cross_idle;
  logic                                 cross_live;
  logic [31:0]                          cross_rdata;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_det_reset_sync (
    .clk         (det_clk),
    .rst_n_async (det_rst_n),
    .rst_n_sync  (det_rst_n_sync)
  );

  reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst_n_sync  (reg_rst_n_sync)
  );

  reset_tree #(
    .LEAVES (N_ENGINES + 1)
  ) u_reset_tree (
    .clk        (det_clk),
    .rst_n_root (det_rst_n_sync),
    .rst_n_leaf (det_rst_n_leaf)
  );

  assign top_rst_n = det_rst_n_leaf[N_ENGINES];

  // The stream buffers are cleared from the synchronizer as well, so the
  // ready and valid ports drop one cycle after det_rst_n instead of three.
  // They are released from the leaf together with everything else.
  assign stream_rst_n = top_rst_n && det_rst_n_sync;

  // ==========================================================================
  // Sample and a priori skid buffers
  // ==========================================================================

  assign sample_in         = {smp_data[123:112], smp_data[N_ENGINES*LANE_W-1:0]};
  assign sample_push_first = smp_valid && smp_ready && smp_data[120];

  skid_buffer #(
    .WIDTH (SAMPLE_BITS)
  ) u_sample_skid (
    .clk        (det_clk),
    .rst_n      (stream_rst_n),
    .in_valid   (smp_valid),
    .in_ready   (smp_ready),
    .in_data    (sample_in),
    .head_valid (sample_valid),
    .head_data  (sample_head),
    .head_pop   (sample_pop)
  );

  assign apriori_in = {apr_step == 16'd0, apr_step, apr_data[N_ENGINES*APR_LANE_W-1:0]};

  skid_buffer #(
    .WIDTH (APRIORI_BITS)
  ) u_apriori_skid (
    .clk        (det_clk),
    .rst_n      (stream_rst_n),
    .in_valid   (apr_valid),
    .in_ready   (apr_ready),
    .in_data    (apriori_in),
    .head_valid (apriori_valid),
    .head_data  (apriori_head),
    .head_pop   (apriori_pop)
  );

  // ==========================================================================
  // Advance control
  // ==========================================================================

  assign sample_control = sample_head[SAMPLE_BITS-1 -: 12];

  advance_control #(
    .N_ENGINES (N_ENGINES)
  ) u_advance_control (
    .clk                (det_clk),
    .rst_n              (top_rst_n),
    .sample_valid       (sample_valid),
    .sample_control     (sample_control),
    .sample_pop         (sample_pop),
    .sample_push_first  (sample_push_first),
    .apriori_valid      (apriori_valid),
    .apriori_step       (apriori_head[APRIORI_BITS-2 -: STEP_W]),
    .apriori_step_zero  (apriori_head[APRIORI_BITS-1]),
    .apriori_pop        (apriori_pop),
    .room               (room),
    .advance            (advance),
    .lane_step          (lane_step),
    .apriori_error      (apriori_error),
    .sample_dropped     (sample_dropped),
    .apriori_dropped    (apriori_dropped),
    .apriori_error_seen (apriori_error_seen),
    .sector_started     (sector_started),
    .settings_busy      (settings_busy)
  );

  // ==========================================================================
  // Lane distribution
  // ==========================================================================

  sample_distributor #(
    .N_ENGINES (N_ENGINES)
  ) u_sample_distributor (
    .clk         (det_clk),
    .rst_n       (top_rst_n),
    .advance     (advance),
    .load        (sample_valid),
    .lane_word   (sample_head[N_ENGINES*LANE_W-1:0]),
    .lane_step   (lane_step),
    .ctl_advance (ctl_advance),
    .ctl_step    (ctl_step),
    .smp_word    (smp_word)
  );

  apriori_distributor #(
    .N_ENGINES (N_ENGINES)
  ) u_apriori_distributor (
    .clk           (det_clk),
    .rst_n         (top_rst_n),
    .advance       (advance),
    .load          (sample_valid),
    .clear         (sample_control[10]),
    .lane_word     (apriori_head[N_ENGINES*APR_LANE_W-1:0]),
    .apriori_error (apriori_error),
    .apr_word      (apr_word),
    .ctl_apr_err   (ctl_apr_err)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  assign scan_link[0] = scan_in[3:0];

  for (genvar k = 0; k < N_ENGINES; k++) begin : g_engine
    engine u_engine (
      .det_clk     (det_clk),
      .det_rst_n   (det_rst_n_leaf[k]),
      .ctl_advance (ctl_advance[k]),
      .ctl_step    (ctl_step[k]),
      .ctl_apr_err (ctl_apr_err[k]),
      .smp_word    (smp_word[k]),
      .apr_word    (apr_word[k]),
      .ext_word    (ext_word[k]),
      .ext_step    (engine_ext_step[k]),
      .ext_strobe  (ext_strobe[k]),
      .cfg_valid   (cfg_valid),
      .cfg_write   (cfg_write),
      .cfg_sel     (cfg_sel[k]),
      .cfg_addr    (cfg_addr),
      .cfg_wdata   (cfg_wdata),
      .cfg_rdata   (cfg_rdata[k]),
      .scan_en     (scan_en),
      .scan_in     (scan_link[k]),
      .scan_out    (scan_link[k+1])
    );
  end

  // The top's own det_clk flops join chains 0 to 3 and reg_clk's flops
  // form chain 4 when the scan chains are stitched after synthesis.
  assign scan_out = {1'b0, scan_link[N_ENGINES]};

  // ==========================================================================
  // LLR merge
  // ==========================================================================

  llr_merge #(
    .N_ENGINES (N_ENGINES)
  ) u_llr_merge (
    .clk            (det_clk),
    .rst_n          (top_rst_n),
    .ext_word       (ext_word),
    .ext_strobe     (ext_strobe),
    .first_ext_step (engine_ext_step[0]),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data)
  );

  extrinsic_fifo #(
    .WIDTH      (BEAT_BITS),
    .DEPTH      (EXT_DEPTH),
    .ROOM_LIMIT (EXT_ROOM_LIMIT)
  ) u_extrinsic_fifo (
    .clk       (det_clk),
    .rst_n     (stream_rst_n),
    .in_valid  (beat_valid),
    .in_data   (beat_data),
    .out_valid (ext_valid),
    .out_ready (ext_ready),
    .out_data  (ext_beat),
    .room      (room)
  );

  assign ext_step = ext_beat[BEAT_BITS-1 -: STEP_W];
  assign ext_data = ext_beat[4*EXT_LANE_W-1:0];

  // ==========================================================================
  // Register port
  // ==========================================================================

  csr_reg_domain #(
    .N_ENGINES (N_ENGINES)
  ) u_csr_reg_domain (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n_sync),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_idle  (cross_idle),
    .cross_live  (cross_live),
    .cross_rdata (cross_rdata),
    .det_running (top_rst_n),
    .det_rst_n   (det_rst_n)
  );

  csr_det_domain #(
    .N_ENGINES (N_ENGINES)
  ) u_csr_det_domain (
    .clk                (det_clk),
    .rst_n              (top_rst_n),
    .cross_req          (cross_req),
    .cross_write        (cross_write),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_idle         (cross_idle),
    .cross_live         (cross_live),
    .cross_rdata        (cross_rdata),
    .settings_busy      (settings_busy),
    .sample_dropped     (sample_dropped),
    .apriori_dropped    (apriori_dropped),
    .apriori_error_seen (apriori_error_seen),
    .sector_started     (sector_started),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_sel            (cfg_sel),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata)
  );

endmodule
