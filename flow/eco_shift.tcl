# ------------------------------------------------------------------
# eco_shift.tcl  Shift-mode hold ECO and routing of every change
# ------------------------------------------------------------------
set eco_start [clock seconds]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_common.tcl

read_db $::env(RESULTS_DIR)/6_0_eco_func.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

eco_global_route
eco_parasitics

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# test_mode does in shift, so the SE pins are held at 0: the gates' clock
# delay is the same, and the registers behind them stay timed.
set ::clock_tree_built 1
source constraints/plcr_shift.sdc
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
eco_parasitics

set before [mode_figures]
report_mode before shift $before

# ------------------------------------------------------------------
# Repair and placement
# ------------------------------------------------------------------
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set pins_before [net_pins $block]
repair_hold

set locked [lock_unchanged $block $masters_before]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set changed [changed_nets $block $pins_before]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lassign [cell_changes $block $masters_before] added resized removed
utl::info FLW 980 "eco shift: $added cells added, $resized resized, $removed removed, [llength $changed] nets changed"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Every net that either session changed has lost its wires and has new
# guides. The router keeps the wires of all other nets, so the rest of
# the layout stays as sign-off saw it.
set handle [open $::env(RESULTS_DIR)/6_0_eco_start.pins]
set start_pins [read $handle]
close $handle
set to_route [changed_nets $block $start_pins]
set unrouted 0
foreach name $to_route {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
utl::info FLW 955 "eco: [llength $to_route] nets differ from the routed database, $unrouted to route"

set route_start [clock seconds]
set route_retries [eco_detailed_route $block $::env(LOG_DIR)/6_0_eco_shift.log]
set route_drc [drt::detailed_route_num_drvs]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# ASAP7 has no antenna rules, so check_antennas should find nothing. A
# round would add diodes and route their nets again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  incr antenna_rounds
  global_route -start_incremental
  repair_antennas
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  set route_drc [drt::detailed_route_num_drvs]
}
set antenna_nets [check_antennas]
if {![design_is_routed -verbose]} {
  utl::error FLW 960 "eco: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The flow's constraints go with the database, as for base.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_START_ODB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------
# Shift figures after the ECO
# ------------------------------------------------------------------
# The routed result is extracted with the platform's rules; sign-off then
# judges every mode on its own extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extracted $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $extracted
file delete $::env(DESIGN_NAME).totCap
read_spef -corner slow $extracted
read_spef -corner fast $extracted
set after [mode_figures]

set summary [open $::env(REPORTS_DIR)/6_0_eco_shift.rpt w]
puts $summary "ECO shift and routing: before from the extracted SPEF of the routed database, after from a new extraction"
foreach name {setup hold_slow hold_fast} {
  lassign [dict get $before $name] worst_before tns_before
  lassign [dict get $after $name] worst_after tns_after
  puts $summary [format "shift  %-10s WNS %8.1f -> %8.1f ps  TNS %9.1f -> %9.1f ps" $name $worst_before $worst_after $tns_before $tns_after]
}
puts $summary "cells added $added, resized $resized, removed $removed"
puts $summary "nets differing from the routed database [llength $to_route], routed again $unrouted"
puts $summary [format "router violations %d after %.1f min and %d restarts on DRT-1231, antenna rounds %d, nets breaking antenna rules %d" $route_drc $route_minutes $route_retries $antenna_rounds $antenna_nets]
puts $summary [format "run time %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]
close $summary
foreach line [split [string trim [exec cat $::env(REPORTS_DIR)/6_0_eco_shift.rpt]] "\n"] {
  utl::info FLW 961 $line
}
