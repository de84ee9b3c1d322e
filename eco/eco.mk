# Release 1.1: the lock detector's functional ECO of release 1.0.
#
# rtl/, tb/, model/ and tests/cases/ stay at release 1.0. The ECO's changes
# to them are the patches in eco/patches, applied in name order to a copy of
# them under $(ECO_SRC); the ECO's sign-off configurations read the copy
# through the design descriptions that eco/design_json.py writes.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_BASE := $(shell find rtl tb model tests/cases designs -type f 2>/dev/null | sort) design.json
ECO_LEVELS := shc_lane shc
ECO_BENCH_CHECKS_shc := lock,design,bench,mutants,coverage
ECO_BENCH_CHECKS_shc_lane := lock,design,bench

.PHONY: eco-src eco-bench eco-bench-lane eco-bench-ci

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

eco-src: $(ECO_DIR)/shc_eco.json $(ECO_DIR)/shc_lane_eco.json

# bench, mutants and coverage on the patched RTL, for each level
define eco_bench_rules
$(eval $(call stamp_rule,eco-bench-$(1),$(call stamp,eco-src) $(ECO_DIR)/$(1)_eco.json signoff/$(1)_eco.toml signoff/$(1).limits.toml signoff/pending $(if $(filter shc,$(1)),signoff/shc_lane_eco_views.toml),$(SIGNOFF_VERSION) $(ECO_BENCH_CHECKS_$(1))))
$(STAMPS)/eco-bench-$(1).pass: $(call stamp,eco-bench-$(1))
	@rm -f $$@
	$(SIGNOFF) run signoff/$(1)_eco.toml --only $(ECO_BENCH_CHECKS_$(1)) --out build/signoff/$(1)_eco.bench -j $(SIGNOFF_JOBS)
	@touch $$@
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_bench_rules,$(level))))

eco-bench: $(STAMPS)/eco-bench-shc.pass

eco-bench-lane: $(STAMPS)/eco-bench-shc_lane.pass

# lock, design and bench of both levels on the patched copy, as CI runs them
eco-bench-ci: eco-src
	$(SIGNOFF) run signoff/shc_lane_eco.toml --only lock,design,bench --out build/signoff/shc_lane_eco.ci -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/shc_eco.toml --only lock,design,bench --out build/signoff/shc_eco.ci -j $(SIGNOFF_JOBS)

# the lock detector's figures from the patched model (a generated file, committed as doc/lock_table.rst)
.PHONY: eco-lock-table
eco-lock-table: $(ECO_SRC)/.applied
	cd $(ECO_SRC)/model && $(PYTHON) lock_table.py --processes 4 > lock_table.rst.new
	{ echo '.. the model is the ECO'"'"'s, patched in by eco/patches: make eco-lock-table writes this file'; \
	  cat $(ECO_SRC)/model/lock_table.rst.new; } > doc/lock_table.rst
	@rm -f $(ECO_SRC)/model/lock_table.rst.new

# The ECO's runs of a lane off the code on release 1.0's RTL: the patched
# copy with rtl/ as release 1.0 has it, whose bench must fail each run. The
# record of what they print is runs/eco_lock_detector.rst.
ECO_ON_10 := $(ECO_DIR)/on_1.0
ECO_NEW_RUNS := slip_sf16 slip_sf256 slip_clean slip_order side_peak
.PHONY: eco-on-1.0
eco-on-1.0: $(ECO_SRC)/.applied
	@rm -rf $(ECO_ON_10) build/signoff/shc_eco.on_1.0
	@mkdir -p $(ECO_ON_10)
	@cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(ECO_ON_10)/
	@cp -r rtl $(ECO_ON_10)/rtl
	@$(PYTHON) eco/design_json.py $(ECO_ON_10)/design.json $(ECO_ON_10) $(ECO_DIR)/shc_on_1.0.json $(ECO_NEW_RUNS)
	-$(SIGNOFF) run signoff/shc_eco.toml -D eco_design=shc_on_1.0 --only bench --out build/signoff/shc_eco.on_1.0 \
	  -j $(SIGNOFF_JOBS) > $(ECO_DIR)/on_1.0.log 2>&1
	@$(PYTHON) eco/on_1.0.py build/signoff/shc_eco.on_1.0 $(ECO_NEW_RUNS)
ECO_LANE_SYNTH := $(ECO_DIR)/synth/shc_lane
ECO_START_DIR := $(ECO_DIR)/start
ECO_PNR_DIR := $(ECO_DIR)/pnr/shc_lane
OPENROAD_GUI := openroad -no_splash -gui

.PHONY: eco-synth eco-eq eco-layout eco-views eco-handoff eco-top-gds eco-picture eco-signoff-lane \
  eco-signoff-top eco-scan-flush eco-antenna-strict eco-xcheck eco-top-same eco-flat-timing

