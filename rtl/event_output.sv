// Event output register

module event_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        match_valid,
  input  logic        match_end_of_row,
  input  logic        match_reject,
  input  logic [31:0] match_data,
  output logic        evt_valid,
  output logic        evt_end_of_row,
  output logic [31:0] evt_data,
  output logic        event_rejected
);

  logic send;

  assign send = match_valid & !match_reject;

  // register the east outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_end_of_row <= 1'b0;
      evt_data <= '0;
      event_rejected <= 1'b0;
    end else begin
      evt_valid <= send;
      evt_end_of_row <= match_end_of_row;
      evt_data <= (send | match_end_of_row) ? match_data : '0;
      event_rejected <= match_valid & match_reject;
    end
  end

endmodule
