# Release 2.0 tile: a new layout of release 1.1's tile

# The top's RTL is release 1.1's, so synthesis, floorplan, grid and global
# placement run the released scripts on this build folder. Spares, detailed
# placement, clock tree and global route are 2.0's own. The lanes are the
# release 2.0 lane, read through its routed abstract.
TILE2 := build/edt_tile_2
TILE2_LANE := build/edt_lane_2
TILE2_LANE_ABSTRACT := $(TILE2_LANE)/abstract_8_final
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

TILE2_ENV := BUILD=$(TILE2) FLOW_CORNERS="$(TILE2_CORNERS)" FLOW_THREADS=$(TILE2_THREADS) \
  TILE_SRAM_LEF=$(TILE2_SRAM_LEF) TILE_SRAM_LIB=$(TILE2_SRAM_LIB) \
  TILE_LANE_LEF=$(TILE2_LANE_LEF) TILE_LANE_LIBS="$(TILE2_LANE_LIBS)"

.PHONY: tile2-synth tile2-floorplan tile2-pdn tile2-gpl tile2-spares tile2-place tile2-cts tile2-grt tile2-power clean-tile2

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

# Global route with repair
$(TILE2)/stamps/grt: $(TILE2)/6_cts.odb FORCE
	$(tile2_lane_views)
	@$(STAMP) $@ $< $(TILE2_OWN_INPUTS) flow/edt_tile_2/global_route.tcl flow/edt_tile_2/clock_tree.tcl flow/edt_tile/cts_regions.tcl

$(TILE2)/7_grt.odb: $(TILE2)/stamps/grt
	$(call tile2_stage,grt,$(TILE2_ENV) $(TILE2_OPENROAD) flow/edt_tile_2/global_route.tcl)

clean-tile2:
	rm -rf $(TILE2)

# Power at tt with the default activity, on a stage's placement estimates
TILE2_POWER_STAGE ?= 7_grt
tile2-power: $(TILE2)/$(TILE2_POWER_STAGE).odb flow/edt_tile_2/power.tcl
	$(call tile2_stage,power_$(TILE2_POWER_STAGE),$(TILE2_ENV) FLOW_CORNERS=tt_025C_1v80 POWER_STAGE=$(TILE2_POWER_STAGE) \
	  $(TILE2_OPENROAD) flow/edt_tile_2/power.tcl)
	@grep "^power:" $(TILE2)/logs/power_$(TILE2_POWER_STAGE).log
