# ------------------------------------------------------------------
# scan_restitch.tcl  Scan chains in the order of the built clock tree
# ------------------------------------------------------------------
# Sourced by post_cts.tcl once the tree is final and before any repair.
# scan_stitch.tcl cut the flops into 16 strips of about 16 um before the
# tree existed and linked them in a snake by position. A leaf net of the
# tree spans up to 50 um, so nearly every link joined flops of two leaf
# nets, often behind two clock gates, and carried the arrival difference
# of two branches, which the hold repair covered with delay cells
# (runs/hold_cells.rst). Here the chains are cut anew from one sequence
# that walks the tree depth first, each domain's tree from its root:
# the flops of one leaf net follow each other (nearest first), leaf nets
# of one parent follow each other, and a chain holds whole leaf nets but
# where its length ends it. The register-port domain comes first, so a
# chain that holds its flops starts with them and ends on a core flop
# (scan_out is timed on clk). A synchronizer's first stage is still
# followed by its second, no chain ends on a flop named stage1, and the
# chains keep their lengths (267 or 268). The scan ports move to the south
# edge below their new chains; the end cells of each chain move beside its
# first and last flop.
set block [ord::get_db_block]
set db    [ord::get_db]

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# clock root through gates and buffers: the domain of a flop
proc restitch_root {net} {
  while {1} {
    set inst [restitch_driver $net]
    if {$inst eq "NULL"} { return $net }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
}

# ------------------------------------------------------------------
# The chains as stitched, and the synchronizer pairs on them
# ------------------------------------------------------------------
proc restitch_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return NULL
}

set chain_count 0
set old_chains {}
# ORFS sources hooks inside a procedure, so what the procedures below
# share is global.
set ::second_of [dict create]
set ::is_second [dict create]
while {[set head [$block findInst "scan_in${chain_count}_buffer"]] ne "NULL"} {
  set gate [$block findInst "scan_out${chain_count}_gate"]
  if {$gate eq "NULL"} { utl::error FLW 985 "scan_restitch: chain $chain_count has no scan_out${chain_count}_gate" }
  set members {}
  set net [[$head findITerm Y] getNet]
  while {[set flop [restitch_next $net]] ne "NULL"} {
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$net ne [[$gate findITerm A] getNet]} {
    utl::error FLW 986 "scan_restitch: chain $chain_count does not end on scan_out${chain_count}_gate"
  }
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {[regexp {sync\.stage1\$} [$inst getName]]} {
      set second [lindex $members [incr index]]
      dict set ::second_of [$inst getName] $second
      dict set ::is_second [$second getName] 1
    }
  }
  lappend old_chains $members
  incr chain_count
}
if {$chain_count != 16} { utl::error FLW 989 "scan_restitch: found $chain_count chains, not 16" }
set flop_count 0
foreach members $old_chains { incr flop_count [llength $members] }

# ------------------------------------------------------------------
# Depth-first walk of each domain's tree
# ------------------------------------------------------------------
set domain_size [dict create]
set roots {}
foreach members $old_chains {
  foreach inst $members {
    set root [restitch_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_size [$root getName]]} { lappend roots $root }
    dict incr domain_size [$root getName]
  }
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]
# the register-port domain (every smaller one) first
set roots [concat [lsearch -all -inline -not -exact [lmap root $roots { $root getName }] $main_domain] [list $main_domain]]

