// Pixel offset, gain and threshold

module pixel_correction
  import edt_pkg::*;
(
  input  logic                              clk,
  input  logic [BEAT_PIXELS*PIXEL_BITS-1:0] beat_data,
  input  logic [LANE_BEATS-1:0]             beat_slot,
  input  logic [PIXEL_BITS-1:0]             offsets [LOCAL_COLUMNS],
  input  logic [GAIN_BITS-1:0]              gains [LOCAL_COLUMNS],
  input  logic [PIXEL_BITS-1:0]             pixel_threshold,
  output logic [PIXEL_BITS-1:0]             corrected [BEAT_PIXELS]
);

  localparam int DIFFERENCE_BITS = PIXEL_BITS + 1;
  localparam int PRODUCT_BITS = PIXEL_BITS + GAIN_BITS;
  localparam int HIGH_BITS = PRODUCT_BITS - GAIN_FRACTION_BITS;
  localparam int CLAMP_BITS = HIGH_BITS - PIXEL_BITS;

  for (genvar p = 0; p < BEAT_PIXELS; p++) begin : g_pixel

    // select the column calibration by slot
    logic [PIXEL_BITS-1:0] offset_term [LANE_BEATS];
    logic [GAIN_BITS-1:0]  gain_term [LANE_BEATS];
    logic [PIXEL_BITS-1:0] offset;
    logic [GAIN_BITS-1:0]  gain;

    for (genvar k = 0; k < LANE_BEATS; k++) begin : g_slot
      localparam int COLUMN = BEAT_PIXELS * k - (BEAT_PIXELS - 1) + p;
      if (COLUMN >= 0 && COLUMN < LOCAL_COLUMNS) begin : g_column
        assign offset_term[k] = beat_slot[k] ? offsets[COLUMN] : '0;
        assign gain_term[k] = beat_slot[k] ? gains[COLUMN] : '0;
      end else begin : g_outside
        assign offset_term[k] = '0;
        assign gain_term[k] = '0;
      end
    end

    always_comb begin
      offset = '0;
      gain = '0;
      for (int k = 0; k < LANE_BEATS; k++) begin
        offset = offset | offset_term[k];
        gain = gain | gain_term[k];
      end
    end

    // stage 3: subtract the offset
    logic [DIFFERENCE_BITS-1:0] difference;
    logic [GAIN_BITS-1:0]       multiplier_gain;

    always_ff @(posedge clk) begin
      difference <= {1'b0, beat_data[PIXEL_BITS*p +: PIXEL_BITS]} - {1'b0, offset};
      multiplier_gain <= gain;
    end

    // form the partial products, zero for a difference at or below zero
    logic                    positive;
    logic [PRODUCT_BITS-1:0] rows [GAIN_BITS];

    assign positive = !difference[DIFFERENCE_BITS-1];

    for (genvar j = 0; j < GAIN_BITS; j++) begin : g_row
      assign rows[j] = (multiplier_gain[j] & positive) ? (PRODUCT_BITS'(difference[PIXEL_BITS-1:0]) << j) : '0;
    end

    // reduce ten rows to two in five carry-save levels
    logic [PRODUCT_BITS-1:0] level1_sum [3];
    logic [PRODUCT_BITS-1:0] level1_carry [3];
    logic [PRODUCT_BITS-1:0] level2_sum [2];
    logic [PRODUCT_BITS-1:0] level2_carry [2];
    logic [PRODUCT_BITS-1:0] level3_sum;
    logic [PRODUCT_BITS-1:0] level3_carry;
    logic [PRODUCT_BITS-1:0] level4_sum;
    logic [PRODUCT_BITS-1:0] level4_carry;
    logic [PRODUCT_BITS-1:0] level5_sum;
    logic [PRODUCT_BITS-1:0] level5_carry;

    for (genvar i = 0; i < 3; i++) begin : g_level1
      assign level1_sum[i] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      assign level1_carry[i] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
    end

    assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    assign level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
    assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    assign level2_carry[1] = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2]) | (level1_sum[2] & level1_carry[2])) << 1;

    assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    assign level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;

    assign level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
    assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) | (level3_carry & level2_carry[1])) << 1;

    assign level5_sum = level4_sum ^ level4_carry ^ rows[GAIN_BITS-1];
    assign level5_carry = ((level4_sum & level4_carry) | (level4_sum & rows[GAIN_BITS-1]) | (level4_carry & rows[GAIN_BITS-1])) << 1;

    // stage 4: keep the two high halves and the carry out of the fraction
    logic [GAIN_FRACTION_BITS:0] fraction;
    logic [HIGH_BITS-1:0]        high_sum;
    logic [HIGH_BITS-1:0]        high_carry;
    logic                        fraction_carry;

    assign fraction = {1'b0, level5_sum[GAIN_FRACTION_BITS-1:0]} + {1'b0, level5_carry[GAIN_FRACTION_BITS-1:0]};

    always_ff @(posedge clk) begin
      high_sum <= level5_sum[PRODUCT_BITS-1:GAIN_FRACTION_BITS];
      high_carry <= level5_carry[PRODUCT_BITS-1:GAIN_FRACTION_BITS];
      fraction_carry <= fraction[GAIN_FRACTION_BITS];
    end

    // final add, clamp and threshold
    logic [HIGH_BITS-1:0]  scaled;
    logic [PIXEL_BITS-1:0] clamped;

    assign scaled = high_sum + high_carry + HIGH_BITS'(fraction_carry);
    assign clamped = (scaled[HIGH_BITS-1 -: CLAMP_BITS] != '0) ? '1 : scaled[PIXEL_BITS-1:0];

    // stage 5
    always_ff @(posedge clk) begin
      corrected[p] <= (clamped < pixel_threshold) ? '0 : clamped;
    end

  end

endmodule
