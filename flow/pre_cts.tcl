source [file join [file dirname $::env(PRE_CTS_TCL)] channel_group.tcl]

# ROOT CLOCK GATES
# The unit clock gates were fixed next to the clk_pix pin before global placement, so that
# each gated tree starts at the root. sg13g2_slgcp_1 cannot drive a tree on its own, so each
# gate gets a trunk buffer beside it, and the tree is built from that buffer's net.
set block [ord::get_db_block]
set trunk_cell [[ord::get_db] findMaster $::env(TECH_CTS_TRUNK_BUF)]
set pin_box [[$block findBTerm clk_pix] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_net [[$block findBTerm clk_pix] getNet]
set x [expr {[[$block getCoreArea] xMin] + [$block micronsToDbu 2.0]}]
set row [$block micronsToDbu 3.78]

set gates {}
set ungated {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(TECH_CLOCK_GATE_CELL)} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}
if {[llength $gates] != 6} {
  utl::error FLW 811 "pre_cts: [llength $gates] clock gates on clk_pix, not 6"
}

proc trunk_buffer {block master name x y input loads} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}

foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  trunk_buffer $block $trunk_cell [$gated_net getName]_trunk $x [expr {$pin_y - $row}] $gated_net $loads
  incr x [expr {max([[$gate getMaster] getWidth], [$trunk_cell getWidth])}]
  utl::info FLW 812 "pre_cts: trunk buffer of [$gate getName] placed beside the clk_pix pin"
}

# UNGATED TRUNK
# The pixel port register and the other free-running flops hang on a trunk buffer of their
# own, so the gates stay one level below the pin.
trunk_buffer $block $trunk_cell clk_pix_ungated $x $pin_y $root_net $ungated

# SRAM CLOCKS
# The macros' clock pins are left out of the tree, which would otherwise give them a delay
# chain of their own. The post-tree hook joins each to the tree of its capture flops.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
  }
}

detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
