// B2 check, one BIP-8 per STS-1 outside the regenerator section overhead, checked in row 4 of the next frame.
module frm_b2 (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [95:0] line_data,
  input  logic [3:0]  line_row,
  input  logic [10:0] line_col,
  input  logic        line_inframe,
  input  logic        frame_whole,
  output logic [6:0]  b2_errors
);

  function automatic logic [3:0] popcount(input logic [7:0] bits);
    popcount = '0;
    for (int i = 0; i < 8; i++) begin
      popcount = popcount + {3'b000, bits[i]};
    end
  endfunction

  logic [3:0] slot;
  logic       in_window;    // rows 0 to 2 from word 48, rows 3 to 8
  logic       window_first; // row 0 words 48 to 63 start a new sum
  logic       frame_first;  // row 0 word 0
  logic       at_b2;        // row 4 words 0 to 15

  assign slot      = line_col[3:0];
  assign in_window = line_row >= 4'd3 || line_col >= 11'd48;

  // POSITION FLAGS
  // Decoded one word ahead, so the wide selects of the slot sums, the snapshot
  // and the compare are driven by flops. This relies on the counters stepping
  // one word a cycle. Their only jump is a relock to row 0 word 17 while out of
  // frame, and a stray flag after it at most disturbs the snapshot, which is
  // copied again at row 0 word 0 before its next compare. The reset values are
  // those of row 0 word 0.
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_first <= 1'b0;
      frame_first  <= 1'b1;
      at_b2        <= 1'b0;
    end else begin
      window_first <= line_row == 4'd0 && line_col >= 11'd47 && line_col < 11'd63;
      frame_first  <= line_row == 4'd8 && line_col == 11'd1439;
      at_b2        <= (line_row == 4'd3 && line_col == 11'd1439) || (line_row == 4'd4 && line_col < 11'd15);
    end
  end

  // SLOT SUMS
  // Slot s holds the 12 STS-1s 12s to 12s+11, lane l at [95-8l -: 8]. Each bank
  // is clocked only in its own word slot of the window.
  logic [95:0] slot_sum [16];
  logic [15:0] slot_clock;

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic [95:0] sum;

    clk_gate u_gate (
      .clk       (rx_clk),
      .enable    (in_window && slot == 4'(s)),
      .test_mode (test_mode),
      .gclk      (slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      sum <= window_first ? line_data : sum ^ line_data;
    end

    assign slot_sum[s] = sum;
  end

  // SNAPSHOT
  // The sums of the next frame restart in row 0 word 48, before its B2 bytes
  // arrive in row 4, so the finished sums are copied at row 0 word 0 and held
  // until then. In row 4 words 0 to 15 the banks shift down by one bank a
  // cycle, so the compare reads bank 0 only. Bank 15 takes its slot sum on
  // every shift because nothing reads it before the next copy.
  logic [95:0] snapshot [16];
  logic        snapshot_clock;

  clk_gate u_snapshot_gate (
    .clk       (rx_clk),
    .enable    (frame_first || at_b2),
    .test_mode (test_mode),
    .gclk      (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    for (int s = 0; s < 15; s++) begin
      snapshot[s] <= frame_first ? slot_sum[s] : snapshot[s+1];
    end
    snapshot[15] <= slot_sum[15];
  end

  // COMPARE AND COUNT
  logic [95:0] difference;
  logic [3:0]  lane_count [12];
  logic [4:0]  group_count [4];

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      for (int lane = 0; lane < 12; lane++) begin
        lane_count[lane] <= '0;
      end
      for (int group = 0; group < 4; group++) begin
        group_count[group] <= '0;
      end
      b2_errors <= '0;
    end else begin
      difference <= (at_b2 && line_inframe && frame_whole) ? snapshot[0] ^ line_data : '0;
      for (int lane = 0; lane < 12; lane++) begin
        lane_count[lane] <= popcount(difference[95-8*lane -: 8]);
      end
      for (int group = 0; group < 4; group++) begin
        group_count[group] <= 5'(lane_count[3*group]) + 5'(lane_count[3*group+1]) + 5'(lane_count[3*group+2]);
      end
      b2_errors <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2]) + 7'(group_count[3]);
    end
  end

endmodule
