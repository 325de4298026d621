# Analysis script of the RC trace on run R26 (not part of the flow or CI).
# Times the 200 paths of the RC correlation check (PATHS, the check's paths.txt) from
# the launching clock pin, once as built and once with every driver that reads over
# the slew limit at global route (DRIVERS, one instance a line) upsized to the next
# of its sizes 4, 8 or 16. Inputs and stages as in rc_arcs.tcl. Prints "D base|up
# INDEX DELAY" lines.
read_liberty $::env(LIBS_STD)
read_liberty $::env(LIBS_SRAM)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(RC)
set_propagated_clock [all_clocks]
if {$::env(STAGE) eq "grt"} { estimate_parasitics -global_routing } else { read_spef $::env(SPEF) }
proc delays {tag} {
  set in [open $::env(PATHS)]
  set i 0
  while {[gets $in pins] >= 0} {
    set found {}
    foreach p $pins { lappend found [sta::find_pin $p] }
    set through {}
    foreach p [lrange $found 1 end-1] { lappend through -through $p }
    set path [find_timing_paths -from [lindex $found 0] {*}$through -to [lindex $found end] -path_delay max]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set first [get_property [lindex $points 0] pin]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $first] -filter "direction == input && is_register_clock"]
    if {[llength $clock_pin] == 1} {
      set launch [get_property $clock_pin arrival_max_rise]
    } else {
      set launch [get_property [lindex $points 0] arrival]
    }
    puts "D $tag $i [expr {$arrival - $launch}]"
    incr i
  }
  close $in
}
delays base
set list [open $::env(DRIVERS)]
set count 0
while {[gets $list name] >= 0} {
  set cell [get_cells $name]
  if {![regexp {^(.*)_(\d+)$} [get_property $cell ref_name] -> stem size]} continue
  foreach larger {4 8 16} {
    if {$larger <= $size} continue
    set master [get_lib_cells -quiet */${stem}_$larger]
    if {[llength $master]} {
      replace_cell $cell $master
      incr count
      break
    }
  }
}
close $list
puts "upsized $count"
if {$::env(STAGE) eq "grt"} { estimate_parasitics -global_routing }
delays up
