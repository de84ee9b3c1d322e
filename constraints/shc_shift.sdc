set here [file dirname [info script]]

# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test mode: the five clock muxes select scan_clk and every reset_sync passes its input through
set_case_analysis 1 [get_ports test_mode]
# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source $here/common.sdc

# tester timing
# inputs change half a period after the rising edge of scan_clk; outputs are strobed 10 ns before the
# next rising edge, both counted from the mean clock arrival at the registers
set inputs [get_ports {lane*_sample_* lane*_scan_in[*] cmd_data[*] cmd_valid rsp_ready axis_tready scan_in[*]}]
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 20.0 $inputs
set_input_delay {*}$tester -min 20.0 $inputs
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]

# resets
set resets [get_ports {core_rst_n lane*_rst_n}]
# the tester holds them inactive during shift, and in test mode they reach every flop straight from the pins
set_max_delay 6.0 -ignore_clock_latency -from $resets
# asynchronous input, no hold check
set_false_path -hold -from $resets
