# Analysis script of record R24 (not part of the flow): SRAM clock arrivals against their first capture flops on placement estimates, at both corners, run through the flow's "run" target with SR_DB and SR_SDC.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SR_DB) $::env(SR_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set capture_clocks {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [list [$iterm getNet] 0] }
  }
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$load getMTerm] getName] eq "D"} { lappend capture_clocks "[$inst getName]/CLK" }
      } elseif {$depth < 3} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$depth + 1}]] }
        }
      }
    }
  }
  set p [get_pins $name/A_CLK]
  set es [tcl::mathfunc::min {*}[lmap c $capture_clocks {get_property [get_pins $c] arrival_max_rise}]]
  set ef [tcl::mathfunc::min {*}[lmap c $capture_clocks {get_property [get_pins $c] arrival_min_rise}]]
  puts [format "SRAMEST %-40s slow clock %.3f earliest %.3f ahead %.3f | fast clock %.3f earliest %.3f ahead %.3f" $name \
    [get_property $p arrival_max_rise] $es [expr {$es - [get_property $p arrival_max_rise]}] \
    [get_property $p arrival_min_rise] $ef [expr {$ef - [get_property $p arrival_min_rise]}]]
}
