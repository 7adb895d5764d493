source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master
set macro_masters {
  hist RM_IHPSG13_1P_512x32_c2_bm_bist
  thr RM_IHPSG13_1P_512x64_c2_bm_bist
  casc RM_IHPSG13_2P_256x32_c2_bm_bist
}
set macro_area 0.0
foreach {group master_name} $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  dict set macro_size $group [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp "u_${group}\\D{0,2}(\\d+)" [$inst getName] -> index]} {
      error "macro [$inst getName] of $master_name has no u_${group} index in its name"
    }
    lappend found [list $index [$inst getName]]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set macros $group [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
foreach {group count} {hist 6 thr 2 casc 2} {
  if {[llength [dict get $macros $group]] != $count} {
    error "expected $count u_$group macros, found [llength [dict get $macros $group]]"
  }
}

# core and die
# The core is sized so that the final cells plus the macros fill the specification's utilization. The
# final cell area is the netlist's standard cells with every flop grown to its scan twin, and growth
# for the clock, reset and scan enable trees, hold buffers, repair and spares. At RTL freeze the outline
# was fixed from the freeze run, whose final database read 52.05 % on a core of 1986.72 x 1988.28 um.
# Release 2.0's clock gates and smaller clock tree took the final cells from 1.085 to 1.026 mm2, 50.55 %
# of that core, so the core shrank in both directions by the same share to hold 52 %. The estimate is
# still printed, and a netlist that no longer fits stops the stage.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set target_utilization 0.52
set growth 0.19
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
set final_cell_area [expr {($cell_area + $scan_area) * (1 + $growth)}]

set site_width 0.48
set row_height 3.78
set core_width 1958.88
set core_height 1961.82
set estimate [expr {($final_cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($estimate - $target_utilization) > 0.01} {
  error [format "the netlist fills %.1f %% of the frozen core, not %.0f %% within one point" \
    [expr {100 * $estimate}] [expr {100 * $target_utilization}]]
}

# seal ring, bond pad, pad cell, then core ring and pad routing on each side
set seal_ring 70.0
set bond_pad 70.0
set pad_height 180.0
set ring_band 60.0
set pad_offset [expr {$seal_ring + $bond_pad}]
set core_margin [expr {$pad_offset + $pad_height + $ring_band}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $core_margin)}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: die %.2f um square, core %.2f x %.2f um" $die_side $core_width $core_height]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, final estimate %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $final_cell_area $macro_area]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# the platform's pad abstracts define no sites, so the ring gets sites of the pads' size
make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name pad_corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $pad_offset

set pads [dict create n {} e {} s {} w {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {u_pad_([nesw])(\d+)} [$inst getName] -> edge position]} {
    error "pad [$inst getName] names no edge and position"
  }
  dict lappend pads $edge [list [scan $position %d] [$inst getName]]
}

# Pads are spread evenly, so that no two pads abut: some of the kit's supply pads break its rules
# where they touch another pad, and a filler of at least 1 um stands between every pair.
set pad_width 80.0
set row_start [expr {$pad_offset + $pad_height}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach {edge row count} {w IO_WEST 20 s IO_SOUTH 20 n IO_NORTH 15 e IO_EAST 14} {
  set ordered [lsort -integer -index 0 [dict get $pads $edge]]
  if {[llength $ordered] != $count} {
    error "edge $edge holds [llength $ordered] pads, the plan has $count"
  }
  set gap [expr {floor(($row_length - $count * $pad_width) / ($count + 1))}]
  if {$gap < 1.0} {
    error "edge $edge has no room for a filler between its pads"
  }
  set first [expr {$row_start + floor(($row_length - $count * $pad_width - ($count - 1) * $gap) / 2)}]
  set slot 0
  foreach entry $ordered {
    set offset [expr {$first + $slot * ($pad_width + $gap)}]
    # the east edge is numbered from the north end
    if {$edge eq "e"} {
      set offset [expr {$die_side - $offset - $pad_width}]
    }
    place_pad -row $row -location $offset [lindex $entry 1]
    incr slot
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads sit outside each pad cell, over its pad pin
set pad_names [lmap entry [concat {*}[dict values $pads]] {lindex $entry 1}]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $pad_names
remove_io_rows

# A signal port stands on its bond pad's Metal5, not on its TopMetal2: signals keep to Metal1 to Metal5,
# ports included, and the bond pad joins all its metals anyway. Supply ports stay on TopMetal2.
set port_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# macros
# Lane A holds the north-west quadrant: u_hist[0] and u_hist[1] on the north edge with their pins down,
# u_hist[2] below with its pins up, and the lane's datapath between them. Lane B is arranged alike in the
# south-east, with its single macro on the south edge. The two-port macros face each other in the
# south-west across the cascade engines, and the threshold macros in the north-east across the
# threshold loaders. Every macro keeps its pins on the edge that faces the logic it serves.
set halo 40.0
set macro_gap 60.0
set lane_channel 300.0
set cascade_channel 300.0
set threshold_channel 250.0
lassign [dict get $macro_size hist] hist_width hist_height
lassign [dict get $macro_size thr] thr_width thr_height
lassign [dict get $macro_size casc] casc_width casc_height
set hist [dict get $macros hist]
set thr [dict get $macros thr]
set casc [dict get $macros casc]

set placements [list \
  [lindex $hist 0] 0 [expr {$core_height - $hist_height}] R0 \
  [lindex $hist 1] [expr {$hist_width + $macro_gap}] [expr {$core_height - $hist_height}] R0 \
  [lindex $hist 2] [expr {$hist_width + $macro_gap}] [expr {$core_height - 2 * $hist_height - $lane_channel}] MX \
  [lindex $hist 3] [expr {$core_width - 2 * $hist_width - $macro_gap}] [expr {$hist_height + $lane_channel}] R0 \
  [lindex $hist 4] [expr {$core_width - $hist_width}] [expr {$hist_height + $lane_channel}] R0 \
  [lindex $hist 5] [expr {$core_width - $hist_width}] 0 MX \
  [lindex $thr 0] [expr {$core_width - $thr_width}] [expr {$core_height - $thr_height}] R0 \
  [lindex $thr 1] [expr {$core_width - $thr_width}] [expr {$core_height - 2 * $thr_height - $threshold_channel}] MX \
  [lindex $casc 0] 0 [expr {$casc_height + $cascade_channel}] R0 \
  [lindex $casc 1] 0 0 MX]

foreach {name x y orientation} $placements {
  # down to the routing grid, which keeps a macro that is flush with the north or east edge inside the core
  set x [expr {floor(($core_x + $x) / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor(($core_y + $y) / 0.42 + 1e-6) * 0.42}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# soft blockages over channels
# A gap between two macros, or between a macro and the core edge, that is too narrow for logic but
# wider than the two halos gets a soft blockage, so that only buffers land there and the channel stays
# free for the routes that pass through it.
set channel_limit 200.0
lassign [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] cx0 cy0 cx1 cy1
set obstacles [list \
  [list edge [expr {$cx0 - 1}] $cy0 $cx0 $cy1] [list edge $cx1 $cy0 [expr {$cx1 + 1}] $cy1] \
  [list edge $cx0 [expr {$cy0 - 1}] $cx1 $cy0] [list edge $cx0 $cy1 $cx1 [expr {$cy1 + 1}]]]
foreach {name x y orientation} $placements {
  set box [[$block findInst $name] getBBox]
  lappend obstacles [list macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set channels {}
foreach first $obstacles {
  foreach second $obstacles {
    lassign $first kind_a ax0 ay0 ax1 ay1
    lassign $second kind_b bx0 by0 bx1 by1
    if {$first eq $second || ($kind_a eq "edge" && $kind_b eq "edge")} {
      continue
    }
    set halo_a [expr {$kind_a eq "macro" ? $halo : 0.0}]
    set halo_b [expr {$kind_b eq "macro" ? $halo : 0.0}]
    # second to the right of first
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    set width [expr {$bx0 - $ax1}]
    if {$high > $low && $width > $halo_a + $halo_b && $width < $channel_limit} {
      lappend channels [list [expr {$ax1 + $halo_a}] $low [expr {$bx0 - $halo_b}] $high]
    }
    # second above first
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    set width [expr {$by0 - $ay1}]
    if {$high > $low && $width > $halo_a + $halo_b && $width < $channel_limit} {
      lappend channels [list $low [expr {$ay1 + $halo_a}] $high [expr {$by0 - $halo_b}]]
    }
  }
}
foreach channel [lsort -unique $channels] {
  create_blockage -region $channel -soft
  puts "soft blockage over channel $channel"
}

# scan flops replace plain flops before the power grid is built
source [file join [file dirname [info script]] scan_replace.tcl]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
