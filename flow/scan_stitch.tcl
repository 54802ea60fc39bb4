# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ------------------------------------------------------------------
# Runs after detailed placement. The flops are cut by x into 16 strips of
# equal count, and each chain climbs the west half of its strip and comes
# down the east half, so that both ends lie at the south edge with the scan
# pins. SDFH has only QN, so every link inverts. Each chain enters through
# a buffer and leaves through an AND with scan_en and a buffer.
# ORFS sources hooks inside a procedure, so shared names are global.
set ::block [ord::get_db_block]
set block $::block
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 16

proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Flops, domains and synchronizer pairs
# ------------------------------------------------------------------
set flops {}
set domain_size [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 930 "scan_stitch: [$inst getName] is stitched already"
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  dict set domain_of $inst $domain
  dict incr domain_size $domain
  lappend flops $inst
}
set flop_count [llength $flops]
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]

# A synchronizer's first stage is followed on its chain by its own second
# stage, so that it feeds that flop alone and never ends a chain. Synthesis
# renames the second stage after the signal it drives, so it is found
# through the inverter between the two.
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  set found {}
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $found
}

set units {}
set paired [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {sync\.stage1\$} $name]} {
    set second [next_stage $inst]
    if {[llength $second] != 1} {
      utl::error FLW 931 "scan_stitch: no single second stage for $name: $second"
    }
    dict set paired $second 1
    lappend units [list {*}[centre $inst] [list $inst $second]]
  }
}
foreach inst $flops {
  if {[dict exists $paired $inst] || [regexp {sync\.stage1\$} [$inst getName]]} continue
  lappend units [list {*}[centre $inst] [list $inst]]
}

# ------------------------------------------------------------------
# Strips of equal count, west to east
# ------------------------------------------------------------------
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set pending [lsort -integer -index 0 $units]
set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip {}
  set count 0
  while {$count < $target} {
    if {![llength $pending]} { utl::error FLW 932 "scan_stitch: ran out of flops in chain $chain" }
    set index 0
    # a pair that would overshoot waits for the next strip
    while {$count + [llength [lindex $pending $index 2]] > $target} { incr index }
    set unit [lindex $pending $index]
    set pending [lreplace $pending $index $index]
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
  }
  lappend strips $strip
}

# ------------------------------------------------------------------
# Order within a strip
# ------------------------------------------------------------------
# Up the west half, down the east half. Flops of the register-port domain
# go first, so that every chain ends on a core flop: scan_out is timed on
# clk, and a register-port flop there would make a crossing in func mode.
proc strip_order {strip} {
  set xs [lsort -integer [lmap unit $strip { lindex $unit 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $strip {
    if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
  }
  return [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
}

set chains {}
foreach strip $strips {
  set main {}
  set other {}
  foreach unit [strip_order $strip] {
    if {[dict get $domain_of [lindex $unit 2 0]] eq $main_domain} { lappend main $unit } else { lappend other $unit }
  }
  set ordered [concat $other $main]

  # no chain ends on a flop named stage1 (synchronizers and pipeline alike)
  set last [lindex $ordered end]
  if {[string match *stage1* [[lindex $last 2 end] getName]]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      set unit [lindex $ordered $index]
      set inst [lindex $unit 2 end]
      if {![string match *stage1* [$inst getName]] && [dict get $domain_of $inst] eq [dict get $domain_of [lindex $last 2 end]]} {
        set ordered [concat [lreplace $ordered $index $index] [list $unit]]
        break
      }
    }
  }
  set chain {}
  foreach unit $ordered { lappend chain {*}[lindex $unit 2] }
  lappend chains $chain
}

# ------------------------------------------------------------------
# Scan pins at the foot of each strip
# ------------------------------------------------------------------
# The pin placer put the scan pins anywhere on the south edge while they
# were unconnected; each pair moves below its own strip.
set die       [$block getDieArea]
set pin_layer [[$db getTech] findLayer M5]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] ::track_origin track_count ::track_step

proc snap_track {x} {
  return [expr {$::track_origin + round(double($x - $::track_origin) / $::track_step) * $::track_step}]
}

set ::taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin]} { lappend ::taken [expr {([$box xMin] + [$box xMax]) / 2}] }
  }
}

proc free_spot {x} {
  set x [snap_track $x]
  set step 0
  while {1} {
    foreach candidate [list [expr {$x + $step * $::track_step}] [expr {$x - $step * $::track_step}]] {
      set clear 1
      foreach used $::taken {
        if {abs($candidate - $used) < 4 * $::track_step} { set clear 0; break }
      }
      if {$clear} { lappend ::taken $candidate; return $candidate }
    }
    incr step
  }
}

set sample [lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0]
set pin_box [$sample getBBox]
set pin_width  [expr {[$pin_box dx] / double($dbu)}]
set pin_height [expr {[$pin_box dy] / double($dbu)}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set xs [lsort -integer [lmap inst [lindex $chains $chain] { lindex [centre $inst] 0 }]]
  set quarter       [lindex $xs [expr {[llength $xs] / 4}]]
  set three_quarter [lindex $xs [expr {3 * [llength $xs] / 4}]]
  foreach {port x} [list "scan_in\[$chain\]" $quarter "scan_out\[$chain\]" $three_quarter] {
    set x [free_spot $x]
    place_pin -pin_name $port -layer M5 -force_to_die_boundary \
      -location [list [expr {$x / double($dbu)}] [expr {$pin_height / 2}]] \
      -pin_size [list $pin_width $pin_height]
  }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------
set ::buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::gate_master   [$db findMaster AND2x4_ASAP7_75t_L]
set scan_enable     [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 935 "scan_stitch: scan_en has no net" }

proc port_buffer {name input output near} {
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign $near x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {inst name} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $::block $name] }
  return [$qn getNet]
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # input buffer beside the first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [odb::dbNet_create $block "scan_chain${chain}_head"]
  port_buffer "scan_in${chain}_buffer" [$in_port getNet] $in_net [centre [lindex $members 0]]
  set previous $in_net

  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst "scan_chain${chain}_link$position"]
    incr position
  }

  # the RTL ties scan_out low: the tie goes, a buffer from the last QN drives it
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  if {[llength [$out_net getITerms]]} {
    utl::error FLW 933 "scan_stitch: scan_out\[$chain\] is still driven"
  }
  # The last QN reaches scan_out through an AND with scan_en and a port
  # buffer, so that scan_out is low outside shift: chains end on flops that
  # no reset clears, and scan_out is then known after reset and still in
  # func.
  set gate [odb::dbInst_create $block $::gate_master "scan_out${chain}_gate"]
  set gated_net [odb::dbNet_create $block "scan_chain${chain}_tail"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  lassign [centre [lindex $members end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  port_buffer "scan_out${chain}_buffer" $gated_net $out_net [list $x $y]
  lappend lengths [llength $members]
}

utl::info FLW 934 "scan_stitch: $flop_count flops on $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [dict size $domain_size] clock domains"

# ------------------------------------------------------------------
# Legalize and connect supplies
# ------------------------------------------------------------------
detailed_placement
check_placement
source [file join [file dirname [info script]] post_place.tcl]
