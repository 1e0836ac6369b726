// Ring exit register

module ring_exit
  import edt_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data
);

  logic [1:0] command;
  logic [1:0] hops;
  logic [2:0] unit;
  logic       missing_unit;

  assign command = ring_in_data[31:30];
  assign hops = ring_in_data[29:28];
  assign unit = ring_in_data[27:25];

  // answer own-tile accesses to units 5 to 7
  assign missing_unit = ring_in_valid & (hops == 2'd0) & (unit >= 3'd5) & ((command == COMMAND_WRITE) | (command == COMMAND_READ));

  // pass every word on with one hop less
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= {missing_unit ? COMMAND_DONE : command, hops - 1'b1, unit, ring_in_data[24:16], missing_unit ? MISSING_UNIT_REPLY : ring_in_data[15:0]};
    end
  end

endmodule
