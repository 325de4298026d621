# HELPERS
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [load_pins $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The next drive strength of a cell, sg13g2_nand2_1 to sg13g2_nand2_2 and so on, or "".
proc stronger {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    set candidate $stem$next
    if {$next > $size && [[ord::get_db] findMaster $candidate] ne "NULL" && $candidate ni $::env(DONT_USE_CELLS)} {
      return $candidate
    }
  }
  return ""
}

# A buffer beside the driver takes over every load of the net. A macro's buffer goes
# in front of the pin, clear of the macro's halo, as the SRAM clock buffers do.
proc buffer_driver {block net master name} {
  set driver [$net getFirstOutput]
  set cell [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $cell $name]
  set box [$driver getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[[[$driver getInst] getMaster] isBlock]} {
    set macro_box [[$driver getInst] getBBox]
    set clearance [expr {[$block micronsToDbu 12.0] + [$cell getHeight]}]
    if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
      set y [expr {[$macro_box yMin] - $clearance}]
    } else {
      set y [expr {[$macro_box yMax] + [$block micronsToDbu 12.0]}]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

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

proc occupancy_build {block} {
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
    if {![$inst isPlaced]} {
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

# A buffer at a free place near (tx, ty) takes over the given load pins of the net.
proc buffer_loads {block net loads master name tx ty reach} {
  set cell [[ord::get_db] findMaster $master]
  set place [free_place $tx $ty [$cell getWidth] $reach]
  if {$place eq ""} {
    return ""
  }
  lassign $place x y orient
  set buffer [odb::dbInst_create $block $cell $name]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

if {$shift_round} {
  # SHIFT HOLD
  # In shift both tester clocks run in phase, so the paths between the two domains get
  # hold checks there that the flow's constraints cut. The shift constraints replace the
  # clocks, and the cuts between them are lifted. This is the last round's only repair.
  read_sdc $::env(ROOT)/constraints/shift.sdc
  unset_path_exceptions -hold -from [get_clocks clk_apb] -to [get_clocks clk_pix]
  unset_path_exceptions -hold -from [get_clocks clk_pix] -to [get_clocks clk_apb]
  unset_path_exceptions -setup -from [get_clocks clk_apb] -to [get_clocks clk_pix]
  unset_path_exceptions -setup -from [get_clocks clk_pix] -to [get_clocks clk_apb]
  repair_timing -hold -hold_margin 0.05
  report_worst_slack -min -digits 3
  return
}

# RESET DISTRIBUTION
# Generic repair split the reset trees with sg13g2_buf_1 cells (run R08: one drove 250 fF
# in 1.33 ns). Every net from the two reset gates down to the RESET_B pins is kept out of
# buffering; their drivers are sized with the other design-rule fixes below.
proc reset_tree {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
      continue
    }
    set net [$reset_pin getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} {
        # The tie cells of flops without a reset are no tree.
        if {![string match sg13g2_tie* [$master getName]]} {
          dict set nets [$net getName] $driver
        }
        break
      }
      dict set nets [$net getName] $driver
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}
set reset_nets [dict keys [reset_tree $block]]
foreach name $reset_nets {
  set_dont_touch [get_nets $name]
}
utl::info FLW 835 "eco: [llength $reset_nets] reset nets kept out of buffering"

# SETUP
# Timing repair runs ahead of the fixes below, which edit the database directly and leave
# the resizer's parasitics out of step (EST-0104); the next round times their effect.
# Hold in shift is repaired once, after the last round (flow/eco.tcl), because the shift
# constraints cannot be unloaded again: read over them, the flow's SDC kept shift's 10 ns
# scan output delay, and the first trial on R09 then read -4.8 ns at scan_out.
# Buffer removal is left out: after it the incremental global route failed in the hold
# repair that follows (GRT-0228, an edge usage of 65530).
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal

# HOLD
repair_timing -hold -hold_margin 0.05

# CLOCK PINS
# A flop that the tree builder hung on a branch net with a long wire, such as the lane 1
# branch across the row-buffer stack (414 ps at the typical corner in run R08), gets a
# buffer of its own beside it. Sign-off limits the slew at register clock pins to 150 ps
# at the typical corner, about 0.8 of the slow corner's slew on these nets, so flops over
# 0.17 ns at the slow corner are taken.
# On a net whose slew comes from its wire, the slow corner's slew is only about 1.1 times
# the typical one (the capacitance scales by 1.12, the wire's resistance not at all), and
# R12 left 2 pins at 158.57 ps at the typical corner under a threshold of 0.17 ns. The
# threshold is 0.15 ns, and every net into a register clock pin is read, whatever its
# signal type.
set clock_pin_limit 0.15
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getFirstOutput] eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"
        || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clock_slew [get_property $pin slew_max]
    if {$clock_slew <= $clock_pin_limit} {
      continue
    }
    utl::info FLW 840 [format "eco: clock pin %s at %.3f ns on %s net %s" [$inst getName]/CLK $clock_slew [$net getSigType] [$net getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TECH_CTS_TRUNK_BUF)] eco${round}_clock_buffer_$clock_buffers]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco${round}_clock_buffer_${clock_buffers}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr clock_buffers
  }
}
utl::info FLW 836 "eco: $clock_buffers register clock pins buffered"

