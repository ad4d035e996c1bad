// Reset synchroniser: asynchronous assertion, release after two clock edges.
module sync_reset (
  input  logic clk,
  input  logic rst_n,       // raw reset pin
  input  logic test_mode,   // scan: reset comes straight from the pin
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = test_mode ? rst_n : stage2;

endmodule
