// Deskew alignment: per-group acquisition, safe read limit and loss handling on rx_clk.
module dsk_align #(
  parameter int MEMBERS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // PATH STATUS AND CONFIGURATION
  input  logic [MEMBERS*8-1:0]  spe_sq,
  input  logic [MEMBERS-1:0]    spe_sq_valid,
  input  logic [MEMBERS-1:0]    spe_mfi_valid,
  input  logic [MEMBERS-1:0]    spe_path_ok,
  input  logic [MEMBERS-1:0]    cfg_member_enable,
  input  logic [MEMBERS*3-1:0]  cfg_member_group,
  // FROM THE READER, SYS_CLK
  input  logic [8*12-1:0]       rd_count,
  input  logic [7:0]            rd_idle,
  // FROM THE WRITER
  input  logic [MEMBERS*12-1:0] member_position,   // word of the next expected byte, mod 4096
  input  logic [MEMBERS*4-1:0]  member_nine,       // the same word mod 9
  input  logic [MEMBERS-1:0]    member_pending,
  input  logic [MEMBERS-1:0]    member_jumped,
  input  logic [MEMBERS-1:0]    member_located,
  input  logic [7:0]            group_overwrite,
  input  logic                  check_far,         // multiframes of the visited group apart
  // TO THE WRITER
  output logic [MEMBERS-1:0]    member_clear,
  output logic [7:0]            group_block,
  output logic [7:0]            group_guard,
  output logic [8*12-1:0]       group_bound,
  output logic [2:0]            check_group,
  output logic                  check_restart,
  // TO THE READER, SYS_CLK
  output logic [7:0]            dsk_aligned,
  output logic [8*12-1:0]       dsk_limit,
  output logic [8*8-1:0]        dsk_start,
  output logic [8*7-1:0]        dsk_size,
  output logic [MEMBERS*3-1:0]  dsk_member_group,
  output logic [MEMBERS-1:0]    dsk_member_in,
  output logic [MEMBERS*6-1:0]  dsk_member_sq,
  // STATUS
  output logic [7:0]            dsk_loss_events
);

  localparam int RING = 144;
  localparam int SPREAD_LIMIT = 136;                 // words between the lowest and highest member
  localparam int FLUSH_CYCLES = 15;
  localparam int SLICES = 8;
  localparam int LANES = 8;
  localparam int RECORD = 40;

  // visit schedule, in steps of the free-running visit counter
  localparam int VISIT_STEPS = 256;
  localparam int STEP_REFRESH = 0;                    // steps 0 to 7, one slice a step
  localparam int STEP_CLEAR = 8;                      // steps 8 to 15, restarts the multiframe check
  localparam int STEP_PASS = 56;                      // first pass sample leaves the sweep register
  localparam int STEP_PASS_LAST = STEP_PASS + 63;
  localparam int STEP_SEED = STEP_PASS_LAST + 4;      // pass complete, spread tracking starts
  localparam int STEP_DECIDE = 251;
  localparam int STEP_COMMIT = STEP_DECIDE + 1;

  typedef enum logic [1:0] {
    ACQUIRE = 2'd0,
    START   = 2'd1,
    ALIGNED = 2'd2,
    FLUSH   = 2'd3
  } group_state_t;

  group_state_t state_q [8];

  // Ring word 16 t + low of a word position from its residues mod 16 and mod 9, where
  // t = 4 (nine - low) mod 9 because 16 x 4 = 1 (mod 9).
  function automatic logic [7:0] ring_word(input logic [3:0] low, input logic [3:0] nine);
    logic [3:0] low_nine;
    logic [3:0] difference;
    logic [3:0] sixteens;
    low_nine = (low >= 4'd9) ? low - 4'd9 : low;
    difference = (nine >= low_nine) ? nine - low_nine : nine + 4'd9 - low_nine;
    case (difference)
      4'd0:    sixteens = 4'd0;
      4'd1:    sixteens = 4'd4;
      4'd2:    sixteens = 4'd8;
      4'd3:    sixteens = 4'd3;
      4'd4:    sixteens = 4'd7;
      4'd5:    sixteens = 4'd2;
      4'd6:    sixteens = 4'd6;
      4'd7:    sixteens = 4'd1;
      default: sixteens = 4'd5;
    endcase
    return {sixteens, low};
  endfunction

  // READER CROSSING
  logic [11:0] count_gray [8];
  logic [11:0] count_binary [8];
  logic [11:0] read_count_q [8];
  logic [7:0]  idle_sync;
  logic [7:0]  idle_prev_q;

  for (genvar g = 0; g < 8; g++) begin : g_crossing
    sync_gray #(
      .WIDTH (12)
    ) u_count_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rd_count[12*g +: 12]),
      .q     (count_gray[g])
    );

    sync_bit u_idle_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rd_idle[g]),
      .q     (idle_sync[g])
    );

    always_comb begin
      count_binary[g][11] = count_gray[g][11];
      for (int b = 10; b >= 0; b--) begin
        count_binary[g][b] = count_binary[g][b+1] ^ count_gray[g][b];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_count_q[g] <= '0;
        idle_prev_q[g]  <= 1'b0;
      end else begin
        read_count_q[g] <= count_binary[g];
        idle_prev_q[g]  <= idle_sync[g];
      end
    end
  end

  // VISIT COUNTER
  // The next visit goes to the first following group that is acquiring and has configured
  // members, or to the following group if there is none. Held and empty groups are passed
  // over, so that a lone acquiring group is visited back to back.
  logic [7:0] step_q;
  logic [2:0] visit_group_q;
  logic [7:0] configured_q;
  logic [7:0] wanted;
  logic [2:0] next_group;

  for (genvar g = 0; g < 8; g++) begin : g_wanted
    assign wanted[g] = state_q[g] == ACQUIRE && configured_q[g];
  end

  always_comb begin
    next_group = visit_group_q + 3'd1;
    for (int i = 8; i >= 1; i--) begin
      if (wanted[3'(visit_group_q + 3'(i))]) begin
        next_group = 3'(visit_group_q + 3'(i));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q        <= '0;
      visit_group_q <= '0;
    end else if (step_q == 8'(VISIT_STEPS - 1)) begin
      step_q        <= '0;
      visit_group_q <= next_group;
    end else begin
      step_q <= step_q + 8'd1;
    end
  end

  // A group that left ACQUIRE during its own visit has a pass from before its loss, so it is not committed
  // until a whole visit has passed in ACQUIRE.
  logic visit_clean_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_clean_q <= 1'b0;
    end else if (step_q == 8'(VISIT_STEPS - 1)) begin
      visit_clean_q <= state_q[next_group] == ACQUIRE;
    end else if (state_q[visit_group_q] != ACQUIRE) begin
      visit_clean_q <= 1'b0;
    end
  end

  // MEMBER TABLE
  // Entries follow the configuration only at the start of a visit and only while both their
  // table group and their configured group are acquiring, so that a visit judges one stable
  // table and a member configured into a held group is reported rather than taken in. Entry
  // 8k + q is refreshed at step k, and its jump flag cleared at step 9 + k, from slice lane q
  // as read at step 8 + k.
  // The entries have no reset. The reader uses them combinationally while a group runs, and
  // an rx reset must leave them alone until the reader has seen dsk_aligned fall.
  logic [MEMBERS-1:0] table_in_q;
  logic [LANES-1:0]   slice_held;
  logic [LANES-1:0]   slice_clear;
  logic [LANES-1:0]   clear_lane_q;
  logic [SLICES-1:0]  clear_slice_q;
  logic [2:0]         table_group_q [MEMBERS];
  logic [5:0]         table_sq_q    [MEMBERS];
  logic [7:0]         group_held;
  logic [7:0]         group_guarded;
  logic [7:0]         group_flushing;
  logic [MEMBERS-1:0] member_status;

  for (genvar g = 0; g < 8; g++) begin : g_held
    assign group_held[g]     = state_q[g] != ACQUIRE;
    assign group_guarded[g]  = state_q[g] == START || state_q[g] == ALIGNED;
    assign group_flushing[g] = state_q[g] == FLUSH;
  end

  for (genvar m = 0; m < MEMBERS; m++) begin : g_table
    logic [2:0] configured_group;
    logic       entry_clock;
    logic       in_entry;
    logic [2:0] group_entry;
    logic [5:0] sq_entry;

    assign configured_group = cfg_member_group[3*m +: 3];

    clk_gate u_entry_gate (
      .clk       (clk),
      .enable    (step_q == 8'(STEP_REFRESH + m / LANES) && !slice_held[m % LANES]),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      in_entry    <= cfg_member_enable[m];
      group_entry <= configured_group;
      sq_entry    <= spe_sq[8*m +: 6];
    end

    assign table_in_q[m]    = in_entry;
    assign table_group_q[m] = group_entry;
    assign table_sq_q[m]    = sq_entry;

    assign member_status[m] = spe_path_ok[m] && spe_mfi_valid[m] && spe_sq_valid[m] && member_located[m]
                           && !member_jumped[m];

    assign member_clear[m] = clear_slice_q[m / LANES] && clear_lane_q[m % LANES];

    assign dsk_member_group[3*m +: 3] = table_group_q[m];
    assign dsk_member_sq[6*m +: 6]    = table_sq_q[m];
  end

  // The jump flags are cleared from a register, one step after the slice is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_lane_q  <= '0;
      clear_slice_q <= '0;
    end else begin
      clear_lane_q <= slice_clear;
      for (int k = 0; k < SLICES; k++) begin
        clear_slice_q[k] <= step_q == 8'(STEP_CLEAR + k);
      end
    end
  end

  assign dsk_member_in = table_in_q;
  assign group_block = group_flushing;
  assign group_guard = group_guarded;
  assign check_group = visit_group_q;
  assign check_restart = step_q == 8'(STEP_CLEAR);

  // SWEEP RECORDS
  logic [RECORD-1:0] record [MEMBERS];

  for (genvar m = 0; m < MEMBERS; m++) begin : g_record
    assign record[m] = {member_position[12*m +: 12], member_nine[4*m +: 4], member_pending[m],
                        table_in_q[m], table_group_q[m], member_status[m], cfg_member_enable[m],
                        cfg_member_group[3*m +: 3], table_sq_q[m], spe_sq[8*m +: 8]};
  end

  // SWEEP REGISTER, 8 MEMBERS A CYCLE
  logic [RECORD-1:0] slice_record [LANES];
  logic [RECORD-1:0] sweep_q [LANES];
  logic [7:0]        sweep_step_q;
  logic [SLICES-1:0] slice_select;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_select
    assign slice_select[k] = step_q[2:0] == 3'(k);
  end

  for (genvar q = 0; q < LANES; q++) begin : g_slice
    logic [16:0] head;
    logic        in_table;
    logic [2:0]  group;
    logic        status;
    logic        enable;
    logic [2:0]  cfg_group;
    logic [13:0] tail;

    always_comb begin
      slice_record[q] = '0;
      for (int k = 0; k < SLICES; k++) begin
        slice_record[q] = slice_record[q] | ({RECORD{slice_select[k]}} & record[LANES*k + q]);
      end
    end

    assign {head, in_table, group, status, enable, cfg_group, tail} = slice_record[q];
    assign slice_held[q] = (in_table && group_held[group]) || (enable && group_held[cfg_group]);
    assign slice_clear[q] = in_table && group == visit_group_q && !group_held[visit_group_q];

    always_ff @(posedge clk) begin
      sweep_q[q] <= slice_record[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_step_q <= '0;
    end else begin
      sweep_step_q <= step_q;
    end
  end

  // The written-word position is the expected byte's word, less one while a word waits for
  // its port. A waiting word is always the one before the expected byte's word.

  // LIMIT PATH
  logic [11:0] snap_position_q [8];
  logic [7:0]  snap_valid_q;
  logic [7:0]  eval_valid_q;

  logic [11:0]      lane_written      [LANES];
  logic [LANES-1:0] lane_good;
  logic [LANES-1:0] lane_foreign;
  logic [LANES-1:0] lane_in_q;
  logic [2:0]       lane_group_q      [LANES];
  logic [2:0]       lane_ahead_q      [LANES];
  logic [LANES-1:0] lane_bad_q;
  logic [LANES-1:0] lane_foreign_q;
  logic [LANES-1:0] lane_enable_q;
  logic [2:0]       lane_cfg_group_q  [LANES];
  logic [2:0]       lane_low_q        [LANES];
  logic [2:0]       lane_over_q       [LANES];
  logic [LANES-1:0] lane_behind_q;
  logic [2:0]       lane_slice_q;

  for (genvar q = 0; q < LANES; q++) begin : g_sweep_lane
    logic [11:0] position;
    logic [3:0]  nine;
    logic        pending;
    logic        in_table;
    logic [2:0]  group;
    logic        status;
    logic        enable;
    logic [2:0]  cfg_group;
    logic [5:0]  sq;
    logic [7:0]  path_sq;
    logic        mismatch;
    logic        good;
    logic        foreign;
    logic [11:0] written;
    logic [11:0] progress;
    logic [2:0]  ahead;
    logic [3:0]  above;

    assign {position, nine, pending, in_table, group, status, enable, cfg_group, sq, path_sq} = sweep_q[q];

    // status against the table
    assign mismatch = (enable != in_table)
                   || (in_table && cfg_group != group)
                   || (in_table && path_sq != {2'b00, sq});
    assign good = in_table && !mismatch && status;
    assign foreign = enable && (!in_table || cfg_group != group);
    assign lane_good[q] = good;
    assign lane_foreign[q] = foreign;

    assign written = position - {11'd0, pending};
    assign lane_written[q] = written;
    assign progress = position + ~snap_position_q[group] + {11'd0, !pending};
    assign ahead[0] = !progress[11] && progress[10:0] != 11'd0;
    assign ahead[1] = !progress[11] && progress[10:1] != 10'd0;
    assign ahead[2] = !progress[11] && (progress[10:2] != 9'd0 || progress[1:0] == 2'd3);

    for (genvar k = 0; k < 4; k++) begin : g_above
      assign above[k] = !progress[11] && progress[10:0] > 11'(SPREAD_LIMIT - 1 + k);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_in_q[q]      <= 1'b0;
        lane_bad_q[q]     <= 1'b0;
        lane_foreign_q[q] <= 1'b0;
        lane_enable_q[q]  <= 1'b0;
      end else begin
        lane_in_q[q]      <= in_table;
        lane_bad_q[q]     <= in_table && !good;
        lane_foreign_q[q] <= foreign;
        lane_enable_q[q]  <= enable;
      end
    end

    always_ff @(posedge clk) begin
      lane_group_q[q]     <= group;
      lane_cfg_group_q[q] <= cfg_group;
      lane_ahead_q[q]     <= ahead;
      // The spread flags use the expected position (progress plus pending), so that a word
      // waiting for its port does not widen the spread.
      lane_behind_q[q]    <= progress[11] && !(pending && progress == 12'hFFF);
      lane_low_q[q]       <= pending ? {ahead[1:0], !progress[11]} : ahead;
      lane_over_q[q]      <= pending ? above[2:0] : above[3:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_slice_q <= '0;
    end else begin
      lane_slice_q <= sweep_step_q[2:0];
    end
  end

  // per-group sweep accumulation
  logic [2:0] ahead_acc_q [8];
  logic [7:0] bad_acc_q;
  logic [7:0] configured_acc_q;
  logic       sweep_done_q;

  for (genvar g = 0; g < 8; g++) begin : g_accumulate
    logic [2:0] ahead_slice;
    logic       bad_slice;
    logic       configured_slice;

    always_comb begin
      ahead_slice = 3'b111;
      bad_slice = 1'b0;
      configured_slice = 1'b0;
      for (int q = 0; q < LANES; q++) begin
        if (lane_in_q[q] && lane_group_q[q] == 3'(g)) begin
          ahead_slice = ahead_slice & lane_ahead_q[q];
          bad_slice = bad_slice | lane_bad_q[q];
        end
        if (lane_cfg_group_q[q] == 3'(g)) begin
          bad_slice = bad_slice | lane_foreign_q[q];
          configured_slice = configured_slice | lane_enable_q[q];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_acc_q[g]      <= '0;
        bad_acc_q[g]        <= 1'b0;
        configured_acc_q[g] <= 1'b0;
        configured_q[g]     <= 1'b0;
      end else begin
        if (lane_slice_q == 3'd0) begin
          ahead_acc_q[g]      <= ahead_slice;
          bad_acc_q[g]        <= bad_slice;
          configured_acc_q[g] <= configured_slice;
        end else begin
          ahead_acc_q[g]      <= ahead_acc_q[g] & ahead_slice;
          bad_acc_q[g]        <= bad_acc_q[g] | bad_slice;
          configured_acc_q[g] <= configured_acc_q[g] | configured_slice;
        end
        if (sweep_done_q) begin
          configured_q[g] <= configured_acc_q[g];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done_q <= 1'b0;
    end else begin
      sweep_done_q <= lane_slice_q == 3'(SLICES - 1);
    end
  end

  // SPREAD FROM A COMPLETE SWEEP
  // Two groups are followed in each sweep: the visited group, for acquisition, and one group
  // in turn, for the check while aligned, so every group is checked once in eight sweeps.
  // low is the distance of the lowest member above the snapshot, counted up to 3. The spread
  // is known when no member lies below the snapshot and low is below 3, and it is over the
  // limit when some member lies more than the limit above the lowest one.
  logic [2:0] turn_group_q;        // group followed in turn by the sweep in the lanes
  logic [2:0] turn_eval_group_q;   // the same for the sweep being evaluated
  logic [2:0] spread_low   [2];    // 0: visited group, 1: group in turn
  logic [2:0] spread_over  [2];
  logic [1:0] spread_behind;
  logic [1:0] spread_exact;
  logic [1:0] spread_beyond;
  logic [1:0] spread_step  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_group_q      <= '0;
      turn_eval_group_q <= '0;
    end else if (lane_slice_q == 3'(SLICES - 1)) begin
      turn_group_q      <= turn_group_q + 3'd1;
      turn_eval_group_q <= turn_group_q;
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_followed
    logic [2:0] group;
    logic [2:0] low_slice;
    logic [2:0] over_slice;
    logic       behind_slice;

    assign group = (f == 0) ? visit_group_q : turn_group_q;

    always_comb begin
      low_slice = 3'b111;
      over_slice = 3'b000;
      behind_slice = 1'b0;
      for (int q = 0; q < LANES; q++) begin
        if (lane_in_q[q] && lane_group_q[q] == group) begin
          low_slice = low_slice & lane_low_q[q];
          over_slice = over_slice | lane_over_q[q];
          behind_slice = behind_slice | lane_behind_q[q];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spread_low[f]    <= '0;
        spread_over[f]   <= '0;
        spread_behind[f] <= 1'b0;
      end else if (lane_slice_q == 3'd0) begin
        spread_low[f]    <= low_slice;
        spread_over[f]   <= over_slice;
        spread_behind[f] <= behind_slice;
      end else begin
        spread_low[f]    <= spread_low[f] & low_slice;
        spread_over[f]   <= spread_over[f] | over_slice;
        spread_behind[f] <= spread_behind[f] | behind_slice;
      end
    end

    assign spread_step[f] = spread_low[f][2] ? 2'd3 : spread_low[f][1] ? 2'd2 : spread_low[f][0] ? 2'd1 : 2'd0;
    assign spread_exact[f] = !spread_behind[f] && !spread_low[f][2];
    assign spread_beyond[f] = spread_exact[f] && spread_over[f][spread_step[f]];
  end

  // ACQUISITION PASS, ONE MEMBER A CYCLE
  logic [7:0]  pass_index;
  logic [2:0]  pass_lane;
  logic        pass_active;

  assign pass_index = sweep_step_q - 8'(STEP_PASS);
  assign pass_lane = pass_index[5:3];
  assign pass_active = sweep_step_q >= 8'(STEP_PASS) && sweep_step_q <= 8'(STEP_PASS_LAST);

  logic [11:0] sample_position;
  logic [3:0]  sample_nine;
  logic        sample_pending;
  logic        sample_in;
  logic [2:0]  sample_group;
  logic        sample_status;
  logic        sample_enable;
  logic [2:0]  sample_cfg_group;
  logic [5:0]  sample_sq;
  logic [7:0]  sample_path_sq;
  logic        sample_good;
  logic        sample_foreign;
  logic [11:0] sample_written;
  logic [3:0]  sample_written_nine;

  assign {sample_position, sample_nine, sample_pending, sample_in, sample_group, sample_status,
          sample_enable, sample_cfg_group, sample_sq, sample_path_sq} = sweep_q[pass_lane];
  assign sample_good = lane_good[pass_lane];
  assign sample_foreign = lane_foreign[pass_lane];
  assign sample_written = lane_written[pass_lane];
  assign sample_written_nine = !sample_pending ? sample_nine : (sample_nine == 4'd0) ? 4'd8 : sample_nine - 4'd1;

  // stage 1: sample register
  logic        pass_valid_q;
  logic        pass_first_q;
  logic        pass_member_q;
  logic        pass_foreign_q;
  logic        pass_good_q;
  logic [5:0]  pass_sq_q;
  logic [11:0] pass_written_q;
  logic [3:0]  pass_nine_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid_q   <= 1'b0;
      pass_first_q   <= 1'b0;
      pass_member_q  <= 1'b0;
      pass_foreign_q <= 1'b0;
      pass_good_q    <= 1'b0;
    end else begin
      pass_valid_q   <= pass_active;
      pass_first_q   <= pass_active && pass_index == 8'd0;
      pass_member_q  <= pass_active && sample_in && sample_group == visit_group_q;
      pass_foreign_q <= pass_active && sample_foreign && sample_cfg_group == visit_group_q;
      pass_good_q    <= sample_good;
    end
  end

  always_ff @(posedge clk) begin
    pass_sq_q      <= sample_sq;
    pass_written_q <= sample_written;
    pass_nine_q    <= sample_written_nine;
  end

  // stage 2: reference, distance, count, SQ set
  // Positions are compared mod 4096. The multiframe check in the writer keeps every member
  // within four multiframes (2,924 words) of the others, so a spread within the limit mod
  // 4096 is also one on the full circle of 2,396,160 words.
  logic [11:0] reference_q;
  logic        reference_valid_q;
  logic        pass_fail_q;
  logic [6:0]  pass_count_q;
  logic [63:0] sq_seen_q;
  logic [5:0]  sq_high_q;
  logic [11:0] raw_distance;

  assign raw_distance = pass_written_q - reference_q;

  logic        spread_valid_q;
  logic        spread_first_q;
  logic [11:0] distance_q;
  logic [3:0]  distance_nine_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_q       <= '0;
      reference_valid_q <= 1'b0;
      pass_fail_q       <= 1'b0;
      pass_count_q      <= '0;
      sq_seen_q         <= '0;
      sq_high_q         <= '0;
      spread_valid_q    <= 1'b0;
      spread_first_q    <= 1'b0;
      distance_q        <= '0;
      distance_nine_q   <= '0;
    end else begin
      spread_valid_q  <= pass_valid_q && pass_member_q;
      spread_first_q  <= pass_first_q;
      distance_nine_q <= pass_nine_q;
      if (pass_valid_q) begin
        if (pass_first_q) begin
          reference_valid_q <= pass_member_q;
          reference_q       <= pass_written_q;
          pass_fail_q       <= pass_foreign_q || (pass_member_q && !pass_good_q);
          pass_count_q      <= 7'(pass_member_q);
          sq_seen_q         <= pass_member_q ? (64'd1 << pass_sq_q) : '0;
          sq_high_q         <= pass_member_q ? pass_sq_q : '0;
          distance_q        <= '0;
        end else begin
          if (pass_member_q && !reference_valid_q) begin
            reference_valid_q <= 1'b1;
            reference_q       <= pass_written_q;
          end
          if (pass_foreign_q || (pass_member_q && (!pass_good_q || sq_seen_q[pass_sq_q]))) begin
            pass_fail_q <= 1'b1;
          end
          if (pass_member_q) begin
            pass_count_q <= pass_count_q + 7'd1;
            sq_seen_q[pass_sq_q] <= 1'b1;
            if (pass_sq_q > sq_high_q) begin
              sq_high_q <= pass_sq_q;
            end
          end
          distance_q <= reference_valid_q ? raw_distance : 12'd0;
        end
      end
    end
  end

  // stage 3: spread, and the highest member's word mod 9 for the start ring word
  logic [11:0] high_q;
  logic [11:0] low_q;
  logic [3:0]  high_nine_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q      <= '0;
      low_q       <= '0;
      high_nine_q <= '0;
    end else if (spread_first_q) begin
      high_q      <= '0;
      low_q       <= '0;
      high_nine_q <= distance_nine_q;
    end else if (spread_valid_q) begin
      if ($signed(distance_q) >= $signed(high_q)) begin
        high_q      <= distance_q;
        high_nine_q <= distance_nine_q;
      end
      if ($signed(distance_q) < $signed(low_q)) begin
        low_q <= distance_q;
      end
    end
  end

  // SPREAD OF THE VISITED GROUP
  // The pass samples one member a cycle over 64 cycles, which can make its spread three words
  // too wide. The spread that decides comes from complete sweeps instead, against a lower
  // bound of the group's lowest position held in the group's snapshot. The bound starts at
  // the lowest position of the pass and is raised by the low count of each evaluated sweep.
  // A sweep is evaluated after the next snapshot has been taken, so a copy of its snapshot
  // is kept.
  logic [11:0] track_q;
  logic        track_on_q;
  logic [11:0] track_snap_q;
  logic        track_snap_on_q;
  logic        track_eval_on_q;
  logic        track_seen_q;
  logic        track_fail_q;
  logic        track_eval;

  assign track_eval = sweep_done_q && track_eval_on_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_q      <= '0;
      track_on_q   <= 1'b0;
      track_seen_q <= 1'b0;
      track_fail_q <= 1'b0;
    end else if (step_q == 8'(STEP_SEED)) begin
      track_q      <= reference_q + low_q;
      track_on_q   <= reference_valid_q;
      track_seen_q <= 1'b0;
      track_fail_q <= 1'b0;
    end else begin
      if (step_q == 8'(VISIT_STEPS - 1)) begin
        track_on_q <= 1'b0;
      end
      if (track_eval) begin
        if (!spread_behind[0]) begin
          track_q <= track_snap_q + {10'd0, spread_step[0]};
        end
        if (spread_exact[0]) begin
          track_seen_q <= 1'b1;
        end
        if (spread_behind[0] || spread_beyond[0]) begin
          track_fail_q <= 1'b1;
        end
      end
    end
  end

  // DECISION AND START WORD
  // The start word is the highest written position plus one. Its ring word follows from
  // its residues mod 16 and mod 9.
  logic        decide;
  logic [11:0] start_low;
  logic [3:0]  start_nine;
  logic        accept_q;
  logic [11:0] start_low_next_q;
  logic [7:0]  start_ring_next_q;

  assign decide = step_q == 8'(STEP_DECIDE);
  assign start_low = reference_q + high_q + 12'd1;
  assign start_nine = (high_nine_q == 4'd8) ? 4'd0 : high_nine_q + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q          <= 1'b0;
      start_low_next_q  <= '0;
      start_ring_next_q <= '0;
    end else if (decide) begin
      accept_q          <= reference_valid_q && !pass_fail_q && !check_far && pass_count_q != 7'd0
                        && {1'b0, sq_high_q} < pass_count_q && track_seen_q && !track_fail_q;
      start_low_next_q  <= start_low;
      start_ring_next_q <= ring_word(start_low[3:0], start_nine);
    end
  end

  // GROUP CONTROL
  logic snapshot_clock;

  clk_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (step_q[2:0] == 3'd0),
    .test_mode (test_mode),
    .gclk      (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      track_snap_q    <= '0;
      track_snap_on_q <= 1'b0;
      track_eval_on_q <= 1'b0;
    end else begin
      track_snap_q    <= snap_position_q[visit_group_q];
      track_snap_on_q <= track_on_q && state_q[visit_group_q] == ACQUIRE;
      track_eval_on_q <= track_snap_on_q;
    end
  end

  logic [7:0]  start_ring_q [8];
  logic [11:0] start_low_q  [8];
  logic [6:0]  size_q       [8];
  logic [11:0] limit_q      [8];
  logic [1:0]  backlog_q    [8];     // target less limit
  logic [1:0]  moved_snap_q [8];     // limit steps since the last snapshot, up to 3
  logic [1:0]  moved_eval_q [8];     // limit steps since the snapshot before, up to 3
  logic [11:0] limit_gray_q [8];
  logic [3:0]  flush_count_q [8];
  logic [7:0]  aligned_q;
  logic [7:0]  loss_q;
  logic [11:0] bound_q      [8];

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        commit;
    logic        loss;
    logic [1:0]  ahead;
    logic        raise;
    logic        step;
    logic        reopen;
    logic [1:0]  backlog_next;
    logic [11:0] limit_next;
    logic        start_clock;
    logic        limit_clock;
    logic [7:0]  first_ring;
    logic [11:0] first_word;
    logic [6:0]  size;
    logic [11:0] limit;
    logic [11:0] limit_gray;

    assign commit = step_q == 8'(STEP_COMMIT) && visit_group_q == 3'(g) && accept_q
                 && state_q[g] == ACQUIRE && idle_sync[g] && visit_clean_q;

    assign loss = (state_q[g] == START || state_q[g] == ALIGNED)
               && ((sweep_done_q && eval_valid_q[g] && bad_acc_q[g])
                   || (sweep_done_q && eval_valid_q[g] && turn_eval_group_q == 3'(g) && spread_beyond[1])
                   || group_overwrite[g]
                   || (idle_sync[g] && !idle_prev_q[g]));

    // Target from the last full sweep: the limit at the evaluated snapshot plus ahead. It is
    // kept as the backlog of steps the limit still has to take, so it is raised when ahead
    // exceeds the steps taken since that snapshot plus the backlog.
    assign ahead = ahead_acc_q[g][2] ? 2'd3 : ahead_acc_q[g][1] ? 2'd2 : ahead_acc_q[g][0] ? 2'd1 : 2'd0;
    assign raise = sweep_done_q && eval_valid_q[g] && {1'b0, ahead} > {1'b0, moved_eval_q[g]} + {1'b0, backlog_q[g]};
    assign step = state_q[g] == ALIGNED && !loss && backlog_q[g] != 2'd0;
    assign backlog_next = (raise ? ahead - moved_eval_q[g] : backlog_q[g]) - {1'b0, step};
    assign limit_next = limit_q[g] + 12'd1;
    assign reopen = state_q[g] == FLUSH && flush_count_q[g] == 4'd0 && idle_sync[g];

    // BANK CLOCKS
    clk_gate u_start_gate (
      .clk       (clk),
      .enable    (commit),
      .test_mode (test_mode),
      .gclk      (start_clock)
    );

    clk_gate u_limit_gate (
      .clk       (clk),
      .enable    (step || reopen),
      .test_mode (test_mode),
      .gclk      (limit_clock)
    );

    // No reset, like the member table: the reader keeps using the start and size of a
    // running group until it sees dsk_aligned fall.
    always_ff @(posedge start_clock) begin
      first_ring <= start_ring_next_q;
      first_word <= start_low_next_q;
      size       <= pass_count_q;
    end

    assign start_ring_q[g] = first_ring;
    assign start_low_q[g]  = first_word;
    assign size_q[g]       = size;

    // The count holds its last value until the reader is idle, because a jump to zero
    // could be sampled half-way while the reader still sees dsk_aligned high.
    always_ff @(posedge limit_clock or negedge rst_n) begin
      if (!rst_n) begin
        limit      <= '0;
        limit_gray <= '0;
      end else if (reopen) begin
        limit      <= '0;
        limit_gray <= '0;
      end else begin
        limit      <= limit_next;
        limit_gray <= limit_next ^ (limit_next >> 1);
      end
    end

    assign limit_q[g]      = limit;
    assign limit_gray_q[g] = limit_gray;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q[g]         <= FLUSH;
        flush_count_q[g]   <= 4'(FLUSH_CYCLES);
        aligned_q[g]       <= 1'b0;
        loss_q[g]          <= 1'b0;
        backlog_q[g]       <= '0;
        moved_snap_q[g]    <= '0;
        moved_eval_q[g]    <= '0;
        bound_q[g]         <= '0;
      end else begin
        loss_q[g] <= loss;
        bound_q[g] <= start_low_q[g] + read_count_q[g] + 12'(RING);

        if (step_q[2:0] == 3'd0) begin
          moved_eval_q[g] <= (moved_snap_q[g] == 2'd3) ? 2'd3 : moved_snap_q[g] + {1'b0, step};
          moved_snap_q[g] <= {1'b0, step};
        end else begin
          moved_eval_q[g] <= (moved_eval_q[g] == 2'd3) ? 2'd3 : moved_eval_q[g] + {1'b0, step};
          moved_snap_q[g] <= (moved_snap_q[g] == 2'd3) ? 2'd3 : moved_snap_q[g] + {1'b0, step};
        end

        case (state_q[g])
          ACQUIRE: begin
            if (commit) begin
              state_q[g] <= START;
            end
          end

          START: begin
            if (loss) begin
              state_q[g]       <= FLUSH;
              flush_count_q[g] <= 4'(FLUSH_CYCLES);
            end else begin
              state_q[g]   <= ALIGNED;
              aligned_q[g] <= 1'b1;
            end
          end

          ALIGNED: begin
            if (loss) begin
              state_q[g]       <= FLUSH;
              flush_count_q[g] <= 4'(FLUSH_CYCLES);
              aligned_q[g]     <= 1'b0;
            end else begin
              backlog_q[g] <= backlog_next;
            end
          end

          FLUSH: begin
            if (flush_count_q[g] != 4'd0) begin
              flush_count_q[g] <= flush_count_q[g] - 4'd1;
            end else if (idle_sync[g]) begin
              state_q[g]   <= ACQUIRE;
              backlog_q[g] <= '0;
            end
          end

          default: begin
            state_q[g] <= FLUSH;
          end
        endcase
      end
    end

    // snapshot for the sweep that enters the sweep register next
    always_ff @(posedge snapshot_clock or negedge rst_n) begin
      if (!rst_n) begin
        snap_position_q[g] <= '0;
        snap_valid_q[g]    <= 1'b0;
        eval_valid_q[g]    <= 1'b0;
      end else begin
        snap_position_q[g] <= (state_q[g] == ACQUIRE) ? track_q : start_low_q[g] + limit_q[g];
        snap_valid_q[g]    <= state_q[g] == START || state_q[g] == ALIGNED;
        eval_valid_q[g]    <= snap_valid_q[g];
      end
    end

    assign dsk_limit[12*g +: 12] = limit_gray_q[g];
    assign dsk_start[8*g +: 8]   = start_ring_q[g];
    assign dsk_size[7*g +: 7]    = size_q[g];
    assign group_bound[12*g +: 12] = bound_q[g];
  end

  assign dsk_aligned = aligned_q;
  assign dsk_loss_events = loss_q;

endmodule
