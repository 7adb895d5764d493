source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source $::env(PNR_HOOKS)

read_db $::env(RESULTS_DIR)/4_place.odb
# The scan mode is read once the tree stands: in it the test clock muxes pass clk to every tree, and the
# latencies below would be those of clk.
read_constraints func
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc iterm_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    # a macro pin counts where it is, not at the macro's centre
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set transform [odb::dbTransform]
        $transform setOrient [$inst getOrient]
        set origin [$inst getOrigin]
        $transform setOffset [odb::Point [lindex $origin 0] [lindex $origin 1]]
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
      }
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# core clock sinks
set clock_net [pad_core_net $block clk]
set pad_pin [driver_of $clock_net]
lassign [iterm_location $pad_pin] pad_x pad_y

# The SRAM clock pins come off the net, so that the tree builder does not give the macros a tree of
# their own, and are hung on the register tree once it stands.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {$iterm eq $pad_pin} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
  } else {
    lappend sinks $iterm
  }
}

# quadrants, each tapped at the centre of its sinks
set quadrants {sw se nw ne}
foreach quadrant $quadrants {
  dict set members $quadrant {}
}
foreach iterm $sinks {
  lassign [iterm_location $iterm] x y
  set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
  dict lappend members $quadrant [list $iterm $x $y]
}
foreach quadrant $quadrants {
  set count [llength [dict get $members $quadrant]]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry [dict get $members $quadrant] {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  dict set taps $quadrant [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  puts [format "clock trunk: quadrant %s, %d sinks, tap at (%.1f, %.1f) um" $quadrant $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# clock trunk
# The trunk runs from the pad to the core centre and on to the four taps, with a buffer at least every
# TRUNK_SPACING um. Every branch gets the same number of buffers, so that the taps see the same delay
# to within the wire. The buffers are placed on the straight L of each leg and legalized.
set trunk_layers [string map {- :} $::env(TRUNK_LAYERS)]
create_ndr -name clock_trunk -width "$trunk_layers *2" -spacing "$trunk_layers *2"
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set trunk_spacing [expr {$::env(TRUNK_SPACING) * $dbu}]
set trunk_cells {}
set trunk_nets [list $clock_net]

proc add_trunk_buffer {name x y input} {
  global block trunk_master trunk_cells trunk_nets
  set cell [odb::dbInst_create $block $trunk_master $name]
  $cell setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  lappend trunk_cells $cell
  lappend trunk_nets $output
  return $output
}

# points on the L from (x0, y0) to (x1, y1), vertical leg first, at count equal steps
proc leg_points {x0 y0 x1 y1 count} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set length [expr {$dx + $dy}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set run [expr {$length * $step / double($count)}]
    if {$run <= $dy} {
      lappend points [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $run)}]]
    } else {
      lappend points [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($run - $dy))}] $y1]
    }
  }
  return $points
}

# entry: the first buffer goes to the core edge nearest the pad, and legalization moves it out of any
# macro or halo there
set entry_x [expr {min(max($pad_x, [$core xMin]), [$core xMax])}]
set entry_y [expr {min(max($pad_y, [$core yMin]), [$core yMax])}]
set net [add_trunk_buffer clock_trunk_entry $entry_x $entry_y $clock_net]
set count [expr {max(1, int(ceil((abs($centre_x - $entry_x) + abs($centre_y - $entry_y)) / double($trunk_spacing))))}]
set step 0
foreach point [leg_points $entry_x $entry_y $centre_x $centre_y $count] {
  incr step
  set name [expr {$step == $count ? "clock_trunk_centre" : "clock_trunk_in_$step"}]
  set net [add_trunk_buffer $name {*}$point $net]
}
set centre_net $net

