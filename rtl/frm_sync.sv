// Frame alignment state machine, loss of frame and the row and column counters of line_data.
module frm_sync (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        hunt_found,
  input  logic [6:0]  hunt_offset,
  input  logic [95:0] line_data,
  input  logic [7:0]  cfg_lof_frames,
  output logic [6:0]  frm_offset,
  output logic [3:0]  line_row,
  output logic [10:0] line_col,
  output logic        line_inframe,
  output logic        line_lof,
  output logic        frame_whole    // the previous frame was in frame from its first word to its last
);

  localparam logic [95:0] A1_WORD = {12{8'hF6}};
  localparam logic [95:0] A2_WORD = {12{8'h28}};

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    PRESYNC = 2'd1,
    SYNC    = 2'd2
  } state_t;

  state_t state;

  // POSITION
  logic row_last;
  logic frame_last;
  logic at_word15;
  logic at_word16;

  assign row_last   = line_col == 11'd1439;
  assign frame_last = row_last && line_row == 4'd8;
  assign at_word15  = line_row == 4'd0 && line_col == 11'd15;
  assign at_word16  = line_row == 4'd0 && line_col == 11'd16;

  // The hunter reports a boundary while line_data, at the old offset, stands
  // at row 0 word 16, so the counters restart at word 17.
  logic relock;

  assign relock = state == HUNT && hunt_found;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_row <= '0;
      line_col <= '0;
    end else if (relock) begin
      line_row <= '0;
      line_col <= 11'd17;
    end else if (frame_last) begin
      line_row <= '0;
      line_col <= '0;
    end else if (row_last) begin
      line_row <= line_row + 4'd1;
      line_col <= '0;
    end else begin
      line_col <= line_col + 11'd1;
    end
  end

  // FRAMING PATTERN
  logic a1_seen;
  logic pattern_good;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_seen <= 1'b0;
    end else if (at_word15) begin
      a1_seen <= line_data == A1_WORD;
    end
  end

  assign pattern_good = a1_seen && line_data == A2_WORD;

  // ALIGNMENT STATE
  logic [1:0] bad_patterns;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HUNT;
      frm_offset   <= '0;
      bad_patterns <= '0;
    end else begin
      case (state)
        PRESYNC: begin
          if (at_word16 && pattern_good) begin
            state <= SYNC;
          end else if (at_word16) begin
            state <= HUNT;
          end
        end
        SYNC: begin
          if (at_word16) begin
            if (pattern_good) begin
              bad_patterns <= '0;
            end else if (bad_patterns == 2'd3) begin
              state        <= HUNT;
              bad_patterns <= '0;
            end else begin
              bad_patterns <= bad_patterns + 2'd1;
            end
          end
        end
        default: begin
          bad_patterns <= '0;
          if (hunt_found) begin
            state      <= PRESYNC;
            frm_offset <= hunt_offset;
          end
        end
      endcase
    end
  end

  assign line_inframe = state == SYNC;

  // LOSS OF FRAME
  // The count restarts on any cycle that breaks the run and advances at every
  // frame end, so the frame in which the run began counts as a whole one.
  logic [7:0] lof_count;
  logic [8:0] lof_next;
  logic       run_broken;

  assign lof_next   = {1'b0, lof_count} + 9'd1;
  assign run_broken = line_lof ? !line_inframe : line_inframe;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_lof  <= 1'b0;
      lof_count <= '0;
    end else if (run_broken) begin
      lof_count <= '0;
    end else if (frame_last) begin
      if (lof_next >= {1'b0, cfg_lof_frames}) begin
        line_lof  <= !line_lof;
        lof_count <= '0;
      end else begin
        lof_count <= lof_next[7:0];
      end
    end
  end

  // WHOLE FRAME IN FRAME
  logic inframe_run;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      inframe_run <= 1'b0;
      frame_whole <= 1'b0;
    end else if (frame_last) begin
      inframe_run <= 1'b1;
      frame_whole <= inframe_run && line_inframe;
    end else begin
      inframe_run <= inframe_run && line_inframe;
    end
  end

endmodule
