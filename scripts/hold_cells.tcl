# ------------------------------------------------------------------
# hold_cells.tcl  Hold cells of a database and the paths that they serve
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/hold_cells.tcl
#   PLCR_ODB        database to read
#   PLCR_HOLD_OUT   tab-separated output file
#   PLCR_HOLD_LIST  1: write only the names and masters of the hold cells
#                   (to tell which flow step added each, from the stage
#                   databases); otherwise also trace and time each cell
#   PLCR_MODE       func or shift: the sign-off SDC to read (default func)
#   PLCR_SPEF       extracted parasitics of the database (default: none,
#                   wires estimated from placement)
#   PLCR_CORNER     SS, TT or FF (default FF, where hold binds)
# A hold cell is an instance named hold*, the name that the flow's hold
# repair gives (repair_timing -hold, in every step that runs it). For each
# one the script writes what its output reaches through other hold cells
# (SI, D or other flop pins, SRAM pins, output ports, other logic), whether
# its input comes straight from a flop output, and the worst hold path
# through it in the mode read: start and end, slack, launch and capture
# clock arrival, clock-to-output of the launch cell, the library hold time
# and the delay of the hold cells on the path. scripts/hold_cells.py
# classes the rows and writes the table of runs/hold_cells.rst.
# A report, not a check: it stops on a missing input.
set own_check_key hold_cells
source [file dirname [info script]]/own_check.tcl
set_thread_count 3

foreach name {PLCR_ODB PLCR_HOLD_OUT} {
  if {![info exists ::env($name)]} { error "hold_cells: $name is not set" }
}
set odb $::env(PLCR_ODB)
if {![file exists $odb]} { error "hold_cells: no database $odb" }
set list_only [expr {[info exists ::env(PLCR_HOLD_LIST)] && $::env(PLCR_HOLD_LIST) eq "1"}]
set mode [expr {[info exists ::env(PLCR_MODE)] ? $::env(PLCR_MODE) : "func"}]
set corner [expr {[info exists ::env(PLCR_CORNER)] ? $::env(PLCR_CORNER) : "FF"}]
if {$mode ni {func shift}} { error "hold_cells: PLCR_MODE must be func or shift, not $mode" }

if {!$list_only} {
  foreach file [own_liberty $corner] { read_liberty $file }
}
read_db $odb
set block [ord::get_db_block]
set out [open $::env(PLCR_HOLD_OUT) w]

set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend hold_cells $inst }
}

proc area_of {inst} {
  set master [$inst getMaster]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [format %.4f [expr {[$master getWidth] * double([$master getHeight]) / ($microns * $microns)}]]
}

if {$list_only} {
  puts $out "name\tmaster\tarea"
  foreach inst $hold_cells {
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[area_of $inst]"
  }
  close $out
  puts "hold_cells: [llength $hold_cells] hold cells of $odb listed in $::env(PLCR_HOLD_OUT)"
  exit 0
}

if {![own_tree_built]} { error "hold_cells: no clock tree in $odb" }
set parasitics [own_mode_timing $mode]
puts "hold_cells: $odb, corner $corner, mode $mode, parasitics $parasitics, [llength $hold_cells] hold cells"

# ------------------------------------------------------------------
# What each hold cell reaches through other hold cells
# ------------------------------------------------------------------
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return sram }
  if {[string match hold* [$inst getName]]} { return hold }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    if {$pin in {SI D SE}} { return $pin }
    return flop_$pin
  }
  return logic
}

proc reached {inst} {
  set kinds [dict create]
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { dict incr kinds port }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set kind [pin_kind $load]
        if {$kind eq "hold"} {
          set next [$load getInst]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        } else {
          dict incr kinds $kind
        }
      }
    }
  }
  return $kinds
}

proc input_source {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return port }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[string match hold* [$source getName]]} { return hold }
      if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} { return flop }
      if {[[$source getMaster] isBlock]} { return sram }
      return logic
    }
  }
  return none
}

# ------------------------------------------------------------------
# Worst hold path through each cell
# ------------------------------------------------------------------
proc hold_delay_on {points} {
  set total 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    if {$previous ne "" && [llength $cell] && [string match hold* [get_full_name $cell]] \
          && [get_property $pin direction] eq "output"} {
      set total [expr {$total + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $total
}

proc fmt {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { return "" }
  return [format %.2f $value]
}

puts $out [join {name master area drives reaches input_from start end end_pin slack launch_clock capture_clock clock_to_q library_hold hold_delay} "\t"]
set untimed 0
foreach inst $hold_cells {
  set name [$inst getName]
  set kinds [reached $inst]
  set reach [join [lmap kind [lsort [dict keys $kinds]] { format %s:%d $kind [dict get $kinds $kind] }] ,]
  set direct [dict create]
  set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { dict incr direct port }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { dict incr direct [pin_kind $load] }
    }
  }
  set drives [join [lmap kind [lsort [dict keys $direct]] { format %s:%d $kind [dict get $direct $kind] }] ,]
  set row [list $name [[$inst getMaster] getName] [area_of $inst] $drives $reach [input_source $inst]]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    incr untimed
    lappend row "" "" "" "" "" "" "" "" ""
  } else {
    set path [lindex $paths 0]
    set points [get_property $path points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property $path endpoint]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name $end_pin]
    set end_name [expr {[get_property $end_pin is_port] ? "port" : [get_property $end_pin lib_pin_name]}]
    # the path's points begin at the launch pin's output; the launch clock
    # arrival follows from the capture arrival and the skew
    set capture_clock [sta::time_sta_ui [$path target_clk_delay]]
    set launch_clock ""
    set clock_to_q ""
    if {![get_property $start_pin is_port]} {
      set launch_clock [expr {$capture_clock + [sta::time_sta_ui [$path clk_skew]]}]
      set clock_to_q [expr {[get_property [lindex $points 0] arrival] - $launch_clock}]
    }
    # the path-end methods give seconds, the properties user units (ps)
    lappend row $start $end $end_name [fmt [sta::time_sta_ui [$path slack]]] [fmt $launch_clock] \
      [fmt $capture_clock] [fmt $clock_to_q] [fmt [sta::time_sta_ui [$path margin]]] [fmt [hold_delay_on $points]]
  }
  puts $out [join $row "\t"]
}
close $out
puts "hold_cells: [llength $hold_cells] hold cells traced, $untimed with no timed hold path in $mode, in $::env(PLCR_HOLD_OUT)"
