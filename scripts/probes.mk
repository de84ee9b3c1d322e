PROBES_DIR := build/probes
PROBE_EDIT := $(PYTHON) scripts/probes/edit.py
EXPECT_FAIL := bash scripts/probes/expect_fail.sh

include tools/probes.mk

# Each probe breaks one input of a check in a copy under build/probes and
# passes only where the check fails on it and names the miss. The first group
# runs on what CI builds in seconds, equivalence takes minutes a netlist, and
# flat timing reads both levels' layouts and the parasitics of their sign-off
# runs, which CI does not make.
PROBES_CI := probe-xcheck-lane probe-xcheck-top probe-scan-cut probe-scan-shift \
  probe-floorplan-sram probe-floorplan-keepout probe-floorplan-chain probe-floorplan-layers \
  probe-utilization probe-antenna probe-model probe-lock-mode probe-on-previous-cases
PROBES_EQ := probe-eq-synth probe-eq-place
PROBES_LAYOUT := probe-flat-gray probe-flat-tree probe-flat-setup probe-flat-exception \
  probe-flat-corner probe-flat-foreign probe-flat-net probe-flat-stale

.PHONY: probes probes-ci $(PROBES_CI) $(PROBES_EQ) $(PROBES_LAYOUT)

# every probe runs, and the target fails at the end if any failed
probe_all = @status=0; for probe in $(1); do \
  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$probe || status=1; done; exit $$status

probes:
	$(call probe_all,$(PROBES_CI) $(PROBES_EQ) $(PROBES_LAYOUT) $(PROBES_LONG))

probes-ci:
	$(call probe_all,$(PROBES_CI))

# four-state reset check: a register of each level loses its reset
probe-xcheck-lane: dir = $(PROBES_DIR)/xcheck-lane
probe-xcheck-lane:
	@rm -rf $(dir)
	@$(PROBE_EDIT) rtl/lane/lane_cfg.sv $(dir)/lane_cfg.sv \
	  "^[ \t]*locked[ \t]+<= 1'b0;\n(?=[ \t]*code_phase[ \t]+<= '0;)" "" > /dev/null
	@$(PROBE_EDIT) rtl/shc_lane.f $(dir)/shc_lane.f '^rtl/lane/lane_cfg\.sv$$' $(dir)/lane_cfg.sv > /dev/null
	@$(EXPECT_FAIL) xcheck-lane '^ *rtl: [0-9.]+ ns: locked = ' $(dir)/run.log \
	  env SIM="$(SIM)" $(PYTHON) scripts/xcheck/xcheck.py --level shc_lane --out $(dir)/check \
	  --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" rtl=$(dir)/shc_lane.f

probe-xcheck-top: dir = $(PROBES_DIR)/xcheck-top
probe-xcheck-top:
	@rm -rf $(dir)
	@$(PROBE_EDIT) rtl/top/cmd_parser.sv $(dir)/cmd_parser.sv \
	  "^[ \t]*rsp_valid <= 1'b0;\n(?=[ \t]*status <= STATUS_DONE;)" "" > /dev/null
	@$(PROBE_EDIT) rtl/shc.f $(dir)/shc.f '^rtl/top/cmd_parser\.sv$$' $(dir)/cmd_parser.sv > /dev/null
	@$(EXPECT_FAIL) xcheck-top '^ *rtl: [0-9.]+ ns: rsp_valid = ' $(dir)/run.log \
	  env SIM="$(SIM)" $(PYTHON) scripts/xcheck/xcheck.py --level shc --out $(dir)/check \
	  --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" rtl=$(dir)/shc.f

# scan flush: one chain cut, which the trace of the netlist must find, and one
# flop taken out of shift, which only the simulation can find
PROBE_SCAN_NETLIST ?= $(call check_layout_netlist,shc_lane)
PROBE_NETLIST_EDIT := $(PYTHON) scripts/probes/netlist_edit.py

probe-scan-cut: dir = $(PROBES_DIR)/scan-cut
probe-scan-cut:
	@rm -rf $(dir)
	@$(PROBE_NETLIST_EDIT) $(PROBE_SCAN_NETLIST) $(dir)/shc_lane.v --cell 'sg13g2_sdf\w+' --pin SCD \
	  --index 1000 --tie "1'b0" > /dev/null
	@$(EXPECT_FAIL) scan-cut 'chain from scan_in\[[0-3]\] forks or stops after' $(dir)/run.log \
	  env SIM="$(SIM)" $(PYTHON) scripts/scan_flush/scan_flush.py --level shc_lane --out $(dir)/check \
	  --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" $(dir)/shc_lane.v

