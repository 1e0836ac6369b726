// Event detector lane

module edt_lane
  import edt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic [1:0]  lane_index,
  input  logic        pix_valid,
  input  logic        pix_row_start,
  input  logic        pix_frame_start,
  input  logic [95:0] pix_data,
  output logic        cand_valid,
  output logic        cand_marker,
  output logic        cand_parity,
  output logic [31:0] cand_data,
  input  logic        cand_credit,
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
