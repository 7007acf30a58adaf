# Timing at the slow corner, by clock and by unit

set reports $::env(FLOW_DIR)
report_units > $reports/timing_units.rpt
foreach clock {fclk mclk rclk tclk} {
  report_checks -path_group $clock -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/timing_$clock.rpt
}
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing_hold.rpt
report_tns > $reports/timing_summary.rpt
report_wns >> $reports/timing_summary.rpt
report_worst_slack -max >> $reports/timing_summary.rpt
report_worst_slack -min >> $reports/timing_summary.rpt

# The worst endpoints of each clock, grouped by the unit that holds the endpoint.
set summary [open $reports/timing_by_unit.txt w]
foreach clock {fclk mclk rclk} {
  set worst {}
  set failing {}
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 20000 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $name .] 0]
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
      dict set example $unit "[get_full_name [get_property $path startpoint]] -> $name"
    }
    dict incr failing $unit
  }
  set worst_path [lindex [find_timing_paths -path_group $clock -path_delay max] 0]
  puts $summary "$clock: worst slack [format %.1f [get_property $worst_path slack]] ps"
  foreach unit [lsort -command {apply {{a b} {upvar worst worst; expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}}}} [dict keys $worst]] {
    puts $summary [format "  %-24s %8.1f ps %6d failing endpoints, worst %s" $unit [dict get $worst $unit] \
      [dict get $failing $unit] [dict get $example $unit]]
  }
}
close $summary
