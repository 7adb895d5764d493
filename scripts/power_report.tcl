foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set reference [get_clocks $::env(POWER_CLOCK)]
set period [get_property $reference period]

# Each activity file holds the toggle count and the share of time at 1 of every net of the netlist,
# counted by the simulator over one slice of the run. A flat netlist has no hierarchical pins to
# take a SAIF file, so the figures are set on every pin of each net and on the input ports.
proc annotate {path} {
  global reference period
  set file [open $path]
  set activity [dict create]
  set duration_ns 0.0
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#"} {
      set duration_ns [expr {[lindex [split $line \t] 1] / 1000.0}]
      continue
    }
    lassign [split $line \t] name count duty
    dict set activity $name [list $count $duty]
  }
  close $file
  if {$duration_ns <= 0} {
    error "$path gives no duration"
  }

  set annotated 0
  set nets [get_nets *]
  foreach net $nets {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} {
      continue
    }
    lassign [dict get $activity $name] count duty
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -activity [expr {$count * $period / $duration_ns}] -duty $duty \
        -clock $reference
    }
    incr annotated
  }
  foreach port [all_inputs -no_clocks] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] count duty
      set_power_activity -input_ports $port -activity [expr {$count * $period / $duration_ns}] -duty $duty \
        -clock $reference
    }
  }
  return [list $annotated [llength $nets] $duration_ns]
}

set summary [open $::env(POWER_OUT)/annotation.tsv w]
puts $summary "slice\tnets_annotated\tnets\tduration_ns"
foreach {label path} $::env(POWER_SLICES) {
  lassign [annotate $path] annotated nets duration_ns
  puts $summary "$label\t$annotated\t$nets\t$duration_ns"
  flush $summary
  report_power -digits 5 > $::env(POWER_OUT)/groups_$label.rpt
  if {$label eq $::env(POWER_DETAIL)} {
    report_power -instances [get_cells *] -digits 6 > $::env(POWER_OUT)/instances_$label.rpt
  }
}
close $summary
