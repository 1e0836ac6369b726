// Lane register address decoder

module lane_register_decoder
  import edt_pkg::*;
(
  input  logic [1:0]                       command,
  input  logic [REGISTER_ADDRESS_BITS-1:0] address,
  output logic                             used
);

  localparam int INDEX_BITS = $clog2(LOCAL_COLUMNS);

  logic                  calibration_bank;
  logic [INDEX_BITS-1:0] index;
  logic                  read;

  // offsets and gains of the local columns
  assign calibration_bank = (address[REGISTER_ADDRESS_BITS-1:INDEX_BITS] == LANE_OFFSET_BASE[REGISTER_ADDRESS_BITS-1:INDEX_BITS]) | (address[REGISTER_ADDRESS_BITS-1:INDEX_BITS] == LANE_GAIN_BASE[REGISTER_ADDRESS_BITS-1:INDEX_BITS]);
  assign index = address[INDEX_BITS-1:0];
  assign read = (command == COMMAND_READ);

  // Thresholds take reads and writes. A write to a counter is served by the
  // node and ignored, so the counters count as used for reads only.
  always_comb begin
    case (address)
      LANE_PIXEL_THRESHOLD: used = 1'b1;
      LANE_CLASS2_THRESHOLD: used = 1'b1;
      LANE_CANDIDATES_FOUND: used = read;
      LANE_CANDIDATES_DROPPED: used = read;
      LANE_FRAMING_ERRORS: used = read;
      LANE_OVERRUN_BEATS: used = read;
      default: used = calibration_bank & (index < INDEX_BITS'(LOCAL_COLUMNS));
    endcase
  end

endmodule
