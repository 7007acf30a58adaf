# Timing at the slow corner, by clock and by unit

if {![info exists reports]} {
  set reports $::env(FLOW_DIR)
}
file mkdir $reports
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

# The 500 worst endpoints of each clock, grouped by the unit that holds the endpoint.
set summary [open $reports/timing_by_unit.txt w]
foreach clock {fclk mclk rclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 500]
  puts $summary "$clock: worst slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
  set worst {}
  set failing {}
  set count {}
  set example {}
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set unit [expr {[string match *.* $name] ? [lindex [split $name .] 0] : "ports"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $unit]} {
      dict set worst $unit $slack
      dict set example $unit "[get_full_name [get_property $path startpoint]] -> $name"
      dict set failing $unit 0
      dict set count $unit 0
    }
    dict incr count $unit
    if {$slack < 0} {
      dict incr failing $unit
    }
  }
  dict for {unit slack} $worst {
    puts $summary [format "  %-24s %8.1f ps %4d of the worst ends, %4d failing, worst %s" $unit $slack \
      [dict get $count $unit] [dict get $failing $unit] [dict get $example $unit]]
  }
}
close $summary
