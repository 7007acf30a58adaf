# Hold in scan shift on the routed wires, mended as an ECO on the routed database

# The repairs behind the shift stage time only the functional and capture modes, and routing took up to 22 ps
# of the margin that the shift stage left (scan_in[4] to its first flop, the station message into the region
# unit). Here the shift constraints are loaded alone on the extracted wires. Endpoints short of the margin get
# delay cells from hold repair, and only the new cells and the nets they touch are placed and routed again.
set corners {ss ff}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/setup_eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M5-M7
source flow/eco_reroute.tcl

set reports $::env(FLOW_DIR)/reports/eco
file mkdir $reports

# The router's own extraction read a shift path between the two OCCs' trees 11 ps better at FF than the sign-off
# did (into u_channel2.wdata[125] on a layout without M7 straps), since those paths share no clock wire to cancel
# the difference. Where the make include names an extraction command, the wires are extracted by it, as the
# sign-off extracts them, from a DEF of the current layout.
proc extract_wires {parasitics} {
  global platform
  if {![info exists ::env(EXTRACTION)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $parasitics
    return
  }
  set stem [file rootname $parasitics]
  write_def $stem.def
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $parasitics
  exec {*}$::env(EXTRACTION) > ${stem}_extract.log 2>@1
}

# The port budgets take the mean clock arrival when the constraints are read, so they are read again once the
# extracted wires are in.
proc extracted_hold {name} {
  global corners reports
  set parasitics $::env(FLOW_DIR)/eco_$name.spef
  extract_wires $parasitics
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set worst {}
  foreach scene [get_scenes] {
    set corner [get_name $scene]
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format end > $reports/hold_${name}_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 3 > $reports/hold_${name}_${corner}_paths.rpt
    set paths [find_timing_paths -scenes $corner -path_delay min]
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts [format "shift hold on extracted wires, %s, %s: %.1f ps" $name $corner $slack]
    lappend worst $slack
  }
  return [tcl::mathfunc::min {*}$worst]
}

# Endpoints within this margin of a hold miss get a delay cell. With the constraints read after the wires, this
# session and the sign-off's agreed within 1 ps on the paths that missed. The margin stays at 2 ps, because this
# session sees no functional setup: at 5 ps a delay cell went to an endpoint that met hold by 4.3 ps and took
# 60 ps from the setup slack of a channel input path through the same pin.
set hold_margin 2
extracted_hold routed
set targets {}
foreach scene [get_scenes] {
  foreach path [find_timing_paths -scenes [get_name $scene] -path_delay min -group_path_count 50 -slack_max $hold_margin] {
    set points [lmap point [get_property $path points] {get_property $point pin}]
    set endpoint [lindex $points end]

    # Output ports pass the sign-off's output hold check by a wider margin than this session gives them, so
    # they are left alone.
    if {[$endpoint is_top_level_port]} {
      continue
    }

    # The delay goes where the path enters its last cell, so that the other paths into the endpoint keep
    # their setup slack. A scan input, or an endpoint driven straight from a register, takes it at the pin.
    set entry [lindex $points end-2]
    if {[llength $points] <= 3 || [string match */SI [get_full_name $endpoint]]} {
      set entry $endpoint
    }

    # The port buffers are kept as they stand, so a path that enters one takes its delay at the endpoint.
    set entry_cell [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $entry]]]
    if {$entry_cell ne "NULL" && [$entry_cell isDoNotTouch]} {
      set entry $endpoint
    }
    dict set targets [get_full_name $entry] [list $entry [get_property $path slack]]
  }
}
puts "eco: [dict size $targets] pins take a delay cell"

if {![dict size $targets]} {
  puts "eco: shift hold has its margin, nothing to mend"
} else {
  reroute_changes {
    unset_dont_use [get_lib_cells HB*]
    dict for {name target} $targets {
      lassign $target pin slack
      puts [format "eco: delay cell at %s, %.1f ps" $name $slack]
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    }
  }
  extracted_hold mended
}

drt::check_drc -output_file $::env(FLOW_DIR)/eco_check.rpt
set report [open $::env(FLOW_DIR)/eco_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router markers: $markers"

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
