// Mondego-EDT tile testbench

`timescale 1ns/1ps

module edt_tile_tb;

  // case file sizes
  localparam int BEAT_FILE_ENTRIES = 32768;
  localparam int BEAT_ENTRIES = 262144;
  localparam int EXPECTED_ENTRIES = 16384;
  localparam int NOISE_ENTRIES = 256;
  localparam int ACCESS_ENTRIES = 8192;
  localparam int RAW_ENTRIES = 64;
  localparam int VARIABLES = 16;

  // ring geometry
  localparam int RING_STAGES = 6;
  localparam int RING_SLOTS = 8;
  localparam int RING_LOG = 16;
  localparam int PASS_LIMIT = 64;
  localparam int RING_RELEASE_EDGES = 8;
  localparam int STREAM_PASSES = 3;

  // access flags
  localparam int CHECK_MASK = 'h3;
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_EITHER = 1;
  localparam int CHECK_RANGE = 2;
  localparam int CHECK_SEEN = 3;
  localparam int FIRST_SERVED = 'h4;
  localparam int FIRST_UNSERVED = 'h8;
  localparam int ASYNC = 'h10;
  localparam int ONCE = 'h20;
  localparam int NO_DATA_CHECK = 'h40;
  localparam int STORE = 'h80;
  localparam int STREAM = 'h1000;
  localparam int BY_TAG = 'h2000;

  // access states
  localparam int WAITING = 0;
  localparam int IN_FLIGHT = 1;
  localparam int RESEND = 2;
  localparam int DONE = 3;

  // sent-word kinds
  localparam int SENT_NONE = 0;
  localparam int SENT_EXACT = 1;
  localparam int SENT_ACCESS = 2;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_row_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic [95:0] pix_data = '0;
  logic        evt_valid;
  logic        evt_end_of_row;
  logic [31:0] evt_data;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  string case_folder;
  bit    finished = 1'b0;

  // Stop on the first error. $finish takes effect at the end of the time
  // step, so callers return at once and later calls stay silent.
  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    $display("ERROR at %0.3f ns, core cycle %0d, ring cycle %0d: %s", $realtime, cycle, ring_cycle, message);
    $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  // core clock
  real core_half_ns;
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.0;
    end
    core_half_ns = period_ns / 2.0;
    forever begin
      #(core_half_ns);
      clk = ~clk;
    end
  end

  // Start the ring clock 15 ns in so that its edges fall between core edges,
  // and let a test stretch one low phase to step the phase.
  real ring_shift_ns = 0.0;
  initial begin
    #15.0;
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #(20.0 + ring_shift_ns);
      ring_shift_ns = 0.0;
    end
  end

  // cycle counters
  int   cycle = 0;
  int   ring_cycle = 0;
  int   ring_reset_last = -100;
  event core_tick;
  event ring_tick;

  always @(posedge clk) begin
    cycle = cycle + 1;
    ->core_tick;
  end

  // Ring cycle of the core synchroniser's release: the second core edge that
  // samples rst_n high. The ring copy of the core reset is timed from it.
  int core_high_edges = 0;
  int core_release_ring_cycle = -100;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
      if (core_high_edges == 2) begin
        core_release_ring_cycle = ring_cycle;
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_reset_last = ring_cycle;
    end
    ->ring_tick;
  end

  // watchdog
  real watchdog_ns = 1.0e6;
  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        fail("watchdog expired");
      end
    end
  end

  // case files
  logic [127:0] beat_file [BEAT_FILE_ENTRIES];
  int           beat_start [BEAT_FILE_ENTRIES + 1];
  logic [63:0]  expected [EXPECTED_ENTRIES];
  logic [63:0]  noise [NOISE_ENTRIES];
  int           beat_count = 0;
  int           expected_count = 0;

  // pixel driver
  bit           pixel_run = 1'b0;
  int           pixel_entry = 0;
  int           pixel_next = 0;
  int           pixel_last = 0;
  int           pixel_gap = 0;
  int           beat_cycle [BEAT_ENTRIES];
  int           beats_driven = 0;
  int           first_beat_cycle = -1;
  int           last_beat_cycle = -1;

  // Each entry of beats.hex stands for itself and its repeat count of identical beats.
  task automatic start_pixels(input int first, input int count);
    int entry;
    entry = 0;
    while (beat_start[entry + 1] <= first) begin
      entry = entry + 1;
    end
    pixel_entry = entry;
    pixel_next = first;
    pixel_last = first + count;
    pixel_gap = int'(beat_file[entry][127:112]);
    pixel_run = 1'b1;
  endtask

  always @(negedge clk) begin
    if (pixel_run && pixel_gap == 0) begin
      pix_valid = 1'b1;
      pix_row_start = beat_file[pixel_entry][97];
      pix_frame_start = beat_file[pixel_entry][96];
      pix_data = beat_file[pixel_entry][95:0];
      beat_cycle[pixel_next] = cycle;
      beats_driven = beats_driven + 1;
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      pixel_next = pixel_next + 1;
      if (pixel_next == pixel_last) begin
        pixel_run = 1'b0;
      end else begin
        if (pixel_next == beat_start[pixel_entry + 1]) begin
          pixel_entry = pixel_entry + 1;
        end
        pixel_gap = int'(beat_file[pixel_entry][127:112]);
      end
    end else begin
      if (pixel_run) begin
        pixel_gap = pixel_gap - 1;
      end
      // Drive junk between beats: flags and data must be ignored without pix_valid.
      pix_valid = 1'b0;
      pix_row_start = 1'($urandom);
      pix_frame_start = 1'($urandom);
      pix_data = {$urandom, $urandom, $urandom};
    end
    scan_in = 9'($urandom);
  end

  // east edge checker
  bit checking = 1'b0;
  int expected_next = 0;
  int worst_latency = -1;
  int last_word_cycle = -1;
  int wildcard_column = -1;
  int events_seen = 0;
  int words_seen = 0;

  function automatic string describe(input int kind, input logic [31:0] data);
    if (kind == 1) begin
      return $sformatf("event class %0d row %0d column %0d sum %0d", data[31:30], data[29:22], data[21:13], data[12:0]);
    end
    if (kind == 2) begin
      return $sformatf("end of row %0d (word %h)", data[29:22], data);
    end
    if (kind == 4) begin
      return $sformatf("events of dense row %0d", data[29:22]);
    end
    return "segment end";
  endfunction

  task automatic match_output(input int kind, input logic [31:0] data);
    logic [63:0] entry;
    int latency;
    while (!finished) begin
      if (expected_next >= expected_count) begin
        fail($sformatf("unexpected %s after the last expected word", describe(kind, data)));
        return;
      end
      entry = expected[expected_next];
      if (int'(entry[63:60]) == 3) begin
        fail($sformatf("unexpected %s before the reset", describe(kind, data)));
        return;
      end

      // A dense row stands as one entry: any events of that row, in column order.
      if (int'(entry[63:60]) == 4) begin
        if (kind == 1 && data[29:22] == entry[29:22] && (data[31:30] == 2'd1 || data[31:30] == 2'd2) && int'(data[21:13]) > wildcard_column) begin
          wildcard_column = int'(data[21:13]);
          events_seen = events_seen + 1;
          words_seen = words_seen + 1;
          last_word_cycle = cycle;
          return;
        end
        wildcard_column = -1;
        expected_next = expected_next + 1;
        continue;
      end
      if (int'(entry[63:60]) == kind && entry[31:0] == data) begin
        if (entry[57] && cycle != last_word_cycle + 1) begin
          fail($sformatf("%s came %0d cycles after the word before it, not in the next cycle", describe(kind, data), cycle - last_word_cycle));
          return;
        end
        last_word_cycle = cycle;
        if (entry[58]) begin
          latency = cycle - beat_cycle[int'(entry[55:32])];
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
        expected_next = expected_next + 1;
        words_seen = words_seen + 1;
        if (kind == 1) begin
          events_seen = events_seen + 1;
        end
        return;
      end
      if (!entry[59]) begin
        fail($sformatf("expected %s, seen %s", describe(int'(entry[63:60]), entry[31:0]), describe(kind, data)));
        return;
      end
      expected_next = expected_next + 1;
    end
  endtask

  always @(negedge clk) begin
    if (checking && !finished) begin
      if (evt_valid && evt_end_of_row) begin
        fail("evt_valid and evt_end_of_row in one cycle");
      end else if (evt_valid) begin
        match_output(1, evt_data);
      end else if (evt_end_of_row) begin
        match_output(2, evt_data);
      end
    end
  end

  // True when every word before limit, and up to the next segment mark, has been seen.
  function automatic bit segment_complete(input int limit);
    for (int i = expected_next; i < limit && i < expected_count; i++) begin
      if (int'(expected[i][63:60]) == 3) begin
        return 1'b1;
      end
      if (!expected[i][59] && int'(expected[i][63:60]) != 4) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ring accesses
  logic [31:0] access_word [ACCESS_ENTRIES];
  logic [31:0] access_unserved [ACCESS_ENTRIES];
  logic [31:0] access_served [ACCESS_ENTRIES];
  logic [15:0] access_low [ACCESS_ENTRIES];
  logic [15:0] access_high [ACCESS_ENTRIES];
  int          access_flags [ACCESS_ENTRIES];
  int          access_state [ACCESS_ENTRIES];
  int          access_sent [ACCESS_ENTRIES];
  int          access_first [ACCESS_ENTRIES];
  int          access_passes [ACCESS_ENTRIES];
  int          access_after [ACCESS_ENTRIES];
  int          access_collected [ACCESS_ENTRIES];
  int          access_count = 0;
  int          access_oldest = 0;
  int          slot_owner [RING_SLOTS];
  int          stream_first = -1;
  int          variables [VARIABLES];

  // raw words, sent back to back
  logic [31:0] raw_word [RAW_ENTRIES];
  logic [31:0] raw_reply [RAW_ENTRIES];
  int          raw_count = 0;
  int          raw_next = 0;
  bit          raw_go = 1'b0;
  bit          raw_waiting = 1'b0;

  // words in the ring
  int          sent_kind [RING_LOG];
  logic [31:0] sent_expect [RING_LOG];
  int          sent_access [RING_LOG];
  bit          ring_checking = 1'b0;
  bit          noise_on = 1'b0;
  int          noise_next = 0;

  initial begin
    for (int i = 0; i < RING_SLOTS; i++) begin
      slot_owner[i] = -1;
    end
    for (int i = 0; i < RING_LOG; i++) begin
      sent_kind[i] = SENT_NONE;
    end
  end

  function automatic bit ring_idle_now();
    for (int i = access_oldest; i < access_count; i++) begin
      if (access_state[i] != DONE) begin
        return 1'b0;
      end
    end
    for (int i = 0; i < RING_LOG; i++) begin
      if (sent_kind[i] != SENT_NONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit may_start(input int index);
    if ((access_flags[index] & STREAM) != 0) begin
      return 1'b1;
    end
    for (int i = access_oldest; i < index; i++) begin
      if (access_state[i] != DONE && access_word[i][27:25] == access_word[index][27:25]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe_word(input logic [31:0] word);
    return $sformatf("%h (command %0d hops %0d unit %0d address %h data %h)", word, word[31:30], word[29:28], word[27:25], word[24:16], word[15:0]);
  endfunction

  task automatic check_data(input int index, input logic [15:0] data);
    int kind;
    kind = access_flags[index] & CHECK_MASK;
    if ((access_flags[index] & NO_DATA_CHECK) != 0) begin
      return;
    end
    if ((access_flags[index] & BY_TAG) != 0) begin
      // Exact, with the value chosen by whether an earlier write was served.
      if (data != (variables[(access_flags[index] >> 8) & 15] != 0 ? access_low[index] : access_high[index])) begin
        fail($sformatf("access %0d %s: data %h, expected %h as the write before it was %s", index, describe_word(access_word[index]), data,
                       variables[(access_flags[index] >> 8) & 15] != 0 ? access_low[index] : access_high[index],
                       variables[(access_flags[index] >> 8) & 15] != 0 ? "served" : "not served"));
      end
      return;
    end
    if (kind == CHECK_EXACT && data != access_low[index]) begin
      fail($sformatf("access %0d %s: data %h, expected %h", index, describe_word(access_word[index]), data, access_low[index]));
    end
    if (kind == CHECK_EITHER && data != access_low[index] && data != access_high[index]) begin
      fail($sformatf("access %0d %s: data %h, expected %h or %h", index, describe_word(access_word[index]), data, access_low[index], access_high[index]));
    end
    if (kind == CHECK_RANGE && (data < access_low[index] || data > access_high[index])) begin
      fail($sformatf("access %0d %s: data %h, expected %h to %h", index, describe_word(access_word[index]), data, access_low[index], access_high[index]));
    end
    if (kind == CHECK_SEEN && data != 16'(events_seen)) begin
      fail($sformatf("access %0d %s: data %h, events seen %h", index, describe_word(access_word[index]), data, 16'(events_seen)));
    end
  endtask

  // Words near a ring reset may be lost or pass unserved; first-pass rules do not hold for them.
  task automatic judge_access(input int index, input int sent_cycle, input bit lost_allowed);
    int flags;
    flags = access_flags[index];
    if (lost_allowed) begin
      flags = flags & ~(FIRST_SERVED | FIRST_UNSERVED);
    end
    if (!ring_out_valid) begin
      if (!lost_allowed) begin
        fail($sformatf("access %0d %s sent in ring cycle %0d did not come out six cycles later", index, describe_word(access_word[index]), sent_cycle));
      end
      access_state[index] = ((access_flags[index] & ONCE) != 0) ? DONE : RESEND;
    end else if (ring_out_data == access_unserved[index]) begin
      if ((flags & FIRST_SERVED) != 0 && access_passes[index] == 1) begin
        fail($sformatf("access %0d %s not served on its first pass", index, describe_word(access_word[index])));
      end
      if (access_passes[index] >= PASS_LIMIT) begin
        fail($sformatf("access %0d %s still unserved after %0d passes", index, describe_word(access_word[index]), PASS_LIMIT));
      end
      if ((access_flags[index] & (STORE | ONCE)) == (STORE | ONCE) && access_word[index][31:30] == 2'd1) begin
        variables[(access_flags[index] >> 8) & 15] = 0;
      end
      access_state[index] = ((access_flags[index] & ONCE) != 0) ? DONE : RESEND;
    end else if (ring_out_data[31:16] == access_served[index][31:16]) begin
      if ((flags & FIRST_UNSERVED) != 0 && access_passes[index] == 1) begin
        fail($sformatf("access %0d %s served on its first pass", index, describe_word(access_word[index])));
      end
      check_data(index, ring_out_data[15:0]);
      if ((access_flags[index] & STORE) != 0) begin
        // A write stores whether it was served, a read its data.
        variables[(access_flags[index] >> 8) & 15] = access_word[index][31:30] == 2'd1 ? 1 : int'(ring_out_data[15:0]);
      end
      if ((access_flags[index] & STREAM) != 0 && index > stream_first && access_after[index] > STREAM_PASSES) begin
        fail($sformatf("read %0d of the stream served %0d passes after the previous one was collected", index - stream_first, access_after[index]));
      end
      access_collected[index] = sent_cycle;
      access_state[index] = DONE;
    end else begin
      fail($sformatf("access %0d %s: reply %s is neither unserved nor served", index, describe_word(access_word[index]), describe_word(ring_out_data)));
    end
  endtask

  task automatic send_access(input int index, input int now);
    int previous;
    access_passes[index] = access_passes[index] + 1;
    access_sent[index] = now;
    if (access_first[index] < 0) begin
      access_first[index] = now;
    end
    previous = index - 1;
    if ((access_flags[index] & STREAM) != 0 && index > stream_first && access_state[previous] == DONE && now > access_collected[previous]) begin
      access_after[index] = access_after[index] + 1;
    end
    access_state[index] = IN_FLIGHT;
    ring_in_valid = 1'b1;
    ring_in_data = access_word[index];
    sent_kind[now % RING_LOG] = SENT_ACCESS;
    sent_access[now % RING_LOG] = index;
  endtask

  // ring host: replies are judged and the next word driven at each falling edge
  always @(negedge ring_clk) begin
    int now;
    int back;
    int slot;
    int owner;
    bit lost_allowed;
    bit sent;
    now = ring_cycle;
    back = (now - RING_STAGES) % RING_LOG;
    if (now < RING_STAGES) begin
      back = -1;
    end

    // judge the word sent six cycles ago
    if (back >= 0 && ring_checking && !finished) begin
      lost_allowed = (ring_reset_last + RING_RELEASE_EDGES >= now - RING_STAGES + 1) || !ring_rst_n;
      if (sent_kind[back] == SENT_NONE) begin
        if (ring_out_valid) begin
          fail($sformatf("ring word %s out with none sent", describe_word(ring_out_data)));
        end
      end else if (sent_kind[back] == SENT_EXACT) begin
        if (!ring_out_valid && !lost_allowed) begin
          fail($sformatf("ring word lost, expected %s", describe_word(sent_expect[back])));
        end
        if (ring_out_valid && ring_out_data != sent_expect[back]) begin
          fail($sformatf("ring word %s, expected %s", describe_word(ring_out_data), describe_word(sent_expect[back])));
        end
      end else begin
        judge_access(sent_access[back], now - RING_STAGES, lost_allowed);
      end
    end
    if (back >= 0) begin
      sent_kind[back] = SENT_NONE;
    end

    // choose the next word
    sent = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    slot = now % RING_SLOTS;
    if (raw_go) begin
      if (raw_next < raw_count) begin
        ring_in_valid = 1'b1;
        ring_in_data = raw_word[raw_next];
        sent_kind[now % RING_LOG] = SENT_EXACT;
        sent_expect[now % RING_LOG] = raw_reply[raw_next];
        raw_next = raw_next + 1;
        sent = 1'b1;
      end
    end else begin
      owner = slot_owner[slot];
      if (owner >= 0 && access_state[owner] == DONE) begin
        slot_owner[slot] = -1;
        owner = -1;
      end
      if (owner >= 0 && access_state[owner] == RESEND) begin
        send_access(owner, now);
        sent = 1'b1;
      end
      if (owner < 0) begin
        while (access_oldest < access_count && access_state[access_oldest] == DONE) begin
          access_oldest = access_oldest + 1;
        end
        for (int i = access_oldest; i < access_count; i++) begin
          if (access_state[i] == WAITING && may_start(i)) begin
            slot_owner[slot] = i;
            send_access(i, now);
            sent = 1'b1;
            break;
          end
        end
      end
      if (!sent && noise_on && owner < 0 && !raw_waiting) begin
        ring_in_valid = 1'b1;
        ring_in_data = noise[noise_next][63:32];
        sent_kind[now % RING_LOG] = SENT_EXACT;
        sent_expect[now % RING_LOG] = noise[noise_next][31:0];
        noise_next = (noise_next + 1) % NOISE_ENTRIES;
      end
    end
  end

  // script commands
  task automatic wait_core(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_accesses();
    while (!finished) begin
      bit busy;
      busy = 1'b0;
      for (int i = access_oldest; i < access_count; i++) begin
        if (access_state[i] != DONE) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      @(ring_tick);
    end
  endtask

  task automatic add_access(input int flags, input logic [31:0] word, input logic [31:0] unserved, input logic [31:0] served, input logic [15:0] low, input logic [15:0] high);
    int index;
    index = access_count;
    if (index >= ACCESS_ENTRIES) begin
      fail("access table full");
    end
    access_word[index] = word;
    access_unserved[index] = unserved;
    access_served[index] = served;
    access_low[index] = low;
    access_high[index] = high;
    access_flags[index] = flags;
    access_state[index] = WAITING;
    access_first[index] = -1;
    access_passes[index] = 0;
    access_after[index] = 0;
    access_collected[index] = -1;
    access_count = access_count + 1;
  endtask

  task automatic assert_resets(input int which);
    @(negedge clk);
    if ((which & 1) != 0) begin
      rst_n = 1'b0;
    end
    if ((which & 2) != 0) begin
      ring_rst_n = 1'b0;
    end
  endtask

  task automatic release_resets(input int which);
    if ((which & 1) != 0) begin
      rst_n = 1'b1;
    end
    if ((which & 2) != 0) begin
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic next_segment();
    for (int i = expected_next; i < expected_count; i++) begin
      if (int'(expected[i][63:60]) == 3) begin
        expected_next = i + 1;
        events_seen = 0;
        return;
      end
      if (!expected[i][59] && int'(expected[i][63:60]) != 4) begin
        fail($sformatf("%s expected before the reset was not seen", describe(int'(expected[i][63:60]), expected[i][31:0])));
      end
    end
    fail("no segment mark for a reset");
  endtask

  task automatic drain(input int quiet, input int limit);
    int waited;
    waited = 0;
    while (!segment_complete(limit)) begin
      @(core_tick);
      waited = waited + 1;
      if (waited > 20000) begin
        fail($sformatf("east edge stalled: %s still expected", describe(int'(expected[expected_next][63:60]), expected[expected_next][31:0])));
      end
    end
    wait_core(quiet);
  endtask

  // script interpreter
  initial begin
    int          file;
    int          count;
    string       line;
    string       command;
    logic [31:0] argument [7];
    bit          in_batch;
    bit          in_stream;
    int          stream_start_cycle;
    int          last_async;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_folder = {"tests/cases/", test_name, "/"};
    $display("test %s: reading %s", test_name, case_folder);
    $readmemh({case_folder, "beats.hex"}, beat_file);
    $readmemh({case_folder, "expected.hex"}, expected);
    $readmemh({case_folder, "noise.hex"}, noise);
    file = $fopen({case_folder, "script.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_folder, "script.txt"});
    end

    // Hold both resets from time zero with both clocks running.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #250.0;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(4);
    checking = 1'b1;
    ring_checking = 1'b1;

    in_batch = 1'b0;
    in_stream = 1'b0;
    last_async = -1;
    while (!$feof(file) && !finished) begin
      count = $fgets(line, file);
      if (count == 0) begin
        break;
      end
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      for (int i = 0; i < 7; i++) begin
        argument[i] = '0;
      end
      count = $sscanf(line, "%s %h %h %h %h %h %h %h", command, argument[0], argument[1], argument[2], argument[3], argument[4], argument[5], argument[6]);

      if (command == "print") begin
        $display("[%0d] %s", cycle, line.substr(6, line.len() - 2));
      end else if (command == "size") begin
        beat_count = 0;
        for (int i = 0; i < int'(argument[0]); i++) begin
          beat_start[i] = beat_count;
          beat_count = beat_count + 1 + int'(beat_file[i][111:100]);
        end
        beat_start[int'(argument[0])] = beat_count;
        if (beat_count != int'(argument[1])) begin
          fail($sformatf("beats.hex holds %0d beats, script expects %0d", beat_count, argument[1]));
        end
        expected_count = int'(argument[2]);
      end else if (command == "watchdog") begin
        watchdog_ns = real'(argument[0]) * 1000.0;
      end else if (command == "pixels" || command == "pixels_bg") begin
        @(core_tick);
        start_pixels(int'(argument[0]), int'(argument[1]));
        if (command == "pixels") begin
          while (pixel_run) begin
            @(core_tick);
          end
        end
      end else if (command == "pixels_wait") begin
        while (pixel_run) begin
          @(core_tick);
        end
      end else if (command == "idle") begin
        wait_core(int'(argument[0]));
      end else if (command == "ring_idle") begin
        wait_ring(int'(argument[0]));
      end else if (command == "wait_ns") begin
        #(real'(argument[0]));
      end else if (command == "reset") begin
        assert_resets(int'(argument[0]));
        #(real'(argument[1]));
        release_resets(int'(argument[0]));
      end else if (command == "assert") begin
        assert_resets(int'(argument[0]));
      end else if (command == "release") begin
        @(negedge clk);
        release_resets(int'(argument[0]));
      end else if (command == "segment") begin
        next_segment();
      end else if (command == "drain") begin
        drain(int'(argument[0]), int'(argument[1]));
        $display("[%0d] drained: %0d words checked", cycle, words_seen);
      end else if (command == "phase") begin
        ring_shift_ns = real'(argument[0]) / 1000.0;
        wait_ring(2);
      end else if (command == "acc") begin
        add_access(int'(argument[0]) | (in_stream ? STREAM : 0), argument[1], argument[2], argument[3], argument[4][15:0], argument[5][15:0]);
        if ((int'(argument[0]) & ASYNC) != 0) begin
          last_async = access_count - 1;
        end else if (!in_batch && !in_stream) begin
          wait_accesses();
        end
      end else if (command == "batch") begin
        in_batch = 1'b1;
      end else if (command == "go") begin
        in_batch = 1'b0;
        wait_accesses();
      end else if (command == "stream") begin
        wait_accesses();
        wait_ring(RING_SLOTS);
        in_stream = 1'b1;
        stream_first = access_count;
        stream_start_cycle = ring_cycle;
      end else if (command == "go_stream") begin
        in_stream = 1'b0;
        wait_accesses();
        if (access_collected[access_count - 1] - stream_start_cycle > int'(argument[0])) begin
          fail($sformatf("stream of reads took %0d ring cycles, bound %0d", access_collected[access_count - 1] - stream_start_cycle, argument[0]));
        end
        $display("[%0d] stream of %0d reads collected in %0d ring cycles", cycle, access_count - stream_first, access_collected[access_count - 1] - stream_start_cycle);
      end else if (command == "join") begin
        wait_accesses();
      end else if (command == "wait_node") begin
        while (access_first[last_async] < 0) begin
          @(ring_tick);
        end
        while (ring_cycle < access_first[last_async] + int'(access_word[last_async][27:25]) + 1) begin
          @(ring_tick);
        end
      end else if (command == "raw") begin
        raw_word[raw_count] = argument[0];
        raw_reply[raw_count] = argument[1];
        raw_count = raw_count + 1;
      end else if (command == "raw_go") begin
        wait_accesses();
        raw_waiting = 1'b1;
        while (!ring_idle_now()) begin
          @(ring_tick);
        end
        raw_waiting = 1'b0;
        raw_next = 0;
        raw_go = 1'b1;
        while (raw_next < raw_count) begin
          @(ring_tick);
        end
        raw_go = 1'b0;
        raw_count = 0;
        wait_ring(RING_STAGES + 1);
      end else if (command == "raw_at") begin
        // Send the raw words so that the first is sampled at the given edge after a ring reset.
        while (ring_cycle < ring_reset_last + int'(argument[0])) begin
          @(ring_tick);
        end
        raw_next = 0;
        raw_go = 1'b1;
        while (raw_next < raw_count) begin
          @(ring_tick);
        end
        raw_go = 1'b0;
        raw_count = 0;
        wait_ring(RING_STAGES + 1);
      end else if (command == "raw_after_core") begin
        // Send the raw words from the given ring cycle after the core synchroniser's release.
        while (core_high_edges < 2) begin
          @(core_tick);
        end
        while (ring_cycle < core_release_ring_cycle + int'(argument[0])) begin
          @(ring_tick);
        end
        raw_next = 0;
        raw_go = 1'b1;
        while (raw_next < raw_count) begin
          @(ring_tick);
        end
        raw_go = 1'b0;
        raw_count = 0;
        wait_ring(RING_STAGES + 1);
      end else if (command == "noise") begin
        noise_on = argument[0] != 0;
      end else if (command == "sum") begin
        int total;
        total = 0;
        for (int i = 0; i < VARIABLES; i++) begin
          if (argument[1][i]) total = total + variables[i];
          if (argument[2][i]) total = total - variables[i];
        end
        if (16'(total) != 16'(argument[0])) begin
          fail($sformatf("counter sum %0d, expected %0d modulo 65536", 16'(total), 16'(argument[0])));
        end
      end else if (command == "at_least") begin
        int total;
        total = 0;
        for (int i = 0; i < VARIABLES; i++) begin
          if (argument[1][i]) total = total + variables[i];
        end
        if (total < int'(argument[0])) begin
          fail($sformatf("counter sum %0d, expected at least %0d", total, argument[0]));
        end
      end else if (command == "figure_pixels") begin
        real rate;
        rate = 8.0 * real'(beats_driven) / real'(last_beat_cycle - first_beat_cycle + 1);
        $display("FIGURE pixels_per_cycle %0.3f", rate);
      end else if (command == "figure_latency") begin
        if (worst_latency < 0) begin
          fail("no latency was measured");
        end
        $display("FIGURE latency_cycles %0d", worst_latency);
        if (worst_latency > int'(argument[0])) begin
          fail($sformatf("latency %0d cycles, at most %0d allowed", worst_latency, argument[0]));
        end
      end else if (command == "end") begin
        wait_accesses();
        for (int i = expected_next; i < expected_count; i++) begin
          if (!expected[i][59] && int'(expected[i][63:60]) != 4) begin
            fail($sformatf("script ended before %s", describe(int'(expected[i][63:60]), expected[i][31:0])));
          end
        end
        $display("%0d words checked at the east edge, %0d ring accesses", words_seen, access_count);
        $display("BENCH PASS");
        finished = 1'b1;
        $finish;
      end else begin
        fail({"unknown script command ", command});
      end
    end
    fail("script has no end");
  end

endmodule
