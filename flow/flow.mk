PNR_DIR := build/pnr
PNR_SYNTH_DIR ?= build/synth
PNR_THREADS ?= 4
PNR_LEVELS := shc_lane shc
PNR_LIB := $(wildcard flow/lib/*.tcl) tools/repair_hooks.tcl
PNR_STAMPS := build/stamps
KLAYOUT ?= klayout

pnr_env = LEVEL=$(1) PNR_DIR=$(PNR_DIR)/$(1) THREADS=$(PNR_THREADS) \
  NETLIST=$(PNR_SYNTH_DIR)/$(1)/synth.v SDC=constraints/$(1)_func.sdc \
  LANE_NETLIST=$(PNR_SYNTH_DIR)/shc_lane/synth.v TOP_NETLIST=$(PNR_SYNTH_DIR)/shc/synth.v \
  CTS_ARGS='$(CTS_ARGS)'

# $(call pnr_stage,LEVEL,SCRIPT[,LOG[,SETTINGS]])
define pnr_stage
	@mkdir -p $(PNR_DIR)/$(1)/reports
	@echo "layout $(1): $(or $(3),$(2))"
	@start=$$(date +%s); \
	$(pnr_env) $(4) $(PNR) flow/$(2).tcl > $(PNR_DIR)/$(1)/$(or $(3),$(2)).log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/$(1)/$(or $(3),$(2)).log; exit 1; }; \
	echo "$(1) $(or $(3),$(2)) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/$(1)/runtimes.txt
endef

# content stamps
# $(call pnr_stamp_rule,NAME,FILES[,SETTINGS]) names a file that is rewritten only when the content of
# FILES, the router's version or the SETTINGS change, so that a stage is redone for a change of content
# only
define pnr_stamp_rule
$(PNR_STAMPS)/pnr-$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new && echo '$(PNR_VERSION) $(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
pnr_stamp = $(PNR_STAMPS)/pnr-$(1).sha256

# what every stage of a level reads: its settings, the library, its constraints and, at the top, the
# lane's views
pnr_lane_views := $(PNR_DIR)/shc_lane/shc_lane.lef $(foreach corner,slow typ fast,$(PNR_DIR)/shc_lane/shc_lane_$(corner).lib)
pnr_common = flow/$(1)/setup.tcl $(PNR_LIB) constraints/$(1)_func.sdc constraints/common.sdc \
  $(if $(filter shc,$(1)),$(pnr_lane_views))

# $(call pnr_stage_rule,LEVEL,STAGE,SCRIPT,INPUTS[,SETTINGS])
define pnr_stage_rule
$(eval $(call pnr_stamp_rule,$(1)-$(2),$(4) flow/$(3).tcl $(call pnr_common,$(1)),$(5)))
$(PNR_DIR)/$(1)/$(2).odb: $(call pnr_stamp,$(1)-$(2))
	$$(call pnr_stage,$(1),$(3))
endef

# stages of a level, where both outlines come from both netlists
define pnr_level_rules
$(eval $(call pnr_stage_rule,$(1),1_floorplan,floorplan,$(PNR_SYNTH_DIR)/shc_lane/synth.v $(PNR_SYNTH_DIR)/shc/synth.v flow/$(1)/floorplan.tcl flow/$(1)/pins.def))
$(eval $(call pnr_stage_rule,$(1),2_scan,scan,$(PNR_DIR)/$(1)/1_floorplan.odb))
$(eval $(call pnr_stage_rule,$(1),3_place_global,global_place,$(PNR_DIR)/$(1)/2_scan.odb))
$(eval $(call pnr_stage_rule,$(1),3_spares,spares,$(PNR_DIR)/$(1)/3_place_global.odb))
$(eval $(call pnr_stage_rule,$(1),4_place,detail_place,$(PNR_DIR)/$(1)/3_spares.odb))
$(eval $(call pnr_stage_rule,$(1),5_clock,clock,$(PNR_DIR)/$(1)/4_place.odb flow/$(1)/clock.tcl,$(CTS_ARGS)))
$(eval $(call pnr_stage_rule,$(1),6_route_global,global_route,$(PNR_DIR)/$(1)/5_clock.odb))
$(eval $(call pnr_stage_rule,$(1),7_route,detail_route,$(PNR_DIR)/$(1)/6_route_global.odb))
$(eval $(call pnr_stage_rule,$(1),8_eco,eco,$(PNR_DIR)/$(1)/7_route.odb flow/$(1)/eco.tcl))
$(eval $(call pnr_stamp_rule,$(1)-8_shift,$(PNR_DIR)/$(1)/8_eco.odb flow/shift_hold.tcl constraints/$(1)_shift.sdc $(call pnr_common,$(1))))
$(PNR_DIR)/$(1)/8_shift.odb: $(call pnr_stamp,$(1)-8_shift)
	$$(call pnr_stage,$(1),shift_hold,,SDC=constraints/$(1)_shift.sdc)
$(eval $(call pnr_stage_rule,$(1),9_fill,fill,$(PNR_DIR)/$(1)/8_shift.odb))
$(eval $(call pnr_stage_rule,$(1),final,final,$(PNR_DIR)/$(1)/9_fill.odb))

$(PNR_DIR)/$(1)/final.def $(PNR_DIR)/$(1)/final.v: $(PNR_DIR)/$(1)/final.odb ;
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level_rules,$(level))))

# each stage also writes a DEF, and global placement the stitched netlist
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;
$(PNR_DIR)/%/place.v: $(PNR_DIR)/%/3_place_global.odb ;

# GDS: the routed DEF streamed with the kit's layer map, merged with the cells, the SRAMs and, at the
# top, the lane
gds_inputs = $(PNR_DIR)/$(1)/final.def flow/gds.py $(if $(filter shc,$(1)),$(PNR_DIR)/shc_lane/final.gds)
define pnr_gds_rule
$(eval $(call pnr_stamp_rule,$(1)-gds,$(call gds_inputs,$(1))))
$(PNR_DIR)/$(1)/final.gds: $(call pnr_stamp,$(1)-gds)
	@echo "layout $(1): gds"
	@LEVEL=$(1) PNR_DIR=$(PNR_DIR)/$(1) LANE_GDS=$(PNR_DIR)/shc_lane/final.gds \
	  $(KLAYOUT) -zz -r flow/gds.py > $(PNR_DIR)/$(1)/gds.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/$(1)/gds.log; exit 1; }
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_gds_rule,$(level))))

# lane views from the routed lane: the abstract, and one timing view a corner, each written in a
# session that loads that corner alone
$(eval $(call pnr_stamp_rule,shc_lane-abstract,$(PNR_DIR)/shc_lane/final.odb flow/abstract.tcl $(call pnr_common,shc_lane)))
$(pnr_lane_views) &: $(call pnr_stamp,shc_lane-abstract)
	$(call pnr_stage,shc_lane,abstract,abstract_slow,CORNER=slow)
	$(call pnr_stage,shc_lane,abstract,abstract_typ,CORNER=typ)
	$(call pnr_stage,shc_lane,abstract,abstract_fast,CORNER=fast)

# pictures
$(PNR_DIR)/%/place.png: $(PNR_DIR)/%/4_place.odb flow/image.tcl
	LEVEL=$* PNR_DIR=$(PNR_DIR)/$* STAGE=4_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	  > $(PNR_DIR)/$*/image_place.log 2>&1 || { tail -n 20 $(PNR_DIR)/$*/image_place.log; exit 1; }

$(PNR_DIR)/%/route.png: $(PNR_DIR)/%/final.odb flow/image.tcl
	LEVEL=$* PNR_DIR=$(PNR_DIR)/$* STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	  > $(PNR_DIR)/$*/image_route.log 2>&1 || { tail -n 20 $(PNR_DIR)/$*/image_route.log; exit 1; }

# placement with every spare cell marked and every group ringed
$(PNR_DIR)/%/spares.png: $(PNR_DIR)/%/final.def flow/spares_image.py
	LEVEL=$* PNR_DIR=$(PNR_DIR)/$* $(KLAYOUT) -zz -r flow/spares_image.py > $(PNR_DIR)/$*/image_spares.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/$*/image_spares.log; exit 1; }

