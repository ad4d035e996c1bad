// OC-192 transmitter model carrying 64 STS-3c paths with VCAT payload.
module oc192_source
  import bench_pkg::*;
(
  input  logic        rx_clk,
  output logic [95:0] rx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // LINE CONTROL
  int offset = 0;                            // bit offset of the line word in rx_data
  int framing_error_frames = 0;              // frames left with errored A1/A2 words 15 and 16
  int blank_framing_frames = 0;              // frames left with no A1/A2 at all

  // PATH CONTROL
  int pointer[PATHS];                        // pointer in force
  int mfi_base[PATHS];                       // MFI of the VC-4 whose J1 lies in pointer frame 0
  pointer_action_t action[PATHS];            // applied in the next row 3, then cleared
  int new_pointer[PATHS];
  bit invalid_pointer[PATHS];
  bit ais[PATHS];
  bit ais_pointer[STS1S];                    // H1 and H2 of one STS-1 all ones, its payload untouched
  bit concatenation_error[PATHS];

  // ERROR INJECTION, ONE SHOT
  logic [7:0] b1_error = '0;
  logic [7:0] b2_error[STS1S];
  logic [7:0] b3_error[PATHS];
  bit mfi_error[PATHS];
  typedef struct packed {
    logic [3:0]  row;
    logic [10:0] word;
    logic [95:0] mask;
  } line_error_t;
  line_error_t line_errors[$];               // bit errors in the line, each applied once

  // POSITION
  // The source starts 40 words before frame 0 so that the first A1/A2 follows reset release.
  int frame = -1;
  int row = 8;
  int word = WORDS_PER_ROW - 40;
  int pointer_frame = -1;
  longint word_count = 0;
  int position[PATHS];                       // latest C-4 position sent per path
  event row_start;                           // row and frame have moved to a new row

  // EXPECTED LOOPBACK
  logic [95:0] expected_line[16];            // descrambled line word by word count
  bit expected_frame_start[16];

  // PER-PATH AND PER-STS-1 STATE
  int justification[PATHS];                  // 0 none, 1 increment, 2 decrement in this pointer frame
  int j1_offset[PATHS];
  logic [15:0] h1h2[PATHS];
  logic [7:0] b3_sum[PATHS];
  logic [7:0] b3_value[PATHS];
  logic [7:0] b2_sum[STS1S];                 // all but rows 0 to 2 words 0 to 47
  logic [7:0] b2_value[STS1S];
  logic [7:0] b1_sum = '0;
  logic [7:0] b1_value = '0;
  logic [95:0] keystream[WORDS_PER_FRAME];
  logic [95:0] previous_line = '0;

  // KEYSTREAM
  // The scrambler sequence repeats every 127 bits, so each word is a slice of three periods.
  initial begin
    logic [6:0] state;
    logic [380:0] periods;
    int start;
    state = 7'h7F;
    for (int b = 380; b >= 0; b--) begin
      periods[b] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int w = 0; w < 48; w++) begin
      keystream[w] = '0;
    end
    for (int w = 48; w < WORDS_PER_FRAME; w++) begin
      start = ((w - 48) * 96) % 127;
      keystream[w] = periods[380 - start -: 96];
    end
    for (int p = 0; p < PATHS; p++) begin
      pointer[p] = 0;
      mfi_base[p] = 0;
      action[p] = ACTION_NONE;
      new_pointer[p] = 0;
      invalid_pointer[p] = 0;
      ais[p] = 0;
      concatenation_error[p] = 0;
      b3_error[p] = '0;
      mfi_error[p] = 0;
      position[p] = 0;
      justification[p] = 0;
      j1_offset[p] = 0;
      h1h2[p] = '0;
      b3_sum[p] = '0;
      b3_value[p] = '0;
    end
    for (int j = 0; j < STS1S; j++) begin
      ais_pointer[j] = 0;
      b2_error[j] = '0;
      b2_sum[j] = '0;
      b2_value[j] = '0;
    end
  end

  // LINE ERROR
  // Flips bit b (7 is the first on the line) of byte lane l in the next word at row r, word w.
  function automatic void add_line_error(input int r, input int w, input int l, input int b);
    line_error_t entry;
    entry.row = 4'(r);
    entry.word = 11'(w);
    entry.mask = 96'h1 << (95 - 8 * l - (7 - b));
    line_errors.push_back(entry);
  endfunction

  // FRAME RESTART
  // The next word is row 0 word 0, so an A1/A2 boundary follows at once. Parity sums and the
  // multiframe are not kept across the jump.
  function automatic void restart_frame();
    row = 0;
    word = 0;
  endfunction

  // INVALID POINTER
  // An offset above 782 that inverts at most two I bits and two D bits of the pointer in force,
  // so that the majority vote reads neither an increment nor a decrement.
  function automatic logic [9:0] invalid_value(input int current);
    logic [9:0] flips;
    for (int value = 783; value < 1024; value++) begin
      flips = 10'(value) ^ 10'(current);
      if ($countones(flips & 10'b10_1010_1010) <= 2 && $countones(flips & 10'b01_0101_0101) <= 2) begin
        return 10'(value);
      end
    end
    return 10'd1023;
  endfunction

  // POINTER FRAME START
  // Called at row 3 word 0: the new pointer governs the H3 bytes and everything after them.
  function automatic void start_pointer_frame();
    pointer_frame++;
    for (int p = 0; p < PATHS; p++) begin
      logic [9:0] value;
      value = 10'(pointer[p]);
      justification[p] = 0;
      case (action[p])
        ACTION_INCREMENT: begin
          h1h2[p] = {4'b0110, 2'b10, value ^ 10'b10_1010_1010};
          pointer[p] = (pointer[p] + 1) % 783;
          justification[p] = 1;
        end
        ACTION_DECREMENT: begin
          h1h2[p] = {4'b0110, 2'b10, value ^ 10'b01_0101_0101};
          pointer[p] = (pointer[p] + 782) % 783;
          justification[p] = 2;
        end
        ACTION_NEW_POINTER: begin
          pointer[p] = new_pointer[p];
          h1h2[p] = {4'b1001, 2'b10, 10'(new_pointer[p])};
        end
        default: begin
          h1h2[p] = {4'b0110, 2'b10, value};
        end
      endcase
      action[p] = ACTION_NONE;
      if (invalid_pointer[p]) begin
        h1h2[p] = {4'b0110, 2'b10, invalid_value(pointer[p])};
      end
      if (ais[p]) begin
        h1h2[p] = 16'hFFFF;
      end
      j1_offset[p] = 3 * pointer[p];
    end
  endfunction

  // VC-4 BYTE
  // Byte of a path at offset o from the first byte after H3. Returns 0 for stuff and unused H3 bytes.
  function automatic bit vc4_byte(input int p, input int o, output logic [7:0] value);
    int v;
    int vc4;
    int mfi;
    int column;
    int vc_row;
    if (justification[p] == 1 && o >= 0 && o < 3) begin
      return 0;
    end
    if (o < 0 && justification[p] != 2) begin
      return 0;
    end
    v = o - j1_offset[p];
    if (v < 0) begin
      v += VC4_BYTES;
    end
    vc4 = (o >= j1_offset[p]) ? pointer_frame : pointer_frame - 1;
    mfi = (mfi_base[p] + vc4) & 12'hFFF;
    column = v % 261;
    vc_row = v / 261;
    if (v == 0) begin
      b3_value[p] = b3_sum[p];
      b3_sum[p] = '0;
    end
    if (ais[p]) begin
      value = 8'hFF;
    end else if (column != 0) begin
      position[p] = C4_BYTES * mfi + 260 * vc_row + column - 1;
      if (member_enable[p] && position[p] > group_position[member_group[p]]) begin
        group_position[member_group[p]] = position[p];
      end
      value = payload_byte(member_group[p], member_sq[p], position[p]);
    end else begin
      case (vc_row)
        1: begin
          value = b3_value[p] ^ b3_error[p];
          b3_error[p] = '0;
        end
        2: value = 8'h1B;
        5: begin
          logic [3:0] mfi1;
          logic [3:0] upper;
          mfi1 = 4'(mfi);
          case (mfi1)
            4'd0: upper = 4'(mfi >> 8);
            4'd1: upper = 4'(mfi >> 4);
            4'd14: upper = 4'(member_sq[p] >> 4);
            4'd15: upper = 4'(member_sq[p]);
            default: upper = 4'd0;
          endcase
          if (mfi_error[p]) begin
            mfi1 = mfi1 + 4'd5;
            mfi_error[p] = 0;
          end
          value = {upper, mfi1};
        end
        default: value = 8'h00;
      endcase
    end
    b3_sum[p] ^= value;
    return 1;
  endfunction

  // UNSCRAMBLED BYTE OF THE LINE
  function automatic logic [7:0] line_byte(input int lane);
    int j;
    int p;
    int which;
    int k;
    int path_column;
    int o;
    logic [7:0] value;
    j = 12 * (word % 16) + lane;
    p = j % 64;
    which = j / 64;
    k = word / 16;
    path_column = 3 * k + which;
    value = 8'h00;
    if (k < 3) begin
      if (row == 0) begin
        case (k)
          0: value = 8'hF6;
          1: value = 8'h28;
          default: value = (j == 0) ? 8'h01 : 8'hCC;
        endcase
        if (blank_framing_frames > 0 && k < 2) begin
          value = 8'h00;
        end
        if (framing_error_frames > 0 && (word == 15 || word == 16)) begin
          value = 8'h00;
        end
      end else if (row == 1 && word == 0 && lane == 0) begin
        value = b1_value ^ b1_error;
        b1_error = '0;
      end else if (row == 3 && k < 2) begin
        if (which == 0) begin
          value = (k == 0) ? h1h2[p][15:8] : h1h2[p][7:0];
        end else if (ais[p]) begin
          value = 8'hFF;
        end else if (concatenation_error[p]) begin
          value = (k == 0) ? h1h2[p][15:8] : h1h2[p][7:0];
        end else begin
          value = (k == 0) ? 8'h93 : 8'hFF;
        end
        if (ais_pointer[j]) begin
          value = 8'hFF;
        end
      end else if (row == 3) begin
        if (!vc4_byte(p, path_column - 9, value)) begin
          value = ais[p] ? 8'hFF : 8'h00;
        end
      end else if (row == 4 && k == 0) begin
        value = b2_value[j] ^ b2_error[j];
        b2_error[j] = '0;
      end
    end else begin
      o = (row >= 3) ? (row - 3) * 261 + path_column - 9 : (row + 6) * 261 + path_column - 9;
      if (!vc4_byte(p, o, value)) begin
        value = ais[p] ? 8'hFF : 8'h00;
      end
    end
    if (row >= 3 || k >= 3) begin
      b2_sum[j] ^= value;
    end
    return value;
  endfunction

  // WORD GENERATION
  // Internal state uses blocking assignments. What the checkers read moves with the clock edge.
  always @(posedge rx_clk) begin
    logic [95:0] plain;
    logic [95:0] line;
    logic [191:0] pair;
    logic [7:0] fold;

    if (row == 0 && word == 0) begin
      b1_value = b1_sum;
      b1_sum = '0;
      for (int j = 0; j < STS1S; j++) begin
        b2_value[j] = b2_sum[j];
        b2_sum[j] = '0;
      end
    end
    if (row == 3 && word == 0) begin
      start_pointer_frame();
    end

    for (int lane = 0; lane < 12; lane++) begin
      plain[95 - 8 * lane -: 8] = line_byte(lane);
    end
    line = plain ^ keystream[row * WORDS_PER_ROW + word];
    fold = '0;
    for (int lane = 0; lane < 12; lane++) begin
      fold ^= line[95 - 8 * lane -: 8];
    end
    b1_sum ^= fold;

    // Line errors are added after the parity sums, as a fault on the fibre would be.
    for (int e = line_errors.size() - 1; e >= 0; e--) begin
      if (int'(line_errors[e].row) == row && int'(line_errors[e].word) == word) begin
        line = line ^ line_errors[e].mask;
        line_errors.delete(e);
      end
    end

    expected_line[4'(word_count)] <= line ^ keystream[row * WORDS_PER_ROW + word];
    expected_frame_start[4'(word_count)] <= (row == 0 && word == 0);
    pair = {previous_line, line};
    rx_data <= pair[offset +: 96];
    previous_line = line;
    word_count <= word_count + 1;

    if (word == WORDS_PER_ROW - 1) begin
      word = 0;
      if (row == ROWS - 1) begin
        row = 0;
        frame = frame + 1;
        if (framing_error_frames > 0) begin
          framing_error_frames = framing_error_frames - 1;
        end
        if (blank_framing_frames > 0) begin
          blank_framing_frames = blank_framing_frames - 1;
        end
      end else begin
        row = row + 1;
      end
      -> row_start;
    end else begin
      word = word + 1;
    end
  end

endmodule
