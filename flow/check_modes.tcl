# Constraint check of one mode on the globally placed design

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/global.odb
set mode $::env(MODE)
with_output_to_variable messages {
  read_sdc constraints/$mode.sdc
}
puts $messages

# A name that matches nothing leaves its constraint without effect.
foreach line [split $messages \n] {
  if {[string match "*not found*" $line] || [string match "*does nothing*" $line]} {
    error "$mode: $line"
  }
}

source $platform/setRC.tcl
estimate_parasitics -placement

# Endpoints, registers and loops that this mode leaves open, one a line. A mode that stops a clock leaves
# some open that another mode times, so only what every mode leaves open is a fault.
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set report [open $::env(FLOW_DIR)/open_$mode.txt w]
foreach line [split $text \n] {
  if {[string match "  *" $line]} {
    puts $report [string trim $line]
  }
}
close $report

# Every cell has both supply pins on the grid.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
    }
  }
}
