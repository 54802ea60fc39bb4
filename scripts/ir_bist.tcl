# ------------------------------------------------------------------
# ir_bist.tcl  Static IR drop with every SRAM in BIST
# ------------------------------------------------------------------
# Usage: scripts/bist_activity.py, then
#        openroad -no_init -no_splash -exit scripts/ir_bist.tcl
#   PLCR_FEED  settings file overriding the feed points (a bad input)
# The database is the one whose netlist bist_activity.py simulated.
set own_check_key ir_bist
source [file dirname [info script]]/own_check.tcl
set_thread_count 3

# Limit and SRAM powers are the specification's, in mW.
set limit_pct 2.0
set macro_mw [dict create fakeram_256x64 1.8 fakeram_256x128 3.0 fakeregfile_64x64 1.2]

# The chip's M8 straps of each rail are assumed every 20 um across the
# vertical M7 straps: VDD at y = 10, 30, ... and VSS at y = 20, 40, ...
set feed [dict create pitch_um 20.0 VDD_first_um 10.0 VSS_first_um 20.0 strap_step 1]
if {[info exists ::env(PLCR_FEED)] && $::env(PLCR_FEED) ne ""} {
  set handle [open $::env(PLCR_FEED)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[llength $line] == 2} { dict set feed {*}$line }
  }
  close $handle
  note "feed points from $::env(PLCR_FEED): $feed"
}

# Typical corner, as for sign-off's own drop analysis.
set supply_v 0.7
set activity [dict create]
if {[file exists $own_work/activity.txt]} {
  set handle [open $own_work/activity.txt]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} { dict set activity {*}$line }
  }
  close $handle
}
if {![dict exists $activity odb] || ![file exists [dict get $activity vcd]]} {
  miss "no BIST activity: run scripts/bist_activity.py first"
  finish
}
set odb [dict get $activity odb]
set vcd [dict get $activity vcd]
if {![file exists $odb] || [file mtime $vcd] < [file mtime $odb]} {
  miss "BIST activity $vcd is older than $odb, or the database is gone"
  finish
}
foreach file [own_liberty TT] {
  read_liberty $file
}
read_db $odb
set block [ord::get_db_block]
note "database $odb"

# Cells added after the grid (tree and repair buffers) can still have
# open supply pins at this stage. They are joined here, in memory, by the
# database's own connection rules, so that their current is counted.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  global_connect
  note "$open_supplies open supply pins joined to the rails in memory by global_connect"
}

# ------------------------------------------------------------------
# Power in BIST
# ------------------------------------------------------------------
# Cells: the BIST mode constraints, wires estimated from placement, TT,
# and the activity of 1,000 cycles of March C- in a zero-delay simulation
# of this netlist, which has no glitches.
set ::clock_tree_built [own_tree_built]
source constraints/plcr_bist.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
read_vcd -scope plcr_bist_activity_tb/dut $vcd
tee -variable annotation -quiet [list report_activity_annotation]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  miss "no activity read from $vcd"
  finish
}
note "activity of $annotated pins from $vcd, $unannotated pins without"

set power [sta::design_power [sta::cmd_scene]]
set cells_mw [expr {1e3 * ([lindex $power 3] - [lindex $power 19])}]

# SRAMs: the specification's estimate in place of their Liberty power.
set macros_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} {
    miss "no BIST power given for [$inst getName] ($master)"
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $master]}]
  set macros_mw [expr {$macros_mw + [dict get $macro_mw $master]}]
  incr macro_count
}
set expected_mw [expr {$cells_mw + $macros_mw}]
note [format "power %.1f mW: cells %.1f mW, %d SRAMs %.1f mW" $expected_mw $cells_mw $macro_count $macros_mw]

# ------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------
proc m7_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
      lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $straps]
}

foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    miss "$rail: no such net"
    continue
  }
  set straps [m7_straps $net]
  set source_file $own_work/$rail.sources.csv
  set handle [open $source_file w]
  set points 0
  set rail_v [expr {$rail eq "VDD" ? $supply_v : 0.0}]
  set index -1
  foreach strap $straps {
    if {[incr index] % [dict get $feed strap_step]} continue
    lassign $strap x0 y0 x1 y1
    for {set y [dict get $feed ${rail}_first_um]} {$y <= $y1} {set y [expr {$y + [dict get $feed pitch_um]}]} {
      if {$y < $y0} continue
      puts $handle [format "%.3f,%.3f,%.3f,%.2f" [expr {($x0 + $x1) / 2}] $y [expr {$x1 - $x0}] $rail_v]
      incr points
    }
  }
  close $handle
  if {$points == 0} {
    miss "$rail: no M7 strap to feed"
    continue
  }

  set_pdnsim_net_voltage -net $rail -voltage $rail_v
  set report ""
  catch {
    tee -variable report -quiet [list analyze_power_grid -net $rail -vsrc $source_file \
      -voltage_file $own_work/$rail.voltage.csv]
  }
  set report_file [open $own_work/$rail.psm.log w]
  puts $report_file $report
  close $report_file
  if {![regexp {Total power\s*:\s*(\S+)} $report -> total_w] || ![regexp {Worstcase IR drop\s*:\s*(\S+)} $report -> drop_v]} {
    miss "$rail: no result from analyze_power_grid, see $own_work/$rail.psm.log"
    continue
  }

  # The tool must have taken the SRAM powers given above.
  set total_mw [expr {1e3 * $total_w}]
  if {abs($total_mw - $expected_mw) > 0.01 * $expected_mw} {
    miss [format "tool: analyze_power_grid counted %.1f mW, not the %.1f mW given" $total_mw $expected_mw]
  }
  set drop_pct [expr {100.0 * $drop_v / $supply_v}]
  set text [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V (at most %.0f%%), %d feed points on %d M7 straps, %.1f mW" \
    $rail [expr {1e3 * $drop_v}] $drop_pct $supply_v $limit_pct $points [llength $straps] $total_mw]
  if {$drop_pct <= $limit_pct} {
    pass $text
  } else {
    miss $text
  }
}

finish
