// Deskew read transposition block: pin registers of the nine B ports and three half-word buffers per member.
module dsk_read_columns (
  input  logic            clk,
  input  logic            test_mode,
  input  logic [9*32-1:0] b_data,
  input  logic [8:0]      pin_half,
  input  logic [191:0]    column_load,     // member m, buffer b at [3m+b]
  input  logic [3:0]      member63_port,
  input  logic [64*2-1:0] buffer_row0,     // buffer of each member's row 0 byte
  input  logic [64*2-1:0] buffer_row1,
  output logic [64*8-1:0] row0_byte,
  output logic [64*8-1:0] row1_byte
);

  // PIN REGISTERS
  // Nothing sits between the macro output and these flops, because the macro uses 7.9 ns of the period.
  logic [9*32-1:0] pin_data;

  always_ff @(posedge clk) begin
    pin_data <= b_data;
  end

  logic [9*16-1:0] pin_half_word;

  for (genvar p = 0; p < 9; p++) begin : g_half
    assign pin_half_word[16*p +: 16] = pin_half[p] ? pin_data[32*p +: 16] : pin_data[32*p + 16 +: 16];
  end

  // MEMBER COLUMNS
  for (genvar m = 0; m < 64; m++) begin : g_column
    logic [15:0] source;
    logic [15:0] buffer [3];

    if (m == 63) begin : g_striped
      assign source = pin_half_word[16*member63_port +: 16];
    end else begin : g_fixed
      assign source = pin_half_word[16*(m % 9) +: 16];
    end

    for (genvar b = 0; b < 3; b++) begin : g_buffer
      logic        clock;
      logic [15:0] stored;

      clk_gate u_gate (
        .clk       (clk),
        .enable    (column_load[3*m + b]),
        .test_mode (test_mode),
        .gclk      (clock)
      );

      always_ff @(posedge clock) begin
        stored <= source;
      end

      assign buffer[b] = stored;
    end

    // Row 0 is the upper byte of a half-word.
    assign row0_byte[8*m +: 8] = buffer_row0[2*m + 1] ? buffer[2][15:8]
                               : buffer_row0[2*m] ? buffer[1][15:8] : buffer[0][15:8];
    assign row1_byte[8*m +: 8] = buffer_row1[2*m + 1] ? buffer[2][7:0]
                               : buffer_row1[2*m] ? buffer[1][7:0] : buffer[0][7:0];
  end

endmodule