# synthesis of the patched lane, with the script and settings of release 1.0;
# the file list of the copy is made relative to the project's root

$(eval $(call stamp_rule,eco-synth-shc_lane,$(call stamp,eco-src) $(SYNTH_SCRIPT) constraints/shc_lane_func.sdc constraints/common.sdc $(kit_libs),$(SYNTH_VERSION)))
$(ECO_LANE_SYNTH)/synth.v: $(call stamp,eco-synth-shc_lane) $(ECO_SRC)/.applied
	@mkdir -p $(@D)
	@sed -e 's@^\([^+#/[:space:]]\)@$(ECO_SRC)/\1@' $(ECO_SRC)/rtl/shc_lane.f > $(@D)/files.f
	$(SYNTH) $(SYNTH_SCRIPT) shc_lane $(@D)/files.f $(@D) > $(@D)/synth.log 2>&1 || \
	  { tail -n 40 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

eco-synth: $(ECO_LANE_SYNTH)/synth.v

# the patched RTL against its synthesized netlist and against the lane after the ECO
$(eval $(call stamp_rule,eco-eq-synth,$(ECO_LANE_SYNTH)/synth.v $(EQUIV_INPUTS) $(kit_libs),$(EQUIV_VERSION)))
$(STAMPS)/eco-eq-synth.pass: $(call stamp,eco-eq-synth)
	@mkdir -p build/eq
	@rm -f $@
	$(EQUIV) shc_lane $(ECO_LANE_SYNTH)/files.f $(ECO_LANE_SYNTH)/synth.v $(ECO_LANE_SYNTH)/stages build/eq/eco-synth \
	  > build/eq/eco-synth.log 2>&1 || { tail -n 20 build/eq/eco-synth.log; exit 1; }
	@tail -n 1 build/eq/eco-synth.log
	@touch $@

$(eval $(call stamp_rule,eco-eq-layout,$(ECO_PNR_DIR)/final.v $(ECO_LANE_SYNTH)/synth.v $(EQUIV_INPUTS) $(kit_libs),$(EQUIV_VERSION) $(EQUIV_SCAN_PORTS_shc_lane)))
$(STAMPS)/eco-eq-layout.pass: $(call stamp,eco-eq-layout)
	@mkdir -p build/eq
	@rm -f $@
	$(EQUIV) shc_lane $(ECO_LANE_SYNTH)/files.f $(ECO_PNR_DIR)/final.v $(ECO_LANE_SYNTH)/stages build/eq/eco-layout \
	  $(EQUIV_SCAN_PORTS_shc_lane) > build/eq/eco-layout.log 2>&1 || { tail -n 20 build/eq/eco-layout.log; exit 1; }
	@tail -n 1 build/eq/eco-layout.log
	@touch $@

eco-eq: $(STAMPS)/eco-eq-synth.pass $(STAMPS)/eco-eq-layout.pass

# The ECO on a copy of the released lane: the new netlist's cones, the new
# flops on the built clock tree and in the scan chains, the new cells placed
# around the locked released ones and only the changed nets routed, then
# routed repair, fill and the files of release 1.0's last stage.
ECO_LIB := flow/eco/lib.tcl flow/eco/shc_lane.tcl flow/shc_lane/setup.tcl $(PNR_LIB) \
  constraints/shc_lane_func.sdc constraints/common.sdc

eco_env = LEVEL=shc_lane PNR_DIR=$(ECO_PNR_DIR) THREADS=$(PNR_THREADS) SDC=constraints/shc_lane_func.sdc \
  NETLIST=$(ECO_LANE_SYNTH)/synth.v START_ODB=$(ECO_START_DIR)/shc_lane.odb ECO_HOOKS=$(PNR_ECO_HOOKS)

# $(call eco_stage,SCRIPT,LOG[,SETTINGS])
define eco_stage
	@mkdir -p $(ECO_PNR_DIR)/reports
	@echo "eco layout: $(2)"
	@start=$$(date +%s); \
	$(eco_env) $(3) $(PNR) $(1) > $(ECO_PNR_DIR)/$(2).log 2>&1 || \
	  { tail -n 40 $(ECO_PNR_DIR)/$(2).log; exit 1; }; \
	echo "shc_lane $(2) $$(( $$(date +%s) - start )) s" >> $(ECO_PNR_DIR)/runtimes.txt
endef

# $(call eco_stage_rule,TARGET,NAME,SCRIPT,INPUTS)
define eco_stage_rule
$(eval $(call pnr_stamp_rule,eco-shc_lane-$(2),$(4) $(3) $(ECO_LIB)))
$(1): $(call pnr_stamp,eco-shc_lane-$(2))
	$$(call eco_stage,$(3),$(2))
endef

# The start is a copy of the released lane as it stands. No layout stage is
# a prerequisite, so that the ECO never starts one: make layout builds the
# released lane.
$(eval $(call stamp_rule,eco-start,,,$(PNR_DIR)/shc_lane/final.odb $(PNR_DIR)/shc_lane/final.def))
$(ECO_START_DIR)/shc_lane.odb $(ECO_START_DIR)/shc_lane.def &: $(call stamp,eco-start)
	@mkdir -p $(ECO_START_DIR)
	cp $(PNR_DIR)/shc_lane/final.odb $(ECO_START_DIR)/shc_lane.odb
	cp $(PNR_DIR)/shc_lane/final.def $(ECO_START_DIR)/shc_lane.def

$(eval $(call eco_stage_rule,$(ECO_PNR_DIR)/scan_chains.txt,chains,flow/eco/chains.tcl,$(ECO_START_DIR)/shc_lane.odb))
$(eval $(call eco_stage_rule,$(ECO_PNR_DIR)/target.v,target,flow/eco/target.tcl,$(ECO_LANE_SYNTH)/synth.v $(ECO_PNR_DIR)/scan_chains.txt))
$(eval $(call eco_stage_rule,$(ECO_PNR_DIR)/eco_netlist.odb,netlist,flow/eco/netlist.tcl,$(ECO_START_DIR)/shc_lane.odb $(ECO_PNR_DIR)/target.v $(PNR_ECO_HOOKS)))
$(eval $(call eco_stage_rule,$(ECO_PNR_DIR)/eco_route.odb,route,flow/eco/route.tcl,$(ECO_PNR_DIR)/eco_netlist.odb))
$(eval $(call eco_stage_rule,$(ECO_PNR_DIR)/8_eco.odb,repair,flow/eco/repair.tcl,$(ECO_PNR_DIR)/eco_route.odb))
$(eval $(call eco_stage_rule,$(ECO_PNR_DIR)/9_fill.odb,fill,flow/fill.tcl,$(ECO_PNR_DIR)/8_eco.odb))
$(eval $(call eco_stage_rule,$(ECO_PNR_DIR)/final.odb,final,flow/final.tcl,$(ECO_PNR_DIR)/9_fill.odb))
$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.odb ;

$(eval $(call pnr_stamp_rule,eco-shc_lane-gds,$(ECO_PNR_DIR)/final.def flow/gds.py))
$(ECO_PNR_DIR)/final.gds: $(call pnr_stamp,eco-shc_lane-gds)
	@echo "eco layout: gds"
	@LEVEL=shc_lane PNR_DIR=$(ECO_PNR_DIR) $(KLAYOUT) -zz -r flow/gds.py > $(ECO_PNR_DIR)/gds.log 2>&1 || \
	  { tail -n 20 $(ECO_PNR_DIR)/gds.log; exit 1; }

# cells added, removed, resized and moved, nets rerouted, and the new flops'
# clock leaves and chains, against the released DEF
$(ECO_PNR_DIR)/reports/eco_changes.rpt: $(ECO_START_DIR)/shc_lane.def $(ECO_PNR_DIR)/final.def flow/eco/report.py
	$(PYTHON) flow/eco/report.py $(ECO_START_DIR)/shc_lane.def $(ECO_PNR_DIR)/final.def \
	  $(ECO_PNR_DIR)/eco_changes.txt $@

eco-layout: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.gds \
  $(ECO_PNR_DIR)/reports/eco_changes.rpt

# the changed region, new cells highlighted
$(ECO_PNR_DIR)/eco.png: $(ECO_PNR_DIR)/final.def flow/eco/image.tcl
	LEVEL=shc_lane PNR_DIR=$(ECO_PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD_GUI) flow/eco/image.tcl \
	  > $(ECO_PNR_DIR)/image.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/image.log; exit 1; }

