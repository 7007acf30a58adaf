# Asynchronous inputs, common to every mode

# Each reset is asserted at any time and released through a synchronizer in every domain that sees it (passed
# straight through in test mode). Its paths are bounded by the fabric clock's period from the port, without
# clock latency, and have no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_fabric_n rst_memory_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_fabric_n rst_memory_n rst_ring_n}]

# The tester holds test_domain for a whole pattern, and each OCC takes it into its own clock, so it gets the
# same bound and no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports test_domain]
set_false_path -hold -from [get_ports test_domain]