# targets
.PHONY: pnr-gate-pictures pnr-spare-pictures pnr-ci pnr-place pnr-route pnr-final pnr-abstract pnr-pictures pnr-utilization pnr-check \
  $(foreach stage,floorplan global spares place clock route final,$(addprefix pnr-$(stage)-,$(PNR_LEVELS)))

$(addprefix pnr-floorplan-,$(PNR_LEVELS)): pnr-floorplan-%: $(PNR_DIR)/%/1_floorplan.odb
$(addprefix pnr-global-,$(PNR_LEVELS)): pnr-global-%: $(PNR_DIR)/%/3_place_global.odb
$(addprefix pnr-spares-,$(PNR_LEVELS)): pnr-spares-%: $(PNR_DIR)/%/3_spares.odb
$(addprefix pnr-place-,$(PNR_LEVELS)): pnr-place-%: $(PNR_DIR)/%/4_place.odb
$(addprefix pnr-clock-,$(PNR_LEVELS)): pnr-clock-%: $(PNR_DIR)/%/5_clock.odb
$(addprefix pnr-route-,$(PNR_LEVELS)): pnr-route-%: $(PNR_DIR)/%/7_route.odb
$(addprefix pnr-final-,$(PNR_LEVELS)): pnr-final-%: $(PNR_DIR)/%/final.def $(PNR_DIR)/%/final.v $(PNR_DIR)/%/final.gds

