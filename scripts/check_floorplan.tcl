# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan rules on a placed database
# ------------------------------------------------------------------
# Usage: PLCR_ODB=build/.../3_place.odb [PLCR_CONFIG=flow/config.mk]
#        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# Prints one PASS, OPEN or MISS line a rule and exits 1 on any miss.

set passed 0
set missed 0
set opened 0

# Rules listed as open in signoff/pending (key floorplan_RULE) are reported
# and do not fail the check; a listed rule that passes is itself a miss.
set open_rules [dict create]
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*floorplan_(\w+)\s+(.*)$} $line -> rule reason]} {
      dict set open_rules $rule $reason
    }
  }
  close $handle
}
set seen_rules [dict create]

proc pass {rule text} {
  global passed
  incr passed
  if {![dict exists $::seen_rules $rule]} {
    dict set ::seen_rules $rule pass
  }
  puts [format "PASS  %-12s %s" $rule $text]
}

proc miss {rule text} {
  global missed opened
  if {[dict exists $::open_rules $rule]} {
    incr opened
    dict set ::seen_rules $rule open
    puts [format "OPEN  %-12s %s (pending: %s)" $rule $text [dict get $::open_rules $rule]]
    return
  }
  incr missed
  puts [format "MISS  %-12s %s" $rule $text]
}

proc finish {} {
  global passed missed opened
  dict for {rule reason} $::open_rules {
    if {![dict exists $::seen_rules $rule] || [dict get $::seen_rules $rule] eq "pass"} {
      incr missed
      puts [format "MISS  %-12s listed in signoff/pending but nothing fails under it" $rule]
    }
  }
  puts "check_floorplan: $passed passed, $opened open, $missed failed"
  exit [expr {$missed > 0}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
if {![info exists ::env(PLCR_ODB)] || ![file exists $::env(PLCR_ODB)]} {
  miss input "no placed database (PLCR_ODB)"
  finish
}
set config_file [expr {[info exists ::env(PLCR_CONFIG)] ? $::env(PLCR_CONFIG) : "flow/config.mk"}]
if {![file exists $config_file]} {
  miss input "no flow settings at $config_file"
  finish
}

set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    miss settings "$key is not set"
    return ""
  }
  return [dict get $settings $key]
}

