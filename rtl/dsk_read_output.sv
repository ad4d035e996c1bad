// Deskew read output: fair group schedule, twelve byte lanes in sequence order, tails and the east valid/ready port.
module dsk_read_output (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      group_run,       // running with its tables built
  input  logic [8*7-1:0]  group_size,
  input  logic [8*8-1:0]  group_start,
  input  logic [64*6-1:0] next_member,
  input  logic            init_valid,
  input  logic [2:0]      init_group,
  input  logic [11:0]     init_lanes,
  input  logic [5:0]      init_member,
  input  logic [8*3-1:0]  complete,
  input  logic [64*8-1:0] row0_byte,
  input  logic [64*8-1:0] row1_byte,
  output logic [8*13-1:0] out_block,
  output logic [8*8-1:0]  out_ring,
  output logic [7:0]      out_advanced,    // out_block moved on at the last clock edge
  output logic [63:0]     release_row0,
  output logic [63:0]     release_row1,
  output logic [95:0]     gfp_data,
  output logic [2:0]      gfp_group,
  output logic            gfp_valid,
  input  logic            gfp_ready
);

  // GROUP CURSORS
  // Groups of six or more members send whole words that may straddle two blocks.
  // Smaller groups take one block per slot and collect partial words in their tail.
  logic [12:0]      block [8];
  logic [6:0]       position [8];
  logic [3:0]       tail_count [8];
  logic [7:0]       ring [8];
  logic [11:0][5:0] lanes [8];
  logic [10:0][7:0] tail [8];
  logic [7:0]       advanced;

  for (genvar g = 0; g < 8; g++) begin : g_cursor_out
    assign out_block[13*g +: 13] = block[g];
    assign out_ring[8*g +: 8]    = ring[g];
  end

  assign out_advanced = advanced;

  // GROUP STEPS
  // Each group keeps the position after its next slot and the straddle flags of its next two slots
  // in registers, so the schedule reads flags only. Positions stay below twice the size.
  logic [6:0]      next_position [8];
  logic [7:0]      group_small;
  logic [7:0]      step_advance;
  logic [7:0]      straddle_now;
  logic [7:0]      straddle_after;
  logic [8*4-1:0]  tail_after;
  logic [8*7-1:0]  ahead_position;
  logic [7:0]      ahead_straddle;
  logic [7:0]      ahead_advance;
  logic [8*7-1:0]  start_position;
  logic [7:0]      start_straddle_after;
  logic [7:0]      start_advance;
  logic [8*4-1:0]  bound_first;     // large: row 1 starts; small: tail count
  logic [8*4-1:0]  bound_second;    // large: next block starts; small: row 1 starts after wrap
  logic [8*4-1:0]  bound_third;     // large: next block row 1 starts; small: end after wrap
  logic [8*5-1:0]  bound_fourth;    // small: row 1 starts
  logic [8*5-1:0]  bound_fifth;     // small: block end

  for (genvar g = 0; g < 8; g++) begin : g_step
    logic [6:0] size;
    logic [7:0] twice;
    logic [8:0] four;
    logic [4:0] filled;
    logic [7:0] reach;
    logic [7:0] reach2;
    logic       wrap;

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

    // lane boundaries of the slot at the current position, clamped to 0..12
    logic [8:0] row1_start;
    logic [8:0] block_end;
    logic [8:0] next_row1_start;
    logic [4:0] tail_row1;
    logic [4:0] tail_end;

    assign row1_start      = {2'b00, size} - {2'b00, position[g]};
    assign block_end       = {1'b0, twice} - {2'b00, position[g]};
    assign next_row1_start = {1'b0, twice} + {2'b00, size} - {2'b00, position[g]};
    assign tail_row1       = {1'b0, tail_count[g]} + size[4:0];
    assign tail_end        = filled;

    always_comb begin
      if (group_small[g]) begin
        bound_first[4*g +: 4]  = tail_count[g];
        bound_second[4*g +: 4] = (tail_row1 >= 5'd12) ? 4'(tail_row1 - 5'd12) : 4'd0;
        bound_third[4*g +: 4]  = (tail_end >= 5'd12) ? 4'(tail_end - 5'd12) : 4'd0;
        bound_fourth[5*g +: 5] = tail_row1;
        bound_fifth[5*g +: 5]  = tail_end;
      end else begin
        bound_first[4*g +: 4]  = row1_start[8] ? 4'd0 : (row1_start > 9'd12) ? 4'd12 : row1_start[3:0];
        bound_second[4*g +: 4] = (block_end > 9'd12) ? 4'd12 : block_end[3:0];
        bound_third[4*g +: 4]  = (next_row1_start > 9'd12) ? 4'd12 : next_row1_start[3:0];
        bound_fourth[5*g +: 5] = '0;
        bound_fifth[5*g +: 5]  = '0;
      end
    end

    // first slot of a group that starts at position 0
    assign start_position[7*g +: 7] = (group_small[g] || twice <= 8'd12) ? 7'd0 : 7'd12;
    assign start_straddle_after[g]  = ~group_small[g] & ((twice <= 8'd12) ? (9'd24 > four) : (8'd24 > twice));
    assign start_advance[g]         = group_small[g] | (twice <= 8'd12);
  end

  // SCHEDULE
  // The group for the next cycle is chosen one cycle ahead, from the state that each group will have
  // then, to keep the selection out of the lane path. Both outcomes of this cycle's launch are worked
  // out, and gfp_ready only selects between them at the end. Completion flags are a cycle old and are
  // read from the block they describe, up to two blocks behind the cursor.
  logic       advance;
  logic       launch;
  logic [2:0] pick;
  logic       pick_valid;
  logic [2:0] last_pick;
  logic [7:0] eligible_hold;
  logic [7:0] eligible_launch;
  logic [2:0] pick_hold;
  logic [2:0] pick_launch;

  assign advance = ~gfp_valid | gfp_ready;
  assign launch  = advance & pick_valid & group_run[pick];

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
      if (pick == 3'(g)) begin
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
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick       <= '0;
      pick_valid <= 1'b0;
      last_pick  <= '0;
    end else begin
      if (launch) begin
        pick       <= pick_launch;
        pick_valid <= |eligible_launch;
        last_pick  <= pick;
      end else begin
        pick       <= pick_hold;
        pick_valid <= |eligible_hold;
      end
    end
  end

  // SLOT
  logic [7:0]       pick_twice;
  logic             pick_small;
  logic [3:0]       pick_first;
  logic [3:0]       pick_second;
  logic [3:0]       pick_third;
  logic [4:0]       pick_fourth;
  logic [4:0]       pick_fifth;
  logic [11:0][5:0] pick_lanes;

  assign pick_twice  = {group_size[7*pick +: 7], 1'b0};
  assign pick_small  = group_small[pick];
  assign pick_first  = bound_first[4*pick +: 4];
  assign pick_second = bound_second[4*pick +: 4];
  assign pick_third  = bound_third[4*pick +: 4];
  assign pick_fourth = bound_fourth[5*pick +: 5];
  assign pick_fifth  = bound_fifth[5*pick +: 5];
  assign pick_lanes  = lanes[pick];

  logic             slot_emit;
  logic [11:0][5:0] slot_lanes;
  logic [11:0]      lane_row;
  logic [11:0]      lane_use;
  logic [11:0]      lane_from_tail;
  logic [11:0]      lane_to_tail;

  // Small groups rotate by twice the size so that lane l keeps the rank of its next block place.
  logic [11:0][5:0] rotated_lanes;
  logic [11:0][5:0] linked_lanes;

  logic [5:0] link [64];

  for (genvar m = 0; m < 64; m++) begin : g_link
    assign link[m] = next_member[6*m +: 6];
  end

  for (genvar l = 0; l < 12; l++) begin : g_lane_next
    logic [3:0] from;

    assign from = (4'(l) >= pick_twice[3:0]) ? 4'(l) - pick_twice[3:0] : 4'(l) + 4'd12 - pick_twice[3:0];
    assign rotated_lanes[l] = pick_lanes[from];
    assign linked_lanes[l]  = link[pick_lanes[l]];
  end

  // A small group's lanes from the tail count up wrap past lane 11 back to lane 0.
  always_comb begin
    slot_emit = ~pick_small | (pick_fifth >= 5'd12);
    for (int l = 0; l < 12; l++) begin
      logic after_tail;
      after_tail = 4'(l) >= pick_first;
      if (pick_small) begin
        lane_row[l]       = after_tail ? (5'(l) >= pick_fourth) : (4'(l) >= pick_second);
        lane_use[l]       = after_tail ? (5'(l) < pick_fifth) : (4'(l) < pick_third);
        lane_from_tail[l] = slot_emit & ~after_tail;
        lane_to_tail[l]   = lane_use[l] & (~slot_emit | ~after_tail);
      end else begin
        lane_row[l]       = (4'(l) >= pick_third) | (after_tail & (4'(l) < pick_second));
        lane_use[l]       = 1'b1;
        lane_from_tail[l] = 1'b0;
        lane_to_tail[l]   = 1'b0;
      end
    end
    slot_lanes = pick_small ? rotated_lanes : linked_lanes;
  end

  // CURSOR UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced       <= '0;
      straddle_now   <= '0;
      straddle_after <= '0;
      step_advance   <= '0;
      for (int g = 0; g < 8; g++) begin
        block[g]         <= '0;
        position[g]      <= '0;
        next_position[g] <= '0;
        tail_count[g]    <= '0;
        ring[g]          <= '0;
      end
    end else begin
      advanced <= '0;
      for (int g = 0; g < 8; g++) begin
        if (!group_run[g]) begin
          block[g]          <= '0;
          position[g]       <= '0;
          next_position[g]  <= start_position[7*g +: 7];
          straddle_now[g]   <= 1'b0;
          straddle_after[g] <= start_straddle_after[g];
          step_advance[g]   <= start_advance[g];
          tail_count[g]     <= '0;
          ring[g]           <= group_start[8*g +: 8];
        end else if (launch && pick == 3'(g)) begin
          advanced[g]       <= step_advance[g];
          position[g]       <= next_position[g];
          next_position[g]  <= ahead_position[7*g +: 7];
          straddle_now[g]   <= straddle_after[g];
          straddle_after[g] <= ahead_straddle[g];
          step_advance[g]   <= ahead_advance[g];
          tail_count[g]     <= group_small[g] ? tail_after[4*g +: 4] : 4'd0;
          if (step_advance[g]) begin
            block[g] <= block[g] + 13'd1;
            if (block[g][0]) begin
              ring[g] <= (ring[g] == 8'd143) ? 8'd0 : ring[g] + 8'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (init_valid && init_group == 3'(g)) begin
        for (int l = 0; l < 12; l++) begin
          if (init_lanes[l]) begin
            lanes[g][l] <= init_member;
          end
        end
      end else if (launch && pick == 3'(g)) begin
        lanes[g] <= slot_lanes;
      end
    end
  end

  // SELECT REGISTERS
  logic             select_valid;
  logic [2:0]       select_group;
  logic             select_emit;
  logic [11:0][5:0] select_member;
  logic [11:0]      select_row;
  logic [11:0]      select_use;
  logic [11:0]      select_from_tail;
  logic [11:0]      select_to_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= launch;
    end else if (!group_run[select_group]) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      select_group     <= pick;
      select_emit      <= slot_emit;
      select_member    <= pick_lanes;
      select_row       <= lane_row;
      select_use       <= lane_use;
      select_from_tail <= lane_from_tail;
      select_to_tail   <= lane_to_tail;
    end
  end

  // BYTE LANES
  logic       select_live;
  logic       capture;
  logic [11:0][7:0] lane_byte;

  assign select_live = select_valid & group_run[select_group];
  assign capture     = advance & select_live;

  // Entry 2m is row 0 of member m and entry 2m+1 its row 1.
  logic [7:0] column_byte [128];

  for (genvar m = 0; m < 64; m++) begin : g_column_byte
    assign column_byte[2*m]   = row0_byte[8*m +: 8];
    assign column_byte[2*m+1] = row1_byte[8*m +: 8];
  end

  for (genvar l = 0; l < 12; l++) begin : g_lane_byte
    assign lane_byte[l] = column_byte[{select_member[l], select_row[l]}];
  end

  // RELEASE
  // A member gives back a buffer when its row 1 byte of that block is captured.
  always_comb begin
    release_row0 = '0;
    release_row1 = '0;
    for (int l = 0; l < 12; l++) begin
      logic [63:0] hit;
      hit = (capture && select_use[l]) ? (64'd1 << select_member[l]) : 64'd0;
      if (select_row[l]) begin
        release_row1 = release_row1 | hit;
      end else begin
        release_row0 = release_row0 | hit;
      end
    end
  end

  // TAILS
  always_ff @(posedge clk) begin
    for (int l = 0; l < 11; l++) begin
      if (capture && select_to_tail[l]) begin
        tail[select_group][l] <= lane_byte[l];
      end
    end
  end

  // EAST PORT
  logic [10:0][7:0] select_tail;

  assign select_tail = tail[select_group];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gfp_valid <= 1'b0;
      gfp_group <= '0;
    end else if (advance) begin
      gfp_valid <= select_live & select_emit;
      gfp_group <= select_group;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && select_emit) begin
      for (int l = 0; l < 11; l++) begin
        if (select_from_tail[l]) begin
          gfp_data[95 - 8*l -: 8] <= select_tail[l];
        end else begin
          gfp_data[95 - 8*l -: 8] <= lane_byte[l];
        end
      end
      gfp_data[7:0] <= lane_byte[11];
    end
  end

endmodule
