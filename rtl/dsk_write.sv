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
  input  logic [MEMBERS-1:0]    member_in,
  input  logic [MEMBERS-1:0]    member_clear,      // clear the jump flag
  input  logic [7:0]            group_block,       // group waits for the reader to flush
  input  logic [7:0]            group_guard,       // group aligned, check every write
  input  logic [8*12-1:0]       group_bound,       // first word position that would overwrite unread data
  input  logic [2:0]            check_group,       // group whose multiframe numbers are compared
  input  logic                  check_restart,
  // TO ALIGNMENT
  output logic [MEMBERS*12-1:0] member_position,   // word of the next expected byte, mod 4096
  output logic [MEMBERS*4-1:0]  member_nine,       // the same word mod 9
  output logic [MEMBERS-1:0]    member_pending,
  output logic [MEMBERS-1:0]    member_jumped,
  output logic [MEMBERS-1:0]    member_located,
  output logic [7:0]            group_overwrite,
  output logic                  check_far,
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

  // Ring word 16 t + low of a word position from its residues mod 16 and mod 9, where
  // t = 4 (nine - low) mod 9 because 16 x 4 = 1 (mod 9). This returns t.
  function automatic logic [3:0] ring_sixteens(input logic [3:0] low, input logic [3:0] nine);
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
    return sixteens;
  endfunction

  // row of the striped member's word in macro k, for a word mod 16
  function automatic logic [3:0] striped_row(input logic [3:0] low, input int k);
    logic [3:0] row;
    row = 4'd0;
    for (int r = k; r < 144; r += 9) begin
      if (r % 16 == int'(low)) begin
        row = 4'(r / 9);
      end
    end
    return row;
  endfunction

  // LANE STAGE
  logic [3:0]  lane_column   [12];     // valid byte with member div 4 mod 4 = c, one-hot
  logic [3:0]  lane_high     [12];     // member div 16, one-hot; the lane fixes member mod 4
  logic [7:0]  lane_data     [12];
  logic [1:0]  lane_phase    [12];
  logic [11:0] lane_position [12];
  logic [3:0]  lane_nine     [12];

  for (genvar l = 0; l < 12; l++) begin : g_lane
    logic [5:0]  member;
    logic [11:0] index;
    logic [11:0] mfi;
    logic [9:0]  quad;
    logic [11:0] position;
    logic [3:0]  nine;
    logic [6:0]  nine_sum;
    logic [4:0]  nine_difference;
    logic        listens;

    assign member = pl_member[6*l +: 6];
    assign index = pl_index[12*l +: 12];
    assign mfi = pl_mfi[12*l +: 12];
    assign quad = index[11:2];
    assign listens = member[1:0] == 2'(l % 4);

    // word position 585 * mfi + index div 4, mod 4096
    assign position = (mfi << 9) + (mfi << 6) + (mfi << 3) + mfi + {2'd0, quad};

    // The same word mod 9 is quad mod 9, since 585 is a multiple of 9. It is folded with
    // 64 = 1 and 8 = -1 (mod 9).
    assign nine_sum = {1'b0, quad[5:0]} + {3'd0, quad[9:6]};
    assign nine_difference = {2'd0, nine_sum[2:0]} - {1'b0, nine_sum[6:3]};
    assign nine = nine_difference[4] ? 4'(nine_difference + 5'd9) : nine_difference[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_column[l] <= '0;
      end else begin
        for (int c = 0; c < 4; c++) begin
          lane_column[l][c] <= pl_valid[l] && listens && member[3:2] == 2'(c);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int h = 0; h < 4; h++) begin
        lane_high[l][h] <= member[5:4] == 2'(h);
      end
      lane_data[l]     <= pl_data[95-8*l -: 8];
      lane_phase[l]    <= index[1:0];
      lane_position[l] <= position;
      lane_nine[l]     <= nine;
    end
  end

  // MULTIFRAME CHECK
  // One lane is watched for sixteen cycles, then the next, so every member column of the
  // checked group passes the watch within 192 cycles. The first byte of the group seen
  // after a restart sets the reference. Members within 140 words of each other differ by
  // at most two multiframes over the window.
  logic [3:0]  dwell_q;
  logic [3:0]  watch_q;
  logic        watch_valid_q;
  logic [5:0]  watch_member_q;
  logic [11:0] watch_mfi_q;
  logic [15:0] check_column_q;
  logic        watch_hit;
  logic        check_hit_q;
  logic [11:0] check_mfi_q;
  logic [11:0] mfi_step;
  logic [11:0] reference_q;
  logic        reference_valid_q;
  logic        far_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_q       <= '0;
      watch_q       <= '0;
      watch_valid_q <= 1'b0;
    end else begin
      dwell_q <= dwell_q + 4'd1;
      if (dwell_q == 4'd15) begin
        watch_q <= (watch_q == 4'd11) ? 4'd0 : watch_q + 4'd1;
      end
      watch_valid_q <= pl_valid[watch_q] && pl_member[6*watch_q +: 2] == watch_q[1:0];
    end
  end

  // The watched lane only carries members 4j + watch mod 4, so their group test is
  // registered with the lane, and the byte selects one of sixteen.
  always_ff @(posedge clk) begin
    watch_member_q <= pl_member[6*watch_q +: 6];
    watch_mfi_q    <= pl_mfi[12*watch_q +: 12];
    for (int j = 0; j < 16; j++) begin
      check_column_q[j] <= member_in[4*j + 32'(watch_q[1:0])]
                        && member_group[3*(4*j + 32'(watch_q[1:0])) +: 3] == check_group;
    end
  end

  assign watch_hit = watch_valid_q && check_column_q[watch_member_q[5:2]];

  // The group test is registered before the comparison. A restart drops the test of its
  // own cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_hit_q <= 1'b0;
    end else begin
      check_hit_q <= watch_hit && !check_restart;
    end
  end

  always_ff @(posedge clk) begin
    check_mfi_q <= watch_mfi_q;
  end

  assign mfi_step = check_mfi_q - reference_q + 12'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_q       <= '0;
      reference_valid_q <= 1'b0;
      far_q             <= 1'b0;
    end else if (check_restart) begin
      reference_valid_q <= 1'b0;
      far_q             <= 1'b0;
    end else if (check_hit_q) begin
      if (!reference_valid_q) begin
        reference_q       <= check_mfi_q;
        reference_valid_q <= 1'b1;
      end else if (mfi_step > 12'd4) begin
        far_q <= 1'b1;
      end
    end
  end

  assign check_far = far_q;

  // MEMBER STATE
  logic [31:0] word_q        [MEMBERS];
  logic [3:0]  sixteens_q    [MEMBERS];  // ring word div 16 of the word
  logic [11:0] expect_q      [MEMBERS];
  logic [1:0]  expect_phase_q [MEMBERS];
  logic [3:0]  expect_nine_q [MEMBERS];
  logic [MEMBERS-1:0] pending_q;
  logic [MEMBERS-1:0] spill_valid_q;
  logic [MEMBERS-1:0] located_q;
  logic [MEMBERS-1:0] jumped_q;
  logic [MEMBERS-1:0] grant;             // arbiter decision
  logic [MEMBERS-1:0] granted;           // registered decision, frees the word register
  logic [MEMBERS-1:0] overrun;
  logic [MEMBERS-1:0] member_hit;

  // FEEDS
  // In one cycle the three lanes of lane group g carry members 4k + g with consecutive k
  // (mod 16), because the lanes follow the slot order. Their bytes are steered by k mod 4
  // to four feeds per lane group, and every member listens to exactly one feed.
  localparam int FEEDS = 16;

  logic [3:0]  feed_high     [FEEDS];     // one-hot k div 4, zero without a byte
  logic [7:0]  feed_data     [FEEDS];
  logic [9:0]  feed_byte_position [FEEDS];  // word of this byte, mod 1024
  logic [1:0]  feed_byte_phase    [FEEDS];
  logic [11:0] feed_position [FEEDS];     // next expected byte
  logic [1:0]  feed_phase    [FEEDS];
  logic [3:0]  feed_nine     [FEEDS];
  logic [3:0]  feed_macro    [FEEDS];     // macro of the word this byte belongs to
  logic [3:0]  feed_sixteens [FEEDS];     // ring word div 16 of the same word

  for (genvar f = 0; f < FEEDS; f++) begin : g_feed
    localparam int GROUP = f / 4;
    localparam int COLUMN = f % 4;

    logic [2:0]  select;
    logic [11:0] position;
    logic [1:0]  phase;
    logic [3:0]  nine;
    logic        carry;

    for (genvar t = 0; t < 3; t++) begin : g_select
      assign select[t] = lane_column[GROUP + 4*t][COLUMN];
    end

    always_comb begin
      feed_high[f] = '0;
      feed_data[f] = '0;
      position = '0;
      phase = '0;
      nine = '0;
      for (int t = 0; t < 3; t++) begin
        if (select[t]) begin
          feed_high[f] = feed_high[f] | lane_high[GROUP + 4*t];
          feed_data[f] = feed_data[f] | lane_data[GROUP + 4*t];
          position     = position | lane_position[GROUP + 4*t];
          phase        = phase | lane_phase[GROUP + 4*t];
          nine         = nine | lane_nine[GROUP + 4*t];
        end
      end
    end

    assign feed_byte_position[f] = position[9:0];
    assign feed_byte_phase[f] = phase;

    // position of the byte after this one
    assign carry = phase == 2'd3;
    assign feed_phase[f] = phase + 2'd1;
    assign feed_position[f] = position + {11'd0, carry};
    assign feed_nine[f] = !carry ? nine : (nine == 4'd8) ? 4'd0 : nine + 4'd1;
    assign feed_macro[f] = carry ? nine : (nine == 4'd0) ? 4'd8 : nine - 4'd1;
    assign feed_sixteens[f] = ring_sixteens(position[3:0], nine);

    always @(posedge clk) begin
      assert ((select & (select - 3'd1)) == 3'd0)
        else $error("dsk_write: two lanes of lane group %0d carry members of feed %0d", GROUP, COLUMN);
    end
  end

  for (genvar m = 0; m < MEMBERS; m++) begin : g_member
    localparam int FEED = 4*(m % 4) + (m / 4) % 4;

    logic        hit;
    logic        in_order;
    logic [7:0]  in_data;
    logic [11:0] in_position;
    logic [1:0]  in_phase;
    logic [3:0]  in_nine;
    logic [3:0]  in_sixteens;
    logic        free;
    logic        pending_next;
    logic        spill_valid_next;
    logic        jumped_next;
    logic        word_enable;
    logic        expect_clock;
    logic        word_clock;

    assign hit         = feed_high[FEED][m / 16];
    assign in_data     = feed_data[FEED];
    assign in_position = feed_position[FEED];
    assign in_phase    = feed_phase[FEED];
    assign in_nine     = feed_nine[FEED];
    assign in_sixteens = feed_sixteens[FEED];

    // The sequence check sits in the member, against its own expected word, so that only
    // the byte's position crosses from the feed and the result stays local.
    assign in_order = located_q[m] && expect_q[m][9:0] == feed_byte_position[FEED]
                   && expect_phase_q[m] == feed_byte_phase[FEED];

    // BYTE ROUTING
    // The sequence check is the last input to settle, so it makes the final choice
    // between the in-sequence and the jump outcome of every flag.
    assign overrun[m] = hit && in_order && spill_valid_q[m];
    assign free = (!pending_q[m] || granted[m]) && !spill_valid_q[m];
    assign member_hit[m] = hit;

    always_comb begin
      if (!hit) begin
        pending_next     = pending_q[m] && !granted[m];
        spill_valid_next = spill_valid_q[m] && !granted[m];
        jumped_next      = jumped_q[m] && !member_clear[m];
        word_enable      = granted[m] && spill_valid_q[m];
      end else if (in_order) begin
        pending_next     = free ? (in_phase == 2'd0) : pending_q[m] && !granted[m];
        spill_valid_next = (spill_valid_q[m] || pending_q[m]) && !granted[m];
        jumped_next      = spill_valid_q[m] || (jumped_q[m] && !member_clear[m]);
        word_enable      = (!pending_q[m] && !spill_valid_q[m]) || granted[m];
      end else begin
        pending_next     = in_phase == 2'd0;
        spill_valid_next = 1'b0;
        jumped_next      = 1'b1;
        word_enable      = 1'b1;
      end
    end

    // BANK CLOCKS
    clk_gate u_expect_gate (
      .clk       (clk),
      .enable    (hit),
      .test_mode (test_mode),
      .gclk      (expect_clock)
    );

    clk_gate u_word_gate (
      .clk       (clk),
      .enable    (word_enable),
      .test_mode (test_mode),
      .gclk      (word_clock)
    );

    // Bytes arrive in index order, so the word register shifts them in from the right.
    // A word that starts after a jump keeps its late bytes in their proper lanes.
    // The new byte is taken whenever the member has one, which keeps the sequence check off
    // the byte select. This differs from the routes only in an overrun, where the new byte
    // replaces the spill byte, and the member is then marked jumped anyway.
    logic [31:0] word;
    logic [3:0]  sixteens;
    logic [7:0]  spill;
    logic [11:0] expected;
    logic [1:0]  expected_phase;
    logic [3:0]  expected_nine;

    // The ring word div 16 of the byte's word is loaded with the word bank. After the byte
    // that completes a word the bank holds still until the grant, so the port finds the
    // pending word's value there.
    always_ff @(posedge word_clock) begin
      word     <= {word[23:0], (hit ? in_data : spill)};
      sixteens <= in_sixteens;
    end

    // The spill register takes every byte of the member. Its content only counts while
    // the spill flag is set, and a byte that meets a set flag is lost anyway.
    always_ff @(posedge expect_clock) begin
      spill          <= in_data;
      expected       <= in_position;
      expected_phase <= in_phase;
      expected_nine  <= in_nine;
    end

    assign word_q[m]         = word;
    assign sixteens_q[m]     = sixteens;
    assign expect_q[m]       = expected;
    assign expect_phase_q[m] = expected_phase;
    assign expect_nine_q[m]  = expected_nine;

    // control flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q[m]     <= 1'b0;
        spill_valid_q[m] <= 1'b0;
        located_q[m]     <= 1'b0;
        jumped_q[m]      <= 1'b1;
      end else begin
        pending_q[m]     <= pending_next;
        spill_valid_q[m] <= spill_valid_next;
        jumped_q[m]      <= jumped_next;
        if (hit) begin
          located_q[m] <= 1'b1;
        end
      end
    end

    // A pending word must be written before the member's second byte after completion.
    always @(posedge clk) begin
      assert (!overrun[m])
        else $error("dsk_write: member %0d received a byte while its word and spill were both full", m);
    end

    // A word is granted once, while it waits.
    always @(posedge clk) begin
      assert (!granted[m] || (pending_q[m] && !grant[m]))
        else $error("dsk_write: member %0d granted without a waiting word", m);
    end

    // The port addresses a pending word by its ring word div 16 and the expected word, so
    // the two must describe the same word unless the member has jumped.
    logic [3:0] pending_nine;

    assign pending_nine = (expected_nine == 4'd0) ? 4'd8 : expected_nine - 4'd1;

    always @(posedge clk) begin
      assert (!pending_q[m] || jumped_q[m] || sixteens == ring_sixteens(expected[3:0] - 4'd1, pending_nine))
        else $error("dsk_write: member %0d holds the ring word of another word than the pending one", m);
    end

    assign member_position[12*m +: 12] = expect_q[m];
    assign member_nine[4*m +: 4]       = expect_nine_q[m];
  end

  assign member_pending = pending_q;
  assign member_jumped  = jumped_q;
  assign member_located = located_q;

  // STRIPED MEMBER
  // A pending word is always the one before the expected byte's word, so its macro is the
  // expected word mod 9 less one. It is registered with the expected word, from the byte.
  localparam int STRIPED_FEED = 4*(STRIPED % 4) + (STRIPED / 4) % 4;

  logic [3:0] striped_macro_q;

  always_ff @(posedge clk) begin
    if (member_hit[STRIPED]) begin
      striped_macro_q <= feed_macro[STRIPED_FEED];
    end
  end

  // A PORT ARBITERS
  logic [SLOTS-1:0] port_grant [9];
  logic [SLOTS-1:0] port_granted [9];
  logic [7:0]       overwrite_port [9];

  for (genvar k = 0; k < 9; k++) begin : g_port
    logic [SLOTS-1:0] request;
    logic [SLOTS-1:0] request_q;
    logic [SLOTS-1:0] fresh;
    logic [SLOTS-1:0] older [SLOTS];     // older[i][j]: slot i waits longer than slot j
    logic [SLOTS-1:0] older_q [SLOTS];

    // requests
    for (genvar q = 0; q < SLOTS - 1; q++) begin : g_slot
      assign request[q] = pending_q[9*q + k] && !granted[9*q + k];
    end
    assign request[SLOTS-1] = pending_q[STRIPED] && !granted[STRIPED] && striped_macro_q == 4'(k);
    assign fresh = request & ~request_q;

    // Age order: a fresh request is younger than every waiting one, and fresh requests
    // of the same cycle are ordered by slot. Only the pairs i < j are stored.
    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        older[i][i] = 1'b0;
        for (int j = i + 1; j < SLOTS; j++) begin
          older[i][j] = fresh[j] || (!fresh[i] && older_q[i][j]);
          older[j][i] = !older[i][j];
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

    // GRANT REGISTER
    // The decision is registered before the port selects the word. The member keeps its
    // request masked while its grant is registered, and the word and the expected word
    // hold still until the member sees the grant.
    logic [SLOTS-1:0] grant_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_q <= '0;
      end else begin
        grant_q <= port_grant[k];
      end
    end

    assign port_granted[k] = grant_q;

    // port register
    logic        write_q;
    logic [31:0] data_q;
    logic [9:0]  position_q;
    logic [9:0]  address_q;
    logic [2:0]  group_q;
    logic        guard_q;
    logic        block_q;
    logic [31:0] data_next;
    logic [9:0]  position_next;
    logic [5:0]  high_next;
    logic [3:0]  low_next;
    logic [2:0]  group_next;
    logic        in_next;
    logic        jumped_next;

    always_comb begin
      data_next     = '0;
      position_next = '0;
      group_next    = '0;
      in_next       = 1'b0;
      jumped_next   = 1'b0;
      for (int q = 0; q < SLOTS; q++) begin
        if (grant_q[q]) begin
          data_next     = data_next | word_q[slot_member(q, k)];
          position_next = position_next | expect_q[slot_member(q, k)][9:0];
          group_next    = group_next | member_group[3*slot_member(q, k) +: 3];
          in_next       = in_next | member_in[slot_member(q, k)];
          jumped_next   = jumped_next | jumped_q[slot_member(q, k)];
        end
      end
    end

    // address
    // The word written is the one before the expected byte's word, at 144 slot + 16 t + low,
    // or at 1008 + ring word div 9 for the striped member. The high bits 9 slot + t are
    // formed per slot ahead of the selection, so the macro's address comes from a register.
    // The striped member's word sits in this macro, so its row follows from the word mod 16
    // alone.
    logic [5:0]  slot_high [SLOTS-1];
    logic [3:0]  striped_low;

    for (genvar q = 0; q < SLOTS - 1; q++) begin : g_high
      assign slot_high[q] = 6'(9*q) + {2'd0, sixteens_q[slot_member(q, k)]};
    end

    assign striped_low = striped_row(expect_q[STRIPED][3:0] - 4'd1, k);

    always_comb begin
      high_next = {6{grant_q[SLOTS-1]}};
      for (int q = 0; q < SLOTS - 1; q++) begin
        if (grant_q[q]) begin
          high_next = high_next | slot_high[q];
        end
      end
    end

    assign low_next = grant_q[SLOTS-1] ? striped_low : position_next[3:0] - 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q    <= 1'b0;
        position_q <= '0;
        address_q  <= '0;
      end else begin
        write_q    <= |grant_q;
        position_q <= position_next;
        address_q  <= {high_next, low_next};
      end
    end

    always_ff @(posedge clk) begin
      data_q  <= data_next;
      group_q <= group_next;
      guard_q <= in_next && group_guard[group_next];
      block_q <= (in_next && group_block[group_next]) || jumped_next;
    end

    // overwrite check
    // The word may not reach the bound, which is 144 words past the reader's count.
    // position - 1 - bound is position + ~bound. A checked word lies within 300 words of
    // the bound, so 10 bits of the distance are enough.
    logic [9:0]  bound;
    logic [9:0]  distance;
    logic        overwrite;

    assign bound = group_bound[12*group_q +: 10];
    assign distance = position_q + ~bound;
    assign overwrite = write_q && !block_q && guard_q && !distance[9];

    assign dsk_a_write[k] = write_q && !block_q && !overwrite;
    assign dsk_a_addr[10*k +: 10] = address_q;
    assign dsk_a_data[32*k +: 32] = data_q;

    // The event is registered at the port before the groups are collected, so it reaches
    // the alignment side one cycle after the write it suppresses.
    logic       overwrite_q;
    logic [2:0] overwrite_group_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overwrite_q <= 1'b0;
      end else begin
        overwrite_q <= overwrite;
      end
    end

    always_ff @(posedge clk) begin
      overwrite_group_q <= group_q;
    end

    for (genvar g = 0; g < 8; g++) begin : g_overwrite
      assign overwrite_port[k][g] = overwrite_q && overwrite_group_q == 3'(g);
    end
  end

  // member grants
  for (genvar m = 0; m < MEMBERS; m++) begin : g_grant
    if (m == STRIPED) begin : g_striped
      always_comb begin
        grant[m] = 1'b0;
        granted[m] = 1'b0;
        for (int k = 0; k < 9; k++) begin
          grant[m] = grant[m] | port_grant[k][SLOTS-1];
          granted[m] = granted[m] | port_granted[k][SLOTS-1];
        end
      end
    end else begin : g_plain
      assign grant[m] = port_grant[m % 9][m / 9];
      assign granted[m] = port_granted[m % 9][m / 9];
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
