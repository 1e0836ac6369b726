#!/bin/bash
# Hand mutants of the lane mask

# Each mutant edits a copy of one file of the patched lane RTL, and the mask
# bench runs lane_mask, ring and resets must fail on it.
set -u
cd "$(dirname "$0")/.."
work=build/mask/hand_mutants
missed=0
count=0
rm -rf $work
mkdir -p $work

# Run one mutant: name, file, text and its replacement
mutant() {
  local name=$1 file=$2 from=$3 to=$4
  local folder=$work/$name
  count=$((count + 1))
  echo "lane_mask_mutants: $name started"
  mkdir -p $folder/rtl
  cp build/mask/rtl/*.sv $folder/rtl/
  python3 - "$folder/rtl/$file" "$from" "$to" <<'PYTHON'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("lane_mask_mutants: %s does not hold the text once" % path)
open(path, "w").write(text.replace(old, new))
PYTHON
  if [ $? -ne 0 ]; then
    missed=$((missed + 1))
    return
  fi
  python3 -c 'import json,sys; d=json.load(open("designs/edt_lane_mask.json")); \
    d["files"]=[f.replace("build/mask/rtl/", sys.argv[1] + "/rtl/") for f in d["files"]]; \
    d["bench"]["plusargs"]=["+test=lane_mask", "+test=ring", "+test=resets"]; \
    json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $folder
  printf 'include = "signoff/edt_lane.limits.toml"\ndesign = "%s/design.json"\n\n[[macro]]\nname = "sky130_sram_2kbyte_1rw1r_32x512_8"\n' \
    $folder > $folder/config.toml
  signoff run $folder/config.toml --only bench -j 4 --out $folder/signoff > $folder/run.log 2>&1
  local first
  first=$(grep -h -m 1 "ERROR at" $folder/signoff/bench/run.*.log 2>/dev/null | head -1)
  if [ -z "$first" ]; then
    echo "lane_mask_mutants: $name NOT CAUGHT"
    missed=$((missed + 1))
  else
    echo "lane_mask_mutants: $name caught: $first"
  fi
}

# mask bit and its register
mutant mask_bit_14 edt_pkg.sv "LANE_MASK_BIT = 15;" "LANE_MASK_BIT = 14;"
mutant reset_to_one lane_registers.sv "assign lane_mask_data = rst_n & core_write_data[LANE_MASK_BIT];" \
  "assign lane_mask_data = !rst_n | core_write_data[LANE_MASK_BIT];"
mutant reset_term_lost lane_registers.sv "assign lane_mask_data = rst_n & core_write_data[LANE_MASK_BIT];" \
  "assign lane_mask_data = core_write_data[LANE_MASK_BIT];"
mutant never_loaded lane_registers.sv "    lane_mask <= lane_mask_data;" "    lane_mask <= 1'b0;"
mutant class2_gate lane_registers.sv "    lane_mask <= lane_mask_data;
  end

  always_ff @(posedge class2_threshold_clk) begin
    class2_threshold <= class2_threshold_data;" "  end

  always_ff @(posedge class2_threshold_clk) begin
    class2_threshold <= class2_threshold_data;
    lane_mask <= lane_mask_data;"
mutant no_read_back lane_registers.sv " | (REGISTER_DATA_BITS'(lane_mask) << LANE_MASK_BIT);" ";"
mutant read_back_bit_12 lane_registers.sv "(REGISTER_DATA_BITS'(lane_mask) << LANE_MASK_BIT)" "(REGISTER_DATA_BITS'(lane_mask) << 12)"

# the mask at the pair flags
mutant mask_ignored window_maximum.sv "!lane_mask & (maximum_flags" "(maximum_flags"
mutant mask_inverted window_maximum.sv "!lane_mask & (maximum_flags" "lane_mask & (maximum_flags"
mutant first_pair_only window_maximum.sv "!lane_mask & (maximum_flags" "(!lane_mask || m != 0) & (maximum_flags"
mutant not_connected edt_lane.sv "    .centre_mask(centre_mask),
    .lane_mask(lane_mask)," "    .centre_mask(centre_mask),
    .lane_mask(1'b0),"

# A registered copy of the mask reaches each candidate one edge late.
mutant one_edge_late window_maximum.sv "  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int m = 0; m < PAIRS; m++) begin
        pair_valid[m] <= !lane_mask & (maximum_flags" "  logic lane_mask_late;

  always_ff @(posedge clk) begin
    lane_mask_late <= lane_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int m = 0; m < PAIRS; m++) begin
        pair_valid[m] <= !lane_mask_late & (maximum_flags"

# The mask at the maximum flags is taken one edge before the pair flags
# load, so a write reaches the candidates one edge late.
mutant at_stage_7 window_maximum.sv "      maximum_flags <= maximum;" "      maximum_flags <= lane_mask ? '0 : maximum;"

# The write data reaches the pair flags at the edge that loads the register,
# so a candidate loaded at that edge takes the new value.
mutant new_value_at_write_edge lane_registers.sv "  always_ff @(posedge pixel_threshold_clk) begin
    pixel_threshold <= pixel_threshold_data;
    lane_mask <= lane_mask_data;
  end" "  logic lane_mask_register;

  always_ff @(posedge pixel_threshold_clk) begin
    pixel_threshold <= pixel_threshold_data;
    lane_mask_register <= lane_mask_data;
  end

  assign lane_mask = (core_write & (core_address == LANE_PIXEL_THRESHOLD)) ? lane_mask_data : lane_mask_register;"

# Row-done markers lost while the mask is set, in every lane and in each
# lane alone. The rows then close at their deadline.
mutant markers_lost edt_lane.sv "    .marker(queue_marker)," "    .marker(queue_marker & !lane_mask),"
for lane in 0 1 2 3; do
  mutant markers_lost_lane_$lane edt_lane.sv "    .marker(queue_marker)," "    .marker(queue_marker & !(lane_mask & (lane == 2'd$lane))),"
done

echo "lane_mask_mutants: $((count - missed)) of $count caught"
test $missed -eq 0
