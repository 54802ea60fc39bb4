# ------------------------------------------------------------------
# own_check.tcl  Result lines and open items of own checks
# ------------------------------------------------------------------
# Sourced by the OpenROAD checks after setting own_check_key. A check
# listed in signoff/pending (or PLCR_PENDING) under its key reports its
# misses as OPEN.

set own_counts [dict create PASS 0 OPEN 0 MISS 0]
set own_reason ""
set own_listed 0
set own_pending [expr {[info exists ::env(PLCR_PENDING)] ? $::env(PLCR_PENDING) : "signoff/pending"}]
if {[file exists $own_pending]} {
  set handle [open $own_pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+(.*)$} $line -> key reason] && $key eq $own_check_key} {
      set own_listed 1
      set own_reason [string trim $reason]
    }
  }
  close $handle
}
set own_work build/own_checks/$own_check_key
file mkdir $own_work

proc own_line {verdict text} {
  dict incr ::own_counts $verdict
  puts [format "%s  %-12s %s" $verdict $::own_check_key $text]
}

proc pass {text} {
  own_line PASS $text
}

proc miss {text} {
  if {$::own_listed} {
    own_line OPEN "$text (pending: $::own_reason)"
  } else {
    own_line MISS $text
  }
}

proc note {text} {
  puts [format "NOTE  %-12s %s" $::own_check_key $text]
}

proc finish {} {
  if {$::own_listed && [dict get $::own_counts OPEN] == 0} {
    own_line MISS "listed in signoff/pending but nothing fails under it"
  }
  puts [format "%s: %d passed, %d open, %d failed" $::own_check_key \
    [dict get $::own_counts PASS] [dict get $::own_counts OPEN] [dict get $::own_counts MISS]]
  exit [expr {[dict get $::own_counts MISS] > 0}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------
# Database and Liberty
# ------------------------------------------------------------------
# own_database FALLBACK... picks PLCR_ODB if given, else the first of the
# final results (PLCR_RESULTS, else base) that exists.
proc own_database {args} {
  if {[info exists ::env(PLCR_ODB)] && $::env(PLCR_ODB) ne ""} {
    return $::env(PLCR_ODB)
  }
  set results [expr {[info exists ::env(PLCR_RESULTS)] ? $::env(PLCR_RESULTS) : "build/flow/results/asap7/plcr/base"}]
  foreach stage $args {
    if {[file exists $results/$stage.odb]} { return $results/$stage.odb }
  }
  return ""
}

# Kit Liberty of one corner (SS, TT or FF) for every flavour, and the SRAMs.
proc own_liberty {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      if {[llength $found]} { lappend files [lindex $found 0] }
    }
  }
  foreach name {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    lappend files $directory/$name.lib
  }
  return $files
}

# ------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------
# A built tree shows as the flow's clkbuf_* instances.
proc own_tree_built {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { return 1 }
  }
  return 0
}

# Reads sign-off's slow-corner SPEF (PLCR_SPEF, else the one under
# build/signoff/full if newer than the database), or else estimates the
# wires from placement. It follows the SDC, because a load set after the
# SPEF is timed wrongly. Returns the SPEF read, or an empty string.
proc own_parasitics {odb} {
  set spef ""
  if {[info exists ::env(PLCR_SPEF)]} {
    set spef $::env(PLCR_SPEF)
  } else {
    foreach candidate [glob -nocomplain build/signoff/full/parasitics/*.spef] {
      if {[regexp -nocase {ss|slow|max} [file tail $candidate]] && [file mtime $candidate] >= [file mtime $odb]} {
        set spef $candidate
      }
    }
  }
  if {$spef ne ""} {
    # the hierarchy divider of the SPEF, so that flat names with dots match
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  return $spef
}

# ------------------------------------------------------------------
# One sign-off mode on a database with a tree
# ------------------------------------------------------------------
# Reads constraints/plcr_MODE.sdc, and PLCR_SPEF if set, else the flow's
# placement estimate. In shift the ICG SE pins are held at 0, as sign-off
# and the flow's shift step time them: OpenSTA passes no clock edge through
# an ICG whose SE is held at 1. Returns what the wires came from.
proc own_mode_timing {mode} {
  set ::clock_tree_built 1
  uplevel #0 [list source constraints/plcr_$mode.sdc]
  if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  }
  if {[info exists ::env(PLCR_SPEF)] && $::env(PLCR_SPEF) ne ""} {
    if {![file exists $::env(PLCR_SPEF)]} { error "$::own_check_key: no SPEF $::env(PLCR_SPEF)" }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PLCR_SPEF)] 1]
    read_spef $::env(PLCR_SPEF)
    return [file tail $::env(PLCR_SPEF)]
  }
  if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
  uplevel #0 {source flow/set_rc.tcl}
  # the estimate in set_rc.tcl does not stick before the first timing update
  estimate_parasitics -placement
  return "placement estimate"
}
