# ------------------------------------------------------------------
# clock_groups.tcl  Clock insertion delay and spread per register group
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/clock_groups.tcl
#   PLCR_ODB     database with a clock tree (default: 6_final, else 5_route, 4_cts)
#   PLCR_SPEF    extracted parasitics of that database (default: sign-off's
#                SS SPEF when newer than the database, else estimated)
#   PLCR_CORNER  SS, TT or FF (default SS)
# A report, not a check: it stops on a missing input.
set own_check_key clock_groups
source [file dirname [info script]]/own_check.tcl
set_thread_count 3

set corner [expr {[info exists ::env(PLCR_CORNER)] ? $::env(PLCR_CORNER) : "SS"}]
set odb [own_database 6_final 5_route 4_cts]
if {$odb eq "" || ![file exists $odb]} {
  error "clock_groups: no database with a clock tree"
}
foreach file [own_liberty $corner] {
  read_liberty $file
}
read_db $odb
set block [ord::get_db_block]
if {![own_tree_built]} {
  error "clock_groups: no clock tree in $odb"
}
set ::clock_tree_built 1
source constraints/plcr_func.sdc
set spef [own_parasitics $odb]
puts [format "database %s, corner %s, parasitics %s, mode func" $odb $corner \
  [expr {$spef ne {} ? $spef : {estimated from placement}}]]

# ------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------
# root port, first clock gate on the way up, buffer levels and delay buffers
proc clock_path {net} {
  set gate ""
  set levels 0
  set delays 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list [$net getName] $gate $levels $delays] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      incr levels
      if {[string match delaybuf_* [$inst getName]]} { incr delays }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gate $levels $delays]
    }
  }
}

proc registers_on_ports {} {
  set core_ports [get_ports {us_desc_* ds_desc_* us_rfd_* ds_rfd_* us_dec_* ds_dec_* slot_start bist_start bist_done bist_fail}]
  set found [dict create]
  foreach side {-from -to} field {endpoint startpoint} {
    foreach path [find_timing_paths $side $core_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path $field]
      if {[get_property $pin is_port]} continue
      dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------
set port_registers [registers_on_ports]
set groups [dict create]
set by_gate [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      dict lappend groups "SRAM clock pins" [list $pin [lindex [clock_path [$iterm getNet]] 2] 0]
    }
    continue
  }
  if {![string match SDF* [$master getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  lassign [clock_path [$clock_iterm getNet]] root gate levels delays
  set pin [get_pins [$inst getName]/CLK]
  if {$root ne "clk"} {
    set group "register-port registers"
  } elseif {$gate ne ""} {
    set group "gated registers"
    dict lappend by_gate $gate $pin
  } elseif {[dict exists $port_registers [$inst getName]]} {
    set group "port registers (ungated)"
  } else {
    set group "other ungated registers"
  }
  dict lappend groups $group [list $pin $levels $delays]
  if {$group eq "gated registers" && [dict exists $port_registers [$inst getName]]} {
    dict lappend groups "port registers (gated)" [list $pin $levels $delays]
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc summary {name entries} {
  set arrivals {}
  set levels {}
  set delays {}
  foreach entry $entries {
    lassign $entry pin level delay
    set value [arrival $pin]
    if {$value eq ""} continue
    lappend arrivals $value
    lappend levels $level
    lappend delays $delay
  }
  if {![llength $arrivals]} {
    return [format "%-32s %5d pins, no arrival" $name [llength $entries]]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set sorted [lsort -real $arrivals]
  return [format "%-32s %5d %8.1f %8.1f %8.1f %8.1f %6.1f %6.1f" $name $count \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
    [expr {double([tcl::mathop::+ {*}$levels]) / $count}] [expr {double([tcl::mathop::+ {*}$delays]) / $count}]]
}

puts [format "%-32s %5s %8s %8s %8s %8s %6s %6s" group pins min mean max spread levels delays]
set clk_all {}
dict for {group entries} $groups {
  puts [summary $group $entries]
  if {$group in {"gated registers" "port registers (ungated)" "other ungated registers"}} {
    lappend clk_all {*}$entries
  }
}
puts [summary "all clk registers" $clk_all]

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------
puts ""
puts [format "%-60s %5s %8s %8s %8s" "clock gate" pins min mean max]
set rows {}
dict for {gate pins} $by_gate {
  set arrivals {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value ne ""} { lappend arrivals $value }
  }
  if {![llength $arrivals]} continue
  set sorted [lsort -real $arrivals]
  lappend rows [list $gate [llength $arrivals] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted end]]
}
foreach row [lsort -real -index 3 $rows] {
  puts [format "%-60s %5d %8.1f %8.1f %8.1f" {*}$row]
}
