// History bank

module history_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] sram_read_data;

  // Hold both ports deselected in test mode, because scan shift toggles
  // the registers that drive them.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk),
    .csb0(!write_enable | test_mode),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_address),
    .din0(write_data),
    .dout0(),
    .clk1(clk),
    .csb1(!read_enable | test_mode),
    .addr1(read_address),
    .dout1(sram_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Capture the read data at the first rising edge after it appears, with no
  // logic in front, because it is valid only from the falling edge.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