# DESIGN RULES
# The flow's repair_design estimates every net that it visits, and on a routed database
# those estimates are low, so here each net over 90% of the slew limit by its extraction,
# or over the capacitance limit, gets a stronger driver.
set slew_limit [expr {0.9 * 0.6}]
set capacitance_report $::env(REPORTS_DIR)/7_eco_capacitance.rpt
report_check_types -max_capacitance -violators > $capacitance_report
set over_capacitance {}
set report [open $capacitance_report]
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin eq ""} {
      utl::error FLW 839 "eco: no pin $pin_name from the capacitance report"
    }
    lappend over_capacitance [get_full_name [get_nets -of_objects $pin]]
  }
}
close $report
set sized 0
set buffered 0
set still_over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {[$net getName] ni $over_capacitance && [worst_load_slew $net] <= $slew_limit} {
    continue
  }
  set inst [$driver getInst]
  set next [stronger [[$inst getMaster] getName]]
  while {$next ne "" && ![[$inst getMaster] isBlock]} {
    replace_cell [get_cells [$inst getName]] $next
    incr sized
    if {[worst_load_slew $net] <= $slew_limit} {
      break
    }
    set next [stronger $next]
  }
  # A macro's output gets a buffer in front of its pin. A standard-cell driver that is
  # over the limit at its strongest size is buffered below, in a free gap.
  if {[$net getName] in $reset_nets} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    buffer_driver $block $net sg13g2_buf_8 eco${round}_drive_buffer_$buffered
    incr buffered
  } elseif {[worst_load_slew $net] > $slew_limit} {
    lappend still_over $net
  }
}
utl::info FLW 837 "eco: $sized driver size steps, $buffered drivers buffered"

# SLEW BUFFERS
# On R09 the legalizer moved buffers for standard cells in the full channels far enough
# that their input wires cost more than they gained. A buffer here takes a free gap
# found beforehand within 40 um. A driver that is not a buffer gets one beside it, which
# takes all its loads; a buffer at its strongest size that still misses gets a second one
# near the loads over the limit, which takes those loads.
occupancy_build $block
set reach [$block micronsToDbu 40.0]
set placed_buffers 0
set no_space 0
foreach net $still_over {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set loads {}
  set far {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lappend loads $iterm
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $slew_limit} {
      lappend far $iterm
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
  }
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[string match sg13g2_buf_* $master] && [llength $far] > 0} {
    set tx [expr {$sx / [llength $far]}]
    set ty [expr {$sy / [llength $far]}]
    set taken $far
  } else {
    lassign [$driver getAvgXY] ok tx ty
    set taken $loads
  }
  set name eco${round}_slew_buffer_$placed_buffers
  if {[buffer_loads $block $net $taken sg13g2_buf_8 $name $tx $ty $reach] eq ""} {
    incr no_space
  } else {
    incr placed_buffers
  }
}
utl::info FLW 841 "eco: $placed_buffers slew buffers placed in free gaps, $no_space nets without a gap in reach"
