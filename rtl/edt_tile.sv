// Event detector tile

module edt_tile
  import edt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix_valid,
  input  logic        pix_row_start,
  input  logic        pix_frame_start,
  input  logic [95:0] pix_data,
  output logic        evt_valid,
  output logic        evt_end_of_row,
  output logic [31:0] evt_data,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int BANKS = 4;
  localparam int ENTRIES = BANKS * HISTORY_SLOTS;

  // resets
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_core_reset_n;

  reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n),
    .ring_core_reset_n(ring_core_reset_n)
  );

  // input register and row tracking
  logic                beat_valid;
  logic                beat_row_start;
  logic                beat_frame_start;
  logic [95:0]         beat_data;
  logic                start_seen;
  logic                row_begin;
  logic                frame_begin;
  logic [ROW_BITS-1:0] begin_row;
  logic                frame_parity;
  logic                framing_error;

  pixel_input u_pixel_input (
    .clk(clk),
    .rst_n(core_reset_n),
    .pix_valid(pix_valid),
    .pix_row_start(pix_row_start),
    .pix_frame_start(pix_frame_start),
    .pix_data(pix_data),
    .beat_valid(beat_valid),
    .beat_row_start(beat_row_start),
    .beat_frame_start(beat_frame_start),
    .beat_data(beat_data),
    .start_seen(start_seen),
    .row_begin(row_begin),
    .frame_begin(frame_begin),
    .begin_row(begin_row),
    .frame_parity(frame_parity),
    .framing_error(framing_error)
  );

  // lanes, north to south
  logic [LANES-1:0]       cand_valid;
  logic [LANES-1:0]       cand_marker;
  logic [LANES-1:0]       cand_parity;
  logic [LANES-1:0][31:0] cand_data;
  logic [LANES-1:0]       cand_credit;
  logic [LANES:0]         ring_valid;
  logic [LANES:0][31:0]   ring_data;
  logic [LANES:0][8:0]    scan_link;

  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[LANES];

  edt_lane u_lane0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_core_rst_n(ring_core_reset_n),
    .lane_index(2'd0),
    .pix_valid(beat_valid),
    .pix_row_start(beat_row_start),
    .pix_frame_start(beat_frame_start),
    .pix_data(beat_data),
    .cand_valid(cand_valid[0]),
    .cand_marker(cand_marker[0]),
    .cand_parity(cand_parity[0]),
    .cand_data(cand_data[0]),
    .cand_credit(cand_credit[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1])
  );

  edt_lane u_lane1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_core_rst_n(ring_core_reset_n),
    .lane_index(2'd1),
    .pix_valid(beat_valid),
    .pix_row_start(beat_row_start),
    .pix_frame_start(beat_frame_start),
    .pix_data(beat_data),
    .cand_valid(cand_valid[1]),
    .cand_marker(cand_marker[1]),
    .cand_parity(cand_parity[1]),
    .cand_data(cand_data[1]),
    .cand_credit(cand_credit[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2])
  );

  edt_lane u_lane2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_core_rst_n(ring_core_reset_n),
    .lane_index(2'd2),
    .pix_valid(beat_valid),
    .pix_row_start(beat_row_start),
    .pix_frame_start(beat_frame_start),
    .pix_data(beat_data),
    .cand_valid(cand_valid[2]),
    .cand_marker(cand_marker[2]),
    .cand_parity(cand_parity[2]),
    .cand_data(cand_data[2]),
    .cand_credit(cand_credit[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[3])
  );

  edt_lane u_lane3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_core_rst_n(ring_core_reset_n),
    .lane_index(2'd3),
    .pix_valid(beat_valid),
    .pix_row_start(beat_row_start),
    .pix_frame_start(beat_frame_start),
    .pix_data(beat_data),
    .cand_valid(cand_valid[3]),
    .cand_marker(cand_marker[3]),
    .cand_parity(cand_parity[3]),
    .cand_data(cand_data[3]),
    .cand_credit(cand_credit[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[3]),
    .scan_out(scan_link[4])
  );

  // skid buffers
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0]       head_marker;
  logic [LANES-1:0]       head_parity;
  logic [LANES-1:0][31:0] head_data;
  logic [LANES-1:0]       pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_skid
    skid_buffer u_skid_buffer (
      .clk(clk),
      .rst_n(core_reset_n),
      .test_mode(test_mode),
      .in_valid(cand_valid[lane]),
      .in_marker(cand_marker[lane]),
      .in_parity(cand_parity[lane]),
      .in_data(cand_data[lane]),
      .pop(pop[lane]),
      .head_valid(head_valid[lane]),
      .head_marker(head_marker[lane]),
      .head_parity(head_parity[lane]),
      .head_data(head_data[lane]),
      .credit(cand_credit[lane])
    );
  end

  // merge step
  logic        word_valid;
  logic        word_end_of_row;
  logic        word_parity;
  logic        word_keep;
  logic [31:0] word_data;
  logic [2:0]  events_dropped;

  merger u_merger (
    .clk(clk),
    .rst_n(core_reset_n),
    .start_seen(start_seen),
    .row_begin(row_begin),
    .frame_begin(frame_begin),
    .begin_row(begin_row),
    .frame_parity(frame_parity),
    .head_valid(head_valid),
    .head_marker(head_marker),
    .head_parity(head_parity),
    .head_data(head_data),
    .pop(pop),
    .word_valid(word_valid),
    .word_end_of_row(word_end_of_row),
    .word_parity(word_parity),
    .word_keep(word_keep),
    .word_data(word_data),
    .dropped(events_dropped)
  );

  // repeat match
  logic                                     match_enable;
  logic [1:0][ENTRIES-1:0]                  entry_valid;
  logic [1:0][ENTRIES-1:0][COLUMN_BITS-1:0] entry_column;
  logic                                     match_valid;
  logic                                     match_end_of_row;
  logic                                     match_reject;
  logic                                     match_parity;
  logic                                     match_keep;
  logic [31:0]                              match_data;

  repeat_match u_repeat_match (
    .clk(clk),
    .rst_n(core_reset_n),
    .word_valid(word_valid),
    .word_end_of_row(word_end_of_row),
    .word_parity(word_parity),
    .word_keep(word_keep),
    .word_data(word_data),
    .frame_begin(frame_begin),
    .frame_parity(frame_parity),
    .match_enable(match_enable),
    .entry_valid(entry_valid),
    .entry_column(entry_column),
    .match_valid(match_valid),
    .match_end_of_row(match_end_of_row),
    .match_reject(match_reject),
    .match_parity(match_parity),
    .match_keep(match_keep),
    .match_data(match_data)
  );

  // east output register
  logic event_rejected;

  event_output u_event_output (
    .clk(clk),
    .rst_n(core_reset_n),
    .match_valid(match_valid),
    .match_end_of_row(match_end_of_row),
    .match_reject(match_reject),
    .match_data(match_data),
    .evt_valid(evt_valid),
    .evt_end_of_row(evt_end_of_row),
    .evt_data(evt_data),
    .event_rejected(event_rejected)
  );

  // history writes
  logic [BANKS-1:0]                           write_enable;
  logic [BANKS-1:0][HISTORY_ADDRESS_BITS-1:0] write_address;
  logic [BANKS-1:0][CLASS_BITS-1:0]           write_class;
  logic [BANKS-1:0][COLUMN_BITS-1:0]          write_column;
  logic [1:0]                                 frame_written;
  logic [1:0][ROW_BITS-1:0]                   frame_last_row;

  history_writer u_history_writer (
    .clk(clk),
    .rst_n(core_reset_n),
    .match_valid(match_valid),
    .match_end_of_row(match_end_of_row),
    .match_parity(match_parity),
    .match_keep(match_keep),
    .match_class(match_data[RECORD_CLASS_LSB +: CLASS_BITS]),
    .match_row(match_data[RECORD_ROW_LSB +: ROW_BITS]),
    .match_column(match_data[RECORD_COLUMN_LSB +: COLUMN_BITS]),
    .frame_begin(frame_begin),
    .frame_parity(frame_parity),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_class(write_class),
    .write_column(write_column),
    .frame_written(frame_written),
    .frame_last_row(frame_last_row)
  );

  // history prefetch
  logic [BANKS-1:0]                           read_enable;
  logic [BANKS-1:0][HISTORY_ADDRESS_BITS-1:0] read_address;
  logic [BANKS-1:0][31:0]                     read_data;
  logic [BANKS-1:0][CLASS_BITS-1:0]           read_class;
  logic [BANKS-1:0][COLUMN_BITS-1:0]          read_column;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_class[bank] = read_data[bank][RECORD_CLASS_LSB +: CLASS_BITS];
      read_column[bank] = read_data[bank][RECORD_COLUMN_LSB +: COLUMN_BITS];
    end
  end

  history_prefetch u_history_prefetch (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .row_begin(row_begin),
    .frame_begin(frame_begin),
    .begin_row(begin_row),
    .frame_parity(frame_parity),
    .frame_written(frame_written),
    .frame_last_row(frame_last_row),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_class(read_class),
    .read_column(read_column),
    .entry_valid(entry_valid),
    .entry_column(entry_column)
  );

  // history banks, rows r with r % 4 == b in bank b
  history_bank u_bank0 (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(write_enable[0]),
    .write_address(write_address[0]),
    .write_data({write_class[0], 8'd0, write_column[0], 13'd0}),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0])
  );

  history_bank u_bank1 (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(write_enable[1]),
    .write_address(write_address[1]),
    .write_data({write_class[1], 8'd0, write_column[1], 13'd0}),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1])
  );

  history_bank u_bank2 (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(write_enable[2]),
    .write_address(write_address[2]),
    .write_data({write_class[2], 8'd0, write_column[2], 13'd0}),
    .read_enable(read_enable[2]),
    .read_address(read_address[2]),
    .read_data(read_data[2])
  );

  history_bank u_bank3 (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(write_enable[3]),
    .write_address(write_address[3]),
    .write_data({write_class[3], 8'd0, write_column[3], 13'd0}),
    .read_enable(read_enable[3]),
    .read_address(read_address[3]),
    .read_data(read_data[3])
  );

  // tile registers behind the entry node
  tile_registers u_tile_registers (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_core_rst_n(ring_core_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .clk(clk),
    .rst_n(core_reset_n),
    .event_sent(evt_valid),
    .event_rejected(event_rejected),
    .events_dropped(events_dropped),
    .framing_error(framing_error),
    .match_enable(match_enable)
  );

  // ring exit register
  ring_exit u_ring_exit (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_valid[LANES]),
    .ring_in_data(ring_data[LANES]),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

endmodule
