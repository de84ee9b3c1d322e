CHECKS_DIR := build/checks
CHECK_PNR_DIR := build/pnr
CHECK_SIGNOFF_DIR := build/signoff
CHECK_SYNTH_DIR := build/synth
# the RTL's file lists and the design description that the checks read
CHECK_RTL_shc_lane := rtl/shc_lane.f
CHECK_RTL_shc := rtl/shc.f
CHECK_DESIGN := design.json
CHECK_SIM := tools/check_sim.sh
CHECK_LEVELS := shc_lane shc
PYTHON ?= python3
PYTHON_EXE ?= python3

kit_verilog := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(kit_verilog)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(kit_verilog)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(kit_verilog)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(kit_verilog)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(kit_verilog)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(kit_verilog)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# The checks read the netlists and layouts that stand when make starts, and
# name none of them as a prerequisite, so that a check never starts
# synthesis or a layout stage. The top's netlist goes with the lane's of the
# same step.
check_layout_netlist = $(firstword $(wildcard $(CHECK_PNR_DIR)/$(1)/final.v $(CHECK_PNR_DIR)/$(1)/place.v))
check_layout_view = $(basename $(notdir $(call check_layout_netlist,$(1))))

.PHONY: checks xcheck scan-flush flat-timing $(addprefix xcheck-,$(CHECK_LEVELS)) \
  $(addprefix scan-flush-,$(CHECK_LEVELS))

checks: xcheck scan-flush flat-timing antenna-strict

# four-state reset check of the RTL and of each netlist there is
xcheck: $(addprefix xcheck-,$(CHECK_LEVELS))

xcheck_views_shc_lane = rtl=$(CHECK_RTL_shc_lane) synth=$(CHECK_SYNTH_DIR)/shc_lane/synth.v \
  $(call check_layout_view,shc_lane)=$(call check_layout_netlist,shc_lane)
xcheck_views_shc = rtl=$(CHECK_RTL_shc) synth=$(CHECK_SYNTH_DIR)/shc/synth.v,$(CHECK_SYNTH_DIR)/shc_lane/synth.v \
  $(call check_layout_view,shc)=$(call check_layout_netlist,shc),$(call check_layout_netlist,shc_lane)

$(addprefix xcheck-,$(CHECK_LEVELS)): xcheck-%:
	@SIM="$(SIM)" $(PYTHON) scripts/xcheck/xcheck.py --level $* --out $(CHECKS_DIR)/xcheck/$* \
	  --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" $(xcheck_views_$*)

# scan shift through every chain of the stitched netlist
scan-flush: $(addprefix scan-flush-,$(CHECK_LEVELS))

scan_flush_netlists_shc_lane = $(or $(call check_layout_netlist,shc_lane),$(CHECK_PNR_DIR)/shc_lane/place.v)
scan_flush_netlists_shc = $(or $(call check_layout_netlist,shc),$(CHECK_PNR_DIR)/shc/place.v) \
  $(scan_flush_netlists_shc_lane)

$(addprefix scan-flush-,$(CHECK_LEVELS)): scan-flush-%:
	@SIM="$(SIM)" $(PYTHON) scripts/scan_flush/scan_flush.py --level $* --out $(CHECKS_DIR)/scan_flush/$* \
	  --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" $(scan_flush_netlists_$*)

# flat timing of both levels in each mode, on the routed layout where there
# is one and else on the latest placement, with parasitics estimated from it;
# FLAT_STAGE_shc_lane and FLAT_STAGE_shc name another stage. A routed level
# takes each corner's parasitics from its last sign-off run, which must have
# read the same layout.
FLAT_MODES ?= func shift
flat_latest_stage = $(if $(wildcard $(CHECK_PNR_DIR)/$(1)/final.spef),final,$(basename $(notdir $(lastword \
  $(wildcard $(addprefix $(CHECK_PNR_DIR)/$(1)/,3_place_global.def 4_place.def 5_clock.def 6_route_global.def))))))
