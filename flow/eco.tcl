# ------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database, func and bist
# ------------------------------------------------------------------
# First of two sessions. The signoff SDC helper cannot move a port's
# reference-pin delay from reg_clk to clk, so shift runs in a session of its
# own (eco_shift.tcl), which also routes what both sessions changed.
set eco_start [clock seconds]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_common.tcl

read_db $::env(ECO_START_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Fillers go before the first estimate. Removed after it, they leave the
# estimator out of step with the database, and repair stops with EST-0104.
remove_fillers

# each net's pins as routed, for the routing session
set handle [open $::env(RESULTS_DIR)/6_0_eco_start.pins w]
puts $handle [net_pins $block]
close $handle

set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set pins_before [net_pins $block]

eco_global_route

# The flow's port buffering skips inputs under case analysis, so run 14's
# test_mode port drove 13 pins across 90 x 110 um itself (0.349 ns of slew
# at SS against 0.32). Every input port that drives more than one pin gets a
# buffer at its pin, globally routed before the parasitics are read.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] <= 1} continue
  # insert_buffer crashes in the legalizer here (dpl pointOffMacro), so
  # the buffer is made in the database and legalized with the rest
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_eco_buffer]
  set output [odb::dbNet_create $block ${name}_eco_buffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "eco: port buffer on $name, which drove [llength $iterms] pins"
}
set locked [lock_unchanged $block $masters_before]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

global_route -end_incremental
global_route -start_incremental
eco_parasitics

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
# func and bist share their clocks and port references, so one session
# can switch between their SDCs.
set ::clock_tree_built 1
set mode_ports [get_ports {test_mode scan_en bist_mode}]
set ::eco_mode ""

proc load_mode {mode} {
  if {$::eco_mode ne ""} { unset_case_analysis $::mode_ports }
  uplevel #0 [list source constraints/plcr_$mode.sdc]
  eco_parasitics
  set ::eco_mode $mode
}

set modes {func bist}
set before [dict create]
foreach mode $modes {
  load_mode $mode
  dict set before $mode [mode_figures]
  report_mode before $mode [dict get $before $mode]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
utl::info FLW 953 [format "eco: setup margin %s ps, hold margin %s ps, at most %s%% new buffers" \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_MAX_BUFFER_PERCENT)]

proc repair_mode {mode setup} {
  load_mode $mode
  if {$setup} {
    repair_within_cap -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
  }
  repair_hold
}

# Slew and capacitance first, with the mode pins free, since case
# analysis on test_mode hides its own net from the check. The margins are
# the flow's.
load_mode func
unset_case_analysis $mode_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_mode func 1
repair_mode bist 1
repair_mode func 1

# ------------------------------------------------------------------
# Placement and global route of the changes
# ------------------------------------------------------------------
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
utl::info FLW 957 "eco func/bist: $added cells added, $resized resized, $removed removed, [llength $changed] nets to route"

write_db $::env(RESULTS_DIR)/6_0_eco_func.odb

set summary [open $::env(REPORTS_DIR)/6_0_eco_func.rpt w]
puts $summary "ECO func and bist on [file tail $::env(ECO_START_ODB)], figures before repair from the extracted SPEF"
foreach mode $modes {
  foreach name {setup hold_slow hold_fast} {
    lassign [dict get $before $mode $name] worst tns
    puts $summary [format "%-6s %-10s WNS %8.1f ps  TNS %9.1f ps" $mode $name $worst $tns]
  }
}
puts $summary "cells added $added, resized $resized, removed $removed, nets changed [llength $changed]"
puts $summary [format "run time %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]
close $summary
