// Event detector tile

module edt_tile
  import edt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix_valid,
  input  logic        pix_row_start,
  input  logic        pix_frame_start,
  input  logic [95:0] pix_data,
  output logic        evt_valid,
  output logic        evt_end_of_row,
  output logic [31:0] evt_data,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

endmodule
