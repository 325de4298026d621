# ECO PLACEMENT HELPERS
# Sourced by flow/eco.tcl for every set of fixes. New cells of a round go into free row
# gaps found before legalizing, so that the legalizer has nothing to move, and antenna
# diodes go beside the gate that they protect.

# FREE SPACE
# A new buffer goes into a free gap of the rows near the point it serves, found before
# legalizing, so that the legalizer has nothing to move. Fillers are out at this point;
# placed cells, macros with their halos and placement blockages are taken.
proc occupancy_add {x0 y0 x1 y1} {
  set height $::eco_row_height
  set first [expr {$::eco_row_base + (($y0 - $::eco_row_base) / $height) * $height}]
  for {set y $first} {$y < $y1} {incr y $height} {
    if {$y + $height <= $y0} {
      continue
    }
    dict lappend ::eco_used $y [list $x0 $x1]
  }
}

# With fixed_only, cells that the legalizer may still move leave their place free.
proc occupancy_build {block {fixed_only 0}} {
  set ::eco_rows [dict create]
  set ::eco_used [dict create]
  set base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::eco_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set ::eco_row_height [expr {[$box yMax] - [$box yMin]}]
    if {$base eq "" || [$box yMin] < $base} {
      set base [$box yMin]
    }
  }
  set ::eco_row_base $base
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ($fixed_only && ![$inst isFixed] && ![[$inst getMaster] isBlock])} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
    }
    occupancy_add $x0 $y0 $x1 $y1
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    occupancy_add [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  # A cell must lie wholly inside a channel region or wholly outside it (trial T2: a
  # diode across a region's edge failed the placement check of the next round). The
  # regions' upright edges split the gaps, and a row that a level edge cuts is closed
  # over the region's width.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      occupancy_add [$box xMin] [$box yMin] [$box xMin] [$box yMax]
      occupancy_add [$box xMax] [$box yMin] [$box xMax] [$box yMax]
      foreach edge [list [$box yMin] [$box yMax]] {
        if {($edge - $::eco_row_base) % $::eco_row_height != 0} {
          occupancy_add [$box xMin] $edge [$box xMax] [expr {$edge + 1}]
        }
      }
    }
  }
}

# The nearest site-aligned place for a cell of width w within reach of (tx, ty), as
# {x y orient distance}, or "" where every gap in reach is too small.
proc free_place {tx ty w reach} {
  set height $::eco_row_height
  set best ""
  set best_distance $reach
  set centre [expr {$::eco_row_base + (($ty - $::eco_row_base) / $height) * $height}]
  set steps [expr {$reach / $height + 1}]
  for {set step 0} {$step <= 2 * $steps} {incr step} {
    set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $height}]
    set y [expr {$centre + $offset}]
    if {abs($y - $ty) >= $best_distance || ![dict exists $::eco_rows $y]} {
      continue
    }
    set used [lsort -integer -index 0 [expr {[dict exists $::eco_used $y] ? [dict get $::eco_used $y] : {}}]]
    foreach segment [dict get $::eco_rows $y] {
      lassign $segment row_x0 row_x1 site orient
      set left $row_x0
      foreach interval [concat $used [list [list $row_x1 $row_x1]]] {
        lassign $interval u0 u1
        set right [expr {min($u0, $row_x1)}]
        if {$right - $left >= $w} {
          set x [expr {min(max($tx - $w / 2, $left), $right - $w)}]
          set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
          if {$x + $w > $right} {
            set x [expr {$x - $site}]
          }
          if {$x >= $left} {
            set distance [expr {abs($x + $w / 2 - $tx) + abs($y - $ty)}]
            if {$distance < $best_distance} {
              set best [list $x $y $orient $distance]
              set best_distance $distance
            }
          }
        }
        set left [expr {max($left, $u1)}]
        if {$left >= $row_x1} {
          break
        }
      }
    }
  }
  if {$best ne ""} {
    lassign $best x y
    occupancy_add $x $y [expr {$x + $w}] [expr {$y + $height}]
  }
  return $best
}

