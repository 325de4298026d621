# The two clocks of a mode need not share a period.
suppress_msg 1010

proc ns { seconds } {
  format %.4f [expr {$seconds * 1e9}]
}

# A pin's name in a SPEF: a top port by itself, an instance pin as instance:pin.
proc spef_node { pin } {
  if { [$pin is_top_level_port] } {
    return [get_full_name $pin]
  }
  return "[get_full_name [$pin instance]]:[$pin port_name]"
}

# The block's SPEF read with -path holds each port net from the block's port inward, and
# OpenSTA adds it to the parasitics of the top net behind that port. Without those, the
# top's driver sees only pin capacitance and every port net loses its wire. So each top
# net that reaches a block pin is first given a network of its own, with a 1 mOhm
# resistor from every pin outside the block to the block pin.
proc write_joins { instance file } {
  set channel [open $file w]
  puts $channel "*SPEF \"IEEE 1481-1998\""
  puts $channel "*DESIGN \"[current_design]\""
  puts $channel "*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"PIN_CAP NONE\""
  puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  foreach pin [get_pins $instance/*] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net in {"" NULL} } {
      continue
    }
    set outside {}
    foreach other [sta::net_connected_pins $net] {
      if { ![$other is_hierarchical] && ![string match $instance/* [get_full_name $other]] } {
        lappend outside $other
      }
    }
    if { $outside eq "" } {
      continue
    }
    set block_node [spef_node $pin]
    puts $channel "*D_NET [get_full_name $net] 0\n*CONN"
    foreach other [concat $outside [list $pin]] {
      if { [$other is_top_level_port] } {
        puts $channel "*P [spef_node $other] [expr {[get_property $other direction] eq "input" ? "I" : "O"}]"
      } else {
        puts $channel "*I [spef_node $other] [expr {[$other is_driver] ? "O" : "I"}]"
      }
    }
    puts $channel "*RES"
    set index 0
    foreach other $outside {
      puts $channel "[incr index] [spef_node $other] $block_node 0.000001"
    }
    puts $channel "*END\n"
  }
  close $channel
}

# DESIGN
foreach library $::env(TIMING_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(TIMING_VERILOG) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)
set instance $::env(TIMING_INSTANCE)
set spef $::env(TIMING_SPEF)

# A block timed alone reads its SPEF as sign-off does: before its SDC, whose port budgets
# ask for arrivals, and again after it, because the timer then keeps each net's reduced
# model and misses a later load.
if { $spef ne "" && $instance eq "" } {
  read_spef $spef
}

# CONSTRAINTS
# The SDC is read from the folder that its source commands count from, after the tree.
set ::clock_tree_built 1
set here [pwd]
cd $::env(TIMING_ROOT)
foreach sdc $::env(TIMING_SDC) {
  source $sdc
}
cd $here

# PARASITICS
# Under a top the SPEF is read once, after the top's SDC. A second read with -path would
# add every inner net's parasitics again.
if { $spef ne "" && $instance eq "" } {
  read_spef $spef
} elseif { $spef ne "" } {
  write_joins $instance $::env(TIMING_JOINS)
  read_spef $::env(TIMING_JOINS)
  read_spef -path $instance $spef
}

if { $spef ne "" } {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) partially} $annotation -> partial] } {
    error "no parasitic annotation report"
  }
  if { $partial > 0 } {
    error "$partial drivers with partial parasitics"
  }
}

puts "RESULT worst max [ns [sta::worst_slack_cmd max]]"
puts "RESULT worst min [ns [sta::worst_slack_cmd min]]"

# PORT FIGURES
# Each figure is the worst slack of the paths through one pin of the block, for each
# clock that launches them (a max path gives setup and recovery, a min path hold). The
# slack is read from the tags at the leaf pins just past the block pin, the loads inside
# for an input and outside for an output, because find_timing_paths drops every path
# when -from names a clock and -through a pin.
proc clock_pin { pin } {
  foreach other [sta::net_connected_pins [get_nets -of_objects $pin]] {
    if { [$other is_leaf] && [sta::is_clock $other] } {
      return 1
    }
  }
  return 0
}

proc far_loads { pin instance direction } {
  if { [$pin is_leaf] && $direction eq "input" } {
    return [list $pin]
  }
  set loads {}
  foreach other [sta::net_connected_pins [get_nets -of_objects $pin]] {
    if { [$other is_hierarchical] || ![$other is_load] } {
      continue
    }
    set inside [string match $instance/* [get_full_name $other]]
    if { $inside == ($direction eq "input") } {
      lappend loads $other
    }
  }
  return $loads
}

if { $instance ne "" } {
  set block_pins [get_pins $instance/*]
  if { [llength $block_pins] == 0 } {
    error "instance $instance has no pins"
  }
  set clock_names [lmap clock [all_clocks] { get_name $clock }]
  sta::find_requireds
  foreach pin $block_pins {
    set direction [get_property $pin direction]
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if { $direction ni {input output} } {
      error "[get_full_name $pin] is $direction"
    }
    if { [get_nets -quiet -of_objects $pin] in {"" NULL} } {
      puts "RESULT open $name"
      continue
    }
    if { [clock_pin $pin] } {
      puts "RESULT clock $name"
      continue
    }

    set worst {}
    foreach load [far_loads $pin $instance $direction] {
      foreach vertex [$load vertices] {
        foreach edge {rise fall} {
          foreach side {max min} check {setup hold} {
            set paths [$vertex path_iterator $edge $side]
            while { [$paths has_next] } {
              set path [$paths next]
              set slack [$path slack]
              if { abs($slack) > 1e-3 } {
                continue
              }
              # A path from a port without an input delay (a reset under set_max_delay)
              # has no launch clock.
              set clock [lindex [$path tag] 3]
              if { $clock ni $clock_names && $clock ne "unclocked" } {
                error "no clock in the tag '[$path tag]' at [get_full_name $load]"
              }
              set key [list $check $clock]
              if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
                dict set worst $key [list $slack [get_full_name $load]]
              }
            }
            $paths finish
          }
        }
      }
    }
    dict for {key found} $worst {
      lassign $key check clock
      lassign $found slack load
      puts "RESULT port $name $direction $check $clock [ns $slack] $load"
    }
  }
}
puts "RESULT done"
