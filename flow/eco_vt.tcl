# ------------------------------------------------------------------
# eco_vt.tcl  Slew repair on the routed database by threshold swaps
# ------------------------------------------------------------------
# One session a mode (ECO_VT_MODE: func, bist, shift), run in that order,
# each on the database that the one before wrote. The session reads the
# routed database with its extracted SPEF at both corners, finds every pin
# within ECO_VT_MARGIN percent of its slew limit, and gives the cell that
# drives it the SLVT cell of the same function and size. ASAP7's threshold
# flavours share their footprint and pin shapes, so no wire moves and the
# extraction stays valid. A swapped driver is faster, so setup and hold
# at both corners are read again after the swaps. A pin whose driver has
# no faster twin, a pin still over its limit, or a setup or hold figure
# that the swaps take below zero stops the stage.
#
# A repair that adds cells has to route again, and the detailed router
# then reworks the whole layout (the ECO stage of flow/eco.tcl,
# runs/README.rst 3.23 and 3.26), so the pins that a swap can mend are
# mended this way.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(ECO_VT_MODE)
read_db $::env(ECO_VT_IN)
set ::clock_tree_built 1
source constraints/plcr_${mode}.sdc
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_VT_SPEF) }

proc figures {} {
  set result {}
  foreach {name corner min_max} {setup slow max hold_slow slow min hold_fast fast min} {
    lappend result $name [sta::worst_slack -corner $corner -$min_max]
  }
  return $result
}

# Every ASAP7 pin has a Liberty limit of 320 ps (the SDC is in ps). A design
# limit below it makes report_check_types list the pins within the margin.
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name]} {
      if {$name ni $pins} { lappend pins $name }
    }
  }
  return $pins
}

proc find_pin {name} {
  if {![catch {get_pins $name} pin] && [llength $pin] == 1} { return $pin }
  set escaped [string map {[ \\[ ] \\]} $name]
  if {![catch {get_pins $escaped} pin] && [llength $pin] == 1} { return $pin }
  utl::error FLW 971 "eco_vt: pin $name from the slew report is not in the design"
}

set limit [expr {320.0 * (1.0 - $::env(ECO_VT_MARGIN) / 100.0)}]
set before [figures]
set pins [slew_pins $limit]
utl::info FLW 970 [format "eco_vt %s: %d pins over %.1f ps" $mode [llength $pins] $limit]

set swapped {}
foreach name $pins {
  set pin [find_pin $name]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    utl::error FLW 972 "eco_vt: $name is driven by a port or by [llength $driver] pins, which no swap mends"
  }
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  if {$cell_name in $swapped} continue
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin] || [llength [get_lib_cells */$twin]] == 0} {
    utl::error FLW 973 "eco_vt: $name is driven by $cell_name ($master), which has no faster twin"
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  lappend swapped $cell_name
  utl::info FLW 974 [format "eco_vt %s: %s %s -> %s for %s" $mode $cell_name $master $twin $name]
}

set_max_transition 320 [current_design]
set left [slew_pins 320]
set after [figures]

set summary [open $::env(REPORTS_DIR)/6_0_eco_vt_${mode}.rpt w]
puts $summary "eco_vt $mode: extracted SPEF of the routed database, slow and fast corners"
puts $summary [format "pins within %s%% of the 320 ps limit %d, drivers swapped to SLVT %d, pins over 320 ps after %d" \
  $::env(ECO_VT_MARGIN) [llength $pins] [llength $swapped] [llength $left]]
foreach {name value} $before {
  puts $summary [format "%-10s WNS %8.1f -> %8.1f ps" $name $value [dict get $after $name]]
}
close $summary
foreach line [split [string trim [exec cat $::env(REPORTS_DIR)/6_0_eco_vt_${mode}.rpt]] "\n"] {
  utl::info FLW 975 $line
}

if {[llength $left]} {
  utl::error FLW 976 "eco_vt $mode: [llength $left] pins still over their slew limit: [lrange $left 0 4]"
}
foreach {name value} $after {
  if {$value < 0 && $value < [dict get $before $name]} {
    utl::error FLW 977 [format "eco_vt %s: %s reads %.1f ps after the swaps" $mode $name $value]
  }
}
write_db $::env(ECO_VT_OUT)
