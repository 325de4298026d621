source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED START
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] channel_group.tcl]
source [file join [file dirname [info script]] antenna_kept_nets.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The fixes read the routed nets as sign-off does: the flow's nominal extraction with the
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, the scaling of
# sign-off's corner SPEFs. Global-route estimates read the coupled nets of the centre
# column at about 0.74 of their extracted capacitance, so repair on estimates left 344
# slew misses and a hold miss that it read as met (run R08).
proc read_extracted {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $spef]
    set text [read $in]
    close $in
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
      utl::error FLW 833 "eco: no *C_UNIT 1 PF line in $spef"
    }
    set scaled $::env(RESULTS_DIR)/[file tail [file rootname $spef]]_$corner.spef
    set out [open $scaled w]
    puts -nonewline $out $text
    close $out
    read_spef -corner $corner $scaled
  }
}

proc extract_round {block round} {
  set database $::env(RESULTS_DIR)/7_eco_round$round.odb
  set spef $::env(RESULTS_DIR)/7_eco_round$round.spef
  write_db $database
  exec env ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef openroad -no_splash -exit \
    [file join [file dirname $::env(ECO_FIXES)] eco_extract.tcl] >& $::env(LOG_DIR)/7_eco_extract$round.log
  return $spef
}

proc report_round {label} {
  utl::info FLW 834 [format "eco %s: setup slow %.3f fast %.3f, hold slow %.3f fast %.3f, slew misses %d, capacitance misses %d" \
    $label [worst_slack -corner slow -max] [worst_slack -corner fast -max] \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# FILL OUT
# Decaps from an earlier round are locked; they come out too, so the fixes have room.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(TECH_DECAP_CELLS)} {
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Each net's pins with their cells' places, to find the nets that the fixes touch.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# ROUNDS
# Each round reads the extraction of the database that the round before left, repairs,
# and routes the changes. The nets that a round creates carry estimates only, so a second
# round finds what the first one's wires missed. A round that finds nothing to repair
# skips to the last round, which repairs hold in shift alone. Its constraints cannot be
# unloaded again, so nothing is timed under the flow's SDC after it.
set rounds [expr {$::env(ECO_ROUNDS) + 1}]
set ::eco_kept_size {}
set round_spef $::env(ECO_START)/6_final.spef
for {set round 1} {$round <= $rounds} {incr round} {
  set shift_round [expr {$round == $rounds}]
  if {$round > 1} {
    set round_spef [extract_round $block $round]
  }
  read_sdc $::env(ECO_START)/6_final.sdc
  read_extracted $round_spef
  report_round "round $round start"
  if {!$shift_round && $round > 1 && [worst_slack -corner slow -max] >= 0 && [worst_slack -corner fast -min] >= 0
      && [worst_slack -corner slow -min] >= 0 && [sta::max_slew_violation_count] == 0
      && [sta::max_capacitance_violation_count] == 0} {
    set round [expr {$rounds - 1}]
    continue
  }

  set before [net_pins $block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
  }

  # FIXES
  # Routed nets keep their extraction. Repair on a routed database estimates only the nets
  # that it changes, from the incremental global route.
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_extracted $round_spef
  est::set_parasitics_src detailed_routing
  source $::env(ECO_FIXES)

  # Cells that the fixes left alone are locked, so that legalizing moves only new and
  # resized cells.
  set locked {}
  set wanted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      dict set wanted $name [$inst getLocation]
    } elseif {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set wanted $name [lindex [dict get $placed $name] 2]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # FAR MOVES
  # In a full channel the legalizer can move a new buffer or a resized cell hundreds of
  # um, and the wire to it then costs more than the fix gains: in the first trial on R09
  # a buffer for an o21ai_1 in channel A went to channel B and its input net took 5.4 ns
  # of slew. A resized cell moved over 60 um goes back to its old size and place, a new
  # buffer that far is taken out again, and the next round times what is left.
  set far [$block micronsToDbu 60.0]
  set undone 0
  dict for {name location} $wanted {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) <= $far} {
      continue
    }
    set moved [format "%s %s moved %.1f um by legalizing" [[$inst getMaster] getName] $name \
      [$block dbuToMicrons [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]]]
    if {[dict exists $placed $name]} {
      utl::info FLW 852 "eco round $round: $moved, back to its old size and place"
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $placed $name] 0]]
      $inst setLocation {*}$location
      # Timing repair would size it again in the next round, and legalizing would move it
      # again (R14: u_row_buffer/_274_ and fanout20029 in every round), so it keeps its
      # size from here on; the design-rule fixes buffer its net instead.
      $inst setDoNotTouch 1
      lappend ::eco_kept_size $inst
      incr undone
    } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"
              && [llength [[$inst getMaster] getMTerms]] <= 4} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
      utl::info FLW 852 "eco round $round: $moved, taken out"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr undone
    }
  }
  utl::info FLW 838 "eco round $round: $undone cells moved over 60 um by legalizing were undone"
  if {$undone > 0} {
    # A new cell may have taken the place that an undone cell gets back.
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $wanted [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  reconnect_sram_diodes

  # REROUTE
  # Wires of every net whose pins changed or moved are removed, and the router connects
  # them again from new guides.
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 831 "eco round $round: $touched nets rerouted, [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added"
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set antenna_rounds 0
  set antenna_report $::env(REPORTS_DIR)/7_eco_antennas_round$round.rpt
  while {[check_antennas -report_file $antenna_report] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    set known [dict create]
    foreach inst [$block getInsts] {
      dict set known [$inst getName] 1
    }
    set gates [antenna_gates $antenna_report]
    repair_antennas
    global_route -start_incremental
    place_new_diodes $block $known $gates 30.0
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr antenna_rounds
  }
}

# DECAPS
# Decap cells take every free row gap of four sites and more. Their Activ lifts the die
# over the density deck's 35%, which run A2 missed at 32.1% with fill cells alone. They
# go in after antenna repair, which needs the gaps for its diodes, and the router runs
# once more around them, because decaps placed after the last route can break Metal1
# rules. The decaps are locked and the placement is read again before the fill cells
# go in, or the fill cells land on top of them.
filler_placement -prefix DECAP_ [concat $::env(TECH_DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] in $::env(TECH_DECAP_CELLS)} {
    $inst setPlacementStatus LOCKED
  } else {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 832 "eco: unrouted nets remain"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_placement

foreach inst $::eco_kept_size {
  $inst setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The fixes may leave the shift constraints loaded, so the flow's own are copied. The
# flow makes 6_final.sdc from 5_route.sdc, which this variant does not have.
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
