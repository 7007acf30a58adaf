# Scan chains: 16 chains, each in one clock domain, stitched by location

# Chains per domain in proportion to its scan flops, at least one each, balanced within the domain.
set block [ord::get_db_block]
set chains 16
set flops {}
set total 0
foreach domain {fclk mclk rclk} {
  set members {}
  foreach cell [all_registers -clock $domain -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend members $inst
    }
  }
  dict set flops $domain $members
  incr total [llength $members]
}
set counts {}
foreach domain {fclk mclk rclk} {
  set share [expr {max(1, round($chains * double([llength [dict get $flops $domain]]) / $total))}]
  dict set counts $domain $share
}
dict set counts fclk [expr {$chains - [dict get $counts mclk] - [dict get $counts rclk]}]

# Each chain takes a band of its domain's flops by height. Inside the band it runs east along the lower half
# and back west along the upper half, so that it starts and ends near its pins on the west edge.
set order {}
dict for {domain members} $flops {
  set by_height [lsort -integer -index 1 [lmap inst $members {list $inst {*}[$inst getLocation]}]]
  set count [dict get $counts $domain]
  set size [llength $by_height]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $by_height [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend order $domain [lmap entry [concat $east $west] {lindex $entry 0}]
  }
}

# A chain must not end on a synchronizer's first stage, whose output may feed only the second stage.
proc last_not_first_stage {members} {
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [string match *first_stage* [[lindex $members $index] getName]]} {
    incr index -1
  }
  set last [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $last]]
}

# A flop's output net, made where nothing read the flop.
proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_out"]
    $pin connect $net
  }
  return $net
}

set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate_offset [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set test_mode [[$block findBTerm test_mode] getNet]
set record [open $::env(FLOW_DIR)/scan_chains.txt w]
set index 0
foreach {domain members} $order {
  set members [last_not_first_stage $members]
  [[lindex $members 0] findITerm SI] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set position 1} {$position < [llength $members]} {incr position} {
    set previous [lindex $members [expr {$position - 1}]]
    [[lindex $members $position] findITerm SI] connect [output_net $previous]
  }

  # The RTL ties each scan output low, through a buffer of its own, which gives way to a gate at the port. The
  # gate passes the chain's last flop in test mode and drives 0 in functional mode, where that flop has no
  # reset and would leave the port unknown.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  set gate [odb::dbInst_create $block $scan_out_gate scan_out_gate_$index]
  [$gate findITerm A] connect [output_net [lindex $members end]]
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm Y] connect $gated
  $port disconnect
  $port connect $gated
  set pin_box [$port getBBox]
  $gate setLocation [expr {[$pin_box xMax] + $gate_offset}] [$pin_box yMin]
  $gate setPlacementStatus PLACED
  foreach pin [$old getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$pin getInst]
    }
  }
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
  puts $record [format "chain %2d %s %5d flops, %s to %s" $index $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $record

# The tie cell that fed the scan outputs drives nothing now.
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set loads 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set loads [llength [[$pin getNet] getITerms]]
      }
    }
    if {$loads <= 1} {
      set net [[$inst findITerm L] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# supply pins of the scan output gates
global_connect
