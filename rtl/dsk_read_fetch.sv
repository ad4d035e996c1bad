// Deskew read fetch: per-member block counters, half-word requests to the nine B ports and block completion.
module dsk_read_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       group_run,       // running with its tables built
  input  logic [64*3-1:0]  member_group,
  input  logic [63:0]      member_in,
  input  logic [8*12-1:0]  limit_words,
  input  logic [8*13-1:0]  out_block,
  input  logic [7:0]       out_advanced,    // out_block moved on at the last clock edge
  input  logic [7:0]       out_step,        // out_block moves on at the next clock edge
  input  logic [8*8-1:0]   out_ring,
  input  logic [63:0]      release_row0,
  input  logic [63:0]      release_row1,
  output logic [8:0]       b_read,
  output logic [9*10-1:0]  b_addr,
  output logic [8:0]       pin_half,
  output logic [127:0]     column_load,     // member m, buffer b at [2m+b]
  output logic [3:0]       member63_port,
  output logic [63:0]      parity_row0,
  output logic [63:0]      parity_row1,
  output logic [63:0]      member_live,
  output logic [8*3-1:0]   complete         // [3g+k]: blocks up to out_block + k have arrived for every member
);

  // READ ALLOWANCE
  // Blocks ahead of the output block that lie below the limit, at most 4. The allowance is registered
  // from the output block of the previous cycle and taken back by one when that block has moved on
  // since, so a request compares against the current output block and stays exact.
  logic [8*3-1:0] allowance;
  logic [8*3-1:0] allowance_now;

  for (genvar g = 0; g < 8; g++) begin : g_allow
    logic [12:0] room;

    assign room = {limit_words[12*g +: 12], 1'b0} - out_block[13*g +: 13];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        allowance[3*g +: 3] <= '0;
      end else begin
        allowance[3*g +: 3] <= (room >= 13'd4) ? 3'd4 : room[2:0];
      end
    end

    assign allowance_now[3*g +: 3] = allowance[3*g +: 3] - {2'b00, out_advanced[g]};
  end

  // MEMBER COUNTERS
  // Blocks are counted modulo 4 from the group's output block: next to grant, next to arrive, next
  // whose row 1 is released. Each counter steps back when the output block moves on, so a member never
  // needs its group's block number. The row parities are kept absolute because they select buffers.
  logic [63:0]     live;
  logic [63:0]     granted;
  logic [63:0]     request;
  logic [64*2-1:0] grant_count;
  logic [63:0]     arrived;
  logic [63:0]     lag0;
  logic [63:0]     lag1;
  logic [63:0]     lag2;

  for (genvar m = 0; m < 64; m++) begin : g_member
    logic [2:0] group;
    logic       step;
    logic [1:0] grant_ahead;
    logic [1:0] arrive_ahead;
    logic [1:0] release_ahead;
    logic       row0_parity;
    logic       row1_parity;
    logic [1:0] held;

    assign group   = member_group[3*m +: 3];
    assign live[m] = member_in[m] & group_run[group];
    assign step    = out_step[group];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_ahead   <= '0;
        arrive_ahead  <= '0;
        release_ahead <= '0;
        row0_parity   <= 1'b0;
        row1_parity   <= 1'b0;
      end else if (!live[m]) begin
        grant_ahead   <= '0;
        arrive_ahead  <= '0;
        release_ahead <= '0;
        row0_parity   <= 1'b0;
        row1_parity   <= 1'b0;
      end else begin
        grant_ahead   <= grant_ahead + {1'b0, granted[m]} - {1'b0, step};
        arrive_ahead  <= arrive_ahead + {1'b0, arrived[m]} - {1'b0, step};
        release_ahead <= release_ahead + {1'b0, release_row1[m]} - {1'b0, step};
        row0_parity   <= row0_parity ^ release_row0[m];
        row1_parity   <= row1_parity ^ release_row1[m];
      end
    end

    assign held       = grant_ahead - release_ahead;
    assign request[m] = live[m] & (held < 2'd2) & ({1'b0, grant_ahead} < allowance_now[3*group +: 3]);

    assign grant_count[2*m +: 2] = grant_ahead;
    assign parity_row0[m] = row0_parity;
    assign parity_row1[m] = row1_parity;
    assign lag0[m] = live[m] & (arrive_ahead == 2'd0);
    assign lag1[m] = live[m] & (arrive_ahead <= 2'd1);
    assign lag2[m] = live[m] & (arrive_ahead <= 2'd2);
  end

  assign member_live = live;

  // BLOCK COMPLETION
  // Flags are cleared while a group is stopped, so a restarted group waits for fresh ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        logic [2:0] lagging;
        lagging = '0;
        for (int m = 0; m < 64; m++) begin
          if (member_group[3*m +: 3] == 3'(g)) begin
            lagging = lagging | {lag2[m], lag1[m], lag0[m]};
          end
        end
        complete[3*g +: 3] <= ~lagging & {3{group_run[g]}};
      end
    end
  end

  // MEMBER 63 ROUTING
  // Member 63 is striped, so its request goes to the macro that holds its next ring word. The port is
  // registered, and the request waits one cycle after each grant while the port follows the counter.
  logic [2:0] striped_group;
  logic [1:0] striped_ahead;
  logic [2:0] striped_half_words;
  logic [8:0] striped_sum;
  logic [7:0] striped_ring;
  logic [3:0] striped_ninth;
  logic [3:0] striped_port;
  logic [3:0] request63_port;

  assign striped_group      = member_group[3*63 +: 3];
  assign striped_ahead      = grant_count[2*63 +: 2];
  assign striped_half_words = {2'b00, out_block[13*striped_group]} + {1'b0, striped_ahead};
  assign striped_sum        = {1'b0, out_ring[8*striped_group +: 8]} + {7'd0, striped_half_words[2:1]};
  assign striped_ring       = (striped_sum >= 9'd144) ? 8'(striped_sum - 9'd144) : striped_sum[7:0];
  assign striped_ninth      = 4'((14'(striped_ring) * 14'd57) >> 9);
  assign striped_port       = 4'(striped_ring - 8'(striped_ninth * 4'd9));

  logic granted63_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request63_port <= '0;
      granted63_last <= 1'b0;
    end else begin
      request63_port <= striped_port;
      granted63_last <= granted[63];
    end
  end

  // PORTS
  logic [9*8-1:0] port_grant;
  logic [8:0]     pin_valid;
  logic [9*3-1:0] pin_slot;
  logic [8:0]     granted_valid;
  logic [9*3-1:0] granted_slot;

  for (genvar p = 0; p < 9; p++) begin : g_port
    logic [7:0]     slot_request;
    logic [8*3-1:0] slot_group;
    logic [8*2-1:0] slot_block;

    for (genvar s = 0; s < 7; s++) begin : g_slot
      assign slot_request[s]      = request[p + 9*s];
      assign slot_group[3*s +: 3] = member_group[3*(p + 9*s) +: 3];
      assign slot_block[2*s +: 2] = grant_count[2*(p + 9*s) +: 2];
    end
    assign slot_request[7]     = request[63] & ~granted63_last & (request63_port == 4'(p));
    assign slot_group[21 +: 3] = member_group[3*63 +: 3];
    assign slot_block[14 +: 2] = grant_count[2*63 +: 2];

    dsk_read_port u_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .request       (slot_request),
      .request_group (slot_group),
      .request_block (slot_block),
      .group_run     (group_run),
      .out_block     (out_block),
      .out_advanced  (out_advanced),
      .out_ring      (out_ring),
      .grant         (port_grant[8*p +: 8]),
      .b_read        (b_read[p]),
      .b_addr        (b_addr[10*p +: 10]),
      .granted_valid (granted_valid[p]),
      .granted_slot  (granted_slot[3*p +: 3]),
      .pin_valid     (pin_valid[p]),
      .pin_slot      (pin_slot[3*p +: 3]),
      .pin_half      (pin_half[p])
    );
  end

  // GRANT, ARRIVAL AND LOAD DECODE
  // A block counts as arrived once its grant is registered. The read then takes three cycles to reach
  // its buffer, and the completion flag, the pick and the select registers take the same three, so the
  // lanes read the buffer in the cycle after it is loaded.
  always_comb begin
    granted       = '0;
    arrived       = '0;
    column_load   = '0;
    member63_port = '0;
    for (int p = 0; p < 9; p++) begin
      for (int s = 0; s < 7; s++) begin
        granted[p + 9*s] = port_grant[8*p + s];
        if (granted_valid[p] && granted_slot[3*p +: 3] == 3'(s)) begin
          arrived[p + 9*s] = 1'b1;
        end
        if (pin_valid[p] && pin_slot[3*p +: 3] == 3'(s)) begin
          column_load[2*(p + 9*s) + pin_half[p]] = 1'b1;
        end
      end
      if (port_grant[8*p + 7]) begin
        granted[63] = 1'b1;
      end
      if (granted_valid[p] && granted_slot[3*p +: 3] == 3'd7) begin
        arrived[63] = 1'b1;
      end
      if (pin_valid[p] && pin_slot[3*p +: 3] == 3'd7) begin
        column_load[2*63 + pin_half[p]] = 1'b1;
        member63_port = 4'(p);
      end
    end
  end

endmodule