set branch_count 1
foreach quadrant $quadrants {
  lassign [dict get $taps $quadrant] x y
  set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  set branch_count [expr {max($branch_count, int(ceil($length / double($trunk_spacing))))}]
}
foreach quadrant $quadrants {
  set net $centre_net
  set step 0
  foreach point [leg_points $centre_x $centre_y {*}[dict get $taps $quadrant] $branch_count] {
    incr step
    set name [expr {$step == $branch_count ? "clock_tap_$quadrant" : "clock_trunk_${quadrant}_$step"}]
    set net [add_trunk_buffer $name {*}$point $net]
  }
  dict set tap_net_of $quadrant $net
  foreach entry [dict get $members $quadrant] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
}
global_connect
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
}
set_dont_touch [lmap cell $trunk_cells {$cell getName}]

# Only the trunk proper gets the wide rule: the tap nets are rebuilt by the tree builder.
set tap_nets [dict values $tap_net_of]
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts "clock trunk: [llength $trunk_cells] buffers, $count from the pad to the centre, $branch_count on each branch"

# trees
# Every net below a tap, a test clock mux, an inverter or a clock gate is listed, since the tree builder
# leaves an unlisted net behind a gate as it is. The trees are built from the deepest nets up, one call
# for each depth, so that each tree is balanced against the latency that already stands behind the
# gates and inverters among its sinks: a gate then hangs high in its tree and a register without one
# low. The forwarded clocks and spi_sclk get trees from their muxes, and the falling-edge capture
# registers from the inverter behind the mux.
proc clock_nets_below {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(slgcp|lgcp|mux2|inv|buf)_\d+$} $master]} {
      continue
    }
    if {[string match *mux2* $master] && [[$iterm getMTerm] getName] ni {A0 A1}} {
      continue
    }
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found [list [$output getNet] [expr {$depth + 1}]]
        lappend found {*}[clock_nets_below [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
set nets_at [dict create]
foreach net [dict values $tap_net_of] {
  dict lappend nets_at 0 [$net getName]
  foreach entry [clock_nets_below $net 0] {
    dict lappend nets_at [lindex $entry 1] [[lindex $entry 0] getName]
  }
}
foreach port {fe_a_clk fe_b_clk spi_sclk} {
  foreach entry [clock_nets_below [pad_core_net $block $port] 0] {
    dict lappend nets_at [lindex $entry 1] [[lindex $entry 0] getName]
  }
}

set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}[clock_tree_limits]]
# The tree builder sizes its cells by load from the whole library, whatever -buf_list says: the cells in
# CTS_DONT_USE are barred while the trees are built, and free again for the repairs after.
set barred [get_lib_cells -quiet $::env(CTS_DONT_USE)]
if {[llength $barred] > 0} {
  set_dont_use $barred
}
set built {}
foreach depth [lsort -integer -decreasing [dict keys $nets_at]] {
  set nets {}
  foreach name [lsort -unique [dict get $nets_at $depth]] {
    if {$name ni $built} {
      lappend nets $name
      lappend built $name
    }
  }
  puts "clock trees: [llength $nets] nets at depth $depth"
  clock_tree_synthesis -clk_nets $nets {*}$tree_options
}
if {[llength $barred] > 0} {
  unset_dont_use $barred
}
estimate_parasitics -placement

# late branches
# The builder does not always hang an inverter or a gate high enough in the tree above it: the
# falling-edge capture registers behind each forwarded clock's inverter otherwise come about 0.8 ns after
# the rest of their clock. Such a cell is moved up its tree, one buffer level at a time, while the median of its
# registers comes more than BRANCH_TOLERANCE ns after the median of all registers of its clock. Latency
# is that of the edge each register takes, so a falling-edge register counts from the source's falling
# edge, which the pad delays by about 0.55 ns more than the rising one.
proc output_of {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$cell getName] has no output"
}

# clock pins and branch cells below a net, through buffers, inverters and clock gates, with the
# parity of the inversions on the way
proc clock_tree_below {net inverted} {
  set pins {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)_\d+$} $master -> kind]} {
      if {$kind ne "buf"} {
        lappend cells $cell
      }
      lassign [clock_tree_below [[output_of $cell] getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]] more_pins more_cells
      lappend pins {*}$more_pins
      lappend cells {*}$more_cells
    } elseif {[[$cell getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins [list "[$cell getName]/[[$iterm getMTerm] getName]" $inverted]
    }
  }
  return [list $pins $cells]
}

