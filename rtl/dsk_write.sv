// Deskew write side: member word assembly and oldest-first writes into the nine ring macros.
module dsk_write #(
  parameter int MEMBERS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // PAYLOAD LANES
  input  logic [11:0]           pl_valid,
  input  logic [95:0]           pl_data,
  input  logic [12*6-1:0]       pl_member,
  input  logic [12*12-1:0]      pl_index,
  input  logic [12*12-1:0]      pl_mfi,
  // FROM ALIGNMENT
  input  logic [MEMBERS*3-1:0]  member_group,
  input  logic [MEMBERS-1:0]    member_block,      // group waits for the reader to flush
  input  logic [MEMBERS-1:0]    member_guard,      // group aligned, check every write
  input  logic [MEMBERS-1:0]    member_clear,      // clear the jump flag
  input  logic [8*12-1:0]       group_bound,       // first word position that would overwrite unread data
  // TO ALIGNMENT
  output logic [MEMBERS*22-1:0] member_position,
  output logic [MEMBERS*2-1:0]  member_phase,
  output logic [MEMBERS-1:0]    member_pending,
  output logic [MEMBERS-1:0]    member_spill,
  output logic [MEMBERS-1:0]    member_jumped,
  output logic [MEMBERS-1:0]    member_located,
  output logic [7:0]            group_overwrite,
  // A PORTS
  output logic [8:0]            dsk_a_write,
  output logic [9*10-1:0]       dsk_a_addr,
  output logic [9*32-1:0]       dsk_a_data
);

  localparam int STRIPED = 63;
  localparam int SLOTS = 8;

  // slot q of port k: members 9q + k, and the striped member in the last slot
  function automatic int slot_member(input int q, input int k);
    return (q == SLOTS - 1) ? STRIPED : 9*q + k;
  endfunction

  // LANE STAGE
  logic [11:0] lane_valid;
  logic [5:0]  lane_member   [12];
  logic [7:0]  lane_data     [12];
  logic [1:0]  lane_phase    [12];
  logic [21:0] lane_position [12];
  logic [7:0]  lane_ring     [12];

  for (genvar l = 0; l < 12; l++) begin : g_lane
    logic [11:0] index;
    logic [11:0] mfi;
    logic [21:0] mfi_wide;
    logic [21:0] position;
    logic [9:0]  ring_sum;
    logic [7:0]  ring;

    assign index = pl_index[12*l +: 12];
    assign mfi = pl_mfi[12*l +: 12];
    assign mfi_wide = {10'd0, mfi};

    // word position 585 * mfi + index div 4
    assign position = (mfi_wide << 9) + (mfi_wide << 6) + (mfi_wide << 3) + mfi_wide + {12'd0, index[11:2]};

    // ring word (9 * (mfi mod 16) + index div 4) mod 144
    assign ring_sum = {3'd0, mfi[3:0], 3'd0} + {6'd0, mfi[3:0]} + index[11:2];

    always_comb begin
      if (ring_sum >= 10'd576) begin
        ring = 8'(ring_sum - 10'd576);
      end else if (ring_sum >= 10'd432) begin
        ring = 8'(ring_sum - 10'd432);
      end else if (ring_sum >= 10'd288) begin
        ring = 8'(ring_sum - 10'd288);
      end else if (ring_sum >= 10'd144) begin
        ring = 8'(ring_sum - 10'd144);
      end else begin
        ring = 8'(ring_sum);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[l] <= 1'b0;
      end else begin
        lane_valid[l] <= pl_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      lane_member[l]   <= pl_member[6*l +: 6];
      lane_data[l]     <= pl_data[95-8*l -: 8];
      lane_phase[l]    <= index[1:0];
      lane_position[l] <= position;
      lane_ring[l]     <= ring;
    end
  end

  // MEMBER STATE
  logic [31:0] word_q        [MEMBERS];
  logic [7:0]  ring_q        [MEMBERS];
  logic [21:0] position_q    [MEMBERS];
  logic [1:0]  phase_q       [MEMBERS];
  logic [MEMBERS-1:0] pending_q;
  logic [MEMBERS-1:0] spill_valid_q;
  logic [MEMBERS-1:0] located_q;
  logic [MEMBERS-1:0] jumped_q;
  logic [MEMBERS-1:0] grant;
  logic [MEMBERS-1:0] overrun;
  logic [MEMBERS-1:0] word_load;

  for (genvar m = 0; m < MEMBERS; m++) begin : g_member
    localparam int LANE0 = m % 12;
    localparam int LANE1 = (m + 4) % 12;
    localparam int LANE2 = (m + 8) % 12;

    logic [2:0]  hit_lane;
    logic        hit;
    logic [7:0]  in_data;
    logic [1:0]  in_phase;
    logic [21:0] in_position;
    logic [7:0]  in_ring;
    logic [9:0]  next_low;
    logic        in_order;
    logic        jump;
    logic        load_word;
    logic        move_spill;
    logic        load_spill;
    logic        word_enable;
    logic        position_clock;
    logic        word_clock;
    logic        spill_clock;

    // lane select
    assign hit_lane[0] = lane_valid[LANE0] && lane_member[LANE0] == 6'(m);
    assign hit_lane[1] = lane_valid[LANE1] && lane_member[LANE1] == 6'(m);
    assign hit_lane[2] = lane_valid[LANE2] && lane_member[LANE2] == 6'(m);
    assign hit = |hit_lane;

    always_comb begin
      in_data = ({8{hit_lane[0]}} & lane_data[LANE0])
              | ({8{hit_lane[1]}} & lane_data[LANE1])
              | ({8{hit_lane[2]}} & lane_data[LANE2]);
      in_phase = ({2{hit_lane[0]}} & lane_phase[LANE0])
               | ({2{hit_lane[1]}} & lane_phase[LANE1])
               | ({2{hit_lane[2]}} & lane_phase[LANE2]);
      in_position = ({22{hit_lane[0]}} & lane_position[LANE0])
                  | ({22{hit_lane[1]}} & lane_position[LANE1])
                  | ({22{hit_lane[2]}} & lane_position[LANE2]);
      in_ring = ({8{hit_lane[0]}} & lane_ring[LANE0])
              | ({8{hit_lane[1]}} & lane_ring[LANE1])
              | ({8{hit_lane[2]}} & lane_ring[LANE2]);
    end

    // Only the low 12 bits of the byte position are compared. A pointer jump moves the
    // index by less than 4096 bytes, and an MFI error drops spe_path_ok instead.
    assign next_low = position_q[m][9:0] + 10'd1;
    assign in_order = located_q[m]
                   && ((phase_q[m] != 2'd3)
                       ? (in_phase == phase_q[m] + 2'd1 && in_position[9:0] == position_q[m][9:0])
                       : (in_phase == 2'd0 && in_position[9:0] == next_low));

    // byte routing
    assign jump = hit && !in_order;
    assign overrun[m] = hit && in_order && spill_valid_q[m];
    assign load_word = hit && (!in_order || ((!pending_q[m] || grant[m]) && !spill_valid_q[m]));
    assign move_spill = grant[m] && spill_valid_q[m] && !jump;
    assign load_spill = hit && in_order && pending_q[m] && !grant[m] && !spill_valid_q[m];
    assign word_enable = load_word || move_spill;
    assign word_load[m] = word_enable;

    // BANK CLOCKS
    clk_gate u_position_gate (
      .clk       (clk),
      .enable    (hit),
      .test_mode (test_mode),
      .gclk      (position_clock)
    );

    clk_gate u_word_gate (
      .clk       (clk),
      .enable    (word_enable),
      .test_mode (test_mode),
      .gclk      (word_clock)
    );

    clk_gate u_spill_gate (
      .clk       (clk),
      .enable    (load_spill),
      .test_mode (test_mode),
      .gclk      (spill_clock)
    );

    // Bytes arrive in index order, so the word register shifts them in from the right.
    // A word that starts after a jump keeps its late bytes in their proper lanes.
    logic [31:0] word;
    logic [7:0]  ring;
    logic [7:0]  spill;
    logic [21:0] position;
    logic [1:0]  phase;

    always_ff @(posedge word_clock) begin
      word <= {word[23:0], (load_word ? in_data : spill)};
      if (load_word) begin
        ring <= in_ring;
      end else begin
        ring <= (ring == 8'd143) ? 8'd0 : ring + 8'd1;
      end
    end

    always_ff @(posedge spill_clock) begin
      spill <= in_data;
    end

    always_ff @(posedge position_clock) begin
      position <= in_position;
      phase    <= in_phase;
    end

    assign word_q[m]     = word;
    assign ring_q[m]     = ring;
    assign position_q[m] = position;
    assign phase_q[m]    = phase;

    // control flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q[m]     <= 1'b0;
        spill_valid_q[m] <= 1'b0;
        located_q[m]     <= 1'b0;
        jumped_q[m]      <= 1'b1;
      end else begin
        if (load_word) begin
          pending_q[m] <= (in_phase == 2'd3);
        end else if (grant[m]) begin
          pending_q[m] <= 1'b0;
        end

        if (jump || move_spill) begin
          spill_valid_q[m] <= 1'b0;
        end else if (load_spill) begin
          spill_valid_q[m] <= 1'b1;
        end

        if (hit) begin
          located_q[m] <= 1'b1;
        end

        if (jump || overrun[m]) begin
          jumped_q[m] <= 1'b1;
        end else if (member_clear[m]) begin
          jumped_q[m] <= 1'b0;
        end
      end
    end

    // A pending word must be written before the member's second byte after completion.
    always @(posedge clk) begin
      assert (!overrun[m])
        else $error("dsk_write: member %0d received a byte while its word and spill were both full", m);
      assert ((hit_lane & (hit_lane - 3'd1)) == 3'd0)
        else $error("dsk_write: member %0d received two bytes in one cycle", m);
    end

    assign member_position[22*m +: 22] = position_q[m];
    assign member_phase[2*m +: 2]      = phase_q[m];
  end

  assign member_pending = pending_q;
  assign member_spill   = spill_valid_q;
  assign member_jumped  = jumped_q;
  assign member_located = located_q;

  // STRIPED MEMBER
  // Macro and row of the striped member's word are registered one cycle after its ring
  // word settles, so its request waits until the word bank has held still for a cycle.
  logic [3:0] striped_macro_q;
  logic [3:0] striped_row_q;
  logic       striped_ready_q;
  logic [3:0] striped_row;
  logic [13:0] striped_product;

  assign striped_product = {6'd0, ring_q[STRIPED]} * 14'd57;
  assign striped_row = striped_product[12:9];

  always_ff @(posedge clk) begin
    striped_row_q   <= striped_row;
    striped_macro_q <= 4'(ring_q[STRIPED] - 8'(striped_row) * 8'd9);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      striped_ready_q <= 1'b0;
    end else begin
      striped_ready_q <= !word_load[STRIPED];
    end
  end

  // A PORT ARBITERS
  logic [SLOTS-1:0] port_grant [9];
  logic [7:0]       overwrite_port [9];

  for (genvar k = 0; k < 9; k++) begin : g_port
    logic [SLOTS-1:0] request;
    logic [SLOTS-1:0] request_q;
    logic [SLOTS-1:0] fresh;
    logic [SLOTS-1:0] older [SLOTS];     // older[i][j]: slot i waits longer than slot j
    logic [SLOTS-1:0] older_q [SLOTS];

    // requests
    for (genvar q = 0; q < SLOTS - 1; q++) begin : g_slot
      assign request[q] = pending_q[9*q + k];
    end
    assign request[SLOTS-1] = pending_q[STRIPED] && striped_ready_q && striped_macro_q == 4'(k);
    assign fresh = request & ~request_q;

    // Age order: a fresh request is younger than every waiting one, and fresh requests
    // of the same cycle are ordered by slot.
    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (i == j) begin
            older[i][j] = 1'b0;
          end else if (fresh[i] && fresh[j]) begin
            older[i][j] = (i < j);
          end else if (fresh[i]) begin
            older[i][j] = 1'b0;
          end else if (fresh[j]) begin
            older[i][j] = 1'b1;
          end else if (i < j) begin
            older[i][j] = older_q[i][j];
          end else begin
            older[i][j] = !older_q[j][i];
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        port_grant[k][i] = request[i];
        for (int j = 0; j < SLOTS; j++) begin
          if (i != j && request[j] && !older[i][j]) begin
            port_grant[k][i] = 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_q <= '0;
        for (int i = 0; i < SLOTS; i++) begin
          older_q[i] <= '0;
        end
      end else begin
        request_q <= request;
        for (int i = 0; i < SLOTS; i++) begin
          for (int j = 0; j < SLOTS; j++) begin
            if (i < j) begin
              older_q[i][j] <= older[i][j];
            end
          end
        end
      end
    end

    // port register
    logic        write_q;
    logic [31:0] data_q;
    logic [7:0]  ring_word_q;
    logic        striped_q;
    logic [2:0]  slot_q;
    logic [11:0] position_low_q;
    logic        spill_port_q;
    logic [2:0]  group_q;
    logic        guard_q;
    logic        block_q;
    logic [31:0] data_next;
    logic [7:0]  ring_next;
    logic [2:0]  slot_next;
    logic [11:0] position_next;
    logic        spill_next;
    logic [2:0]  group_next;
    logic        guard_next;
    logic        block_next;

    always_comb begin
      data_next     = '0;
      ring_next     = '0;
      slot_next     = '0;
      position_next = '0;
      spill_next    = 1'b0;
      group_next    = '0;
      guard_next    = 1'b0;
      block_next    = 1'b0;
      for (int q = 0; q < SLOTS; q++) begin
        if (port_grant[k][q]) begin
          data_next     = data_next | word_q[slot_member(q, k)];
          ring_next     = ring_next | ((q == SLOTS - 1) ? {4'd0, striped_row_q} : ring_q[slot_member(q, k)]);
          slot_next     = slot_next | 3'(q);
          position_next = position_next | position_q[slot_member(q, k)][11:0];
          spill_next    = spill_next | spill_valid_q[slot_member(q, k)];
          group_next    = group_next | member_group[3*slot_member(q, k) +: 3];
          guard_next    = guard_next | member_guard[slot_member(q, k)];
          block_next    = block_next | member_block[slot_member(q, k)] | jumped_q[slot_member(q, k)];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q     <= 1'b0;
        ring_word_q <= '0;
        slot_q      <= '0;
        striped_q   <= 1'b0;
      end else begin
        write_q     <= |port_grant[k];
        ring_word_q <= ring_next;
        slot_q      <= slot_next;
        striped_q   <= port_grant[k][SLOTS-1];
      end
    end

    always_ff @(posedge clk) begin
      data_q         <= data_next;
      position_low_q <= position_next;
      spill_port_q   <= spill_next;
      group_q        <= group_next;
      guard_q        <= guard_next;
      block_q        <= block_next;
    end

    // overwrite check
    // The word written is one behind the last byte when the spill holds the next word's
    // first byte. It may not reach the bound, which is 144 words past the reader's count.
    logic [11:0] bound;
    logic [11:0] distance;
    logic        overwrite;

    assign bound = group_bound[12*group_q +: 12];
    assign distance = position_low_q - {11'd0, spill_port_q} - bound;
    assign overwrite = write_q && !block_q && guard_q && !distance[11];

    assign dsk_a_write[k] = write_q && !block_q && !overwrite;
    assign dsk_a_addr[10*k +: 10] = striped_q ? {6'b111111, ring_word_q[3:0]}
                                              : 10'(10'd144 * {7'd0, slot_q}) + {2'd0, ring_word_q};
    assign dsk_a_data[32*k +: 32] = data_q;

    for (genvar g = 0; g < 8; g++) begin : g_overwrite
      assign overwrite_port[k][g] = overwrite && group_q == 3'(g);
    end
  end

  // member grants
  for (genvar m = 0; m < MEMBERS; m++) begin : g_grant
    if (m == STRIPED) begin : g_striped
      always_comb begin
        grant[m] = 1'b0;
        for (int k = 0; k < 9; k++) begin
          grant[m] = grant[m] | port_grant[k][SLOTS-1];
        end
      end
    end else begin : g_plain
      assign grant[m] = port_grant[m % 9][m / 9];
    end
  end

  // overwrite events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_overwrite <= '0;
    end else begin
      group_overwrite <= overwrite_port[0] | overwrite_port[1] | overwrite_port[2]
                       | overwrite_port[3] | overwrite_port[4] | overwrite_port[5]
                       | overwrite_port[6] | overwrite_port[7] | overwrite_port[8];
    end
  end

endmodule
