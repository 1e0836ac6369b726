// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;
  import edt_pkg::*;

  localparam real CLK_HALF_NS = 6.0;
  localparam real RING_HALF_NS = 20.0;
  localparam real RESET_NS = 205.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAILING_CYCLES = 300;
  localparam int FRAME_ROWS = 4;
  localparam int READ_TRIES = 20;
  localparam logic [2:0] LANE1_UNIT = 3'd2;
  localparam logic [15:0] THRESHOLD = 16'h0040;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_row_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic [95:0] pix_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire         evt_valid;
  wire         evt_end_of_row;
  wire  [31:0] evt_data;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [8:0]  scan_out;

  // clocks, the ring clock out of phase with the core clock
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #3.0;
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  edt_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_valid(pix_valid),
    .pix_row_start(pix_row_start),
    .pix_frame_start(pix_frame_start),
    .pix_data(pix_data),
    .evt_valid(evt_valid),
    .evt_end_of_row(evt_end_of_row),
    .evt_data(evt_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  int failures = 0;
  int core_edges = -1;
  int ring_edges = -1;
  int events = 0;
  int ends_of_row = 0;
  int ring_words = 0;

  // Test with a reduction rather than $isunknown, which Icarus 13 gets wrong
  // on a concatenation of wires.
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count edges from the first that samples each reset high; the outputs
  // must be known from the RESET_RELEASE_CYCLES-th edge after it.
  always @(posedge clk) if (rst_n === 1'b1) core_edges++;
  always @(posedge ring_clk) if (ring_rst_n === 1'b1) ring_edges++;

  // check the core outputs half a cycle after each edge
  always @(negedge clk) begin
    if (core_edges >= RESET_RELEASE_CYCLES) begin
      if (unknown(evt_valid) || unknown(evt_end_of_row)) begin
        if (failures < 8) begin
          $display("four_state_tb: %t, core edge %0d: evt_valid %b evt_end_of_row %b", $time, core_edges,
                   evt_valid, evt_end_of_row);
        end
        failures++;
      end else if ((evt_valid || evt_end_of_row) && unknown(evt_data)) begin
        if (failures < 8) $display("four_state_tb: %t: evt_data %h with its valid high", $time, evt_data);
        failures++;
      end
      if (evt_valid === 1'b1) events++;
      if (evt_end_of_row === 1'b1) ends_of_row++;
    end
  end

  // check the ring output half a cycle after each edge
  always @(negedge ring_clk) begin
    if (ring_edges >= RESET_RELEASE_CYCLES) begin
      if (unknown(ring_out_valid)) begin
        if (failures < 8) $display("four_state_tb: %t, ring edge %0d: ring_out_valid %b", $time, ring_edges, ring_out_valid);
        failures++;
      end else if (ring_out_valid && unknown(ring_out_data)) begin
        if (failures < 8) $display("four_state_tb: %t: ring_out_data %h with its valid high", $time, ring_out_data);
        failures++;
      end
      if (ring_out_valid === 1'b1) ring_words++;
    end
  end

  // Send one ring word and return the word that comes back for it
  task automatic ring_access(input logic [31:0] word, output logic [31:0] answer);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    answer = 'x;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        answer = ring_out_data;
        break;
      end
    end
  endtask

  // Write lane 1's pixel threshold, then read it until the read is served
  logic ring_done = 1'b0;
  logic read_back = 1'b0;

  task automatic ring_traffic;
    logic [31:0] answer;
    ring_access({COMMAND_WRITE, 2'd0, LANE1_UNIT, LANE_PIXEL_THRESHOLD, THRESHOLD}, answer);
    $display("four_state_tb: %t: ring write answered with %h", $time, answer);
    for (int attempt = 0; attempt < READ_TRIES && !read_back; attempt++) begin
      repeat (8) @(negedge ring_clk);
      ring_access({COMMAND_READ, 2'd0, LANE1_UNIT, LANE_PIXEL_THRESHOLD, 16'd0}, answer);
      if (answer[31:30] === COMMAND_DONE) begin
        $display("four_state_tb: %t: ring read served on pass %0d with %h", $time, attempt + 1, answer[15:0]);
        read_back = answer[15:0] === THRESHOLD;
        break;
      end
    end
    if (!read_back) $display("four_state_tb: the ring read did not return %h", THRESHOLD);
    ring_done = 1'b1;
  endtask

  // Drive one short frame of rows, with a bright spot every few columns
  task automatic frame;
    for (int row = 0; row < FRAME_ROWS; row++) begin
      for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_frame_start = row == 0 && beat == 0;
        pix_row_start = beat == 0;
        for (int pixel = 0; pixel < BEAT_PIXELS; pixel++) begin
          pix_data[pixel * PIXEL_BITS +: PIXEL_BITS] = (row == 1 || row == 2) && (beat + pixel) % 5 == 0 ? 12'd900 : 12'd20;
        end
      end
    end

    // close the last row with the next frame's start
    @(negedge clk);
    pix_frame_start = 1'b1;
    pix_row_start = 1'b1;
    pix_data = '0;
    @(negedge clk);
    pix_valid = 1'b0;
    pix_frame_start = 1'b0;
    pix_row_start = 1'b0;
  endtask

  // reset from the all-unknown start, idle, then traffic
  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("four_state_tb: resets low for %0.0f ns with both clocks running", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four_state_tb: %t: resets released", $time);

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("four_state_tb: %t: %0d idle cycles done, %0d failures", $time, IDLE_CYCLES, failures);
    $fflush;

    fork
      ring_traffic();
      frame();
    join
    $display("four_state_tb: %t: frame of %0d rows and ring accesses done", $time, FRAME_ROWS);

    repeat (TRAILING_CYCLES) @(negedge clk);
    $display("four_state_tb: %0d events, %0d ends of row, %0d ring words seen", events, ends_of_row, ring_words);
    if (ends_of_row == 0) begin
      $display("four_state_tb: no end-of-row word came out of the frame");
      failures++;
    end
    if (failures == 0 && read_back) $display("four_state_tb: PASS");
    else $display("four_state_tb: FAIL with %0d unknown or wrong outputs", failures);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200000;
    $display("four_state_tb: FAIL, watchdog");
    $finish;
  end

endmodule
