# Scan shift

# Shift holds test_mode and scan_en high, so every scan flop and the ring domain run on tclk through the clock muxes.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source /opt/signoff/sdc.tcl

# every port on the tester's timing
set tester [at_mean_arrival tclk]
set inputs [get_ports {fab0_* fab1_* ch0_* ch1_* ch2_* ch3_* ring_in_* scan_in*} -filter "direction == input"]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

set ring_clock tclk
source $constraints/asynchronous.sdc
source $constraints/crossings.sdc
