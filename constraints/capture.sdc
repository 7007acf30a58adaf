# At-speed capture

# Capture holds test_mode high, and the OCCs pass their PLL clocks to the fast domains while the ring domain
# runs on tclk. scan_en stays free, because its fall is timed below. Each OCC's clock mux follows scan_en but
# switches only while both of its clocks are quiet, so its select pins are held at the capture value.
set_case_analysis 1 [get_ports test_mode]
foreach occ {u_fclk_occ u_mclk_occ} {
  set_case_analysis 0 [get_pins $occ.u_mux.u_invert/A]
  set_case_analysis 0 [get_pins $occ.u_mux.u_cell/A1]
}

set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source /opt/signoff/sdc.tcl

# fabric ports
set fabric [at_mean_arrival fclk]
set_input_delay {*}$fabric -max 445 [get_ports {fab0_* fab1_*} -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports {fab0_* fab1_*} -filter "direction == input"]
set_output_delay {*}$fabric -max 400 [get_ports {fab0_* fab1_*} -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports {fab0_* fab1_*} -filter "direction == output"]

# channel ports
set channel [at_mean_arrival mclk]
set_input_delay {*}$channel -max 375 [get_ports {ch0_* ch1_* ch2_* ch3_*} -filter "direction == input"]
set_input_delay {*}$channel -min 0 [get_ports {ch0_* ch1_* ch2_* ch3_*} -filter "direction == input"]
set_output_delay {*}$channel -max 375 [get_ports {ch0_* ch1_* ch2_* ch3_*} -filter "direction == output"]
set_output_delay {*}$channel -min 0 [get_ports {ch0_* ch1_* ch2_* ch3_*} -filter "direction == output"]

# configuration ring, on tclk
set ring_clock tclk
set ring [at_mean_arrival $ring_clock]
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan pins carry no function outside shift, so here they keep only a bound, at the fabric clock's period.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Fall of scan_en before the first pulse
# The tester lowers scan_en with every clock quiet. The selected OCC sees the fall through two synchronizer
# stages and gives its first pulse at the third PLL edge after the fall at the earliest (2.67 ns at fclk,
# 2.81 ns at mclk). Every scan flop's SE pin and every clock gate's test pin must settle before that pulse, so
# every path from the port is bounded by two fabric periods, which leaves one period for the first stage's setup
# and the difference between the OCC's clock and the sinks' clocks. Hold needs no check, because scan_en
# changes only while the clocks are quiet.
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source $constraints/asynchronous.sdc
source $constraints/crossings.sdc
