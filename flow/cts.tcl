# Clock trees, timing repair behind them and detailed placement

set corners {ss ff}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/placed.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_thread_count 8

# Trunks keep to the upper layers, and the estimate of clock wire follows them: the platform's own figure
# (51 ohm/um) is that of the thin lower layers, where M5 has 19.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# The SRAM clock pins leave their nets while the trees are built. Left on, they get a macro tree of their own,
# which clocks them well ahead of the registers that talk to them.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# The design's clock gates are single-drive cells from the RTL, and each would need a buffer behind it. A gate
# of the same function at four times the drive, in the fast flavour, takes its registers directly. The OCC gates
# keep their size and take the fast flavour, since they stand ahead of every sink.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [expr {[string match u_*_occ.* [$inst getName]] ? $fast_gate : $strong_gate}]
  }
}

source flow/clock_gate_clones.tcl

# Strong buffers in the fast flavour keep the insertion delay under the limit from the west clock pins to the
# far east corners.
set tree_buffers [lmap size {8 12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : {}}]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $tree_buffers {*}$tree_options
report_cts -out_file $::env(FLOW_DIR)/cts_tree.rpt

# The clock ports feed only their OCC, or the ring clock mux, and a few OCC registers beside the pin. The root
# buffer that the tree builder puts on each port adds its delay ahead of every sink, so its loads go back onto
# the port.
foreach clock [all_clocks] {
  set port_net [$block findNet [get_full_name [lindex [get_property $clock sources] 0]]]
  foreach pin [$port_net getITerms] {
    set root [$pin getInst]
    if {![string match clkbuf_* [$root getName]]} {
      continue
    }
    set root_net [[$root findITerm Y] getNet]
    foreach load [$root_net getITerms] {
      if {[$load getInst] ne $root} {
        $load disconnect
        $load connect $port_net
      }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
  }
}

# The OCC control registers count PLL edges next to their gate and talk to nothing behind it, yet the tree
# builder balances them against the whole tree with a chain of some fifteen buffers, whose variation breaks
# hold between them. They go back to the clock port, behind one buffer of their own, and the chain goes. The
# port then meets the gate and a buffer, as a clock port must.
foreach domain {f m} {
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {[string match u_${domain}clk_occ.* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect [$block findNet ${domain}clk]
      lappend clock_pins [get_pins "[$inst getName]/CLK"]
    }
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $clock_pins -buffer_name ${domain}clk_occ_buffer \
    -net_name ${domain}clk_occ
}
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        set idle 1
      }
    }
  }
}

