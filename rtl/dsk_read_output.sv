// Deskew read output: group schedule, member byte placement in sequence order, byte-lane networks, tails and the
// east valid/ready port with its skid entry.
module dsk_read_output (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [7:0]      group_run,       // running
  input  logic [8*7-1:0]  group_size,
  input  logic [8*8-1:0]  group_start,
  input  logic [8*4-1:0]  group_backlog,   // blocks below the limit, up to 15
  input  logic [64*3-1:0] member_group,    // sys_clk copy of the member table
  input  logic [64*6-1:0] member_sq,
  input  logic [63:0]     member_live,
  input  logic [8*3-1:0]  complete,
  input  logic [63:0]     parity_row0,
  input  logic [63:0]     parity_row1,
  input  logic [64*8-1:0] row0_byte,
  input  logic [64*8-1:0] row1_byte,
  output logic [8*13-1:0] out_block,
  output logic [7:0]      out_advanced,    // out_block moved on at the last clock edge
  output logic [8*24-1:0] out_ring_words,  // ring words 0, 1 and 2 on from the output block's
  output logic [8*4-1:0]  out_stripe_port, // ring word mod 9
  output logic [8*4-1:0]  out_stripe_word, // ring word div 9
  output logic [63:0]     release_row0,
  output logic [63:0]     release_row1,
  output logic [63:0]     net_parity_row0, // parities of the captured slot, for the row bytes of the network stage
  output logic [63:0]     net_parity_row1,
  output logic [95:0]     gfp_data,
  output logic [2:0]      gfp_group,
  output logic            gfp_valid,
  input  logic            gfp_ready
);

  // GROUP CURSORS
  // Groups of six or more members send whole words that may straddle two blocks.
  // Smaller groups take one block per slot and collect partial words in their tail.
  // Each group keeps the ring words of its output block and of the next two words, and the first one
  // split into a quotient and remainder by 9, so the B ports form addresses without arithmetic on the ring.
  logic [12:0] block [8];
  logic [3:0]  tail_count [8];
  logic [7:0]  ring [8][3];
  logic [3:0]  stripe_port [8];
  logic [3:0]  stripe_word [8];
  logic [7:0]  advanced;

  for (genvar g = 0; g < 8; g++) begin : g_cursor_out
    assign out_block[13*g +: 13]      = block[g];
    assign out_ring_words[24*g +: 24] = {ring[g][2], ring[g][1], ring[g][0]};
    assign out_stripe_port[4*g +: 4]  = stripe_port[g];
    assign out_stripe_word[4*g +: 4]  = stripe_word[g];
  end

  assign out_advanced = advanced;

  // GROUP STEPS
  // Each group keeps the position after its next slot and the straddle flags of its next two slots
  // in registers, so the schedule reads flags only. Positions stay below twice the size.
  logic [6:0]     next_position [8];
  logic [7:0]     group_small;
  logic [7:0]     step_advance;
  logic [7:0]     straddle_now;
  logic [7:0]     straddle_after;
  logic [8*4-1:0] tail_after;
  logic [8*7-1:0] ahead_position;
  logic [7:0]     ahead_straddle;
  logic [7:0]     ahead_advance;
  logic [8*7-1:0] start_position;
  logic [7:0]     start_straddle_after;
  logic [7:0]     start_advance;
  logic [7:0]     start_ring [8][3];
  logic [3:0]     start_stripe_port [8];
  logic [3:0]     start_stripe_word [8];
  logic [12:0]    block_next [8];
  logic [7:0]     ring_last_next [8];
  logic [3:0]     stripe_port_next [8];
  logic [3:0]     stripe_word_next [8];

  for (genvar g = 0; g < 8; g++) begin : g_step
    logic [6:0] size;
    logic [7:0] twice;
    logic [8:0] four;
    logic [4:0] filled;
    logic [7:0] reach;
    logic [7:0] reach2;
    logic       wrap;
    logic [7:0] start;

    assign size   = group_size[7*g +: 7];
    assign twice  = {size, 1'b0};
    assign four   = {size, 2'b00};
    assign filled = {1'b0, tail_count[g]} + twice[4:0];

    assign group_small[g]       = size < 7'd6;
    assign tail_after[4*g +: 4] = (filled >= 5'd12) ? 4'(filled - 5'd12) : filled[3:0];

    // next slot after the one at next_position
    assign reach  = {1'b0, next_position[g]} + 8'd12;
    assign reach2 = {1'b0, next_position[g]} + 8'd24;
    assign wrap   = reach >= twice;

    assign ahead_position[7*g +: 7] = wrap ? 7'(reach - twice) : reach[6:0];
    assign ahead_straddle[g]        = ~group_small[g] & (wrap ? ({1'b0, reach2} > four) : (reach2 > twice));
    assign ahead_advance[g]         = group_small[g] | wrap;

    // first slot of a group that starts at position 0
    assign start_position[7*g +: 7] = (group_small[g] || twice <= 8'd12) ? 7'd0 : 7'd12;
    assign start_straddle_after[g]  = ~group_small[g] & ((twice <= 8'd12) ? (9'd24 > four) : (8'd24 > twice));
    assign start_advance[g]         = group_small[g] | (twice <= 8'd12);

    // ring words of a group that starts at word 0, and after the ring word moves on
    assign start                = group_start[8*g +: 8];
    assign start_ring[g][0]     = start;
    assign start_ring[g][1]     = (start == 8'd143) ? 8'd0 : start + 8'd1;
    assign start_ring[g][2]     = (start >= 8'd142) ? start - 8'd142 : start + 8'd2;
    assign start_stripe_word[g] = 4'((14'(start) * 14'd57) >> 9);
    assign start_stripe_port[g] = 4'(start - 8'(start_stripe_word[g] * 4'd9));

    assign block_next[g]       = block[g] + 13'd1;
    assign ring_last_next[g]   = (ring[g][2] == 8'd143) ? 8'd0 : ring[g][2] + 8'd1;
    assign stripe_port_next[g] = (stripe_port[g] == 4'd8) ? 4'd0 : stripe_port[g] + 4'd1;
    assign stripe_word_next[g] = (stripe_port[g] == 4'd8) ? stripe_word[g] + 4'd1 : stripe_word[g];
  end

  // LEAD
  // Every group receives a block each 11.08 cycles, so the blocks waiting below a group's limit tell how
  // long its oldest data has waited, and at equal delays the group with the most is the nearest to
  // overrunning its ring. The scan compares one group's backlog a cycle with the lead's. The lead passes
  // only to a group with strictly more, so that equal backlogs keep one lead instead of the lowest group.
  // A backlog of 15 can stand for any amount, so a lead there takes no precedence. After a stall far
  // beyond the allowance round robin then serves every group, instead of one group at a time.
  logic [2:0] scan;
  logic [3:0] scan_level;
  logic [2:0] lead;
  logic [3:0] lead_level;
  logic [7:0] lead_one;

  assign scan_level = group_backlog[4*scan +: 4];
  assign lead_one   = (lead_level == 4'd15) ? 8'd0 : 8'd1 << lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan       <= '0;
      lead       <= '0;
      lead_level <= '0;
    end else begin
      scan <= scan + 3'd1;
      if (scan == lead) begin
        lead_level <= scan_level;
      end else if (scan_level > lead_level) begin
        lead       <= scan;
        lead_level <= scan_level;
      end
    end
  end

  // SCHEDULE
  // The group for the next cycle is chosen one cycle ahead, from the state that each group will have
  // then, to keep the selection out of the lane path. Both outcomes of this cycle's launch are worked
  // out, and gfp_ready only selects between them at the end. Completion flags are a cycle old and are
  // read from the block they describe, up to two blocks behind the cursor. The pick is also kept one-hot
  // for the per-group decodes, which keeps the binary pick's load down.
  // The lead takes the next slot whenever it is eligible, and round robin shares the rest.
  logic       advance;
  logic       launch_ready;
  logic       launch;
  logic [2:0] pick;
  logic [7:0] pick_one;
  logic       pick_valid;
  logic [2:0] last_pick;
  logic [7:0] eligible_hold;
  logic [7:0] eligible_launch;
  logic [2:0] pick_hold;
  logic [2:0] pick_launch;

  assign launch_ready = pick_valid & |(pick_one & group_run);
  assign launch       = advance & launch_ready;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic first_now;
      logic second_now;
      logic first_next;
      logic second_next;
      logic first_later;
      logic second_later;

      // flags one and two blocks on from the block that the cursor will show
      first_now    = advanced[g] ? complete[3*g+1] : complete[3*g];
      second_now   = advanced[g] ? complete[3*g+2] : complete[3*g+1];
      first_later  = advanced[g] ? complete[3*g+2] : complete[3*g+1];
      second_later = advanced[g] ? 1'b0 : complete[3*g+2];
      first_next   = step_advance[g] ? first_later : first_now;
      second_next  = step_advance[g] ? second_later : second_now;

      eligible_hold[g] = group_run[g] & first_now & (~straddle_now[g] | second_now);
      if (pick_one[g]) begin
        eligible_launch[g] = group_run[g] & first_next & (~straddle_after[g] | second_next);
      end else begin
        eligible_launch[g] = eligible_hold[g];
      end
    end
  end

  always_comb begin
    pick_hold   = last_pick;
    pick_launch = pick;
    for (int k = 8; k >= 1; k--) begin
      if (eligible_hold[3'(last_pick + 3'(k))]) begin
        pick_hold = 3'(last_pick + 3'(k));
      end
      if (eligible_launch[3'(pick + 3'(k))]) begin
        pick_launch = 3'(pick + 3'(k));
      end
    end
    if (|(lead_one & eligible_hold)) begin
      pick_hold = lead;
    end
    if (|(lead_one & eligible_launch)) begin
      pick_launch = lead;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick       <= '0;
      pick_one   <= 8'd1;
      pick_valid <= 1'b0;
      last_pick  <= '0;
    end else begin
      if (launch) begin
        pick       <= pick_launch;
        pick_one   <= 8'd1 << pick_launch;
        pick_valid <= |eligible_launch;
        last_pick  <= pick;
      end else begin
        pick       <= pick_hold;
        pick_one   <= 8'd1 << pick_hold;
        pick_valid <= |eligible_hold;
      end
    end
  end

  // SLOT
  // Values that the placement and the network stage need are taken with the slot. A member's second
  // byte in the word needs d + s < 12, so the room 12 - s is kept, and a byte's network index is its
  // lane mod 6, so s mod 6 is kept as the shift from the first byte's index to the second's.
  logic [6:0] pick_size;
  logic       pick_small;
  logic [3:0] pick_tail;
  logic [4:0] pick_filled;
  logic       slot_emit;
  logic [3:0] size_room;
  logic [2:0] size_shift;
  logic [5:0] size_grown;
  logic [5:0] size_wrapped;

  always_comb begin
    pick_size = '0;
    pick_tail = '0;
    for (int g = 0; g < 8; g++) begin
      if (pick_one[g]) begin
        pick_size = pick_size | group_size[7*g +: 7];
        pick_tail = pick_tail | tail_count[g];
      end
    end
  end

  assign pick_small   = |(pick_one & group_small);
  assign pick_filled  = {1'b0, pick_tail} + {pick_size[3:0], 1'b0};
  assign slot_emit    = ~pick_small | (pick_filled >= 5'd12);
  assign size_room    = 4'd12 - pick_size[3:0];
  assign size_shift   = (pick_size[3:0] >= 4'd6) ? 3'(pick_size[3:0] - 4'd6) : pick_size[2:0];
  assign size_grown   = pick_small ? {pick_size[4:0], 1'b0} : 6'(pick_size - 7'd12);
  assign size_wrapped = 6'({pick_size[4:0], 1'b0} - 6'd12);

  // CURSOR UPDATE
  // A group's cursor changes only while the group is stopped or when its slot is launched, so each group's
  // cursor sits behind its own clock gate. gfp_ready then reaches the gate alone and not the incrementers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= '0;
    end else begin
      advanced <= group_run & {8{launch}} & pick_one & step_advance;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_cursor
    logic        cursor_clock;
    logic [12:0] block_count;
    logic [6:0]  position;
    logic        straddle_first;
    logic        straddle_second;
    logic        step;
    logic [3:0]  tail;
    logic [7:0]  words [3];
    logic [3:0]  remainder;
    logic [3:0]  quotient;

    clk_gate u_cursor_gate (
      .clk       (clk),
      .enable    (~group_run[g] | (launch & pick_one[g])),
      .test_mode (test_mode),
      .gclk      (cursor_clock)
    );

    always_ff @(posedge cursor_clock or negedge rst_n) begin
      if (!rst_n) begin
        block_count     <= '0;
        position        <= '0;
        straddle_first  <= 1'b0;
        straddle_second <= 1'b0;
        step            <= 1'b0;
        tail            <= '0;
        words           <= '{default: '0};
        remainder       <= '0;
        quotient        <= '0;
      end else if (!group_run[g]) begin
        block_count     <= '0;
        position        <= start_position[7*g +: 7];
        straddle_first  <= 1'b0;
        straddle_second <= start_straddle_after[g];
        step            <= start_advance[g];
        tail            <= '0;
        words           <= start_ring[g];
        remainder       <= start_stripe_port[g];
        quotient        <= start_stripe_word[g];
      end else begin
        position        <= ahead_position[7*g +: 7];
        straddle_first  <= straddle_second;
        straddle_second <= ahead_straddle[g];
        step            <= ahead_advance[g];
        tail            <= group_small[g] ? tail_after[4*g +: 4] : 4'd0;
        if (step) begin
          block_count <= block_next[g];
          if (block_count[0]) begin
            words     <= '{words[1], words[2], ring_last_next[g]};
            remainder <= stripe_port_next[g];
            quotient  <= stripe_word_next[g];
          end
        end
      end
    end

    assign block[g]          = block_count;
    assign next_position[g]  = position;
    assign straddle_now[g]   = straddle_first;
    assign straddle_after[g] = straddle_second;
    assign step_advance[g]   = step;
    assign tail_count[g]     = tail;
    assign ring[g]           = words;
    assign stripe_port[g]    = remainder;
    assign stripe_word[g]    = quotient;
  end

  // SELECT REGISTERS
  logic        select_valid;
  logic [2:0]  select_group;
  logic        select_emit;
  logic        select_small;
  logic        select_large;
  logic [3:0]  select_lanes;
  logic [3:0]  select_tail;
  logic [3:0]  select_room;
  logic [2:0]  select_shift;
  logic [5:0]  select_grown;
  logic [5:0]  select_wrapped;
  logic [63:0] select_mine;
  logic        select_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= launch;
    end else if (!group_run[select_group]) begin
      select_valid <= 1'b0;
    end
  end

  clk_gate u_select_gate (
    .clk       (clk),
    .enable    (launch),
    .test_mode (test_mode),
    .gclk      (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_group   <= pick;
    select_emit    <= slot_emit;
    select_small   <= pick_small;
    select_large   <= pick_size >= 7'd12;
    select_lanes   <= pick_size[3:0];
    select_tail    <= pick_tail;
    select_room    <= size_room;
    select_shift   <= size_shift;
    select_grown   <= size_grown;
    select_wrapped <= size_wrapped;
    for (int m = 0; m < 64; m++) begin
      select_mine[m] <= member_live[m] & (member_group[3*m +: 3] == pick);
    end
  end

  logic select_live;
  logic capture;

  assign select_live = select_valid & group_run[select_group];
  assign capture     = advance & select_live;

  // MEMBER PLACEMENT
  // Each member keeps the distance in bytes from the start of the current word to its next byte.
  // A member has at most one byte in lanes 0 to 5 and one in lanes 6 to 11, because two bytes of one
  // member lie at least six apart. The low half then picks one byte per member out of 64, and so does
  // the high half. A small group keeps the distance modulo 12 and puts its row 0 bytes in the low half
  // and its row 1 bytes in the high half, each at its lane modulo 6, since at most five are adjacent.
  // The membership of the selected group is registered with the slot, so no path runs from the member
  // table to the lanes. The placement of the captured slot goes to the network stage registers.
  logic [63:0]      take_low;
  logic [63:0]      take_high;
  logic [63:0][2:0] take_low_index;
  logic [63:0][2:0] take_high_index;
  logic [63:0]      take_low_row0;
  logic [63:0]      take_high_row0;

  for (genvar m = 0; m < 64; m++) begin : g_member
    logic       mine;
    logic [5:0] distance;
    logic       due;
    logic       second;
    logic       first_valid;
    logic       second_valid;
    logic       first_high;
    logic [2:0] first_index;
    logic [3:0] shifted;
    logic [2:0] second_index;
    logic [2:0] high_index;
    logic       first_row0;
    logic       high_row0;
    logic [5:0] grown;
    logic [5:0] wrapped;
    logic [5:0] passed;
    logic [5:0] new_distance;
    logic       position_clock;

    assign mine = select_mine[m];
    assign due  = distance < 6'd12;

    // second byte of this member in the same word
    assign second       = ~select_small & ~select_large & due & (distance[3:0] < select_room);
    assign first_valid  = select_small | due;
    assign second_valid = select_small | second;
    assign first_high   = ~select_small & (distance[3:0] >= 4'd6);
    assign first_index  = (distance[3:0] >= 4'd6) ? 3'(distance[3:0] - 4'd6) : distance[2:0];
    assign shifted      = {1'b0, first_index} + {1'b0, select_shift};
    assign second_index = (shifted >= 4'd6) ? 3'(shifted - 4'd6) : shifted[2:0];
    assign high_index   = second_valid ? second_index : first_index;

    // The first byte is row 0 while both rows of the member stand at the same block.
    assign first_row0 = parity_row0[m] == parity_row1[m];
    assign high_row0  = first_row0 ^ second_valid;

    assign take_low[m]        = capture & mine & first_valid & ~first_high;
    assign take_high[m]       = capture & mine & (second_valid | (first_valid & first_high));
    assign take_low_index[m]  = first_index;
    assign take_high_index[m] = high_index;
    assign take_low_row0[m]   = first_row0;
    assign take_high_row0[m]  = high_row0;

    // RELEASE
    assign release_row0[m] = capture & mine & ((first_valid & first_row0) | (second_valid & ~first_row0));
    assign release_row1[m] = capture & mine & ((first_valid & ~first_row0) | (second_valid & first_row0));

    // POSITION UPDATE
    // A word moves the distance back by 12 and each byte taken moves it on by the size. The three
    // outcomes are added in parallel: by 2s or s - 12 (grown), by 2s - 12 (wrapped) and by -12 (passed).
    // A small group takes the wrapped distance unless it fell below zero.
    assign grown   = distance + select_grown;
    assign wrapped = distance + select_wrapped;
    assign passed  = distance - 6'd12;

    always_comb begin
      if (!member_live[m]) begin
        new_distance = member_sq[6*m +: 6];
      end else if (select_small) begin
        new_distance = wrapped[5] ? grown : wrapped;
      end else if (second) begin
        new_distance = wrapped;
      end else if (due) begin
        new_distance = grown;
      end else begin
        new_distance = passed;
      end
    end

    clk_gate u_position_gate (
      .clk       (clk),
      .enable    (~member_live[m] | (capture & mine)),
      .test_mode (test_mode),
      .gclk      (position_clock)
    );

    always_ff @(posedge position_clock) begin
      distance <= new_distance;
    end
  end

  // SLOT LANES
  // A small group places its block after the tail bytes, row 0 of the block first, wrapping past lane 11.
  logic [11:0] lane_high;
  logic [11:0] lane_from_tail;
  logic [11:0] lane_to_tail;

  for (genvar l = 0; l < 12; l++) begin : g_slot_lane
    logic [3:0] offset;
    logic       used;

    assign offset = (4'(l) >= select_tail) ? 4'(l) - select_tail : 4'(l) + 4'd12 - select_tail;
    assign used   = {1'b0, offset} < {select_lanes, 1'b0};

    assign lane_high[l]      = select_small ? (used & (offset >= select_lanes)) : (l >= 6);
    assign lane_from_tail[l] = select_small & select_emit & (4'(l) < select_tail);
    assign lane_to_tail[l]   = select_small & used & (~select_emit | (4'(l) < select_tail));
  end

  // NETWORK STAGE
  // The network stage takes every captured slot in the next cycle and never waits, so it reads the member
  // buffers before any released buffer can be reloaded (five edges after the capture at the earliest).
  // The row bytes come from the parities of the capture cycle.
  logic             net_valid;
  logic [2:0]       net_group;
  logic             net_emit;
  logic [11:0]      net_high;
  logic [11:0]      net_from_tail;
  logic [11:0]      net_to_tail;
  logic [63:0]      net_low;
  logic [63:0]      net_high_member;
  logic [63:0][2:0] net_low_index;
  logic [63:0][2:0] net_high_index;
  logic [63:0]      net_low_row0;
  logic [63:0]      net_high_row0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      net_valid       <= 1'b0;
      net_low         <= '0;
      net_high_member <= '0;
    end else begin
      net_valid       <= capture;
      net_low         <= take_low;
      net_high_member <= take_high;
    end
  end

  always_ff @(posedge clk) begin
    net_group       <= select_group;
    net_emit        <= select_emit;
    net_high        <= lane_high;
    net_from_tail   <= lane_from_tail;
    net_to_tail     <= lane_to_tail;
    net_low_index   <= take_low_index;
    net_high_index  <= take_high_index;
    net_low_row0    <= take_low_row0;
    net_high_row0   <= take_high_row0;
    net_parity_row0 <= parity_row0;
    net_parity_row1 <= parity_row1;
  end

  // BYTE LANES
  logic [63:0][5:0] low_hit;
  logic [63:0][5:0] high_hit;
  logic [63:0][7:0] low_byte;
  logic [63:0][7:0] high_byte;
  logic [5:0][7:0]  low_lane;
  logic [5:0][7:0]  high_lane;
  logic [11:0][7:0] lane_byte;

  for (genvar m = 0; m < 64; m++) begin : g_lane_member
    assign low_byte[m]  = net_low_row0[m] ? row0_byte[8*m +: 8] : row1_byte[8*m +: 8];
    assign high_byte[m] = net_high_row0[m] ? row0_byte[8*m +: 8] : row1_byte[8*m +: 8];

    for (genvar k = 0; k < 6; k++) begin : g_half
      assign low_hit[m][k]  = net_low[m] & (net_low_index[m] == 3'(k));
      assign high_hit[m][k] = net_high_member[m] & (net_high_index[m] == 3'(k));
    end
  end

  always_comb begin
    low_lane  = '0;
    high_lane = '0;
    for (int m = 0; m < 64; m++) begin
      for (int k = 0; k < 6; k++) begin
        low_lane[k]  = low_lane[k] | (low_byte[m] & {8{low_hit[m][k]}});
        high_lane[k] = high_lane[k] | (high_byte[m] & {8{high_hit[m][k]}});
      end
    end
  end

  for (genvar l = 0; l < 12; l++) begin : g_lane_byte
    assign lane_byte[l] = net_high[l] ? high_lane[l % 6] : low_lane[l % 6];
  end

  // TAILS
  // A slot writes its group's tail in the network stage, where the next slot of the group reads it.
  logic [7:0] tail [8][11];

  for (genvar g = 0; g < 8; g++) begin : g_tail
    for (genvar l = 0; l < 11; l++) begin : g_tail_lane
      logic       tail_clock;
      logic [7:0] stored;

      clk_gate u_tail_gate (
        .clk       (clk),
        .enable    (net_valid & net_to_tail[l] & (net_group == 3'(g))),
        .test_mode (test_mode),
        .gclk      (tail_clock)
      );

      always_ff @(posedge tail_clock) begin
        stored <= lane_byte[l];
      end

      assign tail[g][l] = stored;
    end
  end

  logic [7:0]  net_tail [11];
  logic        word_valid;
  logic [95:0] word;

  assign net_tail   = tail[net_group];
  assign word_valid = net_valid & net_emit;

  for (genvar l = 0; l < 11; l++) begin : g_word
    assign word[95 - 8*l -: 8] = net_from_tail[l] ? net_tail[l] : lane_byte[l];
  end
  assign word[7:0] = lane_byte[11];

  // EAST PORT
  // The pipeline advances as it would with the east register right after the select registers: a shadow
  // flag keeps the valid of that register, so slots are captured, and blocks read out of the ring, in
  // the same cycles. Words reach the port a cycle later, behind the network stage. The words at the
  // port and in the network stage never exceed the shadow flag by more than one, so one skid entry
  // behind the east register takes every word that arrives while the port waits.
  // The port register is an ordinary enabled flop rather than a gated bank, so that gfp_data changes
  // in the same simulation step as gfp_valid for a bench that samples on the clock edge.
  logic        skid_valid;
  logic [2:0]  skid_group;
  logic [95:0] skid_data;
  logic        port_free;
  logic        skid_load;
  logic        shadow_valid;

  assign port_free = ~gfp_valid | gfp_ready;
  assign skid_load = word_valid & (skid_valid | ~port_free);
  assign advance   = ~shadow_valid | gfp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gfp_valid    <= 1'b0;
      gfp_group    <= '0;
      skid_valid   <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      if (port_free) begin
        if (skid_valid) begin
          gfp_valid <= 1'b1;
          gfp_group <= skid_group;
        end else begin
          gfp_valid <= word_valid;
          gfp_group <= net_group;
        end
      end
      if (port_free) begin
        skid_valid <= skid_load;
      end else begin
        skid_valid <= skid_valid | word_valid;
      end
      if (advance) begin
        shadow_valid <= select_live & select_emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        gfp_data <= skid_data;
      end else if (word_valid) begin
        gfp_data <= word;
      end
    end
    if (skid_load) begin
      skid_group <= net_group;
      skid_data  <= word;
    end
  end

endmodule
