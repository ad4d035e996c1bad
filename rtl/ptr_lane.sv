// Pointer interpreter for the sixteen STS-1s of one byte lane.
module ptr_lane #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  line_byte,
  input  logic        h1_shift,      // row 3 words 0 to 31
  input  logic [5:0]  copy_ahead,    // one-hot, head copied next cycle
  input  logic        compare_ahead, // a head is compared next cycle
  input  logic [5:0]  head_update,   // one-hot, head registers loaded this cycle
  input  logic        fresh,         // candidate counts not yet valid
  input  logic [9:0]  record_in,
  output logic [9:0]  record_out,    // registered, written in the next cycle
  output logic        sts_ais,
  output logic        sts_lop,
  output logic [59:0] head_pointer,  // head in slot k at [10k +: 10]
  output logic [11:0] head_just,     // head in slot k at [2k +: 2]
  output logic        inc_event,
  output logic        dec_event,
  output logic        ndf_event
);

  // Heads are STS-1s 0 to 63, so lanes 0 to 3 carry six and the others five.
  localparam int HEADS = (LANE < 4) ? 6 : 5;

  localparam logic [1:0] STATE_LOP  = 2'd0;  // LOP-C for a concatenation STS-1
  localparam logic [1:0] STATE_NORM = 2'd1;  // CONC
  localparam logic [1:0] STATE_AIS  = 2'd2;  // AIS-C

  localparam logic [1:0] RUN_NONE = 2'd0;
  localparam logic [1:0] RUN_INV  = 2'd1;
  localparam logic [1:0] RUN_AIS  = 2'd2;
  localparam logic [1:0] RUN_NDF  = 2'd3;

  localparam logic [9:0] POINTER_MAX = 10'd782;

  // H1 DECODE
  // The NDF class and the all-ones case share one 2-bit code, because H1 = FF is neither enabled nor disabled.
  localparam logic [1:0] H1_OTHER    = 2'd0;
  localparam logic [1:0] H1_ENABLED  = 2'd1;
  localparam logic [1:0] H1_DISABLED = 2'd2;
  localparam logic [1:0] H1_ONES     = 2'd3;

  logic [3:0] h1_field_in;

  always_comb begin
    logic [3:0] enabled_diff;
    logic [3:0] disabled_diff;
    logic [1:0] h1_class;
    enabled_diff  = line_byte[7:4] ^ 4'b1001;
    disabled_diff = line_byte[7:4] ^ 4'b0110;
    if (line_byte == 8'hFF) begin
      h1_class = H1_ONES;
    end else if ((enabled_diff & (enabled_diff - 4'd1)) == 4'd0) begin
      h1_class = H1_ENABLED;
    end else if ((disabled_diff & (disabled_diff - 4'd1)) == 4'd0) begin
      h1_class = H1_DISABLED;
    end else begin
      h1_class = H1_OTHER;
    end
    h1_field_in = {h1_class, line_byte[1:0]};
  end

  // H1 DELAY LINE
  // Sixteen gated shifts carry the H1 field of slot s from word s to word 16 + s.
  logic       h1_clk;
  logic [3:0] h1_line [16];

  clk_gate u_h1_gate (
    .clk       (rx_clk),
    .enable    (h1_shift),
    .test_mode (test_mode),
    .gclk      (h1_clk)
  );

  always_ff @(posedge h1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        h1_line[i] <= '0;
      end
    end else begin
      h1_line[0] <= h1_field_in;
      for (int i = 1; i < 16; i++) begin
        h1_line[i] <= h1_line[i-1];
      end
    end
  end

  // RECEIVED POINTER
  logic       ndf_enabled;
  logic       ndf_disabled;
  logic       ais_ind;
  logic [9:0] pointer;
  logic       in_range;

  assign ndf_enabled  = (h1_line[15][3:2] == H1_ENABLED);
  assign ndf_disabled = (h1_line[15][3:2] == H1_DISABLED);
  assign ais_ind      = (h1_line[15][3:2] == H1_ONES) & (line_byte == 8'hFF);
  assign pointer      = {h1_line[15][1:0], line_byte};
  assign in_range     = (pointer <= POINTER_MAX);

  // STORED RECORD
  logic [1:0] state;
  logic [1:0] run_class;
  logic [2:0] run_count;
  logic [1:0] hold;

  assign state     = record_in[1:0];
  assign run_class = record_in[3:2];
  assign run_count = record_in[6:4];
  assign hold      = record_in[8:7];

  // SLOT STROBES
  // Each lane registers its own copy of the head strobes, so that no strobe spreads over the whole column.
  // Synthesis would merge the twelve identical copies into one register, and keep stops it.
  logic [5:0] head_next;     // head copied this cycle
  logic       head_compare;  // head compared this cycle

  (* keep *)
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_next    <= '0;
      head_compare <= 1'b0;
    end else begin
      head_next    <= copy_ahead;
      head_compare <= compare_ahead;
    end
  end

  // HEAD COPY
  // The head of slot s is copied one cycle ahead, in word 15 + s, to keep the select out of the comparison.
  logic [10*HEADS-1:0] candidate_all;
  logic [2*HEADS-1:0]  candidate_count_all;
  logic [9:0]          copy_active;
  logic [9:0]          copy_candidate;
  logic [1:0]          copy_count;
  logic [9:0]          head_active;
  logic [9:0]          head_candidate;
  logic [1:0]          head_candidate_count;

  always_comb begin
    copy_active    = '0;
    copy_candidate = '0;
    copy_count     = '0;
    for (int k = 0; k < HEADS; k++) begin
      copy_active    = copy_active | ({10{head_next[k]}} & head_pointer[10*k +: 10]);
      copy_candidate = copy_candidate | ({10{head_next[k]}} & candidate_all[10*k +: 10]);
      copy_count     = copy_count | ({2{head_next[k]}} & candidate_count_all[2*k +: 2]);
    end
  end

  always_ff @(posedge rx_clk) begin
    head_active          <= copy_active;
    head_candidate       <= copy_candidate;
    head_candidate_count <= fresh ? 2'd0 : copy_count;
  end

  // COMPARISON
  // Word 16 + s compares H2 with the head copy and the record. Only the indications are registered, and
  // head_compare enters each of them last.
  logic [9:0] flipped;
  logic       i_inverted;
  logic       d_inverted;
  logic       norm_ready;
  logic       norm_point;
  logic       ndf_enable;
  logic       inc_ind;
  logic       dec_ind;
  logic       conc_ind;
  logic       run_eight_ndf;

  function automatic logic majority(input logic [4:0] bits);
    logic [2:0] ones;
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
    majority = (ones >= 3'd3);
  endfunction

  assign flipped       = pointer ^ head_active;
  assign i_inverted    = majority({flipped[9], flipped[7], flipped[5], flipped[3], flipped[1]});
  assign d_inverted    = majority({flipped[8], flipped[6], flipped[4], flipped[2], flipped[0]});
  assign norm_ready    = (state == STATE_NORM) & ndf_disabled;
  assign norm_point    = head_compare & norm_ready & (flipped == 10'd0);
  assign ndf_enable    = ndf_enabled & in_range;
  assign inc_ind       = head_compare & norm_ready & (hold == 2'd0) & i_inverted & ~d_inverted;
  assign dec_ind       = head_compare & norm_ready & (hold == 2'd0) & d_inverted & ~i_inverted;
  assign conc_ind      = ndf_enabled & (pointer == 10'h3FF);
  assign run_eight_ndf = (run_class == RUN_NDF) & (run_count == 3'd7);

  logic [9:0] compared_pointer;
  logic       compared_ais;
  logic       compared_ndf;
  logic       compared_settled;    // norm_point for a head, conc_ind otherwise
  logic       compared_new;        // NDF disabled, in range, not norm_point
  logic       compared_equal;      // equal to a counted candidate
  logic       compared_moved;      // differs from the active pointer
  logic [8:0] compared_record;
  logic [9:0] compared_active;
  logic [9:0] compared_candidate;
  logic [1:0] compared_count;

  always_ff @(posedge rx_clk) begin
    compared_pointer   <= pointer;
    compared_ais       <= ais_ind;
    compared_ndf       <= head_compare & ndf_enable;
    compared_settled   <= head_compare ? norm_point : conc_ind;
    compared_new       <= ndf_disabled & in_range & ~norm_point;
    compared_equal     <= (head_candidate_count != 2'd0) & (pointer == head_candidate);
    compared_moved     <= (flipped != 10'd0);
    compared_record    <= record_in[8:0];
    compared_active    <= head_active;
    compared_candidate <= head_candidate;
    compared_count     <= head_candidate_count;
  end

  // The events leave from the comparison, so their timing does not depend on the update. A head in LOP refuses
  // an NDF, because G.707 lets it leave LOP only on three equal new pointers or three AIS indications.
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_event <= 1'b0;
      dec_event <= 1'b0;
      ndf_event <= 1'b0;
    end else begin
      inc_event <= inc_ind;
      dec_event <= dec_ind;
      ndf_event <= head_compare & ndf_enable & ~run_eight_ndf & (state != STATE_LOP);
    end
  end

  // UPDATE
  // Word 17 + s. A head in the class none is in NORM, because norm_point, inc_ind and dec_ind all need NORM, so
  // every STS-1 of that class goes to NORM (CONC) and the update needs no head flag.
  logic [1:0] last_state;
  logic [1:0] last_class;
  logic [2:0] last_count;
  logic [1:0] last_hold;
  logic       new_point;
  logic [1:0] event_class;

  assign last_state = compared_record[1:0];
  assign last_class = compared_record[3:2];
  assign last_count = compared_record[6:4];
  assign last_hold  = compared_record[8:7];
  assign new_point  = compared_new & ~inc_event & ~dec_event;

  always_comb begin
    if (compared_ais) begin
      event_class = RUN_AIS;
    end else if (compared_ndf) begin
      event_class = RUN_NDF;
    end else if (~(compared_settled | inc_event | dec_event)) begin
      event_class = RUN_INV;
    end else begin
      event_class = RUN_NONE;
    end
  end

  // RUN COUNT
  // The count saturates at 7, so an eighth or later event of the same class reads as run_eight.
  logic       same_run;
  logic       run_three;
  logic       run_eight;
  logic [2:0] run_count_next;

  assign same_run  = (last_class == event_class);
  assign run_three = same_run & (last_count >= 3'd2);
  assign run_eight = same_run & (last_count == 3'd7);

  always_comb begin
    if (event_class == RUN_NONE) begin
      run_count_next = 3'd0;
    end else if (!same_run) begin
      run_count_next = 3'd1;
    end else if (last_count == 3'd7) begin
      run_count_next = 3'd7;
    end else begin
      run_count_next = last_count + 3'd1;
    end
  end

  // STATE UPDATE
  // A third equal new pointer needs a counted candidate, and only a head copy has one.
  logic [1:0] state_next;
  logic [1:0] hold_next;
  logic       load_pointer;
  logic       eq_three;

  assign eq_three     = new_point & compared_equal & (compared_count == 2'd2);
  assign load_pointer = ndf_event | eq_three;

  always_comb begin
    state_next = last_state;
    case (event_class)
      RUN_AIS: begin
        if (run_three) begin
          state_next = STATE_AIS;
        end
      end
      RUN_NDF: begin
        state_next = ndf_event ? STATE_NORM : STATE_LOP;
      end
      RUN_INV: begin
        if (eq_three) begin
          state_next = STATE_NORM;
        end else if (run_eight) begin
          state_next = STATE_LOP;
        end
      end
      default: begin
        state_next = STATE_NORM;
      end
    endcase
  end

  // Adjustments are refused while hold is nonzero, that is in the three frames after one.
  always_comb begin
    if (compared_ndf | inc_event | dec_event) begin
      hold_next = 2'd3;
    end else if (last_hold != 2'd0) begin
      hold_next = last_hold - 2'd1;
    end else begin
      hold_next = 2'd0;
    end
  end

  // The record register drives the write data, so the pair is written one cycle after the update.
  always_ff @(posedge rx_clk) begin
    record_out <= {1'b0, hold_next, run_count_next, event_class, state_next};
  end

  assign sts_ais = (record_out[1:0] == STATE_AIS);
  assign sts_lop = (record_out[1:0] == STATE_LOP);

  // JUSTIFICATION CODE
  // Code 11 marks a pointer in force that moved to a new value or a head that entered NORM, so the SPE
  // restarts the path at H3. An NDF that repeats the active pointer in NORM leaves the code at 00.
  logic       pointer_moved;
  logic [1:0] just_next;

  assign pointer_moved = load_pointer & ((last_state != STATE_NORM) | compared_moved);
  assign just_next     = pointer_moved ? 2'b11 : {dec_event, inc_event};

  // HEAD REGISTER UPDATE
  logic [9:0] active_next;
  logic [9:0] candidate_next;
  logic [1:0] candidate_count_next;

  always_comb begin
    if (load_pointer) begin
      active_next = compared_pointer;
    end else if (inc_event) begin
      active_next = (compared_active == POINTER_MAX) ? 10'd0 : compared_active + 10'd1;
    end else if (dec_event) begin
      active_next = (compared_active == 10'd0) ? POINTER_MAX : compared_active - 10'd1;
    end else begin
      active_next = compared_active;
    end
  end

  always_comb begin
    candidate_next       = compared_candidate;
    candidate_count_next = 2'd0;
    if (new_point & ~eq_three) begin
      candidate_next       = compared_pointer;
      candidate_count_next = compared_equal ? compared_count + 2'd1 : 2'd1;
    end
  end

  // Each head has its own gated clock, so the registers share one set of next values.
  for (genvar k = 0; k < HEADS; k++) begin : g_head
    logic       head_clk;
    logic [9:0] active;
    logic [9:0] candidate;
    logic [1:0] candidate_count;
    logic [1:0] just;

    clk_gate u_head_gate (
      .clk       (rx_clk),
      .enable    (head_update[k]),
      .test_mode (test_mode),
      .gclk      (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        active          <= '0;
        candidate       <= '0;
        candidate_count <= '0;
        just            <= '0;
      end else begin
        active          <= active_next;
        candidate       <= candidate_next;
        candidate_count <= candidate_count_next;
        just            <= just_next;
      end
    end

    assign head_pointer[10*k +: 10]      = active;
    assign head_just[2*k +: 2]           = just;
    assign candidate_all[10*k +: 10]     = candidate;
    assign candidate_count_all[2*k +: 2] = candidate_count;
  end

  if (HEADS < 6) begin : g_no_sixth
    assign head_pointer[59:50] = '0;
    assign head_just[11:10]    = '0;
  end

endmodule
