# ------------------------------------------------------------------
# handoff_sdc.tcl  Resolved mode constraints for integration
# ------------------------------------------------------------------
# Usage: HANDOFF_MODE=func HANDOFF_ODB=6_final.odb HANDOFF_SDC=plcr_func.sdc
#        HANDOFF_SPEFS="SS plcr_SS.spef FF plcr_FF.spef" openroad -exit scripts/handoff_sdc.tcl
# The port budgets count from the register nearest the mean clock
# arrival. Both corners are loaded here, so that the register chosen is
# right at SS and at FF.
source [file dirname [info script]]/handoff_session.tcl

set mode   $::env(HANDOFF_MODE)
set odb    $::env(HANDOFF_ODB)
set output $::env(HANDOFF_SDC)
set spefs  $::env(HANDOFF_SPEFS)
set corners [dict keys $spefs]

define_corners {*}$corners
foreach corner $corners {
  foreach file [handoff_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $odb
foreach corner $corners {
  handoff_read_spef [dict get $spefs $corner] -corner $corner
}
handoff_check_annotation

set ::clock_tree_built 1
source constraints/plcr_$mode.sdc
write_sdc -no_timestamp $output.body

# ------------------------------------------------------------------
# Header and units
# ------------------------------------------------------------------
set handle [open $output.body]
set body [read $handle]
close $handle

# Library-cell derates are written in hash order, one set for each loaded
# corner, so each run of them is sorted to keep the view the same between
# sessions on one database.
set lines {}
set derates {}
foreach line [split $body \n] {
  if {[string match {set_timing_derate *get_lib_cells*} $line]} {
    lappend derates $line
    continue
  }
  lappend lines {*}[lsort $derates] $line
  set derates {}
}
set body [join [concat $lines [lsort $derates]] \n]
if {[regexp {(at_mean_arrival|mean_clock_arrival|source )} $body -> word]} {
  error "the written constraints still hold '$word'"
}

set handle [open $output w]
puts $handle "# [file tail $output]  Constraints of plcr in mode $mode, resolved for integration"
puts $handle "# Written by scripts/handoff_sdc.tcl from constraints/plcr_$mode.sdc on $odb"
puts $handle "# with [join [dict values $spefs] { and }]. Time in ps, capacitance in fF."
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $body
close $handle
file delete $output.body
