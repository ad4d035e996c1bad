// Scoreboard of the east interface: every byte of every group against the payload hash.
module east_checker
  import bench_pkg::*;
(
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic [95:0] gfp_data,
  input  logic [2:0]  gfp_group,
  input  logic        gfp_valid,
  input  logic        gfp_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // CONTROL
  bit allow_relock[MAX_GROUPS];              // a loss of alignment may restart the group's stream
  int next_size[MAX_GROUPS];                 // group size after a membership change, 0 for none
  int fresh_after[MAX_GROUPS];               // a restart must begin beyond this row, -1 for none
  int search_rows = 3 * C4_BYTES;            // how far back a first lock may start

  // GROUP STATE
  bit locked[MAX_GROUPS];
  int next_position[MAX_GROUPS];             // row of the next expected byte
  int next_rank[MAX_GROUPS];                 // SQ of the next expected byte
  int locks[MAX_GROUPS];
  longint bytes[MAX_GROUPS];
  longint cycles = 0;
  int mismatches = 0;
  int resyncs = 0;                           // stream picked up again after a reported mismatch

  // HANDSHAKE HISTORY
  logic        held_valid = 0;
  logic [95:0] held_data;
  logic [2:0]  held_group;
  logic        reset_seen = 0;

  initial begin
    for (int g = 0; g < MAX_GROUPS; g++) begin
      allow_relock[g] = 0;
      next_size[g] = 0;
      fresh_after[g] = -1;
      locked[g] = 0;
      next_position[g] = 0;
      next_rank[g] = 0;
      locks[g] = 0;
      bytes[g] = 0;
    end
  end

  // STREAM MATCH
  function automatic bit word_matches(input int g, input logic [95:0] data, input int position, input int rank);
    int x;
    int r;
    x = position;
    r = rank;
    for (int lane = 0; lane < 12; lane++) begin
      if (data[95 - 8 * lane -: 8] != payload_byte(g, r, x)) begin
        return 0;
      end
      r++;
      if (r == group_size[g]) begin
        r = 0;
        x++;
      end
    end
    return 1;
  endfunction

  // LOCK SEARCH
  // Finds the latest stream position from (low, low_rank) up to high that carries the word.
  function automatic bit find_word(input int g, input logic [95:0] data, input int low, input int low_rank,
                                   input int high, output int position, output int rank);
    for (int x = high; x >= low; x--) begin
      for (int r = group_size[g] - 1; r >= ((x == low) ? low_rank : 0); r--) begin
        if (data[95 -: 8] == payload_byte(g, r, x) && word_matches(g, data, x, r)) begin
          position = x;
          rank = r;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // RESTART WITH A NEW SIZE
  function automatic bit restart_with_size(input int g, input logic [95:0] data, output int position, output int rank);
    int old_size;
    old_size = group_size[g];
    group_size[g] = next_size[g];
    if (find_word(g, data, next_position[g] + 1, 0, group_position[g] + 1, position, rank)) begin
      next_size[g] = 0;
      return 1;
    end
    group_size[g] = old_size;
    return 0;
  endfunction

  // RESTART POINT
  // A fresh start word lies beyond every byte that the line had carried when the loss was caused,
  // so a restart from the old alignment (a stale or newer-lap word) is refused.
  function automatic bit find_restart(input int g, input logic [95:0] data, output int position, output int rank);
    if (fresh_after[g] >= next_position[g]) begin
      return find_word(g, data, fresh_after[g] + 1, 0, group_position[g] + 1, position, rank);
    end
    return find_word(g, data, next_position[g], next_rank[g], group_position[g] + 1, position, rank);
  endfunction

  // ADVANCE ONE WORD
  function automatic void advance(input int g);
    next_rank[g] += 12;
    while (next_rank[g] >= group_size[g]) begin
      next_rank[g] -= group_size[g];
      next_position[g]++;
    end
  endfunction

  // MONITOR
  always @(posedge sys_clk) begin
    int g;
    int position;
    int rank;
    int low;
    cycles <= cycles + 1;

    if (!sys_rst_n && reset_seen && gfp_valid) begin
      report_mismatch("gfp_valid high while sys_rst_n is asserted");
    end
    reset_seen <= !sys_rst_n;

    if (held_valid && gfp_valid && (gfp_data != held_data || gfp_group != held_group)) begin
      report_mismatch("gfp_data or gfp_group changed while gfp_valid was high and gfp_ready low");
    end
    held_valid <= gfp_valid && !gfp_ready && sys_rst_n;
    held_data <= gfp_data;
    held_group <= gfp_group;

    if (gfp_valid && gfp_ready && sys_rst_n) begin
      g = int'(gfp_group);
      bytes[g] <= bytes[g] + 12;
      if (group_size[g] == 0) begin
        report_mismatch($sformatf("word for group %0d, which has no members", g));
      end else if (locked[g] && word_matches(g, gfp_data, next_position[g], next_rank[g])) begin
        advance(g);
      end else if (!locked[g]) begin
        low = group_position[g] - search_rows;
        if (locks[g] > 0 && low < next_position[g]) begin
          low = next_position[g];
        end
        if (low < 0) begin
          low = 0;
        end
        if (find_word(g, gfp_data, low, (low == next_position[g] && locks[g] > 0) ? next_rank[g] : 0,
                      group_position[g] + 1, position, rank)) begin
          // Only a first lock counts as a start. After a reported mismatch the stream is picked up
          // again to limit the reports, which is no restart of the group.
          locked[g] = 1;
          if (locks[g] == 0) begin
            locks[g] <= 1;
            $display("east: group %0d locked at row %0d rank %0d (%t)", g, position, rank, $realtime);
          end else begin
            resyncs <= resyncs + 1;
          end
          next_position[g] = position;
          next_rank[g] = rank;
          advance(g);
        end else begin
          mismatches <= mismatches + 1;
          report_mismatch($sformatf("group %0d: first word %h is no part of the group's stream", g, gfp_data));
        end
      end else if (allow_relock[g] && next_size[g] > 0 && restart_with_size(g, gfp_data, position, rank)) begin
        locks[g] <= locks[g] + 1;
        $display("east: group %0d restarted with %0d members at row %0d rank %0d (%t)", g, group_size[g],
                 position, rank, $realtime);
        next_position[g] = position;
        next_rank[g] = rank;
        advance(g);
      end else if (allow_relock[g] && find_restart(g, gfp_data, position, rank)) begin
        locks[g] <= locks[g] + 1;
        $display("east: group %0d restarted at row %0d rank %0d after row %0d rank %0d (%t)",
                 g, position, rank, next_position[g], next_rank[g], $realtime);
        next_position[g] = position;
        next_rank[g] = rank;
        fresh_after[g] = -1;
        advance(g);
      end else begin
        mismatches <= mismatches + 1;
        report_mismatch($sformatf("group %0d: word %h where row %0d rank %0d was expected%s", g, gfp_data,
                               next_position[g], next_rank[g],
                               !allow_relock[g] ? "" : (fresh_after[g] >= 0) ?
                               $sformatf(" (no fresh restart point beyond row %0d matches)", fresh_after[g]) :
                               " (no later restart point matches)"));
        locked[g] = 0;
      end
    end
  end

endmodule
