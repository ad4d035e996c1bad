// Input and previous-word registers that form the two-word window for the hunter and the rotator.
module frm_input (
  input  logic         rx_clk,
  input  logic [95:0]  rx_data,
  output logic [191:0] window    // {previous, input}, bit 191 earliest
);

  logic [95:0] input_word;
  logic [95:0] previous_word;

  always_ff @(posedge rx_clk) begin
    input_word    <= rx_data;
    previous_word <= input_word;
  end

  assign window = {previous_word, input_word};

endmodule