# Each SRAM clock pin is driven at the level of the nearest register of its own clock, among the nets that the
# net it left reaches through buffers and inverters alone. So a net behind a clock gate never qualifies, and one
# behind an odd count of inverters neither. The read clock pins find such a register within some 13 um and join
# its leaf net. The nearest ungated mclk registers lie 38 to 70 um from the write clock pins, and hung on their
# leaf net that wire slowed the edge at the leaf's other registers to 82 ps at TT, against the 60 ps limit on
# clock pins. A pin that far gets a twin of the leaf buffer instead, fed from the same net and placed beside it.
# The read clocks stay on the leaf itself, since a twin launched the SRAM read data later and the read
# path into the merge then missed setup by 17 ps.
proc tree_registers {root} {
  set registers {}
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set name [[[$pin getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $name -> kind]} {
        foreach term [[$pin getInst] getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $name] && !$inverted} {
        lappend registers [$pin getInst] $net
      }
    }
  }
  return $registers
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers {}
set twin_count 0
set sram_leaves {}
set leaf_room 40
set reach [expr {15 * [$block getDbUnitsPerMicron]}]
foreach {pin root} $macro_clocks {
  if {![dict exists $registers $root]} {
    dict set registers $root [tree_registers $root]
  }

  # Of the twenty nearest registers on leaves with room, the one whose clock comes earliest, since the pin's own
  # wire comes on top. A leaf has room for an SRAM pin while it drives at most 40 registers and no other SRAM pin.
  # Two read clock pins on one leaf of 62 registers, or one on a leaf of 64, slowed the edge at TT to 69 ps.
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  foreach {register net} [dict get $registers $root] {
    lassign [$register getLocation] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register $net]
  }
  set candidates {}
  foreach candidate [lsort -integer -index 0 $nearest] {
    lassign $candidate distance register net
    if {[llength $candidates] == 20 || ([llength $candidates] && $distance > $reach)} {
      break
    }
    if {![dict exists $sram_leaves $net] && [llength [$net getITerms]] <= $leaf_room + 1} {
      lappend candidates $candidate
    }
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate distance register net
    set arrival [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
    if {$best eq "" || $arrival < $best_arrival} {
      lassign [list $net $arrival $distance $register] best best_arrival best_distance neighbour
    }
  }
  set leaf NULL
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set leaf [$term getInst]
    }
  }
  set sram_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set far [expr {$best_distance > $reach}]
  if {$far && $leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
    set twin [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_[incr twin_count]"]
    set twin_net [odb::dbNet_create $block "[$twin getName]_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    $pin connect $twin_net
    $twin setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $twin setPlacementStatus PLACED
    set driver "[$twin getName], a twin of [$leaf getName]"
  } else {
    $pin connect $best
    dict set sram_leaves $best 1

    # A read clock pin loads its leaf like some fifty registers (25 fF), and on the eight leaves that took one the
    # edge at TT reached 61 ps against 41 ps on any other leaf. Their buffer goes two sizes up.
    set size [expr {$leaf eq "NULL" ? -1 : [lsearch $tree_buffers [[$leaf getMaster] getName]]}]
    if {$size >= 0} {
      $leaf swapMaster [[ord::get_db] findMaster [lindex $tree_buffers [expr {min($size + 2, [llength $tree_buffers] - 1)}]]]
    }
    set driver [$best getName]
  }
  puts [format "SRAM clock %s beside %s, %.1f um away, %.1f ps, driven by %s" $sram_name [$neighbour getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] $best_arrival $driver]
}
global_connect

source flow/scan_reorder.tcl

# In capture the ring registers take tclk through their mux, and the tree builder lets tclk reach that mux late,
# in step with the fabric tree for shift. Delay cells ahead of the mux's rclk input bring rclk to the same
# arrival, so that these registers see one latency in both modes.
estimate_parasitics -placement
proc ring_mux_gap {} {
  expr {[get_property [get_pins u_rclk_mux.u_cell/A2] arrival_max_rise] -
    [get_property [get_pins u_rclk_mux.u_cell/B2] arrival_max_rise]}
}
set step 0
while {[ring_mux_gap] > 10 && $step < 40} {
  set cell [expr {[ring_mux_gap] > 80 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $cell -load_pins [get_pins u_rclk_mux.u_cell/B2] -buffer_name ring_clock_delay \
    -net_name ring_clock_delay
  estimate_parasitics -placement
  incr step
}
puts [format "ring clock mux: %d delay cells, tclk %.1f ps after rclk" $step [ring_mux_gap]]

# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
source flow/modes.tcl
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports/cts_built
source flow/report_timing.tcl

# Setup at the slow corner first.
repair_timing -setup

# Input ports have no hold time of their own at the mean clock arrival, and every register behind one needs the
# clock's variation on top. Delay cells at the port serve all its registers at once: a wide write buffer has
# sixteen behind each data pin, which hold repair would pad one by one. Ports whose paths are short of setup
# slack are left to the repair.
unset_dont_use [get_lib_cells HB*]
set hold_margin 10
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set padded_ports {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend padded_ports $port
  }
}
for {set round 1} {$round <= 6} {incr round} {
  set short {}
  foreach port $padded_ports {
    set hold [get_property $port slack_min]
    if {[string is double -strict $hold] && $hold < $hold_margin && [get_property $port slack_max] > 100} {
      lappend short [get_nets -of_objects $port]
    }
  }
  puts "port hold padding, round $round: [llength $short] ports"
  if {![llength $short]} {
    break
  }
  foreach net $short {
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -net $net -buffer_name port_hold -net_name port_hold
  }
  estimate_parasitics -placement
}

report_checks -path_delay min -group_path_count 40 -format end > $reports/hold_after_ports.rpt
report_checks -path_delay min -group_path_count 3 > $reports/hold_after_ports_paths.rpt

# Hold at both corners, with some in hand for the extracted wires. Hold buffers can be left driving long nets,
# so slew and setup are repaired once more behind them.
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports/cts
source flow/report_timing.tcl

write_db $::env(FLOW_DIR)/cts.odb
write_def $::env(FLOW_DIR)/cts.def
write_verilog $::env(FLOW_DIR)/cts.v
