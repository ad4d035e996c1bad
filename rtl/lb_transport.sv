// Loopback word and frame pulse carried across the die in a mid-die and an east register.
module lb_transport (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [95:0] line_data,
  input  logic [3:0]  line_row,
  input  logic [10:0] line_col,
  input  logic        line_inframe,
  output logic [95:0] lb_data,
  output logic        lb_frame
);

  logic [95:0] middle_data;
  logic        middle_frame;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_data  <= '0;
      middle_frame <= 1'b0;
      lb_data      <= '0;
      lb_frame     <= 1'b0;
    end else begin
      middle_data  <= line_data;
      middle_frame <= line_inframe && line_row == 4'd0 && line_col == 11'd0;
      lb_data      <= middle_data;
      lb_frame     <= middle_frame;
    end
  end

endmodule
