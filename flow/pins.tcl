# ------------------------------------------------------------------
# pins.tcl  Port sides for pin placement
# ------------------------------------------------------------------
# Sides follow the neighbours: classifier to the west, queue manager to the
# east, register port and clocks to the north, test to the south. Upstream
# interfaces take the north part of their edge, next to the upstream banks.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^(${pattern})(\\\[\\d+\\\])?\$" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { utl::error FLW 920 "pins: no port matches $pattern" }
  return $names
}

proc span {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}

set half_height [expr {$die_height / 2}]
set half_width  [expr {$die_width / 2}]

# west: descriptors and the slot reference, along the middle band
set_io_pin_constraint -pin_names [ports_matching {us_desc_\w+}] -region [span left $half_height [expr {0.65 * $die_height}]]
set_io_pin_constraint -pin_names [ports_matching {slot_start|ds_desc_\w+}] -region [span left [expr {0.35 * $die_height}] $half_height]

# east: decisions, refunds and refund ready, clear of the refund RAMs that
# stand against the east edge around the middle
set_io_pin_constraint -pin_names [ports_matching {us_dec_\w+|us_rfd_\w+}] -region [span right [expr {0.77 * $die_height}] [expr {0.98 * $die_height}]]
set_io_pin_constraint -pin_names [ports_matching {ds_dec_\w+|ds_rfd_\w+}] -region [span right [expr {0.02 * $die_height}] [expr {0.23 * $die_height}]]

# north: core clock and reset at the middle, register port in the east half
set_io_pin_constraint -pin_names [ports_matching {clk|rst_n}] -region [span top [expr {0.45 * $die_width}] $half_width]
set_io_pin_constraint -pin_names [ports_matching {reg_\w+}] -region [span top [expr {0.55 * $die_width}] [expr {$die_width - 4}]]

# south: scan and BIST
set_io_pin_constraint -pin_names [ports_matching {scan_\w+|test_mode|bist_\w+}] -region [span bottom 4 [expr {$die_width - 4}]]
