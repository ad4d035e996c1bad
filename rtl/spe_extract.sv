// VC-4 tracking, B3 and H4 checks and payload output for the 16 paths of one lane group.
module spe_extract #(
  parameter int GROUP = 0
) (
  input  logic         rx_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [95:0]  line_data,
  input  logic [3:0]   line_row,
  input  logic [10:0]  line_col,
  input  logic         line_inframe,
  input  logic [639:0] ptr_value,
  input  logic [127:0] ptr_just,
  input  logic [63:0]  ptr_valid,
  output logic [2:0]   pl_valid,       // local lane t is line lane GROUP + 4t
  output logic [23:0]  pl_data,        // [8t +: 8]
  output logic [17:0]  pl_member,      // [6t +: 6]
  output logic [35:0]  pl_index,       // [12t +: 12]
  output logic [35:0]  pl_mfi,         // [12t +: 12]
  output logic [127:0] spe_sq,         // path 4q + GROUP at [8q +: 8]
  output logic [15:0]  spe_sq_valid,
  output logic [15:0]  spe_mfi_valid,
  output logic [15:0]  spe_path_ok,
  output logic [4:0]   b3_errors,
  output logic         mfi_errors
);

  localparam int LANES = 3;
  localparam int PATHS = 16;
  localparam logic [1:0] INCREMENT = 2'b01;
  localparam logic [1:0] DECREMENT = 2'b10;
  localparam logic [1:0] NEW_POINTER = 2'b11;

  typedef struct packed {
    logic        tracking;
    logic [3:0]  row;              // VC-4 row 0..8
    logic [6:0]  triple;           // VC-4 column div 3, 0..86
    logic [7:0]  parity;           // BIP-8 of this VC-4 so far
    logic [7:0]  parity_previous;  // BIP-8 of the previous VC-4
    logic [11:0] mfi;
    logic        mfi_seen;
    logic        mfi2_high;        // MFI2[7:4] taken from an H4 with no mismatch since
    logic        mfi_valid;
    logic        resume;           // MFI kept across a new pointer, path waits for its next H4
    logic        sq_valid;
  } path_state_t;

  function automatic logic [3:0] ones(input logic [7:0] value);
    ones = 4'd0;
    for (int b = 0; b < 8; b++) begin
      ones = ones + {3'd0, value[b]};
    end
  endfunction

  // INPUT STAGE

  logic [3:0] slot;
  logic [6:0] column_group;
  logic [9:0] row_start;
  logic [9:0] pointer_position;
  logic       h3_column;

  assign slot = line_col[3:0];
  assign column_group = line_col[10:4];
  assign h3_column = (line_row == 4'd3) && (column_group == 7'd2);

  // Pointer units (three path bytes) from the first byte after H3 to column group 3 of each row.
  always_comb begin
    case (line_row)
      4'd3:    row_start = 10'd0;
      4'd4:    row_start = 10'd87;
      4'd5:    row_start = 10'd174;
      4'd6:    row_start = 10'd261;
      4'd7:    row_start = 10'd348;
      4'd8:    row_start = 10'd435;
      4'd0:    row_start = 10'd522;
      4'd1:    row_start = 10'd609;
      4'd2:    row_start = 10'd696;
      default: row_start = 10'd0;
    endcase
  end

  // H3 bytes sit three bytes before offset 0, which is pointer 782 modulo 783.
  always_comb begin
    pointer_position = row_start + {3'd0, column_group} - 10'd3;
    if (h3_column) begin
      pointer_position = 10'd782;
    end
  end

  logic                   in_valid;
  logic [LANES-1:0][3:0]  in_path;
  logic [LANES-1:0][1:0]  in_column;      // which STS-1 of the path, 0..2
  logic [LANES-1:0][7:0]  in_byte;
  logic [9:0]             in_position;
  logic                   in_overhead;
  logic                   in_h3;
  logic                   in_stuff;

  logic [LANES-1:0][3:0]  lane_path;
  logic [LANES-1:0][1:0]  lane_column;

  // Lane GROUP + 4t of slot s carries STS-1 12s + GROUP + 4t, which is path 4q + GROUP with q = 3s + t mod 16.
  for (genvar t = 0; t < LANES; t++) begin : g_lane_map
    logic [7:0] sts;
    assign sts = {slot, 3'd0} + {1'b0, slot, 2'd0} + 8'(GROUP + 4 * t);
    assign lane_path[t] = 4'({slot, 1'b0} + slot + 4'(t));
    assign lane_column[t] = sts[7:6];
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_path     <= '0;
      in_column   <= '0;
      in_position <= '0;
      in_overhead <= 1'b1;
      in_h3       <= 1'b0;
      in_stuff    <= 1'b0;
    end else begin
      in_valid    <= line_inframe;
      in_path     <= lane_path;
      in_column   <= lane_column;
      in_position <= pointer_position;
      in_overhead <= column_group < 7'd3;
      in_h3       <= h3_column;
      in_stuff    <= (line_row == 4'd3) && (column_group == 7'd3);
    end
  end

  for (genvar t = 0; t < LANES; t++) begin : g_in_byte
    always_ff @(posedge rx_clk) begin
      in_byte[t] <= line_data[95 - 8 * (GROUP + 4 * t) -: 8];
    end
  end

  // POINTER STAGE

  logic [9:0] path_pointer [PATHS];
  logic [1:0] path_just [PATHS];
  logic [PATHS-1:0] path_valid;

  for (genvar q = 0; q < PATHS; q++) begin : g_path_select
    assign path_pointer[q] = ptr_value[10 * (4 * q + GROUP) +: 10];
    assign path_just[q] = ptr_just[2 * (4 * q + GROUP) +: 2];
    assign path_valid[q] = ptr_valid[4 * q + GROUP];
  end

  logic [LANES-1:0]       pre_live;
  logic [LANES-1:0]       pre_data;
  logic [LANES-1:0]       pre_hit;
  logic [LANES-1:0]       pre_restart;
  logic [LANES-1:0][3:0]  pre_path;
  logic [LANES-1:0][1:0]  pre_column;
  logic [LANES-1:0][7:0]  pre_byte;

  for (genvar t = 0; t < LANES; t++) begin : g_pointer
    logic [9:0] pointer;
    logic [1:0] just;
    logic       live;
    logic       data;

    assign pointer = path_pointer[in_path[t]];
    assign just = path_just[in_path[t]];
    assign live = in_valid && path_valid[in_path[t]];

    // Decrement: the H3 bytes carry data. Increment: the three bytes after H3 are stuff.
    always_comb begin
      if (in_h3) begin
        data = live && (just == DECREMENT);
      end else begin
        data = live && !in_overhead && !(in_stuff && (just == INCREMENT));
      end
    end

    always_ff @(posedge rx_clk or negedge rst_n) begin
      if (!rst_n) begin
        pre_live[t]    <= 1'b0;
        pre_data[t]    <= 1'b0;
        pre_hit[t]     <= 1'b0;
        pre_restart[t] <= 1'b0;
        pre_path[t]    <= 4'(t);
        pre_column[t]  <= '0;
      end else begin
        pre_live[t]    <= live;
        pre_data[t]    <= data;
        pre_hit[t]     <= data && (in_column[t] == 2'd0) && (pointer == in_position);
        pre_restart[t] <= live && in_h3 && (in_column[t] == 2'd0) && (just == NEW_POINTER);
        pre_path[t]    <= in_path[t];
        pre_column[t]  <= in_column[t];
      end
    end

    always_ff @(posedge rx_clk) begin
      pre_byte[t] <= in_byte[t];
    end
  end

  // STATE RING

  // The path state circulates in a ring that moves three entries a cycle. Entry i holds the path
  // that lane i serves in this cycle, so lanes 0 to 2 read entries 0 to 2 and their updates enter
  // at entries 13 to 15, which come back to the lanes exactly when the path's next byte arrives.
  // This needs no read or write muxes and no bypass. The ring follows the slot only by counting,
  // so line_col must advance by one every cycle while line_inframe is high; a reframe passes
  // through at least six cycles out of frame, which clear every entry.
  path_state_t [PATHS-1:0] ring;
  path_state_t [LANES-1:0] lane_next;
  logic [LANES-1:0]        lane_sq_high;
  logic [LANES-1:0]        lane_sq_low;
  logic [LANES-1:0]        lane_payload;
  logic [LANES-1:0]        lane_mfi_error;
  logic [LANES-1:0][3:0]   lane_b3_errors;
  logic [LANES-1:0][11:0]  lane_index;
  logic [LANES-1:0][11:0]  lane_mfi;

  for (genvar t = 0; t < LANES; t++) begin : g_update
    path_state_t current;
    path_state_t next_state;
    logic        sq_high;
    logic        sq_low;
    logic        mfi_error;
    logic [3:0]  b3_count;
    logic        at_start;
    logic        moved;
    logic        counted;
    logic [3:0]  row_here;
    logic [6:0]  triple_here;
    logic        poh;
    logic [7:0]  byte_value;
    logic        mfi_match;
    logic        mfi2_wrong;
    logic [8:0]  column_offset;

    assign current = ring[t];
    assign byte_value = pre_byte[t];

    // Position checks
    assign at_start = current.tracking && (current.row == 4'd0) && (current.triple == 7'd0) && (pre_column[t] == 2'd0);
    assign moved = pre_data[t] && current.tracking && (pre_hit[t] != at_start);
    assign counted = pre_data[t] && (pre_hit[t] || (current.tracking && !at_start));
    assign row_here = pre_hit[t] ? 4'd0 : current.row;
    assign triple_here = pre_hit[t] ? 7'd0 : current.triple;
    assign poh = counted && (triple_here == 7'd0) && (pre_column[t] == 2'd0);

    // H4 multiframe checks
    assign mfi_match = current.mfi_seen && (byte_value[3:0] == current.mfi[3:0]);
    assign mfi2_wrong = (current.mfi_valid || current.resume)
                        && (((byte_value[3:0] == 4'd0) && (byte_value[7:4] != current.mfi[11:8]))
                            || ((byte_value[3:0] == 4'd1) && (byte_value[7:4] != current.mfi[7:4])));

    always_comb begin
      next_state = current;
      sq_high = 1'b0;
      sq_low = 1'b0;
      mfi_error = 1'b0;
      b3_count = 4'd0;

      if (!pre_live[t]) begin
        next_state = '0;
      end else begin
        // New pointer: stop at the head H3 byte and wait for the new J1. A valid path keeps its MFI, because
        // the multiframe count runs on across the move, and is back at the first H4 that matches.
        if (pre_restart[t]) begin
          next_state.tracking = 1'b0;
          next_state.mfi_valid = 1'b0;
          next_state.resume = current.resume || current.mfi_valid;
          if (!current.resume && !current.mfi_valid) begin
            next_state.mfi_seen = 1'b0;
            next_state.mfi2_high = 1'b0;
          end
        end

        // J1 away from the count, a move the pointer group did not flag
        if (moved) begin
          next_state.tracking = 1'b0;
          next_state.mfi_seen = 1'b0;
          next_state.mfi2_high = 1'b0;
          next_state.mfi_valid = 1'b0;
          next_state.resume = 1'b0;
        end

        if (counted) begin
          next_state.tracking = 1'b1;

          // B3 parity
          if (pre_hit[t]) begin
            next_state.parity = byte_value;
            next_state.parity_previous = current.parity;
            next_state.mfi = current.mfi + 12'd1;
          end else begin
            next_state.parity = current.parity ^ byte_value;
          end

          // The VC-4 cut short by a new pointer has no valid B3.
          if (poh && (row_here == 4'd1) && current.mfi_seen && !current.resume) begin
            b3_count = ones(current.parity_previous ^ byte_value);
          end

          // Row and column counters
          next_state.row = row_here;
          next_state.triple = triple_here;
          if (pre_column[t] == 2'd2) begin
            if (triple_here == 7'd86) begin
              next_state.triple = 7'd0;
              next_state.row = (row_here == 4'd8) ? 4'd0 : row_here + 4'd1;
            end else begin
              next_state.triple = triple_here + 7'd1;
            end
          end

          // H4
          if (poh && (row_here == 4'd5)) begin
            mfi_error = current.mfi_valid && (!mfi_match || mfi2_wrong);
            next_state.mfi[3:0] = byte_value[3:0];
            if (byte_value[3:0] == 4'd0) begin
              next_state.mfi[11:8] = byte_value[7:4];
            end
            if (byte_value[3:0] == 4'd1) begin
              next_state.mfi[7:4] = byte_value[7:4];
            end
            next_state.mfi_seen = 1'b1;
            next_state.mfi2_high = mfi_match && !mfi2_wrong && (current.mfi2_high || (byte_value[3:0] == 4'd0));
            next_state.mfi_valid = mfi_match && !mfi2_wrong
                                     && (current.mfi_valid || current.resume
                                         || ((byte_value[3:0] == 4'd1) && current.mfi2_high));
            next_state.resume = 1'b0;
            sq_high = (byte_value[3:0] == 4'd14) && (mfi_match || !current.sq_valid);
            sq_low = (byte_value[3:0] == 4'd15) && mfi_match;
            if (sq_low) begin
              next_state.sq_valid = 1'b1;
            end
          end
        end
      end
    end

    assign lane_next[t] = next_state;
    assign lane_sq_high[t] = sq_high;
    assign lane_sq_low[t] = sq_low;
    assign lane_mfi_error[t] = mfi_error;
    assign lane_b3_errors[t] = b3_count;

    // Payload byte index, 260 * row + column - 1, where 260 * row needs no adder.
    assign column_offset = {current.triple, 1'b0} + {2'd0, current.triple} + {7'd0, pre_column[t]} - 9'd1;
    assign lane_index[t] = {current.row, 2'd0, current.row, 2'd0} + {3'd0, column_offset};
    assign lane_payload[t] = counted && !poh && current.mfi_valid;
    assign lane_mfi[t] = current.mfi;
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring <= {lane_next, ring[PATHS-1:LANES]};
    end
  end

  // STATUS BANK

  // Status of each path, written whenever a lane serves the path
  for (genvar q = 0; q < PATHS; q++) begin : g_status
    logic       enable;
    logic       clock;
    logic       next_mfi_valid;
    logic       next_sq_valid;
    logic       sq_high;
    logic       sq_low;
    logic [3:0] sq_nibble;
    logic       mfi_valid;
    logic       sq_valid;
    logic [7:0] sq;

    assign enable = (pre_path[0] == 4'(q)) || (pre_path[1] == 4'(q)) || (pre_path[2] == 4'(q));

    always_comb begin
      if (pre_path[0] == 4'(q)) begin
        next_mfi_valid = lane_next[0].mfi_valid;
        next_sq_valid = lane_next[0].sq_valid;
        sq_high = lane_sq_high[0];
        sq_low = lane_sq_low[0];
        sq_nibble = pre_byte[0][7:4];
      end else if (pre_path[1] == 4'(q)) begin
        next_mfi_valid = lane_next[1].mfi_valid;
        next_sq_valid = lane_next[1].sq_valid;
        sq_high = lane_sq_high[1];
        sq_low = lane_sq_low[1];
        sq_nibble = pre_byte[1][7:4];
      end else begin
        next_mfi_valid = lane_next[2].mfi_valid;
        next_sq_valid = lane_next[2].sq_valid;
        sq_high = lane_sq_high[2];
        sq_low = lane_sq_low[2];
        sq_nibble = pre_byte[2][7:4];
      end
    end

    clk_gate u_gate (
      .clk       (rx_clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gclk      (clock)
    );

    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        mfi_valid <= 1'b0;
        sq_valid  <= 1'b0;
        sq        <= '0;
      end else begin
        mfi_valid <= next_mfi_valid;
        sq_valid  <= next_sq_valid;
        if (sq_high) begin
          sq[7:4] <= sq_nibble;
        end
        if (sq_low) begin
          sq[3:0] <= sq_nibble;
        end
      end
    end

    assign spe_sq[8 * q +: 8] = sq;
    assign spe_sq_valid[q] = sq_valid;
    assign spe_mfi_valid[q] = mfi_valid;
    assign spe_path_ok[q] = mfi_valid && path_valid[q];
  end

  // OUTPUT STAGE

  for (genvar t = 0; t < LANES; t++) begin : g_output
    always_ff @(posedge rx_clk or negedge rst_n) begin
      if (!rst_n) begin
        pl_valid[t] <= 1'b0;
      end else begin
        pl_valid[t] <= lane_payload[t];
      end
    end

    always_ff @(posedge rx_clk) begin
      pl_data[8 * t +: 8]    <= pre_byte[t];
      pl_member[6 * t +: 6]  <= {pre_path[t], 2'(GROUP)};
      pl_index[12 * t +: 12] <= lane_index[t];
      pl_mfi[12 * t +: 12]   <= lane_mfi[t];
    end
  end

  // ERROR COUNTS
  logic [LANES-1:0][3:0] b3_lane;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      b3_lane    <= '0;
      b3_errors  <= '0;
      mfi_errors <= 1'b0;
    end else begin
      b3_lane    <= lane_b3_errors;
      b3_errors  <= {1'b0, b3_lane[0]} + {1'b0, b3_lane[1]} + {1'b0, b3_lane[2]};
      mfi_errors <= |lane_mfi_error;
    end
  end

endmodule
