include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/probes.mk
include flow/handoff.mk
include scripts/ppm_netlist.mk
include scripts/bench_steer.mk
include scripts/bench_long.mk
include scripts/power/power.mk
include scripts/gates/gates.mk

LEVELS := shc_lane shc
STAMPS := build/stamps
SIGNOFF := signoff
SIGNOFF_VERSION := $(shell $(SIGNOFF) --version)
SIGNOFF_JOBS := 4
OPENROAD := openroad -no_splash -exit

.DELETE_ON_ERROR:
.PHONY: all synth eq eq-place early early-ci bench bench-lane mutants coverage place layout ci signoff handoff FORCE

all: synth

# sources
rtl_files = $(shell sed -e 's@//.*@@' -e 's@#.*@@' -e '/^[[:space:]]*[-+]/d' rtl/$(1).f 2>/dev/null)
kit_libs := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
signoff_config = signoff/$(1).toml signoff/$(1).limits.toml signoff/$(1).common.toml signoff/pending \
  $(if $(filter shc,$(1)),design.json signoff/shc_lane_placed.toml signoff/shc_lane_none.toml signoff/shc_lane_handoff.toml,designs/$(1).json)
constraints = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/common.sdc

# content stamps
# $(call stamp_rule,NAME,FILES,VERSION,HASHED) writes a file that changes only with the content of FILES
# and HASHED or with the version, so that a stage redoes for a change of content and never of date alone.
# FILES are made first where a rule makes them, HASHED files only count where they already stand.
stamp = $(STAMPS)/$(1).sha256
define stamp_rule
$(STAMPS)/$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(4) > $$@.new && echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
define synth_rules
$(eval $(call stamp_rule,synth-$(1),rtl/$(1).f $(call rtl_files,$(1)) $(SYNTH_SCRIPT) constraints/$(1)_func.sdc constraints/common.sdc $(kit_libs),$(SYNTH_VERSION)))
build/synth/$(1)/synth.v: $(call stamp,synth-$(1))
	@mkdir -p $$(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $(1) rtl/$(1).f build/synth/$(1) > build/synth/$(1)/synth.log 2>&1 || \
	  { tail -n 40 build/synth/$(1)/synth.log; exit 1; }
	@cat build/synth/$(1)/counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(foreach level,$(LEVELS),build/synth/$(level)/synth.v)

# equivalence with the RTL
# $(call eq_rules,NAME,LEVEL,NETLIST,OUTPUT_PORTS)
define eq_rules
$(eval $(call stamp_rule,eq-$(1),$(3) rtl/$(2).f $(call rtl_files,$(2)) $(EQUIV_INPUTS) $(kit_libs),$(EQUIV_VERSION) $(4)))
$(STAMPS)/eq-$(1).pass: $(call stamp,eq-$(1)) build/synth/$(2)/synth.v
	@mkdir -p build/eq
	@rm -f $$@
	$(EQUIV) $(2) rtl/$(2).f $(3) build/synth/$(2)/stages build/eq/$(1) $(4) > build/eq/$(1).log 2>&1 || \
	  { tail -n 20 build/eq/$(1).log; exit 1; }
	@tail -n 1 build/eq/$(1).log
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call eq_rules,$(level)-synth,$(level),build/synth/$(level)/synth.v,)))
$(eval $(call eq_rules,shc_lane-place,shc_lane,$(PNR_DIR)/shc_lane/place.v,$(EQUIV_SCAN_PORTS_shc_lane)))

eq: $(foreach level,$(LEVELS),$(STAMPS)/eq-$(level)-synth.pass)

eq-place: $(STAMPS)/eq-shc_lane-place.pass

# early sign-off: constraints and taps before routing, on the synthesized netlist unless given another
EARLY_shc_lane ?= build/synth/shc_lane/synth.v
EARLY_shc ?= build/synth/shc/synth.v

