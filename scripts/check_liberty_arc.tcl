# ------------------------------------------------------------------
# check_liberty_arc.tcl  Model clock-to-output against flat timing
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/check_liberty_arc.tcl
#   PLCR_ARC_CORNER  SS (default) or FF
#   PLCR_ARC_PORT    output port of the arc (default bist_done)
#   PLCR_LIB_SS, PLCR_LIB_FF
#                    model of the corner (default build/handoff/plcr_SS.lib
#                    and plcr_FF.lib)
#   PLCR_ODB         database of the model (default: 6_final of the flow)
#   PLCR_SPEF        parasitics (default build/handoff/plcr_CORNER.spef)
#   PLCR_SDC         resolved functional constraints with their derates
#                    (default build/handoff/plcr_func.sdc)
set own_check_key liberty_arc
source [file dirname [info script]]/own_check.tcl
source [file dirname [info script]]/handoff_session.tcl

proc setting {name fallback} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $fallback}]
}
set corner [setting PLCR_ARC_CORNER SS]
set port   [setting PLCR_ARC_PORT bist_done]
set model  [setting PLCR_LIB_$corner build/handoff/plcr_$corner.lib]
set odb    [own_database 6_final]
set spef   [setting PLCR_SPEF build/handoff/plcr_$corner.spef]
set sdc    [setting PLCR_SDC build/handoff/plcr_func.sdc]

# The model has no clock slew axis, so it leaves out the slower edge that
# the port's driving cell gives the clock root, 7 ps (1.4%) on bist_done
# at SS. A derate missing from the arc is 5% of it.
set tolerance 0.02

foreach {label file} [list model $model database $odb parasitics $spef constraints $sdc] {
  if {$file eq "" || ![file exists $file]} {
    miss "$corner: no $label [expr {$file eq "" ? "(6_final.odb)" : $file}]"
    finish
  }
}
note "$corner: model $model against $odb with $spef and $sdc"

# worst_arrivals PORT: the latest arrival at PORT, rise and fall, from
# the rising edge of clk
proc worst_arrivals {port} {
  set arrivals [dict create]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "clk"} continue
    dict set arrivals $edge [get_property [lindex [get_property $end points] end] arrival]
  }
  return $arrivals
}

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------
if {[catch {
  foreach file [handoff_liberty_files $corner] {
    read_liberty $file
  }
  read_db $odb
  handoff_read_spef $spef
  handoff_check_annotation
  read_sdc $sdc
} message]} {
  miss "$corner: flat timing not set up: $message"
  finish
}
set handle [open $sdc]
set text [regsub -all {\\\n} [read $handle] " "]
close $handle
set lines [split $text "\n"]
if {![llength [lsearch -all -regexp $lines {^\s*set_timing_derate\s}]]} {
  miss "$corner: $sdc has no set_timing_derate"
  finish
}
set flat [worst_arrivals $port]
if {[dict size $flat] != 2} {
  miss "$corner: no rising and falling path from clk to $port in flat timing"
  finish
}

# ------------------------------------------------------------------
# Model in a wrapper
# ------------------------------------------------------------------
# A fresh OpenSTA session reads the model under a top with every pin on
# a port of its own name, and takes the clocks, drivers and loads of the
# constraints. The output delay only gives the arc an endpoint.
set environment [lsearch -all -inline -regexp $lines \
  {^\s*(set_units|create_clock|set_propagated_clock|set_driving_cell|set_load)\s}]

set wrapper $own_work/plcr_wrapper_$corner.v
set script  $own_work/plcr_wrapper_$corner.tcl
set handle [open $script w]
puts $handle "suppress_msg 1212"
foreach file [handoff_liberty_files $corner] {
  puts $handle "read_liberty $file"
}
puts $handle [string map [list @MODEL@ $model @WRAPPER@ $wrapper] {
read_liberty @MODEL@
set cell [get_lib_cells -quiet */plcr]
if {[llength $cell] != 1} { error "no single cell plcr in @MODEL@" }

set names {}
set lines {}
set buses [dict create]
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  if {[$pin is_pwr_gnd] || [$pin is_bus]} continue
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    lappend names $name
    lappend lines "  $direction $name;"
  }
}
dict for {base bits} $buses {
  lappend names $base
  lappend lines "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
}
set handle [open @WRAPPER@ w]
puts $handle "module plcr_wrapper ([join $names {, }]);"
puts $handle [join $lines "\n"]
puts $handle "  plcr block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog @WRAPPER@
link_design plcr_wrapper
}]
puts $handle [join $environment "\n"]
puts $handle [string map [list @PORT@ $port] {
set_output_delay 0 -clock clk [get_ports @PORT@]
foreach edge {rise fall} {
  set ends [find_timing_paths -${edge}_to [get_ports @PORT@] -path_delay max]
  if {[llength $ends]} {
    puts "ARRIVAL $edge [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]"
  }
}
}]
close $handle

set status [catch {exec sta -no_init -no_splash -threads 3 -exit $script 2>@1} output]
set handle [open $own_work/plcr_wrapper_$corner.log w]
puts $handle $output
close $handle
set wrapped [dict create]
foreach line [split $output "\n"] {
  if {[regexp {^ARRIVAL (rise|fall) ([-0-9.eE+]+)$} $line -> edge value]} {
    dict set wrapped $edge $value
  }
}
if {$status || [dict size $wrapped] != 2} {
  miss "$corner: the model gives no rising and falling arc from clk to $port (see $own_work/plcr_wrapper_$corner.log)"
  finish
}

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
foreach edge {rise fall} {
  set difference [expr {[dict get $wrapped $edge] - [dict get $flat $edge]}]
  set limit [expr {$tolerance * [dict get $flat $edge]}]
  set text [format "%s: clk to %s %s, model %.1f ps, flat %.1f ps, difference %+.1f ps (limit %.1f ps, %.0f%%)" \
    $corner $port $edge [dict get $wrapped $edge] [dict get $flat $edge] $difference $limit [expr {100 * $tolerance}]]
  if {abs($difference) <= $limit} {
    pass $text
  } else {
    miss $text
  }
}

finish