probe-scan-shift: dir = $(PROBES_DIR)/scan-shift
probe-scan-shift:
	@rm -rf $(dir)
	@$(PROBE_NETLIST_EDIT) $(PROBE_SCAN_NETLIST) $(dir)/shc_lane.v --cell 'sg13g2_sdf\w+' --pin SCE \
	  --index 1000 --tie "1'b0" > /dev/null
	@$(EXPECT_FAIL) scan-shift '^flush chain [0-9]+: FAIL' $(dir)/run.log \
	  env SIM="$(SIM)" $(PYTHON) scripts/scan_flush/scan_flush.py --level shc_lane --out $(dir)/check \
	  --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" $(dir)/shc_lane.v

# equivalence: an AND gate of the lane becomes an OR, in the synthesized and
# in the placed netlist
probe-eq-synth: dir = $(PROBES_DIR)/eq-synth
probe-eq-synth:
	@rm -rf $(dir)
	@$(PROBE_NETLIST_EDIT) build/synth/shc_lane/synth.v $(dir)/shc_lane.v --cell sg13g2_and2_1 \
	  --master sg13g2_or2_1 --record $(dir)/changed.txt > /dev/null
	@$(EXPECT_FAIL) eq-synth "$(call EQUIV_SUSPECT,$$(cat $(dir)/changed.txt))" $(dir)/run.log \
	  $(EQUIV) shc_lane rtl/shc_lane.f $(dir)/shc_lane.v build/synth/shc_lane/stages $(dir)/check

probe-eq-place: dir = $(PROBES_DIR)/eq-place
probe-eq-place:
	@rm -rf $(dir)
	@$(PROBE_NETLIST_EDIT) $(PNR_DIR)/shc_lane/place.v $(dir)/shc_lane.v --cell sg13g2_and2_1 \
	  --master sg13g2_or2_1 --record $(dir)/changed.txt > /dev/null
	@$(EXPECT_FAIL) eq-place "$(call EQUIV_SUSPECT,$$(cat $(dir)/changed.txt))" $(dir)/run.log \
	  $(EQUIV) shc_lane rtl/shc_lane.f $(dir)/shc_lane.v build/synth/shc_lane/stages $(dir)/check \
	  $(EQUIV_SCAN_PORTS_shc_lane)

# floorplan and scan targets on the lane as CI places it: an SRAM turned by
# 180 degrees, the other SRAM moved onto the logic west of it, one scan
# connection taken out, and the flow's routing layers raised by one in a copy
# of the settings, which the check reads from a scratch tree beside the real one
PROBE_FLOORPLAN_STAGE ?= 3_place_global

probe-floorplan-sram: dir = $(PROBES_DIR)/floorplan-sram
probe-floorplan-sram:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(PNR_DIR)/shc_lane/$(PROBE_FLOORPLAN_STAGE).def $(dir)/$(PROBE_FLOORPLAN_STAGE).def \
	  '^([ \t]*- u_buffer0\.u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \)) N ;' '\1 S ;' > /dev/null
	@$(EXPECT_FAIL) floorplan-sram 'check miss: u_buffer0\.u_macro stands in R180' $(dir)/run.log \
	  env LEVEL=shc_lane PNR_DIR=$(dir) STAGE=$(PROBE_FLOORPLAN_STAGE) $(PNR) scripts/check_floorplan.tcl

probe-floorplan-layers: dir = $(PROBES_DIR)/floorplan-layers
probe-floorplan-layers:
	@rm -rf $(dir)
	@mkdir -p $(dir)/tree/flow/shc_lane
	@ln -s $(CURDIR)/scripts $(dir)/tree/scripts
	@ln -s $(CURDIR)/flow/lib $(dir)/tree/flow/lib
	@$(PROBE_EDIT) flow/shc_lane/setup.tcl $(dir)/tree/flow/shc_lane/setup.tcl \
	  '^set signal_layers Metal2-Metal5$$' 'set signal_layers Metal2-TopMetal1' > /dev/null
	@$(EXPECT_FAIL) floorplan-layers 'check miss: the flow routes up to TopMetal1, not Metal5' $(dir)/run.log \
	  env LEVEL=shc_lane PNR_DIR=$(CURDIR)/$(PNR_DIR)/shc_lane STAGE=$(PROBE_FLOORPLAN_STAGE) \
	  sh -c 'cd $(dir)/tree && $(PNR) scripts/check_floorplan.tcl'

