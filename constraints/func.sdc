# Functional mode

# Functional operation keeps the test controls low, so the OCCs and the ring clock mux pass the PLL and ring clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# configuration ring
set ring_clock rclk
set ring [at_mean_arrival $ring_clock]
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan inputs carry no function outside shift, so here they keep only a bound, at the fabric clock's period. The
# scan outputs need none, because the gate at each one holds it at 0 while test_mode is low.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

source $constraints/asynchronous.sdc
source $constraints/crossings.sdc
