# Release 2.0 tile: a new layout of release 1.1's tile

# The top's RTL is release 1.1's, so synthesis, floorplan, grid and global
# placement run the released scripts on this build folder. Spares, detailed
# placement, clock tree and global route are 2.0's own. The lanes are the
# release 2.0 lane, read through its routed abstract.
TILE2 := build/edt_tile_2
TILE2_LANE := build/edt_lane_2
TILE2_LANE_ABSTRACT ?= $(TILE2_LANE)/abstract_8_final
TILE2_THREADS := 6
TILE2_OPENROAD := openroad -threads $(TILE2_THREADS) -no_init -exit
TILE2_CORNERS := ss_100C_1v60 ff_n40C_1v95
TILE2_SETTINGS := $(TILE_SETTINGS) flow/edt_tile_2/settings.tcl constraints/edt_tile_clock_2.sdc

# SRAM views for the flow, made as release 1.1's
TILE2_SRAM_LEF := $(TILE2)/views/$(SRAM).lef
TILE2_SRAM_LIB := $(TILE2)/views/$(SRAM)_TT_1p8V_25C.lib

# Lane views, in the functional mode. They are named as files only, never
# as the lane's targets, so that no tile stage can start a lane build.
TILE2_LANE_LEF := $(TILE2_LANE_ABSTRACT)/edt_lane.lef
TILE2_LANE_LIBS := $(foreach corner,$(CORNERS),$(corner) $(TILE2_LANE_ABSTRACT)/edt_lane_func_$(corner).lib)
TILE2_LANE_VIEWS := $(TILE2_LANE_LEF) $(filter %.lib,$(TILE2_LANE_LIBS))

TILE2_STAGE_INPUTS = $(COMMON) $(TILE_SETTINGS) $(TILE2_LANE_VIEWS) $(TILE2_SRAM_LIB)
TILE2_OWN_INPUTS = $(COMMON) $(TILE2_SETTINGS) $(TILE2_LANE_VIEWS) $(TILE2_SRAM_LIB)

TILE2_ENV := BUILD=$(TILE2) FLOW_CORNERS="$(TILE2_CORNERS)" FLOW_THREADS=$(TILE2_THREADS) TILE_FLOW_SETTINGS=flow/edt_tile_2/settings.tcl \
  TILE_SRAM_LEF=$(TILE2_SRAM_LEF) TILE_SRAM_LIB=$(TILE2_SRAM_LIB) \
  TILE_LANE_LEF=$(TILE2_LANE_LEF) TILE_LANE_LIBS="$(TILE2_LANE_LIBS)"

.PHONY: tile2-synth tile2-floorplan tile2-pdn tile2-gpl tile2-spares tile2-place tile2-cts tile2-grt tile2-power clean-tile2 \
  tile2-route tile2-eco tile2-fix tile2-final tile2-views tile2-arrivals tile2-signoff

tile2-synth: $(TILE2)/1_synth.v
tile2-floorplan: $(TILE2)/2_floorplan.odb
tile2-pdn: $(TILE2)/3_pdn.odb
tile2-gpl: $(TILE2)/4_gpl.odb
tile2-spares: $(TILE2)/4_spares.odb
tile2-place: $(TILE2)/5_place.odb
tile2-cts: $(TILE2)/6_cts.odb
tile2-grt: $(TILE2)/7_grt.odb

# Run a stage into its log, and keep its time
define tile2_stage
	@mkdir -p $(TILE2)/logs
	@echo "tile2 $(1): started"
	@start=$$(date +%s); \
	  if ! $(2) > $(TILE2)/logs/$(1).log 2>&1; then tail -40 $(TILE2)/logs/$(1).log; echo "tile2 $(1): FAILED, see $(TILE2)/logs/$(1).log"; exit 1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds" >> $(TILE2)/logs/times.txt; \
	  echo "tile2 $(1): done in $$seconds s"
endef

# Stop when the lane's abstract is not written yet
define tile2_lane_views
	@for view in $(TILE2_LANE_VIEWS); do \
	  test -f $$view || { echo "tile2: $$view is missing, route the release 2.0 lane and write its abstract first"; exit 1; }; \
	done
