// Deskew buffer read side on sys_clk: fetches member half-words and sends each group east in sequence order.
module dsk_read #(
  parameter int MEMBERS = 64
) (
  input  logic                 sys_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  // CROSSING FROM RX
  input  logic [7:0]           dsk_aligned,
  input  logic [8*12-1:0]      dsk_limit,
  input  logic [8*8-1:0]       dsk_start,
  input  logic [8*7-1:0]       dsk_size,
  input  logic [MEMBERS*3-1:0] dsk_member_group,
  input  logic [MEMBERS-1:0]   dsk_member_in,
  input  logic [MEMBERS*6-1:0] dsk_member_sq,
  // CROSSING TO RX
  output logic [8*12-1:0]      rd_count,
  output logic [7:0]           rd_idle,
  // B PORTS
  output logic [8:0]           dsk_b_read,
  output logic [9*10-1:0]      dsk_b_addr,
  input  logic [9*32-1:0]      dsk_b_data,
  // EAST
  output logic [95:0]          gfp_data,
  output logic [2:0]           gfp_group,
  output logic                 gfp_valid,
  input  logic                 gfp_ready
);

  // SYNCHRONISERS
  logic [7:0]      aligned;
  logic [8*12-1:0] limit_gray;
  logic [8*12-1:0] limit_words;

  for (genvar g = 0; g < 8; g++) begin : g_sync
    sync_bit u_aligned (
      .clk   (sys_clk),
      .rst_n (rst_n),
      .d     (dsk_aligned[g]),
      .q     (aligned[g])
    );

    sync_gray #(
      .WIDTH (12)
    ) u_limit (
      .clk   (sys_clk),
      .rst_n (rst_n),
      .d     (dsk_limit[12*g +: 12]),
      .q     (limit_gray[12*g +: 12])
    );

    // Gray to binary as a prefix of XORs over the higher bits, four gates deep. The levels are kept as
    // wires because synthesis otherwise shares them back into a chain of eleven.
    (* keep *) logic [11:0] suffix [5];

    assign suffix[0] = limit_gray[12*g +: 12];

    for (genvar k = 0; k < 4; k++) begin : g_prefix
      assign suffix[k+1] = suffix[k] ^ (suffix[k] >> (1 << k));
    end

    assign limit_words[12*g +: 12] = suffix[4];
  end

  // GROUP STATE
  // After a loss the group drains for eight cycles, which covers every read still in flight, then reports idle.
  logic [7:0]     running;
  logic [7:0]     running_next;
  logic [7:0]     flushing;
  logic [8*3-1:0] flush_count;

  assign running_next = aligned & (rd_idle | running);

  always_ff @(posedge sys_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= '0;
      flushing    <= '0;
      flush_count <= '0;
      rd_idle     <= '1;
    end else begin
      running <= running_next;
      for (int g = 0; g < 8; g++) begin
        if (rd_idle[g]) begin
          if (aligned[g]) begin
            rd_idle[g] <= 1'b0;
          end
        end else if (running[g]) begin
          if (!aligned[g]) begin
            flushing[g]           <= 1'b1;
            flush_count[3*g +: 3] <= 3'd7;
          end
        end else if (flushing[g]) begin
          flush_count[3*g +: 3] <= flush_count[3*g +: 3] - 3'd1;
          if (flush_count[3*g +: 3] == 3'd0) begin
            flushing[g] <= 1'b0;
            rd_idle[g]  <= 1'b1;
          end
        end
      end
    end
  end

  logic [7:0] group_live;

  assign group_live = running;

  // MEMBER TABLE COPY
  // The member entries are sampled every cycle. An entry only changes while its group and the group it
  // moves to are both acquiring, long before either can run, but a sample taken during such a change can
  // mix the bits of the two groups and name a running one. A member is therefore live only when its copy
  // matches a second registered sample taken one cycle later. Both samples are registers of this clock, so
  // the comparison never sees the raw table while an entry changes. member_live is registered from the next
  // running state, so it rises and falls in the same edges as running.
  logic [63:0]     member_in_copy;
  logic [64*3-1:0] member_group_copy;
  logic [64*3-1:0] member_group_again;
  logic [63:0]     member_live;

  always_ff @(posedge sys_clk) begin
    member_in_copy     <= dsk_member_in;
    member_group_copy  <= dsk_member_group;
    member_group_again <= member_group_copy;
  end

  always_ff @(posedge sys_clk or negedge rst_n) begin
    if (!rst_n) begin
      member_live <= '0;
    end else begin
      for (int m = 0; m < 64; m++) begin
        member_live[m] <= member_in_copy[m] & running_next[member_group_copy[3*m +: 3]]
                        & (member_group_copy[3*m +: 3] == member_group_again[3*m +: 3]);
      end
    end
  end

  // FETCH
  logic [8*13-1:0] out_block;
  logic [8*24-1:0] out_ring_words;
  logic [8*4-1:0]  out_stripe_port;
  logic [8*4-1:0]  out_stripe_word;
  logic [7:0]      out_advanced;
  logic [63:0]     release_row0;
  logic [63:0]     release_row1;
  logic [127:0]    column_load;
  logic [3:0]      member63_port;
  logic [63:0]     parity_row0;
  logic [63:0]     parity_row1;
  logic [8*3-1:0]  complete;
  logic [8*4-1:0]  backlog;

  dsk_read_fetch u_fetch (
    .clk             (sys_clk),
    .rst_n           (rst_n),
    .group_run       (group_live),
    .member_group    (member_group_copy),
    .member_live     (member_live),
    .limit_words     (limit_words),
    .out_block       (out_block),
    .out_advanced    (out_advanced),
    .out_ring_words  (out_ring_words),
    .out_stripe_port (out_stripe_port),
    .out_stripe_word (out_stripe_word),
    .release_row0    (release_row0),
    .release_row1    (release_row1),
    .b_read          (dsk_b_read),
    .b_addr          (dsk_b_addr),
    .column_load     (column_load),
    .member63_port   (member63_port),
    .parity_row0     (parity_row0),
    .parity_row1     (parity_row1),
    .complete        (complete),
    .backlog         (backlog)
  );

  // TRANSPOSITION
  // The row bytes are read in the network stage, a cycle after the capture, with the parities of then.
  logic [64*8-1:0] row0_byte;
  logic [64*8-1:0] row1_byte;
  logic [63:0]     net_parity_row0;
  logic [63:0]     net_parity_row1;

  dsk_read_columns u_columns (
    .clk           (sys_clk),
    .test_mode     (test_mode),
    .b_data        (dsk_b_data),
    .column_load   (column_load),
    .member63_port (member63_port),
    .parity_row0   (net_parity_row0),
    .parity_row1   (net_parity_row1),
    .row0_byte     (row0_byte),
    .row1_byte     (row1_byte)
  );

  // OUTPUT
  dsk_read_output u_output (
    .clk             (sys_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .group_run       (group_live),
    .group_size      (dsk_size),
    .group_start     (dsk_start),
    .group_backlog   (backlog),
    .member_group    (member_group_copy),
    .member_sq       (dsk_member_sq),
    .member_live     (member_live),
    .complete        (complete),
    .parity_row0     (parity_row0),
    .parity_row1     (parity_row1),
    .row0_byte       (row0_byte),
    .row1_byte       (row1_byte),
    .out_block       (out_block),
    .out_advanced    (out_advanced),
    .out_ring_words  (out_ring_words),
    .out_stripe_port (out_stripe_port),
    .out_stripe_word (out_stripe_word),
    .release_row0    (release_row0),
    .release_row1    (release_row1),
    .net_parity_row0 (net_parity_row0),
    .net_parity_row1 (net_parity_row1),
    .gfp_data        (gfp_data),
    .gfp_group       (gfp_group),
    .gfp_valid       (gfp_valid),
    .gfp_ready       (gfp_ready)
  );

  // READ COUNT
  // A word is finished once every member has read both its halves out of the ring. The completion
  // flags describe the output block of the previous cycle, so the count takes the block from then.
  // The count moves by one word at most per cycle, because a member reads one ring word at most per cycle.
  for (genvar g = 0; g < 8; g++) begin : g_count
    logic [12:0] flagged_block;
    logic [1:0]  blocks_read;
    logic [12:0] read_block;
    logic [11:0] read_words;

    assign flagged_block = out_block[13*g +: 13] - {12'd0, out_advanced[g]};

    always_comb begin
      if (!complete[3*g]) begin
        blocks_read = 2'd0;
      end else if (!complete[3*g+1]) begin
        blocks_read = 2'd1;
      end else if (!complete[3*g+2]) begin
        blocks_read = 2'd2;
      end else begin
        blocks_read = 2'd3;
      end
    end

    assign read_block = flagged_block + {11'd0, blocks_read};
    assign read_words = read_block[12:1];

    always_ff @(posedge sys_clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_count[12*g +: 12] <= '0;
      end else begin
        rd_count[12*g +: 12] <= read_words ^ (read_words >> 1);
      end
    end
  end

endmodule
