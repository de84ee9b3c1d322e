# The previous release's RTL against this one. The locked bench must fail on
# it: the identification check in the config run, and the cases of the top's
# changed rules. The lane's function and layout are the previous release's, so
# this release's lane netlist must be equivalent to the previous lane RTL. The
# top's function changes, so its netlist is not compared. Release 1.4's RTL is
# that of commit 629dde3; the checkout's history must hold it.
PREVIOUS := 1.4
PREVIOUS_COMMIT := 629dde3
PREVIOUS_DIR := build/release_$(PREVIOUS)
PREVIOUS_SRC := $(PREVIOUS_DIR)/src
PREVIOUS_RUNS := config
# the identification constants of the previous release and of this one
ID_EDITS := rtl/top/cmd_parser.sv:h5348_4340:h5348_4350
EQ_PREVIOUS_LEVELS := shc_lane

.PHONY: previous-src on-previous on-previous-cases eq-previous

# the previous RTL with this release's bench, model, cases and designs
$(PREVIOUS_SRC)/.ready:
	@rm -rf $(PREVIOUS_SRC) && mkdir -p $(PREVIOUS_SRC)
	@git cat-file -e $(PREVIOUS_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release $(PREVIOUS): commit $(PREVIOUS_COMMIT) is not in this checkout's history"; exit 1; }
	@git archive $(PREVIOUS_COMMIT) rtl | tar -x -C $(PREVIOUS_SRC)
	@cp -r tb model tests designs design.json $(PREVIOUS_SRC)/
	@touch $@

previous-src: $(PREVIOUS_SRC)/.ready

# the previous RTL with this release's identification constants, which must
# be equivalent to this release's netlists
PREVIOUS_SAME := $(PREVIOUS_DIR)/same
$(PREVIOUS_SAME)/.ready: $(PREVIOUS_SRC)/.ready
	@rm -rf $(PREVIOUS_SAME) && mkdir -p $(PREVIOUS_SAME)
	@cp -r $(PREVIOUS_SRC)/rtl $(PREVIOUS_SAME)/
	@for edit in $(ID_EDITS); do \
	  file=$${edit%%:*}; rest=$${edit#*:}; old=$${rest%%:*}; new=$${rest#*:}; \
	  test "$$(grep -c "$$old" $(PREVIOUS_SAME)/$$file)" = 1 || { echo "release $(PREVIOUS): $$old not once in $$file"; exit 1; }; \
	  sed -i "s/$$old/$$new/" $(PREVIOUS_SAME)/$$file; \
	done
	@touch $@

# file lists of the previous RTL that count from the project's root
$(PREVIOUS_DIR)/%.f: $(PREVIOUS_SRC)/.ready
	@sed -e 's@//.*@@' -e 's@#.*@@' -e '/^[[:space:]]*$$/d' -e 's@^[[:space:]]*\([^-+]\)@$(PREVIOUS_SRC)/\1@' \
	  $(PREVIOUS_SRC)/rtl/$*.f > $@

$(PREVIOUS_SAME)/%.f: $(PREVIOUS_SAME)/.ready
	@sed -e 's@//.*@@' -e 's@#.*@@' -e '/^[[:space:]]*$$/d' -e 's@^[[:space:]]*\([^-+]\)@$(PREVIOUS_SAME)/\1@' \
	  $(PREVIOUS_SRC)/rtl/$*.f > $@

# the locked bench's identification check on the previous RTL: every run must fail
on-previous: $(PREVIOUS_SRC)/.ready
	@rm -rf build/signoff/shc.on_$(PREVIOUS)
	@$(PYTHON) scripts/release/design_json.py $(PREVIOUS_SRC)/design.json $(PREVIOUS_SRC) \
	  $(PREVIOUS_DIR)/shc_on_previous.json $(PREVIOUS_RUNS)
	@sed 's@^design = .*@design = "$(PREVIOUS_DIR)/shc_on_previous.json"@' signoff/shc.toml > $(PREVIOUS_DIR)/shc_on_previous.toml
	-$(SIGNOFF) run $(PREVIOUS_DIR)/shc_on_previous.toml --only bench --out build/signoff/shc.on_$(PREVIOUS) \
	  -j $(SIGNOFF_JOBS) > $(PREVIOUS_DIR)/on_previous.log 2>&1
	@$(PYTHON) scripts/release/on_previous.py build/signoff/shc.on_$(PREVIOUS) $(PREVIOUS_RUNS)

# the cases of the top's changed rules on the previous RTL with this release's
# identification: each must fail on function
PREVIOUS_CASES := nearest_start nearest_restart fanout_lane1 fanout_lane2 phase_loop
PREVIOUS_CASES_SRC := $(PREVIOUS_DIR)/cases

on-previous-cases: $(PREVIOUS_SAME)/.ready
	@rm -rf $(PREVIOUS_CASES_SRC) build/signoff/shc.cases_on_$(PREVIOUS) && mkdir -p $(PREVIOUS_CASES_SRC)
	@cp -r $(PREVIOUS_SAME)/rtl tb model tests designs design.json $(PREVIOUS_CASES_SRC)/
	@$(PYTHON) scripts/release/design_json.py $(PREVIOUS_CASES_SRC)/design.json $(PREVIOUS_CASES_SRC) \
	  $(PREVIOUS_DIR)/shc_cases_on_previous.json $(PREVIOUS_CASES)
	@sed -e 's@^design = .*@design = "$(PREVIOUS_DIR)/shc_cases_on_previous.json"@' signoff/shc.toml \
	  > $(PREVIOUS_DIR)/shc_cases_on_previous.toml
	-$(SIGNOFF) run $(PREVIOUS_DIR)/shc_cases_on_previous.toml --only bench --out build/signoff/shc.cases_on_$(PREVIOUS) \
	  -j $(SIGNOFF_JOBS) > $(PREVIOUS_DIR)/cases_on_previous.log 2>&1
	@$(PYTHON) scripts/release/on_previous.py --function build/signoff/shc.cases_on_$(PREVIOUS) $(PREVIOUS_CASES)

# synthesis of the previous RTL, whose stages the equivalence job takes as hints
define previous_rules
$(PREVIOUS_DIR)/synth/$(1)/synth.v: $(PREVIOUS_DIR)/$(1).f
	@mkdir -p $$(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(PREVIOUS_DIR)/$(1).f $$(@D) > $$(@D)/synth.log 2>&1 || \
	  { tail -n 40 $$(@D)/synth.log; exit 1; }

$(eval $(call stamp_rule,eq-same-$(1),build/synth/$(1)/synth.v $(EQUIV_INPUTS) $(kit_libs),$(EQUIV_VERSION) $(PREVIOUS_COMMIT) $(ID_EDITS)))
$(STAMPS)/eq-same-$(1).pass: $(call stamp,eq-same-$(1)) $(PREVIOUS_DIR)/synth/$(1)/synth.v $(PREVIOUS_SAME)/$(1).f
	@mkdir -p build/eq
	@rm -f $$@
	$(EQUIV) $(1) $(PREVIOUS_SAME)/$(1).f build/synth/$(1)/synth.v $(PREVIOUS_DIR)/synth/$(1)/stages \
	  build/eq/same-$(PREVIOUS)-$(1) > build/eq/same-$(PREVIOUS)-$(1).log 2>&1 || \
	  { tail -n 20 build/eq/same-$(PREVIOUS)-$(1).log; exit 1; }
	@job=build/eq/same-$(PREVIOUS)-$(1); grep -h 'Verdict' $$$$job/$$$$(sed -n "s/^log_file: *//p" $$$$job/job.yaml) | cut -c 1-160
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call previous_rules,$(level))))

# the lane equivalent to the previous release's
eq-previous: $(foreach level,$(EQ_PREVIOUS_LEVELS),$(STAMPS)/eq-same-$(level).pass)
