# synthesis: $(SYNTH) $(SYNTH_SCRIPT) LEVEL FILE_LIST OUT_DIR
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version)

# place and route: $(PNR) SCRIPT
PNR := laypnr -no_splash -exit
PNR_VERSION := $(shell laypnr -version)

# simulation
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version)

# equivalence: $(EQUIV) LEVEL FILE_LIST NETLIST HINTS OUT_DIR [OUTPUT_PORT...]
EQUIV := tools/eqcheck/prove.sh
EQUIV_INPUTS := tools/eqcheck/prove.sh tools/eqcheck/drop_ports.py tools/eqcheck/shc_lane.yaml tools/eqcheck/shc.yaml
EQUIV_VERSION := $(shell eqcheck --version) $(shell gatesyn --version)
# scan outputs that the layout stitches, taken off both sides of a proof of a placed netlist
EQUIV_SCAN_PORTS_shc_lane := scan_out
EQUIV_SCAN_PORTS_shc := scan_out lane0_scan_out lane1_scan_out lane2_scan_out lane3_scan_out
