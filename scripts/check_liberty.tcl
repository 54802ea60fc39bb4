# ------------------------------------------------------------------
# check_liberty.tcl  Hand-off timing models read back by OpenSTA
# ------------------------------------------------------------------
# Usage: sta -no_init -no_splash -exit scripts/check_liberty.tcl
#   PLCR_LIB_SS, PLCR_LIB_FF  models (default build/handoff/plcr_SS.lib
#                             and plcr_FF.lib)
#   PLCR_NETLIST              synthesized netlist that gives the ports
#                             (default: 1_2_yosys.v of the flow)
set own_check_key liberty
source [file dirname [info script]]/own_check.tcl
source [file dirname [info script]]/handoff_ports.tcl

set netlist [expr {[info exists ::env(PLCR_NETLIST)] ? $::env(PLCR_NETLIST) : "build/flow/results/asap7/plcr/base/1_2_yosys.v"}]
set models [dict create]
foreach corner {SS FF} {
  set variable PLCR_LIB_$corner
  dict set models $corner [expr {[info exists ::env($variable)] ? $::env($variable) : "build/handoff/plcr_$corner.lib"}]
}
if {![file exists $netlist]} {
  miss "no netlist $netlist"
  finish
}
set ports [handoff_ports $netlist]
note "models [join [dict values $models] { and }], ports of $netlist"

# ------------------------------------------------------------------
# Arcs the functional mode must give
# ------------------------------------------------------------------
# patterns, arcs, clocks. Ports held by case analysis in func have none.
# A scan input meets the first flop of its chain, which is on reg_clk
# where the chain starts in the register port.
set expected {
  {us_desc_* ds_desc_* us_rfd_valid us_rfd_subscriber* us_rfd_length* us_rfd_bucket
   ds_rfd_valid ds_rfd_subscriber* ds_rfd_length* ds_rfd_bucket bist_start}          {setup hold}     clk
  {scan_in*}                                                                       {setup hold}     {clk reg_clk}
  {reg_req reg_we reg_addr* reg_wdata*}                                            {setup hold}     reg_clk
  {rst_n}                                                                          {setup}          clk
  {reg_rst_n}                                                                      {setup}          reg_clk
  {us_dec_* ds_dec_* slot_start us_rfd_ready ds_rfd_ready bist_done bist_fail}     {{Reg Clk to Q}} clk
  {reg_ack reg_rdata*}                                                             {{Reg Clk to Q}} reg_clk
  {clk reg_clk}                                                                    {clock}          {}
  {test_mode scan_en bist_mode scan_out*}                                          {}               {}
}

proc expected_row {name} {
  foreach {patterns arcs clock} $::expected {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return [list $arcs $clock] }
    }
  }
  return ""
}

