# Clock gate clones by location
#
# A gate whose registers spread over more than 30 um gets one clone for each cluster of them, placed at the
# cluster's centre and fed from the gate's own clock, enable and test pins. The tree ahead of the gates then
# carries the distance, and each clone reaches its registers in at most one level, where a single gate at one
# end of a write buffer slot needed a tree of four levels behind it. A clone is the same cell with the same inputs,
# so the function does not change.

set clone_span [expr {30 * [$block getDbUnitsPerMicron]}]

# Halves along the longer side until every cluster fits the span.
proc split_by_location {loads span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($width, $height) <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_by_location [lrange $sorted $half end] $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_*_occ.* [$inst getName]]} {
    lappend gates $inst
  }
}

set clone_count 0
set split_count 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $gate} {
      lassign [$pin getAvgXY] found x y
      lappend loads [list [expr {int($x)}] [expr {int($y)}] $pin]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set clusters [split_by_location $loads $clone_span]
  if {[llength $clusters] == 1} {
    continue
  }
  incr split_count

  set master [$gate getMaster]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
      foreach name {CLK ENA SE} {
        [$clone findITerm $name] connect [[$gate findITerm $name] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_clone${index}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach load $cluster {
        set pin [lindex $load 2]
        $pin disconnect
        $pin connect $net
      }
      incr clone_count
    }

    # cluster centre
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set x [expr {$sum_x / [llength $cluster] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $cluster] - [$master getHeight] / 2}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock gate clones: $split_count of [llength $gates] gates split, $clone_count clones added"
global_connect
detailed_placement
