# ------------------------------------------------------------------
# slvt_share.tcl  SLVT share of the standard cells
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/slvt_share.tcl
#   PLCR_ODB   database (default: 6_final, else 3_place of the flow)
#   PLCR_SWAP  list of master patterns whose LVT cells are first swapped
#              to SLVT, in memory only (a bad input from tests/cases)
set own_check_key slvt_share
source [file dirname [info script]]/own_check.tcl

set limit_pct 28.0

set odb [own_database 6_final 3_place]
if {$odb eq "" || ![file exists $odb]} {
  miss "no database to count (6_final.odb or 3_place.odb)"
  finish
}
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]
note "database $odb"

# ------------------------------------------------------------------
# Bad input: LVT to SLVT swap
# ------------------------------------------------------------------
if {[info exists ::env(PLCR_SWAP)] && $::env(PLCR_SWAP) ne ""} {
  set handle [open $::env(PLCR_SWAP)]
  set patterns {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} { lappend patterns {*}$line }
  }
  close $handle
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_L$} $master -> base]} continue
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
        if {$faster ne "NULL" && [$inst swapMaster $faster]} { incr swapped }
        break
      }
    }
  }
  note "swapped $swapped LVT cells to SLVT ([join $patterns { }]) from $::env(PLCR_SWAP)"
}

# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------
# Taps, end caps, fill and decap are physical only and not counted, nor
# are the SRAMs.
set counts [dict create R 0 L 0 SL 0]
set areas  [dict create R 0.0 L 0.0 SL 0.0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend other $name
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $other]} {
  miss "cells of no ASAP7 flavour: [join [lrange [lsort -unique $other] 0 4] {, }]"
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  miss "no standard cells in $odb"
  finish
}
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
set share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
note [format "cells %d: LVT %d, SLVT %d, RVT %d; SLVT area %.1f%% of %.0f um2" \
  $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] $area_share $total_area]

set text [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" [dict get $counts SL] $total $share $limit_pct]
if {$share <= $limit_pct} {
  pass $text
} else {
  miss $text
}

finish
