# Release 1.3: the metal-only revision of release 1.2.
#
# rtl/, tb/, model/ and tests/cases/ stay at release 1.2. The revision's
# changes to them are the patches in eco/patches, applied in name order to a
# copy under $(ECO_SRC); the revision's sign-off configurations read the copy
# through the design descriptions that eco/design_json.py writes.

ECO_DIR := build/eco
OPENROAD_GUI := openroad -no_splash -gui
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_BASE := $(shell find rtl tb model tests/cases designs -type f 2>/dev/null | sort) design.json
ECO_LEVELS := shc_lane shc
ECO_BENCH_CHECKS_shc := lock,design,bench,coverage
ECO_BENCH_CHECKS_shc_lane := lock,design,bench

.PHONY: eco-src eco-bench eco-bench-lane eco-mutants eco-on-1.2

$(eval $(call stamp_rule,eco-src,$(ECO_PATCHES) $(ECO_BASE),))
$(ECO_SRC)/.applied: $(call stamp,eco-src)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests designs design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

$(ECO_DIR)/shc_eco.json: $(ECO_SRC)/.applied eco/design_json.py
	$(PYTHON) eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

$(ECO_DIR)/shc_lane_eco.json: $(ECO_SRC)/.applied eco/design_json.py
	$(PYTHON) eco/design_json.py $(ECO_SRC)/designs/shc_lane.json $(ECO_SRC) $@

# file lists of the patched RTL that count from the project's root
$(ECO_DIR)/%.f: $(ECO_SRC)/.applied
	@sed -e 's@//.*@@' -e 's@#.*@@' -e '/^[[:space:]]*$$/d' -e 's@^[[:space:]]*\([^-+]\)@$(ECO_SRC)/\1@' \
	  $(ECO_SRC)/rtl/$*.f > $@

eco-src: $(ECO_DIR)/shc_eco.json $(ECO_DIR)/shc_lane_eco.json $(ECO_DIR)/shc_lane.f $(ECO_DIR)/shc.f

# bench and coverage on the patched copy, for each level
eco_views_config := signoff/shc_lane_eco_handoff.toml
define eco_bench_rules
$(eval $(call stamp_rule,eco-bench-$(1),$(call stamp,eco-src) $(ECO_DIR)/$(1)_eco.json signoff/$(1)_eco.toml signoff/$(1).limits.toml signoff/$(1).common.toml signoff/pending $(if $(filter shc,$(1)),$(eco_views_config)),$(SIGNOFF_VERSION) $(ECO_BENCH_CHECKS_$(1))))
$(STAMPS)/eco-bench-$(1).pass: $(call stamp,eco-bench-$(1))
	@rm -f $$@
	$(SIGNOFF) run signoff/$(1)_eco.toml --only $(ECO_BENCH_CHECKS_$(1)) --out build/signoff/$(1)_eco.bench -j $(SIGNOFF_JOBS)
	@touch $$@
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_bench_rules,$(level))))

eco-bench: eco-src $(STAMPS)/eco-bench-shc.pass

eco-bench-lane: eco-src $(STAMPS)/eco-bench-shc_lane.pass

eco-mutants: eco-src
	$(SIGNOFF) run signoff/shc_eco.toml --only mutants --out build/signoff/shc_eco.mutants -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/shc_lane_eco.toml --only mutants --out build/signoff/shc_lane_eco.mutants -j $(SIGNOFF_JOBS)

# The identification check on release 1.2's RTL: the patched bench, model
# and cases with rtl/ as release 1.2 has it. Its run must fail, and
# eco/on_1.2.py prints the lines that show why.
ECO_ON_12 := $(ECO_DIR)/on_1.2
ECO_ON_12_RUNS := config
eco-on-1.2: $(ECO_SRC)/.applied
	@rm -rf $(ECO_ON_12) build/signoff/shc_eco.on_1.2
	@mkdir -p $(ECO_ON_12)
	@cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/designs $(ECO_SRC)/design.json $(ECO_ON_12)/
	@cp -r rtl $(ECO_ON_12)/rtl
	@$(PYTHON) eco/design_json.py $(ECO_ON_12)/design.json $(ECO_ON_12) $(ECO_DIR)/shc_on_1.2.json $(ECO_ON_12_RUNS)
	-$(SIGNOFF) run signoff/shc_eco.toml -D eco_design=shc_on_1.2 --only bench --out build/signoff/shc_eco.on_1.2 \
	  -j $(SIGNOFF_JOBS) > $(ECO_DIR)/on_1.2.log 2>&1
	@$(PYTHON) eco/on_1.2.py build/signoff/shc_eco.on_1.2 $(ECO_ON_12_RUNS)