endef

$(TILE2_SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(TILE2_SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0\.04 *;' $< > $@

# Synthesis of the top with the lane as a black box, as in release 1.1
$(TILE2)/stamps/synth: $(TILE2_SRAM_LIB) FORCE
	@$(STAMP) $@ flow/synth.tcl flow/edt_tile/synth.tcl $(TILE2_SRAM_LIB) $(TILE_RTL)

$(TILE2)/1_synth.v: $(TILE2)/stamps/synth
	$(call tile2_stage,synth,SYNTH_TOP=edt_tile SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE2)/reports SYNTH_PERIOD_PS=12000 \
	  SYNTH_FILES="$(TILE_OWN_RTL)" TILE_SRAM_LIB=$(TILE2_SRAM_LIB) TILE_LANE_RTL="$(TILE_RTL)" \
	  $(YOSYS) -m slang -l $(TILE2)/logs/synth.yosys.log -c flow/edt_tile/synth.tcl)

# Floorplan, grid and global placement on the released scripts
$(TILE2)/stamps/floorplan: $(TILE2)/1_synth.v $(TILE2_SRAM_LEF) FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(COMMON) $(TILE_SETTINGS) flow/edt_tile/floorplan.tcl $(TILE2_SRAM_LEF) $(TILE2_SRAM_LIB) $(TILE2_LANE_VIEWS)

$(TILE2)/2_floorplan.odb: $(TILE2)/stamps/floorplan
	$(call tile2_stage,floorplan,$(TILE2_ENV) $(TILE2_OPENROAD) flow/edt_tile/floorplan.tcl)

$(TILE2)/stamps/pdn: $(TILE2)/2_floorplan.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_STAGE_INPUTS) flow/edt_tile/pdn.tcl

$(TILE2)/3_pdn.odb: $(TILE2)/stamps/pdn
	$(call tile2_stage,pdn,$(TILE2_ENV) $(TILE2_OPENROAD) flow/edt_tile/pdn.tcl)

$(TILE2)/stamps/gpl: $(TILE2)/3_pdn.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_STAGE_INPUTS) flow/edt_tile/global_place.tcl

$(TILE2)/4_gpl.odb: $(TILE2)/stamps/gpl
	$(call tile2_stage,gpl,$(TILE2_ENV) $(TILE2_OPENROAD) flow/edt_tile/global_place.tcl)

# Spare kits of the top, then detailed placement
$(TILE2)/stamps/spares: $(TILE2)/4_gpl.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_OWN_INPUTS) flow/edt_tile_2/spares.tcl

$(TILE2)/4_spares.odb: $(TILE2)/stamps/spares
	$(call tile2_stage,spares,$(TILE2_ENV) $(TILE2_OPENROAD) flow/edt_tile_2/spares.tcl)

$(TILE2)/stamps/place: $(TILE2)/4_spares.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_OWN_INPUTS) flow/edt_tile_2/detail_place.tcl

$(TILE2)/5_place.odb: $(TILE2)/stamps/place
	$(call tile2_stage,place,$(TILE2_ENV) $(TILE2_OPENROAD) flow/edt_tile_2/detail_place.tcl)

# Clock trees by region, repaired at ss and ff
$(TILE2)/stamps/cts: $(TILE2)/5_place.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_OWN_INPUTS) flow/edt_tile_2/cts.tcl flow/edt_tile_2/clock_tree.tcl flow/edt_tile/cts_regions.tcl

$(TILE2)/6_cts.odb: $(TILE2)/stamps/cts
	$(call tile2_stage,cts,$(TILE2_ENV) $(TILE2_OPENROAD) flow/edt_tile_2/cts.tcl)

# Lane views for the hold repairs, with each input's hold raised to the lane
# registers' arrival plus the lane's 0.2 ns input budget. They are made
# from the lane's views as files, never as the lane's targets.
TILE2_BUDGET_LIBS := $(foreach corner,$(CORNERS),$(TILE2)/views/edt_lane_budget_func_$(corner).lib)
TILE2_BUDGET_LANE_LIBS := $(foreach corner,$(CORNERS),$(corner) $(TILE2)/views/edt_lane_budget_func_$(corner).lib)

