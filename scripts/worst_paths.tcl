foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set out $::env(PATHS_OUT)
set count $::env(PATHS_COUNT)
set style {-format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3}

# worst paths of the session's check, one an endpoint, across every path group
if {$::env(PATHS_CHECK) eq "setup"} {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$style \
    > $out/setup.rpt
} else {
  report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$style \
    > $out/hold.rpt
}

# output ports, one path each
if {$::env(PATHS_PORTS) ne ""} {
  set ports [get_ports $::env(PATHS_PORTS)]
  report_checks -path_delay max -to $ports -group_path_count [llength $ports] -endpoint_path_count 1 \
    -sort_by_slack {*}$style > $out/ports.rpt
}

# paths that start or end in one unit
if {$::env(PATHS_UNIT) ne ""} {
  set cells [get_cells $::env(PATHS_UNIT)]
  report_checks -path_delay max -from $cells -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    {*}$style > $out/from_unit.rpt
  report_checks -path_delay max -to $cells -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    {*}$style > $out/to_unit.rpt
}

# the worst path through each net of a list
if {$::env(PATHS_THROUGH) ne ""} {
  set delay [expr {$::env(PATHS_CHECK) eq "setup" ? "max" : "min"}]
  set report $out/through.rpt
  close [open $report w]
  # names come plain, so brackets are escaped for the pattern
  foreach name [split $::env(PATHS_THROUGH)] {
    if {$name eq ""} {
      continue
    }
    set nets [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $nets] != 1} {
      error "[llength $nets] nets match $name"
    }
    set file [open $report a]
    puts $file "Through: $name"
    close $file
    report_checks -path_delay $delay -through $nets -group_path_count 1 -endpoint_path_count 1 {*}$style \
      >> $report
  }
}
