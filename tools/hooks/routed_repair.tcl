# Timing repair on the extracted wires of the routed design, sourced by flow/detail_route.tcl

# laypnr repairs in rounds, routes and extracts again after each and undoes a round that loses. finish_route
# then mends the markers that the last round left.
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin 10
finish_route
