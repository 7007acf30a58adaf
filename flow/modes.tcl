# Timing in the functional mode on the corners' own scenes, and in capture on scenes of its own at the same
# corners, so that repair sees capture's paths too (the reset bypass above all). A mode's scenes come before
# its constraints, since the port budgets look for its registers' clock arrival in them. Shift stays out:
# loaded here beside the others, its port budgets took a reference register far from the mean and asked for
# 250 ps of hold that its own sign-off session does not see.

set_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_mode capture
foreach corner $corners {
  set names [lmap library [get_libs *_[string toupper $corner]_*] {get_name $library}]
  define_scene capture_$corner -mode capture -liberty [concat $names fakeregfile_128x64]
}
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]
set_mode func