$(TILE2)/stamps/budget: FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $(filter %.lib,$(TILE2_LANE_LIBS)) scripts/lane_budget_view.py

$(TILE2_BUDGET_LIBS): $(TILE2)/stamps/budget
	@mkdir -p $(@D)
	python3 scripts/lane_budget_view.py $(TILE2_LANE_ABSTRACT)/edt_lane_func_$(patsubst $(TILE2)/views/edt_lane_budget_func_%.lib,%,$@).lib $@ --budget 0.2

# Global route with repair. The hold repair reads the lane budget views
# above, so that the buffers for the lanes' input budget are placed before
# the detailed route.
$(TILE2)/stamps/grt: $(TILE2)/6_cts.odb $(TILE2_BUDGET_LIBS) FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_BUDGET_LIBS) $(TILE2_OWN_INPUTS) flow/edt_tile_2/global_route.tcl flow/edt_tile_2/clock_tree.tcl flow/edt_tile/cts_regions.tcl

$(TILE2)/7_grt.odb: $(TILE2)/stamps/grt
	$(call tile2_stage,grt,$(TILE2_ENV) TILE_LANE_LIBS="$(TILE2_BUDGET_LANE_LIBS)" $(TILE2_OPENROAD) flow/edt_tile_2/global_route.tcl)

# Detailed route of a database into another, then up to two rounds of
# antenna repair, each in a session of its own: the source, the target
# and the log's name
define tile2_route
	$(call tile2_stage,$(3),$(TILE2_ENV) ROUTE_FROM=$(1) ROUTE_TO=$(2) $(TILE2_OPENROAD) flow/edt_tile/detail_route.tcl)
	$(call tile2_stage,$(3)_antenna_1,$(TILE2_ENV) ANTENNA_STAGE=$(2) $(TILE2_OPENROAD) flow/edt_tile/antenna.tcl)
	$(call tile2_stage,$(3)_antenna_2,$(TILE2_ENV) ANTENNA_STAGE=$(2) $(TILE2_OPENROAD) flow/edt_tile/antenna.tcl)
endef
TILE2_ROUTE_SCRIPTS := flow/edt_tile/detail_route.tcl flow/edt_tile/antenna.tcl flow/edt_tile/routing.tcl

tile2-route: $(TILE2)/7_route.odb

$(TILE2)/stamps/route: $(TILE2)/7_grt.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_OWN_INPUTS) $(TILE2_ROUTE_SCRIPTS)

$(TILE2)/7_route.odb: $(TILE2)/stamps/route
	$(call tile2_route,7_grt,7_route,route)

# Extract a stage at each corner, each in a session of its own, with the
# released lane's script, which reads only the database
define tile2_extract
	$(call tile2_stage,extract_$(1)_ss,BUILD=$(TILE2) EXTRACT_STAGE=$(1) FLOW_CORNERS=ss_100C_1v60 $(TILE2_OPENROAD) flow/edt_lane/extract.tcl)
	$(call tile2_stage,extract_$(1)_tt,BUILD=$(TILE2) EXTRACT_STAGE=$(1) FLOW_CORNERS=tt_025C_1v80 $(TILE2_OPENROAD) flow/edt_lane/extract.tcl)
	$(call tile2_stage,extract_$(1)_ff,BUILD=$(TILE2) EXTRACT_STAGE=$(1) FLOW_CORNERS=ff_n40C_1v95 $(TILE2_OPENROAD) flow/edt_lane/extract.tcl)
endef

# Routed repair at all three corners, as in release 1.1: the regions are
# balanced again on the routed tile's extracted wires, then setup and hold
# are repaired on the rerouted tile's, then a last fix
TILE2_ECO_INPUTS = $(TILE2_OWN_INPUTS) flow/edt_lane/extract.tcl flow/edt_tile_2/eco.tcl flow/edt_tile_2/clock_tree.tcl \
  $(TILE2_ROUTE_SCRIPTS) flow/edt_tile/cts_regions.tcl
tile2-eco: $(TILE2)/7_eco.odb
tile2-fix: $(TILE2)/7_fix.odb

