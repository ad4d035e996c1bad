// Two-stage rotator on the locked offset with the descrambler XOR in the second stage.
module frm_rotate (
  input  logic         rx_clk,
  input  logic [191:0] window,
  input  logic [6:0]   frm_offset,
  input  logic [95:0]  keystream,
  output logic [95:0]  line_data
);

  // BYTE SHIFT
  logic [191:0] byte_shifted;
  logic [102:0] byte_aligned;   // 96 bits plus 7 for the bit shift
  logic [2:0]   bit_shift;

  assign byte_shifted = window << {frm_offset[6:3], 3'b000};

  always_ff @(posedge rx_clk) begin
    byte_aligned <= byte_shifted[191 -: 103];
    bit_shift    <= frm_offset[2:0];
  end

  // BIT SHIFT AND DESCRAMBLE
  logic [102:0] bit_shifted;

  assign bit_shifted = byte_aligned << bit_shift;

  always_ff @(posedge rx_clk) begin
    line_data <= bit_shifted[102 -: 96] ^ keystream;
  end

endmodule
