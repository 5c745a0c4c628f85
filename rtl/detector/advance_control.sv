// ============================================================================
// advance_control.sv -- advance decision, drain and step-control bits
// ============================================================================

module advance_control
  import det_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // skid buffer heads
  input  logic                                 sample_valid,
  input  logic [11:0]                          sample_control,
  output logic                                 sample_pop,
  input  logic                                 sample_push_first,
  input  logic                                 apriori_valid,
  input  logic [STEP_W-1:0]                    apriori_step,
  input  logic                                 apriori_step_zero,
  output logic                                 apriori_pop,

  // extrinsic FIFO
  input  logic                                 room,

  // decision
  output logic                                 advance,
  output logic [N_ENGINES-1:0][STEP_CTL_W-1:0] lane_step,
  output logic                                 apriori_error,

  // status events
  output logic                                 sample_dropped,
  output logic                                 apriori_dropped,
  output logic                                 apriori_error_seen,
  output logic                                 sector_started,
  output logic                                 settings_busy
);

  localparam logic [3:0] LANE_MASK          = 4'((1 << N_ENGINES) - 1);
  localparam logic [5:0] SLOT_END           = 6'd63;
  // Three windows are still in the rotation after a sector's last beat, and
  // the outputs of the last one leave the engines early in the fourth slot.
  localparam logic [2:0] SLOTS_AFTER_LAST   = 3'd4;

  // The engines read their settings a few cycles after the first step
  // reaches them. Register writes wait this long after a first beat is
  // taken, so that the sector already started keeps its own settings.
  localparam logic [3:0] SETTINGS_SETTLE    = 4'd8;

  logic [3:0]        lane_valid;
  logic [3:0]        lane_last;
  logic              beat_first;
  logic              beat_last;
  logic              beat_noapr;
  logic              beat_terminated;

  logic              sample_dropping;
  logic              apriori_dropping;
  logic              sample_usable;
  logic              apriori_usable;
  logic              normal_ready;
  logic              take_sample;
  logic              take_apriori;
  logic              sample_drop;
  logic              apriori_drop;

  logic [5:0]        slot_position;
  logic              drain_active;
  logic              drain_start;
  logic [2:0]        slots_inside;
  logic              sector_open;

  logic [1:0]        first_share;
  logic [1:0]        last_share;
  logic [1:0]        share_in_use;
  logic [3:0]        lane_known;

  logic [STEP_W-1:0] step_count;
  logic [STEP_W-1:0] beat_step;

  logic              first_taken;
  logic [1:0]        firsts_waiting;
  logic [3:0]        settle_count;

  // beat-control field
  assign lane_valid      = sample_control[3:0] & LANE_MASK;
  assign lane_last       = sample_control[7:4] & LANE_MASK;
  assign beat_first      = sample_control[8];
  assign beat_last       = sample_control[9];
  assign beat_noapr      = sample_control[10];
  assign beat_terminated = sample_control[11];

  // decision
  assign sample_usable  = sample_valid && (!sample_dropping || beat_first);
  assign apriori_usable = apriori_valid && (!apriori_dropping || apriori_step_zero);
  assign normal_ready   = sample_usable && (beat_noapr || apriori_usable);

  assign drain_start = slot_position == 6'd0
                    && !drain_active
                    && !sector_open
                    && slots_inside != 3'd0
                    && !normal_ready;

  assign advance      = room && (drain_active || normal_ready || drain_start);
  assign take_sample  = room && !drain_active && normal_ready;
  assign take_apriori = take_sample && !beat_noapr;

  // drops after reset
  assign sample_drop  = sample_dropping && sample_valid && !beat_first;
  assign apriori_drop = apriori_dropping && apriori_valid && !apriori_step_zero;

  assign sample_pop  = take_sample || sample_drop;
  assign apriori_pop = take_apriori || apriori_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_dropping  <= 1'b1;
      apriori_dropping <= 1'b1;
    end else begin
      if (take_sample) begin
        sample_dropping <= 1'b0;
      end
      if (apriori_valid && apriori_step_zero) begin
        apriori_dropping <= 1'b0;
      end
    end
  end

  // slot position and drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_position  <= 6'd0;
      drain_active   <= 1'b0;
      slots_inside   <= 3'd0;
    end else if (advance) begin
      slot_position <= slot_position + 6'd1;
      if (slot_position == SLOT_END) begin
        drain_active <= 1'b0;
        if (take_sample && beat_last) begin
          slots_inside <= SLOTS_AFTER_LAST;
        end else if (slots_inside != 3'd0) begin
          slots_inside <= slots_inside - 3'd1;
        end
      end else if (drain_start) begin
        drain_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_open <= 1'b0;
    end else if (take_sample) begin
      sector_open <= !beat_last;
    end
  end

  // last share of the sector
  always_comb begin
    first_share = 2'd0;
    for (int k = 1; k < N_ENGINES; k++) begin
      if (lane_valid[k]) begin
        first_share = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_share <= 2'd0;
    end else if (take_sample && beat_first) begin
      last_share <= first_share;
    end
  end

  assign share_in_use = beat_first ? first_share : last_share;

  // step-control bits
  always_comb begin
    for (int k = 0; k < N_ENGINES; k++) begin
      lane_known[k] = beat_terminated
                   && ((beat_first && k == 0) || (lane_last[k] && share_in_use == 2'(k)));
      lane_step[k]  = '0;
      if (take_sample) begin
        lane_step[k] = {beat_noapr, lane_known[k], lane_last[k], beat_first, lane_valid[k]};
      end
    end
  end

  // step count within the share
  assign beat_step = beat_first ? '0 : step_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (take_sample) begin
      step_count <= beat_step + 1'b1;
    end
  end

  assign apriori_error = take_apriori && apriori_step != beat_step;

  // status events
  assign first_taken = take_sample && beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_dropped     <= 1'b0;
      apriori_dropped    <= 1'b0;
      apriori_error_seen <= 1'b0;
      sector_started     <= 1'b0;
    end else begin
      sample_dropped     <= sample_drop;
      apriori_dropped    <= apriori_drop;
      apriori_error_seen <= apriori_error;
      sector_started     <= first_taken;
    end
  end

  // first beats not yet in the engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      firsts_waiting <= 2'd0;
    end else if (sample_push_first && !first_taken) begin
      firsts_waiting <= firsts_waiting + 2'd1;
    end else if (first_taken && !sample_push_first) begin
      firsts_waiting <= firsts_waiting - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (first_taken) begin
      settle_count <= SETTINGS_SETTLE;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign settings_busy = firsts_waiting != 2'd0 || settle_count != 4'd0;

endmodule
