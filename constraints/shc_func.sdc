set here [file dirname [info script]]
set lanes {0 1 2 3}

# clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane $lanes {
    create_clock -name lane${lane}_clk -period 16.275 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 0.4 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

# test pins
set test_inputs [get_ports {scan_en test_mode scan_in[*] lane*_scan_in[*]}]
if {[info exists test_pins] && $test_pins eq "held"} {
    # sign-off times the functional mode alone: no shift, no clock or reset bypass, and scan inputs held still
    set_case_analysis 0 $test_inputs
} else {
    # the layout flow keeps the test inputs live, so that shift paths get hold repair
    set_input_delay -clock core_clk 0.0 $test_inputs
    # static in use, so only their trees are bounded
    set_max_delay 6.0 -ignore_clock_latency -from $test_inputs
    # static in use, so no hold check
    set_false_path -hold -from $test_inputs
}

source $here/common.sdc
source /opt/signoff/sdc.tcl

# front ends, from each forwarded clock's pin
foreach lane $lanes {
    set samples [get_ports "lane${lane}_sample_i[*] lane${lane}_sample_q[*]"]
    set_input_delay -clock lane${lane}_clk -max 7.3 $samples
    set_input_delay -clock lane${lane}_clk -min 0.5 $samples
    set_output_delay -clock lane${lane}_clk -max 6.5 [get_ports lane${lane}_steer[*]]
    set_output_delay -clock lane${lane}_clk -min 0.0 [get_ports lane${lane}_steer[*]]
}

# command, response and symbol stream, from the mean core_clk arrival
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.5 [get_ports {cmd_data[*] cmd_valid rsp_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_data[*] cmd_valid rsp_ready}]
set_output_delay {*}$outside -max 3.5 [get_ports {cmd_ready rsp_data[*] rsp_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cmd_ready rsp_data[*] rsp_valid}]

set_input_delay {*}$outside -max 4.3 [get_ports axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports axis_tready]
set_output_delay {*}$outside -max 4.3 [get_ports {axis_tdata[*] axis_tuser[*] axis_tlast axis_tvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {axis_tdata[*] axis_tuser[*] axis_tlast axis_tvalid}]

# scan outputs in the functional mode: the top's chains and each lane's chain 0 end on the core_clk
# tree, the lane's other chains on its lane clock's tree, and the top's wire takes 0.5 ns of each
# lane's 4.0 ns output budget
set_output_delay {*}$outside -max 4.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
foreach lane $lanes {
    set_output_delay {*}$outside -max 3.5 [get_ports lane${lane}_scan_out[0]]
    set_output_delay {*}$outside -min 0.0 [get_ports lane${lane}_scan_out[0]]
    set lane_chains [get_ports "lane${lane}_scan_out[1] lane${lane}_scan_out[2] lane${lane}_scan_out[3]"]
    set_output_delay -clock lane${lane}_clk -max 3.5 $lane_chains
    set_output_delay -clock lane${lane}_clk -min 0.0 $lane_chains
}

# crossings between core_clk and each lane clock, bounded over the flat path from the launch flop to
# the first synchronizer flop, of which the lane holds 2.0 ns inside its own pins
foreach lane $lanes {
    set toward_core [get_pins "u_lane${lane}/wr_gray[*] u_lane${lane}/cfg_ack u_lane${lane}/cfg_rdata[*] u_lane${lane}/locked"]
    set toward_lane [get_pins "u_lane${lane}/rd_gray[*] u_lane${lane}/cfg_req u_lane${lane}/cfg_we u_lane${lane}/cfg_addr[*] u_lane${lane}/cfg_wdata[*]"]

    # write pointer, acknowledge toggle with its held read data, and the locked level: 6.0 ns from the lane's launch flop
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -through $toward_core -to [get_clocks core_clk]
    # asynchronous crossing, no hold check
    set_false_path -hold -from [get_clocks lane${lane}_clk] -through $toward_core -to [get_clocks core_clk]

    # read pointer, request toggle with its held write enable, address and data: 6.0 ns to the lane's first sync flop
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to $toward_lane
    # asynchronous crossing, no hold check
    set_false_path -hold -from [get_clocks core_clk] -to $toward_lane
}

# resets
# each reset counts from its pin on its own clock, so that only the bound below applies
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
foreach lane $lanes {
    set_input_delay -clock lane${lane}_clk 0.0 [get_ports lane${lane}_rst_n]
}
set resets [get_ports {core_rst_n lane*_rst_n}]
# asserted asynchronously and synchronised in each domain, in the top and in the lanes
set_max_delay 6.0 -ignore_clock_latency -from $resets
# asynchronous input, no hold check
set_false_path -hold -from $resets
