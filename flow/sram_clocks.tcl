# SRAM CLOCKS
# Each macro's A_CLK gets a tree buffer of its own, on the lowest tree net above its
# capture flops from which the macro's clock arrives at least 50 ps ahead of the earliest
# of theirs. The read path leaves about 1.0 ns at the slow corner, so a late macro clock
# would eat it. The margin covers the change from placement estimates to extraction: on
# run R08 RB2's clock, joined with no margin, came 5 ps after its first capture flop.
set sram_clock_margin 0.05
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]

proc driver_input {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set input [[$iterm getInst] findITerm A]
    if {[$iterm getIoType] eq "OUTPUT" && $input ne "NULL"} {
      return [$input getNet]
    }
  }
  return NULL
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$macro getName]
  set clock_pin [$macro findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    utl::error FLW 841 "sram_clocks: $name/A_CLK is already on [[$clock_pin getNet] getName]"
  }

  # Capture flops, the first flops that A_DOUT reaches, through an enable mux or buffers.
  set votes [dict create]
  set capture_clocks {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [list [$iterm getNet] 0]
    }
  }
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend capture_clocks "[$inst getName]/CLK"
          set upper [driver_input [[$inst findITerm CLK] getNet]]
          if {$upper ne "NULL"} {
            dict incr votes $upper
          }
        }
      } elseif {$depth < 3} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  if {![dict size $votes]} {
    utl::error FLW 842 "sram_clocks: no capture flop found for $name"
  }

  set source NULL
  set best 0
  dict for {net count} $votes {
    if {$count > $best} {
      set source $net
      set best $count
    }
  }

  # Beside the pin, outside the macro's halo on its pin edge.
  set pin_box [$clock_pin getBBox]
  set macro_box [$macro getBBox]
  set clearance [expr {[$block micronsToDbu 12.0] + [$sram_buffer getHeight]}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $clearance}]
  } else {
    set y [expr {[$macro_box yMax] + $clearance}]
  }
  # The buffer and its net need different names: Verilator and Yosys refuse a netlist in
  # which a cell is named like a net.
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock_buffer]
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net

  # One level up at a time, until the macro's clock is no later than its capture flops'.
  set earliest [tcl::mathfunc::min {*}[lmap pin $capture_clocks {get_property [get_pins $pin] arrival_max_rise}]]
  while {1} {
    while {$source ne "NULL" && [llength [$source getITerms]] > 8} {
      set source [driver_input $source]
    }
    if {$source eq "NULL"} {
      utl::error FLW 843 "sram_clocks: no tree net above the capture flops of $name clocks A_CLK early enough"
    }
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    if {$arrival <= $earliest - $sram_clock_margin} {
      break
    }
    [$buffer findITerm A] disconnect
    set source [driver_input $source]
  }
  utl::info FLW 844 [format "sram_clocks: %s/A_CLK from %s at %.3f ns, capture flops from %.3f ns" \
    $name [$source getName] $arrival $earliest]
}