pnr-place: $(addprefix pnr-place-,$(PNR_LEVELS))
pnr-route: $(addprefix pnr-route-,$(PNR_LEVELS))
pnr-final: $(addprefix pnr-final-,$(PNR_LEVELS)) pnr-abstract
pnr-abstract: $(pnr_lane_views)
pnr-pictures: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/place.png $(PNR_DIR)/$(level)/route.png)
pnr-spare-pictures: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/spares.png)

# each used clock gate ringed, with the registers behind it in its colour
$(PNR_DIR)/%/gates.png: $(PNR_DIR)/%/final.def $(PNR_DIR)/%/final.v flow/gates_image.py
	LEVEL=$* PNR_DIR=$(PNR_DIR)/$* $(KLAYOUT) -zz -r flow/gates_image.py > $(PNR_DIR)/$*/image_gates.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/$*/image_gates.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/$*/image_gates.log

pnr-gate-pictures: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/gates.png)

# $(call pnr_script,SCRIPT,STAGE,LEVELS)
define pnr_script
	@status=0; for level in $(3); do \
	  LEVEL=$$level PNR_DIR=$(PNR_DIR)/$$level STAGE=$(2) $(PNR) $(1) > $(PNR_DIR)/$$level/$(notdir $(1)).log 2>&1; \
	  code=$$?; grep -E '^(utilization|check|Error)' $(PNR_DIR)/$$level/$(notdir $(1)).log; \
	  [ $$code -eq 0 ] || status=1; \
	done; exit $$status
endef

PNR_CHECK_STAGE ?= final

pnr-utilization: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/$(PNR_CHECK_STAGE).odb)
	$(call pnr_script,scripts/utilization.tcl,$(PNR_CHECK_STAGE),$(PNR_LEVELS))

pnr-check: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/$(PNR_CHECK_STAGE).odb)
	$(call pnr_script,scripts/check_floorplan.tcl,$(PNR_CHECK_STAGE),$(PNR_LEVELS))

# The lane through global placement and its spare cells for continuous integration, held to its
# floorplan. The spare stage takes seconds, and only after it can the check see the spares.
pnr-ci: $(PNR_DIR)/shc_lane/3_spares.odb
	$(call pnr_script,scripts/check_floorplan.tcl,3_spares,shc_lane)