set ::walk_units {}
set ::walk_from {}
proc walk {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      if {![dict exists $::is_second [$inst getName]]} { lappend sinks $inst }
    } elseif {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} { lappend children [list {*}[restitch_centre $inst] $output] }
    }
  }
  # the flops of this net, nearest first from the last one taken
  while {[llength $sinks]} {
    if {$::walk_from eq ""} { set ::walk_from [restitch_centre [lindex $sinks 0]] }
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $sinks]} {incr index} {
      lassign [restitch_centre [lindex $sinks $index]] x y
      set distance [expr {abs($x - [lindex $::walk_from 0]) + abs($y - [lindex $::walk_from 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $sinks $best]
    set sinks [lreplace $sinks $best $best]
    if {[dict exists $::second_of [$inst getName]]} {
      set unit [list $inst [dict get $::second_of [$inst getName]]]
    } else {
      set unit [list $inst]
    }
    lappend ::walk_units $unit
    set ::walk_from [restitch_centre [lindex $unit end]]
  }
  # then the branches below, west to east and south to north
  foreach child [lsort -integer -index 1 [lsort -integer -index 0 $children]] {
    walk [lindex $child 2]
  }
}
foreach root $roots {
  walk [$block findNet $root]
}
set walked 0
foreach unit $::walk_units { incr walked [llength $unit] }
if {$walked != $flop_count} {
  utl::error FLW 987 "scan_restitch: the walk of the tree met $walked of $flop_count scan flops"
}

# ------------------------------------------------------------------
# Chains of equal length from the walk
# ------------------------------------------------------------------
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set pending $::walk_units
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {$base + ($chain < $extra ? 1 : 0)}]
  set units {}
  set count 0
  while {$count < $target} {
    if {![llength $pending]} { utl::error FLW 991 "scan_restitch: ran out of flops in chain $chain" }
    set index 0
    # a pair that would overshoot waits for the next chain
    while {$count + [llength [lindex $pending $index]] > $target} { incr index }
    lappend units [lindex $pending $index]
    set pending [lreplace $pending $index $index]
    incr count [llength [lindex $units end]]
  }
  # no chain ends on a flop named stage1, nor on a register-port flop
  set last [lindex $units end end]
  if {[string match *stage1* [$last getName]]} {
    for {set index [expr {[llength $units] - 2}]} {$index >= 0} {incr index -1} {
      set inst [lindex $units $index end]
      if {![string match *stage1* [$inst getName]] && [[restitch_root [[$inst findITerm CLK] getNet]] getName] eq $main_domain} {
        set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
        break
      }
    }
  }
  set flops {}
  foreach unit $units { lappend flops {*}$unit }
  set last [lindex $flops end]
  if {[string match *stage1* [$last getName]] || [[restitch_root [[$last findITerm CLK] getNet]] getName] ne $main_domain} {
    utl::error FLW 992 "scan_restitch: chain $chain ends on [$last getName]"
  }
  lappend chains $flops
}

# links that join two leaf nets, before and after
proc cross_links {chains} {
  set count 0
  foreach flops $chains {
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]} {
        incr count
      }
    }
  }
  return $count
}
set cross_before [cross_links $old_chains]
set cross_after [cross_links $chains]

# ------------------------------------------------------------------
# Rewire
# ------------------------------------------------------------------
foreach members $old_chains {
  foreach inst $members { [$inst findITerm SI] disconnect }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set head [$block findInst "scan_in${chain}_buffer"]
  set gate [$block findInst "scan_out${chain}_gate"]
  set out_buffer [$block findInst "scan_out${chain}_buffer"]
  if {$out_buffer eq "NULL"} { utl::error FLW 988 "scan_restitch: chain $chain has no scan_out${chain}_buffer" }
  set previous [[$head findITerm Y] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous

  lassign [restitch_centre [lindex $flops 0]] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  lassign [restitch_centre [lindex $flops end]] x y
  foreach inst [list $gate $out_buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------
# Scan ports below their chains
# ------------------------------------------------------------------
# As in scan_stitch.tcl: on M5 at the south edge, at the quarter and three
# quarters of the chain's flops by x, four tracks clear of other pins.
set die       [$block getDieArea]
set pin_layer [[$db getTech] findLayer M5]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] ::restitch_origin - ::restitch_step
set ::restitch_taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin]} { lappend ::restitch_taken [expr {([$box xMin] + [$box xMax]) / 2}] }
  }
}
proc restitch_spot {x} {
  set x [expr {$::restitch_origin + round(double($x - $::restitch_origin) / $::restitch_step) * $::restitch_step}]
  set step 0
  while {1} {
    foreach candidate [list [expr {$x + $step * $::restitch_step}] [expr {$x - $step * $::restitch_step}]] {
      set clear 1
      foreach used $::restitch_taken {
        if {abs($candidate - $used) < 4 * $::restitch_step} { set clear 0; break }
      }
      if {$clear} { lappend ::restitch_taken $candidate; return $candidate }
    }
    incr step
  }
}
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set pin_width  [expr {[$pin_box dx] / double($dbu)}]
set pin_height [expr {[$pin_box dy] / double($dbu)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set xs [lsort -integer [lmap inst [lindex $chains $chain] { lindex [restitch_centre $inst] 0 }]]
  foreach {port x} [list "scan_in\[$chain\]" [lindex $xs [expr {[llength $xs] / 4}]] \
                         "scan_out\[$chain\]" [lindex $xs [expr {3 * [llength $xs] / 4}]]] {
    set x [restitch_spot $x]
    place_pin -pin_name $port -layer M5 -force_to_die_boundary \
      -location [list [expr {$x / double($dbu)}] [expr {$pin_height / 2}]] \
      -pin_size [list $pin_width $pin_height]
  }
}

set lengths [lmap flops $chains { llength $flops }]
utl::info FLW 990 "scan_restitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] in tree order; links across leaf nets $cross_before before, $cross_after after"
detailed_placement