proc latency_median {pins half_period} {
  return [median [lmap entry $pins {
    expr {[get_property [get_pins [lindex $entry 0]] arrival_max_rise] - [lindex $entry 1] * $half_period}}]]
}

set clock_roots [list clk [dict values $tap_net_of]]
foreach port {fe_a_clk fe_b_clk spi_sclk} {
  foreach iterm [[pad_core_net $block $port] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend clock_roots $port [list [[output_of [$iterm getInst]] getNet]]
    }
  }
}
foreach {clock roots} $clock_roots {
  set half_period [expr {[get_property [get_clocks $clock] period] / 2}]
  set all_pins {}
  set branch_cells {}
  foreach root $roots {
    lassign [clock_tree_below $root 0] pins cells
    lappend all_pins {*}$pins
    lappend branch_cells {*}$cells
  }
  set clock_median [latency_median $all_pins $half_period]
  foreach cell $branch_cells {
    set input [expr {[$cell findITerm A] ne "NULL" ? [$cell findITerm A] : [$cell findITerm CLK]}]
    set inverted [string match *inv* [[$cell getMaster] getName]]
    set pins [lindex [clock_tree_below [[output_of $cell] getNet] $inverted] 0]
    for {set moves 0} {$moves < 8} {incr moves} {
      set late [expr {[latency_median $pins $half_period] - $clock_median}]
      set feed [driver_of [$input getNet]]
      if {$late <= $::env(BRANCH_TOLERANCE) || $feed eq "NULL" || ![string match clkbuf* [[$feed getInst] getName]]} {
        break
      }
      set parent [[[$feed getInst] findITerm A] getNet]
      if {[llength [$parent getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        break
      }
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
    }
    if {$moves > 0} {
      puts [format "clock branch: %s moved up %d levels, now %.3f ns after the median of its clock" \
        [$cell getName] $moves $late]
    }
  }
}

estimate_parasitics -placement

# quadrant balance
# The trunk brings the four taps in at one time, but the quadrants' trees differ in depth and wire:
# with cells no larger than sg13g2_buf_8 the median register of one quadrant came 0.41 ns after
# another's. Each earlier quadrant's tree is therefore moved behind a chain of TRUNK_BUFFER cells at
# its tap, one cell for each stage delay by which its median register is early, until every median
# lies within QUADRANT_TOLERANCE ns of the latest. The memory chains start at the taps, ahead of these
# cells, and are built to the register median below.
proc quadrant_median {quadrant} {
  global block
  set pins [lindex [clock_tree_below [$block findNet clock_tap_${quadrant}_net] 0] 0]
  return [median [lmap entry $pins {get_property [get_pins [lindex $entry 0]] arrival_max_rise}]]
}
foreach round {1 2 3} {
  set medians [dict create]
  foreach quadrant $quadrants {
    dict set medians $quadrant [quadrant_median $quadrant]
  }
  set latest [tcl::mathfunc::max {*}[dict values $medians]]
  set moved 0
  foreach quadrant $quadrants {
    set early [expr {$latest - [dict get $medians $quadrant]}]
    if {$early <= $::env(QUADRANT_TOLERANCE)} {
      continue
    }
    set tap [$block findInst clock_tap_$quadrant]
    set tap_net [$block findNet clock_tap_${quadrant}_net]
    set stage [get_property [get_pins clock_tap_$quadrant/X] arrival_max_rise]
    set stage [expr {$stage - [get_property [get_pins clock_tap_$quadrant/A] arrival_max_rise]}]
    set count [expr {max(1, round($early / $stage))}]
    lassign [$tap getLocation] x y
    set loads [lsearch -all -inline -not [$tap_net getITerms] [$tap findITerm X]]
    set net $tap_net
    set existing [llength [lsearch -all -inline [lmap cell [$block getInsts] {$cell getName}] clock_balance_${quadrant}_*]]
    for {set step 1} {$step <= $count} {incr step} {
      set name clock_balance_${quadrant}_[expr {$existing + $step}]
      set cell [odb::dbInst_create $block $trunk_master $name]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$cell findITerm X] connect $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr moved
    puts [format "clock balance: quadrant %s %.3f ns early, %d more cells at its tap" $quadrant $early $count]
  }
  if {$moved == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
foreach quadrant $quadrants {
  puts [format "clock balance: quadrant %s median register at %.3f ns" $quadrant [quadrant_median $quadrant]]
}

write_db $::env(RESULTS_DIR)/5_cts_tree.odb

# SRAM clock pins
# Each macro is clocked by a chain of buffers of its own from the tap of its quadrant, spread evenly
# along the way to its clock pins. The chain grows, by the delay a buffer measured in the last round,
# until the macro clock arrives SRAM_CLOCK_LEAD ns ahead of the median register. The read path from the
# macro binds, and an early macro clock also eases hold into the macro.
set sram_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    foreach iterm [$cell getITerms] {
      if {[regexp {_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
        dict lappend pins_of [$cell getName] $iterm
      }
    }
  }
}

proc build_sram_chain {macro count} {
  global block sram_master pins_of centre_x centre_y
  set pins [dict get $pins_of $macro]
  set name "sram_clock_[string map {. _ [ _ ] {} \\ {}} $macro]"
  foreach cell [$block getInsts] {
    if {[string match ${name}_* [$cell getName]]} {
      set output [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
  }
  lassign [iterm_location [lindex $pins 0]] x y
  set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
  set box [[$block findInst clock_tap_$quadrant] getBBox]
  set tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$block findNet clock_tap_${quadrant}_net]
  set step 0
  foreach point [leg_points $tap_x $tap_y $x $y $count] {
    incr step
    set cell [odb::dbInst_create $block $sram_master ${name}_$step]
    $cell setLocation {*}$point
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${step}_net]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
  }
  foreach pin $pins {
    $pin connect $net
  }
  return $quadrant
}

proc sram_arrival {macro} {
  global pins_of
  return [tcl::mathfunc::max {*}[lmap pin [dict get $pins_of $macro] {
    get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise}]]
}

foreach macro [dict keys $pins_of] {
  dict set count_of $macro 1
  dict set quadrant_of $macro [build_sram_chain $macro 1]
}
global_connect
detailed_placement
estimate_parasitics -placement
set target [expr {[median [lmap pin [core_clock_pins] {get_property $pin arrival_max_rise}]] - $::env(SRAM_CLOCK_LEAD)}]
foreach round {1 2 3} {
  foreach macro [dict keys $pins_of] {
    set count [dict get $count_of $macro]
    set quadrant [dict get $quadrant_of $macro]
    set start [get_property [get_pins clock_tap_$quadrant/X] arrival_max_rise]
    set stage [expr {([sram_arrival $macro] - $start) / $count}]
    dict set count_of $macro [expr {max(1, $count, round(($target - $start) / $stage))}]
  }
  foreach macro [dict keys $pins_of] {
    build_sram_chain $macro [dict get $count_of $macro]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
foreach macro [dict keys $pins_of] {
  puts [format "sram clock: %s through %d buffers, at %.3f ns for a target of %.3f ns" $macro \
    [dict get $count_of $macro] [sram_arrival $macro] $target]
}

# timing with the tree
# Port budgets count from the built tree, so the constraints are read again with the clocks propagated.
set ::clock_tree_built 1
read_constraints
foreach mode {func scan} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

report_core_clock 5_cts_tree
report_scenes 5_cts_tree

# repair
# Setup is repaired at the slow corner and hold at the fast one, both modes together: scan_en is free
# in the scan mode, so that the shift paths get hold repair too.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_core_clock 5_cts
report_scenes 5_cts

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