# Spare checks on the lane as CI places it: group 5 deleted (count and spread), one spare moved into
# the halo under an SRAM, one input left open, a tie cell given one load past its fanout limit, one
# output wired to a net, one flop taken off the clock and one spare left movable. The top's probe
# moves a spare into the channel between lanes 0 and 1, and runs outside CI.
PROBE_SPARES_STAGE ?= 3_spares
probe_spares_def = $(PNR_DIR)/$(1)/$(PROBE_SPARES_STAGE).def
probe_spares_check = env LEVEL=$(2) PNR_DIR=$(1) STAGE=$(PROBE_SPARES_STAGE) $(PNR) scripts/check_floorplan.tcl
probe_spares_group := '^[ \t]*- spare_g05_\w+ sg13g2_\w+ .*$$\n?|\( spare_g05_\w+ \w+ \)'
PROBES_SPARES := probe-spares-count probe-spares-spread probe-spares-keepout probe-spares-tie \
  probe-spares-fanout probe-spares-output probe-spares-clock probe-spares-fixed probe-spares-gray \
  probe-spares-local-clock
PROBES_SPARES_TOP := probe-spares-channel
.PHONY: probes-spares probes-spares-top probe-pin-table $(PROBES_SPARES) $(PROBES_SPARES_TOP)

probes-ci: probes-spares probe-pin-table
probes: probes-spares probes-spares-top probe-pin-table

# lane_clk moved 46 um along the west edge, away from the pin table
probe-pin-table: dir = $(PROBES_DIR)/pin-table
probe-pin-table:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/$(PROBE_SPARES_STAGE).def \
	  '(- lane_clk \+ NET lane_clk [^;]*?\+ FIXED \( 360 )\d+( \) N ;)' '\g<1>200340\2' > /dev/null
	@$(EXPECT_FAIL) pin-table 'check miss: pin table: 1 pins differ from flow/shc_lane/pins.def' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probes-spares:
	$(call probe_all,$(PROBES_SPARES))

probes-spares-top:
	$(call probe_all,$(PROBES_SPARES_TOP))

# $(call probe_spares_without_group,DIR): the lane's placement without group 5
define probe_spares_without_group
	@rm -rf $(1)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(1)/$(PROBE_SPARES_STAGE).def $(probe_spares_group) '' \
	  --count $$(grep -o -P $(probe_spares_group) $(call probe_spares_def,shc_lane) | wc -l) > /dev/null
endef

probe-spares-count: dir = $(PROBES_DIR)/spares-count
probe-spares-count:
	$(call probe_spares_without_group,$(dir))
	@$(EXPECT_FAIL) spares-count 'check miss: 16 spare groups, not 17 as planned' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probe-spares-spread: dir = $(PROBES_DIR)/spares-spread
probe-spares-spread:
	$(call probe_spares_without_group,$(dir))
	@$(EXPECT_FAIL) spares-spread 'check miss: no spare group within [0-9]+ um of grid square' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probe-spares-keepout: dir = $(PROBES_DIR)/spares-keepout
probe-spares-keepout:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/$(PROBE_SPARES_STAGE).def \
	  '^([ \t]*- spare_g05_nand2_0 \S+ \+ FIXED \( -?\d+ )-?\d+( \) \w+ ;)' '\g<1>210000\2' > /dev/null
	@$(EXPECT_FAIL) spares-keepout 'check miss: spare spare_g05_nand2_0 lies in .*halo of u_buffer0\.u_macro' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probe-spares-tie: dir = $(PROBES_DIR)/spares-tie
probe-spares-tie:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/$(PROBE_SPARES_STAGE).def \
	  ' \( spare_g05_nand2_0 A \)' '' > /dev/null
	@$(EXPECT_FAIL) spares-tie 'check miss: input spare_g05_nand2_0/A is not tied to a tie cell of its group' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probe-spares-fanout: dir = $(PROBES_DIR)/spares-fanout
