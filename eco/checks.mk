# The project's own checks on the ECO'd design: the new lane with release
# 1.0's top. build/eco mirrors the folders that the checks read: the new
# lane's layout, netlists and sign-off run are its own, and the top's are
# links to release 1.0's, but for its GDS, which holds the new lane.

ECO_TOP_LINKED := final.v final.odb final.spef place.v
ECO_CHECK_VARS := CHECK_PNR_DIR=$(ECO_DIR)/pnr CHECK_SIGNOFF_DIR=$(ECO_DIR)/signoff \
  CHECK_SYNTH_DIR=$(ECO_DIR)/synth CHECKS_DIR=$(ECO_DIR)/checks \
  CHECK_RTL_shc_lane=$(ECO_DIR)/shc_lane.f CHECK_RTL_shc=$(ECO_DIR)/shc.f CHECK_DESIGN=$(ECO_DIR)/shc_eco.json

.PHONY: eco-mirror eco-checks eco-signoff

# file lists of the patched RTL that count from the project's root
$(ECO_DIR)/%.f: $(ECO_SRC)/.applied
	@sed -e 's@//.*@@' -e 's@#.*@@' -e '/^[[:space:]]*$$/d' -e 's@^[[:space:]]*@$(ECO_SRC)/@' $(ECO_SRC)/rtl/$*.f > $@

eco-mirror: $(ECO_DIR)/shc_lane.f $(ECO_DIR)/shc.f $(ECO_DIR)/shc_eco.json eco-top-gds
	@mkdir -p $(ECO_DIR)/pnr/shc $(ECO_DIR)/synth $(ECO_DIR)/signoff
	@for file in $(ECO_TOP_LINKED); do ln -sfn $(CURDIR)/$(PNR_DIR)/shc/$$file $(ECO_DIR)/pnr/shc/$$file; done
	@ln -sfn $(CURDIR)/build/synth/shc $(ECO_DIR)/synth/shc
	@ln -sfn $(CURDIR)/build/signoff/shc_lane_eco $(ECO_DIR)/signoff/shc_lane
	@ln -sfn $(CURDIR)/build/signoff/shc_eco $(ECO_DIR)/signoff/shc

# the same checks as make checks, on the mirror
eco-checks: eco-mirror
	$(MAKE) checks $(ECO_CHECK_VARS)

# the ECO's whole sign-off: the lane, its hand-off views from that run, the
# top with them, the own checks on the mirror, release 1.0's bench with
# lock_mode 1, and every hand-off view from the ECO'd databases
eco-signoff:
	$(MAKE) eco-signoff-lane
	$(MAKE) eco-handoff
	$(MAKE) eco-signoff-top
	$(MAKE) eco-checks
	$(MAKE) eco-lock-mode-1
	$(MAKE) eco-handoff-all

# Every hand-off view from the ECO'd databases: the new lane's, and the
# released top's with the new lane's views and GDS, each level's record
# being its ECO sign-off run (the top's run judged release 1.0's own DEF).
# The flat reports come from eco-checks. The manifest is then compared
# with release 1.0's, which make handoff-1.0 writes after make signoff-1.0.
# make handoff is this set: release 1.1's views.
ECO_HANDOFF_VARS := HANDOFF_DIR=$(ECO_DIR)/handoff PNR_DIR=$(ECO_DIR)/pnr HANDOFF_SIGNOFF=$(ECO_DIR)/signoff \
  HANDOFF_FLAT=$(ECO_DIR)/checks/flat handoff_record_shc="$(PNR_DIR)/shc/final.def $(ECO_DIR)/pnr/shc/final.gds"

.PHONY: eco-handoff-all eco-handoff-compare handoff

eco-handoff-all: eco-mirror
	$(MAKE) handoff-set $(ECO_HANDOFF_VARS)

handoff: eco-handoff-all

eco-handoff-compare:
	@$(PYTHON) eco/compare_manifests.py $(HANDOFF_DIR)/MANIFEST.txt $(ECO_DIR)/handoff/MANIFEST.txt

# Release 1.0's bench and cases on the patched RTL with lock_mode held at 1
# in every lane (eco/lock_mode_force.sv): every run of release 1.0's
# sign-off benches must pass as on release 1.0. Its probe runs fade without
# the force, whose loss of lock then comes 16 symbols before release 1.0's
# case expects it.
ECO_MODE1_DIR := $(ECO_DIR)/lock_mode_1
ECO_MODE1_JOBS ?= 4
ECO_MODE1_THREADS ?= 2
eco_mode1 = env SIM="$(SIM)" SIM_THREADS=$(ECO_MODE1_THREADS) $(PYTHON) eco/lock_mode_1.py

.PHONY: eco-lock-mode-1 probe-eco-lock-mode-1

eco-lock-mode-1: $(ECO_DIR)/shc.f
	@rm -rf $(ECO_MODE1_DIR)
	$(eco_mode1) $(ECO_MODE1_DIR) $(CHECK_SIM) "$(CHECK_MODELS)" $(ECO_DIR)/shc.f --jobs $(ECO_MODE1_JOBS)

probe-eco-lock-mode-1: dir = $(PROBES_DIR)/eco-lock-mode-1
probe-eco-lock-mode-1: $(ECO_DIR)/shc.f
	@rm -rf $(dir)
	@$(EXPECT_FAIL) eco-lock-mode-1 '^without the force: fade: BENCH FAIL' $(dir)/run.log \
	  $(eco_mode1) $(dir)/check $(CHECK_SIM) "$(CHECK_MODELS)" $(ECO_DIR)/shc.f --no-force fade

PROBES_CI += probe-eco-lock-mode-1
