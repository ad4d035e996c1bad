// Search for the A1/A2 boundary at all 96 bit offsets of the two-word window.
module frm_hunt (
  input  logic         rx_clk,
  input  logic         rst_n,
  input  logic [191:0] window,
  output logic         hunt_found,
  output logic [6:0]   hunt_offset
);

  localparam logic [7:0] A1 = 8'hF6;
  localparam logic [7:0] A2 = 8'h28;

  // Twelve byte matches a stride of 8 apart, ANDed in a doubling tree so that
  // neighbouring offsets share their partial products. hit[p] is the match of
  // the byte whose first bit is window bit p; offset k starts at bit 191-k.
  function automatic logic [95:0] word_match(input logic [191:7] hit);
    logic [191:15] pair;
    logic [191:31] quad;
    logic [191:63] octet;
    for (int p = 15; p < 192; p++) begin
      pair[p] = hit[p] & hit[p-8];
    end
    for (int p = 31; p < 192; p++) begin
      quad[p] = pair[p] & pair[p-16];
    end
    for (int p = 63; p < 192; p++) begin
      octet[p] = quad[p] & quad[p-32];
    end
    for (int k = 0; k < 96; k++) begin
      word_match[k] = octet[191-k] & quad[127-k];
    end
  endfunction

  // The boundary is unique within a window, because no shift of 1 to 95 bits
  // maps the A1/A2 pattern onto itself, so an OR encoder is enough.
  function automatic logic [6:0] encode(input logic [95:0] hits);
    encode = '0;
    for (int k = 0; k < 96; k++) begin
      encode = encode | ({7{hits[k]}} & 7'(k));
    end
  endfunction

  // BYTE MATCHES
  logic [191:7] a1_byte;
  logic [191:7] a2_byte;

  for (genvar p = 7; p < 192; p++) begin : g_byte
    assign a1_byte[p] = window[p -: 8] == A1;
    assign a2_byte[p] = window[p -: 8] == A2;
  end

  // WORD MATCHES AND BOUNDARY
  logic [95:0] a1_word;     // last window held an A1 word at offset k
  logic [95:0] boundary;    // A1 word followed by an A2 word at offset k

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_word     <= '0;
      boundary    <= '0;
      hunt_found  <= 1'b0;
      hunt_offset <= '0;
    end else begin
      a1_word     <= word_match(a1_byte);
      boundary    <= a1_word & word_match(a2_byte);
      hunt_found  <= |boundary;
      hunt_offset <= encode(boundary);
    end
  end

endmodule
