// Line buffers and 3x3 window

module line_buffer
  import edt_pkg::*;
(
  input  logic                   clk,
  input  logic                   pipeline_clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [1:0]             lane,
  input  logic                   beat_valid,
  input  logic [LANE_BEATS-1:0]  beat_slot,
  input  logic                   row_begin,
  input  logic                   frame_begin,
  input  logic [PIXEL_BITS-1:0]  corrected [BEAT_PIXELS],
  output logic [PIXEL_BITS-1:0]  window_top [BEAT_PIXELS+2],
  output logic [PIXEL_BITS-1:0]  window_middle [BEAT_PIXELS+2],
  output logic [PIXEL_BITS-1:0]  window_bottom [BEAT_PIXELS+2],
  output logic [BEAT_PIXELS-1:0] centre_mask
);

  localparam int LAST_SLOT = LANE_BEATS - 1;

  // Slots received by the top, middle and current rows of this frame. Each
  // mask is a prefix, since a row's beats arrive in order.
  logic [LANE_BEATS-1:0] top_received;
  logic [LANE_BEATS-1:0] middle_received;
  logic [LANE_BEATS-1:0] current_received;

  // rotate the masks at a row start, clear them at a frame start
  logic [LANE_BEATS-1:0] rotated_top;
  logic [LANE_BEATS-1:0] rotated_middle;
  logic [LANE_BEATS-1:0] rotated_current;

  assign rotated_top = frame_begin ? '0 : (row_begin ? middle_received : top_received);
  assign rotated_middle = frame_begin ? '0 : (row_begin ? current_received : middle_received);
  assign rotated_current = row_begin ? '0 : current_received;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      top_received <= '0;
      middle_received <= '0;
      current_received <= '0;
    end else begin
      top_received <= rotated_top;
      middle_received <= rotated_middle;
      current_received <= rotated_current | (beat_valid ? beat_slot : '0);
    end
  end

  // Each slot holds the newest row that wrote it (middle) and the row before
  // (top). A beat shifts its slot down by one row, so no row select is
  // needed. When the masks say that the top and middle rows reached a slot,
  // those two rows are the last two that wrote it.
  logic [PIXEL_BITS-1:0] top_row [LOCAL_COLUMNS];
  logic [PIXEL_BITS-1:0] middle_row [LOCAL_COLUMNS];
  logic [LANE_BEATS-1:0] slot_clk;

  for (genvar k = 0; k < LANE_BEATS; k++) begin : g_slot_gate
    clock_gate u_slot_gate (
      .clk(clk),
      .enable((beat_valid & beat_slot[k]) | !rst_n),
      .test_enable(test_mode),
      .gated_clk(slot_clk[k])
    );
  end

  for (genvar i = 0; i < LOCAL_COLUMNS; i++) begin : g_column
    localparam int SLOT = (i + BEAT_PIXELS - 1) / BEAT_PIXELS;
    localparam int PIXEL = (i + BEAT_PIXELS - 1) % BEAT_PIXELS;

    logic [PIXEL_BITS-1:0] top_value;
    logic [PIXEL_BITS-1:0] middle_value;

    always_ff @(posedge slot_clk[SLOT]) begin
      top_value <= middle_value;
      middle_value <= corrected[PIXEL];
    end

    assign top_row[i] = top_value;
    assign middle_row[i] = middle_value;
  end

  // read the slot's columns of both rows
  logic [PIXEL_BITS-1:0] top_read [BEAT_PIXELS];
  logic [PIXEL_BITS-1:0] middle_read [BEAT_PIXELS];

  for (genvar p = 0; p < BEAT_PIXELS; p++) begin : g_pixel
    logic [PIXEL_BITS-1:0] top_term [LANE_BEATS];
    logic [PIXEL_BITS-1:0] middle_term [LANE_BEATS];

    for (genvar k = 0; k < LANE_BEATS; k++) begin : g_slot
      localparam int COLUMN = BEAT_PIXELS * k - (BEAT_PIXELS - 1) + p;
      if (COLUMN >= 0 && COLUMN < LOCAL_COLUMNS) begin : g_column
        assign top_term[k] = beat_slot[k] ? top_row[COLUMN] : '0;
        assign middle_term[k] = beat_slot[k] ? middle_row[COLUMN] : '0;
      end else begin : g_outside
        assign top_term[k] = '0;
        assign middle_term[k] = '0;
      end
    end

    always_comb begin
      top_read[p] = '0;
      middle_read[p] = '0;
      for (int k = 0; k < LANE_BEATS; k++) begin
        top_read[p] = top_read[p] | top_term[k];
        middle_read[p] = middle_read[p] | middle_term[k];
      end
    end
  end

  // stage 6: the window takes the beat's columns and keeps the last two
  // columns of the previous beat
  logic window_clk;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(beat_valid | !rst_n),
    .test_enable(test_mode),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int column = 0; column < 2; column++) begin
      window_top[column] <= window_top[column+BEAT_PIXELS];
      window_middle[column] <= window_middle[column+BEAT_PIXELS];
      window_bottom[column] <= window_bottom[column+BEAT_PIXELS];
    end
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      window_top[p+2] <= top_read[p];
      window_middle[p+2] <= middle_read[p];
      window_bottom[p+2] <= corrected[p];
    end
  end

  // Centre w of the window is local column 8k-9+w. Keep the lane's own
  // columns whose top and middle rows reached the slot: local column 0 and
  // C+1 are halo, and lane 0 loses local column 1 to the quadrant border.
  logic                   complete;
  logic                   inner_slot;
  logic [BEAT_PIXELS-1:0] owned;

  assign complete = |(beat_slot & rotated_top & rotated_middle);
  assign inner_slot = |beat_slot[LAST_SLOT-1:2];

  always_comb begin
    for (int w = 1; w <= BEAT_PIXELS; w++) begin
      owned[w-1] = inner_slot | (beat_slot[LAST_SLOT] & (w == 1)) | (beat_slot[1] & (w >= 3)) | (beat_slot[1] & (w == 2) & (lane != 2'd0));
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      centre_mask <= '0;
    end else begin
      centre_mask <= (beat_valid & complete) ? owned : '0;
    end
  end

endmodule
