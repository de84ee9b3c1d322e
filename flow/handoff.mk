HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_SIGNOFF := build/signoff
# a level's sign-off run is HANDOFF_SIGNOFF/LEVEL followed by this, as the
# name of its configuration gives it
HANDOFF_RUN_SUFFIX ?=
HANDOFF_FLAT := build/checks/flat
HANDOFF_REPORTS := gray_skew.rpt clocks.rpt
HANDOFF_CORNERS := slow typ fast
HANDOFF_TOLERANCE ?= 0.03
handoff_sram_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

handoff_obstructions_shc_lane := Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
handoff_obstructions_shc := $(handoff_obstructions_shc_lane),TopMetal2
handoff_supply_shc_lane := TopMetal1
handoff_supply_shc := TopMetal2
handoff_placements_shc_lane := RM_IHPSG13_2P_512x32_c2_bm_bist=2
handoff_placements_shc := shc_lane=4 RM_IHPSG13_1P_512x32_c2_bm_bist=3 RM_IHPSG13_2P_512x32_c2_bm_bist=8
handoff_same_shc_lane := RM_IHPSG13_2P_512x32_c2_bm_bist=$(word 1,$(handoff_sram_gds))
handoff_same_shc := shc_lane=$(PNR_DIR)/shc_lane/final.gds $(handoff_same_shc_lane) \
  RM_IHPSG13_1P_512x32_c2_bm_bist=$(word 2,$(handoff_sram_gds))

# the files that a level's whole sign-off run must have judged as they stand
handoff_record_shc_lane ?= $(PNR_DIR)/shc_lane/final.def $(PNR_DIR)/shc_lane/final.gds
handoff_record_shc ?= $(PNR_DIR)/shc/final.def $(PNR_DIR)/shc/final.gds

handoff_env = LEVEL=$(1) PNR_DIR=$(PNR_DIR)/$(1) THREADS=$(HANDOFF_THREADS) SDC=constraints/$(1)_func.sdc \
  OUT_DIR=$(HANDOFF_DIR)/$(1) LANE_OUT_DIR=$(HANDOFF_DIR)/shc_lane WORK_DIR=$(HANDOFF_WORK)/$(1)

# $(call handoff_session,LEVEL,SCRIPT,LOG,SETTINGS)
define handoff_session
	@echo "hand-off $(1): $(3)"
	@$(handoff_env) $(4) $(PNR) flow/handoff/$(2).tcl > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/$(1)/$(3).log; exit 1; }
endef

.PHONY: handoff-set handoff-views $(addprefix handoff-,$(PNR_LEVELS)) handoff-reports handoff-arc

# The views are written from the databases that the last whole sign-off run
# judged, and no layout stage is a prerequisite, so that a hand-off never
# starts one. make handoff-set builds the set that PNR_DIR, HANDOFF_SIGNOFF,
# HANDOFF_FLAT and HANDOFF_DIR name, after make signoff.
handoff-set: handoff-views handoff-reports handoff-arc
	@$(PYTHON) flow/handoff/manifest.py $(HANDOFF_DIR)/MANIFEST.txt $(addprefix $(HANDOFF_DIR)/,$(PNR_LEVELS))

handoff-views: $(addprefix handoff-,$(PNR_LEVELS))

handoff-shc: handoff-shc_lane

