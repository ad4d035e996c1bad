// Pointer interpreter for the sixteen STS-1s of one byte lane.
module ptr_lane #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  line_byte,
  input  logic        h1_shift,      // row 3 words 0 to 31
  input  logic [5:0]  head_next,     // one-hot, decided next cycle
  input  logic [5:0]  head_slot,     // one-hot, decided this cycle
  input  logic        fresh,         // candidate counts not yet valid
  input  logic [9:0]  record_in,
  output logic [9:0]  record_out,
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

  // HEAD SELECTION
  // The head of slot s is copied one cycle ahead, in word 15 + s, to keep the select out of the decision.
  logic [10*HEADS-1:0] candidate_all;
  logic [2*HEADS-1:0]  candidate_count_all;
  logic                is_head;
  logic [9:0]          head_active;
  logic [9:0]          head_candidate;
  logic [1:0]          head_candidate_count;

  assign is_head = |head_slot[HEADS-1:0];

  always_ff @(posedge rx_clk) begin
    head_active          <= '0;
    head_candidate       <= '0;
    head_candidate_count <= '0;
    for (int k = 0; k < HEADS; k++) begin
      if (head_next[k]) begin
        head_active          <= head_pointer[10*k +: 10];
        head_candidate       <= candidate_all[10*k +: 10];
        head_candidate_count <= fresh ? 2'd0 : candidate_count_all[2*k +: 2];
      end
    end
  end

  // HEAD EVENTS
  logic [9:0] flipped;
  logic       i_inverted;
  logic       d_inverted;
  logic       in_norm;
  logic       norm_point;
  logic       ndf_enable;
  logic       inc_ind;
  logic       dec_ind;
  logic       new_point;
  logic       inv_point;
  logic       eq_candidate;

  function automatic logic majority(input logic [4:0] bits);
    logic [2:0] ones;
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
    majority = (ones >= 3'd3);
  endfunction

  assign flipped      = pointer ^ head_active;
  assign i_inverted   = majority({flipped[9], flipped[7], flipped[5], flipped[3], flipped[1]});
  assign d_inverted   = majority({flipped[8], flipped[6], flipped[4], flipped[2], flipped[0]});
  assign in_norm      = is_head & (state == STATE_NORM);
  assign norm_point   = in_norm & ndf_disabled & (flipped == 10'd0);
  assign ndf_enable   = ndf_enabled & in_range;
  assign inc_ind      = in_norm & ndf_disabled & i_inverted & ~d_inverted & (hold == 2'd0);
  assign dec_ind      = in_norm & ndf_disabled & d_inverted & ~i_inverted & (hold == 2'd0);
  assign new_point    = ndf_disabled & in_range & ~norm_point & ~inc_ind & ~dec_ind;
  assign inv_point    = ~(norm_point | ndf_enable | ais_ind | inc_ind | dec_ind);
  assign eq_candidate = (head_candidate_count != 2'd0) & (pointer == head_candidate);

  // CONCATENATION EVENTS
  logic conc_ind;

  assign conc_ind = ndf_enabled & (pointer == 10'h3FF);

  // RUN COUNT
  // The count saturates at 7, so an eighth or later event of the same class reads as run_eight.
  logic [1:0] event_class;
  logic       same_run;
  logic       run_three;
  logic       run_eight;
  logic [2:0] run_count_next;

  always_comb begin
    if (ais_ind) begin
      event_class = RUN_AIS;
    end else if (is_head & ndf_enable) begin
      event_class = RUN_NDF;
    end else if (is_head ? inv_point : ~conc_ind) begin
      event_class = RUN_INV;
    end else begin
      event_class = RUN_NONE;
    end
  end

  assign same_run  = (run_class == event_class);
  assign run_three = same_run & (run_count >= 3'd2);
  assign run_eight = same_run & (run_count == 3'd7);

  always_comb begin
    if (event_class == RUN_NONE) begin
      run_count_next = 3'd0;
    end else if (!same_run) begin
      run_count_next = 3'd1;
    end else if (run_count == 3'd7) begin
      run_count_next = 3'd7;
    end else begin
      run_count_next = run_count + 3'd1;
    end
  end

  // STATE UPDATE
  logic [1:0] state_next;
  logic [1:0] hold_next;
  logic       load_pointer;
  logic       ndf_accept;
  logic       eq_three;

  assign eq_three   = new_point & eq_candidate & (head_candidate_count == 2'd2);
  assign ndf_accept = (event_class == RUN_NDF) & ~run_eight;

  always_comb begin
    state_next   = state;
    load_pointer = 1'b0;
    if (is_head) begin
      case (event_class)
        RUN_AIS: begin
          if (run_three) begin
            state_next = STATE_AIS;
          end
        end
        RUN_NDF: begin
          if (run_eight) begin
            state_next = STATE_LOP;
          end else begin
            state_next   = STATE_NORM;
            load_pointer = 1'b1;
          end
        end
        RUN_INV: begin
          if (eq_three) begin
            state_next   = STATE_NORM;
            load_pointer = 1'b1;
          end else if (run_eight) begin
            state_next = STATE_LOP;
          end
        end
        default: begin
        end
      endcase
    end else begin
      case (event_class)
        RUN_AIS: begin
          if (run_three) begin
            state_next = STATE_AIS;
          end
        end
        RUN_INV: begin
          if (run_eight) begin
            state_next = STATE_LOP;
          end
        end
        default: begin
          state_next = STATE_NORM;
        end
      endcase
    end
  end

  // Adjustments are refused while hold is nonzero, that is in the three frames after one.
  always_comb begin
    if (is_head & (ndf_enable | inc_ind | dec_ind)) begin
      hold_next = 2'd3;
    end else if (hold != 2'd0) begin
      hold_next = hold - 2'd1;
    end else begin
      hold_next = 2'd0;
    end
  end

  assign record_out = {1'b0, hold_next, run_count_next, event_class, state_next};
  assign sts_ais    = (state_next == STATE_AIS);
  assign sts_lop    = (state_next == STATE_LOP);

  // JUSTIFICATION CODE
  // Code 11 marks a pointer in force that moved to a new value or a head that entered NORM, so the SPE
  // restarts the path at H3. An NDF that repeats the active pointer in NORM leaves the code at 00.
  logic       pointer_moved;
  logic [1:0] just_next;

  assign pointer_moved = load_pointer & ((state != STATE_NORM) | (flipped != 10'd0));
  assign just_next     = pointer_moved ? 2'b11 : {dec_ind, inc_ind};

  // HEAD REGISTER UPDATE
  logic [9:0] active_next;
  logic [9:0] candidate_next;
  logic [1:0] candidate_count_next;

  always_comb begin
    if (load_pointer) begin
      active_next = pointer;
    end else if (inc_ind) begin
      active_next = (head_active == POINTER_MAX) ? 10'd0 : head_active + 10'd1;
    end else if (dec_ind) begin
      active_next = (head_active == 10'd0) ? POINTER_MAX : head_active - 10'd1;
    end else begin
      active_next = head_active;
    end
  end

  always_comb begin
    candidate_next       = head_candidate;
    candidate_count_next = 2'd0;
    if (new_point & ~eq_three) begin
      candidate_next       = pointer;
      candidate_count_next = eq_candidate ? head_candidate_count + 2'd1 : 2'd1;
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
      .enable    (head_slot[k]),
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

  // EVENTS
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_event <= 1'b0;
      dec_event <= 1'b0;
      ndf_event <= 1'b0;
    end else begin
      inc_event <= inc_ind;
      dec_event <= dec_ind;
      ndf_event <= ndf_accept;
    end
  end

endmodule
