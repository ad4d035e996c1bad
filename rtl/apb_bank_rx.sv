// Line-side register bank on rx_clk: configuration, counters, status reads and alarm sources.
module apb_bank_rx (
  input  logic         rx_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // HANDSHAKE FROM PCLK
  input  logic         request,
  input  logic [9:0]   held_address,
  input  logic         held_write,
  input  logic [31:0]  held_wdata,
  output logic         acknowledge,
  output logic         alive,             // low while the bank is in reset
  output logic [31:0]  read_data,
  // ALARMS TO PCLK
  output logic [3:0]   alarm_level,       // OOF, LOF, LOP, AIS
  output logic         event_request,     // toggles when event_held is new
  output logic [4:0]   event_held,        // loss of alignment, B1, B2, B3, MFI
  input  logic         event_acknowledge,
  input  logic         event_ready,       // pclk side takes event words
  // STATUS
  input  logic         line_inframe,
  input  logic         line_lof,
  input  logic [6:0]   frm_offset,
  input  logic [3:0]   b1_errors,
  input  logic [6:0]   b2_errors,
  input  logic [639:0] ptr_value,
  input  logic [63:0]  ptr_valid,
  input  logic [63:0]  ptr_ais,
  input  logic [63:0]  ptr_lop,
  input  logic [3:0]   ptr_inc_events,
  input  logic [3:0]   ptr_dec_events,
  input  logic [3:0]   ptr_ndf_events,
  input  logic [511:0] spe_sq,
  input  logic [63:0]  spe_sq_valid,
  input  logic [63:0]  spe_mfi_valid,
  input  logic [19:0]  b3_errors,
  input  logic [3:0]   mfi_errors,
  input  logic [7:0]   dsk_aligned,
  input  logic [7:0]   dsk_loss_events,
  // CONFIGURATION
  output logic [63:0]  cfg_member_enable,
  output logic [191:0] cfg_member_group,
  output logic [7:0]   cfg_lof_frames
);

  // REQUEST
  logic request_sync;
  logic strobe;
  logic strobe_q;

  sync_bit u_request (
    .clk   (rx_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      alive       <= 1'b0;
      strobe      <= 1'b0;
      strobe_q    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      alive    <= 1'b1;
      strobe   <= request_sync && !acknowledge && !strobe && !strobe_q;
      strobe_q <= strobe;
      if (strobe_q) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // DECODE
  logic       low_page;
  logic       member_page;
  logic       path_page;
  logic [5:0] index;
  logic       write_strobe;

  assign low_page     = held_address[9:6] == 4'd0;
  assign member_page  = held_address[9:6] == 4'd1;
  assign path_page    = held_address[9:6] == 4'd2;
  assign index        = held_address[5:0];
  assign write_strobe = strobe && held_write;

  // EVENT INPUT REGISTERS
  logic [3:0] b1_q;
  logic [6:0] b2_q;
  logic [6:0] b3_sum;
  logic [3:0] inc_q;
  logic [3:0] dec_q;
  logic [3:0] ndf_q;
  logic [2:0] mfi_sum;
  logic [7:0] loss_q;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_q    <= '0;
      b2_q    <= '0;
      b3_sum  <= '0;
      inc_q   <= '0;
      dec_q   <= '0;
      ndf_q   <= '0;
      mfi_sum <= '0;
      loss_q  <= '0;
    end else begin
      b1_q    <= b1_errors;
      b2_q    <= b2_errors;
      b3_sum  <= 7'(b3_errors[4:0]) + 7'(b3_errors[9:5]) + 7'(b3_errors[14:10]) + 7'(b3_errors[19:15]);
      inc_q   <= ptr_inc_events;
      dec_q   <= ptr_dec_events;
      ndf_q   <= ptr_ndf_events;
      mfi_sum <= 3'(mfi_errors[0]) + 3'(mfi_errors[1]) + 3'(mfi_errors[2]) + 3'(mfi_errors[3]);
      loss_q  <= dsk_loss_events;
    end
  end

  // COUNTERS
  logic [31:0] b1_count;
  logic [31:0] b2_count;
  logic [31:0] b3_count;
  logic [31:0] inc_count;
  logic [31:0] dec_count;
  logic [31:0] ndf_count;
  logic [31:0] mfi_count;
  logic [7:0]  loss_count [8];

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_count  <= '0;
      b2_count  <= '0;
      b3_count  <= '0;
      inc_count <= '0;
      dec_count <= '0;
      ndf_count <= '0;
      mfi_count <= '0;
      for (int g = 0; g < 8; g++) begin
        loss_count[g] <= '0;
      end
    end else begin
      b1_count  <= b1_count + 32'(b1_q);
      b2_count  <= b2_count + 32'(b2_q);
      b3_count  <= b3_count + 32'(b3_sum);
      inc_count <= inc_count + 32'(inc_q);
      dec_count <= dec_count + 32'(dec_q);
      ndf_count <= ndf_count + 32'(ndf_q);
      mfi_count <= mfi_count + 32'(mfi_sum);
      for (int g = 0; g < 8; g++) begin
        loss_count[g] <= loss_count[g] + 8'(loss_q[g]);
      end
    end
  end

  // ALARM LEVELS
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_level <= '0;
    end else begin
      alarm_level <= {|ptr_ais, |ptr_lop, line_lof, !line_inframe};
    end
  end

  // ALARM EVENTS
  // Events are merged into one pending set and sent as a held word with a toggle, so a burst shorter than a
  // pclk period is never lost. While the pclk side is in reset or settling they wait in the pending set.
  logic [4:0] event_new;
  logic [4:0] event_pending;
  logic       event_ack_sync;
  logic       event_ready_sync;

  assign event_new = {mfi_sum != 3'd0, b3_sum != 7'd0, b2_q != 7'd0, b1_q != 4'd0, loss_q != 8'd0};

  sync_bit u_event_acknowledge (
    .clk   (rx_clk),
    .rst_n (rst_n),
    .d     (event_acknowledge),
    .q     (event_ack_sync)
  );

  sync_bit u_event_ready (
    .clk   (rx_clk),
    .rst_n (rst_n),
    .d     (event_ready),
    .q     (event_ready_sync)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
      event_held    <= '0;
      event_request <= 1'b0;
    end else if (event_ready_sync && event_request == event_ack_sync && event_pending != 5'd0) begin
      event_held    <= event_pending;
      event_pending <= event_new;
      event_request <= !event_request;
    end else begin
      event_pending <= event_pending | event_new;
    end
  end

  // LOF_FRAMES
  // The gate also opens in reset, so that the reset value is loaded by a clock edge even when the reset was
  // low from power-up and never fell.
  logic lof_write;
  logic lof_clock;

  assign lof_write = write_strobe && low_page && index == 6'd4;

  clk_gate u_lof_gate (
    .clk       (rx_clk),
    .enable    (lof_write || !rst_n),
    .test_mode (test_mode),
    .gclk      (lof_clock)
  );

  always_ff @(posedge lof_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lof_frames <= 8'd24;
    end else begin
      cfg_lof_frames <= held_wdata[7:0];
    end
  end

  // MEMBER TABLE
  // One clock gate per member replaces the four load multiplexers of its entry.
  for (genvar m = 0; m < 64; m++) begin : g_member
    logic       member_write;
    logic       member_clock;
    logic       enable_bit;
    logic [2:0] group_bits;

    assign member_write = write_strobe && member_page && index == 6'(m);

    clk_gate u_gate (
      .clk       (rx_clk),
      .enable    (member_write || !rst_n),
      .test_mode (test_mode),
      .gclk      (member_clock)
    );

    always_ff @(posedge member_clock or negedge rst_n) begin
      if (!rst_n) begin
        enable_bit <= 1'b0;
        group_bits <= 3'd0;
      end else begin
        enable_bit <= held_wdata[0];
        group_bits <= held_wdata[6:4];
      end
    end

    assign cfg_member_enable[m]        = enable_bit;
    assign cfg_member_group[3*m +: 3]  = group_bits;
  end

  // READ ADDRESS
  // The held address is copied on rx_clk while the synchronised request is high. It is stable from before the
  // request toggles, so the copy is taken one cycle ahead of the strobe, and the read multiplexer starts from
  // a local register.
  logic [9:0] read_address;

  always_ff @(posedge rx_clk) begin
    if (request_sync) begin
      read_address <= held_address;
    end
  end

  logic       read_low;
  logic       read_member;
  logic       read_path;
  logic [5:0] read_index;

  assign read_low    = read_address[9:6] == 4'd0;
  assign read_member = read_address[9:6] == 4'd1;
  assign read_path   = read_address[9:6] == 4'd2;
  assign read_index  = read_address[5:0];

  // READ MULTIPLEXER
  // Each page's word is registered in the strobe cycle, and the page is chosen in the next, because the path
  // page gathers status from the whole die.
  logic [31:0] low_value;
  logic [31:0] member_value;
  logic [31:0] path_value;

  always_comb begin
    case (read_index)
      6'd1:    low_value = {17'd0, frm_offset, 5'd0, line_lof, !line_inframe, line_inframe};
      6'd4:    low_value = {24'd0, cfg_lof_frames};
      6'd8:    low_value = b1_count;
      6'd9:    low_value = b2_count;
      6'd10:   low_value = b3_count;
      6'd11:   low_value = inc_count;
      6'd12:   low_value = dec_count;
      6'd13:   low_value = ndf_count;
      6'd14:   low_value = mfi_count;
      6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23: begin
        low_value = {16'd0, loss_count[read_index[2:0]], 7'd0, dsk_aligned[read_index[2:0]]};
      end
      default: low_value = 32'd0;
    endcase
  end

  assign member_value = {25'd0, cfg_member_group[3*read_index +: 3], 3'd0, cfg_member_enable[read_index]};
  assign path_value = {6'd0,
                       ptr_value[10*read_index +: 10],
                       spe_sq[8*read_index +: 8],
                       3'd0,
                       spe_sq_valid[read_index],
                       spe_mfi_valid[read_index],
                       ptr_lop[read_index],
                       ptr_ais[read_index],
                       ptr_valid[read_index]};

  logic        page_clock;
  logic [31:0] low_word;
  logic [31:0] member_word;
  logic [31:0] path_word;

  clk_gate u_page_gate (
    .clk       (rx_clk),
    .enable    (strobe),
    .test_mode (test_mode),
    .gclk      (page_clock)
  );

  always_ff @(posedge page_clock) begin
    low_word    <= low_value;
    member_word <= member_value;
    path_word   <= path_value;
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (read_low) begin
      read_value = low_word;
    end else if (read_member) begin
      read_value = member_word;
    end else if (read_path) begin
      read_value = path_word;
    end
  end

  // READ DATA
  // Loaded with the acknowledge and then held until the next request, so pclk can sample it once the
  // acknowledge has crossed.
  logic read_clock;

  clk_gate u_read_gate (
    .clk       (rx_clk),
    .enable    (strobe_q),
    .test_mode (test_mode),
    .gclk      (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

endmodule
