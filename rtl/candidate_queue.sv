// Lane candidate queue

module candidate_queue
  import edt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [BEAT_PIXELS/2-1:0]  pair_valid,
  input  logic [BEAT_PIXELS/2-1:0]  pair_right,
  input  logic [SUM_BITS-1:0]       pair_sum [BEAT_PIXELS/2],
  input  logic [LANE_SLOT_BITS-1:0] slot,
  input  logic [ROW_BITS-1:0]       row,
  input  logic                      parity,
  input  logic                      marker,
  input  logic                      marker_before,
  input  logic [ROW_BITS-1:0]       marker_row,
  input  logic                      marker_parity,
  output logic [2:0]                written_count,
  output logic [2:0]                dropped_count,
  output logic                      head_valid,
  output logic [ROW_BITS-1:0]       head_row,
  output logic                      head_parity,
  output logic [LANE_SLOT_BITS-1:0] head_slot,
  output logic [2:0]                head_offset,
  output logic [SUM_BITS-1:0]       head_sum,
  output logic                      marker_due,
  output logic [ROW_BITS-1:0]       due_marker_row,
  output logic                      due_marker_parity,
  input  logic                      pop_candidate,
  input  logic                      pop_marker
);

  localparam int PAIRS = BEAT_PIXELS / 2;
  localparam int BANK_BITS = $clog2(PAIRS);
  localparam int INDEX_BITS = $clog2(LANE_QUEUE_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int BANK_ROWS = LANE_QUEUE_DEPTH / PAIRS;
  localparam int MARKER_INDEX_BITS = $clog2(LANE_MARKER_DEPTH);
  localparam int MARKER_POINTER_BITS = MARKER_INDEX_BITS + 1;

  // queue pointers, with a wrap bit
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] free;

  assign free = POINTER_BITS'(LANE_QUEUE_DEPTH) - (tail - head);

  // count the pairs ahead of each pair
  logic [2:0] prefix [PAIRS];
  logic [2:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int m = 0; m < PAIRS; m++) begin
      prefix[m] = valid_count;
      valid_count = valid_count + 3'(pair_valid[m]);
    end
  end

  // take as many as fit, in column order, and drop the rest
  assign written_count = (POINTER_BITS'(valid_count) < free) ? valid_count : 3'(free);
  assign dropped_count = valid_count - written_count;

  // Entry 4r+b lies in bank b. The candidates taken in one cycle fill
  // consecutive entries, so each bank takes at most one of them.
  logic [BANK_BITS-1:0]  distance [PAIRS];
  logic [PAIRS-1:0]      bank_write;
  logic [INDEX_BITS-1:0] bank_entry [PAIRS];
  logic [SUM_BITS-1:0]   bank_sum [PAIRS];
  logic [2:0]            bank_offset [PAIRS];

  always_comb begin
    for (int b = 0; b < PAIRS; b++) begin
      distance[b] = BANK_BITS'(b) - tail[BANK_BITS-1:0];
      bank_write[b] = 3'(distance[b]) < written_count;
      bank_entry[b] = tail[INDEX_BITS-1:0] + INDEX_BITS'(distance[b]);
      bank_sum[b] = '0;
      bank_offset[b] = '0;
      for (int m = 0; m < PAIRS; m++) begin
        if (pair_valid[m] & (prefix[m] == 3'(distance[b]))) begin
          bank_sum[b] = bank_sum[b] | pair_sum[m];
          bank_offset[b] = bank_offset[b] | {2'(m), pair_right[m]};
        end
      end
    end
  end

  // candidate store, no reset
  logic [ROW_BITS-1:0]       entry_row [LANE_QUEUE_DEPTH];
  logic                      entry_parity [LANE_QUEUE_DEPTH];
  logic [LANE_SLOT_BITS-1:0] entry_slot [LANE_QUEUE_DEPTH];
  logic [2:0]                entry_offset [LANE_QUEUE_DEPTH];
  logic [SUM_BITS-1:0]       entry_sum [LANE_QUEUE_DEPTH];

  for (genvar r = 0; r < BANK_ROWS; r++) begin : g_row
    for (genvar b = 0; b < PAIRS; b++) begin : g_bank
      localparam int ENTRY = r * PAIRS + b;

      logic entry_write;
      logic entry_clk;

      assign entry_write = bank_write[b] & (bank_entry[b][INDEX_BITS-1:BANK_BITS] == (INDEX_BITS-BANK_BITS)'(r));

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(entry_write | !rst_n),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
      );

      logic [ROW_BITS-1:0]       stored_row;
      logic                      stored_parity;
      logic [LANE_SLOT_BITS-1:0] stored_slot;
      logic [2:0]                stored_offset;
      logic [SUM_BITS-1:0]       stored_sum;

      always_ff @(posedge entry_clk) begin
        stored_row <= row;
        stored_parity <= parity;
        stored_slot <= slot;
        stored_offset <= bank_offset[b];
        stored_sum <= bank_sum[b];
      end

      assign entry_row[ENTRY] = stored_row;
      assign entry_parity[ENTRY] = stored_parity;
      assign entry_slot[ENTRY] = stored_slot;
      assign entry_offset[ENTRY] = stored_offset;
      assign entry_sum[ENTRY] = stored_sum;
    end
  end

  // Markers wait beside the store with the queue position that they follow,
  // so that a full store never takes a marker's place.
  logic [MARKER_POINTER_BITS-1:0] marker_head;
  logic [MARKER_POINTER_BITS-1:0] marker_tail;
  logic [POINTER_BITS-1:0]        marker_position [LANE_MARKER_DEPTH];
  logic [ROW_BITS-1:0]            marker_row_store [LANE_MARKER_DEPTH];
  logic                           marker_parity_store [LANE_MARKER_DEPTH];

  logic [POINTER_BITS-1:0] marker_follows;

  assign marker_follows = marker_before ? tail : tail + POINTER_BITS'(written_count);

  for (genvar j = 0; j < LANE_MARKER_DEPTH; j++) begin : g_marker
    logic marker_write;
    logic marker_clk;

    assign marker_write = marker & (marker_tail[MARKER_INDEX_BITS-1:0] == MARKER_INDEX_BITS'(j));

    clock_gate u_marker_gate (
      .clk(clk),
      .enable(marker_write | !rst_n),
      .test_enable(test_mode),
      .gated_clk(marker_clk)
    );

    logic [POINTER_BITS-1:0] stored_position;
    logic [ROW_BITS-1:0]     stored_row;
    logic                    stored_parity;

    always_ff @(posedge marker_clk) begin
      stored_position <= marker_follows;
      stored_row <= marker_row;
      stored_parity <= marker_parity;
    end

    assign marker_position[j] = stored_position;
    assign marker_row_store[j] = stored_row;
    assign marker_parity_store[j] = stored_parity;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      marker_head <= '0;
      marker_tail <= '0;
    end else begin
      head <= head + POINTER_BITS'(pop_candidate);
      tail <= tail + POINTER_BITS'(written_count);
      marker_head <= marker_head + MARKER_POINTER_BITS'(pop_marker);
      marker_tail <= marker_tail + MARKER_POINTER_BITS'(marker);
    end
  end

  // head of the queue
  logic [INDEX_BITS-1:0]        head_index;
  logic [MARKER_INDEX_BITS-1:0] marker_index;

  assign head_index = head[INDEX_BITS-1:0];
  assign marker_index = marker_head[MARKER_INDEX_BITS-1:0];
  assign head_valid = (head != tail);
  assign head_row = entry_row[head_index];
  assign head_parity = entry_parity[head_index];
  assign head_slot = entry_slot[head_index];
  assign head_offset = entry_offset[head_index];
  assign head_sum = entry_sum[head_index];
  assign marker_due = (marker_head != marker_tail) & (marker_position[marker_index] == head);
  assign due_marker_row = marker_row_store[marker_index];
  assign due_marker_parity = marker_parity_store[marker_index];

endmodule
