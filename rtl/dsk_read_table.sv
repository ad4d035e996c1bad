// Deskew read tables: a member sweep that builds the twelve-rank links and each group's first lane members.
module dsk_read_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      group_run,
  input  logic [64*3-1:0] member_group,
  input  logic [63:0]     member_in,
  input  logic [64*6-1:0] member_sq,
  input  logic [8*7-1:0]  group_size,
  output logic [64*6-1:0] next_member,     // member twelve ranks later in the same group
  output logic [7:0]      table_ready,
  output logic            init_valid,
  output logic [2:0]      init_group,
  output logic [11:0]     init_lanes,
  output logic [5:0]      init_member
);

  // SWEEP
  logic [5:0] sweep;
  logic [7:0] armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
    end else begin
      sweep <= sweep + 6'd1;
    end
  end

  // The swept member's entries and its source rank are registered in two steps before the
  // compare, because the member and size selections are 64:1 and 8:1 multiplexers.
  logic [5:0] fetched_index;
  logic [2:0] fetched_group;
  logic [5:0] fetched_rank;
  logic       fetched_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_index <= '0;
      fetched_group <= '0;
      fetched_rank  <= '0;
      fetched_in    <= 1'b0;
    end else begin
      fetched_index <= sweep;
      fetched_group <= member_group[3*sweep +: 3];
      fetched_rank  <= member_sq[6*sweep +: 6];
      fetched_in    <= member_in[sweep];
    end
  end

  logic [6:0] fetched_size;
  logic [5:0] step;
  logic [5:0] source_rank;
  logic [11:0] lane_hit;

  assign fetched_size = group_size[7*fetched_group +: 7];

  // TWELVE-RANK LINKS
  // The swept member is the successor of the member whose rank is its own minus 12, modulo the size.
  always_comb begin
    if (fetched_size >= 7'd13) begin
      step = 6'd12;
    end else if (fetched_size >= 7'd6) begin
      step = 6'd12 - fetched_size[5:0];
    end else begin
      step = 6'd0;
    end
    if (fetched_rank >= step) begin
      source_rank = fetched_rank - step;
    end else begin
      source_rank = fetched_rank + fetched_size[5:0] - step;
    end
  end

  // Lane l starts on rank l modulo the size.
  for (genvar l = 0; l < 12; l++) begin : g_lane
    logic [5:0] lane_rank;

    always_comb begin
      if (fetched_size >= 7'd12) begin
        lane_rank = 6'(l);
      end else if (fetched_size >= 7'd6) begin
        lane_rank = (6'(l) >= fetched_size[5:0]) ? 6'(l) - fetched_size[5:0] : 6'(l);
      end else begin
        case (fetched_size[2:0])
          3'd2:    lane_rank = 6'(l % 2);
          3'd3:    lane_rank = 6'(l % 3);
          3'd4:    lane_rank = 6'(l % 4);
          3'd5:    lane_rank = 6'(l % 5);
          default: lane_rank = 6'd0;
        endcase
      end
    end

    assign lane_hit[l] = lane_rank == fetched_rank;
  end

  logic [5:0]  sweep_index;
  logic [2:0]  sweep_group;
  logic [5:0]  sweep_source;
  logic [11:0] sweep_lanes;
  logic        sweep_in;
  logic        sweep_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index  <= '0;
      sweep_group  <= '0;
      sweep_source <= '0;
      sweep_lanes  <= '0;
      sweep_in     <= 1'b0;
    end else begin
      sweep_index  <= fetched_index;
      sweep_group  <= fetched_group;
      sweep_source <= source_rank;
      sweep_lanes  <= lane_hit;
      sweep_in     <= fetched_in;
    end
  end

  assign sweep_live = sweep_in & group_run[sweep_group] & ~table_ready[sweep_group];

  // A group is ready after one whole sweep that started while it ran.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= '0;
      table_ready <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        if (!group_run[g]) begin
          armed[g]       <= 1'b0;
          table_ready[g] <= 1'b0;
        end else if (sweep_index == 6'd63) begin
          armed[g] <= 1'b1;
          if (armed[g]) begin
            table_ready[g] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar m = 0; m < 64; m++) begin : g_link
    logic hit;

    assign hit = sweep_live
               & member_in[m]
               & (member_group[3*m +: 3] == sweep_group)
               & (member_sq[6*m +: 6] == sweep_source);

    always_ff @(posedge clk) begin
      if (hit) begin
        next_member[6*m +: 6] <= sweep_index;
      end
    end
  end

  assign init_valid  = sweep_live;
  assign init_group  = sweep_group;
  assign init_lanes  = sweep_lanes & {12{sweep_live}};
  assign init_member = sweep_index;

endmodule
