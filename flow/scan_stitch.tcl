set block [ord::get_db_block]
set chain_count 8
set apb_chain 7
set lockup_cell sg13g2_dllrq_1
set tie_cell sg13g2_tiehi
set port_buffer_cell sg13g2_buf_2

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The net behind a port's input buffer, or the port's own net if it has none.
proc buffered_input {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
    utl::error FLW 801 "scan_stitch: [$inst getName] ([$master getName]) is a register without scan"
  }
}

# DOMAINS
set domain [dict create]
set apb_count 0
foreach flop $scan_flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {$root ni {clk_pix clk_apb}} {
    utl::error FLW 802 "scan_stitch: [$flop getName] is clocked from '$root'"
  }
  dict set domain $flop $root
  if {$root eq "clk_apb"} {
    incr apb_count
  }
}

# SYNCHRONIZER STAGES
# Each stage of a synchronizer is followed in its chain by the next stage, so no chain
# and no hand-over to the lockup latch ends on a first stage.
set next_stage [dict create]
set later_stage [dict create]
foreach flop $scan_flops {
  set module [$flop getModule]
  if {$module eq "NULL" || ![regexp {^ric_(reset_)?sync\$} [$module getName]]} {
    continue
  }
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$load getModule] eq $module} {
      dict set next_stage $flop $load
      dict set later_stage $load 1
    }
  }
}

# UNITS
# A unit is a flop, or a synchronizer's stages in order, placed where its first flop is.
set units {}
foreach flop $scan_flops {
  if {[dict exists $later_stage $flop]} {
    continue
  }
  set members [list $flop]
  while {[dict exists $next_stage [lindex $members end]]} {
    lappend members [dict get $next_stage [lindex $members end]]
  }
  lassign [centre $flop] x y
  lappend units [list $x $y [dict get $domain $flop] $members]
}

proc unit_flops {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 3]]
  }
  return $count
}

# CHAIN SIZES
set flop_count [llength $scan_flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set capacity $chain [expr {$base + ($chain < $extra)}]
}
set apb_share [dict get $capacity $apb_chain]
if {$apb_count == 0 || $apb_count > $apb_share} {
  utl::error FLW 803 "scan_stitch: $apb_count clk_apb flops for the head of chain $apb_chain, which holds $apb_share"
}
dict set capacity $apb_chain [expr {$apb_share - $apb_count}]

set apb_units {}
set pix_units {}
foreach unit $units {
  if {[lindex $unit 2] eq "clk_apb"} {
    lappend apb_units $unit
  } else {
    lappend pix_units $unit
  }
}
set apb_x 0
set apb_y 0
foreach unit $apb_units {
  set apb_x [expr {$apb_x + [lindex $unit 0]}]
  set apb_y [expr {$apb_y + [lindex $unit 1]}]
}
set apb_point [list [expr {$apb_x / [llength $apb_units]}] [expr {$apb_y / [llength $apb_units]}]]

# PARTITION
# Recursive bisection across the longer side, with each side sized by the chains it
# serves. The half that holds the clk_apb chain goes to the side of the register file.
proc bisect {units chains capacity apb_chain apb_point} {
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0] $units]
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $units]

  set half [expr {[llength $chains] / 2}]
  set low [lrange $chains 0 [expr {$half - 1}]]
  set high [lrange $chains $half end]
  set median [lindex [lindex $sorted [expr {[llength $sorted] / 2}]] $axis]
  if {$apb_chain in $low && [lindex $apb_point $axis] > $median
      || $apb_chain in $high && [lindex $apb_point $axis] <= $median} {
    lassign [list $high $low] low high
  }

  set low_capacity 0
  set all_capacity 0
  foreach chain $chains {
    incr all_capacity [dict get $capacity $chain]
    if {$chain in $low} {
      incr low_capacity [dict get $capacity $chain]
    }
  }
  set target [expr {round(double([unit_flops $units]) * $low_capacity / $all_capacity)}]
  set taken 0
  set cut 0
  foreach unit $sorted {
    set size [llength [lindex $unit 3]]
    if {$taken + $size > $target && $taken + $size - $target > $target - $taken} {
      break
    }
    incr taken $size
    incr cut
  }
  return [concat \
    [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low $capacity $apb_chain $apb_point] \
    [bisect [lrange $sorted $cut end] $high $capacity $apb_chain $apb_point]]
}

