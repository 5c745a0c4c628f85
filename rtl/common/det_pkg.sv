// ============================================================================
// det_pkg.sv -- detector widths and constants
// ============================================================================

package det_pkg;

  // trellis
  localparam int STATES     = 16;
  localparam int BRANCHES   = 64;
  localparam int WINDOW     = 64;

  // number formats
  localparam int SAMPLE_W   = 7;
  localparam int LLR_W      = 6;
  localparam int METRIC_W   = 10;
  localparam int OFFSET_W   = 6;
  localparam int PHASES     = 8;
  localparam int Z_W        = 6;

  // words
  localparam int LANE_W     = 28;
  localparam int APR_LANE_W = 16;
  localparam int EXT_LANE_W = 16;
  localparam int STEP_CTL_W = 5;
  localparam int APR_WORD_W = APR_LANE_W + STEP_CTL_W;
  localparam int FWD_WORD_W = STATES * (METRIC_W + OFFSET_W);
  localparam int STEP_W     = 16;

  // engine register bus, as wide as its widest register
  localparam int CFG_W      = OFFSET_W;

  // step-control bits in the a priori macro word
  localparam int CTL_VALID  = 16;
  localparam int CTL_FIRST  = 17;
  localparam int CTL_LAST   = 18;
  localparam int CTL_KNOWN  = 19;
  localparam int CTL_NOAPR  = 20;

  // initial metric of the states other than 0 in KNOWN0 (-192 modulo 1024)
  localparam logic [METRIC_W-1:0] KNOWN_OTHER = 10'd832;

  // reset value of INIT_OFFSET
  localparam logic [OFFSET_W-1:0] OFFSET_RESET = 6'd28;

endpackage
