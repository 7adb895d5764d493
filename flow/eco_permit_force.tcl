source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source $::env(PNR_HOOKS)

read_db $::env(FROZEN_DIR)/7_final.odb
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

# registers and nets of the frozen design
set permit_a [one_cell $block {u_core.u_permit.permit_a_q*}]
set permit_b [one_cell $block {u_core.u_permit.permit_b_q*}]
set control [one_cell $block {u_core.u_regfile.control\[1\]*}]
set data_net [pin_net [one_cell $block {u_core.u_regfile.command_data\[2\]*}] Q]
set reset_net [pin_net $control RESET_B]

# write strobe of CONTROL
# The next state of a CONTROL bit is built as an AND-OR of the held value with the inverted strobe and
# of the data with the strobe, and the inverted strobe is the held value's partner in that gate.
# Synthesis may build one of the two bits otherwise (an OAI of the inverted data), so the first bit
# that has the AND-OR gives the strobe.
set hold_net NULL
foreach bit {1 0} {
  set bit_cell [one_cell $block "u_core.u_regfile.control\\\[$bit\\\]*"]
  set bit_net [pin_net $bit_cell Q]
  set next [driver_of [pin_net $bit_cell D]]
  if {[[[$next getInst] getMaster] getName] eq "sg13g2_inv_1"} {
    set next [driver_of [pin_net [$next getInst] A]]
  }
  set gate [$next getInst]
  if {![string match sg13g2_a22oi_* [[$gate getMaster] getName]]} {
    puts "eco: CONTROL\[$bit\] is driven by [[$gate getMaster] getName], not by an AND-OR"
    continue
  }
  foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
    if {[pin_net $gate $first] eq $bit_net} {
      set hold_net [pin_net $gate $second]
    }
  }
  if {$hold_net ne "NULL"} {
    break
  }
  puts "eco: CONTROL\[$bit\] does not feed back through [$gate getName]"
}
if {$hold_net eq "NULL"} {
  error "no CONTROL bit gives the write strobe"
}
puts "eco: write strobe of CONTROL taken inverted from [$hold_net getName]"

# spare groups
# The new register and its hold mux go into the group nearest to CONTROL, and each permit's mux into
# the group nearest to its register, unless PERMIT_FORCE_GROUPS names the three groups. A spare is
# used once an earlier ECO has connected it: its output drives a net, or an input is driven by
# anything but a tie cell. A group with a used cell is left out.
proc spare_free {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return 0
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc free_groups {block} {
  set groups [dict create]
  set used {}
  foreach cell [$block getInsts] {
    if {![regexp {^(spare_(?:\d+_\d+|extra_\d+))_(flop|nand|nor|mux|inv_\d|buf_\d)$} [$cell getName] -> group role]} {
      continue
    }
    if {![spare_free $cell]} {
      lappend used [$cell getName]
      lappend ::used_groups $group
    } elseif {$role in {flop mux buf_1}} {
      dict set groups $group $role $cell
    }
  }
  foreach name [lsort $used] {
    puts "eco: $name is used by an earlier ECO"
  }
  set ::used_groups [lsort -unique $::used_groups]
  dict for {group cells} $groups {
    if {$group in $::used_groups} {
      dict unset groups $group
    }
  }
  return $groups
}
set ::used_groups {}

proc nearest_group {groups cell taken} {
  lassign [centre $cell] x y
  set best {}
  dict for {group cells} $groups {
    if {$group in $taken || [llength [dict keys $cells]] < 3} {
      continue
    }
    lassign [centre [dict get $cells mux]] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {$best eq {}} {
    error "no free spare group for [$cell getName]"
  }
  return [lindex $best 0]
}

set groups [free_groups $block]
if {[info exists ::env(PERMIT_FORCE_GROUPS)] && $::env(PERMIT_FORCE_GROUPS) ne ""} {
  lassign $::env(PERMIT_FORCE_GROUPS) register_group group_a group_b
  foreach group [list $register_group $group_a $group_b] {
    if {![dict exists $groups $group] || [llength [dict keys [dict get $groups $group]]] < 3} {
      error "spare group $group is missing, incomplete or used"
    }
  }
} else {
  set register_group [nearest_group $groups $control {}]
  set group_a [nearest_group $groups $permit_a [list $register_group]]
  set group_b [nearest_group $groups $permit_b [list $register_group $group_a]]
}
puts "eco: register in $register_group, permit_a mux in $group_a, permit_b mux in $group_b"

# reset of the new register
# It comes from the leaf of the register file's reset tree nearest to the new register that still has
# a load to spare under the kit's fanout limit of 8.
proc reset_leaf {block reference cell} {
  set root [trace_back $reference]
  lassign [centre $cell] x y
  set best {}
  set seen [dict create]
  foreach other [$block getInsts] {
    set pin [$other findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8 || [trace_back $net] ne $root} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq {}} {
    error "no leaf of the reset tree of [$reference getName] has a load to spare"
  }
  return [lindex $best 0]
}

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

set flop [dict get $groups $register_group flop]
set hold_mux [dict get $groups $register_group mux]
set force_net [odb::dbNet_create $block eco_permit_force]
set force_next [odb::dbNet_create $block eco_permit_force_next]

# CONTROL[2]: held unless CONTROL is written
reconnect $hold_mux A0 $data_net
reconnect $hold_mux A1 $force_net
reconnect $hold_mux S $hold_net
reconnect $hold_mux X $force_next
reconnect $flop D $force_next
reconnect $flop RESET_B [reset_leaf $block $reset_net $flop]
reconnect $flop Q $force_net

# Each permit's next state is 0 while CONTROL[2] is 1; the mux's A1 stays tied low. The register drives
# each permit's mux through a buffer of that mux's own group, so the two permits share no gate.
set placed [list $flop $hold_mux]
foreach permit [list $permit_a $permit_b] group [list $group_a $group_b] side {a b} {
  set buffer [dict get $groups $group buf_1]
  set mux [dict get $groups $group mux]
  set near [odb::dbNet_create $block eco_permit_force_$side]
  set next_net [pin_net $permit D]
  set forced [odb::dbNet_create $block eco_permit_${side}_next]
  reconnect $buffer A $force_net
  reconnect $buffer X $near
  reconnect $mux A0 $next_net
  reconnect $mux S $near
  reconnect $mux X $forced
  reconnect $permit D $forced
  lappend placed $buffer $mux
}

set reset_leaf_net [[$flop findITerm RESET_B] getNet]
puts "eco: reset of [$flop getName] from [$reset_leaf_net getName], now [expr {[llength [$reset_leaf_net getITerms]] - 1}] loads"
foreach cell $placed {
  lassign [centre $cell] x y
  puts [format "eco: %s (%s) at %.1f, %.1f um" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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
