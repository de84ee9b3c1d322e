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

$(eval $(call stamp_rule,eco-src,$(ECO_PATCHES) $(ECO_BASE) eco/eco.mk,))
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
ECO_NEW_RUNS := slip_sf16 slip_sf256 side_peak
.PHONY: eco-on-1.0
eco-on-1.0: $(ECO_SRC)/.applied
	@rm -rf $(ECO_ON_10) build/signoff/shc_eco.on_1.0
	@mkdir -p $(ECO_ON_10)
	@cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/design.json $(ECO_ON_10)/
	@cp -r rtl $(ECO_ON_10)/rtl
	@$(PYTHON) eco/design_json.py $(ECO_ON_10)/design.json $(ECO_ON_10) $(ECO_DIR)/shc_on_1.0.json $(ECO_NEW_RUNS)
	-$(SIGNOFF) run signoff/shc_eco.toml -D eco_design=shc_on_1.0 --only bench --out build/signoff/shc_eco.on_1.0 \
	  -j $(SIGNOFF_JOBS) > $(ECO_DIR)/on_1.0.log 2>&1
	@$(PYTHON) eco/on_1.0.py build/signoff/shc_eco.on_1.0 $(ECO_NEW_RUNS)