flat_stage = $(or $(FLAT_STAGE_$(1)),$(call flat_latest_stage,$(1)))
flat_view = $(if $(filter final,$(call flat_stage,$(1))),$(CHECK_PNR_DIR)/$(1)/final,$(CHECKS_DIR)/flat/$(1)/$(call flat_stage,$(1)))
flat_env = LANE_STAGE=$(call flat_stage,shc_lane) LANE_NETLIST=$(call flat_view,shc_lane).v \
  LANE_SPEF=$(call flat_view,shc_lane).spef LANE_SIGNOFF=$(CHECK_SIGNOFF_DIR)/shc_lane \
  TOP_STAGE=$(call flat_stage,shc) TOP_NETLIST=$(call flat_view,shc).v TOP_SPEF=$(call flat_view,shc).spef \
  TOP_SIGNOFF=$(CHECK_SIGNOFF_DIR)/shc OUT_DIR=$(CHECKS_DIR)/flat

# $(call flat_estimate,LEVEL) brings the estimate of a placed level up to date
define flat_estimate
	@stage=$(call flat_stage,$(1)); out=$(CHECKS_DIR)/flat/$(1); def=$(CHECK_PNR_DIR)/$(1)/$$stage.def; \
	if [ -z "$$stage" ]; then echo "flat timing: $(1) has no placed or routed layout"; exit 1; fi; \
	if [ $$stage != final ] && ! { [ $$out/$$stage.spef -nt $$def ] && [ $$out/$$stage.spef -nt scripts/flat_estimate.tcl ]; }; then \
	  mkdir -p $$out; echo "flat timing: parasitics of $(1) estimated from $$def"; \
	  LEVEL=$(1) PNR_DIR=$(CHECK_PNR_DIR)/$(1) STAGE=$$stage OUT_DIR=$$out \
	    $(OPENROAD) scripts/flat_estimate.tcl > $$out/$$stage.log 2>&1 || { tail -n 20 $$out/$$stage.log; exit 1; }; \
	fi
endef

# Every mode runs and prints its report, and a miss in any fails the target.
flat-timing:
	$(call flat_estimate,shc_lane)
	$(call flat_estimate,shc)
	@mkdir -p $(CHECKS_DIR)/flat; status=0; for mode in $(FLAT_MODES); do \
	  rm -f $(CHECKS_DIR)/flat/$$mode.rpt; \
	  $(flat_env) MODE=$$mode $(PNR) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$$mode.log 2>&1 || status=1; \
	  if [ -f $(CHECKS_DIR)/flat/$$mode.rpt ]; then cat $(CHECKS_DIR)/flat/$$mode.rpt; \
	  else tail -n 20 $(CHECKS_DIR)/flat/$$mode.log; status=1; fi; \
	done; exit $$status

# antenna rules with a diode counted only from the metal that joins it; the
# probe is an inverter whose plate reaches its diode over Metal2 alone, which
# the kit's deck passes and this one must not
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict antenna-strict-probe $(addprefix antenna-strict-,$(CHECK_LEVELS))

antenna-strict: $(addprefix antenna-strict-,$(CHECK_LEVELS))

$(addprefix antenna-strict-,$(CHECK_LEVELS)): antenna-strict-%:
	@scripts/antenna/antenna_strict.sh $(CHECK_PNR_DIR)/$*/final.gds $* $(CHECKS_DIR)/antenna/$* $(ANTENNA_THREADS)

antenna-strict-probe:
	@mkdir -p $(CHECKS_DIR)/antenna/probe
	@$(PYTHON_EXE) scripts/antenna/probe.py $(CHECKS_DIR)/antenna/probe/probe.gds
	@if scripts/antenna/antenna_strict.sh $(CHECKS_DIR)/antenna/probe/probe.gds antenna_probe \
	    $(CHECKS_DIR)/antenna/probe/strict 2 > $(CHECKS_DIR)/antenna/probe/run.log 2>&1; then \
	  cat $(CHECKS_DIR)/antenna/probe/run.log; echo "antenna probe: FAIL, the check passed a bad input"; exit 1; fi
	@grep -q '^Ant.b_Metal1: ' $(CHECKS_DIR)/antenna/probe/run.log || { \
	  cat $(CHECKS_DIR)/antenna/probe/run.log; echo "antenna probe: FAIL, no Metal1 marker"; exit 1; }
	@echo "antenna probe: the check failed as it must ($$(tail -n 1 $(CHECKS_DIR)/antenna/probe/run.log))"
