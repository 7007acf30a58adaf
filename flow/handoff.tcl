# Hand-off views of the routed block, and its own timing at a few ports for the hand-off check

set corner $::env(CORNER)
set corners [list $corner]
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/final.odb
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work
set ::clock_tree_built 1
set block [ord::get_db_block]

# The port budgets take the mean clock arrival when the constraints are read, so the constraints come after the
# extracted wires in every session.
if {$::env(KIND) eq "constraints"} {
  set mode $::env(MODE)
  read_spef $out/julgoldite_ilc_ss.spef
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $out/julgoldite_ilc_$mode.sdc
  exit
}

# The timing model is written without the ports' driving cell, which the parent's own driver replaces. Left in,
# the slow library's buffer would count in every arc at both corners. The port check reads the hand-off's own
# constraints the same way, so that it times the ports as the model does.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}

if {$::env(KIND) eq "ports"} {
  read_spef $out/julgoldite_ilc_ss.spef
  read_sdc $out/julgoldite_ilc_func.sdc

  # The model leaves the clock uncertainty to the parent's constraints, and it writes its clock-to-output delays
  # without the derate, which the parent applies to them as to any cell's. The ports are timed the same way.
  set_clock_uncertainty 0 [all_clocks]
  set inputs [get_ports $::env(PORTS) -filter "direction == input"]
  set outputs [get_ports $::env(PORTS) -filter "direction == output"]
  if {[llength $inputs] + [llength $outputs] != [llength $::env(PORTS)]} {
    error "handoff: not every port of '$::env(PORTS)' is a data input or output"
  }

  proc worst_path {side args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $side] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    return $worst
  }

  # The model's setup and hold tables must hold for any load up to each output's capacitance limit, so it times
  # them with every output at that limit. An output's load sets the slew of the register that drives it, and
  # that slew reaches the paths of the ready and valid inputs. The inputs are timed at the limits that the
  # check passes in, and the outputs at the constraints' own loads.
  set loads [open $::env(OUTPUT_LOADS)]
  set output_loads [lrange [split [string trim [read $loads]] \n] 1 end]
  close $loads
  if {[llength $output_loads] != [llength [all_outputs]]} {
    error "handoff: [llength $output_loads] output loads given for [llength [all_outputs]] outputs"
  }
  foreach line $output_loads {
    lassign [split $line \t] name limit
    set_load -pin_load $limit [get_ports $name]
  }

  # Figures are taken at the clock port's edge. An input's setup constraint is the latest arrival before the
  # next edge that its worst path still meets, and its hold constraint the earliest arrival after the edge.
  set table [open $::env(PORT_TIMING) w]
  puts $table "port\tcheck\tclock\tvalue_ps"
  foreach port $inputs {
    foreach side {max min} check {setup hold} {
      set path [worst_path $side -from $port]
      if {$path eq ""} {
        puts $table "[get_full_name $port]\t$check\t-\tnone"
        continue
      }
      set clock [get_property $path endpoint_clock]
      set at_port [get_property [lindex [get_property $path points] 0] arrival]
      set slack [get_property $path slack]
      set value [expr {$side eq "max" ? [get_property $clock period] - $slack - $at_port : $at_port - $slack}]
      puts $table [format "%s\t%s\t%s\t%.2f" [get_full_name $port] $check [get_name $clock] $value]
    }
  }

  # outputs at the constraints' loads
  foreach line $output_loads {
    lassign [split $line \t] name limit constrained
    set_load -pin_load $constrained [get_ports $name]
  }
  unset_timing_derate
  foreach port $outputs {
    foreach side {max min} {
      set path [worst_path $side -to $port]
      if {$path eq ""} {
        puts $table "[get_full_name $port]\tclock_to_output_$side\t-\tnone"
        continue
      }
      set at_port [get_property [lindex [get_property $path points] end] arrival]
      puts $table [format "%s\tclock_to_output_%s\t%s\t%.2f" [get_full_name $port] $side \
        [get_name [get_property $path endpoint_clock]] $at_port]
    }
  }
  close $table
  exit
}

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/julgoldite_ilc_$corner.spef
read_spef $out/julgoldite_ilc_$corner.spef

# timing model
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc $work/model_$corner.sdc
write_timing_model -library_name julgoldite_ilc_$corner $out/julgoldite_ilc_$corner.lib

if {$corner ne "ss"} {
  exit
}

# supply straps on M8 and M9
set units [$block getDbUnitsPerMicron]
set supply {}
foreach name {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9}} {
        set box [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
          format %g [expr {double($value) / $units}]
        }]
        dict lappend shapes $layer $box
      }
    }
  }
  if {![dict exists $shapes M8] || ![dict exists $shapes M9]} {
    error "handoff: $name has no straps on M8 and M9"
  }
  dict set supply $name $shapes
}

