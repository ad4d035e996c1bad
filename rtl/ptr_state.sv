// Pointer group: twelve lane interpreters and their read-modify-write schedule on the four state memories.
module ptr_state (
  input  logic         rx_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // LINE
  input  logic [95:0]  line_data,
  input  logic [3:0]   line_row,
  input  logic [10:0]  line_col,
  input  logic         line_inframe,
  input  logic         line_lof,
  // PATH STATUS
  output logic [639:0] ptr_value,
  output logic [127:0] ptr_just,
  output logic [63:0]  ptr_valid,
  output logic [63:0]  ptr_ais,
  output logic [63:0]  ptr_lop,
  output logic [3:0]   ptr_inc_events,
  output logic [3:0]   ptr_dec_events,
  output logic [3:0]   ptr_ndf_events,
  // MEMORY BIST
  input  logic         ptr_bist_en,
  input  logic         ptr_bist_men,
  input  logic         ptr_bist_wen,
  input  logic         ptr_bist_ren,
  input  logic [5:0]   ptr_bist_addr,
  input  logic [63:0]  ptr_bist_din,
  output logic [255:0] ptr_bist_dout
);

  logic lost;

  assign lost = ~line_inframe | line_lof | ptr_bist_en;

  // WINDOW STROBES
  // Slot s has H1 in word s, its head copy in word 15 + s, the comparison with H2 in word 16 + s, the update
  // in word 17 + s and the write and the alarm collection in word 18 + s. Every strobe is registered one cycle
  // ahead from the line position and feeds only the last gate before a register. The lanes register their
  // own copies of copy_ahead and compare_ahead.
  logic        row_three;
  logic        h1_shift;
  logic [5:0]  copy_ahead;     // head copy of head k next cycle
  logic        ahead_six;      // a head of lanes 0 to 3 is compared next cycle
  logic        ahead_five;     // a head of lanes 4 to 11 is compared next cycle
  logic [5:0]  head_compare;   // comparison of head k, word 16 + k
  logic [5:0]  head_update;    // update of head k, word 17 + k
  logic        calm_one;       // not lost in the last cycle
  logic        calm_two;       // nor in the cycle before
  logic        settled;        // slot col - 17 was compared and nothing was lost since
  logic [15:0] collect;        // alarm collection of slot s, word 18 + s
  logic        window_end;     // write of slot 15 set up this cycle

  assign row_three  = (line_row == 4'd3);
  assign ahead_six  = ~lost & row_three & (line_col >= 11'd15) & (line_col <= 11'd20);
  assign ahead_five = ~lost & row_three & (line_col >= 11'd15) & (line_col <= 11'd19);
  assign settled    = ~lost & calm_one & calm_two & row_three;

  for (genvar k = 0; k < 6; k++) begin : g_copy
    assign copy_ahead[k] = ~lost & row_three & (line_col == 11'(14 + k));
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_shift     <= 1'b0;
      head_compare <= '0;
      head_update  <= '0;
      calm_one     <= 1'b0;
      calm_two     <= 1'b0;
      collect      <= '0;
      window_end   <= 1'b0;
    end else begin
      h1_shift <= ((line_row == 4'd2) & (line_col == 11'd1439)) | (row_three & (line_col <= 11'd30));
      for (int k = 0; k < 6; k++) begin
        head_compare[k] <= ~lost & row_three & (line_col == 11'(15 + k));
      end
      head_update <= head_compare;
      calm_one    <= ~lost;
      calm_two    <= calm_one;
      for (int s = 0; s < 16; s++) begin
        collect[s] <= settled & (line_col == 11'(17 + s));
      end
      window_end <= ~lost & calm_one & row_three & (line_col == 11'd31);
    end
  end

  // A window clears fresh only if it ran from slot 0 to slot 15 in frame, so that every slot of the pair that
  // the next frame reads was written. The parity turns with the write of slot 15 set up.
  logic frame_parity;
  logic fresh;
  logic window_started;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_parity   <= 1'b0;
      fresh          <= 1'b1;
      window_started <= 1'b0;
    end else if (lost) begin
      fresh          <= 1'b1;
      window_started <= 1'b0;
    end else if (head_compare[0]) begin
      window_started <= 1'b1;
    end else if (window_end) begin
      frame_parity   <= ~frame_parity;
      window_started <= 1'b0;
      if (window_started) begin
        fresh <= 1'b0;
      end
    end
  end

  // MEMORY CONTROL
  // Slot s is read in word 14 + s from pair (s + frame_parity) mod 2 and written in word 18 + s to the other
  // pair. Read and write are four words apart, so in every word they fall in different pairs. Pair A is
  // macros 0 and 1, pair B macros 2 and 3.
  logic            read_next;
  logic            write_next;
  logic            write_pair_next;
  logic [3:0]      read_addr_next;
  logic [3:0]      write_addr_next;
  logic [1:0]      pair_enable;
  logic [1:0]      pair_write;
  logic [1:0][3:0] pair_addr;
  logic            read_from_b;

  assign read_next       = ~lost & row_three & (line_col >= 11'd13) & (line_col <= 11'd28);
  assign write_next      = settled & (line_col >= 11'd17) & (line_col <= 11'd32);
  assign write_pair_next = line_col[0] ^ frame_parity;
  assign read_addr_next  = line_col[3:0] + 4'd3;
  assign write_addr_next = line_col[3:0] - 4'd1;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_enable <= '0;
      pair_write  <= '0;
      pair_addr   <= '0;
      read_from_b <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (write_next & (write_pair_next == 1'(pair))) begin
          pair_enable[pair] <= 1'b1;
          pair_write[pair]  <= 1'b1;
          pair_addr[pair]   <= write_addr_next;
        end else begin
          pair_enable[pair] <= read_next & (write_pair_next != 1'(pair));
          pair_write[pair]  <= 1'b0;
          pair_addr[pair]   <= read_addr_next;
        end
      end
      read_from_b <= pair_enable[1] & ~pair_write[1];
    end
  end

  // MEMORIES
  logic [63:0] write_word [2];
  logic [63:0] read_word  [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_ptr u_sram (
      .clk       (rx_clk),
      .enable    (pair_enable[macro / 2]),
      .write     (pair_write[macro / 2]),
      .addr      ({2'b00, pair_addr[macro / 2]}),
      .wdata     (write_word[macro % 2]),
      .rdata     (read_word[macro]),
      .bist_en   (ptr_bist_en),
      .bist_men  (ptr_bist_men),
      .bist_wen  (ptr_bist_wen),
      .bist_ren  (ptr_bist_ren),
      .bist_addr (ptr_bist_addr),
      .bist_din  (ptr_bist_din)
    );

    assign ptr_bist_dout[64*macro +: 64] = read_word[macro];
  end

  // READ REGISTER
  // One register next to the macros serves both pairs. A fresh window loads zeros, which is the record of
  // LOP or LOP-C with every count cleared, so the register needs no reset.
  logic [59:0] read_even;
  logic [59:0] read_odd;

  always_ff @(posedge rx_clk) begin
    if (fresh) begin
      read_even <= '0;
      read_odd  <= '0;
    end else begin
      read_even <= read_from_b ? read_word[2][59:0] : read_word[0][59:0];
      read_odd  <= read_from_b ? read_word[3][59:0] : read_word[1][59:0];
    end
  end

  // LANES
  // Lane groups {0,4,8} and {1,5,9} sit in the even macro of a pair, the other two in the odd macro.
  logic [9:0]  lane_record_in  [12];
  logic [9:0]  lane_record_out [12];
  logic [11:0] lane_ais;
  logic [11:0] lane_lop;
  logic [59:0] lane_pointer [12];
  logic [11:0] lane_just    [12];
  logic [11:0] lane_inc;
  logic [11:0] lane_dec;
  logic [11:0] lane_ndf;
  logic [11:0] lane_compare_ahead;

  assign lane_compare_ahead = {{8{ahead_five}}, {4{ahead_six}}};

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    localparam int POSITION = 3 * ((lane % 4) % 2) + lane / 4;

    if ((lane % 4) < 2) begin : g_even
      assign lane_record_in[lane]             = read_even[10*POSITION +: 10];
      assign write_word[0][10*POSITION +: 10] = lane_record_out[lane];
    end else begin : g_odd
      assign lane_record_in[lane]             = read_odd[10*POSITION +: 10];
      assign write_word[1][10*POSITION +: 10] = lane_record_out[lane];
    end

    ptr_lane #(
      .LANE (lane)
    ) u_lane (
      .rx_clk        (rx_clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .line_byte     (line_data[95-8*lane -: 8]),
      .h1_shift      (h1_shift),
      .copy_ahead    (copy_ahead),
      .compare_ahead (lane_compare_ahead[lane]),
      .head_update   (head_update),
      .fresh         (fresh),
      .record_in     (lane_record_in[lane]),
      .record_out    (lane_record_out[lane]),
      .sts_ais       (lane_ais[lane]),
      .sts_lop       (lane_lop[lane]),
      .head_pointer  (lane_pointer[lane]),
      .head_just     (lane_just[lane]),
      .inc_event     (lane_inc[lane]),
      .dec_event     (lane_dec[lane]),
      .ndf_event     (lane_ndf[lane])
    );
  end

  assign write_word[0][63:60] = '0;
  assign write_word[1][63:60] = '0;

  // HEAD POINTERS
  // Path p is the head STS-1 p, in lane p mod 12 and slot p div 12.
  for (genvar path = 0; path < 64; path++) begin : g_head
    assign ptr_value[10*path +: 10] = lane_pointer[path % 12][10*(path / 12) +: 10];
    assign ptr_just[2*path +: 2]    = lane_just[path % 12][2*(path / 12) +: 2];
  end

  // PATH ALARMS
  // The head of path p is decided first, then STS-1 p + 64, then p + 128, each in a later slot. The alarms
  // are taken from the lanes' record registers one cycle after the update, gather in collected_* and reach
  // ptr_ais and ptr_lop at the last one, so they change once a frame. The collect strobes already exclude a
  // loss since the comparison, so only the outputs look at lost.
  logic [63:0] collected_ais;
  logic [63:0] collected_lop;

  for (genvar path = 0; path < 64; path++) begin : g_path
    localparam int HEAD_LANE   = path % 12;
    localparam int HEAD_SLOT   = path / 12;
    localparam int FIRST_LANE  = (path + 64) % 12;
    localparam int FIRST_SLOT  = (path + 64) / 12;
    localparam int SECOND_LANE = (path + 128) % 12;
    localparam int SECOND_SLOT = (path + 128) / 12;

    always_ff @(posedge rx_clk or negedge rst_n) begin
      if (!rst_n) begin
        collected_ais[path] <= 1'b0;
        collected_lop[path] <= 1'b1;
      end else if (collect[HEAD_SLOT]) begin
        collected_ais[path] <= lane_ais[HEAD_LANE];
        collected_lop[path] <= lane_lop[HEAD_LANE];
      end else if (collect[FIRST_SLOT]) begin
        collected_ais[path] <= collected_ais[path] | lane_ais[FIRST_LANE];
        collected_lop[path] <= collected_lop[path] | lane_lop[FIRST_LANE];
      end
    end

    always_ff @(posedge rx_clk or negedge rst_n) begin
      if (!rst_n) begin
        ptr_ais[path] <= 1'b0;
        ptr_lop[path] <= 1'b1;
      end else if (lost) begin
        ptr_ais[path] <= 1'b0;
        ptr_lop[path] <= 1'b1;
      end else if (collect[SECOND_SLOT]) begin
        ptr_ais[path] <= collected_ais[path] | lane_ais[SECOND_LANE];
        ptr_lop[path] <= collected_lop[path] | lane_lop[SECOND_LANE];
      end
    end
  end

  // A state is NORM, AIS or LOP (CONC, AIS-C or LOP-C), so valid is the absence of both alarms.
  assign ptr_valid = ~(ptr_ais | ptr_lop);

  // EVENT COUNTS
  function automatic logic [3:0] ones(input logic [11:0] bits);
    ones = '0;
    for (int i = 0; i < 12; i++) begin
      ones = ones + 4'(bits[i]);
    end
  endfunction

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_inc_events <= '0;
      ptr_dec_events <= '0;
      ptr_ndf_events <= '0;
    end else begin
      ptr_inc_events <= ones(lane_inc);
      ptr_dec_events <= ones(lane_dec);
      ptr_ndf_events <= ones(lane_ndf);
    end
  end

endmodule