$(TILE2)/stamps/balance: $(TILE2)/7_route.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_ECO_INPUTS)

$(TILE2)/7_balance.odb: $(TILE2)/stamps/balance
	$(call tile2_extract,7_route)
	$(call tile2_stage,balance,$(TILE2_ENV) FLOW_CORNERS="$(CORNERS)" ECO_STEP=balance $(TILE2_OPENROAD) flow/edt_tile_2/eco.tcl)
	$(call tile2_route,7_balance_unrouted,7_balance,balance_route)

$(TILE2)/stamps/eco: $(TILE2)/7_balance.odb $(TILE2_BUDGET_LIBS) FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_BUDGET_LIBS) $(TILE2_ECO_INPUTS)

$(TILE2)/7_eco.odb: $(TILE2)/stamps/eco
	$(call tile2_extract,7_balance)
	$(call tile2_stage,repair,$(TILE2_ENV) FLOW_CORNERS="$(CORNERS)" ECO_STEP=repair TILE_LANE_LIBS="$(TILE2_BUDGET_LANE_LIBS)" \
	  $(TILE2_OPENROAD) flow/edt_tile_2/eco.tcl)
	$(call tile2_route,7_eco_unrouted,7_eco,repair_route)

$(TILE2)/stamps/fix: $(TILE2)/7_eco.odb $(TILE2_BUDGET_LIBS) FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_BUDGET_LIBS) $(TILE2_ECO_INPUTS)

$(TILE2)/7_fix.odb: $(TILE2)/stamps/fix
	$(call tile2_extract,7_eco)
	$(call tile2_stage,fix,$(TILE2_ENV) FLOW_CORNERS="$(CORNERS)" ECO_STEP=fix TILE_LANE_LIBS="$(TILE2_BUDGET_LANE_LIBS)" \
	  $(TILE2_OPENROAD) flow/edt_tile_2/eco.tcl)
	$(call tile2_route,7_fix_unrouted,7_fix,fix_route)

# Fill and the final database, on the released script
tile2-final: $(TILE2)/8_final.gds

$(TILE2)/stamps/final: $(TILE2)/7_fix.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_STAGE_INPUTS) flow/edt_tile/finish.tcl

$(TILE2)/8_final.odb: $(TILE2)/stamps/final
	$(call tile2_stage,final,$(TILE2_ENV) FINISH_FROM=7_fix $(TILE2_OPENROAD) flow/edt_tile/finish.tcl)

# GDS with the lane's and the SRAM's layouts. The lane's layout is hashed
# as a file too, never named as a target.
TILE2_LANE_GDS ?= $(TILE2_LANE)/8_final.gds

$(TILE2)/stamps/gds: $(TILE2)/8_final.odb FORCE
	$(tile2_lane_views)
	@test -f $(TILE2_LANE_GDS) || { echo "tile2: $(TILE2_LANE_GDS) is missing, stream the release 2.0 lane first"; exit 1; }
	@$(STAMP) $@ $(TILE2)/8_final.def $(TILE2_LANE_GDS) $(TILE2_LANE_LEF) $(TILE2_SRAM_LEF) flow/common/stream_gds.py

$(TILE2)/8_final.gds: $(TILE2)/stamps/gds
	$(call tile2_stage,gds,python3 flow/common/stream_gds.py $(TILE2)/8_final.def $@ $(TILE2)/8_final.lyt \
	  --lef $(TILE2_LANE_LEF) --lef $(TILE2_SRAM_LEF) --macro $(TILE2_LANE_GDS) --macro $(SRAM_KIT)/gds/$(SRAM).gds)

# Hand-off views of the final tile: SPEF at each corner, the LEF and
# netlist, and a Liberty view per mode and corner, each written in a
# session with its one corner loaded
TILE2_HANDOFF := $(TILE2)/handoff
TILE2_SPEFS := $(foreach corner,$(CORNERS),$(TILE2)/8_final_$(corner).spef)
TILE2_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(TILE2_HANDOFF)/edt_tile_$(mode)_$(corner).lib))
tile2-views: $(TILE2)/8_final.gds $(TILE2_SPEFS) $(TILE2_HANDOFF)/edt_tile.lef $(TILE2_VIEWS)