probe-floorplan-keepout: dir = $(PROBES_DIR)/floorplan-keepout
probe-floorplan-keepout:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(PNR_DIR)/shc_lane/$(PROBE_FLOORPLAN_STAGE).def $(dir)/$(PROBE_FLOORPLAN_STAGE).def \
	  '^([ \t]*- u_buffer1\.u_macro \S+ \+ \w+ \( )-?\d+( -?\d+ \) N ;)' '\g<1>100000\2' > /dev/null
	@$(EXPECT_FAIL) floorplan-keepout 'check miss: [0-9]+ cells inside the keep-out of u_buffer1\.u_macro' \
	  $(dir)/run.log env LEVEL=shc_lane PNR_DIR=$(dir) STAGE=$(PROBE_FLOORPLAN_STAGE) $(PNR) scripts/check_floorplan.tcl

probe-floorplan-chain: dir = $(PROBES_DIR)/floorplan-chain
probe-floorplan-chain:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(PNR_DIR)/shc_lane/$(PROBE_FLOORPLAN_STAGE).def $(dir)/$(PROBE_FLOORPLAN_STAGE).def \
	  ' \( u_lane_cfg\.order_pending\\\[1\\\]\S* SCD \)' '' > /dev/null
	@$(EXPECT_FAIL) floorplan-chain 'check miss: chain from scan_in\[[0-3]\] forks or breaks after' $(dir)/run.log \
	  env LEVEL=shc_lane PNR_DIR=$(dir) STAGE=$(PROBE_FLOORPLAN_STAGE) $(PNR) scripts/check_floorplan.tcl

# utilization: the lowest 30 rows of the lane's placement deleted, so the
# same cells fill a smaller core
probe-utilization: dir = $(PROBES_DIR)/utilization
probe-utilization:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(PNR_DIR)/shc_lane/$(PROBE_FLOORPLAN_STAGE).def $(dir)/$(PROBE_FLOORPLAN_STAGE).def \
	  '^ROW ROW_(?:[0-9]|[12][0-9]) .*\n' '' --count 30 > /dev/null
	@$(EXPECT_FAIL) utilization '^utilization shc_lane +[0-9.]+% +FAIL' $(dir)/run.log \
	  env LEVEL=shc_lane PNR_DIR=$(dir) STAGE=$(PROBE_FLOORPLAN_STAGE) $(PNR) scripts/utilization.tcl

# flat timing, functional mode, on the views that make flat-timing reads
probe_flat = env $(flat_env) MODE=func OUT_DIR=$(1)/check

