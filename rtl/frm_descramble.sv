// Frame-synchronous x^7 + x^6 + 1 keystream, one word ahead of the rotator's second stage.
module frm_descramble (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [3:0]  line_row,
  input  logic [10:0] line_col,
  output logic [95:0] keystream,    // for the word after line_data
  output logic [7:0]  key_parity    // byte parity of the keystream of line_data
);

  function automatic logic [6:0] advance(input logic [6:0] state);
    advance = state;
    for (int i = 0; i < 96; i++) begin
      advance = {advance[5:0], advance[6] ^ advance[5]};
    end
  endfunction

  function automatic logic [95:0] expand(input logic [6:0] state);
    logic [6:0] running;
    running = state;
    for (int i = 95; i >= 0; i--) begin
      expand[i] = running[6];
      running   = {running[5:0], running[6] ^ running[5]};
    end
  endfunction

  function automatic logic [7:0] fold(input logic [95:0] word);
    fold = '0;
    for (int lane = 0; lane < 12; lane++) begin
      fold = fold ^ word[95-8*lane -: 8];
    end
  endfunction

  // The state belongs to the word two places after line_data, so the restart
  // to all ones at row 0 word 48 is taken when line_data is at word 45.
  logic restart;
  logic unscrambled;    // keystream word lands in row 0 words 0 to 47

  assign restart     = line_row == 4'd0 && line_col == 11'd45;
  assign unscrambled = (line_row == 4'd8 && line_col >= 11'd1438)
                    || (line_row == 4'd0 && line_col <= 11'd45);

  // KEYSTREAM
  logic [6:0] state;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= '1;
      keystream  <= '0;
      key_parity <= '0;
    end else begin
      state      <= restart ? 7'h7F : advance(state);
      keystream  <= unscrambled ? '0 : expand(state);
      key_parity <= fold(keystream);
    end
  end

endmodule
