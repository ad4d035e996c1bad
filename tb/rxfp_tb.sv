// Self-checking top-level testbench of rxfp.
module rxfp_tb;

  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // VCAT AND RUN TIMING
  // First pointer frame whose VC-4 carries MFI1 = 14 on an undelayed member. Framing takes two
  // frames and pointers three, so SQ and MFI2 arrive in the first VC-4s that can be read.
  localparam int SQ_FRAME = 4;
  localparam int FRAME_TIMEOUT = 40;

  // CLOCKS AND RESETS
  logic rx_clk = 0;
  logic sys_clk = 0;
  logic pclk = 0;
  logic rx_rst_n = 0;
  logic sys_rst_n = 0;
  logic presetn = 0;

  // DUT PORTS
  logic [95:0] rx_data;
  logic [95:0] gfp_data;
  logic [2:0]  gfp_group;
  logic        gfp_valid;
  logic        gfp_ready = 1;
  logic [95:0] lb_data;
  logic        lb_frame;
  logic [11:0] paddr = '0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        mbist_en = 0;
  logic        mbist_done;
  logic        mbist_fail;

  rxfp dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .sys_clk    (sys_clk),
    .sys_rst_n  (sys_rst_n),
    .gfp_data   (gfp_data),
    .gfp_group  (gfp_group),
    .gfp_valid  (gfp_valid),
    .gfp_ready  (gfp_ready),
    .lb_data    (lb_data),
    .lb_frame   (lb_frame),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  oc192_source u_source (
    .rx_clk  (rx_clk),
    .rx_data (rx_data)
  );

  east_checker u_east (
    .sys_clk   (sys_clk),
    .sys_rst_n (sys_rst_n),
    .gfp_data  (gfp_data),
    .gfp_group (gfp_group),
    .gfp_valid (gfp_valid),
    .gfp_ready (gfp_ready)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real rx_period = 9.645;
  real sys_period = 9.645;
  int rx_high_ps;
  int rx_low_ps;
  int sys_high_ps;
  int sys_low_ps;
  int sys_phase_ps;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", rx_period));
    void'($urandom(seed));
    rx_high_ps = int'(rx_period * 500.0);
    rx_low_ps = int'(rx_period * 1000.0) - rx_high_ps;

    // sys_clk runs up to 0.5% off rx_clk, except in the workload run whose figure is quoted at equal rates.
    if (test_name == "workload") begin
      sys_period = rx_period;
    end else begin
      sys_period = rx_period * (1.0 + (real'($urandom_range(0, 1000)) - 500.0) / 100000.0);
    end
    sys_high_ps = int'(sys_period * 500.0);
    sys_low_ps = int'(sys_period * 1000.0) - sys_high_ps;
    sys_phase_ps = $urandom_range(100, rx_high_ps + rx_low_ps - 100);
  end

  // CLOCK GENERATION
  initial begin
    #1ps;
    forever begin
      #(rx_high_ps * 1ps) rx_clk = 1;
      #(rx_low_ps * 1ps) rx_clk = 0;
    end
  end

  initial begin
    #1ps;
    #(sys_phase_ps * 1ps);
    forever begin
      #(sys_high_ps * 1ps) sys_clk = 1;
      #(sys_low_ps * 1ps) sys_clk = 0;
    end
  end

  initial begin
    #3ns;
    forever begin
      #10ns pclk = 1;
      #10ns pclk = 0;
    end
  end

  // LOOPBACK CHECK
  // lb_data sampled at an rx_clk edge carries the line word that rx_data started seven edges
  // earlier. One edge drives rx_data, and the loopback path has six registers.
  localparam int LOOPBACK_LAG = 7;
  bit lb_armed = 0;
  bit lb_locked = 0;
  int lb_locks = 0;
  longint lb_words = 0;
  logic rx_reset_seen = 0;

  always @(posedge rx_clk) begin
    logic [3:0] index;
    logic [95:0] expected;
    bit start;
    index = 4'(u_source.word_count - LOOPBACK_LAG);
    expected = u_source.expected_line[index];
    start = u_source.expected_frame_start[index];
    if (rx_reset_seen && !rx_rst_n && (lb_data != '0 || lb_frame)) begin
      report_mismatch("lb_data or lb_frame nonzero while rx_rst_n is asserted");
    end
    rx_reset_seen <= !rx_rst_n;
    if (lb_armed && rx_rst_n) begin
      if (!lb_locked) begin
        if (lb_frame && start) begin
          lb_locked <= 1;
          lb_locks <= lb_locks + 1;
          if (lb_data != expected) begin
            report_mismatch($sformatf("loopback frame word %h, expected %h", lb_data, expected));
          end
        end else if (lb_frame) begin
          report_mismatch("lb_frame away from row 0 word 0");
        end
      end else begin
        lb_words <= lb_words + 1;
        if (lb_frame != start) begin
          report_mismatch($sformatf("lb_frame %0d where the line %s row 0 word 0", lb_frame,
                                 start ? "has" : "does not have"));
        end
        if (lb_data != expected) begin
          report_mismatch($sformatf("loopback word %h, expected %h", lb_data, expected));
        end
      end
    end
  end

  task automatic arm_loopback();
    lb_locked = 0;
    lb_armed = 1;
  endtask

  task automatic disarm_loopback();
    lb_armed = 0;
    lb_locked = 0;
  endtask

  // EAST FLOW CONTROL
  // ready_percent below 100 drops gfp_ready at random, and stall_cycles forces it low for a while.
  int ready_percent = 100;
  int stall_cycles = 0;

  always @(posedge sys_clk) begin
    if (stall_cycles > 0) begin
      gfp_ready <= 0;
      stall_cycles <= stall_cycles - 1;
    end else begin
      gfp_ready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  // APB MASTER
  // Signals are driven on the rising edge and sampled on the falling edge, which every output
  // of the slave has settled by.
  int apb_timeout = 1000;
  bit apb_aborted = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    waited = 0;
    apb_aborted = 0;
    @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_aborted = 1;
        break;
      end
      if (pready) begin
        break;
      end
      waited++;
      if (waited > apb_timeout) begin
        report_error($sformatf("APB access to 0x%03h never completes", address));
        break;
      end
      @(posedge pclk);
    end
    read_data = apb_aborted ? '0 : prdata;
    error = apb_aborted ? 0 : pslverr;
    @(posedge pclk);
    psel <= 0;
    penable <= 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1, address, data, unused, error);
    if (error) begin
      report_error($sformatf("pslverr on a write to 0x%03h", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(0, address, '0, data, error);
    if (error) begin
      report_error($sformatf("pslverr on a read of 0x%03h", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                             expected, mask));
    end
  endtask

  // FRAME TIMING
  task automatic wait_frame(input int target);
    while (u_source.frame < target) begin
      @(u_source.row_start);
    end
  endtask

  task automatic wait_frames(input int count);
    wait_frame(u_source.frame + count);
  endtask

  task automatic wait_row(input int target);
    while (u_source.row != target) begin
      @(u_source.row_start);
    end
  endtask

  // GROUP SET-UP
  task automatic clear_groups();
    for (int p = 0; p < PATHS; p++) begin
      member_enable[p] = 0;
      member_group[p] = 7;
      member_sq[p] = p;
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_size[g] = 0;
      group_position[g] = 0;
    end
  endtask

  task automatic add_member(input int path, input int group);
    member_enable[path] = 1;
    member_group[path] = group;
    member_sq[path] = group_size[group];
    group_size[group]++;
  endtask

  // Shuffles the SQ of the members of one group so that SQ order differs from path order.
  task automatic shuffle_sq(input int group);
    int paths[$];
    int swap;
    int other;
    for (int p = 0; p < PATHS; p++) begin
      if (member_enable[p] && member_group[p] == group) begin
        paths.push_back(p);
      end
    end
    for (int k = paths.size() - 1; k > 0; k--) begin
      other = $urandom_range(0, k);
      swap = member_sq[paths[k]];
      member_sq[paths[k]] = member_sq[paths[other]];
      member_sq[paths[other]] = swap;
    end
  endtask

  task automatic set_pointers(input int low, input int high);
    int base;
    base = 16 * $urandom_range(1, 200) + ((14 - SQ_FRAME) & 15);
    for (int p = 0; p < PATHS; p++) begin
      u_source.pointer[p] = $urandom_range(low, high);
      u_source.mfi_base[p] = base;
    end
  endtask

  // Delays a path by one VC-4 frame through its MFI phase.
  task automatic lag_one_frame(input int path);
    u_source.mfi_base[path] = u_source.mfi_base[0] - 1;
  endtask

  task automatic program_members();
    for (int p = 0; p < PATHS; p++) begin
      apb_write(REG_MEMBER + 12'(4 * p), {25'd0, 3'(member_group[p]), 3'd0, member_enable[p]});
    end
  endtask

  // BRING-UP
  task automatic release_resets();
    #100ns;
    rx_rst_n = 1;
    sys_rst_n = 1;
    presetn = 1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_east_locked(input int deadline_frame);
    bit all;
    do begin
      repeat (64) @(posedge sys_clk);
      all = 1;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        if (group_size[g] > 0 && !u_east.locked[g]) begin
          all = 0;
        end
      end
    end while (!all && u_source.frame < deadline_frame);
    if (!all) begin
      for (int g = 0; g < MAX_GROUPS; g++) begin
        if (group_size[g] > 0 && !u_east.locked[g]) begin
          report_error($sformatf("group %0d sends nothing east by frame %0d", g, deadline_frame));
        end
      end
    end
  endtask

  task automatic wait_loopback_locked(input int frames);
    int deadline;
    deadline = u_source.frame + frames;
    while (!lb_locked && u_source.frame < deadline) begin
      repeat (64) @(posedge rx_clk);
    end
    if (!lb_locked) begin
      report_error($sformatf("no loopback frame lock within %0d frames", frames));
    end
  endtask

  task automatic start_traffic();
    release_resets();
    program_members();
    arm_loopback();
    wait_loopback_locked(4);
    wait_east_locked(SQ_FRAME + 9);
  endtask

  // THROUGHPUT
  // Bytes per group over whole line frames, against members x 2340 bytes a frame. Random
  // gfp_ready leaves a longer backlog at the window edges, so the tolerance grows with it.
  task automatic check_throughput(input int frames, input bit print_figure);
    longint first_bytes[MAX_GROUPS];
    longint first_cycles;
    longint delivered;
    longint cycles;
    real expected;
    real per_kcycle;
    int tolerance;
    wait_frames(1);
    @(posedge sys_clk);
    first_cycles = u_east.cycles;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      first_bytes[g] = u_east.bytes[g];
    end
    wait_frames(frames);
    @(posedge sys_clk);
    cycles = u_east.cycles - first_cycles;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      if (group_size[g] > 0) begin
        delivered = u_east.bytes[g] - first_bytes[g];
        expected = real'(group_size[g]) * C4_BYTES * frames;
        tolerance = 4 * group_size[g] + 48 + 20 * (100 - ready_percent);
        per_kcycle = real'(delivered) * 1000.0 / real'(cycles);
        $display("throughput: group %0d, %0d members, %0d bytes in %0d sys_clk cycles (%0.1f per kcycle)",
                 g, group_size[g], delivered, cycles, per_kcycle);
        if (delivered < expected - tolerance || delivered > expected + tolerance) begin
          report_error($sformatf("group %0d delivered %0d bytes over %0d frames, expected %0.0f", g, delivered,
                                 frames, expected));
        end
        if (print_figure) begin
          $display("FIGURE members %0d", group_size[g]);
          $display("FIGURE payload_bytes_per_kcycle %0d", int'(per_kcycle));
        end
      end
    end
  endtask

  // STATUS CHECKS
  task automatic check_framer(input int offset);
    apb_expect(REG_FRAMER, {17'd0, 7'(offset), 8'h01}, 32'h0000_7F07, "framer in frame at the line offset");
  endtask

  task automatic check_groups_aligned();
    for (int g = 0; g < MAX_GROUPS; g++) begin
      if (group_size[g] > 0) begin
        apb_expect(REG_GROUP_STATUS + 12'(4 * g), 32'h3, 32'h3, $sformatf("group %0d aligned and read", g));
      end
    end
  endtask

  task automatic read_loss_counts(output int counts[MAX_GROUPS]);
    logic [31:0] data;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      apb_read(REG_GROUP_STATUS + 12'(4 * g), data);
      counts[g] = int'(data[15:8]);
    end
  endtask

  task automatic check_path(input int path, input logic [31:0] expected, input logic [31:0] mask, input string what);
    apb_expect(REG_PATH_STATUS + 12'(4 * path), expected, mask, $sformatf("path %0d %s", path, what));
  endtask

  function automatic logic [31:0] path_ok_status(input int path);
    return {6'd0, 10'(u_source.pointer[path]), 8'(member_sq[path]), 8'h19};
  endfunction

  task automatic check_members_valid();
    for (int p = 0; p < PATHS; p++) begin
      if (member_enable[p]) begin
        check_path(p, path_ok_status(p), 32'h03FF_FF1F, "valid with its pointer, MFI and SQ");
      end
    end
  endtask

  task automatic allow_relock(input bit allow);
    for (int g = 0; g < MAX_GROUPS; g++) begin
      u_east.allow_relock[g] = allow;
    end
  endtask

  // WORKLOAD
  // One full-rate group of every member, SQ order shuffled against path order.
  task automatic run_workload();
    set_pointers(100, 160);
    for (int p = 0; p < PATHS; p++) begin
      add_member(p, 0);
    end
    shuffle_sq(0);
    u_source.offset = $urandom_range(0, 95);
    start_traffic();
    check_throughput(2, 1);
    check_framer(u_source.offset);
    check_groups_aligned();
    check_members_valid();
    apb_expect(REG_GROUP_STATUS, 32'h0000_0003, 32'h0000_FF03, "no loss of alignment in the workload");
  endtask

  // MEMORY BIST
  // A complete run, then a run aborted by mbist_en during the A side and raised again, with
  // rx_rst_n during the B side of the new run, which must run both sides again before mbist_done
  // rises. Each side takes 10,240 operations, so no complete run ends within 20,000 sys_clk cycles.
  localparam int BIST_LIMIT = 50000;
  localparam int BIST_SHORTEST = 20000;

  task automatic bist_complete(input string what);
    int cycles;
    cycles = 0;
    while (!mbist_done && cycles < BIST_LIMIT) begin
      @(posedge sys_clk);
      cycles++;
    end
    $display("mbist: %s done after %0d sys_clk cycles, fail %0d", what, cycles, mbist_fail);
    if (!mbist_done) begin
      report_error($sformatf("mbist_done not within %0d sys_clk cycles of the %s", BIST_LIMIT, what));
    end else if (cycles < BIST_SHORTEST) begin
      report_error($sformatf("mbist_done %0d sys_clk cycles after the %s, too early for two whole marches",
                             cycles, what));
    end
    repeat (100) @(posedge sys_clk);
    if (!mbist_done || mbist_fail) begin
      report_error($sformatf("BIST result done %0d fail %0d after the %s", mbist_done, mbist_fail, what));
    end
    if (gfp_valid) begin
      report_error("gfp_valid during BIST");
    end
  endtask

  task automatic bist_stop();
    mbist_en = 0;
    repeat (5) @(posedge sys_clk);
    if (mbist_done || mbist_fail) begin
      report_error("mbist_done or mbist_fail high five sys_clk cycles after mbist_en fell");
    end
    repeat (50) @(posedge sys_clk);
  endtask

  task automatic run_mbist();
    release_resets();
    repeat (10) @(posedge sys_clk);
    if (mbist_done || mbist_fail) begin
      report_error("mbist_done or mbist_fail high before mbist_en");
    end
    mbist_en = 1;
    bist_complete("rise of mbist_en");
    bist_stop();

    // ABORT DURING THE A SIDE, THEN RX_RST_N DURING THE B SIDE
    mbist_en = 1;
    repeat (3000) @(posedge sys_clk);
    bist_stop();
    mbist_en = 1;
    repeat (15000) @(posedge sys_clk);
    if (mbist_done) begin
      report_error("mbist_done high during the B side");
    end
    rx_rst_n = 0;
    #80ns;
    rx_rst_n = 1;
    bist_complete("rx_rst_n during the B side");
    bist_stop();
  endtask

  // FRAMING
  // Three errored framing patterns keep the frame and a fourth loses it. Each offset change
  // therefore brings OOF, and LOF once LOF_FRAMES is below the time spent hunting.
  task automatic poll_framer_until_locked(output logic [31:0] seen);
    logic [31:0] data;
    int deadline;
    seen = '0;
    deadline = u_source.frame + 5;
    while (!lb_locked && u_source.frame < deadline) begin
      apb_read(REG_FRAMER, data);
      seen |= data;
      repeat (50) @(posedge pclk);
    end
    if (!lb_locked) begin
      report_error("no loopback frame lock within 5 frames of the offset change");
    end
  endtask

  // A loss of frame puts every path in LOP until three equal pointers have been seen in frame again,
  // so the frame after an offset move reads LOP on every path.
  task automatic check_paths_valid(input string when);
    for (int p = 0; p < PATHS; p++) begin
      check_path(p, {6'd0, 10'(u_source.pointer[p]), 16'h0001}, 32'h03FF_0007, {"valid ", when});
    end
  endtask

  task automatic check_paths_lost(input string when);
    for (int p = 0; p < PATHS; p++) begin
      check_path(p, 32'h4, 32'h7, {"in LOP ", when});
    end
  endtask

  task automatic move_offset(input int offset);
    int first;
    wait_frames(1);
    first = u_source.frame;
    u_source.framing_error_frames = 3;
    wait_frame(first + 2);
    wait_row(5);
    check_framer(u_source.offset);
    apb_expect(REG_ALARM, 32'h0, 32'h3, "no OOF after three errored framing patterns");
    check_paths_valid("after three errored framing patterns");
    wait_frame(first + 3);
    disarm_loopback();
    u_source.offset = offset;
    wait_frames(1);
    arm_loopback();
    check_paths_lost("while the framer hunts");
  endtask

  task automatic run_framing();
    logic [31:0] seen;
    u_source.offset = 0;
    set_pointers(100, 700);
    release_resets();
    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    arm_loopback();
    wait_loopback_locked(4);
    apb_expect(REG_LOF_FRAMES, 32'd24, 32'hFF, "LOF_FRAMES reset value");
    check_framer(0);
    apb_write(REG_ALARM, 32'h1FF);
    apb_write(REG_IRQ_ENABLE, 32'h2);

    // OFFSET 40, OOF WITHOUT LOF
    move_offset(40);
    poll_framer_until_locked(seen);
    wait_frames(1);
    check_framer(40);
    apb_expect(REG_ALARM, 32'h1, 32'h3, "OOF and no LOF at the default LOF_FRAMES");
    if (irq) begin
      report_error("irq high with only OOF raised and LOF enabled");
    end
    apb_write(REG_ALARM, 32'h1);
    apb_expect(REG_ALARM, 32'h0, 32'h3, "OOF cleared by writing one");

    // OFFSET 95, LOF AFTER ONE FRAME
    apb_write(REG_LOF_FRAMES, 32'd1);
    apb_expect(REG_LOF_FRAMES, 32'd1, 32'hFF, "LOF_FRAMES written");
    move_offset(95);
    poll_framer_until_locked(seen);
    if (!seen[2]) begin
      report_error("FRAMER never showed LOF while hunting with LOF_FRAMES = 1");
    end
    if (!seen[1]) begin
      report_error("FRAMER never showed OOF while hunting");
    end
    apb_expect(REG_ALARM, 32'h3, 32'h3, "OOF and LOF raised");
    if (!irq) begin
      report_error("irq low with LOF raised and enabled");
    end
    wait_frames(2);
    check_framer(95);
    apb_write(REG_ALARM, 32'h3);
    repeat (10) @(posedge pclk);
    if (irq) begin
      report_error("irq still high after the alarms were cleared");
    end
    apb_expect(REG_ALARM, 32'h0, 32'h3, "alarms stay clear once back in frame");

    hunt_every_offset();
  endtask

  // HUNT AT EVERY OFFSET
  // Each offset is hunted afresh after an rx reset, with the line restarted at row 0 word 0 so that
  // the A1/A2 boundary follows at once. FRAMER shows the offset from the find on, a frame before
  // the framer is in frame, so all 96 offsets take less than a frame. The last one is then
  // followed into frame.
  task automatic hunt_every_offset();
    int offsets[$];
    logic [31:0] data;
    for (int k = 0; k < 96; k++) begin
      offsets.push_back(k);
    end
    offsets.shuffle();
    disarm_loopback();
    foreach (offsets[n]) begin
      u_source.offset = offsets[n];
      rx_rst_n = 0;
      #80ns;
      rx_rst_n = 1;
      repeat (4) @(posedge rx_clk);
      #1ns;
      u_source.restart_frame();
      repeat (40) @(posedge rx_clk);
      apb_read(REG_FRAMER, data);
      if ((data & 32'h0000_7F07) != {17'd0, 7'(offsets[n]), 8'h02}) begin
        report_error($sformatf("FRAMER reads 0x%08h after a boundary at offset %0d", data, offsets[n]));
      end
    end
    $display("framing: all 96 offsets found at %t", $realtime);
    arm_loopback();
    wait_loopback_locked(3);
    check_framer(u_source.offset);
  endtask

  // POINTER EVENTS
  // The group holds paths 4 to 19 and 48 to 63. Paths 36 and 38 go to LOP while the group is
  // acquired. The other events follow once the group sends east: an increment and a decrement on
  // a member of each lane group (p mod 4), which must pass without a byte lost, pointer events on
  // paths 33 to 35, and AIS on each STS-1 of a path: the whole of path 37, the pointer of head 24
  // alone, the first concatenation STS-1 of path 45 and the second of paths 2 and 43.
  localparam int INCREMENTED[5] = '{48, 5, 62, 19, 33};
  localparam int DECREMENTED[5] = '{4, 9, 54, 63, 34};
  localparam int AIS_STS1[4] = '{24, 64 + 45, 128 + 2, 128 + 43};

  function automatic bit path_in_ais(input int path);
    for (int k = 0; k < 4; k++) begin
      if (AIS_STS1[k] % 64 == path) begin
        return 1;
      end
    end
    return path == 37;
  endfunction

  // NDF AFTER A FRESH WINDOW
  // The first window after reset is that of frame 1 and starts every head in LOP. Path 21 sends an NDF to a
  // new pointer in that window and path 42 an NDF to its own pointer in the next one. A head in LOP refuses
  // the NDF, which also ends its run of equal new pointers, so path 21 is valid in frame 4 and path 42 in
  // frame 5, a frame and two frames after path 20. PATH_STATUS shows pointer 0 until the first NORM.
  localparam int FRESH_NDF_PATH = 21;
  localparam int NEXT_NDF_PATH = 42;

  task automatic send_fresh_window_ndfs();
    wait_frame(1);
    u_source.new_pointer[FRESH_NDF_PATH] = (u_source.pointer[FRESH_NDF_PATH] + 200) % 783;
    u_source.action[FRESH_NDF_PATH] = ACTION_NEW_POINTER;
    wait_frame(2);
    u_source.new_pointer[NEXT_NDF_PATH] = u_source.pointer[NEXT_NDF_PATH];
    u_source.action[NEXT_NDF_PATH] = ACTION_NEW_POINTER;
  endtask

  task automatic check_fresh_window_ndfs();
    wait_frame(3);
    wait_row(5);
    check_path(20, {6'd0, 10'(u_source.pointer[20]), 16'h0001}, 32'h03FF_0007, "valid three frames after reset");
    check_path(FRESH_NDF_PATH, 32'h4, 32'h03FF_0007, "in LOP after an NDF in the first window");
    check_path(NEXT_NDF_PATH, 32'h4, 32'h03FF_0007, "in LOP after an NDF in the second window");
    apb_expect(REG_NDF_COUNT, 32'h0, '1, "no NDF counted in LOP after reset");
    wait_frame(4);
    wait_row(5);
    check_path(FRESH_NDF_PATH, {6'd0, 10'(u_source.pointer[FRESH_NDF_PATH]), 16'h0001}, 32'h03FF_0007,
               "valid on the third equal new pointer after its NDF");
    check_path(NEXT_NDF_PATH, 32'h4, 32'h03FF_0007, "in LOP after two equal new pointers that followed its NDF");
    wait_frame(5);
    wait_row(5);
    check_path(NEXT_NDF_PATH, {6'd0, 10'(u_source.pointer[NEXT_NDF_PATH]), 16'h0001}, 32'h03FF_0007,
               "valid on the third equal new pointer after its NDF");
    apb_expect(REG_NDF_COUNT, 32'h0, '1, "no NDF counted in the first frames after reset");
  endtask

  // Members are checked with their MFI and SQ, other paths for state and pointer. Paths 36 and 38
  // are left out until their LOP is due.
  task automatic check_every_path(input bit ais_due, input bit lop_due, input string when);
    for (int p = 0; p < PATHS; p++) begin
      if (ais_due && path_in_ais(p)) begin
        check_path(p, 32'h2, 32'h7, {"in AIS ", when});
      end else if ((p == 36 || p == 38) && lop_due) begin
        check_path(p, 32'h4, 32'h7, {"in LOP ", when});
      end else if (p == 36 || p == 38) begin
        continue;
      end else if (member_enable[p]) begin
        check_path(p, path_ok_status(p), 32'h03FF_FF1F, {"member valid ", when});
      end else begin
        check_path(p, {6'd0, 10'(u_source.pointer[p]), 16'h0001}, 32'h03FF_0007, {"valid ", when});
      end
    end
  endtask

  task automatic run_pointers();
    logic [31:0] increments;
    logic [31:0] decrements;
    logic [31:0] new_data_flags;
    int losses[MAX_GROUPS];
    int losses_after[MAX_GROUPS];
    int first;
    set_pointers(200, 350);
    for (int p = 4; p < 20; p++) begin
      add_member(p, 0);
    end
    for (int p = 48; p < 64; p++) begin
      add_member(p, 0);
    end
    shuffle_sq(0);
    u_source.offset = $urandom_range(0, 95);
    fork
      send_fresh_window_ndfs();
      begin
        wait_frame(SQ_FRAME + 1);
        u_source.invalid_pointer[36] = 1;
        u_source.concatenation_error[38] = 1;
      end
    join_none
    release_resets();
    program_members();
    arm_loopback();
    wait_loopback_locked(4);
    check_fresh_window_ndfs();
    wait_east_locked(SQ_FRAME + 9);
    check_members_valid();
    read_loss_counts(losses);
    apb_read(REG_INC_COUNT, increments);
    apb_read(REG_DEC_COUNT, decrements);
    apb_read(REG_NDF_COUNT, new_data_flags);
    apb_write(REG_ALARM, 32'h1FF);

    // JUSTIFICATIONS, NEW POINTER, AIS
    wait_frames(1);
    first = u_source.frame;
    for (int k = 0; k < 5; k++) begin
      u_source.action[INCREMENTED[k]] = ACTION_INCREMENT;
      u_source.action[DECREMENTED[k]] = ACTION_DECREMENT;
    end
    u_source.new_pointer[35] = (u_source.pointer[35] + 300) % 783;
    u_source.action[35] = ACTION_NEW_POINTER;
    u_source.ais[37] = 1;
    for (int k = 0; k < 4; k++) begin
      u_source.ais_pointer[AIS_STS1[k]] = 1;
    end
    wait_frame(first + 1);
    wait_row(5);
    apb_expect(REG_INC_COUNT, increments + 5, '1, "five increments counted");
    apb_expect(REG_DEC_COUNT, decrements + 5, '1, "five decrements counted");
    apb_expect(REG_NDF_COUNT, new_data_flags + 1, '1, "one new data flag counted");
    for (int k = 0; k < 4; k++) begin
      check_path(INCREMENTED[k], path_ok_status(INCREMENTED[k]), 32'h03FF_FF1F, "after an increment");
      check_path(DECREMENTED[k], path_ok_status(DECREMENTED[k]), 32'h03FF_FF1F, "after a decrement");
    end
    for (int p = 33; p <= 35; p++) begin
      check_path(p, {6'd0, 10'(u_source.pointer[p]), 16'h0001}, 32'h03FF_0007, "after a pointer event");
    end

    // AIS AFTER THREE FRAMES, LOP AFTER EIGHT
    wait_frame(first + 3);
    wait_row(5);
    check_every_path(1, 0, "with AIS due");
    apb_expect(REG_ALARM, 32'h8, 32'h8, "AIS alarm");
    wait_frame(SQ_FRAME + 9);
    wait_row(5);
    check_path(36, 32'h4, 32'h7, "in LOP after eight invalid pointers");
    check_path(38, 32'h4, 32'h7, "in LOP after eight concatenation errors");
    apb_expect(REG_ALARM, 32'h4, 32'h4, "LOP alarm");

    // RECOVERY
    // Path 36 leaves its invalid pointers with an NDF to a new pointer. A head in LOP must refuse the NDF,
    // so the path stays in LOP until the third frame that repeats the new pointer with a normal NDF.
    wait_frames(1);
    u_source.invalid_pointer[36] = 0;
    u_source.new_pointer[36] = (u_source.pointer[36] + 200) % 783;
    u_source.action[36] = ACTION_NEW_POINTER;
    u_source.ais[37] = 0;
    u_source.concatenation_error[38] = 0;
    for (int k = 0; k < 4; k++) begin
      u_source.ais_pointer[AIS_STS1[k]] = 0;
    end
    wait_row(5);
    check_path(36, 32'h4, 32'h7, "in LOP after an NDF");
    apb_expect(REG_NDF_COUNT, new_data_flags + 1, '1, "no NDF counted in LOP");
    wait_frames(2);
    wait_row(5);
    check_path(36, 32'h4, 32'h7, "in LOP after two equal new pointers");
    wait_frames(1);
    wait_row(5);
    check_path(36, {6'd0, 10'(u_source.pointer[36]), 16'h0001}, 32'h03FF_0007, "valid on the third equal pointer");
    check_path(38, {6'd0, 10'(u_source.pointer[38]), 16'h0001}, 32'h03FF_0007, "valid again");
    check_every_path(0, 0, "after recovery");
    apb_expect(REG_INC_COUNT, increments + 5, '1, "no further increments");
    apb_expect(REG_DEC_COUNT, decrements + 5, '1, "no further decrements");
    apb_expect(REG_NDF_COUNT, new_data_flags + 1, '1, "no further new data flags");
    read_loss_counts(losses_after);
    if (losses_after[0] != losses[0]) begin
      report_error("group 0 lost alignment during justifications and events on other paths");
    end
    check_throughput(1, 0);
  endtask

  // SINGLE EVENTS
  // Every B3 error is sent alone, and its alarm is read and cleared before the next B3 byte is
  // corrupted. Paths are taken in pointer order at least 12 steps apart, so their B3 bytes come in
  // that order within one frame, about 1.8 us apart. The wait after each byte covers the line
  // pipeline and the 6 pclk cycles an event takes to reach ALARM.
  localparam int SINGLE_EVENT_STEPS = 12;
  localparam int SINGLE_EVENT_WAIT = 20;

  task automatic check_single_events();
    int paths[$];
    int last;
    logic [31:0] base;
    last = -SINGLE_EVENT_STEPS;
    for (int value = 0; value < 783; value++) begin
      for (int p = 0; p < PATHS; p++) begin
        if (u_source.pointer[p] == value && value >= last + SINGLE_EVENT_STEPS) begin
          paths.push_back(p);
          last = value;
        end
      end
    end
    apb_write(REG_ALARM, 32'h80);
    apb_read(REG_B3_COUNT, base);
    foreach (paths[k]) begin
      apb_expect(REG_ALARM, 32'h0, 32'h80, "no B3 alarm before a single B3 error");
      u_source.b3_error[paths[k]] = 8'h01;
      wait (u_source.b3_error[paths[k]] == '0);
      repeat (SINGLE_EVENT_WAIT) @(posedge pclk);
      apb_expect(REG_ALARM, 32'h80, 32'h80, $sformatf("B3 alarm from a single B3 error on path %0d", paths[k]));
      apb_write(REG_ALARM, 32'h80);
    end
    apb_expect(REG_B3_COUNT, base + 32'(paths.size()), '1, "one B3 error counted for each single error");
    $display("errors: %0d single B3 errors, each seen in ALARM", paths.size());
  endtask

  // PARITY AND MULTIFRAME ERRORS
  // Parity bytes are corrupted at the source, so every injected bit is exactly one counted error.
  // The second frame carries eight single line bits, one in each bit position of a byte, in eight
  // lanes and from the first word of the frame to the last. Each is one B1 error. Those outside the
  // regenerator section overhead (rows 0 to 2, words 0 to 47) are B2 errors too, and those in a VC-4
  // byte of a valid path B3 errors. None of the paths hit (24, 38 and 53) is a member.
  task automatic run_errors();
    logic [31:0] base_b1;
    logic [31:0] base_b2;
    logic [31:0] base_b3;
    logic [31:0] base_mfi;
    int first;
    set_pointers(100, 250);
    for (int p = 0; p < 16; p++) begin
      add_member(p, 0);
    end
    u_source.offset = $urandom_range(0, 95);
    start_traffic();
    check_single_events();
    wait_frames(1);
    apb_write(REG_ALARM, 32'h1FF);
    apb_write(REG_IRQ_ENABLE, 32'h1E0);
    apb_read(REG_B1_COUNT, base_b1);
    apb_read(REG_B2_COUNT, base_b2);
    apb_read(REG_B3_COUNT, base_b3);
    apb_read(REG_MFI_COUNT, base_mfi);
    if (irq) begin
      report_error("irq high before any error");
    end

    // A CLEAN FRAME
    wait_frames(1);
    apb_expect(REG_B1_COUNT, base_b1, '1, "no B1 error in clean traffic");
    apb_expect(REG_B2_COUNT, base_b2, '1, "no B2 error in clean traffic");
    apb_expect(REG_B3_COUNT, base_b3, '1, "no B3 error in clean traffic");
    apb_expect(REG_MFI_COUNT, base_mfi, '1, "no MFI mismatch in clean traffic");
    apb_expect(REG_ALARM, 32'h0, 32'h1E0, "no parity or MFI alarm in clean traffic");

    first = u_source.frame;
    u_source.b1_error = 8'h05;
    u_source.b2_error[5] = 8'h11;
    u_source.b2_error[100] = 8'h01;
    u_source.b2_error[191] = 8'hFF;
    u_source.b3_error[3] = 8'h01;
    u_source.b3_error[40] = 8'h03;
    u_source.mfi_error[50] = 1;
    u_source.add_line_error(6, 20, 0, 7);
    wait_frame(first + 1);
    u_source.b1_error = 8'h02;
    u_source.add_line_error(0, 0, 5, 0);
    u_source.add_line_error(0, 40, 11, 1);
    u_source.add_line_error(1, 0, 7, 2);
    u_source.add_line_error(2, 47, 2, 3);
    u_source.add_line_error(2, 700, 8, 4);
    u_source.add_line_error(4, 30, 4, 5);
    u_source.add_line_error(7, 333, 10, 6);
    u_source.add_line_error(8, 1439, 1, 7);
    wait_frame(first + 3);
    wait_row(5);
    apb_expect(REG_B1_COUNT, base_b1 + 12, '1, "B1 errors: 3 in B1 bytes, 9 on the line");
    apb_expect(REG_B2_COUNT, base_b2 + 16, '1, "B2 errors: 11 in B2 bytes, 5 on the line");
    apb_expect(REG_B3_COUNT, base_b3 + 6, '1, "B3 errors: 3 in B3 bytes, 3 on the line");
    apb_expect(REG_MFI_COUNT, base_mfi + 1, '1, "one MFI mismatch");
    apb_expect(REG_ALARM, 32'h1E0, 32'h1E0, "B1, B2, B3 and MFI alarms");
    if (!irq) begin
      report_error("irq low with enabled alarms raised");
    end
    apb_write(REG_ALARM, 32'h1E0);
    repeat (10) @(posedge pclk);
    if (irq) begin
      report_error("irq high after the alarms were cleared");
    end
    apb_expect(REG_ALARM, 32'h0, 32'h1E0, "alarms cleared by writing ones");
    check_path(3, path_ok_status(3), 32'h03FF_FF1F, "member unaffected by a B3 error");
  endtask

  // DR-1, A-PORT ARBITRATION
  // Pointer 557 with path 56 at 606 completes seven words of macro 2 in consecutive slots.
  // Pointer 331 puts every member in the same phase.
  task automatic run_dr1();
    int value;
    value = 557;
    void'($value$plusargs("pointer=%d", value));
    set_pointers(value, value);
    if (value == 557) begin
      u_source.pointer[56] = 606;
    end
    for (int p = 0; p < PATHS; p++) begin
      add_member(p, 0);
    end
    u_source.offset = $urandom_range(0, 95);
    start_traffic();
    check_throughput(2, 0);
    check_groups_aligned();
    apb_expect(REG_GROUP_STATUS, 32'h0000_0003, 32'h0000_FF03, "no loss of alignment");
    if (value == 331) begin
      in_phase_groups();
    end
  endtask

  // NEW SQS
  // Polls PATH_STATUS until every member shows MFI and SQ valid with the SQ that the bench now sends.
  task automatic wait_new_sq(input int frames);
    int deadline;
    bit waiting;
    logic [31:0] data;
    deadline = u_source.frame + frames;
    do begin
      repeat (500) @(posedge pclk);
      waiting = 0;
      for (int p = 0; p < PATHS && !waiting; p++) begin
        if (member_enable[p]) begin
          apb_read(REG_PATH_STATUS + 12'(4 * p), data);
          waiting = (data & 32'h0000_FF18) != {16'd0, 8'(member_sq[p]), 8'h18};
        end
      end
    end while (waiting && u_source.frame < deadline);
    if (waiting) begin
      report_error($sformatf("members without their new SQ and MFI by frame %0d", deadline));
    end
  endtask

  // REGROUPING
  // Every member leaves its group, and the bench waits until each running group has gone idle.
  task automatic empty_groups();
    logic [31:0] data;
    for (int p = 0; p < PATHS; p++) begin
      apb_write(REG_MEMBER + 12'(4 * p), 32'h0);
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      if (group_size[g] > 0) begin
        do begin
          repeat (200) @(posedge pclk);
          apb_read(REG_GROUP_STATUS + 12'(4 * g), data);
        end while (data[1:0] != 2'b00);
      end
    end
    repeat (200) @(posedge pclk);
  endtask

  // The far end starts its multiframes afresh at MFI1 = 13, so that the SQs of the new groups arrive within two
  // VC-4s instead of a whole multiframe, and the members are programmed once PATH_STATUS shows them.
  task automatic send_new_sqs();
    int step;
    wait_row(4);
    step = (13 - (u_source.mfi_base[0] + u_source.pointer_frame)) & 15;
    for (int p = 0; p < PATHS; p++) begin
      u_source.mfi_base[p] += step;
    end
    wait_new_sq(8);
    program_members();
  endtask

  // IN-PHASE GROUPS
  // Paths 0 to 61 are dealt in turn to groups 1 to 3 of 18, 14 and 30 members (slot need 10.33), each with SQs
  // from 0. All members stand at one pointer, so the blocks of the three groups become readable at the same
  // limit step, and ports 2 and 5 each serve seven members of the largest group.
  localparam int IN_PHASE_SIZES[3] = '{18, 14, 30};

  task automatic in_phase_groups();
    int losses[MAX_GROUPS];
    int next;

    empty_groups();

    // REGROUP
    clear_groups();
    next = 0;
    for (int p = 0; p < 62; p++) begin
      while (group_size[next + 1] == IN_PHASE_SIZES[next]) begin
        next = (next + 1) % 3;
      end
      add_member(p, next + 1);
      next = (next + 1) % 3;
    end
    send_new_sqs();
    $display("dr1: groups of 18, 14 and 30 members in phase from frame %0d", u_source.frame);
    wait_east_locked(u_source.frame + 2);

    // FULL RATE
    read_loss_counts(losses);
    check_throughput(2, 0);
    check_groups_aligned();
    for (int g = 1; g <= 3; g++) begin
      check_no_new_loss(g, losses[g], $sformatf("in-phase group %0d without loss of alignment", g));
    end
  endtask

  // SYS_RST_N IN TRAFFIC
  // Every running group loses alignment exactly once, and the writer restarts it only after the
  // reader has reported idle, from a fresh start word beyond every byte the line had carried at
  // the reset. An access in the first cycle after the release returns no data with pslverr.
  task automatic sys_reset_in_traffic(input int frames, input int latest);
    int losses[MAX_GROUPS];
    int after[MAX_GROUPS];
    int locks_before[MAX_GROUPS];
    int deadline;
    bit waiting;
    logic [31:0] data;
    bit error;
    read_loss_counts(losses);
    for (int g = 0; g < MAX_GROUPS; g++) begin
      locks_before[g] = u_east.locks[g];
    end
    repeat ($urandom_range(1, latest)) @(posedge sys_clk);
    $display("sys_rst_n alone at %t", $realtime);
    sys_rst_n = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      u_east.allow_relock[g] = group_size[g] > 0;
      u_east.fresh_after[g] = (group_size[g] > 0) ? group_position[g] : -1;
    end
    #80ns;
    sys_rst_n = 1;
    apb_transfer(0, REG_GROUP_STATUS, '0, data, error);
    if (error && data != 0) begin
      report_error("read data with pslverr in the first cycle after sys_rst_n");
    end

    // The groups restart in any order, so each is judged against its own lock count.
    deadline = u_source.frame + frames;
    do begin
      repeat (64) @(posedge sys_clk);
      waiting = 0;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        if (group_size[g] > 0 && u_east.locks[g] == locks_before[g]) begin
          waiting = 1;
        end
      end
    end while (waiting && u_source.frame < deadline);
    read_loss_counts(after);
    for (int g = 0; g < MAX_GROUPS; g++) begin
      if (group_size[g] > 0) begin
        if (u_east.locks[g] == locks_before[g]) begin
          report_error($sformatf("group %0d does not restart within %0d frames of sys_rst_n", g, frames));
        end
        if (after[g] != int'(8'(losses[g] + 1))) begin
          report_error($sformatf("group %0d loss count %0d after sys_rst_n, expected %0d", g, after[g],
                                 8'(losses[g] + 1)));
        end
      end
    end
    allow_relock(0);
  endtask

  // DR-2, GROUPS SHARING MACROS
  // A sys_rst_n in traffic restarts every group once, and a second one follows soon after the
  // restarts, while no ring has yet been written a full lap past its start word. Then the
  // throughput is measured.
  task automatic run_dr2();
    string layout;
    int shifts[8] = '{0, 1, 2, 3, 8, 9, 10, 11};
    int paths[8] = '{0, 4, 16, 20, 32, 36, 48, 52};
    int losses[MAX_GROUPS];
    layout = "aug";
    void'($value$plusargs("groups=%s", layout));
    set_pointers(300, 360);
    if (layout == "aug") begin
      for (int g = 0; g < 8; g++) begin
        for (int k = 0; k < 8; k++) begin
          add_member(paths[k] + shifts[g], g);
        end
      end
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        add_member(p, (p % 9 == 0) ? 0 : 1);
      end
      shuffle_sq(1);
    end
    u_source.offset = $urandom_range(0, 95);
    start_traffic();
    sys_reset_in_traffic(3, 3000);
    sys_reset_in_traffic(3, 300);
    read_loss_counts(losses);
    check_throughput(2, 0);
    check_groups_aligned();
    for (int g = 0; g < MAX_GROUPS; g++) begin
      if (group_size[g] > 0) begin
        check_no_new_loss(g, losses[g], $sformatf("group %0d without loss of alignment after its restart", g));
      end
    end
    if (layout == "split") begin
      one_port_stalls();
      port_group_stalls();
    end
  endtask

  // ONE B PORT UNDER STALLS
  // Group 0 gives up member 63 and keeps the seven members of B port 0. Path 0 moves to the front and path 54 to
  // the maximum delay behind it. gfp_ready then falls for the stall allowance again and again, high between
  // stalls for the shortest time that the interface allows.
  localparam int ONE_PORT_STALLS = 12;

  task automatic one_port_stalls();
    int losses[MAX_GROUPS];
    int front;
    read_loss_counts(losses);
    front = 299;
    u_source.new_pointer[0] = front;
    u_source.new_pointer[54] = front + MAX_DELAY_STEPS;
    u_source.action[0] = ACTION_NEW_POINTER;
    u_source.action[54] = ACTION_NEW_POINTER;
    // Member 63 leaves once the new pointers are on the line, so that one restart covers both changes.
    wait (u_source.action[54] == ACTION_NONE);
    u_east.allow_relock[0] = 1;
    u_east.next_size[0] = 7;
    member_enable[63] = 0;
    apb_write(REG_MEMBER + 12'(4 * 63), 32'h0);
    $display("dr2: group 0 on B port 0 with path 54 %0d steps behind path 0 in frame %0d", MAX_DELAY_STEPS,
             u_source.frame);
    wait_restart(0, 3);
    expect_loss(0, losses[0]);
    allow_relock(0);
    read_loss_counts(losses);

    stalls_without_loss(ONE_PORT_STALLS, STALL_GAP_CYCLES, 2, "group", losses);
  endtask

  // ONE GROUP PER B PORT UNDER STALLS
  // Groups 0 to 6 take the seven members of B ports 0 to 6, and group 7 the 15 members of ports 7 and 8 with
  // member 63 (slot need 10.67). In every group the member on the lowest path moves to the front and one member
  // to the maximum delay behind it. gfp_ready then falls for the stall allowance again and again, high between
  // stalls for the time that the interface gives for this grouping.
  localparam int PORT_GROUP_STALLS = 6;

  task automatic port_group_stalls();
    int losses[MAX_GROUPS];
    int locks[MAX_GROUPS];
    int front;
    int lag;
    int deadline;
    bit waiting;

    // Groups 0 and 1 come back with other members, and their first word must lie beyond their old streams.
    empty_groups();
    for (int g = 0; g < MAX_GROUPS; g++) begin
      locks[g] = u_east.locks[g];
      u_east.allow_relock[g] = 1;
      u_east.fresh_after[g] = (group_size[g] > 0) ? group_position[g] : -1;
    end

    // FRONT AND LAG MEMBERS
    front = 299;
    for (int k = 1; k < 8; k++) begin
      lag = (k < 7) ? k + 54 : 62;
      u_source.new_pointer[k] = front;
      u_source.new_pointer[lag] = front + MAX_DELAY_STEPS;
      u_source.action[k] = ACTION_NEW_POINTER;
      u_source.action[lag] = ACTION_NEW_POINTER;
    end
    wait (u_source.action[62] == ACTION_NONE);

    // REGROUP
    clear_groups();
    for (int p = 0; p < PATHS; p++) begin
      add_member(p, (p % 9 < 7 && p != 63) ? p % 9 : 7);
    end
    send_new_sqs();
    $display("dr2: one group per B port from frame %0d", u_source.frame);

    // STARTS
    deadline = u_source.frame + 2;
    do begin
      repeat (64) @(posedge sys_clk);
      waiting = 0;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        waiting |= u_east.locks[g] == locks[g];
      end
    end while (waiting && u_source.frame < deadline);
    for (int g = 0; g < MAX_GROUPS; g++) begin
      if (u_east.locks[g] == locks[g]) begin
        report_error($sformatf("port group %0d sends nothing east by frame %0d", g, deadline));
      end
    end
    allow_relock(0);
    read_loss_counts(losses);

    stalls_without_loss(PORT_GROUP_STALLS, PORT_GROUP_GAP_CYCLES, MAX_GROUPS, "port group", losses);
  endtask

  // DR-3, READ LIMIT HAZARDS
  task automatic wait_restart(input int group, input int frames);
    int locks;
    int deadline;
    locks = u_east.locks[group];
    deadline = u_source.frame + frames;
    while (u_east.locks[group] == locks && u_source.frame < deadline) begin
      repeat (64) @(posedge sys_clk);
    end
    if (u_east.locks[group] == locks) begin
      report_error($sformatf("group %0d does not restart within %0d frames", group, frames));
    end
  endtask

  task automatic expect_loss(input int group, input int previous);
    int after[MAX_GROUPS];
    read_loss_counts(after);
    if (after[group] == previous) begin
      report_error($sformatf("group %0d loss-of-alignment count still %0d", group, previous));
    end
  endtask

  // While the receiver is in reset the source moves every MFI forward by the same amount, so that
  // MFI1 = 14 follows pointer acquisition by one frame and the multiframe is found without a
  // 16-frame wait. Relative member delays are kept.
  task automatic rx_reset_pulse();
    logic [31:0] data;
    bit error;
    int step;
    disarm_loopback();
    $display("rx_rst_n alone at %t", $realtime);
    rx_rst_n = 0;
    step = (14 - (u_source.mfi_base[0] + u_source.pointer_frame + 6)) & 15;
    for (int p = 0; p < PATHS; p++) begin
      u_source.mfi_base[p] += step;
    end
    #80ns;
    rx_rst_n = 1;
    apb_transfer(0, REG_B1_COUNT, '0, data, error);
    if (data != 0) begin
      report_error($sformatf("B1_COUNT reads 0x%08h in the first cycle after rx_rst_n", data));
    end
    repeat (40) @(posedge pclk);
    arm_loopback();
  endtask

  task automatic run_dr3();
    int losses[MAX_GROUPS];
    int first;
    set_pointers(250, 250);
    for (int p = 0; p < PATHS; p++) begin
      add_member(p, 0);
    end
    u_source.offset = $urandom_range(0, 95);
    start_traffic();

    // INCREMENT ON MEMBER 62 OF FOUR TIED MEMBERS
    read_loss_counts(losses);
    wait_frames(1);
    u_source.action[62] = ACTION_INCREMENT;
    $display("dr3: increment on member 62 in frame %0d", u_source.frame);
    wait_frames(2);
    apb_expect(REG_GROUP_STATUS, {16'd0, 8'(losses[0]), 8'h03}, 32'h0000_FF03, "no loss after the lag increment");

    // NEW DATA FLAG ON MEMBER 10
    $display("dr3: new data flag on member 10 in frame %0d", u_source.frame);
    allow_relock(1);
    u_source.new_pointer[10] = 270;
    u_source.action[10] = ACTION_NEW_POINTER;
    wait_restart(0, 3);
    expect_loss(0, losses[0]);
    allow_relock(0);
    wait_frames(1);

    // MEMBER 63 REMOVED
    $display("dr3: member 63 removed at %t", $realtime);
    read_loss_counts(losses);
    allow_relock(1);
    u_east.next_size[0] = 63;
    member_enable[63] = 0;
    apb_write(REG_MEMBER + 12'(4 * 63), 32'h0);
    wait_restart(0, 3);
    expect_loss(0, losses[0]);
    allow_relock(0);

    // RX_RST_N ALONE
    wait_frames(1);
    wait_row(1);
    allow_relock(1);
    rx_reset_pulse();
    program_members();
    wait_loopback_locked(4);
    wait_restart(0, 10);
    allow_relock(0);
    check_throughput(1, 0);
  endtask

  // DR-6, MAXIMUM DIFFERENTIAL DELAY
  // The group runs as group 6. Its front member 6 (slot 0 of write port 6) is at pointer 700, 24 steps
  // (72 bytes) ahead of every other member, and path 37 trails it by one MFI and 783 -
  // MAX_DELAY_STEPS pointer steps, which puts it exactly MAX_DELAY_STEPS steps behind.
  localparam int DR6_FRONT = 6;
  localparam int DR6_LAG = 37;

  task automatic check_no_new_loss(input int group, input int previous, input string what);
    apb_expect(REG_GROUP_STATUS + 12'(4 * group), {16'd0, 8'(previous), 8'h03}, 32'h0000_FF03, what);
  endtask

  // Stalls of the allowance with gfp_ready high for gap cycles between them, then no group may have lost
  // alignment.
  task automatic stalls_without_loss(input int stalls, input int gap, input int groups, input string name,
                                     input int losses[MAX_GROUPS]);
    repeat (stalls) begin
      stall_cycles = STALL_CYCLES;
      repeat (STALL_CYCLES + gap) @(posedge sys_clk);
    end
    check_groups_aligned();
    for (int g = 0; g < groups; g++) begin
      check_no_new_loss(g, losses[g], $sformatf("%s %0d without loss of alignment under stalls", name, g));
    end
  endtask

  task automatic run_dr6();
    int losses[MAX_GROUPS];
    int group;
    int margin_stall;
    int ahead_stall;
    int overrun_stall;
    int locks;
    group = 6;
    margin_stall = RING_STALL_CYCLES;
    ahead_stall = READ_AHEAD_STALL_CYCLES;
    overrun_stall = OVERRUN_CYCLES;
    void'($value$plusargs("group=%d", group));
    void'($value$plusargs("stall=%d", margin_stall));
    void'($value$plusargs("ahead=%d", ahead_stall));
    void'($value$plusargs("overrun=%d", overrun_stall));
    set_pointers(724, 780);
    for (int p = 0; p < PATHS; p++) begin
      add_member(p, group);
    end
    u_source.pointer[DR6_FRONT] = 700;
    u_source.pointer[DR6_LAG] = 700 + MAX_DELAY_STEPS - 783;
    lag_one_frame(DR6_LAG);
    u_source.offset = $urandom_range(0, 95);
    $display("dr6: group %0d, maximum delay %0d VC-4 bytes, stalls %0d, %0d, %0d and %0d cycles", group,
             3 * MAX_DELAY_STEPS, STALL_CYCLES, margin_stall, ahead_stall, overrun_stall);
    start_traffic();
    read_loss_counts(losses);

    // STALL ALLOWANCE, RING MARGIN AND READ-AHEAD AT THE MAXIMUM DELAY
    wait_frames(1);
    stall_cycles = STALL_CYCLES;
    $display("dr6: gfp_ready low for %0d cycles at %t", stall_cycles, $realtime);
    wait_frames(1);
    check_no_new_loss(group, losses[group], "no loss after a stall of the allowance at the maximum delay");
    if (margin_stall > 0) begin
      stall_cycles = margin_stall;
      $display("dr6: gfp_ready low for %0d cycles at %t", stall_cycles, $realtime);
      wait_frames(1);
      check_no_new_loss(group, losses[group], "no loss after a stall within the ring margin");
    end
    if (ahead_stall > 0) begin
      stall_cycles = ahead_stall;
      $display("dr6: gfp_ready low for %0d cycles at %t", stall_cycles, $realtime);
      wait_frames(1);
      check_no_new_loss(group, losses[group], "no loss after a stall that the blocks read ahead absorb");
    end

    // RING OVERRUN
    // Only the front member overruns its ring in this stall. Its write must be suppressed and the
    // group lost, and the restart must come from a fresh start word.
    if (overrun_stall > 0) begin
      allow_relock(1);
      u_east.fresh_after[group] = group_position[group];
      stall_cycles = overrun_stall;
      $display("dr6: gfp_ready low for %0d cycles at %t", stall_cycles, $realtime);
      wait_restart(group, 3);
      expect_loss(group, losses[group]);
      allow_relock(0);
      read_loss_counts(losses);
      wait_frames(1);
    end

    // SIX BYTES BEYOND THE MAXIMUM
    allow_relock(1);
    u_source.action[DR6_LAG] = ACTION_INCREMENT;
    u_source.action[DR6_FRONT] = ACTION_DECREMENT;
    $display("dr6: delay raised beyond the maximum in frame %0d", u_source.frame);
    wait_frames(3);
    expect_loss(group, losses[group]);
    apb_expect(REG_ALARM, 32'h10, 32'h10, "loss-of-alignment alarm");

    // NINE BYTES BEYOND THE MAXIMUM, NEVER ALIGNED
    // A spread of 552 bytes reads above 136 words in every sweep once the spread is known.
    // The new pointer waits one more frame so that it falls outside the adjustment hold-off.
    wait_frames(1);
    u_source.new_pointer[DR6_LAG] = u_source.pointer[DR6_LAG] + 1;
    u_source.action[DR6_LAG] = ACTION_NEW_POINTER;
    $display("dr6: delay 552 bytes in frame %0d", u_source.frame);
    wait_frames(2);
    read_loss_counts(losses);
    locks = u_east.locks[group];
    wait_frames(1);
    apb_expect(REG_GROUP_STATUS + 12'(4 * group), {16'd0, 8'(losses[group]), 8'h00}, 32'h0000_FF03,
               "group never aligned 9 bytes beyond the maximum");
    if (u_east.locks[group] != locks) begin
      report_error("group restarted 9 bytes beyond the maximum");
    end

    // BACK TO THE MAXIMUM
    u_source.new_pointer[DR6_LAG] = u_source.pointer[DR6_LAG] - 3;
    u_source.action[DR6_LAG] = ACTION_NEW_POINTER;
    $display("dr6: delay back to the maximum in frame %0d", u_source.frame);
    wait_restart(group, 5);
    allow_relock(0);
    check_throughput(1, 0);
  endtask

  // RESETS AND REGISTER ACCESS
  task automatic check_register_types();
    logic [31:0] data;
    bit error;
    repeat (40) @(posedge pclk);
    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    apb_expect(REG_LOF_FRAMES, 32'd24, 32'hFF, "LOF_FRAMES reset value");
    apb_write(REG_LOF_FRAMES, 32'h5A);
    apb_expect(REG_LOF_FRAMES, 32'h5A, 32'hFF, "LOF_FRAMES written");
    apb_write(REG_LOF_FRAMES, 32'd24);
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h1FF, "IRQ_ENABLE reset value");
    apb_write(REG_IRQ_ENABLE, 32'h1FF);
    apb_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h1FF, "IRQ_ENABLE written");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_MEMBER + 12'(4 * 5), 32'h0, 32'h71, "MEMBER reset value");
    apb_write(REG_MEMBER + 12'(4 * 5), 32'h71);
    apb_expect(REG_MEMBER + 12'(4 * 5), 32'h71, 32'h71, "MEMBER written");
    apb_expect(REG_B1_COUNT, 32'h0, '1, "B1_COUNT before framing");
    apb_write(REG_B1_COUNT, 32'h1234);
    apb_expect(REG_B1_COUNT, 32'h0, '1, "B1_COUNT after a write");
    apb_write(REG_PATH_STATUS, '1);
    apb_expect(REG_GROUP_STATUS + 12'(4 * 7), 32'h0, '1, "GROUP_STATUS of an idle group");
    for (int k = 0; k < 5; k++) begin
      logic [11:0] address;
      address = (k == 0) ? 12'h014 : (k == 1) ? 12'h03C : (k == 2) ? 12'h0FC : (k == 3) ? 12'h300 : 12'hFFC;
      apb_write(address, '1);
      apb_transfer(0, address, '0, data, error);
      if (data != 0 || error) begin
        report_error($sformatf("unmapped 0x%03h reads 0x%08h with pslverr %0d", address, data, error));
      end
    end
    apb_write(REG_ALARM, 32'h1FF);
  endtask

  // An access to a bank while its reset is applied at a given cycle of the transfer.
  task automatic reset_in_transfer(input int bank, input int cycle);
    logic [31:0] data;
    bit error;
    logic [11:0] address;
    address = (bank == 0) ? REG_IRQ_ENABLE : (bank == 1) ? REG_B1_COUNT : REG_GROUP_STATUS;
    fork
      apb_transfer(0, address, '0, data, error);
      begin
        repeat (cycle + 1) @(posedge pclk);
        #2ns;
        case (bank)
          0: presetn = 0;
          1: rx_rst_n = 0;
          default: sys_rst_n = 0;
        endcase
        #80ns;
        rx_rst_n = 1;
        sys_rst_n = 1;
        presetn = 1;
      end
    join
    if (bank != 0 && error && data != 0) begin
      report_error($sformatf("pslverr with read data 0x%08h from bank %0d", data, bank));
    end
    repeat (40) @(posedge pclk);
    apb_transfer(0, address, '0, data, error);
    if (error) begin
      report_error($sformatf("pslverr on bank %0d well after its reset at cycle %0d", bank, cycle));
    end
  endtask

  // ALARM ACROSS PRESETN
  // An event is either delivered and cleared before presetn, and must not show in ALARM after it, or
  // reaches the line-side bank while presetn is low, and must show after the release. Each case is run
  // with a B1 and then a B2 error, which are one event word each, so the event toggle is left at both
  // parities.
  task automatic single_parity_error(input bit b2);
    if (b2) begin
      u_source.b2_error[0] = 8'h01;
      wait (u_source.b2_error[0] == '0);
    end else begin
      u_source.b1_error = 8'h01;
      wait (u_source.b1_error == '0);
    end
  endtask

  task automatic cleared_alarm_across_presetn(input bit b2);
    logic [31:0] expected;
    string name;
    expected = b2 ? 32'h40 : 32'h20;
    name = b2 ? "B2" : "B1";
    apb_write(REG_ALARM, 32'h1FF);
    single_parity_error(b2);
    repeat (SINGLE_EVENT_WAIT) @(posedge pclk);
    apb_expect(REG_ALARM, expected, 32'h1FF, {name, " alarm from a single error"});
    apb_write(REG_ALARM, 32'h1FF);
    apb_expect(REG_ALARM, 32'h0, 32'h1FF, {name, " alarm cleared by writing one"});
    $display("resets: presetn alone after a cleared %s alarm at %t", name, $realtime);
    presetn = 0;
    #100ns;
    presetn = 1;
    repeat (SINGLE_EVENT_WAIT) @(posedge pclk);
    apb_expect(REG_ALARM, 32'h0, 32'h1FF, {"no alarm after presetn alone, ", name, " alarm cleared before it"});
    apb_write(REG_IRQ_ENABLE, 32'h1FF);
    repeat (10) @(posedge pclk);
    if (irq) begin
      report_error({"irq high after presetn alone, ", name, " alarm cleared before it"});
    end
  endtask

  // presetn falls ten words before the errored byte leaves the source and is held about 400 ns, so the
  // event reaches the line-side bank while presetn is low.
  task automatic alarm_during_presetn(input bit b2);
    logic [31:0] expected;
    string name;
    expected = b2 ? 32'h40 : 32'h20;
    name = b2 ? "B2" : "B1";
    apb_write(REG_ALARM, 32'h1FF);
    apb_expect(REG_ALARM, 32'h0, 32'h1FF, "no alarm before presetn");
    while (!(u_source.row == (b2 ? 3 : 0) && u_source.word == WORDS_PER_ROW - 10)) begin
      @(posedge rx_clk);
    end
    $display("resets: presetn while a %s error reaches the line-side bank at %t", name, $realtime);
    presetn = 0;
    single_parity_error(b2);
    #300ns;
    presetn = 1;
    repeat (SINGLE_EVENT_WAIT) @(posedge pclk);
    apb_expect(REG_ALARM, expected, 32'h1FF, {name, " alarm from an error while presetn was low"});
  endtask

  // presetn is released in the cycle in which the errored byte leaves the source, so the event reaches the
  // line-side bank while the pclk side settles after the release. The alarm must be set once and the count move
  // by one.
  task automatic alarm_while_settling(input bit b2);
    logic [31:0] expected;
    logic [31:0] count;
    logic [11:0] counter;
    string name;
    expected = b2 ? 32'h40 : 32'h20;
    counter = b2 ? REG_B2_COUNT : REG_B1_COUNT;
    name = b2 ? "B2" : "B1";
    apb_write(REG_ALARM, 32'h1FF);
    apb_expect(REG_ALARM, 32'h0, 32'h1FF, "no alarm before presetn");
    apb_read(counter, count);
    while (!(u_source.row == (b2 ? 3 : 0) && u_source.word == WORDS_PER_ROW - 10)) begin
      @(posedge rx_clk);
    end
    $display("resets: presetn released as a %s error leaves the source at %t", name, $realtime);
    presetn = 0;
    single_parity_error(b2);
    presetn = 1;
    repeat (SINGLE_EVENT_WAIT) @(posedge pclk);
    apb_expect(REG_ALARM, expected, 32'h1FF, {name, " alarm from an error just after presetn"});
    apb_write(REG_ALARM, 32'h1FF);
    repeat (SINGLE_EVENT_WAIT) @(posedge pclk);
    apb_expect(REG_ALARM, 32'h0, 32'h1FF, {name, " alarm from an error just after presetn reported once"});
    apb_expect(counter, count + 1, '1, {"one ", name, " error counted just after presetn"});
  endtask

  task automatic run_resets();
    int paths[$];
    int sizes[3] = '{12, 20, 8};
    int groups[3] = '{2, 5, 7};
    int next;
    set_pointers(300, 420);
    for (int p = 0; p < PATHS; p++) begin
      paths.push_back(p);
    end
    paths.shuffle();
    next = 0;
    for (int k = 0; k < 3; k++) begin
      for (int m = 0; m < sizes[k]; m++) begin
        add_member(paths[next], groups[k]);
        next++;
      end
      shuffle_sq(groups[k]);
    end
    u_source.offset = $urandom_range(0, 95);
    ready_percent = 70;
    release_resets();
    check_register_types();
    program_members();
    arm_loopback();
    wait_loopback_locked(4);
    wait_east_locked(SQ_FRAME + 9);
    check_throughput(1, 0);
    check_groups_aligned();

    // SYS_RST_N ALONE
    sys_reset_in_traffic(3, 3000);
    wait_frames(1);

    // PRESETN ALONE
    apb_write(REG_IRQ_ENABLE, 32'h1FF);
    repeat ($urandom_range(1, 200)) @(posedge pclk);
    $display("resets: presetn alone at %t", $realtime);
    presetn = 0;
    #50ns;
    if (prdata != 0 || pslverr || irq) begin
      report_error("prdata, pslverr or irq active while presetn is asserted");
    end
    #30ns;
    presetn = 1;
    apb_expect(REG_ID, ID_VALUE, '1, "ID in the first cycle after presetn");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h1FF, "IRQ_ENABLE reset by presetn");
    wait_frames(1);
    check_groups_aligned();
    cleared_alarm_across_presetn(0);
    cleared_alarm_across_presetn(1);
    alarm_during_presetn(0);
    alarm_during_presetn(1);
    alarm_while_settling(0);
    alarm_while_settling(1);
    apb_write(REG_ALARM, 32'h1FF);
    check_groups_aligned();

    // RX_RST_N ALONE
    allow_relock(1);
    wait_row($urandom_range(0, 8));
    rx_reset_pulse();
    repeat (200) @(posedge pclk);

    // ALL RESETS TOGETHER FROM A RANDOM STATE
    disarm_loopback();
    fork
      begin
        repeat ($urandom_range(1, 5)) apb_write(REG_IRQ_ENABLE, $urandom);
      end
      begin
        repeat ($urandom_range(10, 300)) @(posedge rx_clk);
        #($urandom_range(0, 9000) * 1ps);
        rx_rst_n = 0;
        sys_rst_n = 0;
        presetn = 0;
      end
    join_any
    wait (!presetn);
    disable fork;
    $display("resets: all resets at %t", $realtime);
    psel <= 0;
    penable <= 0;
    #80ns;
    rx_rst_n = 1;
    sys_rst_n = 1;
    presetn = 1;
    apb_expect(REG_ID, ID_VALUE, '1, "ID in the first cycle after every reset");
    arm_loopback();
    wait_loopback_locked(4);
    check_framer(u_source.offset);

    // RESET IN EVERY CYCLE OF A TRANSFER, PER BANK
    disarm_loopback();
    for (int bank = 1; bank < 3; bank++) begin
      for (int cycle = 0; cycle < 8; cycle++) begin
        reset_in_transfer(bank, cycle);
      end
    end
    for (int cycle = 0; cycle < 3; cycle++) begin
      reset_in_transfer(0, cycle);
    end
  endtask

  // WATCHDOG
  initial begin
    #(FRAME_TIMEOUT * 125us);
    report_error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // RUN SELECTION
  initial begin
    clear_groups();
    #2ns;
    $display("rxfp_tb: test %s, seed %0d, rx_clk %0.4f ns, sys_clk %0.4f ns", test_name, seed, rx_period, sys_period);
    case (test_name)
      "workload": run_workload();
      "mbist": run_mbist();
      "framing": run_framing();
      "pointers": run_pointers();
      "errors": run_errors();
      "dr1": run_dr1();
      "dr2": run_dr2();
      "dr3": run_dr3();
      "dr6": run_dr6();
      "resets": run_resets();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge pclk);
    end_run();
  end

  // ERROR LIMIT
  // The run ends at the first error, since a failing run otherwise waits out every later deadline and
  // can take twice as long as a passing one. +max_errors=N runs on to the Nth error, 0 to the end.
  int max_errors = 1;

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    if (max_errors > 0) begin
      wait (error_count >= max_errors);
      $display("error limit of %0d reached", max_errors);
      end_run();
    end
  end

  task automatic end_run();
    $display("summary: %0d loopback words checked, %0d east words with a wrong byte, %0d errors", lb_words,
             u_east.mismatches, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
