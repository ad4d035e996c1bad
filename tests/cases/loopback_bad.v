module rxfp(rx_clk, rx_data, lb_data, lb_frame);
  input rx_clk;
  wire rx_clk;
  input [95:0] rx_data;
  wire [95:0] rx_data;
  output [95:0] lb_data;
  wire [95:0] lb_data;
  output lb_frame;
  wire lb_frame;
  wire high;
  wire [6:0] stage;
  wire [6:0] stage_n;

  sg13g2_tiehi tie (
    .L_HI(high)
  );
  sg13g2_dfrbp_1 \u_frm_input.input_word[95]_reg  (
    .CLK(rx_clk),
    .D(rx_data[95]),
    .Q(stage[0]),
    .Q_N(stage_n[0]),
    .RESET_B(high)
  );
  sg13g2_dfrbp_1 \u_frm_input.previous_word[95]_reg  (
    .CLK(rx_clk),
    .D(stage[0]),
    .Q(stage[1]),
    .Q_N(stage_n[1]),
    .RESET_B(high)
  );
  sg13g2_dfrbp_1 \u_frm_rotate.byte_aligned[102]_reg  (
    .CLK(rx_clk),
    .D(stage[1]),
    .Q(stage[2]),
    .Q_N(stage_n[2]),
    .RESET_B(high)
  );
  sg13g2_dfrbp_1 \u_frm_rotate.extra[95]_reg  (
    .CLK(rx_clk),
    .D(stage[2]),
    .Q(stage[3]),
    .Q_N(stage_n[3]),
    .RESET_B(high)
  );
  sg13g2_dfrbp_1 \u_frm_rotate.line_data[95]_reg  (
    .CLK(rx_clk),
    .D(stage[3]),
    .Q(stage[4]),
    .Q_N(stage_n[4]),
    .RESET_B(high)
  );
  sg13g2_dfrbp_1 \u_lb_transport.middle_data[95]_reg  (
    .CLK(rx_clk),
    .D(stage[4]),
    .Q(stage[5]),
    .Q_N(stage_n[5]),
    .RESET_B(high)
  );
  sg13g2_dfrbp_1 \u_lb_transport.lb_data[95]_reg  (
    .CLK(rx_clk),
    .D(stage[5]),
    .Q(stage[6]),
    .Q_N(stage_n[6]),
    .RESET_B(high)
  );
  sg13g2_buf_1 \u_lb_transport.frame_buffer  (
    .A(stage[6]),
    .X(lb_frame)
  );
  assign lb_data = { 96 { stage[6] } };
endmodule
