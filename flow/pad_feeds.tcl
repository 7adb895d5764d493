# ring feeds
# The ring is fed at the ten core supply pads alone, each by one strap. VSS is the inner ring and VDD the
# outer one. A VDD strap runs on TopMetal2 into the port that the VDD pad has on that layer. A VSS strap
# crosses the VDD ring on the other top layer and lands on the pad's TopMetal1 bar, so it is fitted
# between the VDD straps that run out to the VDD ring, keeping 5 um from every other wire.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set core [$block getCoreArea]
set clearance [expr {5 * $dbu}]
set via_pitch [expr {round(1.96 * $dbu)}]
set via_margin [expr {round(0.95 * $dbu)}]
# half a cut and the cut spacing beyond the enclosure of a standing via
set via_keep_out [expr {round((0.45 + 1.06 - 0.5) * $dbu)}]
# Top metal wider than 30 um needs slits (the kit's Slt.c), so a strap is cut into fingers of at most
# 30 um that join at the ring and at the pad's pin. They keep the clearance apart, which is also the
# spacing of wide top metal.
set finger_limit [expr {30 * $dbu}]
set grid [expr {round(0.005 * $dbu)}]

# pin shapes of a pad on one layer, in die coordinates
proc pad_pin_boxes {pad pin layer} {
  set boxes {}
  set transform [$pad getTransform]
  foreach mpin [[[$pad getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      set rect [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# wires of a net on one layer, as boxes
proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
      }
    }
  }
  return $boxes
}

# vias of a net, as boxes
proc net_vias {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# TopVia2 cuts over the overlap of two boxes
# A cut that would come nearer than the cut spacing to a via that the grid already has there is left
# out: the two arrays do not share a pitch, and their cuts would short or crowd each other.
proc add_vias {swire via first second pitch margin keep_out} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0) + $margin}]
  set y0 [expr {max($ay0, $by0) + $margin}]
  set x1 [expr {min($ax1, $bx1) - $margin}]
  set y1 [expr {min($ay1, $by1) - $margin}]
  set existing [net_vias [$swire getNet]]
  set cuts 0
  for {set x $x0} {$x <= $x1} {incr x $pitch} {
    for {set y $y0} {$y <= $y1} {incr y $pitch} {
      set free 1
      foreach box $existing {
        lassign $box vx0 vy0 vx1 vy1
        if {$x + $keep_out > $vx0 && $x - $keep_out < $vx1 && $y + $keep_out > $vy0 && $y - $keep_out < $vy1} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr cuts
      }
    }
  }
  if {$cuts == 0} {
    error "no room for a via between $first and $second"
  }
}

