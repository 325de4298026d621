# Setup and hold of every data input, measured as write_timing_model measures them:
# an unclocked zero arrival at the port, and for each path end that a clock captures,
# data delay less the capture clock's latency plus the register's own check (setup), or
# clock latency less data delay plus the check (hold). The worst end per input edge,
# clock edge and check gives one value. Written as tab-separated lines:
#   value  PASS  PORT  DATA_EDGE  CLOCK_PORT  CLOCK_EDGE  CHECK  TRANSITION  NS  ENDPOINT
# followed by each input's load for early and late analysis and by the supply pins:
#   capacitance  PORT  MIN_PF  MAX_PF
#   boundary  PORT  STAGE_PIN  DRIVER  MIN|MAX  EDGE  NS
#   spread  NS
#   supply  PIN

proc edge_name { symbol } {
  expr {$symbol eq "^" ? "rise" : "fall"}
}

proc constraint_values { channel pass ports transition } {
  foreach port $ports {
    foreach data_edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${data_edge}_from [get_ports $port] -path_delay min_max \
                     -group_path_count 1000000 -endpoint_path_count 8] {
        set edge [$end target_clk_edge]
        if { $edge eq "NULL" } {
          continue
        }
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        # A bound set without clock latency (the resets, scan_in[7]) is met by the data
        # delay and the register's check alone. A top applies the same bound, so the
        # derated arc leaves the latency out.
        if { $pass eq "derated" && [$end is_path_delay] } {
          set latency 0.0
        }
        if { [$end min_max] eq "max" } {
          set check setup
          set value [expr {$delay - $latency + [$end margin]}]
        } else {
          set check hold
          set value [expr {$latency - $delay + [$end margin]}]
        }
        set clock_port [get_full_name [get_property [$edge clock] sources]]
        set key [list $clock_port [edge_name [$edge transition]] $check]
        if { ![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0] } {
          dict set worst $key [list $value [get_full_name [$end pin]]]
        }
      }
      dict for {key found} $worst {
        lassign $key clock_port clock_edge check
        lassign $found value endpoint
        puts $channel [join [list value $pass $port $data_edge $clock_port $clock_edge $check $transition \
                               [format %.6f [expr {$value * 1e9}]] $endpoint] \t]
      }
    }
  }
}

# DATA INPUTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { [get_property $port direction] eq "input" && $name ni $clock_ports } {
    lappend data_ports $name
  }
}

# The same unclocked zero arrival that write_timing_model sets, on every data input at
# once. The session's SDC has no port delays or loads, which write_timing_model would
# put aside while it measures.
sta::set_use_default_arrival_clock 1
set_input_delay 0.0 [get_ports $data_ports]

set channel [open $::env(MODEL_CONSTRAINTS) w]

# DERATED
# The mode's own derates, as its SDC sets them, at each point of the transition axis.
foreach transition $::env(MODEL_TRANSITIONS) {
  set_input_transition $transition [get_ports $data_ports]
  constraint_values $channel derated $data_ports $transition
}

# NOMINAL
# With the derates taken off and the transitions that the model was written with, the
# values must equal the model's own.
unset_timing_derate
source $::env(MODEL_TRANSITION_SDC)
constraint_values $channel nominal $data_ports model
# INPUT LOADS
# The model gives each input a single capacitance, the largest of its pins' ranges, which a
# top would also use for early analysis and so delay the driver of a hold path. Both ends
# of the range are written out for the Liberty.
foreach port [all_inputs] {
  if { [get_property $port direction] ne "input" } {
    continue
  }
  set net [get_nets -quiet [get_full_name $port]]
  if { [llength $net] != 1 } {
    error "no net of the name of port [get_full_name $port]"
  }
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set report [sta::redirect_string_end]
  if { ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?\s} $report -> low high] } {
    error "no total capacitance for [get_full_name $port]"
  }
  if { $high eq "" } {
    set high $low
  }
  puts $channel [join [list capacitance [get_full_name $port] $low $high] \t]
}

# OUTPUT SPREAD
# write_timing_model keeps only the late clock-to-output delay, which a top also uses in
# early analysis. The largest gap between the late and early arrival at an output's
# driver comes off the clock pins' early boundary delay, so that output hold is not
# read optimistic at the top.
set spread 0.0
foreach port [all_outputs] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if { [string is double -strict $late] && [string is double -strict $early]
           && abs($late) < 1e6 && abs($early) < 1e6 } {
        set spread [expr {max($spread, $late - $early)}]
      }
    }
  }
}
puts $channel [join [list spread [format %.6f $spread]] \t]

# BOUNDARY DELAYS
# A top computes its driver's delay into the model pin as one lumped load, and the model
# adds what follows from an ideal edge at the pin. On a long port net (the clock ports')
# that sum differed from the block's own timing by tens of picoseconds. The arrival after
# the first gate of each port net (at the gate's outputs, or at the pin of a register or
# SRAM) is measured here, nominal, once with the transitions that the model was written
# with and once behind each reference driver, and the Liberty writer turns the
# differences into lumped loads.
proc first_stage { pin } {
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    set to [get_property $edge to_pin]
    if { [get_property $to direction] eq "output" } {
      lappend outputs [get_full_name $to]
    }
  }
  if { [llength $outputs] == 0 } {
    return [list [get_full_name $pin]]
  }
  return [lsort -unique $outputs]
}

proc stage_arrivals { ports } {
  set arrivals {}
  foreach port $ports {
    foreach pin [get_pins -quiet -of_objects [get_nets $port]] {
      # Antenna diodes have no arcs and no path passes them, so they are skipped. At the
      # far end of a long port net a diode arrives later than the gate beside it and
      # would set the pin's late load.
      if { [llength [[get_lib_cells -of_objects [$pin instance]] timing_arc_sets]] == 0 } {
        continue
      }
      foreach name [first_stage $pin] {
        foreach side {min max} {
          foreach edge {rise fall} {
            dict set arrivals [list $port $name $side $edge] [get_property [get_pins $name] arrival_${side}_$edge]
          }
        }
      }
    }
  }
  return $arrivals
}

set input_ports [concat $clock_ports $data_ports]
set ideal [stage_arrivals $input_ports]
foreach cell $::env(MODEL_DRIVERS) {
  set_driving_cell -lib_cell $cell -pin X [get_ports $input_ports]
  sta::delays_invalid
  dict for {key driven} [stage_arrivals $input_ports] {
    set value [dict get $ideal $key]
    # Stages that no edge reaches (held by case analysis) have infinite arrivals.
    if { [string is double -strict $value] && [string is double -strict $driven]
         && abs($value) < 1e6 && abs($driven) < 1e6 } {
      lassign $key port pin side edge
      puts $channel [join [list boundary $port $pin $cell $side $edge [format %.6f [expr {$driven - $value}]]] \t]
    }
  }
}

# Supply pins, which write_timing_model gives as plain inputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    puts $channel [join [list supply [$bterm getName]] \t]
  }
}

close $channel
puts "model constraints: [llength $data_ports] data inputs, [llength $::env(MODEL_TRANSITIONS)] transitions"
