set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout 8
set branch_fanout 4
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The nets are sized on placement estimates, and sign-off reads their slew higher: up to
# 2.38 times on run R24, at the pixel tree's level 4 (0.648 ns against an estimate of
# 0.272 ns, a buf_8 driving a net across the row-buffer stack). The target is the SDC's
# 0.6 ns over 2.5.
set slew_target 0.24

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROOTS
# Every RESET_B pin is traced up through buffers to the gate that drives the domain.
# Pins tied high and the synchronizers' own stages, fed from a port, have no tree.
set roots [dict create]
foreach inst [$block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    continue
  }
  set net [$reset_pin getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict set roots [$net getName] $driver
}
if {[dict size $roots] == 0} {
  utl::error FLW 851 "reset_tree: no RESET_B pin is driven by logic"
}

# OLD TREES
# The buffers that timing-driven placement put below each root go, with their nets. Every
# other load of those nets becomes a sink of the new tree.
proc strip_tree {block root_net} {
  set sinks {}
  set buffers {}
  set nets {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      utl::error FLW 852 "reset_tree: [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend buffers $inst
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend pending $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  return [list $sinks [llength $buffers]]
}

# CLUSTERING
# Recursive bisection across the longer side into a given number of groups, each side
# sized by the groups it gets, so no group holds more than the fanout limit.
proc split_groups {points count limit} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set total [llength $sorted]
  set low_count [expr {$count / 2}]
  set high_count [expr {$count - $low_count}]
  set cut [expr {round(double($total) * $low_count / $count)}]
  set cut [expr {max($total - $limit * $high_count, min($limit * $low_count, $cut))}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $low_count $limit] \
    [split_groups [lrange $sorted $cut end] $high_count $limit]]
}

# MACROS
# Macro outlines with their halos. Two halos can overlap between stacked macros, so a
# buffer that lands on one moves to the nearest exit that lies on none of them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend macro_boxes [list [expr {[$box xMin] - [lindex $margin 0]}] [expr {[$box yMin] - [lindex $margin 1]}] \
    [expr {[$box xMax] + [lindex $margin 2]}] [expr {[$box yMax] + [lindex $margin 3]}]]
}

proc covering_box {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return {}
}

