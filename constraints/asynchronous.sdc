# Asynchronous inputs, common to every mode

# Each reset is asserted at any time and released through a synchronizer in every domain that sees it (passed
# straight through in test mode). Its paths are bounded by the period of the domain they end in, from the port
# and without clock latency, and have no hold check. The ring domain keeps its 5 ns bound when it runs on tclk.
set resets [get_ports {rst_fabric_n rst_memory_n rst_ring_n}]
set_max_delay 888.9 -ignore_clock_latency -from $resets -to [get_clocks fclk]
set_max_delay 938.1 -ignore_clock_latency -from $resets -to [get_clocks mclk]
set_max_delay 5000 -ignore_clock_latency -from $resets -to [get_clocks $ring_clock]
set_false_path -hold -from $resets

# The tester holds test_domain for a whole pattern, and each OCC takes it into its own clock, so it gets the
# fabric clock's period as a bound and no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports test_domain]
set_false_path -hold -from [get_ports test_domain]
