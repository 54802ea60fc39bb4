# ------------------------------------------------------------------
# macro_slack.tcl  Setup slack at SRAM pins, functional mode, SS
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/macro_slack.tcl
#   PLCR_ODB   database (default: 6_final, else the latest flow stage)
#   PLCR_SPEF  slow-corner SPEF (default: sign-off's, if newer than the
#              database; else wires are estimated from placement)
#   PLCR_SDC   functional constraints (default constraints/plcr_func.sdc)
set own_check_key macro_slack
source [file dirname [info script]]/own_check.tcl

# The specification keeps 40 ps at every path between flops and SRAM
# pins. The SRAM timing views are abstract, so every figure here is an
# estimate.
set margin_ps 40.0
set_thread_count 3

set odb [own_database 6_final 5_route 4_cts 3_place]
if {$odb eq "" || ![file exists $odb]} {
  miss "no database (6_final.odb down to 3_place.odb)"
  finish
}
foreach file [own_liberty SS] {
  read_liberty $file
}
read_db $odb
set block [ord::get_db_block]
note "database $odb"

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------
# The port budgets of the SDC follow the built tree once there is one.
set tree_built [own_tree_built]
set ::clock_tree_built $tree_built
set sdc [expr {[info exists ::env(PLCR_SDC)] ? $::env(PLCR_SDC) : "constraints/plcr_func.sdc"}]
source $sdc

set spef [own_parasitics $odb]
if {$spef ne ""} {
  set parasitics "extracted ($spef)"
} else {
  set parasitics "estimated from placement (no sign-off SPEF newer than the database)"
}
note "mode func ($sdc), SS, parasitics $parasitics, clocks [expr {$tree_built ? {propagated} : {ideal (no tree yet)}}]"

# ------------------------------------------------------------------
# Paths at SRAM pins
# ------------------------------------------------------------------
set macros [get_cells -quiet -filter "ref_name =~ fakeram_* || ref_name =~ fakeregfile_*" *]
if {![llength $macros]} {
  miss "no SRAM in the database"
  finish
}
set read_pins  [get_pins -of_objects $macros -filter "direction == output"]
set write_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} { lappend write_pins $pin }
}
note "[llength $macros] SRAMs, [llength $read_pins] data outputs, [llength $write_pins] inputs"

proc worst {label args} {
  set ends [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    miss "$label: no timed path"
    return
  }
  set first [lindex $ends 0]
  set slack [expr {[$first slack] * 1e12}]
  set start [get_full_name [get_property $first startpoint]]
  set end [get_full_name [get_property $first endpoint]]
  # slack_max is in the Liberty's time unit, ps for ASAP7
  set short [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::margin_ps {*}$args]]
  set text [format "%s: worst setup slack %.1f ps, %s -> %s, %d endpoints under %.0f ps (estimate)" \
    $label $slack $start $end $short $::margin_ps]
  if {$slack >= $::margin_ps} {
    pass $text
  } else {
    miss $text
  }
}

worst "flop to SRAM input" -to $write_pins
worst "SRAM read data to flop" -through $read_pins

finish
