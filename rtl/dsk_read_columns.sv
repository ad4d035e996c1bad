// Deskew read transposition block: pin registers of the nine B ports and two half-word buffers per member.
module dsk_read_columns (
  input  logic            clk,
  input  logic            test_mode,
  input  logic [9*32-1:0] b_data,
  input  logic [127:0]    column_load,
  input  logic [3:0]      member63_port,
  input  logic [63:0]     parity_row0,
  input  logic [63:0]     parity_row1,
  output logic [64*8-1:0] row0_byte,
  output logic [64*8-1:0] row1_byte
);

  // PIN REGISTERS
  // Nothing sits between the macro output and these flops, because the macro uses 7.9 ns of the period.
  logic [9*32-1:0] pin_data;

  always_ff @(posedge clk) begin
    pin_data <= b_data;
  end

  // MEMBER COLUMNS
  // Block i sits in bits [31:16] of its ring word for even i and in [15:0] for odd i, and buffer i mod 2 takes it,
  // so each buffer always loads the same half of the pin register.
  for (genvar m = 0; m < 64; m++) begin : g_column
    logic [31:0] source;
    logic [15:0] buffer0;
    logic [15:0] buffer1;
    logic        clock0;
    logic        clock1;

    if (m == 63) begin : g_striped
      assign source = pin_data[32*member63_port +: 32];
    end else begin : g_fixed
      assign source = pin_data[32*(m % 9) +: 32];
    end

    clk_gate u_gate0 (
      .clk       (clk),
      .enable    (column_load[2*m]),
      .test_mode (test_mode),
      .gclk      (clock0)
    );

    clk_gate u_gate1 (
      .clk       (clk),
      .enable    (column_load[2*m+1]),
      .test_mode (test_mode),
      .gclk      (clock1)
    );

    always_ff @(posedge clock0) begin
      buffer0 <= source[31:16];
    end

    always_ff @(posedge clock1) begin
      buffer1 <= source[15:0];
    end

    // Row 0 is the upper byte of a half-word.
    assign row0_byte[8*m +: 8] = parity_row0[m] ? buffer1[15:8] : buffer0[15:8];
    assign row1_byte[8*m +: 8] = parity_row1[m] ? buffer1[7:0] : buffer0[7:0];
  end

endmodule