# synthesis of the patched RTL with release 1.2's script, the netlist that
# sign-off's equivalence takes for each level
define eco_synth_rules
$(eval $(call stamp_rule,eco-synth-$(1),$(call stamp,eco-src) $(SYNTH_SCRIPT) constraints/$(1)_func.sdc constraints/common.sdc $(kit_libs),$(SYNTH_VERSION)))
$(ECO_DIR)/synth/$(1)/synth.v: $(call stamp,eco-synth-$(1)) $(ECO_DIR)/$(1).f
	@mkdir -p $$(@D)
	@cp $(ECO_DIR)/$(1).f $$(@D)/files.f
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $$(@D)/files.f $$(@D) > $$(@D)/synth.log 2>&1 || \
	  { tail -n 40 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/counts.txt
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_synth_rules,$(level))))

.PHONY: eco-synth
eco-synth: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/synth/$(level)/synth.v)

# The metal-only fix of each level, on a copy of release 1.2's routed
# database. No layout stage is a prerequisite, so that the fix never starts
# one: make layout builds release 1.2.
ECO_START_DIR := $(ECO_DIR)/start
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_LIB := flow/eco/metal.tcl flow/eco/fix.tcl $(PNR_LIB) constraints/common.sdc

eco_env = LEVEL=$(1) PNR_DIR=$(ECO_PNR_DIR)/$(1) THREADS=$(PNR_THREADS) SDC=constraints/$(1)_func.sdc \
  START_ODB=$(ECO_START_DIR)/$(1).odb

# $(call eco_stage,LEVEL,SCRIPT,LOG[,SETTINGS])
define eco_stage
	@mkdir -p $(ECO_PNR_DIR)/$(1)/reports
	@echo "eco layout $(1): $(3)"
	@start=$$(date +%s); \
	$(call eco_env,$(1)) $(4) $(PNR) $(2) > $(ECO_PNR_DIR)/$(1)/$(3).log 2>&1 || \
	  { tail -n 40 $(ECO_PNR_DIR)/$(1)/$(3).log; exit 1; }; \
	echo "$(1) $(3) $$(( $$(date +%s) - start )) s" >> $(ECO_PNR_DIR)/$(1)/runtimes.txt
endef

# the top's fix and views read the lane's own views after its fix
eco_lane_views := $(addprefix $(ECO_PNR_DIR)/shc_lane/,shc_lane.lef shc_lane_slow.lib shc_lane_typ.lib shc_lane_fast.lib)
eco_level_inputs = flow/$(1)/setup.tcl flow/eco/$(1).tcl constraints/$(1)_func.sdc $(ECO_LIB) \
  $(if $(filter shc,$(1)),$(eco_lane_views))

define eco_layout_rules
$(eval $(call stamp_rule,eco-start-$(1),,,$(PNR_DIR)/$(1)/final.odb $(PNR_DIR)/$(1)/final.def $(PNR_DIR)/$(1)/final.v))
$(ECO_START_DIR)/$(1).odb $(ECO_START_DIR)/$(1).def $(ECO_START_DIR)/$(1).v &: $(call stamp,eco-start-$(1))
	@mkdir -p $(ECO_START_DIR)
	cp $(PNR_DIR)/$(1)/final.odb $(ECO_START_DIR)/$(1).odb
	cp $(PNR_DIR)/$(1)/final.def $(ECO_START_DIR)/$(1).def
	cp $(PNR_DIR)/$(1)/final.v $(ECO_START_DIR)/$(1).v

