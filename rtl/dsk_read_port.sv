// One B port of the deskew read: oldest-first grant among its eight member slots, address and read tags.
module dsk_read_port (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [7:0]     request,          // slot s < 7 is member PORT + 9s, slot 7 is member 63
  input  logic [8*3-1:0] request_group,
  input  logic [8*2-1:0] request_block,    // block to read, counted from the output block
  input  logic [7:0]     group_run,
  input  logic [8*13-1:0] out_block,
  input  logic [7:0]     out_advanced,
  input  logic [8*8-1:0] out_ring,
  output logic [7:0]     grant,
  output logic           b_read,
  output logic [9:0]     b_addr,
  output logic           granted_valid,    // a grant is registered this cycle
  output logic [2:0]     granted_slot,
  output logic           pin_valid,        // the pin register holds a read this cycle
  output logic [2:0]     pin_slot,
  output logic           pin_half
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
  logic       grant_valid;
  logic [2:0] grant_slot;
  logic [2:0] grant_group;
  logic [1:0] grant_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_slot  <= '0;
      grant_group <= '0;
      grant_block <= '0;
    end else begin
      grant_valid <= |grant;
      for (int s = 0; s < 8; s++) begin
        if (grant[s]) begin
          grant_slot  <= 3'(s);
          grant_group <= request_group[3*s +: 3];
          grant_block <= request_block[2*s +: 2];
        end
      end
    end
  end

  // ADDRESS
  // The block was counted from the output block of the grant cycle, which may have moved on since.
  logic [12:0] group_block;
  logic [7:0]  group_ring;
  logic [1:0]  block_ahead;
  logic [2:0]  half_words;
  logic [8:0]  ring_sum;
  logic [7:0]  ring;
  logic [3:0]  ring_ninth;
  logic [9:0]  address;

  assign group_block = out_block[13*grant_group +: 13];
  assign group_ring  = out_ring[8*grant_group +: 8];
  assign block_ahead = grant_block - {1'b0, out_advanced[grant_group]};
  assign half_words  = {2'b00, group_block[0]} + {1'b0, block_ahead};
  assign ring_sum    = {1'b0, group_ring} + {7'd0, half_words[2:1]};
  assign ring        = (ring_sum >= 9'd144) ? 8'(ring_sum - 9'd144) : ring_sum[7:0];

  // ring div 9 as (ring * 57) >> 9, exact for 0 to 143
  assign ring_ninth  = 4'((14'(ring) * 14'd57) >> 9);

  always_comb begin
    if (grant_slot == 3'd7) begin
      address = 10'd1008 + {6'd0, ring_ninth};
    end else begin
      address = 10'(grant_slot) * 10'd144 + {2'b00, ring};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read <= 1'b0;
      b_addr <= '0;
    end else begin
      b_read <= grant_valid & group_run[grant_group];
      if (grant_valid) begin
        b_addr <= address;
      end
    end
  end

  // READ TAGS
  // The macro samples the address one cycle after b_read, and its data reaches the pin register a cycle later.
  logic       macro_valid;
  logic [2:0] macro_slot;
  logic       macro_half;
  logic [2:0] address_slot;
  logic       address_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_slot <= '0;
      address_half <= 1'b0;
      macro_valid  <= 1'b0;
      macro_slot   <= '0;
      macro_half   <= 1'b0;
      pin_valid    <= 1'b0;
      pin_slot     <= '0;
      pin_half     <= 1'b0;
    end else begin
      address_slot <= grant_slot;
      address_half <= half_words[0];
      macro_valid  <= b_read;
      macro_slot   <= address_slot;
      macro_half   <= address_half;
      pin_valid    <= macro_valid;
      pin_slot     <= macro_slot;
      pin_half     <= macro_half;
    end
  end

  assign granted_valid = grant_valid;
  assign granted_slot  = grant_slot;

endmodule
