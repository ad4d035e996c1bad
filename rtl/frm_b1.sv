// B1 check, BIP-8 over the scrambled frame compared with the B1 byte of the next frame.
module frm_b1 (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [95:0] line_data,
  input  logic [3:0]  line_row,
  input  logic [10:0] line_col,
  input  logic        line_inframe,
  input  logic        frame_whole,
  input  logic [7:0]  key_parity,
  output logic [3:0]  b1_errors
);

  function automatic logic [7:0] fold(input logic [95:0] word);
    fold = '0;
    for (int lane = 0; lane < 12; lane++) begin
      fold = fold ^ word[95-8*lane -: 8];
    end
  endfunction

  function automatic logic [3:0] popcount(input logic [7:0] bits);
    popcount = '0;
    for (int i = 0; i < 8; i++) begin
      popcount = popcount + {3'b000, bits[i]};
    end
  endfunction

  // The parity of the scrambled word is that of line_data with the parity of
  // its keystream added back, so the scrambled word need not be kept.
  logic [7:0] word_parity;
  logic       frame_first;
  logic       frame_last;
  logic       at_b1;

  assign word_parity = fold(line_data) ^ key_parity;
  assign frame_first = line_row == 4'd0 && line_col == 11'd0;
  assign frame_last  = line_row == 4'd8 && line_col == 11'd1439;
  assign at_b1       = line_row == 4'd1 && line_col == 11'd0;

  // ACCUMULATE AND HOLD
  logic [7:0] running_parity;
  logic [7:0] frame_parity;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_parity <= '0;
      frame_parity   <= '0;
    end else begin
      running_parity <= frame_first ? word_parity : running_parity ^ word_parity;
      if (frame_last) begin
        frame_parity <= running_parity ^ word_parity;
      end
    end
  end

  // COMPARE
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_errors <= '0;
    end else if (at_b1 && line_inframe && frame_whole) begin
      b1_errors <= popcount(frame_parity ^ line_data[95:88]);
    end else begin
      b1_errors <= '0;
    end
  end

endmodule
