# ------------------------------------------------------------------
# cts_pre.tcl  Netlist changes ahead of the clock tree
# ------------------------------------------------------------------
# The tree builder gives macros a tree of their own and clocks them well
# before the registers. The SRAM clock pins therefore leave their nets here
# and join the register tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 940 "cts_pre: [$inst getName]/[[$iterm getMTerm] getName] has no clock"
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "cts_pre: [llength $::sram_clock_pins] SRAM clock pins off the tree"

set block [ord::get_db_block]
set ::core [$block getCoreArea]

# A new cell goes at the given point, moved inside the core; the legalizer
# after the tree gives it a site.
proc place_in_core {inst x y} {
  set x [expr {max([$::core xMin], min($x, [$::core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$::core yMin], min($y, [$::core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Input ports that drive more than one pin
# ------------------------------------------------------------------
# The placement step buffers the input ports, but skips those held by case
# analysis (test_mode), and the scan stitching after it joins more pins to
# scan_en. In run 14 the test_mode port drove 13 pins across 90 x 110 um
# itself and read 0.349 ns of slew at SS against 0.32, since the stock
# repair does not size a net that a port drives. Each such port gets a
# buffer beside its pin here, and the repair below sizes the net behind it.
# (insert_buffer stopped in the legalizer on a point outside the rows, so
# the buffer is made in the database.)
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] <= 1} continue
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  set output [odb::dbNet_create $block ${name}_port_buffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  place_in_core $buffer $x $y
  utl::info FLW 963 "cts_pre: port buffer on $name, which drove [llength $iterms] pins"
}

# ------------------------------------------------------------------
# Far loads of test_mode
# ------------------------------------------------------------------
# Behind its port buffer at the south edge, test_mode reaches the clock mux
# at the north edge. Routed in run 18, that net carried 43 fF of wire and
# four of its pins read 352 to 364 ps of slew at SS against 320, while the
# estimate stayed within the repair margin. The loads more than 60 um from
# the port buffer get a second buffer at their centre.
set buffer [$block findInst test_mode_port_buffer]
if {$buffer ne "NULL"} {
  set net [[$buffer findITerm Y] getNet]
  lassign [$buffer getLocation] buffer_x buffer_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 60000} { lappend far [list $iterm $x $y] }
  }
  if {[llength $far] > 1} {
    set relay [odb::dbInst_create $block $port_buffer test_mode_far_buffer]
    set output [odb::dbNet_create $block test_mode_far]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$relay findITerm A] connect $net
    [$relay findITerm Y] connect $output
    place_in_core $relay [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    utl::info FLW 995 "cts_pre: [llength $far] loads of test_mode more than 60 um from its port buffer behind test_mode_far_buffer"
  }
}

# ------------------------------------------------------------------
# Scan-enable nets
# ------------------------------------------------------------------
# The placement repair gives scan_en a tree of buffers with up to 70 SE
# pins each, packed in a few rows. In run 14 the router strung the 70 pins
# of one such net (place5327, 17 x 8 um) in a chain whose extracted
# resistance (5.4 kohm in all) took the last pins to 0.335 ns of slew at FF
# against 0.32, while the placement estimate gave 0.095 ns and the
# global-route estimate 0.175 ns. The SE pins of every net with more than
# SE_GROUP pins are split here into groups of at most SE_GROUP by
# bisection of their bounding box, each group behind a buffer at its
# centre, which shortens each chain to about a third.
set ::se_group 24
set se_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc split_pins {pins} {
  if {[llength $pins] <= $::se_group} { return [list $pins] }
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    lappend xs [list $x $y $iterm]
  }
  set x_span [expr {[lindex [lsort -integer -index 0 $xs] end 0] - [lindex [lsort -integer -index 0 $xs] 0 0]}]
  set y_span [expr {[lindex [lsort -integer -index 1 $xs] end 1] - [lindex [lsort -integer -index 1 $xs] 0 1]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set sorted {}
  foreach entry [lsort -integer -index $axis $xs] { lappend sorted [lindex $entry 2] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]]] [split_pins [lrange $sorted $half end]]]
}

set se_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set se_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend se_pins $iterm
    }
  }
  if {[llength $se_pins] > $::se_group} { lappend se_nets [list $net $se_pins] }
}
set se_index 0
foreach entry $se_nets {
  lassign $entry net se_pins
  foreach group [split_pins $se_pins] {
    set buffer [odb::dbInst_create $block $se_buffer se_buffer_$se_index]
    set output [odb::dbNet_create $block se_net_$se_index]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_in_core $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    incr se_index
  }
}
utl::info FLW 964 "cts_pre: [llength $se_nets] scan-enable nets split behind $se_index buffers of at most $::se_group SE pins"

# ------------------------------------------------------------------
# test_mode nets
# ------------------------------------------------------------------
# The flow holds test_mode at 0 by case analysis, and the stock repair
# skips nets held constant, so in run 11 test_mode and its inverter drove
# about 930 pins unbuffered (11.3 ns of slew at sign-off). They are
# repaired here with the pin free, with the flow's slew and capacitance
# margins (config.mk), since the routed port net came out 12% over its
# estimate in run 12.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
