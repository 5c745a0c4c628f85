// ============================================================================
// detector_tb_pkg.sv -- register map and record types of the bench
// ============================================================================

package detector_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Geometry
  localparam int LANES       = 4;
  localparam int SCAN_CHAINS = 5;
  localparam int WINDOW      = 64;

  // Bench capacity
  localparam int MAX_BEATS   = 8192;
  localparam int MAX_SECTORS = 64;
  localparam int MAX_JOBS    = 256;
  localparam int MAX_WINDOWS = 64;

  // Sample beat control bits
  localparam int CTL_LANE_VALID = 112;
  localparam int CTL_FIRST      = 120;
  localparam int CTL_LAST       = 121;
  localparam int CTL_NOAPR      = 122;

  // Register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DET_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_TRACK_ALL   = 16'h01F0;
  localparam logic [15:0] ADDR_OFFSET_ALL  = 16'h01F4;

  localparam logic [31:0] ID_VALUE      = 32'h4454_0104;
  localparam logic        TRACK_RESET   = 1'b1;
  localparam logic [5:0]  OFFSET_RESET  = 6'd28;

  // DET_STATUS bits
  localparam logic [31:0] STATUS_APR_STEP_ERR = 32'h0000_0001;
  localparam logic [31:0] STATUS_APR_DROPPED  = 32'h0000_0002;
  localparam logic [31:0] STATUS_SMP_DROPPED  = 32'h0000_0004;
  localparam logic [31:0] STATUS_FLAGS        = 32'h0000_FFFF;

  function automatic logic [15:0] addr_track(int engine);
    return 16'h0100 + 16'(engine * 16);
  endfunction

  function automatic logic [15:0] addr_offset(int engine);
    return 16'h0104 + 16'(engine * 16);
  endfunction

  // Register host operations
  typedef enum int {
    OP_WRITE,
    OP_READ,
    OP_READ_MODEL,
    OP_STATUS,
    OP_SETTINGS,
    OP_RESET,
    OP_REQUEST_IN_RESET
  } op_kind_e;

  typedef struct {
    op_kind_e    kind;
    logic [15:0] addr;
    logic [31:0] data;
    int          job;
    int          reset_after;
    int          reset_cycles;
    int          ticket;
    int          generation;
  } csr_op_t;

  // One sector as the sources send it
  typedef struct {
    int        sector;
    int        smp_first;
    int        smp_count;
    int        apr_first;
    int        ext_first;
    int        ext_count;
    bit [31:0] settings;
    int        hold_apr_for;
    int        pause_beat;
    int        pause_cycles;
    bit        dropped;
    bit        record;
    bit        replay;
  } job_t;

endpackage
