# Pins: fabric ports north, channel ports south, ring, clocks, resets and test west

set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Pins of a row alternate between two layers and sit on their tracks, spread evenly from one end to the other.
proc place_row {names edge layers from to} {
  global block tech dbu die_width die_height
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
    set wanted [expr {round(($from + ($index + 0.5) * $pitch) * $dbu)}]
    set nearest [lindex $tracks [expr {max(0, [lsearch -integer -sorted -bisect $tracks $wanted])}]]
    set at [expr {double($nearest) / $dbu}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $at $die_height] -pin_size [list $width 0.3] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $at 0] -pin_size [list $width 0.3] -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $layer -location [list 0 $at] -pin_size [list 0.3 $width] -force_to_die_boundary }
    }
    incr index
  }
}

# Bits of a bus stay together and in order, and buses follow the port list.
proc in_order {names} {
  set first {}
  foreach name $names {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    if {![dict exists $first $base]} {
      dict set first $base [dict size $first]
    }
    lappend keyed [list [dict get $first $base] [expr {$bit eq "" ? 0 : $bit}] $name]
  }
  return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $key 2}]
}

set groups {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^fab([01])_(aw|w|b|ar|r)} $name -> port group]} {
    dict lappend groups fabric$port.$group $name
  } elseif {[regexp {^ch([0-3])_(cmd|w|r)} $name -> channel group]} {
    dict lappend groups channel$channel.$group $name
  } elseif {[regexp {^ring_(in|out)_} $name -> way]} {
    dict lappend groups ring.$way $name
  } elseif {$name in {fclk mclk rclk tclk}} {
    dict lappend groups clocks $name
  } else {
    dict lappend groups test $name
  }
}
dict for {group names} $groups {
  dict set groups $group [in_order $names]
}

# North edge: port 0 on the west half and port 1 on the east half, each as AW, W, B, AR, R from west to east,
# with a span for each group in proportion to its pins.
set edge_margin 4.32
foreach port {0 1} {
  set start [expr {$port == 0 ? $edge_margin : $die_width / 2}]
  set end [expr {$port == 0 ? $die_width / 2 : $die_width - $edge_margin}]
  set count 0
  foreach group {aw w b ar r} {
    incr count [llength [dict get $groups fabric$port.$group]]
  }
  foreach group {aw w b ar r} {
    set names [dict get $groups fabric$port.$group]
    set span [expr {($end - $start) * [llength $names] / $count}]
    place_row $names north {M5 M7} $start [expr {$start + $span}]
    set start [expr {$start + $span}]
  }
}

# South edge: channels 0 to 3 from west to east, each below its pair of SRAMs, as command, write data and read data.
set quarter [expr {($die_width - 2 * $edge_margin) / 4}]
foreach channel {0 1 2 3} {
  set start [expr {$edge_margin + $channel * $quarter}]
  set count 0
  foreach group {cmd w r} {
    incr count [llength [dict get $groups channel$channel.$group]]
  }
  foreach group {cmd w r} {
    set names [dict get $groups channel$channel.$group]
    set span [expr {$quarter * [llength $names] / $count}]
    place_row $names south {M5 M7} $start [expr {$start + $span}]
    set start [expr {$start + $span}]
  }
}

# West edge: fclk at the height of the fabric band north of the SRAM row and mclk at that of the channel band
# south of it, so that each tree starts level with most of its sinks. The ring and tclk clocks sit at the middle,
# the ring pins below them and resets and test pins above, with room left around the two fast clocks.
set core [$block getCoreArea]
set sram_bottom $die_height
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set fabric_height [expr {($sram_top + double([$core yMax]) / $dbu) / 2}]
set channel_height [expr {(double([$core yMin]) / $dbu + $sram_bottom) / 2}]
set middle [expr {$die_height / 2}]
place_row fclk west {M4 M6} [expr {$fabric_height - 1}] [expr {$fabric_height + 1}]
place_row mclk west {M4 M6} [expr {$channel_height - 1}] [expr {$channel_height + 1}]
place_row {rclk tclk} west {M4 M6} [expr {$middle - 1}] [expr {$middle + 1}]

# A row that passes a clock pin splits around it, each part taking pins in proportion to its length.
proc place_row_around {names from to skip} {
  set below [expr {$skip - 2 - $from}]
  set count [expr {round([llength $names] * $below / ($to - $from - 4))}]
  place_row [lrange $names 0 [expr {$count - 1}]] west {M4 M6} $from [expr {$skip - 2}]
  place_row [lrange $names $count end] west {M4 M6} [expr {$skip + 2}] $to
}
set ring [concat [dict get $groups ring.in] [dict get $groups ring.out]]
place_row_around $ring $edge_margin [expr {$middle - 2}] $channel_height
place_row_around [dict get $groups test] [expr {$middle + 2}] [expr {$die_height - $edge_margin}] $fabric_height
