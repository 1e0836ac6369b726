// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int LENGTH0 = 0;
  parameter int LENGTH1 = 0;
  parameter int LENGTH2 = 0;
  parameter int LENGTH3 = 0;
  parameter int LENGTH4 = 0;
  parameter int LENGTH5 = 0;
  parameter int LENGTH6 = 0;
  parameter int LENGTH7 = 0;
  parameter int LENGTH8 = 0;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int PERIOD_NS = 40;
  localparam int COMPARED = 512;

  function automatic int length_of(int chain);
    case (chain)
      0: return LENGTH0;
      1: return LENGTH1;
      2: return LENGTH2;
      3: return LENGTH3;
      4: return LENGTH4;
      5: return LENGTH5;
      6: return LENGTH6;
      7: return LENGTH7;
      default: return LENGTH8;
    endcase
  endfunction

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  // shift clocks, the ring clock a quarter period behind
  always #(PERIOD_NS / 2) clk = !clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = !ring_clk;
  end

  // device in shift mode, functional inputs idle
`ifdef TILE_LEVEL
  edt_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .pix_valid(1'b0),
    .pix_row_start(1'b0),
    .pix_frame_start(1'b0),
    .pix_data(96'd0),
    .evt_valid(),
    .evt_end_of_row(),
    .evt_data(),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  edt_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_core_rst_n(1'b1),
    .lane_index(2'd1),
    .pix_valid(1'b0),
    .pix_row_start(1'b0),
    .pix_frame_start(1'b0),
    .pix_data(96'd0),
    .cand_valid(),
    .cand_marker(),
    .cand_parity(),
    .cand_data(),
    .cand_credit(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int finished = 0;
  int failures = 0;

  // One process per chain: drive a new bit before each rising edge and
  // compare scan_out with the bit driven LENGTH edges earlier.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = length_of(chain);
    localparam int CYCLES = LENGTH + COMPARED;

    bit pattern[CYCLES];
    int seed = 32'h5ca9_0000 + chain;
    int mismatches = 0;
    int cycle;

    wire shift_clock = chain == RING_CHAIN ? ring_clk : clk;

    initial begin
      if (LENGTH <= 0) begin
        $display("scan_shift_tb: chain %0d has no length", chain);
        failures++;
      end
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        pattern[bit_index] = $random(seed);
      end

      for (cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge shift_clock);

        // check the bit that entered LENGTH edges ago
        if (cycle >= LENGTH && scan_out[chain] !== pattern[cycle - LENGTH]) begin
          if (mismatches < 4) begin
            $display("scan_shift_tb: chain %0d bit %0d out as %b, in as %b", chain, cycle - LENGTH,
                     scan_out[chain], pattern[cycle - LENGTH]);
          end
          mismatches++;
        end

        // drive the next bit
        scan_in[chain] = pattern[cycle];
      end

      $display("scan_shift_tb: chain %0d length %0d, %0d bits compared, %0d mismatches", chain, LENGTH,
               COMPARED, mismatches);
      if (mismatches != 0) failures++;
      finished++;
    end
  end

  // report progress and the result
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) if (length_of(chain) > longest) longest = length_of(chain);
    $display("scan_shift_tb: shifting %0d chains, longest %0d flops", CHAINS, longest);
    $fflush;
    while (finished < CHAINS) begin
      #(PERIOD_NS * 500);
      if (finished < CHAINS) begin
        $display("scan_shift_tb: %0d shift cycles done", $time / PERIOD_NS);
        $fflush;
      end
    end
    if (failures == 0) $display("scan_shift_tb: PASS");
    else $display("scan_shift_tb: FAIL in %0d chains", failures);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(PERIOD_NS * 20000);
    $display("scan_shift_tb: FAIL, watchdog");
    $finish;
  end

endmodule