# ORDER
# A serpentine along the longer side, in an even number of bands, so the chain starts and
# ends on the same side. Of the four ways through, the one nearest its entry and exit wins.
proc serpentine {units entry exit} {
  set count [llength $units]
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  if {$width >= $height} {
    lassign [list 0 1 $width $height [lindex $ys 0]] along across length breadth start
  } else {
    lassign [list 1 0 $height $width [lindex $xs 0]] along across length breadth start
  }
  # Band height that balances the step along a band against the step across it.
  set bands [expr {max(2, 2 * round(sqrt(double($count) * $breadth / (3.0 * $length)) / 2))}]
  set band_height [expr {double($breadth) / $bands}]

  foreach unit $units {
    set band [expr {min($bands - 1, int(([lindex $unit $across] - $start) / $band_height))}]
    dict lappend banded $band $unit
  }

  set best {}
  set best_cost -1
  foreach reverse_bands {0 1} {
    foreach first_decreasing {0 1} {
      set order {}
      for {set index 0} {$index < $bands} {incr index} {
        set band [expr {$reverse_bands ? $bands - 1 - $index : $index}]
        if {![dict exists $banded $band]} {
          continue
        }
        set direction [expr {($index % 2) ^ $first_decreasing ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index $along [dict get $banded $band]]
      }
      set cost [distance $entry [lrange [lindex $order 0] 0 1]]
      if {$exit ne ""} {
        incr cost [distance [lrange [lindex $order end] 0 1] $exit]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $order
        set best_cost $cost
      }
    }
  }
  return $best
}

# Windowed 2-opt: reverses a stretch of the chain wherever that shortens it. The
# chain's entry and exit stay where they are.
proc untangle {units entry exit window} {
  set points [list $entry]
  foreach unit $units {
    lappend points [lrange $unit 0 1]
  }
  lappend points [expr {$exit eq "" ? [lindex $points end] : $exit}]
  set last [expr {[llength $points] - 1}]
  set order [concat [list {}] $units [list {}]]
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    for {set i 0} {$i < $last - 2} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      set ab [distance $a $b]
      set top [expr {min($last - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $top} {incr j} {
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
          set first [expr {$i + 1}]
          set points [lreplace $points $first $j {*}[lreverse [lrange $points $first $j]]]
          set order [lreplace $order $first $j {*}[lreverse [lrange $order $first $j]]]
          set b [lindex $points $first]
          set ab [distance $a $b]
          incr changed
        }
      }
    }
    if {!$changed} break
  }
  return [lrange $order 1 end-1]
}

set chains [list]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains $chain
}
set groups [bisect $pix_units $chains $capacity $apb_chain $apb_point]

