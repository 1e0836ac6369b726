// Candidate merger

module merger
  import edt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start_seen,
  input  logic                   row_begin,
  input  logic                   frame_begin,
  input  logic [ROW_BITS-1:0]    begin_row,
  input  logic                   frame_parity,
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0]       head_marker,
  input  logic [LANES-1:0]       head_parity,
  input  logic [LANES-1:0][31:0] head_data,
  output logic [LANES-1:0]       pop,
  output logic                   word_valid,
  output logic                   word_end_of_row,
  output logic                   word_parity,
  output logic                   word_keep,
  output logic [31:0]            word_data,
  output logic [2:0]             dropped
);

  localparam int OPEN_ROWS = 2;
  localparam int DEADLINE_BITS = $clog2(DEADLINE_CYCLES);

  // open rows, the oldest in entry 0
  logic [OPEN_ROWS-1:0]                    open_valid;
  logic [OPEN_ROWS-1:0]                    open_parity;
  logic [OPEN_ROWS-1:0][ROW_BITS-1:0]      open_row;
  logic [OPEN_ROWS-1:0]                    open_keep;
  logic [OPEN_ROWS-1:0]                    open_armed;
  logic [OPEN_ROWS-1:0][DEADLINE_BITS-1:0] open_count;

  logic [LANES-1:0] marker_seen;
  logic             deadline_expired;

  // classify each lane's head against the oldest open row
  logic [LANES-1:0] of_oldest;
  logic [LANES-1:0] marker_now;
  logic [LANES-1:0] candidate_ready;
  logic [LANES-1:0] stale;
  logic [LANES-1:0] done;
  logic [LANES-1:0] lower_done;
  logic             all_lower_done;
  logic [LANES-1:0] emit;
  logic             end_of_row_now;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      of_oldest[lane] = head_valid[lane] & open_valid[0] & (head_parity[lane] == open_parity[0]) & (head_data[lane][RECORD_ROW_LSB +: ROW_BITS] == open_row[0]);
      marker_now[lane] = of_oldest[lane] & head_marker[lane];
      candidate_ready[lane] = of_oldest[lane] & !head_marker[lane];
      stale[lane] = head_valid[lane] & !marker_seen[lane] & !of_oldest[lane];
      done[lane] = marker_seen[lane] | marker_now[lane];
    end
  end

  // A lane that has not finished the row bounds every lane after it, because
  // the lanes own increasing column ranges.
  always_comb begin
    all_lower_done = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lower_done[lane] = all_lower_done;
      all_lower_done = all_lower_done & done[lane];
    end
  end

  assign deadline_expired = open_armed[0] & (open_count[0] == '0);
  assign end_of_row_now = open_valid[0] & ((&done) | deadline_expired);
  assign emit = candidate_ready & lower_done & {LANES{!end_of_row_now}};
  assign pop = emit | marker_now | stale;

  // collect the markers of the oldest row
  always_ff @(posedge clk) begin
    if (!rst_n || end_of_row_now) begin
      marker_seen <= '0;
    end else begin
      marker_seen <= marker_seen | marker_now;
    end
  end

  // retire the oldest row at its end of row
  logic [OPEN_ROWS-1:0]                    next_valid;
  logic [OPEN_ROWS-1:0]                    next_parity;
  logic [OPEN_ROWS-1:0][ROW_BITS-1:0]      next_row;
  logic [OPEN_ROWS-1:0]                    next_keep;
  logic [OPEN_ROWS-1:0]                    next_armed;
  logic [OPEN_ROWS-1:0][DEADLINE_BITS-1:0] next_count;
  logic                                    row_push;

  assign row_push = row_begin & !frame_begin;

  always_comb begin
    next_valid = open_valid;
    next_parity = open_parity;
    next_row = open_row;
    next_keep = open_keep;
    next_armed = open_armed;
    next_count = open_count;
    if (end_of_row_now) begin
      next_valid = {1'b0, open_valid[1]};
      next_parity[0] = open_parity[1];
      next_row[0] = open_row[1];
      next_keep[0] = open_keep[1];
      next_armed = {1'b0, open_armed[1]};
      next_count[0] = open_count[1];
    end

    // Start the deadline of each row at the first start after its own.
    // Starts of rows are a row time apart, so two open rows are enough.
    for (int entry = 0; entry < OPEN_ROWS; entry++) begin
      if (next_armed[entry] && (next_count[entry] != '0)) begin
        next_count[entry] = next_count[entry] - 1'b1;
      end
      if (start_seen && next_valid[entry] && !next_armed[entry]) begin
        next_armed[entry] = 1'b1;
        next_count[entry] = DEADLINE_BITS'(DEADLINE_CYCLES - 2);
      end
    end

    // A frame start of the same parity makes a row two frames old, so its
    // history writes are dropped.
    for (int entry = 0; entry < OPEN_ROWS; entry++) begin
      if (frame_begin && (next_parity[entry] == frame_parity)) begin
        next_keep[entry] = 1'b0;
      end
    end
  end

  // open a row when the next row starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
      open_armed <= '0;
    end else begin
      open_valid <= next_valid;
      open_armed <= next_armed;
      if (row_push) begin
        open_valid[next_valid[0]] <= 1'b1;
        open_armed[next_valid[0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    open_parity <= next_parity;
    open_row <= next_row;
    open_keep <= next_keep;
    open_count <= next_count;
    if (row_push) begin
      open_parity[next_valid[0]] <= frame_parity;
      open_row[next_valid[0]] <= begin_row - 1'b1;
      open_keep[next_valid[0]] <= 1'b1;
    end
  end

  // select the emitted head
  logic        selected_parity;
  logic [31:0] selected_data;

  always_comb begin
    selected_parity = 1'b0;
    selected_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_parity = selected_parity | (emit[lane] & head_parity[lane]);
      selected_data = selected_data | ({32{emit[lane]}} & head_data[lane]);
    end
  end

  // register the merged word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_end_of_row <= 1'b0;
    end else begin
      word_valid <= |emit;
      word_end_of_row <= end_of_row_now;
    end
  end

  // A frame start of the same parity clears the flag of the word that leaves
  // in its cycle as well as those of the rows that stay open.
  always_ff @(posedge clk) begin
    word_keep <= open_keep[0] & !(frame_begin && (open_parity[0] == frame_parity));
    if (end_of_row_now) begin
      word_parity <= open_parity[0];
      word_data <= {2'b00, open_row[0], 22'd0};
    end else begin
      word_parity <= selected_parity;
      word_data <= selected_data;
    end
  end

  // count candidates dropped as late
  logic [LANES-1:0] late_candidate;
  logic [2:0]       late_count;

  assign late_candidate = stale & ~head_marker;

  always_comb begin
    late_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      late_count = late_count + 3'(late_candidate[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= late_count;
    end
  end

endmodule
