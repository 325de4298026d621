set platform $::env(TECH_PLATFORM_DIR)
set output $::env(INTEGRATION_OUT)

# LIBRARIES AND NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(INTEGRATION_VIEWS)/ric_top.lef
read_verilog $::env(INTEGRATION_TOP)
link_design ric_top_integration

set block [ord::get_db_block]
set master [[ord::get_db] findMaster ric_top]
if {$master eq "NULL" || ![$master isBlock]} {
  error "ric_top.lef holds no block ric_top"
}

# OUTLINE
# A ring of about 40 um around the block takes the top's pins and their wires. The core
# keeps the block's own insets, and the ring is rounded up to whole sites and rows, so
# that the block's pins stay on the top's routing tracks.
set site_width 0.48
set row_height 3.78
set inset_x 22.56
set inset_y 22.68
set ring 40.0
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set block_x [format %.2f [expr {$site_width * ceil($ring / $site_width)}]]
set block_y [format %.2f [expr {$inset_y + $row_height * ceil(($ring - $inset_y) / $row_height)}]]
set die_width [format %.2f [expr {$width + 2 * $block_x}]]
set die_height [format %.2f [expr {$height + 2 * $block_y}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
source $platform/make_tracks.tcl

# BLOCK
# place_macro leaves the block LOCKED. FIRM is the database's name for DEF's FIXED.
place_macro -macro_name u_ric -location [list $block_x $block_y] -orientation R0
set instance [$block findInst u_ric]
$instance setPlacementStatus FIRM
set location [lmap coordinate [$instance getLocation] {ord::dbu_to_microns $coordinate}]
if {[format "%.2f %.2f" {*}$location] ne "$block_x $block_y"} {
  error "u_ric was placed at $location, not at ($block_x, $block_y)"
}

# SUPPLIES
# The netlist view has no supply pins, so the block's VDD and VSS join the top's nets here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# TOP PINS
# The block's pins are on Metal2 on the north and south edges and on Metal3 on the west
# edge, so the top's pins use the same layers and face them.
place_pins -hor_layers Metal3 -ver_layers Metal2

# PLACEMENT CHECKS
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] is [$inst getPlacementStatus], not FIXED"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] reaches outside the core"
  }
}
check_placement -verbose

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "top pin [$bterm getName] is not placed"
  }
}

# PIN ACCESS
set_routing_layers -signal Metal2-Metal5
pin_access

set reached {}
foreach point [$block getAccessPoints] {
  set pin [$point getMPin]
  if {$pin ne "NULL" && [$point hasAccess]} {
    dict incr reached [[$pin getMTerm] getName]
  }
}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {![dict exists $reached [$mterm getName]]} {
    error "block pin [$mterm getName] has no access point"
  }
}

# ROUTING
# global_route stops with an error on any overflow, since congestion is not allowed.
global_route -verbose
detailed_route -output_drc $output/route_drc.rpt -verbose 0

set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires, among them [lrange $unrouted 0 9]"
}
set report [open $output/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  error "detailed routing left $violations violations, see $output/route_drc.rpt"
}

write_db $output/floorplan.odb
write_def $output/floorplan.def
puts "integration-floorplan: die $die_width x $die_height um, u_ric FIXED at ($block_x, $block_y), [llength [$block getBTerms]] top pins placed"
puts "integration-floorplan: $signal_pins block signal pins with access points, $routed signal nets routed without overflow or violation"
