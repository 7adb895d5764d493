foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}

if {$::env(INSERTION_DB) ne ""} {
  read_db $::env(INSERTION_DB)
} else {
  foreach lef $::env(INSERTION_LEFS) {
    read_lef $lef
  }
  read_def $::env(INSERTION_DEF)
}
foreach sdc $::env(INSERTION_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# parasitics of the routed design where they exist, else estimates from the placement
if {$::env(INSERTION_SPEF) ne ""} {
  read_spef $::env(INSERTION_SPEF)
} else {
  source $::env(INSERTION_RC_TCL)
  estimate_parasitics -placement
}

proc carries_clock {pin name} {
  foreach clock [get_property $pin clocks] {
    if {[get_property $clock name] eq $name} {
      return 1
    }
  }
  return 0
}

# inverting when every arc from the input to the output is negative unate, and neither (-1) when
# the arcs differ, as at a multiplexer's select
proc inverts {input output} {
  set senses [lsort -unique [lmap edge [get_timing_edges -from $input -to $output] {get_property $edge sense}]]
  if {$senses eq "negative_unate"} {
    return 1
  }
  if {$senses eq "positive_unate"} {
    return 0
  }
  return -1
}

# The tree of a clock on a port is walked from its pad, counting inversions. Each sink counts from the
# edge at the pin that reaches it as a rising edge, so a register behind an odd number of inversions
# counts from the falling edge at the pin.
proc walk_clock {clock result} {
  global clock_pin edge_of
  set name [get_property $clock name]
  set source [get_property $clock sources]

  # the port's net also reaches the bond pad, which has no output
  set pad_input {}
  set pad_output {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $source]] {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[llength $outputs] > 0} {
      lappend pad_input $pin
      lappend pad_output {*}$outputs
    }
  }
  if {[llength $pad_input] != 1 || [llength $pad_output] != 1} {
    error "no single pad behind port [get_full_name $source]"
  }

  # A branch through an arc of no single sense may go on, since it can end at a reset rather than a
  # clock pin, as spi_cs_n's does at the SPI bit counter; a register clocked behind one is an error.
  set sinks {}
  set pending [list [list [get_nets -of_objects $pad_output] 0 {}]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions through
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set pin_name [get_full_name $pin]
      if {[dict exists $seen $pin_name]} {
        continue
      }
      dict set seen $pin_name 1
      set outputs {}
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[carries_clock $output $name] && [llength [get_timing_edges -from $pin -to $output]] > 0} {
          lappend outputs $output
        }
      }
      if {[llength $outputs] > 0} {
        foreach output $outputs {
          set sense [inverts $pin $output]
          set branch $through
          if {$sense < 0} {
            set sense 0
            if {$branch eq {}} {
              set branch "[get_full_name $pin] to [get_full_name $output]"
            }
          }
          lappend pending [list [get_nets -of_objects $output] [expr {($inversions + $sense) % 2}] $branch]
        }
      } elseif {[get_property $pin is_register_clock]} {
        if {$through ne {}} {
          error "the clock reaches [get_full_name $pin] through $through, whose arcs have no single sense"
        }
        lappend sinks [list $pin $inversions]
      }
    }
  }

  foreach edge {rise fall} {
    set pin_arrival($edge) [get_property $pad_input arrival_max_$edge]
    set pad_delay($edge) [expr {[get_property $pad_output arrival_max_$edge] - $pin_arrival($edge)}]
    foreach delay {max min} {
      dict set clock_pin $name $delay $edge [get_property $pad_input arrival_${delay}_$edge]
    }
  }
  foreach entry $sinks {
    lassign $entry pin inversions
    set edge [expr {$inversions ? "fall" : "rise"}]
    set cell [get_cells -of_objects $pin]
    dict set edge_of [get_full_name $cell] $edge
    set kind [expr {[get_property $cell is_memory] ? "memory" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20 || abs($pin_arrival($edge)) > 1e20} {
      puts $result "unclocked $name [get_full_name $pin]"
      continue
    }
    puts $result [format "sink %s %s %s %.4f %.4f %s" $name $edge $kind $pad_delay($edge) \
      [expr {$arrival - $pin_arrival($edge)}] [get_full_name $pin]]
  }
  puts $result "clock $name [get_full_name $source] [llength $sinks]"
}

proc clock_name {end} {
  set clock [get_property $end startpoint_clock]
  return [expr {$clock eq "" ? "none" : [get_property $clock name]}]
}

set result [open $::env(INSERTION_RESULT) w]
set clock_pin [dict create]
set edge_of [dict create]
foreach clock [get_clocks *] {
  set source [get_property $clock sources]
  if {[llength $source] == 1 && [llength [get_ports -quiet [get_full_name $source]]] == 1} {
    walk_clock $clock $result
  } elseif {[get_property $clock name] ni $::env(INSERTION_PORT_CLOCKS)} {
    puts $result "skipped [get_property $clock name]"
  }
}

# ports
# Inputs give their worst slack, outputs their delay from the edge at the pin of the clock that
# launches them, both late and early.
foreach port [all_inputs -no_clocks] {
  foreach delay {max min} {
    foreach end [find_timing_paths -from $port -path_delay $delay] {
      puts $result [format "input %s %s %s %.4f" [get_full_name $port] $delay [clock_name $end] \
        [get_property $end slack]]
    }
  }
}
foreach port [all_outputs] {
  foreach delay {max min} {
    foreach end [find_timing_paths -to $port -path_delay $delay] {
      set clock [clock_name $end]
      set start [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
      if {![dict exists $edge_of $start] || ![dict exists $clock_pin $clock]} {
        error "[get_full_name $port] is launched from $start, which no clock tree above reaches"
      }
      set launch [dict get $clock_pin $clock $delay [dict get $edge_of $start]]
      puts $result [format "output %s %s %s %.4f %.4f" [get_full_name $port] $delay $clock \
        [expr {[get_property $end arrival] - $launch}] [get_property $end slack]]
    }
  }
}

# A clock that the constraints define at a register pin (spi_cs_n) is moved to the port of the same
# name, so that its pad and tree count too. It keeps its period and the default waveform, which is
# the one the constraints give it. The ports above are timed before the move, since the port is an
# input of the SPI clock domain as well.
foreach name $::env(INSERTION_PORT_CLOCKS) {
  set clock [get_clocks -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $clock] != 1 || [llength $port] != 1} {
    error "no clock and port $name"
  }
  set period [get_property $clock period]
  delete_clock $clock
  create_clock -name $name -period $period $port
  set_propagated_clock [get_clocks $name]
  walk_clock [get_clocks $name] $result
}
close $result
