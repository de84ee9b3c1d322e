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
# top with them, then the own checks on the mirror
eco-signoff:
	$(MAKE) eco-signoff-lane
	$(MAKE) eco-handoff
	$(MAKE) eco-signoff-top
	$(MAKE) eco-checks