$(eval $(call pnr_stamp_rule,eco-$(1)-metal,$(ECO_START_DIR)/$(1).odb $(ECO_START_DIR)/$(1).v scripts/eco/find_nets.py $(call eco_level_inputs,$(1))))
$(ECO_PNR_DIR)/$(1)/9_fill.odb: $(call pnr_stamp,eco-$(1)-metal)
	@mkdir -p $(ECO_PNR_DIR)/$(1)/reports
	@$(PYTHON) scripts/eco/find_nets.py $(1) $(ECO_START_DIR)/$(1).v $(ECO_START_DIR)/$(1).def flow/eco/$(1).tcl \
	  > $(ECO_PNR_DIR)/$(1)/reports/find_nets.txt || { cat $(ECO_PNR_DIR)/$(1)/reports/find_nets.txt; exit 1; }
	@tail -n 1 $(ECO_PNR_DIR)/$(1)/reports/find_nets.txt
	$$(call eco_stage,$(1),flow/eco/metal.tcl,metal)

$(eval $(call pnr_stamp_rule,eco-$(1)-final,$(ECO_PNR_DIR)/$(1)/9_fill.odb flow/final.tcl $(call eco_level_inputs,$(1))))
$(ECO_PNR_DIR)/$(1)/final.odb: $(call pnr_stamp,eco-$(1)-final)
	$$(call eco_stage,$(1),flow/final.tcl,final)
$(ECO_PNR_DIR)/$(1)/final.def $(ECO_PNR_DIR)/$(1)/final.v: $(ECO_PNR_DIR)/$(1)/final.odb ;

$(eval $(call pnr_stamp_rule,eco-$(1)-gds,$(ECO_PNR_DIR)/$(1)/final.def flow/gds.py $(if $(filter shc,$(1)),$(ECO_PNR_DIR)/shc_lane/final.gds)))
$(ECO_PNR_DIR)/$(1)/final.gds: $(call pnr_stamp,eco-$(1)-gds)
	@echo "eco layout $(1): gds"
	@LEVEL=$(1) PNR_DIR=$(ECO_PNR_DIR)/$(1) LANE_GDS=$(ECO_PNR_DIR)/shc_lane/final.gds $(KLAYOUT) -zz -r flow/gds.py \
	  > $(ECO_PNR_DIR)/$(1)/gds.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/$(1)/gds.log; exit 1; }

# cells added, removed, resized and moved against release 1.2, the used
# spares with their nets, ties and wire lengths
$(ECO_PNR_DIR)/$(1)/reports/eco_changes.rpt: $(ECO_START_DIR)/$(1).def $(ECO_PNR_DIR)/$(1)/final.def flow/eco/report.py
	$(PYTHON) flow/eco/report.py $(1) $(ECO_START_DIR)/$(1).def $(ECO_PNR_DIR)/$(1)/final.def \
	  $(ECO_PNR_DIR)/$(1)/reports/eco_fix.txt $(ECO_PNR_DIR)/$(1)/reports/eco_wires.txt $$@

.PHONY: eco-layout-$(1)
eco-layout-$(1): $(ECO_PNR_DIR)/$(1)/final.def $(ECO_PNR_DIR)/$(1)/final.v $(ECO_PNR_DIR)/$(1)/final.gds \
  $(ECO_PNR_DIR)/$(1)/reports/eco_changes.rpt
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_layout_rules,$(level))))

# the lane's views from its layout after the fix, one corner a session
$(eval $(call pnr_stamp_rule,eco-shc_lane-abstract,$(ECO_PNR_DIR)/shc_lane/final.odb flow/abstract.tcl $(call eco_level_inputs,shc_lane)))
$(eco_lane_views) &: $(call pnr_stamp,eco-shc_lane-abstract)
	$(call eco_stage,shc_lane,flow/abstract.tcl,abstract_slow,CORNER=slow)
	$(call eco_stage,shc_lane,flow/abstract.tcl,abstract_typ,CORNER=typ)
	$(call eco_stage,shc_lane,flow/abstract.tcl,abstract_fast,CORNER=fast)

.PHONY: eco-layout eco-views
eco-views: $(eco_lane_views)
eco-layout: eco-layout-shc_lane eco-views eco-layout-shc

