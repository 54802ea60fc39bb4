# ------------------------------------------------------------------
# port_skew.tcl  Clock arrival at the port registers, per interface
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/port_skew.tcl
#   PLCR_ODB        database with a clock tree (default: 6_final, else
#                   the latest of 5_route and 4_cts)
#   PLCR_UNCLOCKED  list of register patterns whose clock pins are first
#                   disconnected, in memory only (a bad input)
# Sign-off's clocks check judges the port registers against its own
# window. The specification sets no further limit, so the figures here
# are a record; the check fails only when it cannot measure them.
set own_check_key port_skew
source [file dirname [info script]]/own_check.tcl
set_thread_count 3

set odb [own_database 6_final 5_route 4_cts]
if {$odb eq "" || ![file exists $odb]} {
  miss "no database with a clock tree (6_final.odb, 5_route.odb or 4_cts.odb)"
  finish
}
foreach file [own_liberty SS] {
  read_liberty $file
}
read_db $odb
set block [ord::get_db_block]
note "database $odb"
if {![own_tree_built]} {
  miss "no clock tree in $odb"
  finish
}

# ------------------------------------------------------------------
# Bad input: unclocked port registers
# ------------------------------------------------------------------
if {[info exists ::env(PLCR_UNCLOCKED)] && $::env(PLCR_UNCLOCKED) ne ""} {
  set handle [open $::env(PLCR_UNCLOCKED)]
  set patterns {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} { lappend patterns $line }
  }
  close $handle
  set cut 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          $clock_pin disconnect
          incr cut
        }
        break
      }
    }
  }
  note "clock pins of $cut registers disconnected ($::env(PLCR_UNCLOCKED))"
}

set ::clock_tree_built 1
source constraints/plcr_func.sdc
set spef [own_parasitics $odb]
note "mode func, SS, parasitics [expr {$spef ne {} ? "extracted ($spef)" : {estimated from placement}}], clocks propagated"

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------
# name, direction, ports. Scan ports are timed in the shift mode only
# and are left out.
set interfaces {
  {upstream descriptors}    in  {us_desc_*}
  {downstream descriptors}  in  {ds_desc_*}
  {upstream decisions}      out {us_dec_*}
  {downstream decisions}    out {ds_dec_*}
  {slot reference}          out {slot_start}
  {upstream refunds}        in  {us_rfd_valid us_rfd_subscriber* us_rfd_length* us_rfd_bucket}
  {downstream refunds}      in  {ds_rfd_valid ds_rfd_subscriber* ds_rfd_length* ds_rfd_bucket}
  {refund ready}            out {us_rfd_ready ds_rfd_ready}
  {register port requests}  in  {reg_req reg_we reg_addr* reg_wdata*}
  {register port answers}   out {reg_ack reg_rdata*}
  {BIST start}              in  {bist_start}
  {BIST status}             out {bist_done bist_fail}
}

# Registers at the far end of every timed path from or to the ports.
proc port_registers {direction ports} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $ports -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set registers [dict create]
  foreach end $ends {
    set pin [get_property $end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set registers [get_full_name $cell] $cell
  }
  return $registers
}

set all_arrivals {}
set unclocked {}
foreach {name direction patterns} $interfaces {
  set ports [get_ports $patterns]
  set registers [port_registers $direction $ports]
  if {![dict size $registers]} {
    miss "$name: no clocked register on a timed path [expr {$direction eq {in} ? {from} : {to}}] $patterns"
    continue
  }
  set arrivals {}
  set missing 0
  dict for {register cell} $registers {
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set arrival ""
    if {[llength $clock_pin] == 1} {
      catch {set arrival [get_property $clock_pin arrival_max_rise]}
    }
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      incr missing
      lappend unclocked $register
      continue
    }
    lappend arrivals $arrival
  }
  if {$missing} {
    miss "$name: $missing of [dict size $registers] registers have no clock arrival"
  }
  if {![llength $arrivals]} continue
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {![string match {register port*} $name]} { lappend all_arrivals {*}$arrivals }
  pass [format "%-24s %4d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $name [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}
if {[llength $unclocked]} {
  note "unclocked: [join [lrange $unclocked 0 4] {, }]"
}

if {[llength $all_arrivals]} {
  set low [tcl::mathfunc::min {*}$all_arrivals]
  set high [tcl::mathfunc::max {*}$all_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  note [format "core clock port registers: %d, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    [llength $all_arrivals] $low $high $mean [expr {$high - $low}]]
}
note "figures are a record: the specification sets no own limit, sign-off's clocks check judges them"

finish
