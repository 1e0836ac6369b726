# Release 2.0 lane: a new layout of release 1.1's function

# The netlist is the lane mask's reference synthesis (the frozen RTL with
# the class-three and lane mask patches). Floorplan, grid, placement,
# finish, extraction and views reuse the released lane's scripts on this
# build folder; spares, clock tree, routing and routed repair are 2.0's own.
LANE2 := build/edt_lane_2
LANE2_ABSTRACT := $(LANE2)/abstract_8_final
LANE2_THREADS := 6
LANE2_OPENROAD := FLOW_THREADS=$(LANE2_THREADS) openroad -threads $(LANE2_THREADS) -no_init -exit
LANE2_SETTINGS := $(LANE_SETTINGS) flow/edt_lane_2/settings.tcl constraints/edt_lane_clock_2.sdc
LANE2_SPEFS := $(foreach corner,$(CORNERS),$(LANE2)/8_final_$(corner).spef)
LANE2_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(LANE2_ABSTRACT)/edt_lane_$(mode)_$(corner).lib))

.PHONY: lane2-floorplan lane2-place lane2-cts lane2-grt lane2-route lane2-repair lane2-eco lane2-final lane2-spef lane2-abstract \
  lane2-views lane2-signoff

lane2-floorplan: $(LANE2)/2_floorplan.odb
lane2-place: $(LANE2)/5_place.odb
lane2-cts: $(LANE2)/6_cts.odb
lane2-grt: $(LANE2)/7_grt.odb
lane2-route: $(LANE2)/7_route.odb
lane2-repair: $(LANE2)/7_repair.odb
lane2-eco: $(LANE2)/7_eco.odb
lane2-final: $(LANE2)/8_final.gds
lane2-spef: $(LANE2_SPEFS)
lane2-abstract: $(LANE2_ABSTRACT)/edt_lane.lef $(LANE2_VIEWS)
lane2-views: lane2-final lane2-spef lane2-abstract

# Run a stage into its log, and keep its time
define lane2_stage
	@mkdir -p $(LANE2)/logs
	@echo "lane2 $(1): started"
	@start=$$(date +%s); \
	  if ! $(2) > $(LANE2)/logs/$(1).log 2>&1; then tail -40 $(LANE2)/logs/$(1).log; echo "lane2 $(1): FAILED, see $(LANE2)/logs/$(1).log"; exit 1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds" >> $(LANE2)/logs/times.txt; \
	  echo "lane2 $(1): done in $$seconds s"
endef

# Take the reference netlist
$(LANE2)/1_synth.v: $(MASK_CHANGE)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Stages on the released scripts
$(LANE2)/stamps/floorplan: $(LANE2)/1_synth.v FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE_SETTINGS) flow/edt_lane/floorplan.tcl

$(LANE2)/2_floorplan.odb: $(LANE2)/stamps/floorplan
	$(call lane2_stage,floorplan,BUILD=$(LANE2) $(OPENROAD) flow/edt_lane/floorplan.tcl)

$(LANE2)/stamps/pdn: $(LANE2)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE_SETTINGS) flow/edt_lane/pdn.tcl

$(LANE2)/3_pdn.odb: $(LANE2)/stamps/pdn
	$(call lane2_stage,pdn,BUILD=$(LANE2) $(OPENROAD) flow/edt_lane/pdn.tcl)

$(LANE2)/stamps/gpl: $(LANE2)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE_SETTINGS) flow/edt_lane/global_place.tcl

$(LANE2)/4_gpl.odb: $(LANE2)/stamps/gpl
	$(call lane2_stage,gpl,BUILD=$(LANE2) $(OPENROAD) flow/edt_lane/global_place.tcl)

$(LANE2)/stamps/spares: $(LANE2)/4_gpl.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE2_SETTINGS) flow/edt_lane_2/spares.tcl

$(LANE2)/4_spares.odb: $(LANE2)/stamps/spares
	$(call lane2_stage,spares,BUILD=$(LANE2) $(OPENROAD) flow/edt_lane_2/spares.tcl)

$(LANE2)/stamps/place: $(LANE2)/4_spares.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE_SETTINGS) flow/edt_lane/detail_place.tcl

$(LANE2)/5_place.odb: $(LANE2)/stamps/place
	$(call lane2_stage,place,BUILD=$(LANE2) $(OPENROAD) flow/edt_lane/detail_place.tcl)

# Clock tree, routing and routed repair of release 2.0, at ss and ff
$(LANE2)/stamps/cts: $(LANE2)/5_place.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE2_SETTINGS) flow/edt_lane_2/cts.tcl flow/edt_lane_2/balance.tcl

$(LANE2)/6_cts.odb: $(LANE2)/stamps/cts
	$(call lane2_stage,cts,BUILD=$(LANE2) FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" $(LANE2_OPENROAD) flow/edt_lane_2/cts.tcl)

$(LANE2)/stamps/grt: $(LANE2)/6_cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE2_SETTINGS) flow/edt_lane_2/global_route.tcl flow/edt_lane_2/balance.tcl

