source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source $::env(PNR_HOOKS)

read_db $::env(BASE_DIR)/7_final.odb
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
set dbu [$block getDbUnitsPerMicron]

# names of the netlist may carry escaped brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc one_cell {block pattern} {
  set found {}
  foreach cell [$block getInsts] {
    if {[string match $pattern [plain [$cell getName]]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {cell pin} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$cell getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {cell} {
  set box [$cell getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# the SPI bit counter's reset mux, whose test arm takes the new logic
set count_mux [one_cell $block {u_core.u_spi.u_count_reset_mux.u_cell}]
set reset_net [pin_net $count_mux A1]
set enable_gate [one_cell $block {u_core.u_scan_enable_gate.u_cell}]
set enable_root [pin_net $enable_gate X]
set frame_mux [one_cell $block {u_core.u_spi.u_frame_reset_mux.u_cell}]
lassign [trace_back [pin_net $frame_mux A0]] frame_root frame_inversions
puts "eco: test arm of [$count_mux getName], rst_n from [$reset_net getName]"

# spare group
# TEST_MODE_EXIT_GROUP names the group; without it the nearest group with its inverter, NOR2 and mux
# unused is taken.
proc spare_free {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return 0
    }
    set driver [driver_of [$iterm getNet]]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set groups [dict create]
foreach cell [$block getInsts] {
  if {[regexp {^(spare_(?:\d+_\d+|extra_\d+))_(inv_0|nor|mux)$} [$cell getName] -> group role]} {
    dict set groups $group $role $cell
  }
}
set chosen {}
if {[info exists ::env(TEST_MODE_EXIT_GROUP)] && $::env(TEST_MODE_EXIT_GROUP) ne ""} {
  set chosen $::env(TEST_MODE_EXIT_GROUP)
  if {![dict exists $groups $chosen]} {
    error "no spare group $chosen"
  }
} else {
  set best {}
  dict for {group cells} $groups {
    if {[llength [dict keys $cells]] < 3} {
      continue
    }
    set spread [distance [dict get $cells mux] $count_mux]
    if {$best eq {} || $spread < [lindex $best 1]} {
      set best [list $group $spread]
    }
  }
  set chosen [lindex $best 0]
}
foreach role {inv_0 nor mux} {
  if {![dict exists $groups $chosen $role] || ![spare_free [dict get $groups $chosen $role]]} {
    error "the $role of $chosen is missing or used"
  }
}
set inverter [dict get $groups $chosen inv_0]
set nor [dict get $groups $chosen nor]
set mux [dict get $groups $chosen mux]
puts [format "eco: spare group %s, its mux %.1f um from the counter's reset mux" $chosen \
  [expr {[distance $mux $count_mux] / double($dbu)}]]

# scan enable
# Taken from a leaf that drives the scan enable of SPI flops, behind the delay cells of their hold
# repair, so that the counter's reset release in scan mode is as late as their shift enable. Its
# inversions are counted back to the enable gate through buffers, inverters and delay cells.
proc enable_origin {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net $inversions]
    }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$cell getMaster] getName] -> kind]} {
      return [list $net $inversions]
    }
    set net [[$cell findITerm A] getNet]
    if {$kind eq "inv"} {
      incr inversions
    }
  }
}

proc enable_leaf {block root cell} {
  lassign [centre $cell] x y
  set best {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    set shifts 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE" && [string match {u_core.u_spi.*} [plain [[$iterm getInst] getName]]]} {
        incr shifts
      }
    }
    if {$shifts == 0} {
      continue
    }
    lassign [enable_origin $net] origin inversions
    if {$origin ne $root} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set spread [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq {} || $spread < [lindex $best 1]} {
      set best [list $net [expr {$inversions % 2}] $spread]
    }
  }
  if {$best eq {}} {
    error "no scan enable leaf of the SPI flops has a load to spare"
  }
  return $best
}

# frame reset arm
# not (reset hold or spi_cs_n), as the frame reset's functional arm takes it: the nearest net of its
# buffer tree with that arm's polarity and a load to spare under the kit's fanout limit of 8.
proc arm_leaf {block root parity cell} {
  lassign [centre $cell] x y
  set best {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    lassign [trace_back $net] origin inversions
    if {$origin ne $root || $inversions % 2 != $parity} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set spread [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq {} || $spread < [lindex $best 1]} {
      set best [list $net $spread]
    }
  }
  if {$best eq {}} {
    error "no net of the frame reset arm has a load to spare"
  }
  return [lindex $best 0]
}

set arm_leaf [arm_leaf $block $frame_root [expr {$frame_inversions % 2}] $nor]
lassign [enable_leaf $block $enable_root $nor] enable_leaf enable_inverted
puts "eco: frame reset arm from [$arm_leaf getName], scan enable from [$enable_leaf getName]\
  ([expr {$enable_inverted ? {inverted} : {true}}])"

# new connections
set touched [dict create]
# spares are dont_touch, which holds their pins too while they are changed
proc reconnect {cell pin net} {
  upvar touched touched
  set protected [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  $cell setDoNotTouch $protected
}

# count_test_rst_n = rst_n && (scan_enable || !(reset_hold || spi_cs_n)): a NOR2 of the scan enable
# and the frame reset arm selects the mux's A1, which stays tied low, and rst_n passes at A0
set used [list $nor $mux]
if {$enable_inverted} {
  set enable_high [odb::dbNet_create $block eco_scan_enable]
  reconnect $inverter A $enable_leaf
  reconnect $inverter Y $enable_high
  set used [linsert $used 0 $inverter]
} else {
  set enable_high $enable_leaf
}
set hold_net [odb::dbNet_create $block eco_count_test_hold]
set test_reset [odb::dbNet_create $block eco_count_test_rst_n]
reconnect $nor A $enable_high
reconnect $nor B $arm_leaf
reconnect $nor Y $hold_net
reconnect $mux S $hold_net
reconnect $mux A0 $reset_net
reconnect $mux X $test_reset
reconnect $count_mux A1 $test_reset

foreach cell $used {
  lassign [centre $cell] x y
  puts [format "eco: %s (%s) at %.1f, %.1f um" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach net [list $arm_leaf $enable_leaf $reset_net] {
  puts "eco: [$net getName] now has [expr {[llength [$net getITerms]] - 1}] loads"
}

# routing of the touched nets only; no cell moves
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  {*}[detailed_route_limits]

set markers [router_markers $::env(REPORTS_DIR)/eco_route_check.rpt]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
puts "eco: $markers router markers, $antennas nets over the antenna ratio"
if {$markers > 0 || $antennas > 0} {
  error "the ECO routing left $markers markers and $antennas antenna violations"
}

write_db $::env(RESULTS_DIR)/7_final.odb
write_def $::env(RESULTS_DIR)/7_final.def

# netlists, as the finishing stage writes them
set physical {}
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master getType] in {PAD_SPACER COVER} || [regexp {^sg13g2_(fill|decap)_\d+$} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(RESULTS_DIR)/7_final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/7_final_lvs.v

extract_for_timing $::env(RCX_RULES)
report_scenes eco
