// Repeat match

module repeat_match
  import edt_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int ENTRIES = BANKS * HISTORY_SLOTS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    word_valid,
  input  logic                                    word_end_of_row,
  input  logic                                    word_parity,
  input  logic                                    word_keep,
  input  logic [31:0]                             word_data,
  input  logic                                    frame_begin,
  input  logic                                    frame_parity,
  input  logic                                    match_enable,
  input  logic [1:0][ENTRIES-1:0]                 entry_valid,
  input  logic [1:0][ENTRIES-1:0][COLUMN_BITS-1:0] entry_column,
  output logic                                    match_valid,
  output logic                                    match_end_of_row,
  output logic                                    match_reject,
  output logic                                    match_parity,
  output logic                                    match_keep,
  output logic [31:0]                             match_data
);

  logic [COLUMN_BITS-1:0] column;
  logic [COLUMN_BITS-1:0] column_below;
  logic [COLUMN_BITS-1:0] column_above;
  logic                   set;
  logic                   hit;

  // neighbour columns of the candidate
  assign column = word_data[RECORD_COLUMN_LSB +: COLUMN_BITS];
  assign column_below = column - 1'b1;
  assign column_above = column + 1'b1;

  // The prefetch leaves rows r-1 to r+1 of row r in the set chosen by the
  // row's low bit and clears the fourth bank's entries, so every valid entry counts.
  assign set = word_data[RECORD_ROW_LSB];

  always_comb begin
    hit = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit = hit | (entry_valid[set][entry] & ((entry_column[set][entry] == column_below) | (entry_column[set][entry] == column) | (entry_column[set][entry] == column_above)));
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_end_of_row <= 1'b0;
      match_reject <= 1'b0;
    end else begin
      match_valid <= word_valid;
      match_end_of_row <= word_end_of_row;
      match_reject <= word_valid & match_enable & hit;
    end
  end

  // drop the keep flag of a word two frames old
  always_ff @(posedge clk) begin
    match_parity <= word_parity;
    match_keep <= word_keep & !(frame_begin && (word_parity == frame_parity));
    match_data <= word_data;
  end

endmodule