eco-picture: $(ECO_PNR_DIR)/eco.png

# the lane's own views of the layout flow, one corner a session, which the
# top's GDS merge reads
eco_views := $(addprefix $(ECO_PNR_DIR)/,shc_lane.lef shc_lane_slow.lib shc_lane_typ.lib shc_lane_fast.lib)
$(eval $(call pnr_stamp_rule,eco-shc_lane-abstract,$(ECO_PNR_DIR)/final.odb flow/abstract.tcl $(ECO_LIB)))
$(eco_views) &: $(call pnr_stamp,eco-shc_lane-abstract)
	$(call eco_stage,flow/abstract.tcl,abstract_slow,CORNER=slow)
	$(call eco_stage,flow/abstract.tcl,abstract_typ,CORNER=typ)
	$(call eco_stage,flow/abstract.tcl,abstract_fast,CORNER=fast)

eco-views: $(eco_views)

# The hand-off set of the lane after the ECO, written as release 1.0's is,
# from the extraction of its whole sign-off run at each corner. Run
# make eco-signoff-lane first.
eco-handoff:
	$(MAKE) handoff-shc_lane HANDOFF_DIR=$(ECO_DIR)/handoff PNR_DIR=$(ECO_DIR)/pnr HANDOFF_RUN_SUFFIX=_eco

