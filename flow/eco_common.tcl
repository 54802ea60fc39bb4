# ------------------------------------------------------------------
# eco_common.tcl  Procedures shared by the two ECO sessions
# ------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
# The flow's 6_final.spef equals sign-off's SS.spef and FF.spef but for the
# date line (run 14). One older than the starting database belongs to an
# earlier layout and stops the ECO.
proc eco_spef_files {} {
  set files [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
  dict for {corner spef} $files {
    if {![file exists $spef]} {
      utl::error FLW 978 "eco: $spef is missing"
    }
    if {[file mtime $spef] < [file mtime $::env(ECO_START_ODB)]} {
      utl::error FLW 979 "eco: $spef is older than $::env(ECO_START_ODB)"
    }
  }
  return $files
}

# The estimate comes first, so that the nets that repair changes get
# wires; every other net takes the extraction of the routed database. It
# is made from placement, since repair_design cannot build a tree from the
# global route of one untouched net (RSZ-0074, run 14).
proc eco_parasitics {} {
  estimate_parasitics -placement
  dict for {corner spef} [eco_spef_files] { read_spef -corner $corner $spef }
}

# The routed database keeps the guides of every net, and the incremental
# global route starts from them, so only the nets that the session changes
# get new guides. (Run 14's ECO routed globally afresh first: every guide
# moved, and the detailed router reworked the whole layout, 961 and then
# 452 violations, until it stopped with DRT-1231.)
proc eco_global_route {} {
  if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  }
  global_route -start_incremental
}

# detailed_route can stop with DRT-1231 (a pin without an access point) on
# a pin of a net that the ECO did not change, once the cells around it have
# moved. The wires of the nets on the named pins are taken off and the
# router runs again, at most three times; each run's log lines name the
# pins.
proc eco_detailed_route {block log} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1} message]} {
      return [expr {$attempt - 1}]
    }
    if {![string match *DRT-1231* $message] || $attempt > 3} {
      error "eco: detailed_route stopped: $message"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set freed 0
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "eco: DRT-1231 names $pin, which is not in the database" }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      utl::warn FLW 966 "eco: wires of [$net getName] taken off for $pin, which had no access point"
      incr freed
    }
    if {$freed == 0} { error "eco: DRT-1231 again with no routed net left to free" }
  }
}

# setup at the slow corner, hold at both
proc mode_figures {} {
  set figures [dict create]
  foreach {name corner min_max} {setup slow max hold_slow slow min hold_fast fast min} {
    dict set figures $name [list [sta::worst_slack -corner $corner -$min_max] [sta::total_negative_slack -corner $corner -$min_max]]
  }
  return $figures
}

proc report_mode {label mode figures} {
  foreach name {setup hold_slow hold_fast} {
    lassign [dict get $figures $name] worst tns
    utl::info FLW 952 [format "eco %-6s %-5s %-9s WNS %8.1f ps  TNS %9.1f ps" $label $mode $name $worst $tns]
  }
}

# Running into the buffer cap (RSZ-0060) keeps what was done and is
# reported.
proc repair_within_cap {args} {
  if {[catch {repair_timing {*}$args} message]} {
    if {$message ne "RSZ-0060"} { error $message $::errorInfo }
    utl::warn FLW 954 "eco: repair_timing $args stopped at the buffer cap"
  }
}

# Hold may use the delay cells HB1xp67 to HB4xp67, which the platform's
# *xp* pattern bars with the weak cells.
proc repair_hold {} {
  set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  repair_within_cap -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
  set_dont_use $hold_cells
}

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------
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

proc changed_nets {block pins_before} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    lappend changed $name
  }
  return $changed
}

# Cells that the repair left alone are locked, so the legalizer moves only
# new and resized cells.
proc lock_unchanged {block masters_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc cell_changes {block masters_before} {
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
  return [list $added $resized $removed]
}
