# ------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Fillers go before the first estimate. Removed after it, they leave the
# estimator out of step with the database, and repair stops with EST-0104.
remove_fillers

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------
# Sign-off writes one SPEF a corner, named for the Liberty corner. A SPEF
# older than the database belongs to an earlier layout and is not read.
set spef_files [dict create slow $::env(ECO_PARASITICS)/SS.spef fast $::env(ECO_PARASITICS)/FF.spef]
set parasitics spef
dict for {corner spef} $spef_files {
  if {![file exists $spef]} {
    set parasitics estimate
    utl::warn FLW 950 "eco: $spef is missing"
  } elseif {[file mtime $spef] < [file mtime $::env(ECO_START_ODB)]} {
    set parasitics estimate
    utl::warn FLW 951 "eco: $spef is older than $::env(ECO_START_ODB)"
  }
}
if {$parasitics eq "estimate"} {
  utl::warn FLW 952 "eco: no sign-off parasitics, so the figures before repair are estimates from global route"
}
if {![grt::have_routes]} { global_route }

# The estimate comes first even under a SPEF, because the resizer then
# estimates the nets that it changes from global route. Without it, they
# get wire load models (EST-0027), that is no wire at all.
proc load_parasitics {parasitics spef_files} {
  estimate_parasitics -global_routing
  if {$parasitics eq "spef"} {
    dict for {corner spef} $spef_files { read_spef -corner $corner $spef }
  }
}

# The SDC places the port budgets on the mean clock arrival, which needs
# the parasitics, and the loads it sets are only timed right once the
# parasitics are read again.
load_parasitics $parasitics $spef_files
set ::clock_tree_built 1
source $::env(PLCR_SDC)

# bist_mode and scan_en are held by case analysis in every sign-off mode,
# and the flow stops timing their own paths after the clock tree.
set_false_path -from [get_ports {bist_mode scan_en}]
load_parasitics $parasitics $spef_files

utl::info FLW 953 "eco: the flow constraints hold test_mode at 0, so no shift-mode path is timed here: the register port and the reset pins on clk, the crossings and synchronizer first stages that shift clocks from clk on both sides, and the gated registers that test_mode opens"
utl::info FLW 954 "eco: bist_mode and scan_en stay free, so the func and bist paths are a superset here, but each mode's port reference register is chosen with both corners loaded, where sign-off loads one"

proc report_figures {label} {
  set setup_worst [sta::worst_slack -corner slow -max]
  set setup_tns   [sta::total_negative_slack -corner slow -max]
  set hold_worst  [sta::worst_slack -corner fast -min]
  set hold_tns    [sta::total_negative_slack -corner fast -min]
  utl::info FLW 955 [format "eco %-24s setup (slow) worst %8.1f ps  TNS %9.1f ps  %5d endpoints failing" \
    $label $setup_worst $setup_tns [sta::endpoint_violation_count max]]
  utl::info FLW 956 [format "eco %-24s hold (fast)  worst %8.1f ps  TNS %9.1f ps  %5d endpoints failing" \
    $label $hold_worst $hold_tns [sta::endpoint_violation_count min]]
}

report_figures "before ($parasitics):"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Each net's pins with their cells' masters and places, to find the nets
# that the repair and the legalizer change
proc net_pins {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set pins_before [net_pins $block]
global_route -start_incremental

# Repair stops at the endpoints within the margin, and the buffer cap
# bounds the new cells. Running into the cap (RSZ-0060) keeps what was
# done and is reported.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set buffer_cap   $::env(ECO_MAX_BUFFER_PERCENT)
utl::info FLW 957 [format "eco: setup margin %s ps, hold margin %s ps, at most %s%% new buffers (%d cells)" \
  $setup_margin $hold_margin $buffer_cap [expr {int([dict size $masters_before] * $buffer_cap / 100.0)}]]

proc repair_within_cap {args} {
  if {[catch {repair_timing {*}$args} message]} {
    if {$message ne "RSZ-0060"} { error $message $::errorInfo }
    utl::warn FLW 958 "eco: repair_timing $args stopped at the buffer cap"
  }
}

repair_within_cap -setup -setup_margin $setup_margin -max_buffer_percent $buffer_cap -verbose

set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_within_cap -hold -hold_margin $hold_margin -max_buffer_percent $buffer_cap -verbose
set_dont_use $hold_cells

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# Cells that the repair left alone are locked, so the legalizer moves only
# new and resized cells.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# The detailed router keeps any wire it finds, so each net whose pins
# changed or moved loses its wire and is routed again.
set changed 0
set unwired 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 959 "eco: $added cells added, $resized resized, $removed removed, $changed nets changed, $unwired of them lose their wires"
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed -verbose]} {
  utl::error FLW 960 "eco: nets are left unrouted"
}
set route_drc [detailed_route_num_drvs]
set diodes [expr {[llength [$block getInsts]] - [dict size $masters_before] + $removed - $added}]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------
# Figures after the ECO
# ------------------------------------------------------------------
# The routed result is extracted with the platform's rules, as sign-off
# extracts it, and read for each corner as before repair.
if {$parasitics eq "estimate"} {
  load_parasitics estimate {}
  report_figures "after (estimate):"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extracted $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $extracted
file delete $::env(DESIGN_NAME).totCap
load_parasitics spef [dict create slow $extracted fast $extracted]
report_figures "after (extracted):"
utl::info FLW 961 "eco: $added cells added by repair and $diodes antenna diodes, $route_drc violations left by detailed route after $antenna_rounds antenna rounds"
