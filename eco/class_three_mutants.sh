#!/bin/bash
# Hand mutants of the class-three lines

# Each mutant edits a copy of one file of the patched lane RTL, or of the
# tile RTL around it, and the change's bench runs class_three, ring and
# resets must fail on it.
set -u
cd "$(dirname "$0")/.."
work=build/eco/hand_mutants
missed=0
rm -rf $work
mkdir -p $work

# Run one mutant: name, file, text and its replacement
mutant() {
  local name=$1 file=$2 from=$3 to=$4
  local folder=$work/$name
  mkdir -p $folder/rtl
  cp build/eco/rtl/*.sv $folder/rtl/
  if [ ! -f $folder/rtl/$file ]; then
    cp rtl/$file $folder/rtl/
  fi
  python3 - "$folder/rtl/$file" "$from" "$to" <<'PYTHON'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("class_three_mutants: %s does not hold the text once" % path)
open(path, "w").write(text.replace(old, new))
PYTHON
  python3 -c 'import json,sys; d=json.load(open("designs/edt_lane_class_three.json")); \
    d["files"]=[f.replace("build/eco/rtl/", sys.argv[1] + "/rtl/") for f in d["files"]]; \
    d["bench"]["files"]=[sys.argv[1] + "/" + f if f == "rtl/" + sys.argv[2] else f for f in d["bench"]["files"]]; \
    d["bench"]["plusargs"]=["+test=class_three", "+test=ring", "+test=resets"]; \
    json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $folder $file
  printf 'include = "signoff/edt_lane.limits.toml"\ndesign = "%s/design.json"\n\n[[macro]]\nname = "sky130_sram_2kbyte_1rw1r_32x512_8"\n' \
    $folder > $folder/config.toml
  signoff run $folder/config.toml --only bench -j 4 --out $folder/signoff > $folder/run.log 2>&1
  local first
  first=$(grep -h -m 1 "ERROR at" $folder/signoff/bench/run.*.log 2>/dev/null | head -1)
  if [ -z "$first" ]; then
    echo "class_three_mutants: $name NOT CAUGHT"
    missed=$((missed + 1))
  else
    echo "class_three_mutants: $name caught: $first"
  fi
}

mutant compare_at_threshold lane_output.sv "(head_sum > class3_threshold)" "(head_sum >= class3_threshold)"
mutant class3_needs_class2 lane_output.sv \
  "(head_sum > class3_threshold) ? CLASS_BITS'(3) : (head_sum > class2_threshold) ? CLASS_BITS'(2)" \
  "(head_sum > class2_threshold) ? ((head_sum > class3_threshold) ? CLASS_BITS'(3) : CLASS_BITS'(2))"
mutant threshold_bit7_low lane_output.sv "(head_sum > class3_threshold)" "(head_sum > {class3_threshold[15:8], 1'b0, class3_threshold[6:0]})"
mutant threshold_bit15_low lane_output.sv "(head_sum > class3_threshold)" "(head_sum > {1'b0, class3_threshold[14:0]})"
mutant reset_to_zero lane_registers.sv "assign class3_threshold_data = rst_n ? core_write_data : '1;" "assign class3_threshold_data = rst_n ? core_write_data : '0;"
mutant gate_without_reset lane_registers.sv "(core_address == LANE_CLASS3_THRESHOLD)) | !rst_n)" "(core_address == LANE_CLASS3_THRESHOLD)))"
mutant gate_on_class2_address lane_registers.sv "(core_address == LANE_CLASS3_THRESHOLD)) | !rst_n)" "(core_address == LANE_CLASS2_THRESHOLD)) | !rst_n)"
mutant no_read_back lane_registers.sv "        LANE_CLASS3_THRESHOLD: core_read_data = class3_threshold;
" ""
mutant address_unused lane_register_decoder.sv "      LANE_CLASS3_THRESHOLD: used = 1'b1;
" ""

# Class-3 history slots taken as empty, so they reject nothing
mutant history_class3_empty history_prefetch.sv "data_used[bank] & (read_class[bank] != '0);" \
  "data_used[bank] & (read_class[bank] != '0) & (read_class[bank] != CLASS_BITS'(3));"

# The upper threshold byte loads 16 cycles after the lower one, so the
# register holds a mix of old and new bytes for that time
mutant threshold_upper_byte_late lane_registers.sv "  always_ff @(posedge class3_threshold_clk) begin
    class3_threshold <= class3_threshold_data;
  end
" "  logic [15:0]      upper_enable;
  logic [15:0][7:0] upper_data;

  always_ff @(posedge clk) begin
    upper_enable <= {upper_enable[14:0], (core_write & (core_address == LANE_CLASS3_THRESHOLD)) | !rst_n};
    upper_data <= {upper_data[14:0], class3_threshold_data[15:8]};
  end

  always_ff @(posedge class3_threshold_clk) begin
    class3_threshold[7:0] <= class3_threshold_data[7:0];
  end

  always_ff @(posedge clk) begin
    if (upper_enable[15]) begin
      class3_threshold[15:8] <= upper_data[15];
    end
  end
"

echo "class_three_mutants: $missed not caught"
test $missed -eq 0
