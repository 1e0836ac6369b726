# Lane mask change: bench and reference netlist

# The release 1.1 lane mask on copies of the frozen RTL, model and testbench,
# with the class-three patches applied first. The frozen files stay as they
# are, and every copy lives in build/mask.
MASK_RTL := $(patsubst rtl/%,$(MASK_CHANGE)/rtl/%,$(LANE_RTL))
MASK_RTL_PATCHES := eco/class_three.patch eco/lane_mask.patch
MASK_PATCHES := $(MASK_RTL_PATCHES) eco/class_three_model.patch eco/lane_mask_model.patch \
  eco/class_three_bench.patch eco/lane_mask_bench.patch
MASK_CONFIG := signoff/edt_lane_mask_function.toml
MASK_ODB := build/edt_lane_mask/8_final.odb

.PHONY: lane-mask-bench lane-mask-copies lane-mask-model lane-mask-cases lane-mask-frozen-cases lane-mask-netlist \
  lane-mask-function lane-mask-gates lane-mask-selftest lane-mask-hand-mutants

lane-mask-copies: $(MASK_CHANGE)/patched
lane-mask-netlist: $(MASK_CHANGE)/1_synth.v

# The gate-level runs come last, since they wait for the ECO's database.
lane-mask-bench: lane-mask-model lane-mask-frozen-cases lane-mask-function lane-mask-selftest lane-mask-hand-mutants lane-mask-gates

# Patch copies of the lane RTL: the class-three change, then the mask
$(MASK_CHANGE)/stamps/rtl: FORCE
	@$(STAMP) $@ $(MASK_RTL_PATCHES) $(LANE_RTL)

$(MASK_CHANGE)/rtl/patched: $(MASK_CHANGE)/stamps/rtl
	@rm -rf $(MASK_CHANGE)/rtl
	@mkdir -p $(MASK_CHANGE)/rtl
	cp $(LANE_RTL) $(MASK_CHANGE)/rtl/
	patch --batch --forward -p1 -d $(MASK_CHANGE) < eco/class_three.patch
	patch --batch --forward -p1 -d $(MASK_CHANGE) < eco/lane_mask.patch
	@touch $@

# Patch copies of the model and the testbench in the same order
$(MASK_CHANGE)/stamps/copies: FORCE
	@$(STAMP) $@ $(MASK_PATCHES) $(LANE_RTL) model/edt_model.py model/make_cases.py tb/edt_tile_tb.sv

$(MASK_CHANGE)/patched: $(MASK_CHANGE)/rtl/patched $(MASK_CHANGE)/stamps/copies
	@rm -rf $(MASK_CHANGE)/model $(MASK_CHANGE)/tb
	@mkdir -p $(MASK_CHANGE)/model $(MASK_CHANGE)/tb
	cp model/edt_model.py model/make_cases.py $(MASK_CHANGE)/model/
	cp tb/edt_tile_tb.sv $(MASK_CHANGE)/tb/
	patch --batch --forward -p1 -d $(MASK_CHANGE) < eco/class_three_model.patch
	patch --batch --forward -p1 -d $(MASK_CHANGE) < eco/lane_mask_model.patch
	patch --batch --forward -p1 -d $(MASK_CHANGE) < eco/class_three_bench.patch
	patch --batch --forward -p1 -d $(MASK_CHANGE) < eco/lane_mask_bench.patch
	@touch $@

# Synthesise the patched lane with the frozen lane's script and settings.
# The ECO's equivalence check takes this netlist as its reference.
$(MASK_CHANGE)/stamps/synth: $(MASK_CHANGE)/rtl/patched FORCE
	@$(STAMP) $@ flow/synth.tcl $(MASK_RTL)

$(MASK_CHANGE)/1_synth.v: $(MASK_CHANGE)/stamps/synth
	@mkdir -p $(MASK_CHANGE)/logs
	@echo "lane-mask synth: started"
	SYNTH_TOP=edt_lane SYNTH_NETLIST=$@ SYNTH_REPORTS=$(MASK_CHANGE)/reports SYNTH_PERIOD_PS=12000 \
	  SYNTH_FILES="$(MASK_RTL)" $(YOSYS) -l $(MASK_CHANGE)/logs/synth.yosys.log -c flow/synth.tcl > $(MASK_CHANGE)/logs/synth.log 2>&1
	@echo "lane-mask synth: $$(awk '/ cells$$/ {print $$1}' $(MASK_CHANGE)/reports/synth_stat.txt) cells in $@"

# Check the patched model, and regenerate the mask's cases against the
# committed ones in tests/cases/lane_mask
lane-mask-model: $(MASK_CHANGE)/patched
	python3 -B $(MASK_CHANGE)/model/edt_model.py --self-test
	python3 -B $(MASK_CHANGE)/model/make_cases.py --check --cases tests/cases

# Write the mask's cases: those that differ from the ones that release 1.0
# runs, and its own
lane-mask-cases: $(MASK_CHANGE)/patched
	rm -rf tests/cases/lane_mask
	python3 -B $(MASK_CHANGE)/model/make_cases.py --cases tests/cases

# The released generators' own checks: the frozen one on a copy of
# tests/cases without the two change folders, which it does not write, and
# the class-three one on its own folder
MASK_RELEASED := $(MASK_CHANGE)/released

