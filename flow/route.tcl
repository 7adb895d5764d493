source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source $::env(PNR_HOOKS)

read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_constraints
foreach mode {func scan} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
set block [ord::get_db_block]

# global routing
# Metal2 and Metal3 carry the pin access under the dense logic, so they keep the most room in reserve.
foreach {layers adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes 6_1_grt_before_repair

# Repairs on the global routes: loads with a margin, since sign-off extracts at the maximum RC and
# read the memory outputs up to 23 % above the flow's estimate; then setup at the slow corner, hold at
# the fast one, both modes. The routes of the nets they touch are made again at the end.
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_congestion_repaired.rpt

# antennas
# Long nets along the pad edges and past the SRAM channels gather the most metal. Diodes go in with a
# margin on the ratio, since detailed routing changes the wires again.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_1_antennas.rpt]
puts "6_1_grt: $antennas nets over the antenna ratio after repair"

estimate_parasitics -global_routing
report_scenes 6_1_grt
write_db $::env(RESULTS_DIR)/6_1_grt.odb
write_def $::env(RESULTS_DIR)/6_1_grt.def

# decap
# Decap cells go into the free row area ahead of detailed routing, where their Metal1 stays clear of
# the signal wires. They take DECAP_SHARE of it, guided by the static drop of the grid.
proc free_row_area {block} {
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master isCore]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$row_area - $cell_area}]
}
set dbu [$block getDbUnitsPerMicron]
set free_area [free_row_area $block]
set decap_cells {}
foreach master $::env(DECAP_CELLS) {
  set width [[[ord::get_db] findMaster $master] getWidth]
  lappend decap_cells $master [expr {$width / double($dbu)}]
}
# each cell counts by its width, so the target is the width of decap that covers the share
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set target [expr {$::env(DECAP_SHARE) * $free_area / $row_height / $dbu}]
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $decap_cells
global_connect

set decap_area 0
foreach cell [$block getInsts] {
  if {[string match sg13g2_decap_* [[$cell getMaster] getName]]} {
    set master [$cell getMaster]
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set share [expr {$decap_area / $free_area}]
puts [format "decap: %.0f um2 in %.0f um2 of free row area, %.1f %%" \
  [expr {$decap_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] [expr {100 * $share}]]
if {$share < $::env(DECAP_SHARE_MIN)} {
  error "decap covers [format %.1f [expr {100 * $share}]] % of the free row area, below [expr {100 * $::env(DECAP_SHARE_MIN)}] %"
}

# detailed routing
# The run stops after DETAILED_ROUTE_TIME_LIMIT seconds, and the stage fails on any marker that is left.
detailed_route -output_drc $::env(REPORTS_DIR)/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  {*}[detailed_route_limits]

write_db $::env(RESULTS_DIR)/6_2_route.odb
write_def $::env(RESULTS_DIR)/6_2_route.def

set markers [router_markers $::env(REPORTS_DIR)/6_2_route_check.rpt]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_2_antennas.rpt]
puts "6_2_route: $markers router markers, $antennas nets over the antenna ratio"
if {$markers > 0 || $antennas > 0} {
  error "detailed routing left $markers markers and $antennas antenna violations"
}
