// Lane registers

module lane_registers
  import edt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             core_write,
  input  logic [REGISTER_ADDRESS_BITS-1:0] core_address,
  input  logic [REGISTER_DATA_BITS-1:0]    core_write_data,
  output logic [REGISTER_DATA_BITS-1:0]    core_read_data,
  output logic [PIXEL_BITS-1:0]            offsets [LOCAL_COLUMNS],
  output logic [GAIN_BITS-1:0]             gains [LOCAL_COLUMNS],
  output logic [PIXEL_BITS-1:0]            pixel_threshold,
  output logic [SUM_BITS-1:0]              class2_threshold,
  input  logic [2:0]                       found_count,
  input  logic [2:0]                       dropped_count,
  input  logic                             framing_error,
  input  logic                             overrun_beat
);

  localparam int INDEX_BITS = $clog2(LOCAL_COLUMNS);
  localparam logic [GAIN_BITS-1:0] UNIT_GAIN = GAIN_BITS'(1 << GAIN_FRACTION_BITS);

  // split the address into a bank and a column
  logic                  offset_bank;
  logic                  gain_bank;
  logic [INDEX_BITS-1:0] index;

  assign offset_bank = (core_address[REGISTER_ADDRESS_BITS-1:INDEX_BITS] == LANE_OFFSET_BASE[REGISTER_ADDRESS_BITS-1:INDEX_BITS]);
  assign gain_bank = (core_address[REGISTER_ADDRESS_BITS-1:INDEX_BITS] == LANE_GAIN_BASE[REGISTER_ADDRESS_BITS-1:INDEX_BITS]);
  assign index = core_address[INDEX_BITS-1:0];

  // Load the reset value through the write data, so that each register is
  // a plain flop behind its own write clock gate. Every gate opens in reset.
  logic [PIXEL_BITS-1:0] offset_data;
  logic [GAIN_BITS-1:0]  gain_data;
  logic                  offset_write;
  logic                  gain_write;

  assign offset_data = rst_n ? core_write_data[PIXEL_BITS-1:0] : '0;
  assign gain_data = rst_n ? core_write_data[GAIN_BITS-1:0] : UNIT_GAIN;
  assign offset_write = core_write & offset_bank;
  assign gain_write = core_write & gain_bank;

  // calibration
  for (genvar i = 0; i < LOCAL_COLUMNS; i++) begin : g_column
    logic selected;
    logic offset_clk;
    logic gain_clk;

    assign selected = (index == INDEX_BITS'(i));

    clock_gate u_offset_gate (
      .clk(clk),
      .enable((offset_write & selected) | !rst_n),
      .test_enable(test_mode),
      .gated_clk(offset_clk)
    );

    clock_gate u_gain_gate (
      .clk(clk),
      .enable((gain_write & selected) | !rst_n),
      .test_enable(test_mode),
      .gated_clk(gain_clk)
    );

    logic [PIXEL_BITS-1:0] offset;
    logic [GAIN_BITS-1:0]  gain;

    always_ff @(posedge offset_clk) begin
      offset <= offset_data;
    end

    always_ff @(posedge gain_clk) begin
      gain <= gain_data;
    end

    assign offsets[i] = offset;
    assign gains[i] = gain;
  end

  // thresholds
  logic [PIXEL_BITS-1:0] pixel_threshold_data;
  logic [SUM_BITS-1:0]   class2_threshold_data;
  logic                  pixel_threshold_clk;
  logic                  class2_threshold_clk;

  assign pixel_threshold_data = rst_n ? core_write_data[PIXEL_BITS-1:0] : '0;
  assign class2_threshold_data = rst_n ? core_write_data : '1;

  clock_gate u_pixel_threshold_gate (
    .clk(clk),
    .enable((core_write & (core_address == LANE_PIXEL_THRESHOLD)) | !rst_n),
    .test_enable(test_mode),
    .gated_clk(pixel_threshold_clk)
  );

  clock_gate u_class2_threshold_gate (
    .clk(clk),
    .enable((core_write & (core_address == LANE_CLASS2_THRESHOLD)) | !rst_n),
    .test_enable(test_mode),
    .gated_clk(class2_threshold_clk)
  );

  always_ff @(posedge pixel_threshold_clk) begin
    pixel_threshold <= pixel_threshold_data;
  end

  always_ff @(posedge class2_threshold_clk) begin
    class2_threshold <= class2_threshold_data;
  end

  // counters
  logic [REGISTER_DATA_BITS-1:0] candidates_found;
  logic [REGISTER_DATA_BITS-1:0] candidates_dropped;
  logic [REGISTER_DATA_BITS-1:0] framing_errors;
  logic [REGISTER_DATA_BITS-1:0] overrun_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidates_found <= '0;
      candidates_dropped <= '0;
      framing_errors <= '0;
      overrun_beats <= '0;
    end else begin
      candidates_found <= candidates_found + REGISTER_DATA_BITS'(found_count);
      candidates_dropped <= candidates_dropped + REGISTER_DATA_BITS'(dropped_count);
      framing_errors <= framing_errors + REGISTER_DATA_BITS'(framing_error);
      overrun_beats <= overrun_beats + REGISTER_DATA_BITS'(overrun_beat);
    end
  end

  // Read back. The node takes no access to an unused address to this side,
  // so the column index is always in range here.
  always_comb begin
    if (offset_bank) begin
      core_read_data = REGISTER_DATA_BITS'(offsets[index]);
    end else if (gain_bank) begin
      core_read_data = REGISTER_DATA_BITS'(gains[index]);
    end else begin
      case (core_address)
        LANE_PIXEL_THRESHOLD: core_read_data = REGISTER_DATA_BITS'(pixel_threshold);
        LANE_CLASS2_THRESHOLD: core_read_data = class2_threshold;
        LANE_CANDIDATES_FOUND: core_read_data = candidates_found;
        LANE_CANDIDATES_DROPPED: core_read_data = candidates_dropped;
        LANE_FRAMING_ERRORS: core_read_data = framing_errors;
        LANE_OVERRUN_BEATS: core_read_data = overrun_beats;
        default: core_read_data = '0;
      endcase
    end
  end

endmodule
