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
  input  logic [MEMBERS*22-1:0] member_position,
  input  logic [MEMBERS*2-1:0]  member_phase,
  input  logic [MEMBERS-1:0]    member_pending,
  input  logic [MEMBERS-1:0]    member_spill,
  input  logic [MEMBERS-1:0]    member_jumped,
  input  logic [MEMBERS-1:0]    member_located,
  input  logic [7:0]            group_overwrite,
  // TO THE WRITER
  output logic [MEMBERS-1:0]    member_block,
  output logic [MEMBERS-1:0]    member_guard,
  output logic [MEMBERS-1:0]    member_clear,
  output logic [8*12-1:0]       group_bound,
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
  localparam logic [21:0] POSITIONS = 22'd2396160;   // 585 words x 4096 multiframes
  localparam int SPREAD_LIMIT = 140;                 // words: 543 bytes, a waiting word, pass skew
  localparam int FLUSH_CYCLES = 15;
  localparam int SLICES = 8;
  localparam int LANES = 8;
  localparam int RECORD = 41;

  // visit schedule, in steps of the free-running visit counter
  localparam int VISIT_STEPS = 96;
  localparam int STEP_REFRESH = 0;
  localparam int STEP_CLEAR = 1;
  localparam int STEP_PASS = 8;                       // first pass sample leaves the sweep register
  localparam int STEP_PASS_LAST = STEP_PASS + 63;
  localparam int STEP_DECIDE = STEP_PASS_LAST + 4;
  localparam int STEP_COMMIT = STEP_DECIDE + 16;

  typedef enum logic [1:0] {
    ACQUIRE = 2'd0,
    START   = 2'd1,
    ALIGNED = 2'd2,
    FLUSH   = 2'd3
  } group_state_t;

  group_state_t state_q [8];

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
  logic [6:0] step_q;
  logic [2:0] visit_group_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q        <= '0;
      visit_group_q <= '0;
    end else if (step_q == 7'(VISIT_STEPS - 1)) begin
      step_q        <= '0;
      visit_group_q <= visit_group_q + 3'd1;
    end else begin
      step_q <= step_q + 7'd1;
    end
  end

  // MEMBER TABLE
  // Entries follow the configuration only at the start of a visit and only while their
  // group is acquiring, so that a visit judges one stable table.
  logic [MEMBERS-1:0] table_in_q;
  logic [2:0]         table_group_q [MEMBERS];
  logic [5:0]         table_sq_q    [MEMBERS];
  logic [7:0]         group_held;
  logic [7:0]         group_guarded;
  logic [7:0]         group_flushing;
  logic [MEMBERS-1:0] member_good;
  logic [MEMBERS-1:0] member_foreign;

  for (genvar g = 0; g < 8; g++) begin : g_held
    assign group_held[g]     = state_q[g] != ACQUIRE;
    assign group_guarded[g]  = state_q[g] == START || state_q[g] == ALIGNED;
    assign group_flushing[g] = state_q[g] == FLUSH;
  end

  for (genvar m = 0; m < MEMBERS; m++) begin : g_table
    logic [2:0] configured_group;
    logic       held;
    logic       mismatch;

    logic       entry_clock;
    logic       in_entry;
    logic [2:0] group_entry;
    logic [5:0] sq_entry;

    assign configured_group = cfg_member_group[3*m +: 3];
    assign held = table_in_q[m] && group_held[table_group_q[m]];

    clk_gate u_entry_gate (
      .clk       (clk),
      .enable    (step_q == 7'(STEP_REFRESH) && !held),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        in_entry    <= 1'b0;
        group_entry <= '0;
        sq_entry    <= '0;
      end else begin
        in_entry    <= cfg_member_enable[m];
        group_entry <= configured_group;
        sq_entry    <= spe_sq[8*m +: 6];
      end
    end

    assign table_in_q[m]    = in_entry;
    assign table_group_q[m] = group_entry;
    assign table_sq_q[m]    = sq_entry;

    // status against the table
    assign mismatch = (cfg_member_enable[m] != table_in_q[m])
                   || (table_in_q[m] && configured_group != table_group_q[m])
                   || (table_in_q[m] && spe_sq[8*m +: 8] != {2'b00, table_sq_q[m]});
    assign member_good[m] = table_in_q[m] && !mismatch && spe_path_ok[m] && spe_mfi_valid[m]
                         && spe_sq_valid[m] && member_located[m] && !member_jumped[m];
    assign member_foreign[m] = cfg_member_enable[m]
                            && (!table_in_q[m] || configured_group != table_group_q[m]);

    assign member_block[m] = table_in_q[m] && group_flushing[table_group_q[m]];
    assign member_guard[m] = table_in_q[m] && group_guarded[table_group_q[m]];
    assign member_clear[m] = step_q == 7'(STEP_CLEAR) && table_in_q[m]
                          && table_group_q[m] == visit_group_q && !group_held[visit_group_q];

    assign dsk_member_group[3*m +: 3] = table_group_q[m];
    assign dsk_member_sq[6*m +: 6]    = table_sq_q[m];
  end

  assign dsk_member_in = table_in_q;

  // SWEEP RECORDS
  logic [RECORD-1:0] record [MEMBERS];

  for (genvar m = 0; m < MEMBERS; m++) begin : g_record
    assign record[m] = {member_position[22*m +: 22], member_phase[2*m +: 2], member_pending[m],
                        member_spill[m], table_in_q[m], table_group_q[m], member_good[m],
                        member_foreign[m], cfg_member_group[3*m +: 3], table_sq_q[m]};
  end

  // SWEEP REGISTER, 8 MEMBERS A CYCLE
  logic [RECORD-1:0] sweep_q [LANES];
  logic [6:0]        sweep_step_q;

  always_ff @(posedge clk) begin
    for (int q = 0; q < LANES; q++) begin
      sweep_q[q] <= record[LANES*step_q[2:0] + q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_step_q <= '0;
    end else begin
      sweep_step_q <= step_q;
    end
  end

  // Written-word position: one behind the last byte's word while that word (or the one
  // before it, with a spill) waits for its port, one ahead once a full word is written.
  function automatic logic [1:0] written_offset(input logic [1:0] phase, input logic pending,
                                                input logic spill);
    if (spill) begin
      return 2'b11;
    end else if (!pending && phase == 2'd3) begin
      return 2'b01;
    end else begin
      return 2'b00;
    end
  endfunction

  // LIMIT PATH
  logic [11:0] snap_position_q [8];
  logic [11:0] snap_limit_q    [8];
  logic [11:0] eval_limit_q    [8];
  logic [7:0]  snap_valid_q;
  logic [7:0]  eval_valid_q;

  logic [LANES-1:0] lane_in_q;
  logic [2:0]       lane_group_q      [LANES];
  logic [2:0]       lane_ahead_q      [LANES];
  logic [LANES-1:0] lane_bad_q;
  logic [LANES-1:0] lane_foreign_q;
  logic [2:0]       lane_cfg_group_q  [LANES];
  logic [2:0]       lane_slice_q;

  for (genvar q = 0; q < LANES; q++) begin : g_sweep_lane
    logic [21:0] position;
    logic [1:0]  phase;
    logic        pending;
    logic        spill;
    logic        in_table;
    logic [2:0]  group;
    logic        good;
    logic        foreign;
    logic [2:0]  cfg_group;
    logic [5:0]  sq;
    logic [1:0]  offset;
    logic [11:0] written;
    logic [11:0] progress;

    assign {position, phase, pending, spill, in_table, group, good, foreign, cfg_group, sq} = sweep_q[q];
    assign offset = written_offset(phase, pending, spill);
    assign written = position[11:0] + {{10{offset[1]}}, offset};
    assign progress = written - snap_position_q[group];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_in_q[q]      <= 1'b0;
        lane_bad_q[q]     <= 1'b0;
        lane_foreign_q[q] <= 1'b0;
      end else begin
        lane_in_q[q]      <= in_table;
        lane_bad_q[q]     <= in_table && !good;
        lane_foreign_q[q] <= foreign;
      end
    end

    always_ff @(posedge clk) begin
      lane_group_q[q]     <= group;
      lane_cfg_group_q[q] <= cfg_group;
      lane_ahead_q[q][0]  <= !progress[11] && progress[10:0] != 11'd0;
      lane_ahead_q[q][1]  <= !progress[11] && progress[10:1] != 10'd0;
      lane_ahead_q[q][2]  <= !progress[11] && (progress[10:2] != 9'd0 || progress[1:0] == 2'd3);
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
  logic       sweep_done_q;

  for (genvar g = 0; g < 8; g++) begin : g_accumulate
    logic [2:0] ahead_slice;
    logic       bad_slice;

    always_comb begin
      ahead_slice = 3'b111;
      bad_slice = 1'b0;
      for (int q = 0; q < LANES; q++) begin
        if (lane_in_q[q] && lane_group_q[q] == 3'(g)) begin
          ahead_slice = ahead_slice & lane_ahead_q[q];
          bad_slice = bad_slice | lane_bad_q[q];
        end
        if (lane_foreign_q[q] && lane_cfg_group_q[q] == 3'(g)) begin
          bad_slice = 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_acc_q[g] <= '0;
        bad_acc_q[g]   <= 1'b0;
      end else if (lane_slice_q == 3'd0) begin
        ahead_acc_q[g] <= ahead_slice;
        bad_acc_q[g]   <= bad_slice;
      end else begin
        ahead_acc_q[g] <= ahead_acc_q[g] & ahead_slice;
        bad_acc_q[g]   <= bad_acc_q[g] | bad_slice;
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

  // ACQUISITION PASS, ONE MEMBER A CYCLE
  logic [6:0]  pass_index;
  logic [2:0]  pass_lane;
  logic        pass_active;

  assign pass_index = sweep_step_q - 7'(STEP_PASS);
  assign pass_lane = pass_index[5:3];
  assign pass_active = sweep_step_q >= 7'(STEP_PASS) && sweep_step_q <= 7'(STEP_PASS_LAST);

  logic [21:0] sample_position;
  logic [1:0]  sample_phase;
  logic        sample_pending;
  logic        sample_spill;
  logic        sample_in;
  logic [2:0]  sample_group;
  logic        sample_good;
  logic        sample_foreign;
  logic [2:0]  sample_cfg_group;
  logic [5:0]  sample_sq;
  logic [1:0]  sample_offset;
  logic [21:0] sample_written;

  assign {sample_position, sample_phase, sample_pending, sample_spill, sample_in, sample_group,
          sample_good, sample_foreign, sample_cfg_group, sample_sq} = sweep_q[pass_lane];
  assign sample_offset = written_offset(sample_phase, sample_pending, sample_spill);

  always_comb begin
    if (sample_offset == 2'b01 && sample_position == POSITIONS - 22'd1) begin
      sample_written = '0;
    end else if (sample_offset == 2'b11 && sample_position == 22'd0) begin
      sample_written = POSITIONS - 22'd1;
    end else begin
      sample_written = sample_position + {{20{sample_offset[1]}}, sample_offset};
    end
  end

  // stage 1: sample register
  logic        pass_valid_q;
  logic        pass_first_q;
  logic        pass_member_q;
  logic        pass_foreign_q;
  logic        pass_good_q;
  logic [5:0]  pass_sq_q;
  logic [21:0] pass_written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid_q   <= 1'b0;
      pass_first_q   <= 1'b0;
      pass_member_q  <= 1'b0;
      pass_foreign_q <= 1'b0;
      pass_good_q    <= 1'b0;
    end else begin
      pass_valid_q   <= pass_active;
      pass_first_q   <= pass_active && pass_index == 7'd0;
      pass_member_q  <= pass_active && sample_in && sample_group == visit_group_q;
      pass_foreign_q <= pass_active && sample_foreign && sample_cfg_group == visit_group_q;
      pass_good_q    <= sample_good;
    end
  end

  always_ff @(posedge clk) begin
    pass_sq_q      <= sample_sq;
    pass_written_q <= sample_written;
  end

  // stage 2: reference, distance, count, SQ set
  logic [21:0] reference_q;
  logic        reference_valid_q;
  logic        pass_fail_q;
  logic [6:0]  pass_count_q;
  logic [63:0] sq_seen_q;
  logic [22:0] raw_distance;
  logic        near;

  assign raw_distance = {1'b0, pass_written_q} - {1'b0, reference_q};

  // The circular distance is the raw one, or the raw one less or plus a full lap of
  // positions. Its low 12 bits are the same in every case, since a lap is 585 x 4096.
  always_comb begin
    near = 1'b0;
    if ($signed(raw_distance) >= -23'sd1023 && $signed(raw_distance) <= 23'sd1023) begin
      near = 1'b1;
    end
    if ($signed(raw_distance) >= $signed({1'b0, POSITIONS}) - 23'sd1023) begin
      near = 1'b1;
    end
    if ($signed(raw_distance) <= 23'sd1023 - $signed({1'b0, POSITIONS})) begin
      near = 1'b1;
    end
  end

  logic        spread_valid_q;
  logic        spread_first_q;
  logic [11:0] distance_q;
  logic        distance_near_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_q       <= '0;
      reference_valid_q <= 1'b0;
      pass_fail_q       <= 1'b0;
      pass_count_q      <= '0;
      sq_seen_q         <= '0;
      spread_valid_q    <= 1'b0;
      spread_first_q    <= 1'b0;
      distance_q        <= '0;
      distance_near_q   <= 1'b0;
    end else begin
      spread_valid_q <= pass_valid_q && pass_member_q;
      spread_first_q <= pass_first_q;
      if (pass_valid_q) begin
        if (pass_first_q) begin
          reference_valid_q <= pass_member_q;
          reference_q       <= pass_written_q;
          pass_fail_q       <= pass_foreign_q || (pass_member_q && !pass_good_q);
          pass_count_q      <= 7'(pass_member_q);
          sq_seen_q         <= pass_member_q ? (64'd1 << pass_sq_q) : '0;
          distance_q        <= '0;
          distance_near_q   <= 1'b1;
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
          end
          distance_q      <= reference_valid_q ? raw_distance[11:0] : 12'd0;
          distance_near_q <= !reference_valid_q || near;
        end
      end
    end
  end

  // stage 3: spread
  logic [11:0] high_q;
  logic [11:0] low_q;
  logic        far_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= '0;
      low_q  <= '0;
      far_q  <= 1'b0;
    end else if (spread_first_q) begin
      high_q <= '0;
      low_q  <= '0;
      far_q  <= spread_valid_q && !distance_near_q;
    end else if (spread_valid_q) begin
      if ($signed(distance_q) > $signed(high_q)) begin
        high_q <= distance_q;
      end
      if ($signed(distance_q) < $signed(low_q)) begin
        low_q <= distance_q;
      end
      if (!distance_near_q) begin
        far_q <= 1'b1;
      end
    end
  end

  // DECISION AND START WORD
  logic        decide;
  logic [63:0] sq_expected;
  logic [11:0] spread;
  logic [21:0] start_sum;
  logic [21:0] start_position;
  logic        accept_q;
  logic [21:0] remainder_q;
  logic [21:0] divisor_q;
  logic [21:0] start_position_q;

  assign decide = step_q == 7'(STEP_DECIDE);
  assign sq_expected = (pass_count_q >= 7'd64) ? {64{1'b1}} : ((64'd1 << pass_count_q) - 64'd1);
  assign spread = high_q - low_q;
  assign start_sum = reference_q + {{10{high_q[11]}}, high_q} + 22'd1;

  // start word = highest written position plus one, kept inside one lap
  always_comb begin
    if (!high_q[11] && start_sum >= POSITIONS) begin
      start_position = start_sum - POSITIONS;
    end else begin
      start_position = start_sum;
    end
  end

  // Ring word of the start by restoring division, one quotient bit a step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q         <= 1'b0;
      remainder_q      <= '0;
      divisor_q        <= '0;
      start_position_q <= '0;
    end else if (decide) begin
      accept_q         <= reference_valid_q && !pass_fail_q && !far_q && pass_count_q != 7'd0
                       && sq_seen_q == sq_expected && spread <= 12'(SPREAD_LIMIT);
      remainder_q      <= start_position;
      divisor_q        <= 22'(RING) << 14;
      start_position_q <= start_position;
    end else begin
      if (remainder_q >= divisor_q) begin
        remainder_q <= remainder_q - divisor_q;
      end
      divisor_q <= divisor_q >> 1;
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

  logic [7:0]  start_ring_q [8];
  logic [11:0] start_low_q  [8];
  logic [6:0]  size_q       [8];
  logic [11:0] limit_q      [8];
  logic [11:0] target_q     [8];
  logic [11:0] limit_gray_q [8];
  logic [3:0]  flush_count_q [8];
  logic [7:0]  aligned_q;
  logic [7:0]  loss_q;
  logic [11:0] bound_q      [8];

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        commit;
    logic        loss;
    logic [1:0]  ahead;
    logic [11:0] target_new;
    logic [11:0] target_step;
    logic [11:0] limit_next;

    assign commit = step_q == 7'(STEP_COMMIT) && visit_group_q == 3'(g) && accept_q
                 && state_q[g] == ACQUIRE && idle_sync[g];

    assign loss = (state_q[g] == START || state_q[g] == ALIGNED)
               && ((sweep_done_q && eval_valid_q[g] && bad_acc_q[g])
                   || group_overwrite[g]
                   || (idle_sync[g] && !idle_prev_q[g]));

    // limit target from the last full sweep
    assign ahead = ahead_acc_q[g][2] ? 2'd3 : ahead_acc_q[g][1] ? 2'd2 : ahead_acc_q[g][0] ? 2'd1 : 2'd0;
    assign target_new = eval_limit_q[g] + {10'd0, ahead};
    assign target_step = target_new - target_q[g];
    assign limit_next = limit_q[g] + 12'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q[g]         <= FLUSH;
        flush_count_q[g]   <= 4'(FLUSH_CYCLES);
        aligned_q[g]       <= 1'b0;
        loss_q[g]          <= 1'b0;
        start_ring_q[g]    <= '0;
        start_low_q[g]     <= '0;
        size_q[g]          <= '0;
        limit_q[g]         <= '0;
        target_q[g]        <= '0;
        limit_gray_q[g]    <= '0;
        bound_q[g]         <= '0;
      end else begin
        loss_q[g] <= loss;
        bound_q[g] <= start_low_q[g] + read_count_q[g] + 12'(RING);

        case (state_q[g])
          ACQUIRE: begin
            if (commit) begin
              state_q[g]      <= START;
              start_ring_q[g] <= 8'(remainder_q);
              start_low_q[g]  <= start_position_q[11:0];
              size_q[g]       <= pass_count_q;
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
              if (sweep_done_q && eval_valid_q[g] && !target_step[11] && target_step != 12'd0) begin
                target_q[g] <= target_new;
              end
              if (limit_q[g] != target_q[g]) begin
                limit_q[g]      <= limit_next;
                limit_gray_q[g] <= limit_next ^ (limit_next >> 1);
              end
            end
          end

          // The count holds its last value until the reader is idle, because a jump to
          // zero could be sampled half-way while the reader still sees dsk_aligned high.
          FLUSH: begin
            if (flush_count_q[g] != 4'd0) begin
              flush_count_q[g] <= flush_count_q[g] - 4'd1;
            end else if (idle_sync[g]) begin
              state_q[g]      <= ACQUIRE;
              limit_q[g]      <= '0;
              target_q[g]     <= '0;
              limit_gray_q[g] <= '0;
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
        snap_limit_q[g]    <= '0;
        snap_valid_q[g]    <= 1'b0;
        eval_limit_q[g]    <= '0;
        eval_valid_q[g]    <= 1'b0;
      end else begin
        snap_position_q[g] <= start_low_q[g] + limit_q[g];
        snap_limit_q[g]    <= limit_q[g];
        snap_valid_q[g]    <= state_q[g] == START || state_q[g] == ALIGNED;
        eval_limit_q[g]    <= snap_limit_q[g];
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
