// System-side register bank on sys_clk: the reader activity bit of GROUP_STATUS.
module apb_bank_sys (
  input  logic        sys_clk,
  input  logic        rst_n,
  // HANDSHAKE FROM PCLK
  input  logic        request,
  input  logic [9:0]  held_address,
  output logic        acknowledge,
  output logic        alive,          // low while the bank is in reset
  output logic [31:0] read_data,
  // STATUS
  input  logic [7:0]  rd_idle
);

  // REQUEST
  logic request_sync;
  logic strobe;

  sync_bit u_request (
    .clk   (sys_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge sys_clk or negedge rst_n) begin
    if (!rst_n) begin
      alive       <= 1'b0;
      strobe      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      alive  <= 1'b1;
      strobe <= request_sync && !acknowledge && !strobe;
      if (strobe) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // READ DATA
  logic group_select;
  logic reader_active;

  assign group_select = held_address[9:3] == 7'd2;

  always_ff @(posedge sys_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
    end else if (strobe) begin
      reader_active <= group_select && !rd_idle[held_address[2:0]];
    end
  end

  assign read_data = {30'd0, reader_active, 1'b0};

endmodule
