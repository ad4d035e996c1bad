// APB3 slave on pclk: local registers, sticky alarms and the handshakes to the line-side and system-side banks.
module apb_regs (
  // APB, PCLK
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  input  logic         test_mode,
  // LINE SIDE, RX_CLK
  input  logic         rx_clk,
  input  logic         rx_rst_n,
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
  output logic [63:0]  cfg_member_enable,
  output logic [191:0] cfg_member_group,
  output logic [7:0]   cfg_lof_frames,
  // SYSTEM SIDE, SYS_CLK
  input  logic         sys_clk,
  input  logic         sys_rst_n,
  input  logic [7:0]   rd_idle
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4650;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    CAPTURE = 2'd1,
    REQUEST = 2'd2,
    WAIT    = 2'd3
  } state_t;

  state_t state;

  // HANDSHAKE REGISTERS TO THE BANKS
  logic [9:0]  held_address;    // word address, paddr[11:2]
  logic        held_write;
  logic [31:0] held_wdata;
  logic        rx_request;
  logic        sys_request;
  logic        rx_acknowledge;
  logic        sys_acknowledge;
  logic        rx_bank_alive;
  logic        sys_bank_alive;
  logic [31:0] rx_read_data;
  logic [31:0] sys_read_data;

  // ALARM SOURCES FROM THE LINE SIDE
  logic [3:0]  alarm_level;
  logic        event_request;
  logic [4:0]  event_held;
  logic        event_acknowledge;
  logic        event_ready;

  // BANKS
  apb_bank_rx u_bank_rx (
    .rx_clk            (rx_clk),
    .rst_n             (rx_rst_n),
    .test_mode         (test_mode),
    .request           (rx_request),
    .held_address      (held_address),
    .held_write        (held_write),
    .held_wdata        (held_wdata),
    .acknowledge       (rx_acknowledge),
    .alive             (rx_bank_alive),
    .read_data         (rx_read_data),
    .alarm_level       (alarm_level),
    .event_request     (event_request),
    .event_held        (event_held),
    .event_acknowledge (event_acknowledge),
    .event_ready       (event_ready),
    .line_inframe      (line_inframe),
    .line_lof          (line_lof),
    .frm_offset        (frm_offset),
    .b1_errors         (b1_errors),
    .b2_errors         (b2_errors),
    .ptr_value         (ptr_value),
    .ptr_valid         (ptr_valid),
    .ptr_ais           (ptr_ais),
    .ptr_lop           (ptr_lop),
    .ptr_inc_events    (ptr_inc_events),
    .ptr_dec_events    (ptr_dec_events),
    .ptr_ndf_events    (ptr_ndf_events),
    .spe_sq            (spe_sq),
    .spe_sq_valid      (spe_sq_valid),
    .spe_mfi_valid     (spe_mfi_valid),
    .b3_errors         (b3_errors),
    .mfi_errors        (mfi_errors),
    .dsk_aligned       (dsk_aligned),
    .dsk_loss_events   (dsk_loss_events),
    .cfg_member_enable (cfg_member_enable),
    .cfg_member_group  (cfg_member_group),
    .cfg_lof_frames    (cfg_lof_frames)
  );

  apb_bank_sys u_bank_sys (
    .sys_clk      (sys_clk),
    .rst_n        (sys_rst_n),
    .request      (sys_request),
    .held_address (held_address),
    .acknowledge  (sys_acknowledge),
    .alive        (sys_bank_alive),
    .read_data    (sys_read_data),
    .rd_idle      (rd_idle)
  );

  // SYNCHRONISERS INTO PCLK
  logic rx_alive;
  logic sys_alive;
  logic rx_ack_sync;
  logic sys_ack_sync;
  logic event_request_sync;
  logic [3:0] alarm_level_sync;

  sync_bit u_rx_alive (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (rx_bank_alive),
    .q     (rx_alive)
  );

  sync_bit u_sys_alive (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (sys_bank_alive),
    .q     (sys_alive)
  );

  sync_bit u_rx_ack (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (rx_acknowledge),
    .q     (rx_ack_sync)
  );

  sync_bit u_sys_ack (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (sys_acknowledge),
    .q     (sys_ack_sync)
  );

  sync_bit u_event_request (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (event_request),
    .q     (event_request_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_level
    sync_bit u_level (
      .clk   (pclk),
      .rst_n (prst_n),
      .d     (alarm_level[i]),
      .q     (alarm_level_sync[i])
    );
  end

  // SETTLING WINDOW
  // The alive flags are cleared by prst_n and need two pclk edges to show a bank that is already running,
  // so for seven cycles after prst_n rises a bank that looks dead is waited for instead of refused.
  logic [2:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // ADDRESS DECODE
  logic [9:0] word_address;
  logic       low_page;
  logic [5:0] low_index;
  logic       select_id;
  logic       select_alarm;
  logic       select_irq_enable;
  logic       select_group;
  logic       need_rx;
  logic       need_sys;

  assign word_address      = paddr[11:2];
  assign low_page          = word_address[9:6] == 4'd0;
  assign low_index         = word_address[5:0];
  assign select_id         = low_page && low_index == 6'd0;
  assign select_alarm      = low_page && low_index == 6'd2;
  assign select_irq_enable = low_page && low_index == 6'd3;
  assign select_group      = low_page && low_index[5:3] == 3'd2;

  always_comb begin
    need_rx = 1'b0;
    if (low_page) begin
      need_rx = low_index == 6'd1
             || low_index == 6'd4
             || (low_index >= 6'd8 && low_index <= 6'd14)
             || select_group;
    end else if (word_address[9:6] == 4'd1 || word_address[9:6] == 4'd2) begin
      need_rx = 1'b1;
    end
  end

  assign need_sys = select_group;

  // LOCAL REGISTERS
  logic [8:0] alarm;
  logic [8:0] irq_enable;
  logic       event_acknowledge_q;
  logic       start;
  logic       local_write;
  logic [8:0] alarm_clear;
  logic [8:0] alarm_set;
  logic       event_arrived;
  logic [31:0] local_read;

  assign start         = psel && state == IDLE && !pready;
  assign local_write   = start && pwrite && !need_rx && !need_sys;
  assign alarm_clear   = (local_write && select_alarm) ? pwdata[8:0] : 9'd0;
  assign event_arrived = event_ready && (event_request_sync ^ event_acknowledge_q);
  assign alarm_set     = {event_arrived ? event_held : 5'd0, alarm_level_sync};
  assign event_acknowledge = event_acknowledge_q;

  always_comb begin
    local_read = 32'd0;
    if (select_id) begin
      local_read = ID_VALUE;
    end else if (select_alarm) begin
      local_read[8:0] = alarm;
    end else if (select_irq_enable) begin
      local_read[8:0] = irq_enable;
    end
  end

  // A cause that is present in the same cycle as a clear wins, so a level alarm can only be cleared once
  // its cause has gone.
  // The bank keeps its event toggle through prst_n, so after a reset here a toggle that differs from the
  // acknowledge may be a word that was already delivered. Until the settling window is over the toggle is
  // acknowledged without setting ALARM, and event_ready holds new events in the bank until then.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      alarm               <= '0;
      irq_enable          <= '0;
      irq                 <= 1'b0;
      event_acknowledge_q <= 1'b0;
      event_ready         <= 1'b0;
    end else begin
      alarm               <= (alarm & ~alarm_clear) | alarm_set;
      irq                 <= |(alarm & irq_enable);
      event_acknowledge_q <= event_request_sync;
      event_ready         <= settled;
      if (local_write && select_irq_enable) begin
        irq_enable <= pwdata[8:0];
      end
    end
  end

  // BANK ACCESS
  logic need_rx_q;
  logic need_sys_q;
  logic rx_busy;
  logic sys_busy;
  logic rx_dead;
  logic sys_dead;
  logic refuse;
  logic waiting;
  logic abort;
  logic rx_finish;
  logic sys_finish;

  assign rx_busy    = rx_request || rx_ack_sync;
  assign sys_busy   = sys_request || sys_ack_sync;
  assign rx_dead    = !rx_alive && settled;
  assign sys_dead   = !sys_alive && settled;
  assign refuse     = (need_rx && rx_dead) || (need_sys && sys_dead);
  assign abort      = (need_rx_q && rx_dead) || (need_sys_q && sys_dead);
  assign waiting    = (need_rx_q && !rx_alive) || (need_sys_q && !sys_alive) || rx_busy || sys_busy;
  assign rx_finish  = need_rx_q && rx_request && rx_ack_sync;
  assign sys_finish = need_sys_q && sys_request && sys_ack_sync;

  // Held address and data change only while neither bank is busy, because a bank reads them after its
  // synchronised request and until its acknowledge has been seen low again.
  always_ff @(posedge pclk) begin
    if (state == CAPTURE && !abort && !waiting) begin
      held_address <= paddr[11:2];
      held_write   <= pwrite;
      held_wdata   <= pwdata;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state       <= IDLE;
      need_rx_q   <= 1'b0;
      need_sys_q  <= 1'b0;
      rx_request  <= 1'b0;
      sys_request <= 1'b0;
      prdata      <= '0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          prdata <= '0;
          if (start) begin
            if (!need_rx && !need_sys) begin
              pready <= 1'b1;
              prdata <= local_read;
            end else if (refuse) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
            end else begin
              need_rx_q  <= need_rx;
              need_sys_q <= need_sys;
              state      <= CAPTURE;
            end
          end
        end

        CAPTURE: begin
          if (abort) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end else if (!waiting) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (abort) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end else begin
            rx_request  <= need_rx_q;
            sys_request <= need_sys_q;
            state       <= WAIT;
          end
        end

        WAIT: begin
          if (abort) begin
            rx_request  <= 1'b0;
            sys_request <= 1'b0;
            prdata      <= '0;
            pready      <= 1'b1;
            pslverr     <= 1'b1;
            state       <= IDLE;
          end else begin
            prdata <= prdata | (rx_finish ? rx_read_data : 32'd0) | (sys_finish ? sys_read_data : 32'd0);
            if (rx_finish) begin
              rx_request <= 1'b0;
              need_rx_q  <= 1'b0;
            end
            if (sys_finish) begin
              sys_request <= 1'b0;
              need_sys_q  <= 1'b0;
            end
            if ((!need_rx_q || rx_finish) && (!need_sys_q || sys_finish)) begin
              pready <= 1'b1;
              state  <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
