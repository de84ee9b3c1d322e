set here [file dirname [info script]]

# clocks
create_clock -name lane_clk -period 16.275 [get_ports lane_clk]
set_clock_uncertainty -setup 0.4 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test pins
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
if {[info exists test_pins] && $test_pins eq "held"} {
    # sign-off times the functional mode alone: no shift, no reset bypass, and scan inputs held still
    set_case_analysis 0 $test_inputs
} else {
    # the layout flow keeps the test inputs live, so that shift paths get hold repair
    set_input_delay -clock lane_clk 0.0 $test_inputs
    # static in use, so only their trees are bounded
    set_max_delay 6.0 -ignore_clock_latency -from $test_inputs
    # static in use, so no hold check
    set_false_path -hold -from $test_inputs
}

source $here/common.sdc
source /opt/signoff/sdc.tcl

# front end, from the mean lane_clk arrival
# The top times these ports from its laneN_clk pin, and the lane clock reaches the lane's registers up
# to 2.7 ns after that pin, so each budget here covers the whole range of insertion. The samples keep
# the top's 7.3 ns max plus 0.2 ns for the top's input buffer and wire, and its 0.5 ns min less the
# 2.7 ns of insertion. The lane therefore repairs the hold of its sample capture on its own.
set lane [at_mean_arrival lane_clk]
set samples [get_ports {sample_i[*] sample_q[*]}]
set_input_delay {*}$lane -max 7.5 $samples
set_input_delay {*}$lane -min -2.2 $samples

# The steering word keeps the top's 6.5 ns plus the 2.7 ns of insertion and 0.2 ns for the top's wire
# and output buffer.
set_output_delay {*}$lane -max 9.4 [get_ports steer[*]]
set_output_delay {*}$lane -min 0.0 [get_ports steer[*]]

# buffer read port, from the mean core_clk arrival
# rd_en and rd_addr leave a buf_reader register beside the lane's east edge and reach the SRAM's B port
# one cycle later; the top keeps 3.0 ns for clock to output and its short wire, which leaves the lane
# 5.4 ns of the 8.695 ns cycle for the run to the B port
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.0 [get_ports {rd_en rd_addr[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {rd_en rd_addr[*]}]

# rd_data leaves the lane's read register and is captured by the top's input register one cycle
# later; the top keeps 3.0 ns for its wire and setup
set_output_delay {*}$core -max 3.0 [get_ports rd_data[*]]
set_output_delay {*}$core -min 0.0 [get_ports rd_data[*]]

# scan outputs in the functional mode: chain 0 holds the core_clk flops and ends on that tree, the
# other three end on the lane_clk tree
set_output_delay {*}$core -max 4.0 [get_ports scan_out[0]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[0]]
set_output_delay {*}$lane -max 4.0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$lane -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# crossings to and from the top's core_clk
# inputs from the top's registers count from their pins, so that only the bounds below apply
set_input_delay -clock core_clk 0.0 [get_ports rd_gray[*]]
# Gray read pointer: the lane's 2.0 ns of the 6.0 ns, from the pin to the first sync flop
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rd_gray[*]] -to [get_clocks lane_clk]
# asynchronous crossing, no hold check
set_false_path -hold -from [get_ports rd_gray[*]]

set_input_delay -clock core_clk 0.0 [get_ports cfg_req]
# configuration request toggle: the lane's 2.0 ns share, as for the Gray pointers
set_max_delay 2.0 -ignore_clock_latency -from [get_ports cfg_req] -to [get_clocks lane_clk]
# asynchronous crossing, no hold check
set_false_path -hold -from [get_ports cfg_req]

set held [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock core_clk 0.0 $held
# write enable, address and data are held while the toggle crosses and registered on the synchronized
# toggle before any decode, so they take the same 2.0 ns share
set_max_delay 2.0 -ignore_clock_latency -from $held -to [get_clocks lane_clk]
# asynchronous crossing, no hold check
set_false_path -hold -from $held

# Gray write pointer: the lane's 2.0 ns of the 6.0 ns from its launch flop to the top's first sync flop
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_ports wr_gray[*]]
# asynchronous crossing, no hold check
set_false_path -hold -to [get_ports wr_gray[*]]

set answers [get_ports {cfg_ack cfg_rdata[*] locked}]
# acknowledge toggle, the read data that it qualifies, and the locked level, with the same 2.0 ns share
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks lane_clk] -to $answers
# asynchronous crossing, no hold check
set_false_path -hold -to $answers

# resets
# each reset counts from its pin on its own clock, so that only the bound below applies
set_input_delay -clock lane_clk 0.0 [get_ports lane_rst_n]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set resets [get_ports {lane_rst_n core_rst_n}]
# asserted asynchronously and synchronised in each domain; the lane keeps 4.0 ns of the top's 6.0 ns
# from its pins, and the top 2.0 ns for the run from its own pins
set_max_delay 4.0 -ignore_clock_latency -from $resets
# asynchronous input, no hold check
set_false_path -hold -from $resets