$(LANE2)/7_grt.odb: $(LANE2)/stamps/grt
	$(call lane2_stage,grt,BUILD=$(LANE2) FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" $(LANE2_OPENROAD) flow/edt_lane_2/global_route.tcl)

$(LANE2)/stamps/route: $(LANE2)/7_grt.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE2_SETTINGS) flow/edt_lane_2/detail_route.tcl

$(LANE2)/7_route.odb: $(LANE2)/stamps/route
	$(call lane2_stage,route,BUILD=$(LANE2) FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" $(LANE2_OPENROAD) flow/edt_lane_2/detail_route.tcl)

$(LANE2)/stamps/repair: $(LANE2)/7_route.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE2_SETTINGS) flow/edt_lane/extract.tcl flow/edt_lane_2/eco.tcl flow/edt_lane_2/balance.tcl

$(LANE2)/7_repair.odb: $(LANE2)/stamps/repair
	$(call lane2_stage,extract_route_ss,BUILD=$(LANE2) EXTRACT_STAGE=7_route FLOW_CORNERS=ss_100C_1v60 $(LANE2_OPENROAD) flow/edt_lane/extract.tcl)
	$(call lane2_stage,extract_route_ff,BUILD=$(LANE2) EXTRACT_STAGE=7_route FLOW_CORNERS=ff_n40C_1v95 $(LANE2_OPENROAD) flow/edt_lane/extract.tcl)
	$(call lane2_stage,repair,BUILD=$(LANE2) ECO_STEP=repair FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" $(LANE2_OPENROAD) flow/edt_lane_2/eco.tcl)

# Fix what the repair's reroute moved, on wires extracted again
$(LANE2)/stamps/eco: $(LANE2)/7_repair.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE2_SETTINGS) flow/edt_lane/extract.tcl flow/edt_lane_2/eco.tcl flow/edt_lane_2/balance.tcl

$(LANE2)/7_eco.odb: $(LANE2)/stamps/eco
	$(call lane2_stage,extract_repair_ss,BUILD=$(LANE2) EXTRACT_STAGE=7_repair FLOW_CORNERS=ss_100C_1v60 $(LANE2_OPENROAD) flow/edt_lane/extract.tcl)
	$(call lane2_stage,extract_repair_ff,BUILD=$(LANE2) EXTRACT_STAGE=7_repair FLOW_CORNERS=ff_n40C_1v95 $(LANE2_OPENROAD) flow/edt_lane/extract.tcl)
	$(call lane2_stage,fix,BUILD=$(LANE2) ECO_STEP=fix FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" $(LANE2_OPENROAD) flow/edt_lane_2/eco.tcl)

$(LANE2)/stamps/final: $(LANE2)/7_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(LANE_SETTINGS) flow/edt_lane/finish.tcl flow/common/stream_gds.py

$(LANE2)/8_final.odb: $(LANE2)/stamps/final
	$(call lane2_stage,final,BUILD=$(LANE2) FLOW_CORNERS="ss_100C_1v60 ff_n40C_1v95" $(LANE2_OPENROAD) flow/edt_lane/finish.tcl)

$(LANE2)/8_final.def: $(LANE2)/8_final.odb
	@test -f $@

$(LANE2)/8_final.gds: $(LANE2)/8_final.def flow/common/stream_gds.py
	$(call lane2_stage,gds,python3 flow/common/stream_gds.py $(LANE2)/8_final.def $@ $(LANE2)/8_final.lyt)

# Extract at each corner, and write the LEF and a timing view per mode and
# corner, each in a session of its own
define lane2_spef_rule
$(LANE2)/8_final_$(1).spef: $(LANE2)/8_final.odb
	$$(call lane2_stage,extract_final_$(1),BUILD=$(LANE2) EXTRACT_STAGE=8_final FLOW_CORNERS=$(1) $(OPENROAD) flow/edt_lane/extract.tcl)
endef
$(foreach corner,$(CORNERS),$(eval $(call lane2_spef_rule,$(corner))))

$(LANE2_ABSTRACT)/stamp: $(LANE2)/8_final.odb $(LANE2_SPEFS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LANE2)/8_final.odb $(LANE2_SPEFS) $(COMMON) $(LANE_SETTINGS) flow/edt_lane/abstract.tcl

$(LANE2_ABSTRACT)/edt_lane.lef: $(LANE2_ABSTRACT)/stamp
	$(call lane2_stage,abstract_lef,BUILD=$(LANE2) ABSTRACT_STAGE=8_final VIEW=lef $(OPENROAD) flow/edt_lane/abstract.tcl)

define lane2_view_rule
$(LANE2_ABSTRACT)/edt_lane_$(1)_$(2).lib: $(LANE2_ABSTRACT)/stamp
	$$(call lane2_stage,view_$(1)_$(2),BUILD=$(LANE2) ABSTRACT_STAGE=8_final VIEW=lib VIEW_MODE=$(1) FLOW_CORNERS=$(2) \
	  $(OPENROAD) flow/edt_lane/abstract.tcl)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call lane2_view_rule,$(mode),$(corner)))))

# Sign-off of the release 2.0 lane, with the patched bench and model copies
lane2-signoff: lane2-views $(MASK_CHANGE)/1_synth.v $(MASK_CHANGE)/patched $(LANE)/2_floorplan.odb
	signoff run signoff/edt_lane_2.toml -j $(THREADS)
