# enable test of the clock gates and their hand mutants
GATES_DIR := build/gates
GATE_BOUNDS := tb/gates/gate_bounds.tsv
GATE_RUN ?= config
GATE_JOBS ?= 4
GATE_SECONDS ?= 300

# Closed mutants try the runs in this order: the three broadest first, then
# by run time. Runs of design.json that are not named here follow.
GATE_KILL_ORDER ?= config acquire workload ppm_delay reset_min reconfig reset_core reset_lane backpressure join \
  steer_loop lock_loss

# Each run uses one thread of the simulator, so that the mutants can run four at a time.
gate_sim = env SIM="$(SIM)" SIM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/gates
gate_options = --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" --design $(CHECK_DESIGN) --seconds $(GATE_SECONDS)

.PHONY: gate-bounds gate-test gate-mutants

gate-bounds:
	@rm -rf $(GATES_DIR)/bounds
	$(gate_sim)/gate_test.py $(gate_options) --out $(GATES_DIR)/bounds --run $(GATE_RUN) --write-bounds $(GATE_BOUNDS)

gate-test:
	@rm -rf $(GATES_DIR)/test
	$(gate_sim)/gate_test.py $(gate_options) --out $(GATES_DIR)/test --run $(GATE_RUN) --bounds $(GATE_BOUNDS)

gate-mutants:
	@rm -rf $(GATES_DIR)/mutants
	$(gate_sim)/gate_mutants.py $(gate_options) --out $(GATES_DIR)/mutants --run $(GATE_RUN) --bounds $(GATE_BOUNDS) \
	  --order "$(GATE_KILL_ORDER)" --jobs $(GATE_JOBS)

# Bad inputs of the enable test, judged on the log of the last make gate-test.
# Each probe passes only where the test fails and names the miss.
gate_log := $(GATES_DIR)/test/sim.log
gate_probe_dir := $(GATES_DIR)/probes
gate_first_row = $(subst [,\[,$(subst ],\],$(subst .,\.,$(shell grep -v -m 1 '^\#' $(GATE_BOUNDS) | cut -f 1))))
GATE_PROBES := gate-probe-bound gate-probe-row gate-probe-stray gate-probe-quiet gate-probe-cut gate-probe-verdict

.PHONY: gate-probes $(GATE_PROBES)

gate-probes: $(GATE_PROBES)

# $(call gate_probe,NAME,PATTERN,LOG,TABLE)
define gate_probe
	@$(EXPECT_FAIL) gate-$(1) '$(2)' $(gate_probe_dir)/$(1)/run.log \
	  $(PYTHON) scripts/gates/gate_test.py --design $(CHECK_DESIGN) --run $(GATE_RUN) \
	  --out $(gate_probe_dir)/$(1) --log $(3) --bounds $(4)
endef

# the first gate's bound cut below its share
gate-probe-bound:
	@rm -rf $(gate_probe_dir)/bound
	@$(PROBE_EDIT) $(GATE_BOUNDS) $(gate_probe_dir)/bound/bounds.tsv \
	  '^($(gate_first_row)(\t[0-9.]+){3})\t[0-9.]+$$' '\1\t0.0001' > /dev/null
	$(call gate_probe,bound,^FAIL gate \S+ opens on .* above its bound 0\.0001,$(gate_log),$(gate_probe_dir)/bound/bounds.tsv)

# the first gate's row deleted
gate-probe-row:
	@rm -rf $(gate_probe_dir)/row
	@$(PROBE_EDIT) $(GATE_BOUNDS) $(gate_probe_dir)/row/bounds.tsv '^$(gate_first_row)\t.*\n' '' > /dev/null
	$(call gate_probe,row,^FAIL gate \S+ has no row,$(gate_log),$(gate_probe_dir)/row/bounds.tsv)

# a row for a gate that the design does not hold
gate-probe-stray:
	@rm -rf $(gate_probe_dir)/stray
	@$(PROBE_EDIT) $(GATE_BOUNDS) $(gate_probe_dir)/stray/bounds.tsv '\Z' \
	  'shc_tb.dut.u_spare_gate\t100\t10\t0.1000\t0.1350\n' > /dev/null
	$(call gate_probe,stray,^FAIL row shc_tb\.dut\.u_spare_gate names no gate,$(gate_log),$(gate_probe_dir)/stray/bounds.tsv)

# the first gate's count of open edges set to 0
gate-probe-quiet:
	@rm -rf $(gate_probe_dir)/quiet
	@$(PROBE_EDIT) $(gate_log) $(gate_probe_dir)/quiet/sim.log '^(GATE $(gate_first_row)\.u_gate_monitor edges \d+ open) \d+$$' \
	  '\1 0' > /dev/null
	$(call gate_probe,quiet,^FAIL gate \S+ never opens,$(gate_probe_dir)/quiet/sim.log,$(GATE_BOUNDS))

# the log cut in the middle of its second count
gate-probe-cut:
	@rm -rf $(gate_probe_dir)/cut
	@$(PROBE_EDIT) $(gate_log) $(gate_probe_dir)/cut/sim.log '^(GATE .*\nGATE \S{12})[\s\S]*\Z' '\1' > /dev/null
	$(call gate_probe,cut,^FAIL line [0-9]+ of \S+ cannot be parsed,$(gate_probe_dir)/cut/sim.log,$(GATE_BOUNDS))

# the log cut before its verdict
gate-probe-verdict:
	@rm -rf $(gate_probe_dir)/verdict
	@$(PROBE_EDIT) $(gate_log) $(gate_probe_dir)/verdict/sim.log '^BENCH PASS\n[\s\S]*\Z' '' > /dev/null
	$(call gate_probe,verdict,^FAIL the run \w+ did not end with BENCH PASS,$(gate_probe_dir)/verdict/sim.log,$(GATE_BOUNDS))