# The top keeps release 1.0's database: its DEF is copied as it stands and
# streamed again with the new lane's GDS.
ECO_TOP_DIR := $(ECO_DIR)/pnr/shc
$(eval $(call stamp_rule,eco-top-start,,,$(PNR_DIR)/shc/final.def $(PNR_DIR)/shc/final.v))
$(ECO_TOP_DIR)/final.def $(ECO_START_DIR)/shc.def $(ECO_START_DIR)/shc.v &: $(call stamp,eco-top-start)
	@mkdir -p $(ECO_TOP_DIR) $(ECO_START_DIR)
	cp $(PNR_DIR)/shc/final.def $(ECO_TOP_DIR)/final.def
	cp $(PNR_DIR)/shc/final.def $(ECO_START_DIR)/shc.def
	cp $(PNR_DIR)/shc/final.v $(ECO_START_DIR)/shc.v

$(eval $(call pnr_stamp_rule,eco-shc-gds,$(ECO_TOP_DIR)/final.def $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/shc_lane.lef flow/gds.py))
$(ECO_TOP_DIR)/final.gds: $(call pnr_stamp,eco-shc-gds)
	@echo "eco layout: gds of shc with the new lane"
	@LEVEL=shc PNR_DIR=$(ECO_TOP_DIR) LANE_GDS=$(ECO_PNR_DIR)/final.gds $(KLAYOUT) -zz -r flow/gds.py \
	  > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP_DIR)/gds.log; exit 1; }

eco-top-gds: $(ECO_TOP_DIR)/final.gds $(ECO_START_DIR)/shc.def $(ECO_START_DIR)/shc.v

# whole sign-off runs of both levels after the ECO, the lane first
eco-signoff-lane: eco-src eco-synth eco-layout
	$(SIGNOFF) run signoff/shc_lane_eco.toml -j $(SIGNOFF_JOBS)

eco-signoff-top: eco-src eco-top-gds
	$(SIGNOFF) run signoff/shc_eco.toml -j $(SIGNOFF_JOBS)

# the project's own checks on the lane after the ECO
eco-scan-flush: $(ECO_PNR_DIR)/final.v
	$(MAKE) scan-flush-shc_lane CHECK_PNR_DIR=$(ECO_DIR)/pnr CHECKS_DIR=$(ECO_DIR)/checks

eco-antenna-strict: $(ECO_PNR_DIR)/final.gds
	$(MAKE) antenna-strict-shc_lane CHECK_PNR_DIR=$(ECO_DIR)/pnr CHECKS_DIR=$(ECO_DIR)/checks

eco-xcheck: $(ECO_PNR_DIR)/final.v
	$(MAKE) xcheck-shc_lane CHECKS_DIR=$(ECO_DIR)/checks \
	  xcheck_views_shc_lane="rtl=$(ECO_LANE_SYNTH)/files.f synth=$(ECO_LANE_SYNTH)/synth.v final=$(ECO_PNR_DIR)/final.v"

# the top's netlist and DEF that the ECO's run judged are those of release 1.0's run
eco-top-same:
	@$(PYTHON) scripts/eco_top_same.py build/signoff/shc/report.json build/signoff/shc_eco/report.json \
	  $(PNR_DIR)/shc/final.def build/synth/shc/synth.v

# flat timing of the released top with the lane after the ECO, each level on
# its own sign-off run's parasitics at each corner
eco_flat_env = LANE_STAGE=final LANE_NETLIST=$(ECO_PNR_DIR)/final.v LANE_SPEF=$(ECO_PNR_DIR)/final.spef \
  LANE_SIGNOFF=build/signoff/shc_lane_eco TOP_STAGE=final TOP_NETLIST=$(PNR_DIR)/shc/final.v \
  TOP_SPEF=$(PNR_DIR)/shc/final.spef TOP_SIGNOFF=build/signoff/shc_eco OUT_DIR=$(ECO_DIR)/checks/flat

eco-flat-timing:
	$(MAKE) flat-timing CHECKS_DIR=$(ECO_DIR)/checks FLAT_STAGE_shc_lane=final FLAT_STAGE_shc=final \
	  flat_env="$(eco_flat_env)"