# The top takes the lane's views once the layout has written all four, and the lane's RTL ports before
# that. The views are only read here, because a rule that made them would start the lane's layout.
lane_view_files := $(addprefix $(PNR_DIR)/shc_lane/,shc_lane.lef shc_lane_slow.lib shc_lane_typ.lib shc_lane_fast.lib)
LANE_VIEWS ?= $(if $(filter-out $(wildcard $(lane_view_files)),$(lane_view_files)),none,placed)
early_options_shc = -D lane_views=$(LANE_VIEWS)
early_hashed_shc = $(if $(filter placed,$(LANE_VIEWS)),$(lane_view_files))

define early_rules
$(eval $(call stamp_rule,early-$(1),$(EARLY_$(1)) $(call constraints,$(1)) $(call signoff_config,$(1)),$(SIGNOFF_VERSION) $(EARLY_$(1)) $(early_options_$(1)),$(early_hashed_$(1))))
$(STAMPS)/early-$(1).pass: $(call stamp,early-$(1))
	@rm -f $$@
	$(SIGNOFF) run signoff/$(1).toml --early $(EARLY_$(1)) $(early_options_$(1)) -j $(SIGNOFF_JOBS)
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(foreach level,$(LEVELS),$(STAMPS)/early-$(level).pass)

# the lane is judged on the database that CI places, the top on its synthesized netlist
early-ci: $(PNR_DIR)/shc_lane/3_place_global.def
	$(MAKE) early EARLY_shc_lane=$(PNR_DIR)/shc_lane/3_place_global.def

# bench, coverage and mutants on the RTL, for each level
BENCH_CHECKS_shc := lock,design,bench,coverage,mutants
BENCH_CHECKS_shc_lane := lock,design,bench,coverage,mutants
# CI runs both levels' steps side by side
BENCH_JOBS := 7
bench_files := $(shell find tb tests/cases -type f 2>/dev/null) $(call rtl_files,shc)

define bench_rules
$(eval $(call stamp_rule,bench-$(1),rtl/shc.f $(bench_files) $(call signoff_config,$(1)),$(SIGNOFF_VERSION) $(BENCH_CHECKS_$(1))))
$(STAMPS)/bench-$(1).pass: $(call stamp,bench-$(1))
	@rm -f $$@
	$(SIGNOFF) run signoff/$(1).toml --only $(BENCH_CHECKS_$(1)) --out build/signoff/$(1).bench -j $(BENCH_JOBS)
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call bench_rules,$(level))))

bench: $(STAMPS)/bench-shc.pass

bench-lane: $(STAMPS)/bench-shc_lane.pass

# the mutants of the top's bench alone
mutants:
	$(SIGNOFF) run signoff/shc.toml --only lock,design,mutants --out build/signoff/shc.mutants -j $(SIGNOFF_JOBS)

# coverage of the RTL by every bench run
coverage:
	$(SIGNOFF) run signoff/shc.toml --only coverage --out build/signoff/shc.coverage -j $(SIGNOFF_JOBS)

# layout
place: pnr-place

layout: pnr-final

# continuous integration, step by step in .ci/run
ci: bench bench-lane on-previous on-previous-cases gate-test synth eq pnr-ci probes-ci eq-place early-ci

# Whole sign-off of every level, the lane first, then the project's own
# checks; the top is judged against the lane's timing views written from the
# lane's sign-off extraction at each corner. SIGNOFF_RECORD=--record renews
# runs/signoff.csv from these runs.
SIGNOFF_RECORD ?=
signoff: synth layout
	$(SIGNOFF) run signoff/shc_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
	$(MAKE) handoff-shc_lane
	$(SIGNOFF) run signoff/shc.toml -D lane_views=handoff -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
	$(MAKE) checks
	$(MAKE) on-previous on-previous-cases eq-previous gate-test

# every hand-off view, after make signoff
handoff:
	$(MAKE) handoff-set

# the lock detector's figures from the model (a generated file, committed as doc/lock_table.rst)
.PHONY: lock-table
lock-table:
	cd model && $(PYTHON) lock_table.py --processes 4 > ../doc/lock_table.rst.new
	mv doc/lock_table.rst.new doc/lock_table.rst

FORCE:


include scripts/release/release.mk
