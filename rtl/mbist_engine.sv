// March C- engine for macros that share one BIST bus: sequencer, read capture and compare.
module mbist_engine #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 32,
  parameter int MACROS     = 9,
  parameter bit SERIAL     = 1'b0   // compare one macro per march pass instead of all at once
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         run,
  // MACRO BIST PORTS
  output logic                         bist_en,
  output logic                         bist_men,
  output logic                         bist_wen,
  output logic                         bist_ren,
  output logic [ADDR_WIDTH-1:0]        bist_addr,
  output logic [DATA_WIDTH-1:0]        bist_din,
  input  logic [MACROS*DATA_WIDTH-1:0] read_data,
  // RESULT
  output logic                         done,
  output logic                         fail
);

  localparam int PASSES   = SERIAL ? MACROS : 1;
  localparam int CAPTURED = SERIAL ? 1 : MACROS;

  // SEQUENCER
  logic       bist_data;
  logic       check;
  logic       expect_value;
  logic [1:0] check_pass;
  logic       capture;

  mbist_march #(
    .ADDR_WIDTH (ADDR_WIDTH),
    .PASSES     (PASSES)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .check        (check),
    .expect_value (expect_value),
    .check_pass   (check_pass),
    .capture      (capture),
    .done         (done)
  );

  // The wrappers tie the bit masks high, so every write covers the whole word.
  assign bist_din = {DATA_WIDTH{bist_data}};

  // COMPARE PIPELINE
  logic       check_output;     // read data on the macro outputs
  logic       check_captured;   // read data in the capture register
  logic       expect_output;
  logic       expect_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_output    <= 1'b0;
      check_captured  <= 1'b0;
      expect_output   <= 1'b0;
      expect_captured <= 1'b0;
    end else begin
      check_output    <= check;
      check_captured  <= check_output;
      expect_output   <= expect_value;
      expect_captured <= expect_output;
    end
  end

  // CAPTURE REGISTERS
  // The macro outputs go straight into these registers because the 2P read takes most of the period. The
  // clock is gated off outside the march, since the outputs toggle with functional reads.
  logic                             capture_clock;
  logic [CAPTURED*DATA_WIDTH-1:0]   captured;

  clk_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gclk      (capture_clock)
  );

  if (SERIAL) begin : g_serial
    logic [1:0] pass_output;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_output <= '0;
      end else begin
        pass_output <= check_pass;
      end
    end

    // A 1P read leaves about 4 ns, enough for this 4:1 selection ahead of the register.
    always_ff @(posedge capture_clock) begin
      captured <= read_data[DATA_WIDTH*pass_output +: DATA_WIDTH];
    end
  end else begin : g_parallel
    always_ff @(posedge capture_clock) begin
      captured <= read_data;
    end
  end

  // MISMATCH AND FAIL
  logic [CAPTURED-1:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
      fail     <= 1'b0;
    end else begin
      for (int k = 0; k < CAPTURED; k++) begin
        mismatch[k] <= check_captured && captured[DATA_WIDTH*k +: DATA_WIDTH] != {DATA_WIDTH{expect_captured}};
      end
      if (!capture && !done) begin
        fail <= 1'b0;
      end else if (|mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
