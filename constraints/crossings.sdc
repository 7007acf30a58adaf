# Crossings between the fabric, memory and ring domains

# Paths between fclk and mclk are bounded by the faster period, without clock latency, and their hold is not
# checked. They end on two-flop synchronizers, or on FIFO words and SRAM entries that a synchronized Gray pointer
# releases only once they are stable, and the two clocks have no phase relation. In capture the tester fires one
# fast domain per pattern, so these paths are false there, but they keep the same bound.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks mclk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks fclk]

# The ring domain (on tclk in capture) meets the fabric domain only at the handshake with the region unit. Its
# request and acknowledge pass synchronizers, and the message is held while either is high, so these paths get
# the same bound and no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks $ring_clock]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $ring_clock] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks $ring_clock]
set_false_path -hold -from [get_clocks $ring_clock] -to [get_clocks fclk]
