// Lane output and class compare

module lane_output
  import edt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [1:0]                lane,
  input  logic                      cand_credit,
  input  logic [SUM_BITS-1:0]       class2_threshold,
  input  logic                      head_valid,
  input  logic [ROW_BITS-1:0]       head_row,
  input  logic                      head_parity,
  input  logic [LANE_SLOT_BITS-1:0] head_slot,
  input  logic [2:0]                head_offset,
  input  logic [SUM_BITS-1:0]       head_sum,
  input  logic                      marker_due,
  input  logic [ROW_BITS-1:0]       due_marker_row,
  input  logic                      due_marker_parity,
  output logic                      pop_candidate,
  output logic                      pop_marker,
  output logic                      cand_valid,
  output logic                      cand_marker,
  output logic                      cand_parity,
  output logic [RECORD_BITS-1:0]    cand_data
);

  localparam int CREDIT_BITS = $clog2(SKID_DEPTH + 1);

  // Credits from the skid buffer. A credit that is returned in this cycle
  // can be spent in this cycle, so the loop is four cycles long.
  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;
  logic                   may_send;
  logic                   send;

  always_ff @(posedge clk) begin
    credit_return <= cand_credit;
  end

  assign may_send = (credits != '0) | credit_return;
  assign pop_marker = may_send & marker_due;
  assign pop_candidate = may_send & !marker_due & head_valid;
  assign send = pop_marker | pop_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(SKID_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
    end
  end

  // Column of centre offset o in slot k: 8k+o-9 from the lane's first
  // column, which is lane * C.
  logic [COLUMN_BITS-1:0] column_base;
  logic [COLUMN_BITS-1:0] column;

  assign column_base = COLUMN_BITS'(lane) * COLUMN_BITS'(LANE_COLUMNS) - COLUMN_BITS'(BEAT_PIXELS + 1);
  assign column = column_base + COLUMN_BITS'({head_slot, head_offset});

  // class and saturated sum
  logic [CLASS_BITS-1:0]      class_code;
  logic [RECORD_SUM_BITS-1:0] record_sum;
  logic [RECORD_BITS-1:0]     record;
  logic [RECORD_BITS-1:0]     marker_word;

  assign class_code = (head_sum > class2_threshold) ? CLASS_BITS'(2) : CLASS_BITS'(1);
  assign record_sum = (head_sum[SUM_BITS-1:RECORD_SUM_BITS] != '0) ? '1 : head_sum[RECORD_SUM_BITS-1:0];
  assign record = {class_code, head_row, column, record_sum};
  assign marker_word = RECORD_BITS'(due_marker_row) << RECORD_ROW_LSB;

  // output register, with the word's flops clocked only when a word is sent
  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(send | !rst_n),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_marker <= 1'b0;
    end else begin
      cand_valid <= send;
      cand_marker <= pop_marker;
    end
  end

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      cand_parity <= 1'b0;
      cand_data <= '0;
    end else begin
      cand_parity <= pop_marker ? due_marker_parity : head_parity;
      cand_data <= pop_marker ? marker_word : record;
    end
  end

endmodule