# The abstract's own supply pins are the M9 pin shapes of the DEF alone, and it blocks every layer it finds
# over the whole die, M8, M9 and the threshold implants included. The straps take the place of those pins, and
# only the obstructions on M1 to M7 are kept, so that the chip can route over the block between the straps.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set abstract [open $work/abstract.lef]
set lines [split [string trimright [read $abstract] \n] \n]
close $abstract

set lef [open $out/julgoldite_ilc.lef w]
set section macro
set supplied 0
foreach line $lines {
  if {$section eq "supply"} {
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set section macro
    }
    continue
  }
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
    set section supply
    continue
  }
  if {$section eq "macro" && [regexp {^\s*OBS\s*$} $line]} {
    dict for {name shapes} $supply {
      puts $lef "  PIN $name"
      puts $lef "    DIRECTION INOUT ;"
      puts $lef "    USE [expr {$name eq "VDD" ? "POWER" : "GROUND"}] ;"
      puts $lef "    PORT"
      dict for {strap_layer rectangles} $shapes {
        puts $lef "      LAYER $strap_layer ;"
        foreach rectangle $rectangles {
          puts $lef "        RECT  $rectangle ;"
        }
      }
      puts $lef "    END"
      puts $lef "  END $name"
    }
    set supplied 1
    set section obstruction
    set layer ""
  } elseif {$section eq "obstruction"} {
    if {[regexp {^\s*END\s*$} $line]} {
      set section macro
    } else {
      regexp {^\s*LAYER (\S+)} $line -> layer
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        continue
      }
    }
  }
  puts $lef $line
}
close $lef
if {!$supplied} {
  error "handoff: the abstract has no obstructions, so the supply pins were not written"
}

# Scan chains: each is walked from scan_in[n] through the scan inputs of its registers, past the buffers and
# pairs of inverters (clock inverters among them) that repair put on the links, and must end at the gate ahead
# of scan_out[n].
proc scan_successor {net inverted depth} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {!$inverted && [string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [scan_successor [$output getNet] [expr {$inverted ^ [string match *INV $kind]}] \
            [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set recorded {}
set listing [open $::env(FLOW_DIR)/scan_chains_cts.txt]
foreach line [split [read $listing] \n] {
  if {[regexp {^chain\s+(\d+)\s+(\d+) flops} $line -> index length]} {
    dict set recorded $index $length
  }
}
close $listing

set table [open $out/julgoldite_ilc_scan_chains.tsv w]
puts $table "chain\tscan_in\tscan_out\tlength\tclock\tfirst_register\tlast_register"
set problems {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set members {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set register [scan_successor $net 0 0]] ne ""} {
    lappend members $register
    set net [[$register findITerm QN] getNet]
  }

  # The gate at the port and any cells that repair put around it lie within a few levels of scan_out[n].
  set cone [list [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set level_nets $cone
  for {set level 0} {$level < 8} {incr level} {
    set next_nets {}
    foreach cone_net $level_nets {
      foreach pin [$cone_net getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        foreach input [[$pin getInst] getITerms] {
          set input_net [$input getNet]
          if {[$input isInputSignal] && $input_net ne "NULL" && $input_net ni $cone} {
            lappend cone $input_net
            lappend next_nets $input_net
          }
        }
      }
    }
    set level_nets $next_nets
  }
  if {![llength $members]} {
    error "handoff: no register follows scan_in\[$index\]"
  }
  if {$net ni $cone} {
    lappend problems "chain $index does not reach scan_out\[$index\] from its last register"
  }

  set clocks {}
  foreach register $members {
    foreach clock [get_property [get_pins "[$register getName]/CLK"] clocks] {
      dict incr clocks [get_name $clock]
    }
  }
  if {[dict size $clocks] != 1} {
    lappend problems "chain $index has registers on clocks [dict keys $clocks]"
  }
  if {![dict exists $recorded $index] || [dict get $recorded $index] != [llength $members]} {
    lappend problems "chain $index has [llength $members] registers, scan_chains_cts.txt lists\
      [expr {[dict exists $recorded $index] ? [dict get $recorded $index] : "none"}]"
  }
  puts $table [join [list $index "scan_in\[$index\]" "scan_out\[$index\]" [llength $members] \
    [join [dict keys $clocks] ,] [string map {\\ ""} [[lindex $members 0] getName]] \
    [string map {\\ ""} [[lindex $members end] getName]]] \t]
}
close $table
if {$index != [dict size $recorded]} {
  lappend problems "$index chains in the netlist, [dict size $recorded] in scan_chains_cts.txt"
}
if {[llength $problems]} {
  error "handoff: [join $problems {; }]"
}
