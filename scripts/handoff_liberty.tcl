# ------------------------------------------------------------------
# handoff_liberty.tcl  Timing model of plcr at one corner
# ------------------------------------------------------------------
# Usage: HANDOFF_CORNER=SS HANDOFF_ODB=6_final.odb HANDOFF_SPEF=plcr_SS.spef
#        HANDOFF_SDC=plcr_func.sdc HANDOFF_MODEL_SDC=model.sdc
#        HANDOFF_LIB=plcr_SS.lib openroad -exit scripts/handoff_liberty.tcl
# One corner per session: with both loaded, the fast model takes the
# slow clock-to-output and hides hold misses at the top.
source [file dirname [info script]]/handoff_session.tcl

set corner $::env(HANDOFF_CORNER)
set odb    $::env(HANDOFF_ODB)
set output $::env(HANDOFF_LIB)

foreach file [handoff_liberty_files $corner] {
  read_liberty $file
}
read_db $odb
handoff_read_spef $::env(HANDOFF_SPEF)
handoff_check_annotation

# ------------------------------------------------------------------
# Model constraints
# ------------------------------------------------------------------
# The functional constraints without input drivers and derates. The
# model tool adds the clock port's driving cell to every arc (25 ps),
# which a top that drives the port counts again. It also sets the
# derates aside while it times the block, and after a full timing update
# only the clock-to-output arcs keep part of them (bist_done at SS:
# 474.8 ps without, 486.8 ps after an update, 500.7 ps derated in flat
# timing). The models are written without derates, and the top derates
# the model.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set drivers [llength [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]]
set derates [llength [lsearch -all -regexp $lines {^\s*set_timing_derate\s}]]
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}]
if {!$drivers || !$derates || [lsearch -regexp $kept {set_driving_cell|set_timing_derate}] >= 0} {
  error "$::env(HANDOFF_SDC): set_driving_cell and set_timing_derate not found one to a line"
}
set handle [open $::env(HANDOFF_MODEL_SDC) w]
puts $handle "# [file tail $::env(HANDOFF_MODEL_SDC)]  [file tail $::env(HANDOFF_SDC)] without its $drivers input drivers and $derates derates, for the timing model"
puts -nonewline $handle [join $kept "\n"]
close $handle
read_sdc $::env(HANDOFF_MODEL_SDC)

write_timing_model -library_name plcr_$corner -cell_name plcr $output.raw

# ------------------------------------------------------------------
# Supplies, area and origin
# ------------------------------------------------------------------
# The model lists the supply ports as plain inputs. They become pg_pin
# groups at the corner's voltage, and the area becomes the outline's.
set handle [open $output.raw]
set text [read $handle]
close $handle

if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts]} { error "no nom_voltage in the model" }
set block [ord::get_db_block]
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $volts : 0}]
  append maps "  voltage_map ($name, $level);\n"
  set pg [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set count [regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg;\n    \}" text]
  if {$count != 1} { error "supply port $name appears $count times as a plain pin in the model" }
}
regsub {(nom_voltage\s*:\s*[0-9.]+\s*;\n)} $text "\\1$maps" text

set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [format %.3f [expr {[$die dx] * double([$die dy]) / ($microns * $microns)}]]
if {[regsub {(\n\s*area\s*:\s*)[0-9.]+} $text "\\1$area" text] != 1} { error "no cell area in the model" }

set origin "plcr at $corner in mode func, from $odb, [file tail $::env(HANDOFF_SPEF)] and [file tail $::env(HANDOFF_MODEL_SDC)], by scripts/handoff_liberty.tcl"
regsub {comment\s*:\s*"[^"]*"} $text "comment : \"$origin\"" text

set handle [open $output w]
puts -nonewline $handle $text
close $handle
file delete $output.raw
