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

  localparam int PAIRS = BEAT_PIXELS / 2;

  // Register the core reset and the static lane index at the boundary, and
  // the ring resets in their own domain.
  logic       core_reset_n;
  logic [1:0] lane;
  logic       ring_reset_n;
  logic       ring_core_reset_n;
  logic [1:0] ring_lane;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
    lane <= lane_index;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    ring_core_reset_n <= ring_core_rst_n;
    ring_lane <= lane_index;
  end

  // beat pipeline clock gate
  logic pipeline_enable;
  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(test_mode),
    .gated_clk(pipeline_clk)
  );

  // capture and framing
  logic [BEAT_PIXELS*PIXEL_BITS-1:0] beat_data;
  logic [LANE_BEATS-1:0]             beat_slot;
  logic                              framing_error;
  logic                              overrun_beat;
  logic                              buffer_valid;
  logic [LANE_BEATS-1:0]             buffer_slot;
  logic                              buffer_row_begin;
  logic                              buffer_frame_begin;
  logic [LANE_SLOT_BITS-1:0]         queue_slot;
  logic [ROW_BITS-1:0]               queue_row;
  logic                              queue_parity;
  logic                              queue_marker;
  logic                              queue_marker_before;
  logic [ROW_BITS-1:0]               queue_marker_row;
  logic                              queue_marker_parity;

  lane_capture u_capture (
    .clk(clk),
    .pipeline_clk(pipeline_clk),
    .rst_n(core_reset_n),
    .lane(lane),
    .pix_valid(pix_valid),
    .pix_row_start(pix_row_start),
    .pix_frame_start(pix_frame_start),
    .pix_data(pix_data),
    .beat_data(beat_data),
    .beat_slot(beat_slot),
    .pipeline_enable(pipeline_enable),
    .framing_error(framing_error),
    .overrun_beat(overrun_beat),
    .buffer_valid(buffer_valid),
    .buffer_slot(buffer_slot),
    .buffer_row_begin(buffer_row_begin),
    .buffer_frame_begin(buffer_frame_begin),
    .queue_slot(queue_slot),
    .queue_row(queue_row),
    .queue_parity(queue_parity),
    .queue_marker(queue_marker),
    .queue_marker_before(queue_marker_before),
    .queue_marker_row(queue_marker_row),
    .queue_marker_parity(queue_marker_parity)
  );

  // correction
  logic [PIXEL_BITS-1:0] offsets [LOCAL_COLUMNS];
  logic [GAIN_BITS-1:0]  gains [LOCAL_COLUMNS];
  logic [PIXEL_BITS-1:0] pixel_threshold;
  logic [SUM_BITS-1:0]   class2_threshold;
  logic [PIXEL_BITS-1:0] corrected [BEAT_PIXELS];

  pixel_correction u_correction (
    .clk(pipeline_clk),
    .beat_data(beat_data),
    .beat_slot(beat_slot),
    .offsets(offsets),
    .gains(gains),
    .pixel_threshold(pixel_threshold),
    .corrected(corrected)
  );

  // line buffers and window
  logic [PIXEL_BITS-1:0]  window_top [BEAT_PIXELS+2];
  logic [PIXEL_BITS-1:0]  window_middle [BEAT_PIXELS+2];
  logic [PIXEL_BITS-1:0]  window_bottom [BEAT_PIXELS+2];
  logic [BEAT_PIXELS-1:0] centre_mask;

  line_buffer u_line_buffer (
    .clk(clk),
    .pipeline_clk(pipeline_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .lane(lane),
    .beat_valid(buffer_valid),
    .beat_slot(buffer_slot),
    .row_begin(buffer_row_begin),
    .frame_begin(buffer_frame_begin),
    .corrected(corrected),
    .window_top(window_top),
    .window_middle(window_middle),
    .window_bottom(window_bottom),
    .centre_mask(centre_mask)
  );

  // maxima and sums
  logic [PAIRS-1:0]    pair_valid;
  logic [PAIRS-1:0]    pair_right;
  logic [SUM_BITS-1:0] pair_sum [PAIRS];

  window_maximum u_maximum (
    .clk(pipeline_clk),
    .rst_n(core_reset_n),
    .window_top(window_top),
    .window_middle(window_middle),
    .window_bottom(window_bottom),
    .centre_mask(centre_mask),
    .pair_valid(pair_valid),
    .pair_right(pair_right),
    .pair_sum(pair_sum)
  );

  // candidate queue
  logic [2:0]                written_count;
  logic [2:0]                dropped_count;
  logic                      head_valid;
  logic [ROW_BITS-1:0]       head_row;
  logic                      head_parity;
  logic [LANE_SLOT_BITS-1:0] head_slot;
  logic [2:0]                head_offset;
  logic [SUM_BITS-1:0]       head_sum;
  logic                      marker_due;
  logic [ROW_BITS-1:0]       due_marker_row;
  logic                      due_marker_parity;
  logic                      pop_candidate;
  logic                      pop_marker;

  candidate_queue u_queue (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .pair_valid(pair_valid),
    .pair_right(pair_right),
    .pair_sum(pair_sum),
    .slot(queue_slot),
    .row(queue_row),
    .parity(queue_parity),
    .marker(queue_marker),
    .marker_before(queue_marker_before),
    .marker_row(queue_marker_row),
    .marker_parity(queue_marker_parity),
    .written_count(written_count),
    .dropped_count(dropped_count),
    .head_valid(head_valid),
    .head_row(head_row),
    .head_parity(head_parity),
    .head_slot(head_slot),
    .head_offset(head_offset),
    .head_sum(head_sum),
    .marker_due(marker_due),
    .due_marker_row(due_marker_row),
    .due_marker_parity(due_marker_parity),
    .pop_candidate(pop_candidate),
    .pop_marker(pop_marker)
  );

  // output toward the merger
  lane_output u_output (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .lane(lane),
    .cand_credit(cand_credit),
    .class2_threshold(class2_threshold),
    .head_valid(head_valid),
    .head_row(head_row),
    .head_parity(head_parity),
    .head_slot(head_slot),
    .head_offset(head_offset),
    .head_sum(head_sum),
    .marker_due(marker_due),
    .due_marker_row(due_marker_row),
    .due_marker_parity(due_marker_parity),
    .pop_candidate(pop_candidate),
    .pop_marker(pop_marker),
    .cand_valid(cand_valid),
    .cand_marker(cand_marker),
    .cand_parity(cand_parity),
    .cand_data(cand_data)
  );

  // ring node and registers
  logic                             ring_address_used;
  logic                             core_write;
  logic [REGISTER_ADDRESS_BITS-1:0] core_address;
  logic [REGISTER_DATA_BITS-1:0]    core_write_data;
  logic [REGISTER_DATA_BITS-1:0]    core_read_data;

  lane_register_decoder u_decoder (
    .command(ring_in_data[RING_BITS-1:RING_BITS-2]),
    .address(ring_in_data[REGISTER_DATA_BITS+REGISTER_ADDRESS_BITS-1:REGISTER_DATA_BITS]),
    .used(ring_address_used)
  );

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_core_rst_n(ring_core_reset_n),
    .unit(3'(ring_lane) + 3'd1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_address_used(ring_address_used),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(core_reset_n),
    .core_write(core_write),
    .core_read(),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_read_data(core_read_data)
  );

  lane_registers u_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_read_data(core_read_data),
    .offsets(offsets),
    .gains(gains),
    .pixel_threshold(pixel_threshold),
    .class2_threshold(class2_threshold),
    .found_count(written_count),
    .dropped_count(dropped_count),
    .framing_error(framing_error),
    .overrun_beat(overrun_beat)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