set feeds 0
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    set other [$block findNet VSS]
    lassign [list vdd $top2] pin target_layer
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net [$block findNet VSS]
    set other [$block findNet VDD]
    lassign [list vss $top1] pin target_layer
  } else {
    continue
  }

  set box [$pad getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
  } else {
    set side west
  }
  set vertical [expr {$side eq "north" || $side eq "south"}]
  set ring_layer [expr {$vertical ? $top2 : $top1}]
  if {$pin eq "vdd"} {
    set strap_layer $top2
  } else {
    set strap_layer [expr {$vertical ? $top1 : $top2}]
  }

  # ring segment of the net on this side
  set ring {}
  foreach wire [net_boxes $net $ring_layer] {
    lassign $wire x0 y0 x1 y1 shape
    if {$shape ne "RING"} {
      continue
    }
    if {($side eq "north" && $y0 >= [$core yMax]) || ($side eq "south" && $y1 <= [$core yMin]) ||
        ($side eq "east" && $x0 >= [$core xMax]) || ($side eq "west" && $x1 <= [$core xMin])} {
      set ring [lrange $wire 0 3]
    }
  }
  if {$ring eq {}} {
    error "no [$net getName] ring on the $side side"
  }

  # the pad's pin nearest the core
  set target {}
  foreach candidate [pad_pin_boxes $pad $pin $target_layer] {
    lassign $candidate x0 y0 x1 y1
    switch $side {
      north { set depth [expr {-$y0}] }
      south { set depth $y1 }
      east { set depth [expr {-$x0}] }
      west { set depth $x1 }
    }
    if {$target eq {} || $depth > $best} {
      set target $candidate
      set best $depth
    }
  }
  if {$target eq {}} {
    error "pad [$pad getName] has no $pin pin on [$target_layer getName]"
  }

  # the strap runs from the ring's inner edge to the far edge of the pin
  lassign $ring rx0 ry0 rx1 ry1
  lassign $target tx0 ty0 tx1 ty1
  switch $side {
    north { lassign [list $ry0 $ty1] along_low along_high }
    south { lassign [list $ty0 $ry1] along_low along_high }
    east { lassign [list $rx0 $tx1] along_low along_high }
    west { lassign [list $tx0 $rx1] along_low along_high }
  }
  if {$vertical} {
    set across_low [expr {max($tx0, [$box xMin]) + $clearance}]
    set across_high [expr {min($tx1, [$box xMax]) - $clearance}]
  } else {
    set across_low [expr {max($ty0, [$box yMin]) + $clearance}]
    set across_high [expr {min($ty1, [$box yMax]) - $clearance}]
  }

  # widest span across that no wire of the other net blocks
  set spans [list [list $across_low $across_high]]
  foreach wire [net_boxes $other $strap_layer] {
    lassign $wire x0 y0 x1 y1
    if {$vertical} {
      lassign [list $y0 $y1 $x0 $x1] wire_along_low wire_along_high wire_low wire_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] wire_along_low wire_along_high wire_low wire_high
    }
    if {$wire_along_high <= $along_low || $wire_along_low >= $along_high} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {$wire_high + $clearance <= $low || $wire_low - $clearance >= $high} {
        lappend kept $span
        continue
      }
      if {$wire_low - $clearance > $low} {
        lappend kept [list $low [expr {$wire_low - $clearance}]]
      }
      if {$wire_high + $clearance < $high} {
        lappend kept [list [expr {$wire_high + $clearance}] $high]
      }
    }
    set spans $kept
  }
  set widest {}
  foreach span $spans {
    if {$widest eq {} || [lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
      set widest $span
    }
  }
  if {$widest eq {} || [lindex $widest 1] - [lindex $widest 0] < 10 * $dbu} {
    error "no room for a strap of at least 10 um to pad [$pad getName]"
  }
  lassign $widest low high

  # the fingers that carry the most metal, in the middle of the span
  set count 0
  set metal 0
  for {set fingers 1} {($fingers - 1) * ($finger_limit + $clearance) < $high - $low} {incr fingers} {
    set width [expr {min($fingers * $finger_limit, $high - $low - ($fingers - 1) * $clearance)}]
    if {$width > $metal} {
      lassign [list $fingers $width] count metal
    }
  }
  set finger [expr {$metal / $count / $grid * $grid}]
  set span [expr {$count * $finger + ($count - 1) * $clearance}]
  set low [expr {($low + $high - $span) / 2 / $grid * $grid}]
  set high [expr {$low + $span}]
  set straps {}
  for {set index 0} {$index < $count} {incr index} {
    set finger_low [expr {$low + $index * ($finger + $clearance)}]
    set finger_high [expr {$finger_low + $finger}]
    if {$vertical} {
      lappend straps [list $finger_low $along_low $finger_high $along_high]
    } else {
      lappend straps [list $along_low $finger_low $along_high $finger_high]
    }
  }

  # A wire of the same net that runs beside the strap closer than the clearance is joined to it by a
  # patch over their common length, so that no notch narrower than the layer's spacing is left.
  set patches {}
  foreach wire [net_boxes $net $strap_layer] {
    lassign $wire x0 y0 x1 y1
    if {$vertical} {
      lassign [list $y0 $y1 $x0 $x1] wire_along_low wire_along_high wire_low wire_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] wire_along_low wire_along_high wire_low wire_high
    }
    set common_low [expr {max($wire_along_low, $along_low)}]
    set common_high [expr {min($wire_along_high, $along_high)}]
    if {$common_high <= $common_low} {
      continue
    }
    if {$wire_high < $low && $wire_high + $clearance > $low} {
      lappend patches [list $wire_high $low $common_low $common_high]
    } elseif {$wire_low > $high && $wire_low - $clearance < $high} {
      lappend patches [list $high $wire_low $common_low $common_high]
    }
    # A wire of the same net that enters a slot between two fingers, as a grid strap does where it
    # meets the ring, fills the slot over their common length. The patch stays shorter than the width
    # at which the metal would need slits again.
    for {set index 1} {$index < $count} {incr index} {
      set slot_low [expr {$low + $index * ($finger + $clearance) - $clearance}]
      set slot_high [expr {$slot_low + $clearance}]
      if {$wire_high + $clearance <= $slot_low || $wire_low - $clearance >= $slot_high} {
        continue
      }
      if {$common_high - $common_low >= $finger_limit} {
        error "a wire of [$net getName] runs [expr {($common_high - $common_low) / double($dbu)}] um in a slot of the feed to [$pad getName]"
      }
      lappend patches [list $slot_low $slot_high $common_low $common_high]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE
  }
  foreach patch $patches {
    lassign $patch patch_low patch_high patch_along_low patch_along_high
    if {$vertical} {
      odb::dbSBox_create $swire $strap_layer $patch_low $patch_along_low $patch_high $patch_along_high STRIPE
    } else {
      odb::dbSBox_create $swire $strap_layer $patch_along_low $patch_low $patch_along_high $patch_high STRIPE
    }
  }
  foreach strap $straps {
    if {$strap_layer ne $ring_layer} {
      add_vias $swire $top_via $strap $ring $via_pitch $via_margin $via_keep_out
    }
    if {$strap_layer ne $target_layer} {
      add_vias $swire $top_via $strap $target $via_pitch $via_margin $via_keep_out
    }
  }
  # the middle of the fingers over the pad's pin, where the supply enters the grid
  if {$vertical} {
    lassign [list $low $along_low $high $along_high] sx0 sy0 sx1 sy1
  } else {
    lassign [list $along_low $low $along_high $high] sx0 sy0 sx1 sy1
  }
  set feed_x [expr {(max($sx0, $tx0) + min($sx1, $tx1)) / 2.0 / $dbu}]
  set feed_y [expr {(max($sy0, $ty0) + min($sy1, $ty1)) / 2.0 / $dbu}]
  puts [format "ring feed: %s %s on %s, %d x %.2f um wide, enters at (%.1f, %.1f) um" [$pad getName] \
    [$net getName] [$strap_layer getName] $count [expr {$finger / double($dbu)}] $feed_x $feed_y]
  incr feeds
}
if {$feeds != 10} {
  error "the ring is fed at $feeds pads, not at the ten core supply pads"
}