define tile2_spef_rule
$(TILE2)/stamps/spef_$(1): $(TILE2)/8_final.odb FORCE
	@$$(STAMP) $$@ $$< flow/edt_lane/extract.tcl

$(TILE2)/8_final_$(1).spef: $(TILE2)/stamps/spef_$(1)
	$$(call tile2_stage,extract_final_$(1),BUILD=$(TILE2) EXTRACT_STAGE=8_final FLOW_CORNERS=$(1) $(TILE2_OPENROAD) flow/edt_lane/extract.tcl)
endef
$(foreach corner,$(CORNERS),$(eval $(call tile2_spef_rule,$(corner))))

$(TILE2)/stamps/handoff_lef: $(TILE2)/8_final.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_STAGE_INPUTS) flow/edt_tile/abstract.tcl

$(TILE2_HANDOFF)/edt_tile.lef: $(TILE2)/stamps/handoff_lef
	$(call tile2_stage,handoff_lef,$(TILE2_ENV) VIEW=lef $(TILE2_OPENROAD) flow/edt_tile/abstract.tcl)

define tile2_view_rule
$(TILE2)/stamps/handoff_$(1)_$(2): $(TILE2)/8_final_$(2).spef FORCE
	$$(tile2_lane_views)
	@$$(STAMP) $$@ $$< $(TILE2)/8_final.odb $$(TILE2_STAGE_INPUTS) flow/edt_tile/abstract.tcl

$(TILE2_HANDOFF)/edt_tile_$(1)_$(2).lib: $(TILE2)/stamps/handoff_$(1)_$(2)
	$$(call tile2_stage,handoff_$(1)_$(2),$(TILE2_ENV) FLOW_CORNERS=$(2) TILE_LANE_LIBS="$(2) $(TILE2_LANE_ABSTRACT)/edt_lane_func_$(2).lib" \
	  VIEW=lib VIEW_MODE=$(1) $(TILE2_OPENROAD) flow/edt_tile/abstract.tcl)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call tile2_view_rule,$(mode),$(corner)))))

# Mean clock arrival of each region against the lanes' registers, and the
# top's register spread, on the final tile's extracted wires
tile2-arrivals: $(TILE2)/8_final.odb $(TILE2_SPEFS) flow/edt_tile_2/arrivals.tcl
	$(call tile2_stage,arrivals,$(TILE2_ENV) FLOW_CORNERS="$(CORNERS)" $(TILE2_OPENROAD) flow/edt_tile_2/arrivals.tcl)
	@grep -E "^(arrival|spread)" $(TILE2)/logs/arrivals.log

# Sign-off of the final tile, with the lane's own views and sign-off run.
# It is never run on a private copy of the lane's views.
tile2-signoff: tile2-views
	@if [ "$(TILE2_LANE_ABSTRACT)" != "$(TILE2_LANE)/abstract_8_final" ] || [ "$(TILE2_LANE_GDS)" != "$(TILE2_LANE)/8_final.gds" ]; then \
	  echo "tile2-signoff: the tile was built on $(TILE2_LANE_ABSTRACT), not the lane's own views"; exit 1; fi
	@start=$$(date +%s); status=0; \
	  signoff run signoff/edt_tile_2.toml -j $(TILE2_THREADS) || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "signoff $$seconds" >> $(TILE2)/logs/times.txt; \
	  echo "tile2-signoff: done in $$seconds s, exit $$status"; \
	  exit $$status

clean-tile2:
	rm -rf $(TILE2)

# Power at tt with the default activity, on a stage's placement estimates
TILE2_POWER_STAGE ?= 7_grt
tile2-power: $(TILE2)/$(TILE2_POWER_STAGE).odb flow/edt_tile_2/power.tcl
	$(call tile2_stage,power_$(TILE2_POWER_STAGE),$(TILE2_ENV) FLOW_CORNERS=tt_025C_1v80 POWER_STAGE=$(TILE2_POWER_STAGE) \
	  $(TILE2_OPENROAD) flow/edt_tile_2/power.tcl)
	@grep "^power:" $(TILE2)/logs/power_$(TILE2_POWER_STAGE).log
