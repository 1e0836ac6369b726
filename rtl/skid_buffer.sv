// Candidate skid buffer

module skid_buffer
  import edt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        in_parity,
  input  logic [31:0] in_data,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_marker,
  output logic        head_parity,
  output logic [31:0] head_data,
  output logic        credit
);

  localparam int COUNT_BITS = $clog2(SKID_DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] write_position;
  logic [SKID_DEPTH-1:0] entry_marker;
  logic [SKID_DEPTH-1:0] entry_parity;
  // Keep the entries packed: as an unpacked array they were inferred as a
  // memory, and synthesis merged them into 64-bit words under new names.
  logic [SKID_DEPTH-1:0][31:0] entry_data;
  logic                  gated_clk;

  // count the entries
  assign write_position = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= write_position + COUNT_BITS'(in_valid);
    end
  end

  // return one credit for each entry popped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // gate the entries
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid | pop | !rst_n),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // shift toward the head and write behind the last entry
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < SKID_DEPTH - 1; i++) begin
      if (in_valid && (write_position == COUNT_BITS'(i))) begin
        entry_marker[i] <= in_marker;
        entry_parity[i] <= in_parity;
        entry_data[i] <= in_data;
      end else if (pop) begin
        entry_marker[i] <= entry_marker[i + 1];
        entry_parity[i] <= entry_parity[i + 1];
        entry_data[i] <= entry_data[i + 1];
      end
    end
    if (in_valid && (write_position == COUNT_BITS'(SKID_DEPTH - 1))) begin
      entry_marker[SKID_DEPTH - 1] <= in_marker;
      entry_parity[SKID_DEPTH - 1] <= in_parity;
      entry_data[SKID_DEPTH - 1] <= in_data;
    end
  end

  assign head_valid = (count != '0);
  assign head_marker = entry_marker[0];
  assign head_parity = entry_parity[0];
  assign head_data = entry_data[0];

endmodule
