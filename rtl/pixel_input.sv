// Pixel input register

module pixel_input
  import edt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pix_valid,
  input  logic                pix_row_start,
  input  logic                pix_frame_start,
  input  logic [95:0]         pix_data,
  output logic                beat_valid,
  output logic                beat_row_start,
  output logic                beat_frame_start,
  output logic [95:0]         beat_data,
  output logic                start_seen,
  output logic                row_begin,
  output logic                frame_begin,
  output logic [ROW_BITS-1:0] begin_row,
  output logic                frame_parity,
  output logic                framing_error
);

  // register the west-edge beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_row_start <= pix_row_start;
    beat_frame_start <= pix_frame_start;
    beat_data <= pix_data;
  end

  // track rows and frames on the registered beat
  /* verilator lint_off PINCONNECTEMPTY */
  frame_tracker u_frame_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_row_start(beat_row_start),
    .beat_frame_start(beat_frame_start),
    .start_seen(start_seen),
    .beat_accept(),
    .beat_index(),
    .beat_row(begin_row),
    .row_begin(row_begin),
    .frame_begin(frame_begin),
    .row_end(),
    .row_end_cut(),
    .row_end_row(),
    .framing_error(framing_error),
    .overrun_beat(),
    .frame_parity(frame_parity)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
