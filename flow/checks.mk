# Scan and reset checks

CHECKS := build/checks

.PHONY: check-scan-lane check-scan-tile check-four-state check-scan-selftest check-four-state-selftest

# Scan shift through every chain of the placed netlists
check-scan-lane: $(LANE)/5_place.odb
	python3 scripts/check_scan.py lane --lane-odb $(LANE)/5_place.odb --work $(CHECKS)/scan_lane

check-scan-tile: $(LANE)/5_place.odb $(TILE)/5_place.odb
	python3 scripts/check_scan.py tile --lane-odb $(LANE)/5_place.odb --tile-odb $(TILE)/5_place.odb --work $(CHECKS)/scan_tile

# Unknown control outputs after reset, in the RTL and the synthesized netlists
check-four-state: $(TILE)/1_synth.v $(LANE)/1_synth.v
	python3 scripts/check_four_state.py --designs rtl,synth --work $(CHECKS)/four_state

# Self-tests on bad copies: a lane flop's SCE tied low must fail in the shift,
# a lane flop's SCD tied low must break the trace, and the RTL without the
# reset of the merger's open rows must show an unknown end of row.
check-scan-selftest: $(LANE)/5_place.odb
	@mkdir -p $(CHECKS)/scan_selftest
	@if python3 scripts/check_scan.py lane --tie SCE --work $(CHECKS)/scan_selftest > $(CHECKS)/scan_selftest/sce.log 2>&1; then \
	  cat $(CHECKS)/scan_selftest/sce.log; echo "check-scan-selftest: FAIL, the copy with SCE tied passed"; exit 1; fi
	@grep -E "mismatches|FAIL" $(CHECKS)/scan_selftest/sce.log | grep -v " 0 mismatches"
	@grep -q "FAIL lane chains did not shift bit for bit" $(CHECKS)/scan_selftest/sce.log || \
	  { echo "check-scan-selftest: FAIL, the copy with SCE tied failed for another reason"; exit 1; }
	@if python3 scripts/check_scan.py lane --tie SCD --work $(CHECKS)/scan_selftest > $(CHECKS)/scan_selftest/scd.log 2>&1; then \
	  cat $(CHECKS)/scan_selftest/scd.log; echo "check-scan-selftest: FAIL, the copy with SCD tied passed"; exit 1; fi
	@grep "FAIL" $(CHECKS)/scan_selftest/scd.log
	@grep -q "FAIL chain 0 breaks" $(CHECKS)/scan_selftest/scd.log || \
	  { echo "check-scan-selftest: FAIL, the copy with SCD tied failed for another reason"; exit 1; }
	@echo "check-scan-selftest: PASS, both bad copies were caught"

check-four-state-selftest:
	@mkdir -p $(CHECKS)/four_state_selftest
	@if python3 scripts/check_four_state.py --designs rtl --drop-reset --work $(CHECKS)/four_state_selftest \
	    > $(CHECKS)/four_state_selftest/check.log 2>&1; then \
	  cat $(CHECKS)/four_state_selftest/check.log; echo "check-four-state-selftest: FAIL, the copy without the reset passed"; exit 1; fi
	@grep -E "evt_end_of_row x|FAIL" $(CHECKS)/four_state_selftest/check.log | head -4
	@grep -q "evt_end_of_row x" $(CHECKS)/four_state_selftest/check.log || \
	  { echo "check-four-state-selftest: FAIL, the copy failed for another reason"; exit 1; }
	@echo "check-four-state-selftest: PASS, the removed reset was caught"