# The patched RTL against each level's netlist after the fix, and release
# 1.2's RTL against the same netlist, which must differ at the identification
# bits and nowhere else. The jobs name the resets, so that a difference is
# found from reset rather than left undecided.
ECO_ID_BITS_shc_lane := cfg_rdata[4] cfg_rdata[5]
ECO_ID_BITS_shc := rsp_data[4] rsp_data[5]

define eco_eq_rules
$(eval $(call stamp_rule,eco-eq-$(1),$(ECO_PNR_DIR)/$(1)/final.v $(ECO_DIR)/synth/$(1)/synth.v $(EQUIV_INPUTS) $(kit_libs),$(EQUIV_VERSION) $(EQUIV_SCAN_PORTS_$(1))))
$(STAMPS)/eco-eq-$(1).pass: $(call stamp,eco-eq-$(1))
	@mkdir -p build/eq
	@rm -f $$@
	$(EQUIV) $(1) $(ECO_DIR)/$(1).f $(ECO_PNR_DIR)/$(1)/final.v $(ECO_DIR)/synth/$(1)/stages build/eq/eco-$(1) \
	  $(EQUIV_SCAN_PORTS_$(1)) > build/eq/eco-$(1).log 2>&1 || { tail -n 20 build/eq/eco-$(1).log; exit 1; }
	@tail -n 1 build/eq/eco-$(1).log
	@touch $$@

$(eval $(call stamp_rule,eco-eq-on-1.2-$(1),$(ECO_PNR_DIR)/$(1)/final.v rtl/$(1).f $(call rtl_files,$(1)) eco/eq_differs.py $(EQUIV_INPUTS) $(kit_libs),$(EQUIV_VERSION) $(EQUIV_SCAN_PORTS_$(1))))
$(STAMPS)/eco-eq-on-1.2-$(1).pass: $(call stamp,eco-eq-on-1.2-$(1)) build/synth/$(1)/synth.v
	@mkdir -p build/eq
	@rm -f $$@
	-$(EQUIV) $(1) rtl/$(1).f $(ECO_PNR_DIR)/$(1)/final.v build/synth/$(1)/stages build/eq/eco-on-1.2-$(1) \
	  $(EQUIV_SCAN_PORTS_$(1)) > build/eq/eco-on-1.2-$(1).log 2>&1; echo $$$$? > build/eq/eco-on-1.2-$(1).exit
	$(PYTHON) eco/eq_differs.py build/eq/eco-on-1.2-$(1) build/eq/eco-on-1.2-$(1).exit $(ECO_ID_BITS_$(1))
	@touch $$@
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_eq_rules,$(level))))

.PHONY: eco-eq eco-eq-on-1.2
eco-eq: $(foreach level,$(ECO_LEVELS),$(STAMPS)/eco-eq-$(level).pass)
eco-eq-on-1.2: $(foreach level,$(ECO_LEVELS),$(STAMPS)/eco-eq-on-1.2-$(level).pass)

# sign-off of both levels after the fix, the lane first, and the lane's
# hand-off views from that run, which the top's run reads
ECO_HANDOFF_VARS := HANDOFF_DIR=$(ECO_DIR)/handoff PNR_DIR=$(ECO_PNR_DIR) HANDOFF_RUN_SUFFIX=_eco \
  HANDOFF_FLAT=$(ECO_DIR)/checks/flat

.PHONY: eco-signoff-lane eco-handoff-lane eco-signoff-top eco-handoff eco-mirror eco-checks eco-signoff
eco-signoff-lane: eco-src eco-synth eco-layout-shc_lane
	$(SIGNOFF) run signoff/shc_lane_eco.toml -j $(SIGNOFF_JOBS)

eco-handoff-lane:
	$(MAKE) handoff-shc_lane $(ECO_HANDOFF_VARS)

eco-signoff-top: eco-src eco-synth eco-layout
	$(SIGNOFF) run signoff/shc_eco.toml -j $(SIGNOFF_JOBS)

# every view of the revision, after its sign-off and own checks
eco-handoff:
	$(MAKE) handoff-set $(ECO_HANDOFF_VARS)

