// One B port of the deskew read: oldest-first grant among its eight member slots, address and read tags.
module dsk_read_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      request,          // slot s < 7 is member PORT + 9s, slot 7 is member 63
  input  logic [8*3-1:0]  request_group,
  input  logic [8*2-1:0]  request_block,    // block to read, counted from the output block
  input  logic [7:0]      request_pair,     // both blocks of the block's ring word
  input  logic [7:0]      group_run,
  input  logic [8*13-1:0] out_block,
  input  logic [7:0]      out_advanced,
  input  logic [8*24-1:0] out_ring_words,   // ring words 0, 1 and 2 on from the output block's
  input  logic [8*4-1:0]  out_stripe_port,  // ring word mod 9
  input  logic [8*4-1:0]  out_stripe_word,  // ring word div 9
  output logic [7:0]      grant,
  output logic            b_read,
  output logic [9:0]      b_addr,
  output logic            pin_valid,        // the pin register holds a read this cycle
  output logic [2:0]      pin_slot,
  output logic            pin_half,
  output logic            pin_pair
);

  // AGE ORDER
  // older[i][j] is kept for i < j only and means slot i has waited longer than slot j.
  logic [7:0]      request_seen;
  logic [7:0]      fresh;
  logic [7:0][7:0] older;

  // A slot granted last cycle that asks again is a new request.
  assign fresh = request & ~request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= '0;
      older        <= '0;
    end else begin
      request_seen <= request & ~grant;
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (fresh[j]) begin
            older[i][j] <= 1'b1;
          end else if (fresh[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      grant[j] = request[j];
      for (int i = 0; i < 8; i++) begin
        if (i < j && request[i] && older[i][j]) begin
          grant[j] = 1'b0;
        end
        if (i > j && request[i] && !older[j][i]) begin
          grant[j] = 1'b0;
        end
      end
    end
  end

  // GRANT REGISTER
  // The grant is one-hot, so the granted slot's fields are ORed together rather than chained by priority.
  logic       grant_valid;
  logic [2:0] grant_slot;
  logic [2:0] grant_group;
  logic [1:0] grant_block;
  logic       grant_pair;
  logic [2:0] chosen_slot;
  logic [2:0] chosen_group;
  logic [1:0] chosen_block;
  logic       chosen_pair;

  always_comb begin
    chosen_slot  = '0;
    chosen_group = '0;
    chosen_block = '0;
    chosen_pair  = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (grant[s]) begin
        chosen_slot  = chosen_slot | 3'(s);
        chosen_group = chosen_group | request_group[3*s +: 3];
        chosen_block = chosen_block | request_block[2*s +: 2];
        chosen_pair  = chosen_pair | request_pair[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_slot  <= '0;
      grant_group <= '0;
      grant_block <= '0;
      grant_pair  <= 1'b0;
    end else begin
      grant_valid <= |grant;
      grant_slot  <= chosen_slot;
      grant_group <= chosen_group;
      grant_block <= chosen_block;
      grant_pair  <= chosen_pair;
    end
  end

  // ADDRESS
  // The block was counted from the output block of the grant cycle, which may have moved on since. The
  // three ring words that a block can fall in are kept by the output, and the address of each is formed
  // before the block picks one.
  logic [1:0]  block_ahead;
  logic [2:0]  half_words;
  logic [5:0]  slot_base;
  logic [3:0]  stripe_port;
  logic [3:0]  stripe_word;
  logic [9:0]  address [3];

  assign block_ahead = grant_block - {1'b0, out_advanced[grant_group]};
  assign half_words  = {2'b00, out_block[13*grant_group]} + {1'b0, block_ahead};
  assign slot_base   = 6'(grant_slot) * 6'd9;
  assign stripe_port = out_stripe_port[4*grant_group +: 4];
  assign stripe_word = out_stripe_word[4*grant_group +: 4];

  // 144 * slot + ring word, or 1008 + ring word div 9 for member 63
  for (genvar j = 0; j < 3; j++) begin : g_word
    logic [7:0] ring;
    logic       carry;

    assign ring  = out_ring_words[24*grant_group + 8*j +: 8];
    assign carry = 5'(stripe_port) + 5'(j) >= 5'd9;

    always_comb begin
      if (grant_slot == 3'd7) begin
        address[j] = {6'b111111, stripe_word + {3'd0, carry}};
      end else begin
        address[j] = {slot_base + {2'b00, ring[7:4]}, ring[3:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read <= 1'b0;
      b_addr <= '0;
    end else begin
      b_read <= grant_valid & group_run[grant_group];
      if (grant_valid) begin
        b_addr <= address[half_words[2:1]];
      end
    end
  end

  // READ TAGS
  // The macro samples the address one cycle after b_read, and its data reaches the pin register a cycle later.
  logic       macro_valid;
  logic [2:0] macro_slot;
  logic       macro_half;
  logic       macro_pair;
  logic [2:0] address_slot;
  logic       address_half;
  logic       address_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_slot <= '0;
      address_half <= 1'b0;
      address_pair <= 1'b0;
      macro_valid  <= 1'b0;
      macro_slot   <= '0;
      macro_half   <= 1'b0;
      macro_pair   <= 1'b0;
      pin_valid    <= 1'b0;
      pin_slot     <= '0;
      pin_half     <= 1'b0;
      pin_pair     <= 1'b0;
    end else begin
      address_slot <= grant_slot;
      address_half <= half_words[0];
      address_pair <= grant_pair;
      macro_valid  <= b_read;
      macro_slot   <= address_slot;
      macro_half   <= address_half;
      macro_pair   <= address_pair;
      pin_valid    <= macro_valid;
      pin_slot     <= macro_slot;
      pin_half     <= macro_half;
      pin_pair     <= macro_pair;
    end
  end

endmodule
