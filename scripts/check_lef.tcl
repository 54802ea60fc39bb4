# ------------------------------------------------------------------
# check_lef.tcl  Hand-off abstract read back against the design
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/check_lef.tcl
#   PLCR_LEF      abstract (default build/handoff/plcr.lef)
#   PLCR_NETLIST  synthesized netlist that gives the ports
#                 (default: 1_2_yosys.v of the flow)
#   PLCR_CONFIG   flow settings with DIE_AREA (default flow/config.mk)
set own_check_key lef
source [file dirname [info script]]/own_check.tcl
source [file dirname [info script]]/handoff_ports.tcl

set lef_file [expr {[info exists ::env(PLCR_LEF)] ? $::env(PLCR_LEF) : "build/handoff/plcr.lef"}]
set netlist [expr {[info exists ::env(PLCR_NETLIST)] ? $::env(PLCR_NETLIST) : "build/flow/results/asap7/plcr/base/1_2_yosys.v"}]
set config_file [expr {[info exists ::env(PLCR_CONFIG)] ? $::env(PLCR_CONFIG) : "flow/config.mk"}]
set top_layer M7

foreach {label file} [list abstract $lef_file netlist $netlist settings $config_file] {
  if {![file exists $file]} {
    miss "no $label $file"
    finish
  }
}
note "abstract $lef_file, ports of $netlist"

# ------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef_file} message]} {
  miss "the abstract does not read: $message"
  finish
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster plcr]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  miss "no macro plcr in $lef_file"
  finish
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
proc lef_um {value} {
  return [expr {$value / double($::microns)}]
}

if {[$master getType] eq "BLOCK"} {
  pass "class BLOCK"
} else {
  miss "class [$master getType], not BLOCK"
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
set die_area ""
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  regexp {^\s*(?:export\s+)?DIE_AREA\s*[?:]?=\s*(.*?)\s*$} $line -> die_area
}
close $handle
if {[llength $die_area] != 4} {
  miss "DIE_AREA is not set in $config_file"
} else {
  lassign $die_area x0 y0 x1 y1
  set width [lef_um [$master getWidth]]
  set height [lef_um [$master getHeight]]
  set text [format "size %.3f x %.3f um, DIE_AREA %.3f x %.3f um" $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  if {abs($width - ($x1 - $x0)) < 1e-3 && abs($height - ($y1 - $y0)) < 1e-3} {
    pass $text
  } else {
    miss $text
  }
}

# ------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------
# Sides as the plan places the neighbours: classifier west, queue
# manager east, register port and clocks north, scan and BIST south.
proc expected_side {name} {
  if {[regexp {^(slot_start|(us|ds)_desc_)} $name]} { return west }
  if {[regexp {^(us|ds)_(dec|rfd)_} $name]} { return east }
  if {[regexp {^(clk|rst_n|reg_)} $name]} { return north }
  if {[regexp {^(scan_|test_mode|bist_)} $name]} { return south }
  return ""
}

proc layer_level {name} {
  return [expr {[regexp {^M(\d+)$} $name -> level] ? $level : 99}]
}

set ports [handoff_ports $netlist]
set width [$master getWidth]
set height [$master getHeight]
set pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set pins [$mterm getName] $mterm
  }
}

set missing {}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} { lappend missing $name }
}
set extra {}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} { lappend extra $name }
}
set text "[dict size $pins] signal pins for [dict size $ports] ports of the netlist"
if {[llength $missing] || [llength $extra]} {
  miss "$text; missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra] ([lrange $extra 0 4])"
} else {
  pass $text
}

set wrong {}
set layers [dict create]
dict for {name mterm} $pins {
  if {![dict exists $ports $name]} continue
  set want [string toupper [dict get $ports $name]]
  if {[$mterm getIoType] ne $want} { lappend wrong "$name [$mterm getIoType], not $want" }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} { lappend wrong "$name has no shape"; continue }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    dict incr layers $layer
    if {[layer_level $layer] > [layer_level $top_layer]} { lappend wrong "$name on $layer" }
    set side ""
    if {[$box xMin] <= 0} { set side west }
    if {[$box xMax] >= $width} { set side east }
    if {[$box yMax] >= $height} { set side north }
    if {[$box yMin] <= 0} { set side south }
    set expected [expected_side $name]
    if {$side ne $expected} {
      lappend wrong "$name on the [expr {$side eq {} ? {inside} : $side}] side, expected [expr {$expected eq {} ? {none} : $expected}]"
    }
  }
}
set layer_text [join [lmap {layer count} $layers { format "%s %d" $layer $count }] ", "]
if {[llength $wrong]} {
  miss "[llength $wrong] pin faults: [join [lrange $wrong 0 5] {; }]"
} else {
  pass "every signal pin on its planned edge, direction as the netlist, on $layer_text"
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    miss "no supply pin $name"
    continue
  }
  set mterm [dict get $supplies $name]
  set straps 0
  set other {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $top_layer} { incr straps } else { lappend other $layer }
    }
  }
  set text "$name [$mterm getSigType] with $straps shapes on $top_layer"
  if {[$mterm getSigType] ne $type || !$straps || [llength $other]} {
    miss "$text[expr {[llength $other] ? ", and on [lsort -unique $other]" : ""}], wanted $type on $top_layer only"
  } else {
    pass $text
  }
}

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------
# The block owns every routing layer up to M7 and none above.
set covered {}
set high {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend covered $layer
  if {[layer_level $layer] < 99 && [layer_level $layer] > [layer_level $top_layer]} { lappend high $layer }
  if {[regexp {^V(\d+)$} $layer -> level] && $level >= [layer_level $top_layer]} { lappend high $layer }
}
set covered [lsort -unique $covered]
set uncovered {}
for {set level 1} {$level <= [layer_level $top_layer]} {incr level} {
  if {"M$level" ni $covered} { lappend uncovered M$level }
}
if {[llength $uncovered] || [llength $high]} {
  miss "obstructions missing on [expr {[llength $uncovered] ? $uncovered : {no layer}}], above $top_layer on [expr {[llength $high] ? [lsort -unique $high] : {no layer}}]"
} else {
  pass "obstructions on M1 to $top_layer and none above ([join $covered { }])"
}

finish
