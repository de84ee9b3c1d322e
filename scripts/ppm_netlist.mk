PPM_DIR := $(CHECKS_DIR)/ppm_netlist
PPM_THREADS ?= 2
PPM_TIMEOUT ?= 900
PPM_RUN = env SIM="$(SIM)" SIM_THREADS=$(PPM_THREADS) $(PYTHON) scripts/ppm_netlist/ppm_netlist.py \
  --design $(CHECK_DESIGN) --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" --timeout $(PPM_TIMEOUT)

# The netlist view is the routed top with the routed lane in all four
# instances. Like the other checks it reads the layouts that stand and never
# starts one, and a missing netlist fails the view.
PPM_NETLISTS := $(CHECK_PNR_DIR)/shc/final.v,$(CHECK_PNR_DIR)/shc_lane/final.v

.PHONY: ppm-netlist probe-ppm-netlist probe-ppm-netlist-unknown

checks: ppm-netlist

ppm-netlist:
	@$(PPM_RUN) --out $(PPM_DIR) rtl=$(CHECK_RTL_shc) final=$(PPM_NETLISTS)

# the lane's netlist with bit 31 of both buffers' write data held low, and
# the top's with axis_tdata[3] unknown, which only the output watch can see
PROBES_LAYOUT += probe-ppm-netlist probe-ppm-netlist-unknown

probe-ppm-netlist: dir = $(PROBES_DIR)/ppm-netlist
probe-ppm-netlist:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(CHECK_PNR_DIR)/shc_lane/final.v $(dir)/shc_lane.v \
	  '(\\u_buffer[01]\.u_macro +\(\.A_DIN\(\{)net\d+,' "\g<1>1'b0," --count 2 > /dev/null
	@$(EXPECT_FAIL) ppm-netlist '^ *final: MISMATCH at ' $(dir)/run.log \
	  $(PPM_RUN) --out $(dir)/check final=$(CHECK_PNR_DIR)/shc/final.v,$(dir)/shc_lane.v

probe-ppm-netlist-unknown: dir = $(PROBES_DIR)/ppm-netlist-unknown
probe-ppm-netlist-unknown:
	@rm -rf $(dir)
	@$(PROBE_EDIT) $(CHECK_PNR_DIR)/shc/final.v $(dir)/shc.v \
	  '^( sg13g2_buf_1 \w+ \(\.A\()\w+(\),\n +\.X\(axis_tdata\[3\]\)\);)' "\g<1>1'bx\2" > /dev/null
	@$(EXPECT_FAIL) ppm-netlist-unknown '^ *final: UNKNOWN at .* axis_tdata [0-9a-fA-F]*X' $(dir)/run.log \
	  $(PPM_RUN) --out $(dir)/check final=$(dir)/shc.v,$(CHECK_PNR_DIR)/shc_lane/final.v