# The project's own checks on the revision: build/eco mirrors the folders
# that they read, with each level's layout, netlists and sign-off run.
ECO_CHECK_VARS := CHECK_PNR_DIR=$(ECO_PNR_DIR) CHECK_SIGNOFF_DIR=$(ECO_DIR)/signoff \
  CHECK_SYNTH_DIR=$(ECO_DIR)/synth CHECKS_DIR=$(ECO_DIR)/checks \
  CHECK_RTL_shc_lane=$(ECO_DIR)/shc_lane.f CHECK_RTL_shc=$(ECO_DIR)/shc.f CHECK_DESIGN=$(ECO_DIR)/shc_eco.json

eco-mirror: eco-src
	@mkdir -p $(ECO_DIR)/signoff
	@ln -sfn $(CURDIR)/build/signoff/shc_lane_eco $(ECO_DIR)/signoff/shc_lane
	@ln -sfn $(CURDIR)/build/signoff/shc_eco $(ECO_DIR)/signoff/shc

eco-checks: eco-mirror
	$(MAKE) checks $(ECO_CHECK_VARS)

# the revision's whole sign-off: both levels, then the own checks
eco-signoff:
	$(MAKE) eco-signoff-lane
	$(MAKE) eco-handoff-lane
	$(MAKE) eco-signoff-top
	$(MAKE) eco-eq eco-eq-on-1.2 eco-check-floorplan
	$(MAKE) eco-checks

# each level's changed nets and used spares
$(ECO_PNR_DIR)/%/eco.png: $(ECO_PNR_DIR)/%/final.def $(ECO_PNR_DIR)/%/reports/eco_fix.txt flow/eco/image.tcl
	LEVEL=$* PNR_DIR=$(ECO_PNR_DIR)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD_GUI) flow/eco/image.tcl \
	  > $(ECO_PNR_DIR)/$*/image.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/$*/image.log; exit 1; }

.PHONY: eco-pictures
eco-pictures: $(foreach level,$(ECO_LEVELS),$(ECO_PNR_DIR)/$(level)/eco.png)

# The port review of release 1.2: five benches written from the
# specification and the interface alone, run on release 1.2's RTL with the
# kit's cell and SRAM models. Each ends with one DONE line that counts its
# checks and errors.
ECO_REVIEW_BENCHES := reg combine edge lane overflow
ECO_REVIEW_RTL ?= $(call rtl_files,shc)
ECO_REVIEW_OUT ?= $(ECO_DIR)/review
.PHONY: eco-review probe-eco-review
eco-review:
	@mkdir -p $(ECO_REVIEW_OUT); status=0; for bench in $(ECO_REVIEW_BENCHES); do \
	  $(SIM) sim $(addprefix -v ,$(CHECK_MODELS)) $(ECO_REVIEW_RTL) -I eco/review eco/review/$${bench}_tb.sv \
	    --top $${bench}_tb --threads 4 > $(ECO_REVIEW_OUT)/$$bench.log 2>&1; \
	  line=$$(grep '^DONE checks' $(ECO_REVIEW_OUT)/$$bench.log | tail -n 1); \
	  echo "review $$bench: $${line:-no DONE line}"; \
	  case "$$line" in "DONE checks "*" errors 0") ;; *) status=1;; esac; \
	done; exit $$status

# the review's register bench on release 1.3's RTL, whose new ID it must
# report
probe-eco-review: $(ECO_DIR)/shc.f
	@if $(MAKE) --no-print-directory eco-review ECO_REVIEW_BENCHES=reg ECO_REVIEW_OUT=$(PROBES_DIR)/eco-review \
	    ECO_REVIEW_RTL="$$(tr "\n" " " < $(ECO_DIR)/shc.f)" > $(PROBES_DIR)/eco-review.log 2>&1; then \
	  cat $(PROBES_DIR)/eco-review.log; echo "eco review probe: FAIL, the bench passed release 1.3"; exit 1; fi
	@grep -q '^FAIL top ID data: got 53484331 expected 53484301' $(PROBES_DIR)/eco-review/reg.log || { \
	  tail -n 5 $(PROBES_DIR)/eco-review.log; echo "eco review probe: FAIL, not the expected line"; exit 1; }
	@echo "eco review probe: the bench failed as it must ($$(grep -m 1 '^FAIL top ID' $(PROBES_DIR)/eco-review/reg.log))"

