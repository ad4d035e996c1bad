// Receive OC-192 framer, pointer processor and VCAT deskew.
module rxfp #(
  parameter int MEMBERS = 64
) (
  // WEST: LINE
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [95:0] rx_data,

  // EAST: PAYLOAD
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  output logic [95:0] gfp_data,
  output logic [2:0]  gfp_group,
  output logic        gfp_valid,
  input  logic        gfp_ready,

  // EAST: LOOPBACK
  output logic [95:0] lb_data,
  output logic        lb_frame,

  // NORTH: APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // SOUTH: TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // LINE WORD
  logic [95:0]      line_data;
  logic [3:0]       line_row;
  logic [10:0]      line_col;
  logic             line_inframe;
  logic             line_lof;
  logic [6:0]       frm_offset;
  logic [3:0]       b1_errors;
  logic [6:0]       b2_errors;

  // POINTERS
  logic [64*10-1:0] ptr_value;
  logic [64*2-1:0]  ptr_just;
  logic [63:0]      ptr_valid;
  logic [63:0]      ptr_ais;
  logic [63:0]      ptr_lop;
  logic [3:0]       ptr_inc_events;
  logic [3:0]       ptr_dec_events;
  logic [3:0]       ptr_ndf_events;

  // PAYLOAD
  logic [11:0]      pl_valid;
  logic [95:0]      pl_data;
  logic [12*6-1:0]  pl_member;
  logic [12*12-1:0] pl_index;
  logic [12*12-1:0] pl_mfi;
  logic [64*8-1:0]  spe_sq;
  logic [63:0]      spe_sq_valid;
  logic [63:0]      spe_mfi_valid;
  logic [63:0]      spe_path_ok;
  logic [4*5-1:0]   b3_errors;
  logic [3:0]       mfi_errors;

  // DESKEW CROSSING
  logic [7:0]       dsk_aligned;
  logic [8*12-1:0]  dsk_limit;
  logic [8*8-1:0]   dsk_start;
  logic [8*7-1:0]   dsk_size;
  logic [64*3-1:0]  dsk_member_group;
  logic [63:0]      dsk_member_in;
  logic [64*6-1:0]  dsk_member_sq;
  logic [8*12-1:0]  rd_count;
  logic [7:0]       rd_idle;
  logic [7:0]       dsk_loss_events;

  // DESKEW MACRO PORTS
  logic [8:0]       dsk_a_write;
  logic [9*10-1:0]  dsk_a_addr;
  logic [9*32-1:0]  dsk_a_data;
  logic [8:0]       dsk_b_read;
  logic [9*10-1:0]  dsk_b_addr;
  logic [9*32-1:0]  dsk_b_data;

  // MEMORY BIST
  logic         ptr_bist_en;
  logic         ptr_bist_men;
  logic         ptr_bist_wen;
  logic         ptr_bist_ren;
  logic [5:0]   ptr_bist_addr;
  logic [63:0]  ptr_bist_din;
  logic [255:0] ptr_bist_dout;      // macro k at [64k +: 64]
  logic         dsk_a_bist_en;
  logic         dsk_a_bist_men;
  logic         dsk_a_bist_wen;
  logic         dsk_a_bist_ren;
  logic [9:0]   dsk_a_bist_addr;
  logic [31:0]  dsk_a_bist_din;
  logic [287:0] dsk_a_bist_dout;    // macro k at [32k +: 32]
  logic         dsk_b_bist_en;
  logic         dsk_b_bist_men;
  logic         dsk_b_bist_wen;
  logic         dsk_b_bist_ren;
  logic [9:0]   dsk_b_bist_addr;
  logic [31:0]  dsk_b_bist_din;

  // CONFIGURATION
  logic [63:0]      cfg_member_enable;
  logic [64*3-1:0]  cfg_member_group;
  logic [7:0]       cfg_lof_frames;

  // RESETS
  logic rx_rst_n_sync;
  logic sys_rst_n_sync;
  logic prst_n;

  sync_reset u_rx_reset (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_sync)
  );

  sync_reset u_sys_reset (
    .clk       (sys_clk),
    .rst_n     (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sys_rst_n_sync)
  );

  sync_reset u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (prst_n)
  );

  // Chains are stitched in the flow.
  assign scan_out = '0;

  // FRAMER GROUP
  logic [191:0] frm_window;
  logic         frm_hunt_found;
  logic [6:0]   frm_hunt_offset;
  logic [95:0]  frm_keystream;
  logic [7:0]   frm_key_parity;
  logic         frm_frame_whole;

  frm_input u_frm_input (
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .window  (frm_window)
  );

  frm_hunt u_frm_hunt (
    .rx_clk      (rx_clk),
    .rst_n       (rx_rst_n_sync),
    .window      (frm_window),
    .hunt_found  (frm_hunt_found),
    .hunt_offset (frm_hunt_offset)
  );

  frm_sync u_frm_sync (
    .rx_clk         (rx_clk),
    .rst_n          (rx_rst_n_sync),
    .hunt_found     (frm_hunt_found),
    .hunt_offset    (frm_hunt_offset),
    .line_data      (line_data),
    .cfg_lof_frames (cfg_lof_frames),
    .frm_offset     (frm_offset),
    .line_row       (line_row),
    .line_col       (line_col),
    .line_inframe   (line_inframe),
    .line_lof       (line_lof),
    .frame_whole    (frm_frame_whole)
  );

  frm_descramble u_frm_descramble (
    .rx_clk     (rx_clk),
    .rst_n      (rx_rst_n_sync),
    .line_row   (line_row),
    .line_col   (line_col),
    .keystream  (frm_keystream),
    .key_parity (frm_key_parity)
  );

  frm_rotate u_frm_rotate (
    .rx_clk     (rx_clk),
    .window     (frm_window),
    .frm_offset (frm_offset),
    .keystream  (frm_keystream),
    .line_data  (line_data)
  );

  frm_b1 u_frm_b1 (
    .rx_clk       (rx_clk),
    .rst_n        (rx_rst_n_sync),
    .line_data    (line_data),
    .line_row     (line_row),
    .line_col     (line_col),
    .line_inframe (line_inframe),
    .frame_whole  (frm_frame_whole),
    .key_parity   (frm_key_parity),
    .b1_errors    (b1_errors)
  );

  frm_b2 u_frm_b2 (
    .rx_clk       (rx_clk),
    .rst_n        (rx_rst_n_sync),
    .test_mode    (test_mode),
    .line_data    (line_data),
    .line_row     (line_row),
    .line_col     (line_col),
    .line_inframe (line_inframe),
    .frame_whole  (frm_frame_whole),
    .b2_errors    (b2_errors)
  );

  lb_transport u_lb_transport (
    .rx_clk       (rx_clk),
    .rst_n        (rx_rst_n_sync),
    .line_data    (line_data),
    .line_row     (line_row),
    .line_col     (line_col),
    .line_inframe (line_inframe),
    .lb_data      (lb_data),
    .lb_frame     (lb_frame)
  );

  // POINTER GROUP
  // ptr_state holds the twelve ptr_lane instances and the four sram_ptr macros.
  // rx_rst_n_sync is the output of the rx_clk sync_reset; rename if the top calls it otherwise.
  ptr_state u_ptr (
    .rx_clk         (rx_clk),
    .rst_n          (rx_rst_n_sync),
    .test_mode      (test_mode),
    .line_data      (line_data),
    .line_row       (line_row),
    .line_col       (line_col),
    .line_inframe   (line_inframe),
    .line_lof       (line_lof),
    .ptr_value      (ptr_value),
    .ptr_just       (ptr_just),
    .ptr_valid      (ptr_valid),
    .ptr_ais        (ptr_ais),
    .ptr_lop        (ptr_lop),
    .ptr_inc_events (ptr_inc_events),
    .ptr_dec_events (ptr_dec_events),
    .ptr_ndf_events (ptr_ndf_events),
    .ptr_bist_en    (ptr_bist_en),
    .ptr_bist_men   (ptr_bist_men),
    .ptr_bist_wen   (ptr_bist_wen),
    .ptr_bist_ren   (ptr_bist_ren),
    .ptr_bist_addr  (ptr_bist_addr),
    .ptr_bist_din   (ptr_bist_din),
    .ptr_bist_dout  (ptr_bist_dout)
  );

  // Wires, if not declared with the other groups
  // logic [639:0] ptr_value;
  // logic [127:0] ptr_just;
  // logic [63:0]  ptr_valid;
  // logic [63:0]  ptr_ais;
  // logic [63:0]  ptr_lop;
  // logic [3:0]   ptr_inc_events;
  // logic [3:0]   ptr_dec_events;
  // logic [3:0]   ptr_ndf_events;
  // logic         ptr_bist_en;     // from mbist_ctrl, rx_clk engine
  // logic         ptr_bist_men;
  // logic         ptr_bist_wen;
  // logic         ptr_bist_ren;
  // logic [5:0]   ptr_bist_addr;
  // logic [63:0]  ptr_bist_din;
  // logic [255:0] ptr_bist_dout;   // macro k at [64k +: 64], to mbist_ctrl

  // SPE EXTRACTORS
  // Extractor g serves line lanes g, g + 4 and g + 8 (its local lane t is line lane g + 4t)
  // and paths 4q + g (its local path q). rx_rst_n_sync is the rx reset after sync_reset.
  for (genvar g = 0; g < 4; g++) begin : g_spe
    logic [2:0]   lane_valid;
    logic [23:0]  lane_data;
    logic [17:0]  lane_member;
    logic [35:0]  lane_index;
    logic [35:0]  lane_mfi;
    logic [127:0] path_sq;
    logic [15:0]  path_sq_valid;
    logic [15:0]  path_mfi_valid;
    logic [15:0]  path_ok;

    spe_extract #(
      .GROUP (g)
    ) u_spe_extract (
      .rx_clk        (rx_clk),
      .rst_n         (rx_rst_n_sync),
      .test_mode     (test_mode),
      .line_data     (line_data),
      .line_row      (line_row),
      .line_col      (line_col),
      .line_inframe  (line_inframe),
      .ptr_value     (ptr_value),
      .ptr_just      (ptr_just),
      .ptr_valid     (ptr_valid),
      .pl_valid      (lane_valid),
      .pl_data       (lane_data),
      .pl_member     (lane_member),
      .pl_index      (lane_index),
      .pl_mfi        (lane_mfi),
      .spe_sq        (path_sq),
      .spe_sq_valid  (path_sq_valid),
      .spe_mfi_valid (path_mfi_valid),
      .spe_path_ok   (path_ok),
      .b3_errors     (b3_errors[5 * g +: 5]),
      .mfi_errors    (mfi_errors[g])
    );

    for (genvar t = 0; t < 3; t++) begin : g_lane
      assign pl_valid[g + 4 * t]                = lane_valid[t];
      assign pl_data[95 - 8 * (g + 4 * t) -: 8] = lane_data[8 * t +: 8];
      assign pl_member[6 * (g + 4 * t) +: 6]    = lane_member[6 * t +: 6];
      assign pl_index[12 * (g + 4 * t) +: 12]   = lane_index[12 * t +: 12];
      assign pl_mfi[12 * (g + 4 * t) +: 12]     = lane_mfi[12 * t +: 12];
    end

    for (genvar q = 0; q < 16; q++) begin : g_path
      assign spe_sq[8 * (4 * q + g) +: 8] = path_sq[8 * q +: 8];
      assign spe_sq_valid[4 * q + g]      = path_sq_valid[q];
      assign spe_mfi_valid[4 * q + g]     = path_mfi_valid[q];
      assign spe_path_ok[4 * q + g]       = path_ok[q];
    end
  end
  // DESKEW WRITE SIDE
  // rx_rst_n_sync is the output of the rx_clk sync_reset; rename if the top calls it otherwise.
  // dsk_a_write, dsk_a_addr and dsk_a_data go to the a_write, a_addr and a_data pins of the nine
  // sram_dsk instances (macro k at [k], [10k +: 10], [32k +: 32]).
  logic [64*12-1:0] dsk_position;
  logic [64*4-1:0]  dsk_nine;
  logic [63:0]      dsk_pending;
  logic [63:0]      dsk_jumped;
  logic [63:0]      dsk_located;
  logic [7:0]       dsk_overwrite;
  logic             dsk_check_far;
  logic [63:0]      dsk_clear;
  logic [7:0]       dsk_block;
  logic [7:0]       dsk_guard;
  logic [8*12-1:0]  dsk_bound;
  logic [2:0]       dsk_check_group;
  logic             dsk_check_restart;

  dsk_write #(
    .MEMBERS (MEMBERS)
  ) u_dsk_write (
    .clk             (rx_clk),
    .rst_n           (rx_rst_n_sync),
    .test_mode       (test_mode),
    .pl_valid        (pl_valid),
    .pl_data         (pl_data),
    .pl_member       (pl_member),
    .pl_index        (pl_index),
    .pl_mfi          (pl_mfi),
    .member_group    (dsk_member_group),
    .member_in       (dsk_member_in),
    .member_clear    (dsk_clear),
    .group_block     (dsk_block),
    .group_guard     (dsk_guard),
    .group_bound     (dsk_bound),
    .check_group     (dsk_check_group),
    .check_restart   (dsk_check_restart),
    .member_position (dsk_position),
    .member_nine     (dsk_nine),
    .member_pending  (dsk_pending),
    .member_jumped   (dsk_jumped),
    .member_located  (dsk_located),
    .group_overwrite (dsk_overwrite),
    .check_far       (dsk_check_far),
    .dsk_a_write     (dsk_a_write),
    .dsk_a_addr      (dsk_a_addr),
    .dsk_a_data      (dsk_a_data)
  );

  dsk_align #(
    .MEMBERS (MEMBERS)
  ) u_dsk_align (
    .clk               (rx_clk),
    .rst_n             (rx_rst_n_sync),
    .test_mode         (test_mode),
    .spe_sq            (spe_sq),
    .spe_sq_valid      (spe_sq_valid),
    .spe_mfi_valid     (spe_mfi_valid),
    .spe_path_ok       (spe_path_ok),
    .cfg_member_enable (cfg_member_enable),
    .cfg_member_group  (cfg_member_group),
    .rd_count          (rd_count),
    .rd_idle           (rd_idle),
    .member_position   (dsk_position),
    .member_nine       (dsk_nine),
    .member_pending    (dsk_pending),
    .member_jumped     (dsk_jumped),
    .member_located    (dsk_located),
    .group_overwrite   (dsk_overwrite),
    .check_far         (dsk_check_far),
    .member_clear      (dsk_clear),
    .group_block       (dsk_block),
    .group_guard       (dsk_guard),
    .group_bound       (dsk_bound),
    .check_group       (dsk_check_group),
    .check_restart     (dsk_check_restart),
    .dsk_aligned       (dsk_aligned),
    .dsk_limit         (dsk_limit),
    .dsk_start         (dsk_start),
    .dsk_size          (dsk_size),
    .dsk_member_group  (dsk_member_group),
    .dsk_member_in     (dsk_member_in),
    .dsk_member_sq     (dsk_member_sq),
    .dsk_loss_events   (dsk_loss_events)
  );

  // Wires, if not declared with the other groups
  // logic [8:0]      dsk_a_write;
  // logic [9*10-1:0] dsk_a_addr;
  // logic [9*32-1:0] dsk_a_data;
  // logic [7:0]      dsk_aligned;
  // logic [8*12-1:0] dsk_limit;
  // logic [8*8-1:0]  dsk_start;
  // logic [8*7-1:0]  dsk_size;
  // logic [64*3-1:0] dsk_member_group;
  // logic [63:0]     dsk_member_in;
  // logic [64*6-1:0] dsk_member_sq;
  // logic [7:0]      dsk_loss_events;
  // logic [8*12-1:0] rd_count;
  // logic [7:0]      rd_idle;

  // DESKEW READ SIDE
  // sys_rst_n_sync is the output of the sys_clk sync_reset; rename if the top calls it otherwise.
  // dsk_b_read, dsk_b_addr and dsk_b_data go to the b_read, b_addr and b_data pins of the nine
  // sram_dsk instances (macro k at [k], [10k +: 10], [32k +: 32]), with b_clk on sys_clk.
  dsk_read #(
    .MEMBERS (MEMBERS)
  ) u_dsk_read (
    .sys_clk          (sys_clk),
    .rst_n            (sys_rst_n_sync),
    .test_mode        (test_mode),
    .dsk_aligned      (dsk_aligned),
    .dsk_limit        (dsk_limit),
    .dsk_start        (dsk_start),
    .dsk_size         (dsk_size),
    .dsk_member_group (dsk_member_group),
    .dsk_member_in    (dsk_member_in),
    .dsk_member_sq    (dsk_member_sq),
    .rd_count         (rd_count),
    .rd_idle          (rd_idle),
    .dsk_b_read       (dsk_b_read),
    .dsk_b_addr       (dsk_b_addr),
    .dsk_b_data       (dsk_b_data),
    .gfp_data         (gfp_data),
    .gfp_group        (gfp_group),
    .gfp_valid        (gfp_valid),
    .gfp_ready        (gfp_ready)
  );

  // Wires, if not declared with the other groups
  // logic [8:0]      dsk_b_read;
  // logic [9*10-1:0] dsk_b_addr;
  // logic [9*32-1:0] dsk_b_data;

  // APB REGISTERS
  apb_regs u_apb_regs (
    .pclk              (pclk),
    .prst_n            (prst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .test_mode         (test_mode),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n_sync),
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
    .cfg_lof_frames    (cfg_lof_frames),
    .sys_clk           (sys_clk),
    .sys_rst_n         (sys_rst_n_sync),
    .rd_idle           (rd_idle)
  );

  // MEMORY BIST

  mbist_ctrl u_mbist_ctrl (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n_sync),
    .sys_clk         (sys_clk),
    .sys_rst_n       (sys_rst_n_sync),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .ptr_bist_en     (ptr_bist_en),
    .ptr_bist_men    (ptr_bist_men),
    .ptr_bist_wen    (ptr_bist_wen),
    .ptr_bist_ren    (ptr_bist_ren),
    .ptr_bist_addr   (ptr_bist_addr),
    .ptr_bist_din    (ptr_bist_din),
    .ptr_bist_dout   (ptr_bist_dout),
    .dsk_a_bist_en   (dsk_a_bist_en),
    .dsk_a_bist_men  (dsk_a_bist_men),
    .dsk_a_bist_wen  (dsk_a_bist_wen),
    .dsk_a_bist_ren  (dsk_a_bist_ren),
    .dsk_a_bist_addr (dsk_a_bist_addr),
    .dsk_a_bist_din  (dsk_a_bist_din),
    .dsk_a_bist_dout (dsk_a_bist_dout),
    .dsk_b_bist_en   (dsk_b_bist_en),
    .dsk_b_bist_men  (dsk_b_bist_men),
    .dsk_b_bist_wen  (dsk_b_bist_wen),
    .dsk_b_bist_ren  (dsk_b_bist_ren),
    .dsk_b_bist_addr (dsk_b_bist_addr),
    .dsk_b_bist_din  (dsk_b_bist_din),
    .dsk_b_data      (dsk_b_data)
  );

  // DESKEW MACROS, BIST HOOKUP (functional ports as the deskew units give them)
  for (genvar k = 0; k < 9; k++) begin : g_dsk
    sram_dsk u_sram_dsk (
      .a_clk       (rx_clk),
      .a_write     (dsk_a_write[k]),
      .a_addr      (dsk_a_addr[10*k +: 10]),
      .a_data      (dsk_a_data[32*k +: 32]),
      .b_clk       (sys_clk),
      .b_read      (dsk_b_read[k]),
      .b_addr      (dsk_b_addr[10*k +: 10]),
      .b_data      (dsk_b_data[32*k +: 32]),
      .a_bist_en   (dsk_a_bist_en),
      .a_bist_men  (dsk_a_bist_men),
      .a_bist_wen  (dsk_a_bist_wen),
      .a_bist_ren  (dsk_a_bist_ren),
      .a_bist_addr (dsk_a_bist_addr),
      .a_bist_din  (dsk_a_bist_din),
      .a_bist_dout (dsk_a_bist_dout[32*k +: 32]),
      .b_bist_en   (dsk_b_bist_en),
      .b_bist_men  (dsk_b_bist_men),
      .b_bist_wen  (dsk_b_bist_wen),
      .b_bist_ren  (dsk_b_bist_ren),
      .b_bist_addr (dsk_b_bist_addr),
      .b_bist_din  (dsk_b_bist_din)
    );
  end

endmodule