read_db $::env(PLCR_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0  [um [$die xMin]]
set die_y0  [um [$die yMin]]
set die_x1  [um [$die xMax]]
set die_y1  [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
# Signals and supplies stay on M1 to M7; M8 and M9 belong to the chip.
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer eq "M7"} {
  pass layers "MAX_ROUTING_LAYER is M7"
} else {
  miss layers "MAX_ROUTING_LAYER is '$top_layer', the block routes on M1 to M7"
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set m7_level [layer_level M7]

set high_pins {}
set supply_top 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $m7_level} { lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]" }
      if {[$bterm getSigType] in {POWER GROUND}} { set supply_top [expr {max($supply_top, $level)}] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $m7_level} {
        lappend high_pins "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
if {[llength $high_pins]} {
  miss layers "above M7: [join [lrange [lsort -unique $high_pins] 0 4] {, }]"
} else {
  pass layers "no pin or strap above M7"
}
if {$supply_top == $m7_level} {
  pass layers "supply pins on M7"
} else {
  miss layers "supply pins top out at routing level $supply_top, not M7"
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------
set die_area_setting [setting DIE_AREA]
set die_db [format "%.3f %.3f %.3f %.3f" $die_x0 $die_y0 $die_x1 $die_y1]
if {[llength $die_area_setting] == 4 && [format "%.3f %.3f %.3f %.3f" {*}$die_area_setting] eq $die_db} {
  pass outline "die $die_db um as DIE_AREA"
} else {
  miss outline "die $die_db um, DIE_AREA says '$die_area_setting'"
}

set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {$aspect >= 1.8 && $aspect <= 2.2} {
  pass outline [format "aspect %.2f (about 2:1, east-west)" $aspect]
} else {
  miss outline [format "aspect %.2f, the outline is about 2:1 east-west" $aspect]
}

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
# The outline is set from 53% at synthesis; taps, port buffers and repair
# add to that, and past about 68% routing gets crowded in ASAP7.
if {$utilization >= 50.0 && $utilization <= 68.0} {
  pass utilization $summary
} else {
  miss utilization "$summary, expected 50% to 68%"
}
if {$unplaced == 0} {
  pass placement "every instance placed"
} else {
  miss placement "$unplaced instances unplaced"
}

# every supply pin of every cell and macro on VDD or VSS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  miss supplies "[llength $floating] supply pins off VDD/VSS: [join [lrange $floating 0 4] {, }]"
} else {
  pass supplies "every supply pin on VDD or VSS"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x eq "" || $halo_y eq "" || $halo_x < 1.0 || $halo_y < 1.0} {
  miss halos "macro halos '$halo_x' x '$halo_y' um, expected at least 1 um"
  set halo_x 1.0
  set halo_y 1.0
} else {
  pass halos "macro halos $halo_x x $halo_y um"
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  dict set macros $name [list [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getPlacementStatus]]
}

set bank_count 0
foreach name [dict keys $macros] {
  if {[regexp {^u_us\.g_bank\[\d+\]\.u_bank\.u_ram$} $name]} { incr bank_count }
}
set expected [expr {2 * $bank_count + 4}]
if {$bank_count >= 6 && [dict size $macros] == $expected} {
  pass macros "[dict size $macros] macros for $bank_count banks a direction"
} else {
  miss macros "[dict size $macros] macros, $bank_count upstream banks (expected 2 x NUM_BANKS + 4, NUM_BANKS 6 to 10)"
}

set loose {}
set outside {}
foreach {name data} $macros {
  lassign $data master orient x0 y0 x1 y1 status
  if {$status ni {FIRM LOCKED FIXED COVER}} { lappend loose "$name ($status)" }
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    lappend outside $name
  }
}
if {[llength $loose]} { miss macros "not fixed: [join $loose {, }]" } else { pass macros "all fixed" }
if {[llength $outside]} { miss macros "outside the core: [join $outside {, }]" } else { pass macros "all inside the core" }

proc macro {name} {
  global macros
  if {![dict exists $macros $name]} { return {} }
  return [dict get $macros $name]
}

# bank rows: face-to-face pairs, upstream north, downstream south
set row_misses {}
set bank_field_x1 0.0
foreach side {us ds} {
  for {set index 0} {$index < $bank_count} {incr index} {
    set data [macro "u_$side.g_bank\[$index\].u_bank.u_ram"]
    if {$data eq ""} { lappend row_misses "u_$side bank $index missing"; continue }
    lassign $data master orient x0 y0 x1 y1
    set bank_field_x1 [expr {max($bank_field_x1, $x1)}]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $want} { lappend row_misses "u_$side bank $index is $orient, not $want" }
    if {$side eq "us" && $core_y1 - $y1 > $halo_y} { lappend row_misses "u_$side bank $index is not on the north edge" }
    if {$side eq "ds" && $y0 - $core_y0 > $halo_y} { lappend row_misses "u_$side bank $index is not on the south edge" }
    if {$index % 2} {
      set mate [macro "u_$side.g_bank\[[expr {$index - 1}]\].u_bank.u_ram"]
      if {$mate ne ""} {
        set channel [expr {$x0 - [lindex $mate 4]}]
        if {abs($channel - 12.0) > 1.0 || abs($y0 - [lindex $mate 3]) > 1e-3} {
          lappend row_misses [format "u_$side banks %d/%d share a %.1f um channel, expected 12" [expr {$index - 1}] $index $channel]
        }
      }
    }
  }
}
if {[llength $row_misses]} {
  miss banks [join $row_misses "; "]
} else {
  pass banks "face-to-face pairs (MY, R0) on 12 um channels, upstream north, downstream south"
}

# profile RAMs back to back east of the bank field, vertically centred
set us_profile [macro u_us.u_profile.u_ram]
set ds_profile [macro u_ds.u_profile.u_ram]
if {$us_profile eq "" || $ds_profile eq ""} {
  miss profiles "a profile RAM is missing"
} else {
  lassign $us_profile - us_orient ux0 uy0 ux1 uy1
  lassign $ds_profile - ds_orient dx0 dy0 dx1 dy1
  set core_centre [expr {($core_y0 + $core_y1) / 2}]
  set profile_misses {}
  if {$us_orient ne "R0" || $ds_orient ne "MY"} { lappend profile_misses "orientations $us_orient/$ds_orient, expected R0/MY" }
  if {$dx0 - $ux1 > 2 * $halo_x + 0.5 || $dx0 < $ux1} { lappend profile_misses [format "back-to-back gap %.1f um" [expr {$dx0 - $ux1}]] }
  if {$ux0 < $bank_field_x1} { lappend profile_misses "upstream profile overlaps the bank field" }
  foreach {label y0 y1} [list upstream $uy0 $uy1 downstream $dy0 $dy1] {
    if {abs(($y0 + $y1) / 2 - $core_centre) > 1.0} { lappend profile_misses "$label profile off centre" }
  }
  if {[llength $profile_misses]} {
    miss profiles [join $profile_misses "; "]
  } else {
    pass profiles "back to back (R0 west, MY east), centred, east of the bank field"
  }
}

# refund RAMs in the east strip
set refund_misses {}
foreach side {us ds} {
  set data [macro "u_$side.u_refund_ram.u_ram"]
  if {$data eq ""} { lappend refund_misses "u_$side refund RAM missing"; continue }
  lassign $data - orient x0 y0 x1 y1
  if {$ds_profile ne "" && $x0 < [lindex $ds_profile 4]} { lappend refund_misses "u_$side refund RAM west of the profiles" }
  if {$core_x1 - $x1 > $halo_x} { lappend refund_misses "u_$side refund RAM away from the east edge" }
}
if {[llength $refund_misses]} {
  miss refunds [join $refund_misses "; "]
} else {
  pass refunds "both refund RAMs in the east strip"
}