proc clear_of_macros {boxes core x y} {
  set box [covering_box $boxes $x $y]
  set exits {}
  while {[llength $box] && [llength $exits] < 64} {
    lassign $box left bottom right top
    lappend exits [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]
    set exits [lsort -integer -index 0 [lmap exit $exits {
      concat [expr {abs([lindex $exit 0] - $x) + abs([lindex $exit 1] - $y)}] $exit
    }]]
    set exits [lmap exit $exits {lrange $exit 1 2}]
    set box {}
    foreach exit $exits {
      set box [covering_box $boxes {*}$exit]
      if {![llength $box]} {
        lassign $exit x y
        break
      }
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  return [list $x $y]
}

proc new_buffer {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# TREES
# Leaves take up to eight sinks each, the kit's fanout limit, and each level above takes
# up to four buffers of the one below, which keeps the long upper nets short. Every sink
# is therefore the same number of buffers from its root. A top buffer at the centroid of
# the last level drives it, fed from a trunk buffer beside the root gate, so the gate
# itself drives a short wire.
set core [$block getCoreArea]
set small_buffer [$db findMaster [lindex $buffer_sizes 0]]
set tree_nets [dict create]
set tree_levels [dict create]
set old_buffers [dict create]
dict for {root_name driver} $roots {
  set root_net [$block findNet $root_name]
  lassign [strip_tree $block $root_net] sinks removed
  dict set old_buffers $root_name $removed
  set points [lmap iterm $sinks {concat [inst_centre [$iterm getInst]] [list $iterm]}]
  set sink_count [llength $points]
  set nets [list $root_net]

  set level 0
  set limit $leaf_fanout
  while {[llength $points] > $limit} {
    incr level
    set groups [split_groups $points [expr {([llength $points] + $limit - 1) / $limit}] $limit]
    set points {}
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set location [clear_of_macros $macro_boxes $core $x $y]
      set buffer [new_buffer $block $small_buffer ${root_name}_buffer_${level}_$index $location]
      set net [odb::dbNet_create $block ${root_name}_${level}_$index]
      [$buffer findITerm X] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      lappend nets $net
      dict lappend tree_levels $root_name $buffer
      lappend points [concat $location [list [$buffer findITerm A]]]
      incr index
    }
    set limit $branch_fanout
  }

  # Top and trunk
  incr level
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set top [new_buffer $block $small_buffer ${root_name}_buffer_${level}_0 [clear_of_macros $macro_boxes $core $x $y]]
  set net [odb::dbNet_create $block ${root_name}_${level}_0]
  [$top findITerm X] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  lappend nets $net
  dict lappend tree_levels $root_name $top

  incr level
  set trunk [new_buffer $block $small_buffer ${root_name}_buffer_${level}_0 [inst_centre [$driver getInst]]]
  set net [odb::dbNet_create $block ${root_name}_${level}_0]
  [$trunk findITerm X] connect $net
  [$top findITerm A] connect $net
  [$trunk findITerm A] connect $root_net
  lappend nets $net
  dict lappend tree_levels $root_name $trunk
  dict set tree_nets $root_name $nets
  utl::info FLW 853 "reset_tree: $root_name drives $sink_count sinks through $level levels of buffers, replacing $removed"
}

# SIZING
# Each buffer whose loads see more than the target slew goes up one size, and the
# parasitics are estimated again, until none changes. A larger buffer loads the level
# above more, so the loop repeats until the whole tree settles.
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

for {set pass 0} {$pass < 2 * [llength $buffer_sizes]} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  dict for {root_name buffers} $tree_levels {
    foreach buffer $buffers {
      set size [lsearch $buffer_sizes [[$buffer getMaster] getName]]
      if {$size + 1 < [llength $buffer_sizes]
          && [worst_load_slew [[$buffer findITerm X] getNet]] > $slew_target} {
        $buffer swapMaster [$db findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
        incr resized
      }
    }
  }
  if {$resized == 0} {
    break
  }
}

# PROTECTION
# Repair from here on, at placement, after the clock tree, at global route and in the ECO
# round, leaves these nets unbuffered, so the trees keep their balance. The flag is kept
# in the database.
dict for {root_name nets} $tree_nets {
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
  }
}

# REPORT
set report [open $::env(REPORTS_DIR)/reset_tree.txt w]
puts $report [format "%-10s %5s %7s %7s %7s %8s  %s" net level buffers fanout old slew_ns cells]
dict for {root_name buffers} $tree_levels {
  set by_level [dict create]
  foreach buffer $buffers {
    regexp {_buffer_([0-9]+)} [$buffer getName] -> level
    dict lappend by_level $level $buffer
  }
  foreach level [lsort -integer -decreasing [dict keys $by_level]] {
    set fanouts {}
    set slew 0.0
    set cells [dict create]
    foreach buffer [dict get $by_level $level] {
      set net [[$buffer findITerm X] getNet]
      lappend fanouts [expr {[llength [$net getITerms]] - 1}]
      set slew [expr {max($slew, [worst_load_slew $net])}]
      dict incr cells [[$buffer getMaster] getName]
    }
    set fanouts [lsort -integer $fanouts]
    puts $report [format "%-10s %5d %7d %7s %7d %8.3f  %s" $root_name $level [llength [dict get $by_level $level]] \
      "[lindex $fanouts 0]-[lindex $fanouts end]" [dict get $old_buffers $root_name] $slew $cells]
    if {$slew > $slew_target} {
      utl::warn FLW 854 "reset_tree: $root_name level $level reaches $slew ns of slew with the largest buffer"
    }
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/reset_tree.txt]
