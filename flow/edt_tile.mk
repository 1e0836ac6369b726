# Tile flow

TILE := build/edt_tile
TILE_CORNERS := ss_100C_1v60 ff_n40C_1v95
TILE_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json 2>/dev/null || echo rtl/edt_pkg.sv $(filter-out rtl/edt_pkg.sv,$(wildcard rtl/*.sv)))
TILE_OWN_RTL := $(filter-out rtl/edt_lane.sv,$(TILE_RTL))
TILE_SETTINGS := flow/edt_tile/settings.tcl flow/edt_tile/views.tcl constraints/edt_tile_func.sdc constraints/edt_tile_shift.sdc

# SRAM views for the flow
# Run-time copies: the LEF gains antenna gate areas on its inputs, and the
# Liberty loses the 0.04 ns input slew limit, which the SDC replaces.
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TILE_SRAM_LEF := $(TILE)/views/$(SRAM).lef
TILE_SRAM_LIB := $(TILE)/views/$(SRAM)_TT_1p8V_25C.lib

# Lane abstract from the lane's flow, in the functional mode's views
# (the routed lane's, or the placed lane's in CI)
TILE_LANE_LEF ?= $(TILE_LANE_ABSTRACT)/edt_lane.lef
TILE_LANE_LIBS ?= $(foreach corner,$(CORNERS),$(corner) $(TILE_LANE_ABSTRACT)/edt_lane_func_$(corner).lib)
TILE_LANE_VIEWS := $(TILE_LANE_LEF) $(filter %.lib,$(TILE_LANE_LIBS))

# Every stage after the floorplan times the design with the lane's and the
# SRAM's views, so each stage's stamp holds them
TILE_STAGE_INPUTS = $(COMMON) $(TILE_SETTINGS) $(TILE_LANE_VIEWS) $(TILE_SRAM_LIB)

# Lane budget views: copies of the lane's views whose hold constraints are
# raised to the lane registers' mean clock arrival plus the 0.2 ns input
# budget of the lane's constraints, read by the repairs after the tree
TILE_BUDGET_LIBS = $(foreach corner,$(CORNERS),$(TILE)/views/edt_lane_budget_func_$(corner).lib)
TILE_BUDGET_LANE_LIBS = $(foreach corner,$(CORNERS),$(corner) $(TILE)/views/edt_lane_budget_func_$(corner).lib)

TILE_ENV := BUILD=$(TILE) FLOW_CORNERS="$(TILE_CORNERS)" TILE_SRAM_LEF=$(TILE_SRAM_LEF) TILE_SRAM_LIB=$(TILE_SRAM_LIB) \
  TILE_LANE_LEF=$(TILE_LANE_LEF) TILE_LANE_LIBS="$(TILE_LANE_LIBS)"

.PHONY: tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-cts tile-route tile-eco tile-fix tile-antenna tile-timing tile-final tile-arrivals tile-views tile-early tile-check-floorplan tile-check-floorplan-selftest clean-tile

# Run a tile stage into its log, and keep its time
define tile_stage
	@mkdir -p $(TILE)/logs
	@echo "tile $(1): started"
	@start=$$(date +%s); \
	  if ! $(2) > $(TILE)/logs/$(1).log 2>&1; then tail -40 $(TILE)/logs/$(1).log; echo "tile $(1): FAILED, see $(TILE)/logs/$(1).log"; exit 1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds" >> $(TILE)/logs/times.txt; \
	  echo "tile $(1): done in $$seconds s"
endef

$(TILE_SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(TILE_SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0\.04 *;' $< > $@

# Tile stages, each redone only when the content of its inputs changes
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-gpl: $(TILE)/4_gpl.odb
tile-place: $(TILE)/5_place.odb

# The lane enters synthesis as a black box with its RTL's ports, which are the
# abstract's, so that the top's netlist needs no lane run.
$(TILE)/stamps/synth: $(TILE_SRAM_LIB) FORCE
	@$(STAMP) $@ flow/synth.tcl flow/edt_tile/synth.tcl $(TILE_SRAM_LIB) $(TILE_RTL)

$(TILE)/1_synth.v: $(TILE)/stamps/synth
	$(call tile_stage,synth,SYNTH_TOP=edt_tile SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE)/reports SYNTH_PERIOD_PS=12000 \
	  SYNTH_FILES="$(TILE_OWN_RTL)" TILE_SRAM_LIB=$(TILE_SRAM_LIB) TILE_LANE_RTL="$(TILE_RTL)" \
	  $(YOSYS) -m slang -l $(TILE)/logs/synth.yosys.log -c flow/edt_tile/synth.tcl)

$(TILE)/stamps/floorplan: $(TILE)/1_synth.v $(TILE_SRAM_LEF) $(TILE_LANE_VIEWS) FORCE
	@$(STAMP) $@ $< $(COMMON) $(TILE_SETTINGS) flow/edt_tile/floorplan.tcl $(TILE_SRAM_LEF) $(TILE_SRAM_LIB) $(TILE_LANE_VIEWS)

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	$(call tile_stage,floorplan,$(TILE_ENV) $(OPENROAD) flow/edt_tile/floorplan.tcl)

$(TILE)/stamps/pdn: $(TILE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TILE_STAGE_INPUTS) flow/edt_tile/pdn.tcl

$(TILE)/3_pdn.odb: $(TILE)/stamps/pdn
	$(call tile_stage,pdn,$(TILE_ENV) $(OPENROAD) flow/edt_tile/pdn.tcl)

$(TILE)/stamps/gpl: $(TILE)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(TILE_STAGE_INPUTS) flow/edt_tile/global_place.tcl

$(TILE)/4_gpl.odb: $(TILE)/stamps/gpl
	$(call tile_stage,gpl,$(TILE_ENV) $(OPENROAD) flow/edt_tile/global_place.tcl)

$(TILE)/stamps/place: $(TILE)/4_gpl.odb FORCE
	@$(STAMP) $@ $< $(TILE_STAGE_INPUTS) flow/edt_tile/detail_place.tcl

$(TILE)/5_place.odb: $(TILE)/stamps/place
	$(call tile_stage,place,$(TILE_ENV) $(OPENROAD) flow/edt_tile/detail_place.tcl)

# Early sign-off on the synthesized netlist, which needs no lane run
tile-early: $(TILE)/1_synth.v $(TILE_SRAM_LEF) $(MASK_CHANGE)/patched
	@start=$$(date +%s); \
	  signoff run signoff/edt_tile.toml -j $(THREADS) --early $< --out build/signoff_early_tile && \
	  echo "tile-early: done in $$(( $$(date +%s) - start )) s"

tile-check-floorplan: $(TILE)/5_place.odb
	CHECK_DESIGN=edt_tile CHECK_ODB=$< CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep check_floorplan

tile-check-floorplan-selftest: $(TILE)/5_place.odb
	@mkdir -p build/flow_scratch/selftest
	BAD_ODB=build/flow_scratch/selftest/tile_bad.odb $(OPENROAD) scripts/make_bad_tile.tcl 2>&1 | grep make_bad_tile
	@if CHECK_DESIGN=edt_tile CHECK_ODB=build/flow_scratch/selftest/tile_bad.odb CHECK_STAGE=placed \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/flow_scratch/selftest/tile_check.log 2>&1; then \
	  cat build/flow_scratch/selftest/tile_check.log; echo "tile-check-floorplan-selftest: FAILED, the bad copy passed"; exit 1; fi
	@grep "FAIL" build/flow_scratch/selftest/tile_check.log
	@grep -q "FAIL chains: .*chain 0 runs from the scan_in\[0\] port into u_lane1/scan_in\[0\], not u_lane0/scan_in\[0\]" \
	    build/flow_scratch/selftest/tile_check.log || \
	  { echo "tile-check-floorplan-selftest: FAILED, chain 0 skipping lane 0 was not reported"; exit 1; }
	@grep -q "FAIL lane channels" build/flow_scratch/selftest/tile_check.log || \
	  { echo "tile-check-floorplan-selftest: FAILED, the wide channel was not reported"; exit 1; }
	@echo "tile-check-floorplan-selftest: PASS, the wide channel and the chain that skips lane 0 were caught"

clean-tile:
	rm -rf $(TILE)

# Clock tree, repaired at the slow and fast corners
TILE_BACKEND_THREADS := 10
TILE_BACKEND_ENV := $(TILE_ENV) FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" FLOW_THREADS=$(TILE_BACKEND_THREADS) \
  TILE_FLOW_SETTINGS=flow/edt_tile/settings.tcl
TILE_BACKEND_OPENROAD := openroad -threads $(TILE_BACKEND_THREADS) -no_init -exit

tile-cts: $(TILE)/6_cts.odb

$(TILE)/stamps/cts: $(TILE)/5_place.odb FORCE
	@$(STAMP) $@ $< $(TILE_STAGE_INPUTS) flow/edt_tile/cts.tcl flow/edt_tile/cts_regions.tcl

$(TILE)/6_cts.odb: $(TILE)/stamps/cts
	$(call tile_stage,cts,$(TILE_BACKEND_ENV) $(TILE_BACKEND_OPENROAD) flow/edt_tile/cts.tcl)

# Route in detail from a stage's guides, then up to two antenna rounds,
# each in a session of its own
define tile_route
	$(call tile_stage,$(3),$(TILE_BACKEND_ENV) ROUTE_FROM=$(1) ROUTE_TO=$(2) $(TILE_BACKEND_OPENROAD) flow/edt_tile/detail_route.tcl)
	$(call tile_stage,$(3)_antenna_1,$(TILE_BACKEND_ENV) ANTENNA_STAGE=$(2) $(TILE_BACKEND_OPENROAD) flow/edt_tile/antenna.tcl)
	$(call tile_stage,$(3)_antenna_2,$(TILE_BACKEND_ENV) ANTENNA_STAGE=$(2) $(TILE_BACKEND_OPENROAD) flow/edt_tile/antenna.tcl)
endef
TILE_ROUTE_SCRIPTS := flow/edt_tile/detail_route.tcl flow/edt_tile/antenna.tcl flow/edt_tile/routing.tcl

# Global route with repair and antenna repair on the guides, then the
# detailed route. The repair reads the lane budget views (below), so that
# the hold buffers for the lanes' input budget go in before routing.
tile-route: $(TILE)/7_route.odb

$(TILE)/stamps/route: $(TILE)/6_cts.odb $(TILE_BUDGET_LIBS) FORCE
	@$(STAMP) $@ $< $(TILE_BUDGET_LIBS) $(TILE_STAGE_INPUTS) flow/edt_tile/route.tcl $(TILE_ROUTE_SCRIPTS)

$(TILE)/7_route.odb: $(TILE)/stamps/route
	$(call tile_stage,grt,$(TILE_BACKEND_ENV) TILE_LANE_LIBS="$(TILE_BUDGET_LANE_LIBS)" $(TILE_BACKEND_OPENROAD) flow/edt_tile/route.tcl)
	$(call tile_route,7_grt,7_route,route)

# Repair on the routed tile's extracted wires at all three corners, since
# hold at tt can miss where ff passes. The regions are balanced again and
# rerouted first, so that the repair sees the chains on extracted wires.
# The lane's extraction script serves the tile too, since it reads only the
# database.
tile-eco: $(TILE)/7_eco.odb

define tile_extract
	$(call tile_stage,extract_$(1)_ss,BUILD=$(TILE) EXTRACT_STAGE=$(1) FLOW_CORNERS=ss_100C_1v60 $(TILE_BACKEND_OPENROAD) flow/edt_lane/extract.tcl)
	$(call tile_stage,extract_$(1)_tt,BUILD=$(TILE) EXTRACT_STAGE=$(1) FLOW_CORNERS=tt_025C_1v80 $(TILE_BACKEND_OPENROAD) flow/edt_lane/extract.tcl)
	$(call tile_stage,extract_$(1)_ff,BUILD=$(TILE) EXTRACT_STAGE=$(1) FLOW_CORNERS=ff_n40C_1v95 $(TILE_BACKEND_OPENROAD) flow/edt_lane/extract.tcl)
endef

$(TILE)/stamps/balance: $(TILE)/7_route.odb FORCE
	@$(STAMP) $@ $< $(TILE_STAGE_INPUTS) flow/edt_lane/extract.tcl flow/edt_tile/eco.tcl flow/edt_tile/cts_regions.tcl $(TILE_ROUTE_SCRIPTS)

$(TILE)/7_balance.odb: $(TILE)/stamps/balance
	$(call tile_extract,7_route)
	$(call tile_stage,balance,$(TILE_BACKEND_ENV) FLOW_CORNERS="$(CORNERS)" ECO_STEP=balance $(TILE_BACKEND_OPENROAD) flow/edt_tile/eco.tcl)
	$(call tile_route,7_balance_unrouted,7_balance,balance_route)

# The routed repairs time the lanes' inputs against their budget too
$(TILE)/views/edt_lane_budget_func_%.lib: $(TILE_LANE_ABSTRACT)/edt_lane_func_%.lib scripts/lane_budget_view.py
	@mkdir -p $(@D)
	python3 scripts/lane_budget_view.py $< $@ --budget 0.2

# A repair step on a routed stage's extracted wires with the lane budget
# views, then the detailed route of what it changed: the step, the stage
# read, the stage written
TILE_ECO_INPUTS = $(TILE_BUDGET_LIBS) $(TILE_STAGE_INPUTS) flow/edt_lane/extract.tcl flow/edt_tile/eco.tcl flow/edt_tile/cts_regions.tcl $(TILE_ROUTE_SCRIPTS)
define tile_eco
	$(call tile_extract,$(2))
	$(call tile_stage,$(1),$(TILE_BACKEND_ENV) FLOW_CORNERS="$(CORNERS)" ECO_STEP=$(1) \
	  TILE_LANE_LIBS="$(TILE_BUDGET_LANE_LIBS)" \
	  $(TILE_BACKEND_OPENROAD) flow/edt_tile/eco.tcl)
	$(call tile_route,$(3)_unrouted,$(3),$(1)_route)
endef

$(TILE)/stamps/eco: $(TILE)/7_balance.odb $(TILE_BUDGET_LIBS) FORCE
	@$(STAMP) $@ $< $(TILE_ECO_INPUTS)

$(TILE)/7_eco.odb: $(TILE)/stamps/eco
	$(call tile_eco,repair,7_balance,7_eco)

# Fix what the last reroute left over the slew and capacitance limits, on
# the extracted wires of the repaired tile
tile-fix: $(TILE)/7_fix.odb

$(TILE)/stamps/fix: $(TILE)/7_eco.odb $(TILE_BUDGET_LIBS) FORCE
	@$(STAMP) $@ $< $(TILE_ECO_INPUTS)

$(TILE)/7_fix.odb: $(TILE)/stamps/fix
	$(call tile_eco,fix,7_eco,7_fix)

# Antenna rounds on a routed stage's GDS, with the lane's and the SRAM's
# layouts: the step, the stage read, the stage written
TILE_ANTENNA_INPUTS = $(TILE_LANE)/8_final.gds $(TILE_SRAM_LEF) $(TILE_STAGE_INPUTS) $(ANTENNA_SCRIPTS)
define tile_gds_antenna
	$(call tile_stage,$(1),$(TILE_BACKEND_ENV) ANTENNA_NO_PADDING=1 python3 flow/common/antenna_rounds.py --build $(TILE) \
	  --from $(2) --to $(3) --settings "flow/edt_tile/settings.tcl flow/edt_tile/views.tcl" \
	  --threads $(TILE_BACKEND_THREADS) --lef $(TILE_LANE_LEF) --lef $(TILE_SRAM_LEF) \
	  --macro $(TILE_LANE)/8_final.gds --macro $(SRAM_KIT)/gds/$(SRAM).gds)
endef

tile-antenna: $(TILE)/7_antenna.odb

$(TILE)/stamps/antenna: $(TILE)/7_fix.odb $(TILE_LANE)/8_final.gds FORCE
	@$(STAMP) $@ $< $(TILE_ANTENNA_INPUTS)

$(TILE)/7_antenna.odb: $(TILE)/stamps/antenna
	$(call tile_gds_antenna,antenna,7_fix,7_antenna)

# Repair setup and hold on the extracted wires after the antenna rounds, the
# last step that changes the routed tile, route what the repair changed, and
# run the antenna rounds on that stage's GDS again
tile-timing: $(TILE)/7_timing_antenna.odb

$(TILE)/stamps/timing: $(TILE)/7_antenna.odb $(TILE_BUDGET_LIBS) FORCE
	@$(STAMP) $@ $< $(TILE_ECO_INPUTS)

$(TILE)/7_timing.odb: $(TILE)/stamps/timing
	$(call tile_eco,timing,7_antenna,7_timing)

$(TILE)/stamps/timing_antenna: $(TILE)/7_timing.odb $(TILE_LANE)/8_final.gds FORCE
	@$(STAMP) $@ $< $(TILE_ANTENNA_INPUTS)

$(TILE)/7_timing_antenna.odb: $(TILE)/stamps/timing_antenna
	$(call tile_gds_antenna,timing_antenna,7_timing,7_timing_antenna)

# Fill, final database and GDS with the lane's and the SRAM's layouts
TILE_FINISH_FROM := 7_timing_antenna
tile-final: $(TILE)/8_final.gds

$(TILE)/stamps/final: $(TILE)/$(TILE_FINISH_FROM).odb FORCE
	@$(STAMP) $@ $< $(TILE_STAGE_INPUTS) flow/edt_tile/finish.tcl

$(TILE)/8_final.odb: $(TILE)/stamps/final
	$(call tile_stage,final,$(TILE_BACKEND_ENV) FINISH_FROM=$(TILE_FINISH_FROM) $(TILE_BACKEND_OPENROAD) flow/edt_tile/finish.tcl)

$(TILE)/stamps/gds: $(TILE)/8_final.odb $(TILE_LANE)/8_final.gds $(TILE_LANE_LEF) $(TILE_SRAM_LEF) FORCE
	@$(STAMP) $@ $(TILE)/8_final.def $(TILE_LANE)/8_final.gds $(TILE_LANE_LEF) $(TILE_SRAM_LEF) flow/common/stream_gds.py

$(TILE)/8_final.gds: $(TILE)/stamps/gds
	$(call tile_stage,gds,python3 flow/common/stream_gds.py $(TILE)/8_final.def $@ $(TILE)/8_final.lyt \
	  --lef $(TILE_LANE_LEF) --lef $(TILE_SRAM_LEF) --macro $(TILE_LANE)/8_final.gds --macro $(SRAM_KIT)/gds/$(SRAM).gds)

# Mean clock arrival of each region of the final tile against the lanes'
# registers, on the extracted wires at every corner
tile-arrivals: $(TILE)/reports/8_final_arrivals.txt

$(TILE)/reports/8_final_arrivals.txt: $(TILE)/8_final.odb $(TILE_SPEFS) flow/edt_tile/arrivals.tcl flow/edt_tile/cts_regions.tcl
	$(call tile_stage,arrivals,$(TILE_ENV) FLOW_CORNERS="$(CORNERS)" $(OPENROAD) flow/edt_tile/arrivals.tcl)
	grep "^arrival" $(TILE)/logs/arrivals.log > $@
	cat $@

# Hand-off views of the final tile: LEF, netlist, SPEF and a Liberty view per
# mode and corner, each view written in a session with one corner loaded
TILE_HANDOFF := $(TILE)/handoff
TILE_SPEFS := $(foreach corner,$(CORNERS),$(TILE)/8_final_$(corner).spef)
TILE_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(TILE_HANDOFF)/edt_tile_$(mode)_$(corner).lib))
tile-views: $(TILE_HANDOFF)/edt_tile.lef $(TILE_SPEFS) $(TILE_VIEWS)

define tile_spef_rule
$(TILE)/8_final_$(1).spef: $(TILE)/8_final.odb
	$$(call tile_stage,extract_final_$(1),BUILD=$(TILE) EXTRACT_STAGE=8_final FLOW_CORNERS=$(1) $(OPENROAD) flow/edt_lane/extract.tcl)
endef
$(foreach corner,$(CORNERS),$(eval $(call tile_spef_rule,$(corner))))

$(TILE_HANDOFF)/edt_tile.lef: $(TILE)/8_final.odb flow/edt_tile/abstract.tcl
	$(call tile_stage,handoff_lef,$(TILE_ENV) VIEW=lef $(OPENROAD) flow/edt_tile/abstract.tcl)

define tile_view_rule
$(TILE_HANDOFF)/edt_tile_$(1)_$(2).lib: $(TILE)/8_final_$(2).spef flow/edt_tile/abstract.tcl
	$$(call tile_stage,handoff_$(1)_$(2),$(TILE_ENV) FLOW_CORNERS=$(2) TILE_LANE_LIBS="$(2) $(TILE_LANE_ABSTRACT)/edt_lane_func_$(2).lib" \
	  VIEW=lib VIEW_MODE=$(1) $(OPENROAD) flow/edt_tile/abstract.tcl)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call tile_view_rule,$(mode),$(corner)))))
