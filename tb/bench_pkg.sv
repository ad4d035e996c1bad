// Constants, payload hash and run configuration of the rxfp testbench.
package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // LINE STRUCTURE
  localparam int WORDS_PER_ROW = 1440;
  localparam int ROWS = 9;
  localparam int WORDS_PER_FRAME = 12960;
  localparam int PATHS = 64;
  localparam int STS1S = 192;
  localparam int VC4_BYTES = 2349;
  localparam int C4_BYTES = 2340;
  localparam int MAX_GROUPS = 8;

  // Longest gfp_ready stall that a group at the maximum differential delay survives, in sys_clk cycles.
  localparam int STALL_CYCLES = 66;

  // Time that gfp_ready stays high between two stalls of STALL_CYCLES in the one-port phase of dr2, and in
  // its phase with one group per B port.
  localparam int STALL_GAP_CYCLES = 1800;
  localparam int PORT_GROUP_GAP_CYCLES = 3000;

  // Stall that the ring margin still absorbs at 544 bytes of delay (3,107 less 3,013 cycles), and
  // one that must overrun the ring.
  localparam int RING_STALL_CYCLES = 94;
  localparam int OVERRUN_CYCLES = 400;

  // Stall that the ring absorbs at the delay of dr6 only because the two blocks that every member
  // fetches ahead during a stall count as read. There 200 cycles pass and 201 overrun.
  localparam int READ_AHEAD_STALL_CYCLES = 194;

  // Accepted maximum differential delay between members of a group.
  localparam int MAX_DELAY_NS = 29000;

  // MAXIMUM DELAY IN VC-4 BYTES AND POINTER STEPS
  localparam int MAX_DELAY_BYTES = MAX_DELAY_NS * VC4_BYTES / 125000;
  localparam int MAX_DELAY_STEPS = MAX_DELAY_BYTES / 3;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_FRAMER = 12'h004;
  localparam logic [11:0] REG_ALARM = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_LOF_FRAMES = 12'h010;
  localparam logic [11:0] REG_B1_COUNT = 12'h020;
  localparam logic [11:0] REG_B2_COUNT = 12'h024;
  localparam logic [11:0] REG_B3_COUNT = 12'h028;
  localparam logic [11:0] REG_INC_COUNT = 12'h02C;
  localparam logic [11:0] REG_DEC_COUNT = 12'h030;
  localparam logic [11:0] REG_NDF_COUNT = 12'h034;
  localparam logic [11:0] REG_MFI_COUNT = 12'h038;
  localparam logic [11:0] REG_GROUP_STATUS = 12'h040;
  localparam logic [11:0] REG_MEMBER = 12'h100;
  localparam logic [11:0] REG_PATH_STATUS = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5258_4650;

  // ALARM BITS
  localparam int ALARM_OOF = 0;
  localparam int ALARM_LOF = 1;
  localparam int ALARM_LOP = 2;
  localparam int ALARM_AIS = 3;
  localparam int ALARM_LOSS = 4;
  localparam int ALARM_B1 = 5;
  localparam int ALARM_B2 = 6;
  localparam int ALARM_B3 = 7;
  localparam int ALARM_MFI = 8;

  // POINTER ACTIONS
  typedef enum int {
    ACTION_NONE,
    ACTION_INCREMENT,
    ACTION_DECREMENT,
    ACTION_NEW_POINTER
  } pointer_action_t;

  // RUN CONFIGURATION
  // Written by the run sequence, read by the line source and the checkers.
  int member_group[PATHS];
  int member_sq[PATHS];
  bit member_enable[PATHS];
  int group_size[MAX_GROUPS];
  int group_position[MAX_GROUPS];            // latest C-4 position sent for any member of the group
  int error_count = 0;

  // PAYLOAD HASH
  // Every C-4 byte is a function of its group, SQ and absolute position 2340 * MFI + i,
  // so the east checker recomputes the expected stream without storing it.
  function automatic logic [7:0] payload_byte(input int group, input int sq, input int position);
    logic [31:0] x;
    x = position * 32'h9E37_79B1 + (group * 64 + sq + 1) * 32'h85EB_CA77;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  // ERROR REPORT
  // Errors checked on every clock cycle come in long runs, so only the first 20 are printed.
  int mismatch_reports = 0;

  function automatic void report_error(input string text);
    error_count++;
    $display("BENCH ERROR at %t: %s", $realtime, text);
  endfunction

  function automatic void report_mismatch(input string text);
    error_count++;
    mismatch_reports++;
    if (mismatch_reports <= 20) begin
      $display("BENCH ERROR at %t: %s", $realtime, text);
    end
  endfunction

endpackage