lane-mask-frozen-cases:
	@rm -rf $(MASK_RELEASED)
	@mkdir -p $(MASK_RELEASED)/frozen/model $(MASK_RELEASED)/frozen/rtl $(MASK_RELEASED)/frozen/tests/cases
	@cp model/edt_model.py model/make_cases.py $(MASK_RELEASED)/frozen/model/
	@cp rtl/edt_pkg.sv $(MASK_RELEASED)/frozen/rtl/
	@for folder in tests/cases/*/; do \
	  name=$$(basename $$folder); \
	  if [ $$name != class_three ] && [ $$name != lane_mask ]; then ln -s $(CURDIR)/tests/cases/$$name $(MASK_RELEASED)/frozen/tests/cases/$$name; fi; \
	done
	python3 -B $(MASK_RELEASED)/frozen/model/make_cases.py --check
	@mkdir -p $(MASK_RELEASED)/class_three/model $(MASK_RELEASED)/class_three/rtl
	@cp $(LANE_RTL) $(MASK_RELEASED)/class_three/rtl/
	@cp model/edt_model.py model/make_cases.py $(MASK_RELEASED)/class_three/model/
	@patch --batch --forward --quiet -p1 -d $(MASK_RELEASED)/class_three < eco/class_three.patch
	@patch --batch --forward --quiet -p1 -d $(MASK_RELEASED)/class_three < eco/class_three_model.patch
	python3 -B $(MASK_RELEASED)/class_three/model/make_cases.py --check --cases tests/cases

# Bench, coverage and mutants on the patched RTL
lane-mask-function: $(MASK_CHANGE)/patched
	signoff run $(MASK_CONFIG) --only design,bench,coverage,mutants -j $(THREADS) --out $(MASK_CHANGE)/signoff_function

# Every bench run on the patched synthesized netlist and on the lane after
# the lane-mask ECO, each placed as all four lanes in the tile's RTL. The
# ECO's database is read here and never built, so that this target writes
# only into build/mask.
lane-mask-gates: $(MASK_CHANGE)/patched $(MASK_CHANGE)/1_synth.v
	@test -f $(MASK_ODB) || { echo "lane-mask-gates: FAIL, $(MASK_ODB) is missing (make lane-mask-final)"; exit 1; }
	signoff run $(MASK_CONFIG) --only design,gatesim -j $(THREADS) --out $(MASK_CHANGE)/signoff_gates

# Self-tests: the mask's bench on a copy of the patched lane whose pair
# flags ignore the mask must fail in a lane-mask section, and the case check
# on a changed copy of the mask's case must fail
MASK_SELFTEST := $(MASK_CHANGE)/selftest

lane-mask-selftest: $(MASK_CHANGE)/patched
	@rm -rf $(MASK_SELFTEST)
	@mkdir -p $(MASK_SELFTEST)/rtl $(MASK_SELFTEST)/cases
	cp $(MASK_RTL) $(MASK_SELFTEST)/rtl/
	sed -i 's/!lane_mask & //' $(MASK_SELFTEST)/rtl/window_maximum.sv
	@! grep -q "lane_mask &" $(MASK_SELFTEST)/rtl/window_maximum.sv
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); d["files"]=[f.replace(sys.argv[2], sys.argv[3]) for f in d["files"]]; \
	  d["bench"]["plusargs"]=["+test=lane_mask"]; json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	  designs/edt_lane_mask.json $(MASK_CHANGE)/rtl/ $(MASK_SELFTEST)/rtl/ $(MASK_SELFTEST)/no_mask.json
	printf 'include = "signoff/edt_lane.limits.toml"\ndesign = "%s"\n\n[[macro]]\nname = "sky130_sram_2kbyte_1rw1r_32x512_8"\n' \
	  $(MASK_SELFTEST)/no_mask.json > $(MASK_SELFTEST)/no_mask.toml
	@if signoff run $(MASK_SELFTEST)/no_mask.toml --only bench -j $(THREADS) --out $(MASK_SELFTEST)/signoff \
	    > $(MASK_SELFTEST)/bench.log 2>&1; then \
	  cat $(MASK_SELFTEST)/bench.log; echo "lane-mask-selftest: FAIL, the lane without the mask term passed"; exit 1; fi
	@sed -n '1,/ERROR/p' $(MASK_SELFTEST)/signoff/bench/run.test=lane_mask.log | grep -E '^\[[0-9]+\] (class three|lane mask):' | tail -1 \
	  | grep "lane mask:" || { tail -20 $(MASK_SELFTEST)/signoff/bench/run.test=lane_mask.log; \
	  echo "lane-mask-selftest: FAIL, not in a lane-mask section"; exit 1; }
	@grep -m 1 "ERROR" $(MASK_SELFTEST)/signoff/bench/run.test=lane_mask.log
	cp -r tests/cases/* $(MASK_SELFTEST)/cases/
	echo 0000000000000000 >> $(MASK_SELFTEST)/cases/lane_mask/lane_mask/expected.hex
	@if python3 -B $(MASK_CHANGE)/model/make_cases.py --check --cases $(MASK_SELFTEST)/cases > $(MASK_SELFTEST)/cases.log 2>&1; then \
	  cat $(MASK_SELFTEST)/cases.log; echo "lane-mask-selftest: FAIL, the changed case passed the check"; exit 1; fi
	@grep -q "lane_mask/lane_mask/expected.hex: differs" $(MASK_SELFTEST)/cases.log || \
	  { cat $(MASK_SELFTEST)/cases.log; echo "lane-mask-selftest: FAIL, not for the changed case"; exit 1; }
	@grep "differs" $(MASK_SELFTEST)/cases.log
	@echo "lane-mask-selftest: PASS, the missing mask term and the changed case were caught"

# Hand mutants of every line that the mask adds, which the default draws of
# the sign-off's mutants seldom reach
lane-mask-hand-mutants: $(MASK_CHANGE)/patched
	eco/lane_mask_mutants.sh
