# ------------------------------------------------------------------
# handoff_lef.tcl  Abstract of plcr for chip integration
# ------------------------------------------------------------------
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_LEF=plcr.lef
#        openroad -exit scripts/handoff_lef.tcl
# The block owns M1 to M7, so every layer that holds its shapes is
# covered whole. Pins stay open on their own layers, and the supply
# pins are the M7 straps.
# The first line names the generator and the database, relative to the
# project when the make gives relative paths.
read_db $::env(HANDOFF_ODB)
set output $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $output.raw
set handle [open $output.raw]
set text [read $handle]
close $handle
set handle [open $output w]
puts $handle "# plcr abstract, written by scripts/handoff_lef.tcl (write_abstract_lef) from $::env(HANDOFF_ODB)"
puts -nonewline $handle $text
close $handle
file delete $output.raw