# keep-outs: no cell within a halo of a macro, soft blockages in the bank channels
set intruders {}
set boxes {}
foreach {name data} $macros {
  lassign $data - - x0 y0 x1 y1
  lappend boxes [list $name [expr {$x0 - $halo_x + 1e-3}] [expr {$y0 - $halo_y + 1e-3}] [expr {$x1 + $halo_x - 1e-3}] [expr {$y1 + $halo_y - 1e-3}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach keep $boxes {
    lassign $keep macro kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      lappend intruders "[$inst getName] at $macro"
      break
    }
  }
}
if {[llength $intruders]} {
  miss keepouts "[llength $intruders] cells inside macro halos: [join [lrange $intruders 0 4] {, }]"
} else {
  pass keepouts "no cell inside a macro halo"
}

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft >= $bank_count} {
  pass keepouts "$soft soft blockages over the bank channels"
} else {
  miss keepouts "$soft soft blockages, expected one in each of the $bank_count bank channels"
}

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------
# Classifier west, queue manager east, register port and clocks north
# (register port in the east half), scan and BIST south.
proc expected_side {name} {
  if {[regexp {^(slot_start|(us|ds)_desc_)} $name]} { return west }
  if {[regexp {^(us|ds)_(dec|rfd)_} $name]} { return east }
  if {[regexp {^(clk|rst_n|reg_)} $name]} { return north }
  if {[regexp {^(scan_|test_mode|bist_)} $name]} { return south }
  return ""
}

set pin_misses {}
set pin_count 0
set tolerance 0.01
set die_middle [expr {($die_x0 + $die_x1) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want [expr {[string match {\\*} $name] ? "" : [expected_side [string map {\\ ""} $name]]}]
  if {$want eq ""} { lappend pin_misses "$name has no side in the plan"; continue }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { lappend pin_misses "$name has no pin"; continue }
  set box [[lindex $bpins 0] getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set side ""
  if {$x0 - $die_x0 < $tolerance} { set side west }
  if {$die_x1 - $x1 < $tolerance} { set side east }
  if {$die_y1 - $y1 < $tolerance} { set side north }
  if {$y0 - $die_y0 < $tolerance} { set side south }
  incr pin_count
  if {$side ne $want} {
    lappend pin_misses "$name on the [expr {$side eq {} ? {inside} : $side}] side, expected $want"
  } elseif {[string match reg_* $name] && $name ni {reg_clk reg_rst_n} && $x0 < $die_middle} {
    lappend pin_misses "$name in the west half of the north edge"
  }
}
if {[llength $pin_misses]} {
  miss pins "[llength $pin_misses] of $pin_count: [join [lrange $pin_misses 0 5] {; }]"
} else {
  pass pins "$pin_count ports on their planned edges"
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  miss scan "[llength $plain] flops without scan: [join [lrange $plain 0 4] {, }]"
} else {
  pass scan "[llength $scan_flops] flops, all scan flops"
}

# Follow each chain from scan_in[i] through buffers and inverters to SI
# pins, and from each flop's QN onwards, until scan_out[i]. The last QN
# reaches scan_out through the A input of an AND gate with scan_en.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set chain_gate [expr {[string match scan_out*_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[regexp {^(BUF|INV|HB)} $master] || $chain_gate} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[next_loads [$out getNet]] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    }
  }
  # only scan outputs end a chain; other ports hang off the flops' functional fanout
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend loads [$bterm getName] }
  }
  return $loads
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
  miss chains "not stitched yet: no SI pin is connected"
} else {
  set lengths {}
  set chain_misses {}
  set on_chain 0
  for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_misses "scan_in\[$index\] unconnected"; continue }
    set loads [next_loads [$port getNet]]
    set length 0
    set last ""
    while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]] && $length <= [llength $scan_flops]} {
      set last [lindex $loads 0]
      incr length
      set loads [next_loads [[$last findITerm QN] getNet]]
    }
    if {[llength $loads] != 1 || [lindex $loads 0] ne "scan_out\[$index\]"} {
      lappend chain_misses "chain $index ends at '$loads' after $length flops"
    } elseif {$last ne "" && [string match {*stage1*} [$last getName]]} {
      lappend chain_misses "chain $index ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr on_chain $length
  }
  if {[llength $lengths] == 16 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_misses "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], not within one flop"
  }
  if {$on_chain != [llength $scan_flops]} {
    lappend chain_misses "$on_chain of [llength $scan_flops] scan flops on a chain"
  }
  if {[llength $chain_misses]} {
    miss chains [join [lrange $chain_misses 0 5] "; "]
  } else {
    pass chains "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
}

finish
