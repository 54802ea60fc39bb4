# ------------------------------------------------------------------
# hold_margin.tcl  Hold slack of every register and SRAM input, by class
# ------------------------------------------------------------------
# Usage: openroad -no_init -no_splash -exit scripts/hold_margin.tcl
#   PLCR_ODB        database to read
#   PLCR_HOLD_OUT   tab-separated output file
#   PLCR_MODE       func or shift (default func)
#   PLCR_SPEF       extracted parasitics; unset: the placement estimate
#                   that the flow's repair after the tree uses
#   PLCR_CORNER     FF (default), TT or SS
# Written once with the estimate and once with the extraction on the same
# netlist (the global-route database and the final one, between which no
# cell is added), scripts/hold_margin.py gives the estimate-to-extraction
# difference of each endpoint class, from which the repair margins follow.
# For each endpoint: the pin kind, the worst hold path's start, whether
# launch and capture share a leaf net or a clock gate (in shift, and
# whether the capture is behind the clock mux), and the slack.
# A report, not a check: it stops on a missing input.
set own_check_key hold_margin
source [file dirname [info script]]/own_check.tcl
set_thread_count 3

foreach name {PLCR_ODB PLCR_HOLD_OUT} {
  if {![info exists ::env($name)]} { error "hold_margin: $name is not set" }
}
set odb $::env(PLCR_ODB)
if {![file exists $odb]} { error "hold_margin: no database $odb" }
set mode [expr {[info exists ::env(PLCR_MODE)] ? $::env(PLCR_MODE) : "func"}]
set corner [expr {[info exists ::env(PLCR_CORNER)] ? $::env(PLCR_CORNER) : "FF"}]
if {$mode ni {func shift}} { error "hold_margin: PLCR_MODE must be func or shift, not $mode" }

foreach file [own_liberty $corner] { read_liberty $file }
read_db $odb
if {![own_tree_built]} { error "hold_margin: no clock tree in $odb" }
set parasitics [own_mode_timing $mode]
set block [ord::get_db_block]

# the clock gate above a clock net, or the root
proc gate_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# a clock net behind the register-port clock mux (a logic cell in the tree)
proc behind_mux {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return 1
    }
  }
}

set endpoints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    foreach pin {D SI} { lappend endpoints [list [$inst findITerm $pin] $pin] }
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}
          && ![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
        lappend endpoints [list $iterm sram]
      }
    }
  }
}

set out [open $::env(PLCR_HOLD_OUT) w]
puts $out [join {endpoint kind start link slack} "\t"]
set timed 0
foreach entry $endpoints {
  lassign $entry iterm kind
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set paths [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  set start_pin [get_property $path startpoint]
  set start [get_full_name $start_pin]
  set link other
  if {[get_property $start_pin is_port]} {
    set link port
  } else {
    set launch [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
    set capture [$iterm getInst]
    set launch_clock [$launch findITerm CLK]
    set capture_clock [$capture findITerm CLK]
    if {$launch_clock ne "NULL" && $capture_clock ne "NULL" && [$launch_clock getNet] ne "NULL" && [$capture_clock getNet] ne "NULL"} {
      if {[$launch_clock getNet] eq [$capture_clock getNet]} {
        set link leaf
      } elseif {[gate_of [$launch_clock getNet]] eq [gate_of [$capture_clock getNet]]} {
        set link gate
      }
    }
  }
  set capture_clock [[$iterm getInst] findITerm CLK]
  if {$mode eq "shift" && $capture_clock ne "NULL" && [$capture_clock getNet] ne "NULL" && [behind_mux [$capture_clock getNet]]} {
    set link "mux $link"
  }
  puts $out [join [list $name $kind $start $link [format %.2f [sta::time_sta_ui [$path slack]]]] "\t"]
  incr timed
}
close $out
puts "hold_margin: $odb, corner $corner, mode $mode, parasitics $parasitics: $timed of [llength $endpoints] endpoints timed, in $::env(PLCR_HOLD_OUT)"
