# Power breakdown of the lane and the tile

# Sign-off runs of release 1.2 by default. For release 2.0, set
# POWER_LANE_RUN=build/signoff/edt_lane_2, POWER_TILE_RUN=build/signoff/edt_tile_2
# and POWER_TILE_CONFIG to the configuration of that tile run.
POWER := build/power
POWER_LANE_RUN ?= build/signoff/edt_lane_mask
POWER_TILE_RUN ?= build/signoff/edt_tile
POWER_TILE_CONFIG ?= signoff/edt_tile.toml
POWER_SCRIPT := scripts/power_breakdown.py

# The lane's pins come from the view that the tile's configuration names,
# the SRAM's from the kit's Liberty
POWER_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: power-breakdown power-breakdown-lane power-breakdown-tile power-breakdown-selftest

power-breakdown: power-breakdown-lane power-breakdown-tile

power-breakdown-lane:
	@mkdir -p $(POWER)
	python3 $(POWER_SCRIPT) $(POWER_LANE_RUN) --out $(POWER)/$(notdir $(POWER_LANE_RUN)).txt

power-breakdown-tile:
	@mkdir -p $(POWER)
	python3 $(POWER_SCRIPT) $(POWER_TILE_RUN) --out $(POWER)/$(notdir $(POWER_TILE_RUN)).txt \
	  --config $(POWER_TILE_CONFIG) --liberty $(POWER_SRAM_LIB)

# Self-test on bad copies of the lane's run: rows dropped from the instance
# table, a garbled row, a total that the rows do not reach, a missing
# netlist and a garbled netlist line must each fail with their own message
POWER_SELFTEST := $(POWER)/selftest
POWER_SELFTEST_RUN ?= $(POWER_LANE_RUN)
POWER_SELFTEST_CASES := dropped_rows:"have no row in" garbled_row:"cannot parse .*instances.tsv line" \
  short_total:"the instances add up to" missing_netlist:"final.v does not exist" garbled_netlist:"cannot parse .*final.v line"

power-breakdown-selftest:
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)
	@echo "power-breakdown-selftest: good run on $(POWER_SELFTEST_RUN)"
	@python3 $(POWER_SCRIPT) $(POWER_SELFTEST_RUN) --out $(POWER_SELFTEST)/good.txt > $(POWER_SELFTEST)/good.log 2>&1 || \
	  { tail -n 5 $(POWER_SELFTEST)/good.log; echo "power-breakdown-selftest: FAIL, the good run failed"; exit 1; }
	@grep "sum check PASS" $(POWER_SELFTEST)/good.log

	@# Make each bad copy from links to the good run's files
	@source=$$(realpath $(POWER_SELFTEST_RUN)); \
	  for entry in $(POWER_SELFTEST_CASES); do \
	    name=$${entry%%:*}; \
	    mkdir -p $(POWER_SELFTEST)/$$name/power $(POWER_SELFTEST)/$$name/layout; \
	    ln -s $$source/report.json $(POWER_SELFTEST)/$$name/report.json; \
	    ln -s $$source/power/instances.tsv $(POWER_SELFTEST)/$$name/power/instances.tsv; \
	    ln -s $$source/layout/final.v $(POWER_SELFTEST)/$$name/layout/final.v; \
	  done; \
	  rm $(POWER_SELFTEST)/dropped_rows/power/instances.tsv $(POWER_SELFTEST)/garbled_row/power/instances.tsv \
	    $(POWER_SELFTEST)/short_total/report.json $(POWER_SELFTEST)/missing_netlist/layout/final.v \
	    $(POWER_SELFTEST)/garbled_netlist/layout/final.v; \
	  awk 'NR == 1 || NR % 100 != 0' $$source/power/instances.tsv > $(POWER_SELFTEST)/dropped_rows/power/instances.tsv; \
	  awk -F '\t' -v OFS='\t' 'NR == 1000 { $$4 = $$4 "x" } { print }' $$source/power/instances.tsv > $(POWER_SELFTEST)/garbled_row/power/instances.tsv; \
	  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.01; \
	    json.dump(report, open(sys.argv[2], "w"))' $$source/report.json $(POWER_SELFTEST)/short_total/report.json; \
	  awk '/^ sky130_fd_sc_hd__/ && !done { sub(/\(/, ""); done = 1 } { print }' $$source/layout/final.v > $(POWER_SELFTEST)/garbled_netlist/layout/final.v
	@echo "power-breakdown-selftest: dropped_rows has $$(( $$(wc -l < $(POWER_SELFTEST_RUN)/power/instances.tsv) - $$(wc -l < $(POWER_SELFTEST)/dropped_rows/power/instances.tsv) )) rows fewer"

	@# Run the bad copies, each of which must fail for its own reason
	@failed=0; \
	  for entry in $(POWER_SELFTEST_CASES); do \
	    name=$${entry%%:*}; pattern=$${entry#*:}; \
	    if python3 $(POWER_SCRIPT) $(POWER_SELFTEST)/$$name --out $(POWER_SELFTEST)/$$name.txt > $(POWER_SELFTEST)/$$name.log 2>&1; then \
	      echo "power-breakdown-selftest: FAIL, $$name passed"; failed=1; \
	    elif line=$$(grep -m1 "FAIL .*$$pattern" $(POWER_SELFTEST)/$$name.log); then \
	      echo "power-breakdown-selftest: $$name caught, $$line" | cut -c1-220; \
	    else echo "power-breakdown-selftest: FAIL, $$name failed for another reason"; tail -n 3 $(POWER_SELFTEST)/$$name.log; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ]
	@echo "power-breakdown-selftest: PASS, the good run passed and every bad copy failed"
