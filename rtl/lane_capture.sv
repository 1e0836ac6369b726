// Lane capture and beat control

module lane_capture
  import edt_pkg::*;
(
  input  logic                              clk,
  input  logic                              pipeline_clk,
  input  logic                              rst_n,
  input  logic [1:0]                        lane,
  input  logic                              pix_valid,
  input  logic                              pix_row_start,
  input  logic                              pix_frame_start,
  input  logic [BEAT_PIXELS*PIXEL_BITS-1:0] pix_data,
  output logic [BEAT_PIXELS*PIXEL_BITS-1:0] beat_data,
  output logic [LANE_BEATS-1:0]             beat_slot,
  output logic                              pipeline_enable,
  output logic                              framing_error,
  output logic                              overrun_beat,
  output logic                              buffer_valid,
  output logic [LANE_BEATS-1:0]             buffer_slot,
  output logic                              buffer_row_begin,
  output logic                              buffer_frame_begin,
  output logic [LANE_SLOT_BITS-1:0]         queue_slot,
  output logic [ROW_BITS-1:0]               queue_row,
  output logic                              queue_parity,
  output logic                              queue_marker,
  output logic                              queue_marker_before,
  output logic [ROW_BITS-1:0]               queue_marker_row,
  output logic                              queue_marker_parity
);

  localparam int GROUP_BEATS = LANE_COLUMNS / BEAT_PIXELS;
  localparam int POSITION_BITS = BEAT_BITS + 1;
  localparam int BUSY_BITS = 3;
  localparam int PIPELINE_STAGES = 6;

  // lane input register
  logic beat_valid;
  logic beat_row_start;
  logic beat_frame_start;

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

  // framing of the registered beat
  logic                 start;
  logic                 beat_accept;
  logic [BEAT_BITS-1:0] beat_index;
  logic [ROW_BITS-1:0]  beat_row;
  logic                 row_begin;
  logic                 frame_begin;
  logic                 row_end;
  logic                 row_end_cut;
  logic                 frame_parity;

  frame_tracker u_frame_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_row_start(beat_row_start),
    .beat_frame_start(beat_frame_start),
    .start_seen(start),
    .beat_accept(beat_accept),
    .beat_index(beat_index),
    .beat_row(beat_row),
    .row_begin(row_begin),
    .frame_begin(frame_begin),
    .row_end(row_end),
    .row_end_cut(row_end_cut),
    .row_end_row(),
    .framing_error(framing_error),
    .overrun_beat(overrun_beat),
    .frame_parity(frame_parity)
  );

  // Slot k of the capture window is row beat window_first + k. Lane 0 has
  // no slot 0, so its window_first wraps to all ones.
  logic [POSITION_BITS-1:0] window_first;
  logic [POSITION_BITS-1:0] next_position;
  logic [LANE_BEATS-1:0]    plain_slot;
  logic [LANE_BEATS-1:0]    start_slot;
  logic                     capture;

  assign window_first = POSITION_BITS'(lane) * POSITION_BITS'(GROUP_BEATS) - 1'b1;
  assign next_position = POSITION_BITS'(beat_index) + 1'b1 - window_first;

  // Predict the slot of the next plain beat, so that the calibration select
  // of the correction stage waits on no beat counter.
  always_ff @(posedge clk) begin
    if (beat_accept) begin
      for (int k = 0; k < LANE_BEATS; k++) begin
        plain_slot[k] <= (next_position == POSITION_BITS'(k));
      end
    end
  end

  // select the slot of this beat
  assign start_slot = (lane == 2'd0) ? LANE_BEATS'(2) : '0;
  assign beat_slot = start ? start_slot : plain_slot;
  assign capture = beat_accept & (|beat_slot);

  // lane row state
  logic                lane_row_open;
  logic [ROW_BITS-1:0] lane_row;
  logic                lane_parity;
  logic                cut_end;
  logic                last_end;
  logic                row_done;
  logic                marker;

  assign cut_end = lane_row_open & row_end_cut;
  assign last_end = lane_row_open & capture & !row_begin & (beat_slot[LANE_BEATS-1] | row_end);
  assign row_done = cut_end | last_end;
  assign marker = row_done & (lane_row != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_row_open <= 1'b0;
    end else if (row_begin) begin
      lane_row_open <= 1'b1;
    end else if (row_done) begin
      lane_row_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_begin) begin
      lane_row <= beat_row;
      lane_parity <= frame_parity;
    end
  end

  // Keep the beat pipeline's clock running until an entry has left stage 8.
  logic                 entering;
  logic [BUSY_BITS-1:0] busy_count;

  assign entering = capture | row_begin | marker;
  assign pipeline_enable = entering | (busy_count != '0) | !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (entering) begin
      busy_count <= BUSY_BITS'(PIPELINE_STAGES);
    end else if (busy_count != '0) begin
      busy_count <= busy_count - 1'b1;
    end
  end

  // beat control for stages 3 to 5
  logic                  valid_stage [3:5];
  logic [LANE_BEATS-1:0] slot_stage [3:5];
  logic                  row_begin_stage [3:5];
  logic                  frame_begin_stage [3:5];

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      for (int stage = 3; stage <= 5; stage++) begin
        valid_stage[stage] <= 1'b0;
        row_begin_stage[stage] <= 1'b0;
        frame_begin_stage[stage] <= 1'b0;
      end
    end else begin
      valid_stage[3] <= capture;
      row_begin_stage[3] <= row_begin;
      frame_begin_stage[3] <= frame_begin;
      for (int stage = 4; stage <= 5; stage++) begin
        valid_stage[stage] <= valid_stage[stage-1];
        row_begin_stage[stage] <= row_begin_stage[stage-1];
        frame_begin_stage[stage] <= frame_begin_stage[stage-1];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    slot_stage[3] <= beat_slot;
    for (int stage = 4; stage <= 5; stage++) begin
      slot_stage[stage] <= slot_stage[stage-1];
    end
  end

  assign buffer_valid = valid_stage[5];
  assign buffer_slot = slot_stage[5];
  assign buffer_row_begin = row_begin_stage[5];
  assign buffer_frame_begin = frame_begin_stage[5];

  // encode the slot for the candidate columns
  logic [LANE_SLOT_BITS-1:0] slot_number;

  always_comb begin
    slot_number = '0;
    for (int k = 0; k < LANE_BEATS; k++) begin
      if (slot_stage[5][k]) begin
        slot_number = LANE_SLOT_BITS'(k);
      end
    end
  end

  // candidate and marker tags for stages 3 to 8
  logic [LANE_SLOT_BITS-1:0] slot_number_stage [6:8];
  logic [ROW_BITS-1:0]       row_stage [3:8];
  logic                      parity_stage [3:8];
  logic                      marker_stage [3:8];
  logic                      marker_before_stage [3:8];
  logic [ROW_BITS-1:0]       marker_row_stage [3:8];
  logic                      marker_parity_stage [3:8];

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      for (int stage = 3; stage <= 8; stage++) begin
        marker_stage[stage] <= 1'b0;
      end
    end else begin
      marker_stage[3] <= marker;
      for (int stage = 4; stage <= 8; stage++) begin
        marker_stage[stage] <= marker_stage[stage-1];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    row_stage[3] <= beat_row - 1'b1;
    parity_stage[3] <= frame_parity;
    marker_before_stage[3] <= cut_end;
    marker_row_stage[3] <= lane_row - 1'b1;
    marker_parity_stage[3] <= lane_parity;
    for (int stage = 4; stage <= 8; stage++) begin
      row_stage[stage] <= row_stage[stage-1];
      parity_stage[stage] <= parity_stage[stage-1];
      marker_before_stage[stage] <= marker_before_stage[stage-1];
      marker_row_stage[stage] <= marker_row_stage[stage-1];
      marker_parity_stage[stage] <= marker_parity_stage[stage-1];
    end
    slot_number_stage[6] <= slot_number;
    for (int stage = 7; stage <= 8; stage++) begin
      slot_number_stage[stage] <= slot_number_stage[stage-1];
    end
  end

  assign queue_slot = slot_number_stage[8];
  assign queue_row = row_stage[8];
  assign queue_parity = parity_stage[8];
  assign queue_marker = marker_stage[8];
  assign queue_marker_before = marker_before_stage[8];
  assign queue_marker_row = marker_row_stage[8];
  assign queue_marker_parity = marker_parity_stage[8];

endmodule