# ANTENNA DIODES AT THE GATE
# repair_antennas legalizes its diodes itself, outside every group, so a diode for a gate
# in a row-buffer channel is pushed out of the channel's exclusive region. On trial T1
# the diodes for RB0's A_ADDR[5] went above the macro, 130 um from the pin on the far
# side; the net's Metal3 from the pin never reached them, and five passes a round added
# one more diode each without clearing the net (ratio 311 at sign-off). Each new diode is
# therefore moved into the nearest free gap at the pin that check_antennas named, joins
# that place's channel group, and its net is routed again.

# The violating pins of each net in a check_antennas report, names without escapes.
proc antenna_gates {report} {
  set gates [dict create]
  set net ""
  set pin ""
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [string map {\\ ""} $name]
      set pin ""
    } elseif {$net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {$pin ne "" && [string match *VIOLATED* $line]
              && (![dict exists $gates $net] || $pin ni [dict get $gates $net])} {
      dict lappend gates $net $pin
    }
  }
  close $in
  if {[dict size $gates] == 0} {
    utl::error FLW 843 "eco: no violating net read from $report"
  }
  return $gates
}

# Moves the diodes that are not in known next to the pins in gates, within reach_um.
# Returns the nets whose wires were removed, for the incremental route around it.
proc place_new_diodes {block known gates reach_um} {
  set reach [$block micronsToDbu $reach_um]
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      if {[[$inst getMaster] getName] ne $::env(TECH_ANTENNA_CELL)} {
        utl::error FLW 844 "eco: antenna repair added [$inst getName], which is no $::env(TECH_ANTENNA_CELL)"
      }
      lappend diodes $inst
    }
  }
  set previous [dict create]
  foreach inst $diodes {
    dict set previous [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus NONE
  }
  occupancy_build $block
  set moved 0
  set kept 0
  set nets [dict create]
  set used [dict create]
  foreach inst $diodes {
    set net [[$inst findITerm A] getNet]
    set key [string map {\\ ""} [$net getName]]
    set targets {}
    if {[dict exists $gates $key]} {
      foreach iterm [$net getITerms] {
        set pin [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin in [dict get $gates $key]} {
          lappend targets $iterm
        }
      }
    }
    set place ""
    if {[llength $targets] > 0} {
      # Diodes of one net take the net's gates in turn.
      set turn [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
      dict set used $key [expr {$turn + 1}]
      set gate [lindex $targets [expr {$turn % [llength $targets]}]]
      lassign [$gate getAvgXY] ok tx ty
      set place [free_place $tx $ty [[$inst getMaster] getWidth] $reach]
    }
    if {$place eq ""} {
      lassign [dict get $previous [$inst getName]] location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      incr kept
      utl::info FLW 845 "eco: diode [$inst getName] on $key stays where antenna repair put it"
      continue
    }
    lassign $place x y orient distance
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set nets [$net getName] $net
    incr moved
  }
  join_channel_group
  foreach {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 842 "eco: $moved new diodes moved beside their gates within $reach_um um, $kept left in place"
  check_placement -verbose
  return [dict size $nets]
}

# ROOM TO GROW
# A resized cell that the legalizer moves over 60 um is put back to its old size (flow/
# eco.tcl); R14's first two rounds undid 8 and 7 cells moved that far. A driver is therefore
# sized only where the wider master fits into the free span of its row around it: from
# the last taken interval that ends at or before its left edge to the first that starts
# at or after its right edge, region edges included. Where it fits, the span is taken,
# so that no new cell of the round is placed into it. Returns 1 where the cell may grow.
proc grow_in_place {inst width} {
  set box [$inst getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {![dict exists $::eco_rows $y]} {
    return 0
  }
  set left ""
  set right ""
  foreach segment [dict get $::eco_rows $y] {
    lassign $segment row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set left $row_x0
      set right $row_x1
    }
  }
  if {$left eq ""} {
    return 0
  }
  foreach interval [dict get $::eco_used $y] {
    lassign $interval u0 u1
    if {$u0 <= $x0 && $u1 >= $x1} {
      # the cell itself, or a span that it took before
      continue
    }
    if {$u1 <= $x0} {
      set left [expr {max($left, $u1)}]
    } elseif {$u0 >= $x1} {
      set right [expr {min($right, $u0)}]
    } else {
      # another cell overlaps it, one that timing repair added and legalizing will move
      return 0
    }
  }
  if {$right - $left < $width} {
    return 0
  }
  dict lappend ::eco_used $y [list $left $right]
  return 1
}