# a scratch tree whose constraints are links to the real ones, but for the
# copy that a probe breaks
define probe_constraints_tree
	@mkdir -p $(1)/tree/constraints
	@for link in scripts flow build; do ln -s $(CURDIR)/$$link $(1)/tree/$$link; done
	@for file in constraints/*; do ln -s $(CURDIR)/$$file $(1)/tree/$$file; done
	@rm $(1)/tree/constraints/$(2)
endef

# A level's sign-off folder in a scratch tree, as links to the run's report
# and parasitics but for the one file that a probe leaves out or breaks. The
# flat probes that use it run on routed views, whose parasitics come from
# the sign-off run.
define probe_signoff_tree
	@mkdir -p $(1)/$(2)/parasitics
	@ln -s $(CURDIR)/$(CHECK_SIGNOFF_DIR)/$(2)/report.json $(1)/$(2)/report.json
	@for file in $(CURDIR)/$(CHECK_SIGNOFF_DIR)/$(2)/parasitics/*.spef; do ln -s $$file $(1)/$(2)/parasitics/; done
	@rm $(1)/$(2)/$(3)
endef
probe_slow_spef := parasitics/slow_1p08V_125C.spef
probe_fast_spef := parasitics/fast_1p32V_m40C.spef

# one rd_gray wire of the top and the top's core_clk input wire, each 10^5
# times more resistive at the slow corner
probe-flat-gray: dir = $(PROBES_DIR)/flat-gray
probe-flat-gray:
	@rm -rf $(dir)
	$(call probe_signoff_tree,$(dir),shc,$(probe_slow_spef))
	@$(PYTHON) scripts/probes/spef_scale.py $(CHECK_SIGNOFF_DIR)/shc/$(probe_slow_spef) $(dir)/shc/$(probe_slow_spef) \
	  'u_buf_reader0.rd_gray[3]' 1e5 > /dev/null
	@$(EXPECT_FAIL) flat-gray '^MISS u_lane0 rd_gray (delay|spread) ' $(dir)/run.log \
	  $(call probe_flat,$(dir)) TOP_SIGNOFF=$(dir)/shc $(PNR) scripts/flat_timing.tcl

probe-flat-tree: dir = $(PROBES_DIR)/flat-tree
probe-flat-tree:
	@rm -rf $(dir)
	$(call probe_signoff_tree,$(dir),shc,$(probe_slow_spef))
	@$(PYTHON) scripts/probes/spef_scale.py $(CHECK_SIGNOFF_DIR)/shc/$(probe_slow_spef) $(dir)/shc/$(probe_slow_spef) \
	  core_clk 1e5 > /dev/null
	@$(EXPECT_FAIL) flat-tree '^MISS core_clk insertion ' $(dir)/run.log \
	  $(call probe_flat,$(dir)) TOP_SIGNOFF=$(dir)/shc $(PNR) scripts/flat_timing.tcl

# the lane's fast-corner parasitics missing from its sign-off run
probe-flat-corner: dir = $(PROBES_DIR)/flat-corner
probe-flat-corner:
	@rm -rf $(dir)
	$(call probe_signoff_tree,$(dir),shc_lane,$(probe_fast_spef))
	@$(EXPECT_FAIL) flat-corner '^MISS no parasitics of shc_lane at fast: .*fast_1p32V_m40C\.spef is missing' \
	  $(dir)/run.log $(call probe_flat,$(dir)) LANE_SIGNOFF=$(dir)/shc_lane $(PNR) scripts/flat_timing.tcl

# the lane's fast-corner parasitics in place of the top's
probe-flat-foreign: dir = $(PROBES_DIR)/flat-foreign
probe-flat-foreign:
	@rm -rf $(dir)
	$(call probe_signoff_tree,$(dir),shc,$(probe_fast_spef))
	@ln -s $(CURDIR)/$(CHECK_SIGNOFF_DIR)/shc_lane/$(probe_fast_spef) $(dir)/shc/$(probe_fast_spef)
	@$(EXPECT_FAIL) flat-foreign '^MISS the parasitics of shc at fast describe shc_lane: ' $(dir)/run.log \
	  $(call probe_flat,$(dir)) TOP_SIGNOFF=$(dir)/shc $(PNR) scripts/flat_timing.tcl

# the top's fast-corner parasitics without the rd_gray[3] wire toward lane 0
probe-flat-net: dir = $(PROBES_DIR)/flat-net
probe-flat-net:
	@rm -rf $(dir)
	$(call probe_signoff_tree,$(dir),shc,$(probe_fast_spef))
	@$(PYTHON) scripts/probes/spef_drop.py $(CHECK_SIGNOFF_DIR)/shc/$(probe_fast_spef) $(dir)/shc/$(probe_fast_spef) \
	  'u_buf_reader0.rd_gray[3]' > /dev/null
	@$(EXPECT_FAIL) flat-net '^MISS the parasitics of shc at fast lack 1 of its [0-9]+ wired nets, among them u_buf_reader0\.rd_gray\[3\]$$' \
	  $(dir)/run.log $(call probe_flat,$(dir)) TOP_SIGNOFF=$(dir)/shc $(PNR) scripts/flat_timing.tcl

# the top's sign-off run recorded with another routed DEF
probe-flat-stale: dir = $(PROBES_DIR)/flat-stale
probe-flat-stale:
	@rm -rf $(dir)
	$(call probe_signoff_tree,$(dir),shc,report.json)
	@$(PROBE_EDIT) $(CHECK_SIGNOFF_DIR)/shc/report.json $(dir)/shc/report.json \
	  '("build/pnr/shc/final\.def": ")[0-9a-f]{64}"' '\g<1>0000000000000000000000000000000000000000000000000000000000000000"' > /dev/null
	@$(EXPECT_FAIL) flat-stale '^MISS the sign-off run of shc in .* extracted another layout' $(dir)/run.log \
	  $(call probe_flat,$(dir)) TOP_SIGNOFF=$(dir)/shc $(PNR) scripts/flat_timing.tcl

# the top's constraints with core_clk at 250 MHz
probe-flat-setup: dir = $(PROBES_DIR)/flat-setup
probe-flat-setup:
	@rm -rf $(dir)
	$(call probe_constraints_tree,$(dir),shc_func.sdc)
	@$(PROBE_EDIT) constraints/shc_func.sdc $(dir)/tree/constraints/shc_func.sdc \
	  '^(create_clock -name core_clk -period) 8\.695 ' '\1 4.0 ' > /dev/null
	@$(EXPECT_FAIL) flat-setup '^MISS func core_clk setup -' $(dir)/run.log \
	  $(call probe_flat,$(dir)) sh -c 'cd $(dir)/tree && $(PNR) scripts/flat_timing.tcl'

# the top's constraints with every path inside lane 0's clock domain false
probe-flat-exception: dir = $(PROBES_DIR)/flat-exception
probe-flat-exception:
	@rm -rf $(dir)
	$(call probe_constraints_tree,$(dir),shc_func.sdc)
	@$(PROBE_EDIT) constraints/shc_func.sdc $(dir)/tree/constraints/shc_func.sdc '\Z' \
	  'set_false_path -from [get_clocks lane0_clk] -to [get_clocks lane0_clk]\n' > /dev/null
	@$(EXPECT_FAIL) flat-exception '^MISS .*lane0_clk' $(dir)/run.log \
	  $(call probe_flat,$(dir)) sh -c 'cd $(dir)/tree && $(PNR) scripts/flat_timing.tcl'

# stricter antenna check, on the inverter that the project's own probe draws
probe-antenna: dir = $(PROBES_DIR)/antenna
probe-antenna:
	@rm -rf $(dir)
	@mkdir -p $(dir)
	@$(PYTHON_EXE) scripts/antenna/probe.py $(dir)/probe.gds > $(dir)/probe.log 2>&1 || \
	  { cat $(dir)/probe.log; echo "probe antenna: FAIL, no probe layout"; exit 1; }
	@$(EXPECT_FAIL) antenna '^Ant\.b_Metal1: [1-9]' $(dir)/run.log \
	  scripts/antenna/antenna_strict.sh $(dir)/probe.gds antenna_probe $(dir)/check 2

# reference model: the top's derotation with the sign of one cross term
# turned, in a copy of the model that still reads the committed sine table
probe-model: dir = $(PROBES_DIR)/model
probe-model:
	@rm -rf $(dir)
	@mkdir -p $(dir)/model
	@ln -s $(CURDIR)/rtl $(dir)/rtl
	@cp model/*.py $(dir)/model/
	@$(PROBE_EDIT) model/shc_model.py $(dir)/model/shc_model.py \
	  '(z_q = \(x_q \* COSINE\[phase\]) - (x_i \* SINE\[phase\]\))' '\1 + \2' > /dev/null
	@$(EXPECT_FAIL) model '^FAIL: test_phase_loop_converges' $(dir)/run.log \
	  sh -c 'cd $(dir)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) test_model.py'

# reset_core with lock_mode left out of the LOOP write of the lane that locks
# again on noise, so that the coherence test ends its lock before the hold check
probe_bench_files = $(CHECK_MODELS) $(call rtl_files,shc) tb/case_params.sv tb/lane_source.sv \
  tb/stream_monitor.sv tb/shc_tb.sv

probe-lock-mode: dir = $(PROBES_DIR)/lock-mode
probe-lock-mode:
	@rm -rf $(dir)
	@mkdir -p $(dir)
	@printf '%s\n' $(probe_bench_files) > $(dir)/bench.f
	@printf '%s\n' +test=reset_core +relock_without_lock_mode +period_ns=8.695 > $(dir)/run.args
	@$(EXPECT_FAIL) lock-mode '^MISMATCH .*: lane 3 with lock_mode 1 unlocked at line ' $(dir)/run.log \
	  sh -c 'env SIM="$(SIM)" $(CHECK_SIM) $(dir)/bench.f shc_tb $(dir)/sim.log $(dir)/run.args; \
	  status=$$?; grep -E "^(lane 3 with|MISMATCH|run |BENCH)" $(dir)/sim.log; exit $$status'

# the cases of release 1.5's rules on this release's RTL, where they pass, so
# the check that they fail on the previous RTL must fail
probe-on-previous-cases: dir = $(PROBES_DIR)/on-previous-cases
probe-on-previous-cases:
	@rm -rf $(dir) && mkdir -p $(dir)
	@$(PYTHON) scripts/release/design_json.py design.json . $(dir)/design.json $(PREVIOUS_CASES)
	@sed -e 's@^design = .*@design = "$(dir)/design.json"@' signoff/shc.toml > $(dir)/shc.toml
	-@$(SIGNOFF) run $(dir)/shc.toml --only bench --out $(dir)/run -j $(SIGNOFF_JOBS) > $(dir)/run.log 2>&1
	@$(EXPECT_FAIL) on-previous-cases 'the bench check gave pass' $(dir)/check.log \
	  $(PYTHON) scripts/release/on_previous.py --function $(dir)/run $(PREVIOUS_CASES)
