# DIODES AT THE SRAM INPUTS
# check_antennas reads an SRAM input as the LEF's gate area behind the pin and passes a
# net once a driver or diode joins it on any layer. The strict antenna deck counts each
# layer's metal until a diffusion joins on that layer or below. On run R35 it marked ten
# gates inside RB0 and RB1, ratios 210.6 to 263.2: the tie nets of A_BIST_ADDR[0], [5]
# and [7] ran 158 to 189 um on Metal3 from the pin before a Metal4 hop to their tie
# cells, and A_ADDR[1] and [3] reached their drivers and diodes only over Metal4 and
# Metal5. Every SRAM input therefore gets a diode in the nearest free gap in front of
# its pin, fixed before the placement's repair and legalization, which then place the
# other cells around it. The row buffer's channels are full after global placement, and
# the legalizer left 838 of the 1,736 diodes over 20 um from their pins when they came in
# at global route.
source [file join [file dirname [info script]] eco_place.tcl]

proc place_sram_diodes {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $::env(TECH_ANTENNA_CELL)]
  set reach [$block micronsToDbu 40]
  occupancy_build $block 1
  set diodes 0
  set missing {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set place [free_place $x $y [$diode_master getWidth] $reach]
      if {$place eq ""} {
        lappend missing [$macro getName]/[[$iterm getMTerm] getName]
        continue
      }
      lassign $place x y orient distance
      set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      odb::dbStringProperty_create $diode sram_pin "[$macro getName] [[$iterm getMTerm] getName]"
      incr diodes
    }
  }
  global_connect
  utl::info FLW 860 "sram_diodes: $diodes diodes fixed at the SRAM inputs"
  if {[llength $missing] > 0} {
    utl::error FLW 861 "sram_diodes: no free gap within 40 um of [llength $missing] SRAM inputs: [lrange $missing 0 9]"
  }
}

# Hold repair puts delay cells in front of SRAM inputs and leaves the diode on the net
# before them: after the placement's repair on run R36, 392 inputs were driven by delay
# cells 10 to 550 um away, with their diodes on the other side. Each diode therefore goes
# back to its pin's net after every repair. A buffer that a repair put on the way to a
# diode then drives nothing, and the detailed router stops on its pin (DRT-0222, run
# R39), so such cells are taken out.
proc reconnect_sram_diodes {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst sram_pin]
    if {$property eq "NULL"} {
      continue
    }
    lassign [$property getValue] macro pin
    set net [[[$block findInst $macro] findITerm $pin] getNet]
    set anode [$inst findITerm A]
    if {[$anode getNet] ne $net} {
      $anode disconnect
      $anode connect $net
      incr moved
    }
  }

  set removed 0
  while {1} {
    set unloaded {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set inputs 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend outputs [$iterm getNet]
        } elseif {[$iterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      if {$inputs != 1 || [llength $outputs] != 1} {
        continue
      }
      set net [lindex $outputs 0]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend unloaded $inst $net
      }
    }
    if {[llength $unloaded] == 0} {
      break
    }
    foreach {inst net} $unloaded {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 862 "sram_diodes: $moved diodes back on their SRAM input's net, $removed cells without a load taken out"
}