# The net finder on a fix table whose AOI21 takes the top's DECODE state in
# place of the decode of address 0: it must fail.
.PHONY: probe-eco-find-nets
probe-eco-find-nets: dir = $(PROBES_DIR)/eco-find-nets
probe-eco-find-nets:
	@rm -rf $(dir) && mkdir -p $(dir)
	@sed 's/{spare_g15_aoi21_0 A2 _02678_}/{spare_g15_aoi21_0 A2 _02695_}/' flow/eco/shc.tcl > $(dir)/shc.tcl
	@if $(PYTHON) scripts/eco/find_nets.py shc $(ECO_START_DIR)/shc.v $(ECO_START_DIR)/shc.def $(dir)/shc.tcl \
	    > $(dir)/run.log 2>&1; then cat $(dir)/run.log; echo "eco find nets probe: FAIL, the bad table passed"; exit 1; fi
	@grep -q 'takes _02695_, which is not the decode of address 0' $(dir)/run.log || { \
	  cat $(dir)/run.log; echo "eco find nets probe: FAIL, not the expected message"; exit 1; }
	@echo "eco find nets probe: the check failed as it must ($$(grep 'takes _02695_' $(dir)/run.log))"

# the floorplan check on each fixed level, with the fix table's spare pins
# listed as used
.PHONY: eco-check-floorplan
eco-check-floorplan: $(foreach level,$(ECO_LEVELS),$(ECO_PNR_DIR)/$(level)/final.odb)
	@status=0; for level in $(ECO_LEVELS); do \
	  LEVEL=$$level PNR_DIR=$(ECO_PNR_DIR)/$$level STAGE=final SPARE_FIX=flow/eco/$$level.tcl \
	    $(PNR) scripts/check_floorplan.tcl > $(ECO_PNR_DIR)/$$level/check_floorplan.log 2>&1 || status=1; \
	  grep -E '^(utilization|check|Error)' $(ECO_PNR_DIR)/$$level/check_floorplan.log; \
	done; exit $$status

# The lane's fix stage with the AOI21 on net3744, a copy of the load
# condition that already drives eight inputs: it must stop at the fanout
# limit before routing.
.PHONY: probe-eco-fanout
probe-eco-fanout: dir = $(PROBES_DIR)/eco-fanout
probe-eco-fanout: $(ECO_START_DIR)/shc_lane.odb
	@rm -rf $(dir) && mkdir -p $(dir)/flow/eco $(dir)/pnr/reports
	@sed 's/{spare_g05_aoi21_0 A1 _09379_}/{spare_g05_aoi21_0 A1 net3744}/' flow/eco/shc_lane.tcl > $(dir)/shc_lane.tcl
	@if LEVEL=shc_lane PNR_DIR=$(dir)/pnr THREADS=$(PNR_THREADS) SDC=constraints/shc_lane_func.sdc \
	    START_ODB=$(ECO_START_DIR)/shc_lane.odb FIX_TABLE=$(dir)/shc_lane.tcl $(PNR) flow/eco/metal.tcl \
	    > $(dir)/run.log 2>&1; then echo "eco fanout probe: FAIL, the stage passed"; exit 1; fi
	@grep -q 'net3744 drives 9 inputs after the fix, above the fanout limit of 8' $(dir)/run.log || { \
	  tail -n 5 $(dir)/run.log; echo "eco fanout probe: FAIL, not the expected error"; exit 1; }
	@echo "eco fanout probe: the stage stopped as it must ($$(grep -o 'eco: net3744 drives.*' $(dir)/run.log))"

# setup and hold through every used spare, worst of the slow and fast
# corners on each level's own extraction after the fix
.PHONY: eco-fix-paths
eco-fix-paths:
	@for level in $(ECO_LEVELS); do \
	  LEVEL=$$level PNR_DIR=$(ECO_PNR_DIR)/$$level SDC=constraints/$${level}_func.sdc $(PNR) scripts/eco/fix_paths.tcl \
	    > $(ECO_PNR_DIR)/$$level/reports/fix_paths.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/$$level/reports/fix_paths.log; exit 1; }; \
	  grep '^fix path' $(ECO_PNR_DIR)/$$level/reports/fix_paths.log; \
	done

PROBES_LAYOUT += probe-eco-find-nets probe-eco-fanout probe-eco-review