probe-spares-fanout:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/$(PROBE_SPARES_STAGE).def \
	  '(- spare_g05_tie_net_3 \( spare_g05_tie_lo_3 L_LO \))([\s\S]*?- spare_g05_tie_net_4 \( spare_g05_tie_lo_4 L_LO \)) (\( \S+ \S+ \))' \
	  '\1 \3\2' > /dev/null
	@$(EXPECT_FAIL) spares-fanout 'check miss: tie cell spare_g05_tie_lo_3 drives 9 inputs, above its fanout limit of 8' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probe-spares-output: dir = $(PROBES_DIR)/spares-output
probe-spares-output:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/$(PROBE_SPARES_STAGE).def \
	  '(\( spare_g05_tie_lo_0 L_LO \))' '\1 ( spare_g05_nand2_0 Y )' > /dev/null
	@$(EXPECT_FAIL) spares-output 'check miss: output spare_g05_nand2_0/Y is not open' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probe-spares-clock: dir = $(PROBES_DIR)/spares-clock
probe-spares-clock:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/$(PROBE_SPARES_STAGE).def \
	  ' \( spare_g05_flop_0 CLK \)' '' > /dev/null
	@$(EXPECT_FAIL) spares-clock 'check miss: spare_g05_flop_0/CLK is not on one of lane_clk core_clk' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probe-spares-gray: dir = $(PROBES_DIR)/spares-gray
probe-spares-gray:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/$(PROBE_SPARES_STAGE).def \
	  '^([ \t]*- spare_g10_nand2_0 \S+ \+ FIXED \( )-?\d+ -?\d+( \) \w+ ;)' '\g<1>2240000 113400\2' > /dev/null
	@$(EXPECT_FAIL) spares-gray 'check miss: spare spare_g10_nand2_0 lies in .*Gray registers of rd_gray' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

# group 6's two flops swap clocks: its first flop then leaves the clock of
# most flops around it
probe-spares-local-clock: dir = $(PROBES_DIR)/spares-local-clock
probe-spares-local-clock:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/step1.def ' \( spare_g06_flop_0 CLK \)' ' ( spare_g06_swap CLK )' > /dev/null
	@$(PROBE_EDIT) $(dir)/step1.def $(dir)/step2.def ' \( spare_g06_flop_1 CLK \)' ' ( spare_g06_flop_0 CLK )' > /dev/null
	@$(PROBE_EDIT) $(dir)/step2.def $(dir)/$(PROBE_SPARES_STAGE).def ' \( spare_g06_swap CLK \)' ' ( spare_g06_flop_1 CLK )' > /dev/null
	@$(EXPECT_FAIL) spares-local-clock 'check miss: spare_g06_flop_0 is clocked by core_clk, the flops around its group by lane_clk' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

probe-spares-fixed: dir = $(PROBES_DIR)/spares-fixed
probe-spares-fixed:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc_lane) $(dir)/$(PROBE_SPARES_STAGE).def \
	  '^([ \t]*- spare_g05_xor2_0 \S+ \+ )FIXED' '\1PLACED' > /dev/null
	@$(EXPECT_FAIL) spares-fixed 'check miss: spare spare_g05_xor2_0 is not fixed' \
	  $(dir)/run.log $(call probe_spares_check,$(dir),shc_lane)

# the top's settings find the lane's views beside the level's folder, so the copy has them as a link
probe-spares-channel: dir = $(PROBES_DIR)/spares-channel
probe-spares-channel:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(call probe_spares_def,shc) $(dir)/shc/$(PROBE_SPARES_STAGE).def \
	  '^([ \t]*- spare_g05_nand2_0 \S+ \+ FIXED \( )-?\d+ -?\d+( \) \w+ ;)' '\g<1>1000000 446000\2' > /dev/null
	@ln -s $(CURDIR)/$(PNR_DIR)/shc_lane $(dir)/shc_lane
	@$(EXPECT_FAIL) spares-channel 'check miss: spare spare_g05_nand2_0 lies in .*channel between u_lane0 and u_lane1' \
	  $(dir)/run.log $(call probe_spares_check,$(dir)/shc,shc)
