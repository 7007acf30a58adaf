# Placement and routing of an ECO's changes on the routed database

# The edits run between the start and the end of an incremental global route. Cells that kept their master and
# place stay where they are, and only the nets on new, resized or moved cells are routed again.
proc reroute_changes {edits} {
  set block [ord::get_db_block]
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  uplevel 1 $edits

  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    puts "eco: [expr {[dict exists $before $name] ? {changed} : {new}}] [[$inst getMaster] getName] $name"
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $changed] nets routed again"
  global_route -end_incremental

  source flow/sram_pin_strips.tcl
  set route_options [expr {[info exists ::env(DETAIL_ROUTE_OPTIONS)] ? $::env(DETAIL_ROUTE_OPTIONS) : {}}]
  detailed_route -output_drc $::env(FLOW_DIR)/eco_drc.rpt -verbose 1 {*}$route_options
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }

  set fillers {}
  foreach flavour {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
}
