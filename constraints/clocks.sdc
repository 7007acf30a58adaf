# Clocks, variation and port surroundings, common to every mode

# fabric clock, 1.125 GHz
create_clock -name fclk -period 888.9 [get_ports fclk]
set_clock_uncertainty -setup 27 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# memory clock, 1.066 GHz
create_clock -name mclk -period 938.1 [get_ports mclk]
set_clock_uncertainty -setup 28 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

# configuration ring clock, 200 MHz
create_clock -name rclk -period 5000 [get_ports rclk]
set_clock_uncertainty -setup 100 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# tester clock, 100 MHz
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 100 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reorder SRAM has a typical view only, so its delays carry a 10% derate against the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
