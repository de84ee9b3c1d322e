include tools/tools.mk
include flow/flow.mk

LEVELS := shc_lane shc
STAMPS := build/stamps
SIGNOFF := signoff
SIGNOFF_VERSION := $(shell $(SIGNOFF) --version)
SIGNOFF_JOBS := 4
OPENROAD := openroad -no_splash -exit

.DELETE_ON_ERROR:
.PHONY: all synth eq eq-place early early-ci bench place ci signoff FORCE

all: synth

# sources
rtl_files = $(shell sed -e 's@//.*@@' -e 's@#.*@@' -e '/^[[:space:]]*[-+]/d' rtl/$(1).f 2>/dev/null)
kit_libs := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
signoff_config = signoff/$(1).toml signoff/$(1).limits.toml $(if $(filter shc,$(1)),design.json,designs/$(1).json)
constraints = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/common.sdc
lane_views = $(if $(filter shc,$(1)),$(wildcard $(PNR_DIR)/shc_lane/shc_lane.lef $(PNR_DIR)/shc_lane/shc_lane_*.lib))

# content stamps
# $(call stamp,NAME,FILES,VERSION) names a file that is rewritten only when the content of FILES or the
# tool version changes, so a stage that depends on it is redone for a change of content, never of date
stamp = $(STAMPS)/$(1).sha256
define stamp_rule
$(STAMPS)/$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new && echo '$(3)' >> $$@.new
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

define early_rules
$(eval $(call stamp_rule,early-$(1),$(EARLY_$(1)) $(call constraints,$(1)) $(call signoff_config,$(1)) $(call lane_views,$(1)),$(SIGNOFF_VERSION) $(EARLY_$(1))))
$(STAMPS)/early-$(1).pass: $(call stamp,early-$(1))
	@rm -f $$@
	$(SIGNOFF) run signoff/$(1).toml --early $(EARLY_$(1)) -j $(SIGNOFF_JOBS)
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(foreach level,$(LEVELS),$(STAMPS)/early-$(level).pass)

# the lane is judged on the database that CI places, the top on its synthesized netlist
early-ci: $(PNR_DIR)/shc_lane/3_place_global.def
	$(MAKE) early EARLY_shc_lane=$(PNR_DIR)/shc_lane/3_place_global.def

# bench on the RTL
bench_files := $(shell find tb tests/cases -type f 2>/dev/null) $(call rtl_files,shc)
$(eval $(call stamp_rule,bench,rtl/shc.f $(bench_files) $(call signoff_config,shc),$(SIGNOFF_VERSION)))
$(STAMPS)/bench.pass: $(call stamp,bench)
	@rm -f $@
	$(SIGNOFF) run signoff/shc.toml --only lock,design,bench --out build/signoff/shc.bench -j $(SIGNOFF_JOBS)
	@touch $@

bench: $(STAMPS)/bench.pass

# layout
place: pnr-place

# continuous integration
ci: bench pnr-ci eq-place early-ci

# whole sign-off of every level, the lane first
signoff: synth place
	$(SIGNOFF) run signoff/shc_lane.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/shc.toml -j $(SIGNOFF_JOBS)

FORCE:
