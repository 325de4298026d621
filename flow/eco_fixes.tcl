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
  # A kept reset net (below) is dont_touch, which refuses new connections; the new net
  # keeps the flag too.
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $loads {
    # A cell that keeps its size (flow/eco.tcl) is dont_touch, which refuses the move.
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $net setDoNotTouch $net_kept
  $output setDoNotTouch $net_kept
  return $buffer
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
  # HOLD LEFT OVER
  # The hold repair can stop with endpoints left: on trial T4 it rolled its buffers back
  # and left four synchronizer inputs of u_status_sync at up to -0.345 ns, where R14's
  # same step met every endpoint. Each endpoint still under 0.03 ns whose setup slack in
  # shift exceeds 5 ns gets a delay cell in front of its pin, in a free gap within 20 um,
  # and the check is read again, up to four times.
  set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  occupancy_build $block
  set delay_cells 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.03 -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_property $path_end endpoint]
    }
    if {[llength $ends] == 0} {
      break
    }
    foreach pin $ends {
      set name [get_full_name $pin]
      if {[get_property $pin slack_max] < 5.0} {
        utl::warn FLW 853 "eco: hold left at $name, whose setup slack is under 5 ns"
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lassign [$iterm getAvgXY] ok tx ty
      set place [free_place $tx $ty [$delay_cell getWidth] [$block micronsToDbu 20.0]]
      if {$place eq ""} {
        utl::warn FLW 854 "eco: no free gap within 20 um of $name for a delay cell"
        continue
      }
      lassign $place x y
      set cell_name eco_hold_delay_$delay_cells
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
        -buffer_name $cell_name -net_name ${cell_name}_net
      incr delay_cells
    }
  }
  utl::info FLW 855 "eco: $delay_cells delay cells for the hold left by the repair"
  report_worst_slack -min -digits 3

  # RESET TRUNKS
  # A reset net with a single load whose load still reads over 90% of the slew limit
  # gets a buffer halfway, in a free gap within 40 um of the midpoint, in this last round
  # only. A buffer on such a trunk delays the whole tree below it alike, so the tree keeps
  # its balance. The wire of a long trunk sets its slew, which a stronger driver does not
  # mend (implementation note, section ECO round). The other rounds keep every reset net
  # out of buffering; a buffer placed there changes their later repairs and routes.
  set trunk_buffers 0
  foreach name [dict keys [reset_tree $block]] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set slew [worst_load_slew $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || $slew <= 0.9 * 0.6} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] ok dx dy
    lassign [[lindex $loads 0] getAvgXY] ok lx ly
    set buffer_name eco_reset_trunk_buffer_$trunk_buffers
    if {[buffer_loads $block $net $loads sg13g2_buf_8 $buffer_name [expr {($dx + $lx) / 2}] \
         [expr {($dy + $ly) / 2}] [$block micronsToDbu 40.0]] eq ""} {
      utl::warn FLW 857 "eco: no free gap within 40 um of the middle of reset trunk $name"
      continue
    }
    utl::info FLW 856 [format "eco: reset trunk %s, %.3f ns at its load, buffered halfway by %s" \
      $name $slew $buffer_name]
    incr trunk_buffers
  }
  utl::info FLW 858 "eco: $trunk_buffers reset trunks buffered"
  return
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
# signal type. The pins are collected here and buffered below, once the sized cells are
# in place, each in a free gap beside its flop.
set clock_pin_limit 0.15
set clock_pins {}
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
    lappend clock_pins $iterm
  }
}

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
# The SRAM's one output capacitance limit, from its slow Liberty, in farads.
proc macro_capacitance_limit {} {
  set limits {}
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match RM_IHPSG13_* [file tail $lib]]} {
      continue
    }
    set in [open $lib]
    foreach line [split [read $in] \n] {
      if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        lappend limits $value
      }
    }
    close $in
  }
  if {[llength [lsort -unique -real $limits]] != 1} {
    utl::error FLW 846 "eco: expected one SRAM output capacitance limit in the slow Liberty, read '$limits'"
  }
  return [expr {[lindex $limits 0] * 1e-12}]
}
set macro_capacitance_limit [macro_capacitance_limit]
# The free space is read once, before sizing; the sizing and every new cell below take
# from it.
occupancy_build $block
set sized 0
set no_room 0
set macro_nets {}
set still_over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  # A macro output within 10% of its capacitance limit counts as over: the ECO's scaled
  # extraction read RB1's A_DOUT[24] under 64 fF where sign-off read 66.2 fF (trial T1).
  set near_limit 0
  if {[[$inst getMaster] isBlock]} {
    set sta_net [get_nets -of_objects [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
    set load [sta::Net_capacitance $sta_net [sta::find_scene slow] max]
    set near_limit [expr {$load > 0.9 * $macro_capacitance_limit}]
  }
  if {[$net getName] ni $over_capacitance && !$near_limit && [worst_load_slew $net] <= $slew_limit} {
    continue
  }
  set next [stronger [[$inst getMaster] getName]]
  while {$next ne "" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
    if {![grow_in_place $inst [[[ord::get_db] findMaster $next] getWidth]]} {
      incr no_room
      break
    }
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
    lappend macro_nets $net
  } elseif {[worst_load_slew $net] > $slew_limit} {
    lappend still_over $net
  }
}
utl::info FLW 837 "eco: $sized driver size steps, $no_room drivers without room to grow, [llength $macro_nets] macro outputs to buffer"

# NEW CELLS IN FREE GAPS
# On R09 the legalizer moved buffers for standard cells in the full channels far enough
# that their input wires cost more than they gained, and in R12 and R13 it moved the
# clock buffers for apb_rdata[1] and [2] over 60 um, so that the round took them out
# again. Every new cell of this section takes a free gap found beforehand.

# Each register clock pin over the threshold gets a tree buffer of its own within 20 um
# of its flop (40 um where nothing is free nearer).
set clock_buffers 0
foreach iterm $clock_pins {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok tx ty
  set name eco${round}_clock_buffer_$clock_buffers
  set buffer ""
  foreach reach_um {20.0 40.0} {
    set buffer [buffer_loads $block $net [list $iterm] sg13g2_buf_8 $name $tx $ty [$block micronsToDbu $reach_um]]
    if {$buffer ne ""} {
      break
    }
  }
  if {$buffer eq ""} {
    utl::warn FLW 848 "eco: no free gap within 40 um of [[$iterm getInst] getName] for its clock buffer"
    continue
  }
  [[$buffer findITerm X] getNet] setSigType CLOCK
  incr clock_buffers
}
utl::info FLW 836 "eco: $clock_buffers of [llength $clock_pins] register clock pins buffered"

# A macro output over its limits, or within 10% of its capacitance limit, gets a buffer
# in the nearest free gap at the pin, clear of the macro's halo, which takes every load.
set macro_buffers 0
foreach net $macro_nets {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] ok tx ty
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set name eco${round}_drive_buffer_$macro_buffers
  if {[buffer_loads $block $net $loads sg13g2_buf_8 $name $tx $ty [$block micronsToDbu 40.0]] eq ""} {
    utl::warn FLW 849 "eco: no free gap within 40 um of [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    continue
  }
  incr macro_buffers
}
utl::info FLW 851 "eco: $macro_buffers of [llength $macro_nets] macro outputs buffered"

# A standard-cell driver that is not a buffer gets one beside it within 40 um, which
# takes all its loads; a buffer at its strongest size that still misses gets a second
# one halfway to the loads over the limit, which takes those loads. Where no gap is in reach
# (10 nets of the channels on trial T1), the buffer goes on the line from the driver to
# the loads over the limit, 40, 80 or 120 um from the driver, or else within 100 um of
# the driver, and takes those loads.
set reach [$block micronsToDbu 40.0]
set placed_buffers 0
set on_line 0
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
  if {[llength $loads] == 0 || [llength $far] == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set fx [expr {$sx / [llength $far]}]
  set fy [expr {$sy / [llength $far]}]
  lassign [$driver getAvgXY] ok dx dy
  if {[string match sg13g2_buf_* $master]} {
    # Halfway to the loads, so that the buffer splits the wire: placed at the loads, it
    # left the whole wire on the driver, and on trial T3 the flow's buffer
    # u_row_buffer/place17371 still drove its new buffer's input at 0.91 ns.
    set tx [expr {($dx + $fx) / 2}]
    set ty [expr {($dy + $fy) / 2}]
    set taken $far
  } else {
    set tx $dx
    set ty $dy
    set taken $loads
  }
  set name eco${round}_slew_buffer_$placed_buffers
  if {[buffer_loads $block $net $taken sg13g2_buf_8 $name $tx $ty $reach] ne ""} {
    incr placed_buffers
    continue
  }
  set distance [expr {abs($fx - $dx) + abs($fy - $dy)}]
  set buffer ""
  foreach step_um {40.0 80.0 120.0} {
    set step [$block micronsToDbu $step_um]
    set share [expr {$distance > $step ? double($step) / $distance : 1.0}]
    set tx [expr {round($dx + ($fx - $dx) * $share)}]
    set ty [expr {round($dy + ($fy - $dy) * $share)}]
    set buffer [buffer_loads $block $net $far sg13g2_buf_8 $name $tx $ty $reach]
    if {$buffer ne "" || $share == 1.0} {
      break
    }
  }
  # A net from one channel to the other crosses the macro stack, where the line has no
  # rows (trial T2: five nor2_2 drivers in the channels, such as u_row_buffer/_311_).
  # Its buffer takes the nearest gap within 100 um of the driver, which may lie beside
  # the channel.
  if {$buffer eq ""} {
    set buffer [buffer_loads $block $net $far sg13g2_buf_8 $name $dx $dy [$block micronsToDbu 100.0]]
  }
  if {$buffer ne ""} {
    incr placed_buffers
    incr on_line
  } else {
    incr no_space
    utl::info FLW 847 "eco: no free gap for a slew buffer on [$net getName] (driver [$inst getName] $master)"
  }
}
utl::info FLW 841 "eco: $placed_buffers slew buffers placed in free gaps ($on_line of them on the line to the loads), $no_space nets without a gap in reach"
