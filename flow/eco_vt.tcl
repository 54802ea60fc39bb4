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

# ------------------------------------------------------------------
# Setup margin by the same swaps
# ------------------------------------------------------------------
# Paths under ECO_VT_SETUP ps of setup slack at the slow corner give, one
# cell a path and round, their slowest combinational LVT or RVT cell its
# SLVT twin, until none is under or no cell is left. Flops, clock cells and
# the hold repairs' cells keep their flavour: a faster flop output would
# also shorten its scan link, which this mode does not time, and a hold
# cell is there for its delay. A cell whose worst hold path at the fast
# corner keeps less than ECO_VT_HOLD_GUARD ps is left as well, since the
# swap takes a few ps from every path through it.
proc setup_cell {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match hold* $name] || [string match clk* $name] || [string match delaybuf* $name]} { return "" }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} { return "" }
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin] || [llength [get_lib_cells */$twin]] == 0} { return "" }
  return [list $cell $name $master $twin]
}

proc hold_through {pin} {
  set paths [find_timing_paths -path_delay min -through $pin -corner fast -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

set setup_target $::env(ECO_VT_SETUP)
set hold_guard $::env(ECO_VT_HOLD_GUARD)
set setup_swapped {}
set refused {}
for {set round 1} {$round <= 40} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} break
  # choose from the paths first, then swap: a swap invalidates the paths
  set choices {}
  foreach path $paths {
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set delay [expr {$arrival - $previous}]
        set candidate [setup_cell $pin]
        if {$candidate ne "" && [lindex $candidate 1] ni $refused && $delay > $best_delay} {
          set best [list [get_full_name $pin] {*}[lrange $candidate 1 end]]
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      lappend choices [list {*}$best [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  set moved 0
  foreach choice $choices {
    lassign $choice pin_name name master twin slack endpoint
    if {$name in $refused} continue
    lappend refused $name
    incr moved
    if {[hold_through [get_pins $pin_name]] < $hold_guard} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    lappend setup_swapped $name
    utl::info FLW 996 [format "eco_vt %s: %s %s -> %s for setup (%.1f ps at %s)" $mode $name $master $twin $slack $endpoint]
  }
  if {!$moved} break
}
set setup_left [llength [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1]]
set after [figures]

set summary [open $::env(REPORTS_DIR)/6_0_eco_vt_${mode}.rpt w]
puts $summary "eco_vt $mode: extracted SPEF of the routed database, slow and fast corners"
puts $summary [format "pins within %s%% of the 320 ps limit %d, drivers swapped to SLVT %d, pins over 320 ps after %d" \
  $::env(ECO_VT_MARGIN) [llength $pins] [llength $swapped] [llength $left]]
puts $summary [format "setup: cells swapped to SLVT %d, endpoints under %s ps after %d" \
  [llength $setup_swapped] $setup_target $setup_left]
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
if {[dict get $after hold_fast] < [dict get $before hold_fast] && [dict get $after hold_fast] < $hold_guard} {
  utl::error FLW 997 [format "eco_vt %s: hold at the fast corner falls to %.1f ps after the swaps" $mode [dict get $after hold_fast]]
}
if {$setup_left} {
  utl::warn FLW 998 "eco_vt $mode: $setup_left endpoints stay under $setup_target ps of setup slack"
}
write_db $::env(ECO_VT_OUT)
