# The previous release's RTL against this one: the locked bench must fail on
# it, and the two must differ at the identification bits alone. The
# equivalence job finds this release's netlist different from the previous
# RTL at those bits, and equivalent to it once the previous RTL takes this
# release's identification constants. Release 1.3's RTL is that of commit 2ca02c9,
# which folded it into the sources; the checkout's history must hold it.
PREVIOUS := 1.3
PREVIOUS_COMMIT := 2ca02c9
PREVIOUS_DIR := build/release_$(PREVIOUS)
PREVIOUS_SRC := $(PREVIOUS_DIR)/src
# ID and LANE_ID: 0x31 in release 1.3 and 0x40 in release 1.4 differ in bits 0, 4, 5 and 6 of the read data
ID_BITS_shc_lane := *cfg_rdata[0] *cfg_rdata[4] *cfg_rdata[5] *cfg_rdata[6]
ID_BITS_shc := *rsp_data[0] *rsp_data[4] *rsp_data[5] *rsp_data[6] *response_data[0] *response_data[4] \
  *response_data[5] *response_data[6]
PREVIOUS_RUNS := config
# the identification constants of the previous release and of this one
ID_EDITS := rtl/lane/lane_cfg.sv:h4C41_4E31:h4C41_4E40 rtl/top/cmd_parser.sv:h5348_4331:h5348_4340

.PHONY: previous-src on-previous eq-previous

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

# synthesis of the previous RTL, whose stages the equivalence job takes as hints
define previous_rules
$(PREVIOUS_DIR)/synth/$(1)/synth.v: $(PREVIOUS_DIR)/$(1).f
	@mkdir -p $$(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(PREVIOUS_DIR)/$(1).f $$(@D) > $$(@D)/synth.log 2>&1 || \
	  { tail -n 40 $$(@D)/synth.log; exit 1; }

$(eval $(call stamp_rule,eq-previous-$(1),build/synth/$(1)/synth.v scripts/release/eq_differs.py $(EQUIV_INPUTS) $(kit_libs),$(EQUIV_VERSION) $(PREVIOUS_COMMIT)))
$(STAMPS)/eq-previous-$(1).pass: $(call stamp,eq-previous-$(1)) $(PREVIOUS_DIR)/synth/$(1)/synth.v
	@mkdir -p build/eq
	@rm -f $$@
	-$(EQUIV) $(1) $(PREVIOUS_DIR)/$(1).f build/synth/$(1)/synth.v $(PREVIOUS_DIR)/synth/$(1)/stages \
	  build/eq/on-$(PREVIOUS)-$(1) > build/eq/on-$(PREVIOUS)-$(1).log 2>&1; echo $$$$? > build/eq/on-$(PREVIOUS)-$(1).exit
	$(PYTHON) scripts/release/eq_differs.py build/eq/on-$(PREVIOUS)-$(1) build/eq/on-$(PREVIOUS)-$(1).exit $(ID_BITS_$(1))
	@touch $$@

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

# different at the identification bits, and equivalent once they are the same
eq-previous: $(foreach level,$(LEVELS),$(STAMPS)/eq-previous-$(level).pass $(STAMPS)/eq-same-$(level).pass)
