// Memory BIST control: rx_clk engines for the 1P macros and the A ports, then a sys_clk engine for the B ports.
module mbist_ctrl (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         sys_clk,
  input  logic         sys_rst_n,
  input  logic         test_mode,
  input  logic         mbist_en,          // asynchronous pin
  output logic         mbist_done,
  output logic         mbist_fail,
  // POINTER MACROS, RX_CLK
  output logic         ptr_bist_en,
  output logic         ptr_bist_men,
  output logic         ptr_bist_wen,
  output logic         ptr_bist_ren,
  output logic [5:0]   ptr_bist_addr,
  output logic [63:0]  ptr_bist_din,
  input  logic [255:0] ptr_bist_dout,
  // DESKEW A PORTS, RX_CLK
  output logic         dsk_a_bist_en,
  output logic         dsk_a_bist_men,
  output logic         dsk_a_bist_wen,
  output logic         dsk_a_bist_ren,
  output logic [9:0]   dsk_a_bist_addr,
  output logic [31:0]  dsk_a_bist_din,
  input  logic [287:0] dsk_a_bist_dout,
  // DESKEW B PORTS, SYS_CLK
  output logic         dsk_b_bist_en,
  output logic         dsk_b_bist_men,
  output logic         dsk_b_bist_wen,
  output logic         dsk_b_bist_ren,
  output logic [9:0]   dsk_b_bist_addr,
  output logic [31:0]  dsk_b_bist_din,
  input  logic [287:0] dsk_b_data
);

  // SYS SIDE: ENABLE AND A-SIDE HANDSHAKE
  logic enable_sync;
  logic a_request;
  logic a_done_sync;
  logic a_fail_held;
  logic rx_done;
  logic rx_fail;

  sync_bit u_enable (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (mbist_en),
    .q     (enable_sync)
  );

  sync_bit u_a_done (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (rx_done),
    .q     (a_done_sync)
  );

  // Four-phase handshake: a new request waits until the done flag of the previous one has been seen low, so
  // a done left over from an aborted or reset run never starts the B side.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      a_request   <= 1'b0;
      a_fail_held <= 1'b0;
    end else begin
      if (!enable_sync) begin
        a_request <= 1'b0;
      end else if (!a_done_sync) begin
        a_request <= 1'b1;
      end
      a_fail_held <= a_done_sync && rx_fail;
    end
  end

  // RX SIDE: POINTER MACROS AND A PORTS
  logic rx_run;
  logic ptr_done;
  logic ptr_fail;
  logic a_done;
  logic a_fail;

  sync_bit u_a_request (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (a_request),
    .q     (rx_run)
  );

  // The four 1P macros share one BIST bus, so the march runs four times and each pass compares one macro.
  mbist_engine #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64),
    .MACROS     (4),
    .SERIAL     (1'b1)
  ) u_ptr (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .run       (rx_run),
    .bist_en   (ptr_bist_en),
    .bist_men  (ptr_bist_men),
    .bist_wen  (ptr_bist_wen),
    .bist_ren  (ptr_bist_ren),
    .bist_addr (ptr_bist_addr),
    .bist_din  (ptr_bist_din),
    .read_data (ptr_bist_dout),
    .done      (ptr_done),
    .fail      (ptr_fail)
  );

  mbist_engine #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32),
    .MACROS     (9),
    .SERIAL     (1'b0)
  ) u_dsk_a (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .run       (rx_run),
    .bist_en   (dsk_a_bist_en),
    .bist_men  (dsk_a_bist_men),
    .bist_wen  (dsk_a_bist_wen),
    .bist_ren  (dsk_a_bist_ren),
    .bist_addr (dsk_a_bist_addr),
    .bist_din  (dsk_a_bist_din),
    .read_data (dsk_a_bist_dout),
    .done      (a_done),
    .fail      (a_fail)
  );

  // rx_fail is settled in the cycle that rx_done rises and holds while rx_done is high, so the sys side
  // samples it directly once the synchronised done is seen.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_done <= 1'b0;
      rx_fail <= 1'b0;
    end else begin
      rx_done <= rx_run && ptr_done && a_done;
      rx_fail <= ptr_fail || a_fail;
    end
  end

  // SYS SIDE: B PORTS
  logic b_run;
  logic b_done;
  logic b_fail;

  assign b_run = a_request && a_done_sync;

  mbist_engine #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32),
    .MACROS     (9),
    .SERIAL     (1'b0)
  ) u_dsk_b (
    .clk       (sys_clk),
    .rst_n     (sys_rst_n),
    .test_mode (test_mode),
    .run       (b_run),
    .bist_en   (dsk_b_bist_en),
    .bist_men  (dsk_b_bist_men),
    .bist_wen  (dsk_b_bist_wen),
    .bist_ren  (dsk_b_bist_ren),
    .bist_addr (dsk_b_bist_addr),
    .bist_din  (dsk_b_bist_din),
    .read_data (dsk_b_data),
    .done      (b_done),
    .fail      (b_fail)
  );

  // RESULT
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= b_run && b_done;
      mbist_fail <= b_run && b_done && (b_fail || a_fail_held);
    end
  end

endmodule
