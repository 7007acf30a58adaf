# Scan chains in clock order: the registers of one leaf net of the tree stand together in their chain

# A shift from a register to its neighbour on the same leaf net shares the whole clock path, so it keeps its
# hold. Between two leaf nets the branches differ and the variation on them breaks hold in the fast corner, so
# each chain is reordered to change leaf net as seldom as it can. Leaf groups keep the order in which the chain
# met them first, so the chain still runs along its band.
set block [ord::get_db_block]

proc driven_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# The scan flop whose scan input the net reaches, directly or through buffers and pairs of inverters, which
# repair may have put on the way, and the pin where the net enters that way.
proc next_in_chain {net {inverted 0} {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return {}
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI" && !$inverted} {
      return [list $inst $pin]
    }
    if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set found [next_in_chain [driven_net $inst] [expr {$kind eq "INV" ? !$inverted : $inverted}] \
        [expr {$depth + 1}]]
      if {[llength $found]} {
        return [list [lindex $found 0] $pin]
      }
    }
  }
  return {}
}

# A flop's output net, made where nothing read the flop.
proc scan_output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_out"]
    $pin connect $net
  }
  return $net
}

# chain lengths as stitched
set stitched {}
set listing [open $::env(FLOW_DIR)/scan_chains.txt]
foreach line [split [read $listing] \n] {
  if {[regexp {^chain\s+(\d+)\s+\w+\s+(\d+) flops} $line -> index length]} {
    dict set stitched $index $length
  }
}
close $listing

set record [open $::env(FLOW_DIR)/scan_chains_cts.txt w]
set changes 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  # the chain as stitched, from its input port to its output port
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {[llength [set step [next_in_chain $net]]]} {
    lappend members [lindex $step 0]
    set net [scan_output_net [lindex $step 0]]
  }
  set entry [[[lindex $members 0] findITerm SI] getNet]

  # The way from the chain's last output to its port: the gate at the port, which takes the chain on its A
  # input, and the buffers and inverters that repair put on either side of it. Each step holds the pin that
  # the way enters and the number of inverters between that pin and the port.
  set exit [$block findBTerm "scan_out\[$index\]"]
  set old_last [scan_output_net [lindex $members end]]
  set way {}
  set inverters 0
  while {[$exit getNet] ne $old_last} {
    set driver ""
    foreach pin [[$exit getNet] getITerms] {
      if {[$pin isOutputSignal] && [regexp {^(BUF|HB|INV|AND2)} [[[$pin getInst] getMaster] getName]]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend way [list $exit $inverters]
    set exit [$driver findITerm A]
    incr inverters [string match INV* [[$driver getMaster] getName]]
  }

  lappend way [list $exit $inverters]

  # Repair can rebuild a scan link into logic that these walks do not follow. Such a chain keeps its order,
  # and hold repair looks after its links.
  if {[$exit getNet] ne $old_last || [llength $way] < 2} {
    puts "scan reorder: chain $index kept as stitched, its walk ends at [[lindex $members end] getName]"
    puts $record [format "chain %2d %5d flops as stitched" $index [dict get $stitched $index]]
    continue
  }

  # The new last register takes over the pin furthest from the port whose way there is the chain's alone, since
  # a buffer on the way may also feed the old register's value to logic, which must keep it. The port itself
  # stays behind its gate, and the inverters left out of the way must come in pairs.
  set handover ""
  for {set step 1} {$step < [llength $way]} {incr step} {
    set net [[lindex $way $step-1 0] getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      break
    }
    lassign [lindex $way $step] pin nearer
    if {($inverters - $nearer) % 2 == 0} {
      set handover $pin
    }
  }
  if {$handover eq ""} {
    puts "scan reorder: chain $index kept as stitched, no pin on its way out serves the chain alone"
    puts $record [format "chain %2d %5d flops as stitched" $index [dict get $stitched $index]]
    continue
  }

  # leaf groups in the order of their first register
  set groups {}
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups]]

  # A chain must not end on a synchronizer's first stage, whose output may feed only the second stage.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Stitch again: each scan input takes the output of the register before it, the first one the chain's input,
  # and the way out follows the new last register.
  for {set position 0} {$position < [llength $order]} {incr position} {
    set pin [[lindex $order $position] findITerm SI]
    set wanted [expr {$position ? [scan_output_net [lindex $order [expr {$position - 1}]]] : $entry}]
    if {[$pin getNet] ne $wanted} {
      $pin disconnect
      $pin connect $wanted
      incr changes
    }
  }
  set new_last [scan_output_net [lindex $order end]]
  if {$new_last ne $old_last} {
    $handover disconnect
    $handover connect $new_last
  }
  puts $record [format "chain %2d %5d flops in %4d leaf groups, %s to %s" $index [llength $order] \
    [dict size $groups] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $record

# Buffers and inverters that the old links left without a load go, and so do nets left with nothing to drive.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set out [driven_net $inst]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set found 1
    }
  }
}
puts "scan reorder: $changes scan inputs moved, $removed idle buffers removed"
