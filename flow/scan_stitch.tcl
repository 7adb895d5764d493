# scan chains
# Two chains are stitched by location. The flops of each clock domain (the tree behind one root and one
# edge) stay together, so that a chain changes trees only between its segments. Falling-edge segments
# lead each chain: such a flop launches half a cycle before the next rising edge, so the step to a
# rising-edge segment needs no lockup latch and keeps one shift cycle per flop. Between two segments of
# the same edge, a lockup latch that is open while the launching flop's clock is low holds the data for
# half a cycle.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 2
set column_width [expr {50 * $dbu}]

proc output_net {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
    $q connect $net
  }
  return [$q getNet]
}

# flops that a chain must not end on: the first stage of a synchronizer takes a foreign or constant
# value straight into D, and its output may feed only the second stage
proc first_stage {flop domain domains} {
  if {[string match *meta* [$flop getName]]} {
    return 1
  }
  set d_net [[$flop findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return 1
  }
  set driver [driver_of $d_net]
  while {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne $domain} {
    return 1
  }
  return 0
}

# scan flops by domain
set domains [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [trace_back [[$inst findITerm CLK] getNet]] root inversions
  set domain [list [$root getName] [expr {$inversions % 2}]]
  dict set domains [$inst getName] $domain
  dict lappend members $domain $inst
}
set flop_count [dict size $domains]

# The largest domain (the core clock's rising edge) is split between the chains at the median x; the
# others go whole to the chain that is shorter at the time, largest first.
set ordered_domains [lsort -command {apply {{a b} {
  upvar members members
  expr {[llength [dict get $members $b]] - [llength [dict get $members $a]]}
}}} [dict keys $members]]
set main [lindex $ordered_domains 0]
set by_x [lsort -integer -index 0 [lmap flop [dict get $members $main] {
  list [lindex [$flop getLocation] 0] $flop
}]]
set half [expr {[llength $by_x] / 2}]
set segments [dict create 0 {} 1 {}]
dict lappend segments 0 [list $main [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]]
dict lappend segments 1 [list $main [lmap entry [lrange $by_x $half end] {lindex $entry 1}]]
set lengths [dict create 0 $half 1 [expr {[llength $by_x] - $half}]]
foreach domain [lrange $ordered_domains 1 end] {
  set flops [dict get $members $domain]
  set chain [expr {[dict get $lengths 0] <= [dict get $lengths 1] ? 0 : 1}]
  dict lappend segments $chain [list $domain $flops]
  dict incr lengths $chain [llength $flops]
}

# chain heads and tails
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_net [pad_core_net $block "scan_in\[$chain\]"]
  set out_net [pad_core_net $block "scan_out\[$chain\]"]
  set gate [[driver_of $out_net] getInst]
  if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by its AND gate"
  }
  set tail_pin NULL
  foreach pin {A B} {
    set driver [driver_of [[$gate findITerm $pin] getNet]]
    if {$driver ne "NULL" && [string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
      set tail_pin [$gate findITerm $pin]
    }
  }
  if {$tail_pin eq "NULL"} {
    error "the AND gate of scan_out\[$chain\] has no input tied low for the chain"
  }
  lappend tails $tail_pin
  dict set heads $chain $head_net
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # falling-edge segments first, each group west to east by its centre, each segment as a serpentine of
  # 50 um columns
  set placed {}
  foreach segment [dict get $segments $chain] {
    lassign $segment domain flops
    set sum 0
    foreach flop $flops {
      incr sum [lindex [$flop getLocation] 0]
    }
    lappend placed [list [expr {$sum / [llength $flops]}] $domain $flops]
  }
  set placed [concat \
    [lsort -integer -index 0 [lsearch -all -inline -index {1 1} $placed 1]] \
    [lsort -integer -index 0 [lsearch -all -inline -index {1 1} $placed 0]]]
  set order {}
  foreach segment $placed {
    lassign $segment centre domain flops
    set keyed {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set column [expr {$x / $column_width}]
      lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $flop]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # The tail of each segment is no synchronizer stage: it feeds the next segment's first flop, of
    # another clock, or a lockup latch, or ends the chain, and a first stage may feed only its second.
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
      if {![first_stage [lindex $flops $last] $domain $domains]} {
        break
      }
    }
    if {$last < 0} {
      error "a segment of chain $chain has no flop to end on"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    lappend order [list $domain $flops]
  }

  set previous NULL
  set previous_domain {}
  set source_net [dict get $heads $chain]
  set length 0
  foreach segment $order {
    lassign $segment domain flops
    if {$previous ne "NULL" && [lindex $previous_domain 1] == [lindex $domain 1]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${lockups}_tie"]
      set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_reset_n"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set source_net $latch_net
      incr lockups
    }
    foreach flop $flops {
      [$flop findITerm SCD] connect $source_net
      set source_net [output_net $block $flop]
      set previous $flop
      incr length
    }
    set previous_domain $domain
  }
  set tail_pin [lindex $tails $chain]
  $tail_pin disconnect
  $tail_pin connect $source_net
  puts "scan chain $chain: $length flops in [llength $order] segments, ends on [$previous getName]"
}

# tie cells that fed only the scan_out gates
foreach inst [$block getInsts] {
  if {![string match sg13g2_tielo* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan: $flop_count flops in $chain_count chains, $lockups lockup latches, [dict size $members] domains"
