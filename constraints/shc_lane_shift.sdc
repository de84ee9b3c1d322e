set here [file dirname [info script]]

# clocks
# the top's clock muxes put scan_clk on both clock pins of the lane in shift mode
create_clock -name scan_clk -period 40.0 [get_ports {lane_clk core_clk}]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode passes every reset_sync input straight through
set_case_analysis 1 [get_ports test_mode]

source $here/common.sdc

# tester timing
# inputs change half a period after the rising edge of scan_clk; outputs are strobed 10 ns before the
# next rising edge, both counted from the mean clock arrival at the registers
set inputs [get_ports {sample_i[*] sample_q[*] rd_en rd_addr[*] rd_gray[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[*]}]
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 20.0 $inputs
set_input_delay {*}$tester -min 20.0 $inputs
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
# rd_data is not strobed by the tester: it reaches the top's input register, whose scan_clk arrives
# after the lane's through the top's own tree, and the top's run and the flat check time that hold
# path whole; 0.2 ns stands for the top's wire to the register
set_output_delay {*}$tester -min 0.2 [get_ports rd_data[*]]

# resets
set resets [get_ports {lane_rst_n core_rst_n}]
# the tester holds them inactive during shift, and in test mode they reach every flop straight from the pins
set_max_delay 4.0 -ignore_clock_latency -from $resets
# asynchronous input, no hold check
set_false_path -hold -from $resets
