// Local maximum and charge sum

module window_maximum
  import edt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [PIXEL_BITS-1:0]    window_top [BEAT_PIXELS+2],
  input  logic [PIXEL_BITS-1:0]    window_middle [BEAT_PIXELS+2],
  input  logic [PIXEL_BITS-1:0]    window_bottom [BEAT_PIXELS+2],
  input  logic [BEAT_PIXELS-1:0]   centre_mask,
  output logic [BEAT_PIXELS/2-1:0] pair_valid,
  output logic [BEAT_PIXELS/2-1:0] pair_right,
  output logic [SUM_BITS-1:0]      pair_sum [BEAT_PIXELS/2]
);

  localparam int COLUMNS = BEAT_PIXELS + 2;
  localparam int PAIRS = BEAT_PIXELS / 2;
  localparam int COLUMN_SUM_BITS = PIXEL_BITS + 2;

  // compare each middle value with its right neighbour
  logic [COLUMNS-2:0] rises;

  always_comb begin
    for (int column = 0; column < COLUMNS - 1; column++) begin
      rises[column] = window_middle[column+1] > window_middle[column];
    end
  end

  // A centre must exceed the row above and its left neighbour, and be at
  // least the row below and its right neighbour.
  logic [BEAT_PIXELS-1:0] maximum;

  always_comb begin
    for (int w = 1; w <= BEAT_PIXELS; w++) begin
      maximum[w-1] = centre_mask[w-1] & rises[w-1] & !rises[w] & (window_middle[w] > window_top[w-1]) & (window_middle[w] > window_top[w]) & (window_middle[w] > window_top[w+1]) & (window_middle[w] >= window_bottom[w-1]) & (window_middle[w] >= window_bottom[w]) & (window_middle[w] >= window_bottom[w+1]);
    end
  end

  // stage 7: maximum flags
  logic [BEAT_PIXELS-1:0] maximum_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maximum_flags <= '0;
    end else begin
      maximum_flags <= maximum;
    end
  end

  // Stage 7: column sums. The window's first two columns are the previous
  // beat's last two, whose sums this register took one cycle before the
  // window changed, so only the beat's own columns are added.
  logic [COLUMN_SUM_BITS-1:0] column_sum [COLUMNS];

  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      column_sum[column] <= column_sum[column+BEAT_PIXELS];
    end
    for (int column = 2; column < COLUMNS; column++) begin
      column_sum[column] <= COLUMN_SUM_BITS'(window_top[column]) + COLUMN_SUM_BITS'(window_middle[column]) + COLUMN_SUM_BITS'(window_bottom[column]);
    end
  end

  // Two maxima are never horizontally adjacent, so centres 2m+1 and 2m+2
  // share pair m and its one sum.
  logic [PAIRS-1:0] right;

  always_comb begin
    for (int m = 0; m < PAIRS; m++) begin
      right[m] = maximum_flags[2*m+1];
    end
  end

  // stage 8: pair flags and 3x3 sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int m = 0; m < PAIRS; m++) begin
        pair_valid[m] <= maximum_flags[2*m] | maximum_flags[2*m+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_right <= right;
    for (int m = 0; m < PAIRS; m++) begin
      pair_sum[m] <= SUM_BITS'(column_sum[2*m+1]) + SUM_BITS'(column_sum[2*m+2]) + SUM_BITS'(right[m] ? column_sum[2*m+3] : column_sum[2*m]);
    end
  end

endmodule