# First clock-to-output value of each output pin, from the model's text
proc clock_to_output {text} {
  set found [dict create]
  set starts [regexp -all -indices -inline {\mpin\s*\(\s*"?[^")\s]+"?\s*\)} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set chunk [string range $text [lindex $starts $index 0] [expr {[lindex $starts $index+1 0] - 1}]]
    regexp {\(\s*"?([^")\s]+)} $chunk -> name
    if {[regexp {timing_type\s*:\s*rising_edge\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\([^)]*\)\s*;\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $chunk -> value]} {
      dict set found $name $value
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Each model
# ------------------------------------------------------------------
set delays [dict create]
dict for {corner file} $models {
  if {![file exists $file]} {
    miss "$corner: no model $file"
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle

  set before [lmap lib [get_libs -quiet *] { get_name $lib }]
  if {[catch {read_liberty $file} message]} {
    miss "$corner: OpenSTA does not read $file: $message"
    continue
  }
  set library ""
  foreach lib [get_libs -quiet *] {
    if {[get_name $lib] ni $before} { set library [get_name $lib] }
  }
  set cell [get_lib_cells -quiet $library/plcr]
  if {$library eq "" || ![llength $cell]} {
    miss "$corner: no cell plcr in $file"
    continue
  }
  pass "$corner: OpenSTA reads cell plcr of library $library"

  # units
  set units [list [regexp {time_unit\s*:\s*"1ps"} $text] [regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} [string tolower $text]]]
  if {$units eq {1 1}} {
    pass "$corner: time in ps, capacitance in fF"
  } else {
    miss "$corner: units are not 1ps and 1fF"
  }

  # ports
  set missing {}
  set wrong {}
  dict for {name direction} $ports {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL" || $port eq ""} {
      lappend missing $name
    } elseif {[$port is_pwr_gnd] || [get_property $port direction] ne $direction} {
      lappend wrong "$name [get_property $port direction]"
    }
  }
  set extra {}
  foreach pin [get_lib_pins -quiet $library/plcr/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    if {![dict exists $ports [get_name $pin]]} { lappend extra [get_name $pin] }
  }
  set supplies {}
  foreach name {VDD VSS} {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL" || $port eq "" || ![$port is_pwr_gnd]} { lappend supplies $name }
  }
  set text_ports "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] ports"
  if {[llength $missing] || [llength $wrong] || [llength $extra] || [llength $supplies]} {
    miss "$corner: $text_ports; missing [lrange $missing 0 4], wrong direction [lrange $wrong 0 4], extra [lrange $extra 0 4], not a pg_pin [lrange $supplies 0 1]"
  } else {
    pass "$corner: $text_ports with their directions, VDD and VSS as pg_pin"
  }

  # arcs
  set arcs [dict create]
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    dict lappend arcs [get_name [$set to]] [list [$set role] [expr {$from eq "NULL" ? "" : [get_name $from]}]]
  }
  set faults {}
  set counts [dict create]
  dict for {name direction} $ports {
    set row [expected_row $name]
    if {$row eq ""} {
      lappend faults "$name in no row of the table"
      continue
    }
    lassign $row wanted clocks
    set have [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    foreach role $wanted {
      if {$role eq "clock"} {
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL" || $port eq "" || ![get_property $port is_clock]} { lappend faults "$name is no clock" }
        continue
      }
      set against [lmap arc $have { expr {[lindex $arc 0] eq $role && [lindex $arc 1] in $clocks ? 1 : [continue]} }]
      if {![llength $against]} {
        lappend faults "$name has no $role arc against [join $clocks { or }]"
      } else {
        dict incr counts $role
      }
    }
  }
  set summary [join [lmap {role count} $counts { format "%d %s" $count $role }] ", "]
  if {[llength $faults]} {
    miss "$corner: [llength $faults] arcs missing: [join [lrange $faults 0 5] {; }]"
  } else {
    pass "$corner: every port has the arcs of its interface ($summary)"
  }
  dict set delays $corner [clock_to_output $text]
}

# ------------------------------------------------------------------
# Fast against slow
# ------------------------------------------------------------------
# A fast model written with the slow corner loaded carries the slow
# clock-to-output.
if {[dict exists $delays SS] && [dict exists $delays FF]} {
  set slow [dict get $delays SS]
  set fast [dict get $delays FF]
  set faults {}
  set absent {}
  set ratios {}
  dict for {name value} $slow {
    if {![dict exists $fast $name]} {
      lappend absent "$name has no clock-to-output at FF"
    } elseif {[dict get $fast $name] >= $value} {
      lappend faults "$name [dict get $fast $name] ps at FF, $value ps at SS"
    } else {
      lappend ratios [expr {$value / [dict get $fast $name]}]
    }
  }
  lappend faults {*}$absent
  if {![dict size $slow]} {
    miss "no clock-to-output table found in the SS model"
  } elseif {[llength $faults]} {
    miss "[llength $faults] of [dict size $slow] outputs not faster at FF: [join [lrange $faults 0 4] {; }]"
  } else {
    pass [format "clock-to-output of %d outputs faster at FF than at SS, by %.2f to %.2f times" \
      [dict size $slow] [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
  }
} else {
  miss "fast and slow models not both read"
}

finish