# The clk_apb flops lead their chain, towards the chain's own clk_pix flops.
dict for {chain group} $groups {
  set entry [port_centre $block "scan_in\[$chain\]"]
  set exit [port_centre $block "scan_out\[$chain\]"]
  if {$chain == $apb_chain} {
    set x 0
    set y 0
    foreach unit $group {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set towards [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set head [untangle [serpentine $apb_units $entry $towards] $entry $towards 10]
    set entry [lrange [lindex $head end] 0 1]
    set tail [untangle [serpentine $group $entry $exit] $entry $exit 10]
    dict set order $chain [concat $head $tail]
    set lockup_after [llength [concat {*}[lmap unit $head {lindex $unit 3}]]]
  } else {
    dict set order $chain [untangle [serpentine $group $entry $exit] $entry $exit 10]
  }
}

# STITCHING
set scan_enable [buffered_input $block scan_en]
set clk_apb [[$block findBTerm clk_apb] getNet]
set db [ord::get_db]
set core [$block getCoreArea]
set report_lines {}

# The scan enable's port buffer drives every SCE pin from here on, but global placement
# put it by its few loads before stitching: in run R24 it stood 1.45 mm from the pin, and
# the port's wire read 0.727 ns of slew at sign-off against 0.6 ns. It goes beside its
# pin, as the scan_in buffers do, and repair buffers the long net behind it.
set scan_enable_port [[$block findBTerm scan_en] getNet]
if {$scan_enable ne $scan_enable_port} {
  foreach iterm [$scan_enable_port getITerms] {
    lassign [port_centre $block scan_en] pin_x pin_y
    set buffer [$iterm getInst]
    set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $pin_x $pin_y
  }
}
set lengths {}

proc new_inst {block cell name location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc q_net {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$flop getName]_q"]
  }
  return [$q getNet]
}

foreach chain [lsort -integer [dict keys $order]] {
  set flops [concat {*}[lmap unit [dict get $order $chain] {lindex $unit 3}]]
  lappend lengths [llength $flops]

  # Input buffer at the pin, on the core's west edge.
  lassign [port_centre $block "scan_in\[$chain\]"] pin_x pin_y
  set buffer [new_inst $block $port_buffer_cell scan_in_buffer_$chain [list [$core xMin] $pin_y]]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm X] connect $net
  set previous [list [$core xMin] $pin_y]
  set wire 0

  set position 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    [$flop findITerm SCE] connect $scan_enable
    incr wire [distance $previous [centre $flop]]
    set previous [centre $flop]
    set net [q_net $block $flop]
    lappend report_lines [format "%d\t%d\t%s\t%s" $chain $position [dict get $domain $flop] [$flop getName]]
    incr position

    # Lockup latch between the clk_apb head and the clk_pix flops, open while clk_apb
    # is low. Data launched by clk_apb then changes after the falling edge, half a cycle
    # clear of the clk_pix edge that the two share in shift.
    if {$chain == $apb_chain && $position == $lockup_after} {
      set latch [new_inst $block $lockup_cell scan_lockup $previous]
      set tie [new_inst $block $tie_cell scan_lockup_tie $previous]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect $clk_apb
      set reset [odb::dbNet_create $block scan_lockup_reset_n]
      [$tie findITerm L_HI] connect $reset
      [$latch findITerm RESET_B] connect $reset
      set net [odb::dbNet_create $block scan_lockup_out]
      [$latch findITerm Q] connect $net
      lappend report_lines [format "%d\t-\tclk_apb\t%s" $chain [$latch getName]]
    }
  }

  # The RTL ties scan_out low. The tie goes, and an output buffer at the pin drives it.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 805 "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie"
    }
  }
  lassign [port_centre $block "scan_out\[$chain\]"] pin_x pin_y
  set buffer [new_inst $block $port_buffer_cell scan_out_buffer_$chain [list [$core xMin] $pin_y]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  incr wire [distance $previous [list [$core xMin] $pin_y]]
  dict set wires $chain $wire
}

# CHECKS
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
  utl::error FLW 806 "scan_stitch: [tcl::mathop::+ {*}$lengths] flops in chains, $flop_count scan flops"
}
if {$longest - $shortest > 0.01 * $shortest} {
  utl::error FLW 807 "scan_stitch: chains from $shortest to $longest flops differ by more than 1%"
}
foreach flop $scan_flops {
  foreach pin {SCD SCE} {
    if {[[$flop findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 808 "scan_stitch: [$flop getName]/$pin is unconnected"
    }
  }
}

# REPORTS
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $summary [format "%-6s %6s %8s %10s" chain flops clk_apb wire_um]
set index 0
foreach chain [lsort -integer [dict keys $order]] {
  set apb [expr {$chain == $apb_chain ? $apb_count : 0}]
  puts $summary [format "%-6d %6d %8d %10.0f" $chain [lindex $lengths $index] $apb \
    [expr {double([dict get $wires $chain]) / $dbu}]]
  incr index
}
close $summary
set listing [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tclock\tinstance"
puts $listing [join $report_lines "\n"]
close $listing
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
utl::info FLW 809 "scan_stitch: $chain_count chains of $shortest to $longest flops, lockup latch after $apb_count clk_apb flops in chain $apb_chain"
