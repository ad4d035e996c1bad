// Deskew read fetch: per-member block counters, half-word requests to the nine B ports and block completion.
module dsk_read_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       group_run,       // running with its tables built
  input  logic [64*3-1:0]  member_group,    // sys_clk copy of the member table
  input  logic [63:0]      member_live,     // enabled and in a running group
  input  logic [8*12-1:0]  limit_words,
  input  logic [8*13-1:0]  out_block,
  input  logic [7:0]       out_advanced,    // out_block moved on at the last clock edge
  input  logic [8*24-1:0]  out_ring_words,  // ring words 0, 1 and 2 on from the output block's
  input  logic [8*4-1:0]   out_stripe_port, // ring word mod 9
  input  logic [8*4-1:0]   out_stripe_word, // ring word div 9
  input  logic [63:0]      release_row0,
  input  logic [63:0]      release_row1,
  output logic [8:0]       b_read,
  output logic [9*10-1:0]  b_addr,
  output logic [127:0]     column_load,     // member m, buffer b at [2m+b]
  output logic [3:0]       member63_port,
  output logic [63:0]      parity_row0,
  output logic [63:0]      parity_row1,
  output logic [8*3-1:0]   complete,        // [3g+k]: blocks up to out_block + k have arrived for every member
  output logic [8*4-1:0]   backlog          // blocks below the limit, up to 15, 0 while stopped
);

  // READ ALLOWANCE
  // Flag v of a group is set when at least v + 1 blocks from the output block lie below the limit. The
  // flags are registered from the output block of the previous cycle, the base of the member counters.
  // The schedule takes the same count, up to 15, as the group's backlog.
  logic [8*4-1:0] allowed;

  for (genvar g = 0; g < 8; g++) begin : g_allow
    logic [12:0] room;

    assign room = {limit_words[12*g +: 12], 1'b0} - out_block[13*g +: 13];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        allowed[4*g +: 4] <= '0;
        backlog[4*g +: 4] <= '0;
      end else begin
        for (int v = 0; v < 4; v++) begin
          allowed[4*g + v] <= room > 13'(v);
        end
        backlog[4*g +: 4] <= ~group_run[g] ? 4'd0 : (room > 13'd15) ? 4'd15 : room[3:0];
      end
    end
  end

  // MEMBER COUNTERS
  // Blocks are counted modulo 4 from the output block of the previous cycle: next to grant and next whose
  // row 1 is released. A counter takes off one when out_advanced shows that the output block moved on, so
  // no counter waits for gfp_ready. A member asks only while it holds fewer than two blocks, which keeps the
  // grant count below 4. The release count can trail the output block by one while a slot waits at the east
  // port, and the held count, taken modulo 4, allows for that. The row parities are absolute because they
  // select buffers. A member that holds nothing and stands at an even block asks for the whole ring word,
  // which its port reads once into both buffers.
  logic [63:0]     granted;
  logic [63:0]     request;
  logic [63:0]     request_pair;
  logic [64*2-1:0] grant_now;
  logic [64*4-1:0] lag;

  for (genvar m = 0; m < 64; m++) begin : g_member
    logic [2:0] group;
    logic       advanced;
    logic [1:0] grant_count;
    logic [1:0] grant_step;
    logic [1:0] release_count;
    logic       row0_parity;
    logic       row1_parity;
    logic [1:0] held;

    // Both release outcomes are kept as wires, so that the capture, which waits for gfp_ready, only
    // selects between them instead of entering the counter's carry.
    (* keep *) logic [1:0] release_kept;
    (* keep *) logic [1:0] release_taken;

    assign group         = member_group[3*m +: 3];
    assign advanced      = out_advanced[group];
    assign release_kept  = release_count - {1'b0, advanced};
    assign release_taken = release_count + 2'd1 - {1'b0, advanced};

    assign grant_step = granted[m] ? {request_pair[m], ~request_pair[m]} : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_count   <= '0;
        release_count <= '0;
        row0_parity   <= 1'b0;
        row1_parity   <= 1'b0;
      end else if (!member_live[m]) begin
        grant_count   <= '0;
        release_count <= '0;
        row0_parity   <= 1'b0;
        row1_parity   <= 1'b0;
      end else begin
        grant_count   <= grant_count + grant_step - {1'b0, advanced};
        release_count <= release_row1[m] ? release_taken : release_kept;
        row0_parity   <= row0_parity ^ release_row0[m];
        row1_parity   <= row1_parity ^ release_row1[m];
      end
    end

    always @(posedge clk) begin
      assert (!member_live[m] || {1'b0, grant_count} + {1'b0, grant_step} <= 3'd3 + {2'd0, advanced})
        else $error("dsk_read_fetch: member %0d granted four blocks ahead", m);
      assert (!member_live[m] || !advanced || grant_count != 2'd0)
        else $error("dsk_read_fetch: member %0d behind the output block", m);
    end

    // The pair's second block shares its word with the first, so the allowance of the first covers both.
    assign held            = grant_count - release_count;
    assign request[m]      = member_live[m] & (held < 2'd2) & allowed[4*group + 3'(grant_count)];
    assign request_pair[m] = (held == 2'd0) & ~row1_parity;

    assign grant_now[2*m +: 2] = grant_count - {1'b0, advanced};
    assign parity_row0[m]      = row0_parity;
    assign parity_row1[m]      = row1_parity;

    // [4m+j]: the block j on from the previous output block has not been granted
    assign lag[4*m]     = member_live[m] & (grant_count == 2'd0);
    assign lag[4*m + 1] = member_live[m] & (grant_count <= 2'd1);
    assign lag[4*m + 2] = member_live[m] & (grant_count <= 2'd2);
    assign lag[4*m + 3] = member_live[m];
  end

  // BLOCK COMPLETION
  // The lag flags count from the previous output block, so a group that moved on takes them one place up.
  // Flags are cleared while a group is stopped, so a restarted group waits for fresh ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        logic [3:0] lagging;
        lagging = '0;
        for (int m = 0; m < 64; m++) begin
          if (member_group[3*m +: 3] == 3'(g)) begin
            lagging = lagging | lag[4*m +: 4];
          end
        end
        complete[3*g +: 3] <= ~(out_advanced[g] ? lagging[3:1] : lagging[2:0]) & {3{group_run[g]}};
      end
    end
  end

  // MEMBER 63 ROUTING
  // Member 63 is striped, so its request goes to the macro that holds its next ring word. The port is
  // registered, and the request waits one cycle after each grant while the port follows the counter.
  logic [2:0] striped_group;
  logic [2:0] striped_half_words;
  logic [4:0] striped_sum;
  logic [3:0] striped_port;
  logic [3:0] request63_port;

  assign striped_group      = member_group[3*63 +: 3];
  assign striped_half_words = {2'b00, out_block[13*striped_group]} + {1'b0, grant_now[2*63 +: 2]};
  assign striped_sum        = {1'b0, out_stripe_port[4*striped_group +: 4]} + {3'd0, striped_half_words[2:1]};
  assign striped_port       = (striped_sum >= 5'd9) ? 4'(striped_sum - 5'd9) : striped_sum[3:0];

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
  logic [8:0]     pin_half;
  logic [8:0]     pin_pair;

  for (genvar p = 0; p < 9; p++) begin : g_port
    logic [7:0]     slot_request;
    logic [8*3-1:0] slot_group;
    logic [8*2-1:0] slot_block;
    logic [7:0]     slot_pair;

    for (genvar s = 0; s < 7; s++) begin : g_slot
      assign slot_request[s]      = request[p + 9*s];
      assign slot_group[3*s +: 3] = member_group[3*(p + 9*s) +: 3];
      assign slot_block[2*s +: 2] = grant_now[2*(p + 9*s) +: 2];
      assign slot_pair[s]         = request_pair[p + 9*s];
    end
    assign slot_request[7]     = request[63] & ~granted63_last & (request63_port == 4'(p));
    assign slot_group[21 +: 3] = member_group[3*63 +: 3];
    assign slot_block[14 +: 2] = grant_now[2*63 +: 2];
    assign slot_pair[7]        = request_pair[63];

    dsk_read_port u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .request         (slot_request),
      .request_group   (slot_group),
      .request_block   (slot_block),
      .request_pair    (slot_pair),
      .group_run       (group_run),
      .out_block       (out_block),
      .out_advanced    (out_advanced),
      .out_ring_words  (out_ring_words),
      .out_stripe_port (out_stripe_port),
      .out_stripe_word (out_stripe_word),
      .grant           (port_grant[8*p +: 8]),
      .b_read          (b_read[p]),
      .b_addr          (b_addr[10*p +: 10]),
      .pin_valid       (pin_valid[p]),
      .pin_slot        (pin_slot[3*p +: 3]),
      .pin_half        (pin_half[p]),
      .pin_pair        (pin_pair[p])
    );
  end

  // GRANT AND LOAD DECODE
  // A block counts as arrived in the edge of its grant. The read reaches the buffer four edges later, and
  // the completion flags, the pick and the select registers take three, so the network stage, a cycle after
  // the capture, reads the buffer in the cycle after it is loaded.
  always_comb begin
    granted       = '0;
    column_load   = '0;
    member63_port = '0;
    for (int p = 0; p < 9; p++) begin
      for (int s = 0; s < 7; s++) begin
        granted[p + 9*s] = port_grant[8*p + s];
        if (pin_valid[p] && pin_slot[3*p +: 3] == 3'(s)) begin
          column_load[2*(p + 9*s) + pin_half[p]] = 1'b1;
          column_load[2*(p + 9*s) + 1]           = column_load[2*(p + 9*s) + 1] | pin_pair[p];
        end
      end
      if (port_grant[8*p + 7]) begin
        granted[63] = 1'b1;
      end
      if (pin_valid[p] && pin_slot[3*p +: 3] == 3'd7) begin
        column_load[2*63 + pin_half[p]] = 1'b1;
        column_load[2*63 + 1]           = column_load[2*63 + 1] | pin_pair[p];
        member63_port                   = 4'(p);
      end
    end
  end

endmodule
