PNR_DIR := build/pnr
PNR_SYNTH_DIR ?= build/synth
PNR_THREADS ?= 4
PNR_LEVELS := shc_lane shc
PNR_LIB := $(wildcard flow/lib/*.tcl)

pnr_env = LEVEL=$(1) PNR_DIR=$(PNR_DIR)/$(1) THREADS=$(PNR_THREADS) \
  NETLIST=$(PNR_SYNTH_DIR)/$(1)/synth.v SDC=constraints/$(1)_func.sdc \
  LANE_NETLIST=$(PNR_SYNTH_DIR)/shc_lane/synth.v TOP_NETLIST=$(PNR_SYNTH_DIR)/shc/synth.v

# $(call pnr_stage,LEVEL,SCRIPT)
define pnr_stage
	@mkdir -p $(PNR_DIR)/$(1)/reports
	$(pnr_env) $(PNR) flow/$(2).tcl > $(PNR_DIR)/$(1)/$(2).log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/$(1)/$(2).log; exit 1; }
endef

.PHONY: pnr-ci pnr-place pnr-abstract pnr-pictures pnr-utilization pnr-check \
  $(addprefix pnr-floorplan-,$(PNR_LEVELS)) $(addprefix pnr-global-,$(PNR_LEVELS)) \
  $(addprefix pnr-place-,$(PNR_LEVELS))

PNR_STAGES := 1_floorplan 2_scan 3_place_global 4_place
.SECONDARY: $(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(PNR_DIR)/$(level)/$(stage).odb))

# stages, where both outlines come from both netlists
$(PNR_DIR)/%/1_floorplan.odb: $(PNR_SYNTH_DIR)/shc_lane/synth.v $(PNR_SYNTH_DIR)/shc/synth.v constraints/%_func.sdc \
    flow/floorplan.tcl flow/%/setup.tcl flow/%/floorplan.tcl $(PNR_LIB)
	$(call pnr_stage,$*,floorplan)

$(PNR_DIR)/%/2_scan.odb: $(PNR_DIR)/%/1_floorplan.odb flow/scan.tcl
	$(call pnr_stage,$*,scan)

$(PNR_DIR)/%/3_place_global.odb: $(PNR_DIR)/%/2_scan.odb flow/global_place.tcl
	$(call pnr_stage,$*,global_place)

$(PNR_DIR)/%/4_place.odb: $(PNR_DIR)/%/3_place_global.odb flow/detail_place.tcl
	$(call pnr_stage,$*,detail_place)

# each stage also writes a DEF, and global placement the stitched netlist
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;
$(PNR_DIR)/%/place.v: $(PNR_DIR)/%/3_place_global.odb ;

# lane abstract for the top
$(PNR_DIR)/shc_lane/shc_lane.lef $(PNR_DIR)/shc_lane/shc_lane_slow.lib &: \
    $(PNR_DIR)/shc_lane/4_place.odb flow/abstract.tcl
	$(call pnr_stage,shc_lane,abstract)

$(PNR_DIR)/shc/1_floorplan.odb: $(PNR_DIR)/shc_lane/shc_lane.lef $(PNR_DIR)/shc_lane/shc_lane_slow.lib

# pictures
$(PNR_DIR)/%/place.png: $(PNR_DIR)/%/4_place.odb flow/image.tcl
	LEVEL=$* PNR_DIR=$(PNR_DIR)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	  > $(PNR_DIR)/$*/image.log 2>&1 || { tail -n 20 $(PNR_DIR)/$*/image.log; exit 1; }

# targets
$(addprefix pnr-floorplan-,$(PNR_LEVELS)): pnr-floorplan-%: $(PNR_DIR)/%/1_floorplan.odb
$(addprefix pnr-global-,$(PNR_LEVELS)): pnr-global-%: $(PNR_DIR)/%/3_place_global.odb
$(addprefix pnr-place-,$(PNR_LEVELS)): pnr-place-%: $(PNR_DIR)/%/4_place.odb

pnr-place: $(addprefix pnr-place-,$(PNR_LEVELS))

pnr-abstract: $(PNR_DIR)/shc_lane/shc_lane.lef $(PNR_DIR)/shc_lane/shc_lane_slow.lib

pnr-pictures: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/place.png)

# $(call pnr_script,SCRIPT,STAGE,LEVELS)
define pnr_script
	@status=0; for level in $(3); do \
	  LEVEL=$$level PNR_DIR=$(PNR_DIR)/$$level STAGE=$(2) $(PNR) $(1) > $(PNR_DIR)/$$level/$(notdir $(1)).log 2>&1; \
	  code=$$?; grep -E '^(utilization|check|Error)' $(PNR_DIR)/$$level/$(notdir $(1)).log; \
	  [ $$code -eq 0 ] || status=1; \
	done; exit $$status
endef

pnr-utilization: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/4_place.odb)
	$(call pnr_script,scripts/utilization.tcl,4_place,$(PNR_LEVELS))

pnr-check: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/4_place.odb)
	$(call pnr_script,scripts/check_floorplan.tcl,4_place,$(PNR_LEVELS))

# the lane through global placement for continuous integration, held to its floorplan
pnr-ci: $(PNR_DIR)/shc_lane/3_place_global.odb
	$(call pnr_script,scripts/check_floorplan.tcl,3_place_global,shc_lane)