$(addprefix handoff-,$(PNR_LEVELS)): handoff-%:
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$* $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	@$(PYTHON) flow/handoff/signed_off.py $(HANDOFF_SIGNOFF)/$*$(HANDOFF_RUN_SUFFIX)/report.json \
	  $(handoff_record_$*)
	@cp $(PNR_DIR)/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) name=slow_1p08V_125C;; typ) name=typ_1p20V_25C;; fast) name=fast_1p32V_m40C;; esac; \
	  cp $(HANDOFF_SIGNOFF)/$*$(HANDOFF_RUN_SUFFIX)/parasitics/$$name.spef $(HANDOFF_DIR)/$*/$*_$$corner.spef || exit 1; \
	done
	$(call handoff_session,$*,liberty,liberty_slow,CORNER=slow SPEF=$(HANDOFF_DIR)/$*/$*_slow.spef)
	$(call handoff_session,$*,liberty,liberty_typ,CORNER=typ SPEF=$(HANDOFF_DIR)/$*/$*_typ.spef)
	$(call handoff_session,$*,liberty,liberty_fast,CORNER=fast SPEF=$(HANDOFF_DIR)/$*/$*_fast.spef)
	$(call handoff_session,$*,abstract,abstract)
	$(call handoff_session,$*,sdc,sdc_func,MODE=func SPEF=$(HANDOFF_DIR)/$*/$*_slow.spef)
	$(call handoff_session,$*,sdc,sdc_shift,MODE=shift SPEF=$(HANDOFF_DIR)/$*/$*_slow.spef)
	$(call handoff_session,$*,sdc_check,sdc_check_func,MODE=func)
	$(call handoff_session,$*,sdc_check,sdc_check_shift,MODE=shift)
	@tail -q -n 1 $(HANDOFF_WORK)/$*/sdc_check_func.log $(HANDOFF_WORK)/$*/sdc_check_shift.log
	@$(PYTHON) flow/handoff/check_lef.py $(HANDOFF_DIR)/$*/$*.lef --macro $* --def $(PNR_DIR)/$*/final.def \
	  --netlist $(HANDOFF_DIR)/$*/$*.v --supply-layer $(handoff_supply_$*) \
	  --obstruction-layers $(handoff_obstructions_$*) > $(HANDOFF_WORK)/$*/check_lef.log 2>&1 || \
	  { cat $(HANDOFF_WORK)/$*/check_lef.log; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/$*/check_lef.log
	@$(PYTHON_EXE) flow/handoff/check_gds.py $(HANDOFF_DIR)/$*/$*.gds --top $* \
	  --size $$(awk '$$1 == "SIZE" {print $$2 "x" $$4; exit}' $(HANDOFF_DIR)/$*/$*.lef) \
	  --kit-gds $(handoff_sram_gds) --expect $(handoff_placements_$*) --same-as $(handoff_same_$*) \
	  > $(HANDOFF_WORK)/$*/check_gds.log 2>&1 || { cat $(HANDOFF_WORK)/$*/check_gds.log; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/$*/check_gds.log
	@$(PYTHON_EXE) flow/handoff/edge_clearance.py $(HANDOFF_DIR)/$*/$*.gds $(HANDOFF_WORK)/$*/edge_clearance.rpt \
	  > $(HANDOFF_WORK)/$*/edge_clearance.log 2>&1 || { cat $(HANDOFF_WORK)/$*/edge_clearance.log; exit 1; }

# The flat check writes the Gray skew and clock reports of the routed layouts.
# They are copied as they stand, and one that is missing or older than either
# routed layout stops the hand-off.
handoff-reports: handoff-shc
	@for report in $(HANDOFF_REPORTS); do \
	  source=$(HANDOFF_FLAT)/$$report; \
	  if [ ! -f $$source ]; then echo "hand-off: $$source is missing, run make flat-timing"; exit 1; fi; \
	  for level in $(PNR_LEVELS); do \
	    if [ $(PNR_DIR)/$$level/final.def -nt $$source ]; then \
	      echo "hand-off: $$source is older than the routed $$level, run make flat-timing"; exit 1; fi; \
	  done; \
	  cp $$source $(HANDOFF_DIR)/shc/$$report; echo "hand-off shc: $$report copied"; \
	done

# the top's Liberty against flat timing of both levels, at the slow and the fast corner
handoff-arc: handoff-shc
	$(call handoff_session,shc,compare_arc,arc_flat_slow,CORNER=slow SESSION=flat TOLERANCE=$(HANDOFF_TOLERANCE))
	$(call handoff_session,shc,compare_arc,arc_model_slow,CORNER=slow SESSION=model TOLERANCE=$(HANDOFF_TOLERANCE) LIBERTY=$(HANDOFF_DIR)/shc/shc_slow.lib)
	$(call handoff_session,shc,compare_arc,arc_flat_fast,CORNER=fast SESSION=flat TOLERANCE=$(HANDOFF_TOLERANCE))
	$(call handoff_session,shc,compare_arc,arc_model_fast,CORNER=fast SESSION=model TOLERANCE=$(HANDOFF_TOLERANCE) LIBERTY=$(HANDOFF_DIR)/shc/shc_fast.lib)
	@cat $(HANDOFF_WORK)/shc/arc_compare_slow.rpt $(HANDOFF_WORK)/shc/arc_compare_fast.rpt

# Each check of the hand-off on a broken copy under build/probes, run after
# make handoff: a LEF without its VDD pin and obstructions, a lane GDS with
# an empty SRAM, an SDC that lost one input delay, the fast Liberty compared
# at the slow corner, and a sign-off record that does not pass.
PROBES_HANDOFF := probe-handoff-lef probe-handoff-gds probe-handoff-sdc probe-handoff-arc probe-handoff-record
PROBES_LAYOUT += $(PROBES_HANDOFF)
.PHONY: probes-handoff $(PROBES_HANDOFF)

probes-handoff:
	$(call probe_all,$(PROBES_HANDOFF))

probe-handoff-lef: dir = $(PROBES_DIR)/handoff-lef
probe-handoff-lef:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(HANDOFF_DIR)/shc/shc.lef $(dir)/shc.lef '^  PIN VDD\n(.*\n)*?  END VDD\n' '' > /dev/null
	@$(PROBE_EDIT) $(dir)/shc.lef $(dir)/shc.lef '^  OBS\n(.*\n)*?  END\n' '' > /dev/null
	@$(EXPECT_FAIL) handoff-lef '^MISS no supply pin VDD' $(dir)/run.log \
	  $(PYTHON) flow/handoff/check_lef.py $(dir)/shc.lef --macro shc --def $(PNR_DIR)/shc/final.def \
	  --netlist $(HANDOFF_DIR)/shc/shc.v --supply-layer TopMetal2 --obstruction-layers $(handoff_obstructions_shc)

probe-handoff-gds: dir = $(PROBES_DIR)/handoff-gds
probe-handoff-gds:
	@rm -rf $(dir) && mkdir -p $(dir)
	@$(PYTHON_EXE) flow/handoff/probe_gds.py $(HANDOFF_DIR)/shc_lane/shc_lane.gds $(dir)/shc_lane.gds \
	  RM_IHPSG13_2P_512x32_c2_bm_bist > /dev/null
	@$(EXPECT_FAIL) handoff-gds '^MISS cell RM_IHPSG13_2P_512x32_c2_bm_bist is an empty reference' $(dir)/run.log \
	  $(PYTHON_EXE) flow/handoff/check_gds.py $(dir)/shc_lane.gds --top shc_lane --size 2260.8x438.48 \
	  --kit-gds $(handoff_sram_gds) --expect $(handoff_placements_shc_lane)

probe-handoff-sdc: dir = $(PROBES_DIR)/handoff-sdc
probe-handoff-sdc:
	@rm -rf $(dir) && mkdir -p $(dir)/work
	@cp $(HANDOFF_DIR)/shc_lane/shc_lane.v $(HANDOFF_DIR)/shc_lane/shc_lane_slow.spef $(dir)/
	@cp $(HANDOFF_WORK)/shc_lane/shc_lane_func_project.txt $(HANDOFF_WORK)/shc_lane/shc_lane_func_project_warnings.txt $(dir)/work/
	@$(PROBE_EDIT) $(HANDOFF_DIR)/shc_lane/shc_lane_func.sdc $(dir)/shc_lane_func.sdc \
	  '^set_input_delay [^\n]* -max [^\n]*\[get_ports \{sample_i\[3\]\}\]\n' '' > /dev/null
	@$(EXPECT_FAIL) handoff-sdc '^differs, project constraints: port sample_i\[3\]' $(dir)/run.log \
	  env $(call handoff_env,shc_lane) OUT_DIR=$(dir) WORK_DIR=$(dir)/work MODE=func $(PNR) flow/handoff/sdc_check.tcl

probe-handoff-arc: dir = $(PROBES_DIR)/handoff-arc
probe-handoff-arc:
	@rm -rf $(dir) && mkdir -p $(dir)
	@cp $(HANDOFF_WORK)/shc/arc_flat_slow.txt $(dir)/
	@$(EXPECT_FAIL) handoff-arc 'lane0_sample_i_setup .* MISS over' $(dir)/run.log \
	  env $(call handoff_env,shc) WORK_DIR=$(dir) CORNER=slow SESSION=model TOLERANCE=$(HANDOFF_TOLERANCE) \
	  LIBERTY=$(HANDOFF_DIR)/shc/shc_fast.lib $(PNR) flow/handoff/compare_arc.tcl

probe-handoff-record: dir = $(PROBES_DIR)/handoff-record
probe-handoff-record:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(HANDOFF_SIGNOFF)/shc/report.json $(dir)/report.json '"verdict": "PASS"' '"verdict": "FAIL"' > /dev/null
	@$(EXPECT_FAIL) handoff-record '^MISS verdict is FAIL' $(dir)/run.log \
	  $(PYTHON) flow/handoff/signed_off.py $(dir)/report.json $(PNR_DIR)/shc/final.def $(PNR_DIR)/shc/final.gds
