// March C- sequencer for a set of macro ports that share one BIST control bus.
module mbist_march #(
  parameter int ADDR_WIDTH = 10,
  parameter int PASSES     = 1        // 1 to 4 repeats of the whole march
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  // MACRO BIST PORTS
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic                  bist_data,      // value of every bit of the written word
  // COMPARE
  output logic                  check,          // a read is on the ports this cycle
  output logic                  expect_value,
  output logic [1:0]            check_pass,
  output logic                  capture,        // read data may arrive this cycle
  output logic                  done
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    MARCH = 2'd1,
    DRAIN = 2'd2,
    HOLD  = 2'd3
  } state_t;

  state_t state;

  // MARCH POSITION
  logic [2:0]            element;    // 0 w0, 1 r0 w1, 2 r1 w0, 3 r0 w1 down, 4 r1 w0 down, 5 r0
  logic                  second;     // second operation of a two-operation element
  logic [ADDR_WIDTH-1:0] address;
  logic [1:0]            pass;
  logic [1:0]            drain_count;
  logic                  aborted;

  logic descending;
  logic two_operations;
  logic operation_write;
  logic operation_data;
  logic operation_expect;
  logic last_operation;
  logic last_address;
  logic last_element;
  logic last_pass;

  assign descending       = element == 3'd3 || element == 3'd4;
  assign two_operations   = element != 3'd0 && element != 3'd5;
  assign operation_write  = element == 3'd0 || (two_operations && second);
  assign operation_data   = element == 3'd1 || element == 3'd3;
  assign operation_expect = element == 3'd2 || element == 3'd4;
  assign last_operation   = !two_operations || second;
  assign last_address     = descending ? address == '0 : address == '1;
  assign last_element     = element == 3'd5;
  assign last_pass        = pass == 2'(PASSES - 1);

  assign capture = state == MARCH || state == DRAIN;
  assign done    = state == HOLD;

  // Every change of bist_en sits between cycles with bist_men low: IDLE before the rise and the first
  // march cycle after it, DRAIN or HOLD before the fall and IDLE after it. After the march the ports stay
  // in BIST mode with bist_men low, so the functional side cannot touch the macros until run falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      element      <= '0;
      second       <= 1'b0;
      address      <= '0;
      pass         <= '0;
      drain_count  <= '0;
      aborted      <= 1'b0;
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      bist_data    <= 1'b0;
      check        <= 1'b0;
      expect_value <= 1'b0;
      check_pass   <= '0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      check    <= 1'b0;
      case (state)
        IDLE: begin
          element <= '0;
          second  <= 1'b0;
          address <= '0;
          pass    <= '0;
          aborted <= 1'b0;
          if (run) begin
            bist_en <= 1'b1;
            state   <= MARCH;
          end
        end

        MARCH: begin
          if (!run) begin
            aborted     <= 1'b1;
            drain_count <= '0;
            state       <= DRAIN;
          end else begin
            bist_men     <= 1'b1;
            bist_wen     <= operation_write;
            bist_ren     <= !operation_write;
            bist_addr    <= address;
            bist_data    <= operation_data;
            check        <= !operation_write;
            expect_value <= operation_expect;
            check_pass   <= pass;

            // ADVANCE
            if (!last_operation) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (!last_address) begin
                address <= descending ? address - 1'b1 : address + 1'b1;
              end else if (!last_element) begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
              end else if (!last_pass) begin
                element <= '0;
                address <= '0;
                pass    <= pass + 2'd1;
              end else begin
                drain_count <= '0;
                state       <= DRAIN;
              end
            end
          end
        end

        // The last read is on the ports in the first drain cycle, then needs the macro, the capture register,
        // the mismatch register and the fail flag, so the march reports done four cycles later.
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            if (aborted || !run) begin
              bist_en <= 1'b0;
              state   <= IDLE;
            end else begin
              state <= HOLD;
            end
          end
        end

        HOLD: begin
          if (!run) begin
            bist_en <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
