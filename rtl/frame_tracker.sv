// Row and frame tracker

module frame_tracker
  import edt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 beat_valid,
  input  logic                 beat_row_start,
  input  logic                 beat_frame_start,
  output logic                 start_seen,
  output logic                 beat_accept,
  output logic [BEAT_BITS-1:0] beat_index,
  output logic [ROW_BITS-1:0]  beat_row,
  output logic                 row_begin,
  output logic                 frame_begin,
  output logic                 row_end,
  output logic                 row_end_cut,
  output logic [ROW_BITS-1:0]  row_end_row,
  output logic                 framing_error,
  output logic                 overrun_beat,
  output logic                 frame_parity
);

  localparam int SPACING_BITS = $clog2(BEATS_PER_ROW + 1);

  logic                    in_frame;
  logic                    row_open;
  logic [SPACING_BITS-1:0] since_start;
  logic [ROW_BITS-1:0]     row;
  logic [BEAT_BITS-1:0]    beats;
  logic                    parity;

  logic start;
  logic row_start;
  logic spaced;
  logic last_row;
  logic frame_accept;
  logic row_accept;
  logic row_reject;
  logic plain_beat;

  // classify the beat
  assign start = beat_valid & (beat_row_start | beat_frame_start);
  assign row_start = beat_valid & beat_row_start & !beat_frame_start & in_frame;
  assign spaced = (since_start == SPACING_BITS'(BEATS_PER_ROW));
  assign last_row = (row == ROW_BITS'(MAX_ROWS - 1));
  assign frame_accept = beat_valid & beat_frame_start;
  assign row_accept = row_start & spaced & !last_row;
  assign row_reject = row_start & !(spaced & !last_row);
  assign plain_beat = beat_valid & !start & in_frame & row_open;

  // outputs for this beat
  assign start_seen = start;
  assign beat_accept = frame_accept | row_accept | plain_beat;
  assign beat_index = start ? '0 : beats;
  assign beat_row = frame_accept ? '0 : (row_accept ? row + 1'b1 : row);
  assign row_begin = frame_accept | row_accept;
  assign frame_begin = frame_accept;
  assign row_end = (start & row_open) | (plain_beat & (beats == BEAT_BITS'(BEATS_PER_ROW - 1)));
  assign row_end_cut = start & row_open;
  assign row_end_row = row;
  assign framing_error = (start & row_open) | (row_reject & !row_open);
  assign overrun_beat = beat_valid & !start & in_frame & !row_open;
  assign frame_parity = frame_accept ? !parity : parity;

  // spacing from the last accepted start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= '0;
    end else if (frame_accept | row_accept) begin
      since_start <= SPACING_BITS'(1);
    end else if (since_start != SPACING_BITS'(BEATS_PER_ROW)) begin
      since_start <= since_start + 1'b1;
    end
  end

  // frame and row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      row_open <= 1'b0;
      row <= '0;
      beats <= '0;
      parity <= 1'b0;
    end else if (frame_accept | row_start) begin
      in_frame <= frame_accept | row_accept;
      row_open <= frame_accept | row_accept;
      row <= beat_row;
      beats <= BEAT_BITS'(1);
      parity <= frame_parity;
    end else if (plain_beat) begin
      row_open <= (beats != BEAT_BITS'(BEATS_PER_ROW - 1));
      beats <= beats + 1'b1;
    end
  end

endmodule
