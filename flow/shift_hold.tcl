# ------------------------------------------------------------------
# shift_hold.tcl  Shift-mode hold repair on the built tree
# ------------------------------------------------------------------
# The flow SDC times the register port on reg_clk. In shift mode
# test_mode puts that port on clk through the clock mux, so its inputs and
# the links into its flops are clk-to-clk captures that no repair in the
# CTS step sees. This session reads the shift constraints alone, repairs
# hold at both corners and writes 4_cts.odb in place of the copy of
# 4_1_cts.odb. The flow SDC stays 4_cts.sdc for the later steps.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/plcr_shift.sdc
source $::env(LAYER_PARASITICS_FILE)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# test_mode does here, so the SE pins are held at 0: the gates' clock delay
# is the same, and the registers behind them stay timed.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]

# ------------------------------------------------------------------
# Register-port flops behind the clock mux
# ------------------------------------------------------------------
# Run 12 repaired these captures to +0.2 ps in the placement estimate and
# read -59.3 ps at sign-off: the mux and its branch come out later once
# routed. Their hold checks get MUX_HOLD_MARGIN more uncertainty here,
# which costs a few delay cells on the register-port inputs, whose own
# setup budget is 4 ns on reg_clk.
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

set mux_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [behind_mux $clock_net]} { lappend mux_clock_pins $pin }
}
# ------------------------------------------------------------------
# Margins by kind of capture
# ------------------------------------------------------------------
# As after the tree (post_cts.tcl): the repair runs with HOLD_SLACK_MARGIN,
# which covers a scan link between two flops of one leaf net, and the
# other captures get the rest of their margin as hold uncertainty on the
# clock pin: a link from a flop of another leaf net CROSS_HOLD_MARGIN, a
# chain head or a link from another domain PORT_HOLD_MARGIN. The flops
# behind the mux take the port margin and MUX_HOLD_MARGIN on top. Their D
# pins were repaired in func on the same tree with their own class.
set scan_margin  $::env(HOLD_SLACK_MARGIN)
set cross_margin $::env(CROSS_HOLD_MARGIN)
set port_margin  $::env(PORT_HOLD_MARGIN)
set mux_margin   $::env(MUX_HOLD_MARGIN)
set mux_set [dict create]
foreach pin $mux_clock_pins { dict set mux_set [get_full_name $pin] 1 }
set same_leaf {}
set other_leaf {}
set other_link {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[dict exists $mux_set [get_full_name $pin]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set si_net [[$inst findITerm SI] getNet]
  set source NULL
  if {$si_net ne "NULL"} {
    foreach iterm [$si_net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
  }
  if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]] || [behind_mux [[$source findITerm CLK] getNet]]} {
    lappend other_link $pin
  } elseif {[[$source findITerm CLK] getNet] eq $clock_net} {
    lappend same_leaf $pin
  } else {
    lappend other_leaf $pin
  }
}
set_clock_uncertainty -hold [expr {8 + $port_margin - $scan_margin + $mux_margin}] $mux_clock_pins
set_clock_uncertainty -hold [expr {8 + $port_margin - $scan_margin}] $other_link
set_clock_uncertainty -hold [expr {8 + $cross_margin - $scan_margin}] $other_leaf
set_clock_uncertainty -hold 8 $same_leaf
utl::info FLW 950 [format "shift_hold: margins %d, %d, %d and %d ps for %d flops linked within a leaf net, %d across, %d heads or domain links and %d behind the clock mux" \
  $scan_margin $cross_margin $port_margin [expr {$port_margin + $mux_margin}] \
  [llength $same_leaf] [llength $other_leaf] [llength $other_link] [llength $mux_clock_pins]]

# ------------------------------------------------------------------
# Chain heads: the scan_in port wire
# ------------------------------------------------------------------
# The net from a scan_in pin at the south edge to its port buffer beside
# the chain's head is driven by the input's driving cell alone, and its
# estimated delay came out at twice the extraction (run 19: scan_in[0],
# 123.5 ps estimated, 61.4 ps extracted, and the head behind the mux at
# -28.8 ps of hold at SS in sign-off; runs/README.rst, 3.33). A head's
# check gets that estimated delay on top of its class, so that its repair
# does not rest on the port wire. Setup in shift has 10 ns.
estimate_parasitics -placement
set heads {}
foreach port [get_ports scan_in*] {
  set paths [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} continue
  set points [get_property [lindex $paths 0] points]
  set endpoint [get_property [lindex $paths 0] endpoint]
  if {[llength $points] < 2} continue
  set wire [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
  lappend heads [list [get_full_name $port] $endpoint $wire]
}
set head_wires {}
foreach head $heads {
  lassign $head port endpoint wire
  if {[get_property $endpoint lib_pin_name] ne "SI"} {
    utl::error FLW 1000 "shift_hold: $port reaches [get_full_name $endpoint] first, not an SI pin"
  }
  set clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
  set class [expr {[dict exists $mux_set [get_full_name $clock_pin]] ? $port_margin + $mux_margin : $port_margin}]
  set_clock_uncertainty -hold [expr {8 + $class - $scan_margin + $wire}] $clock_pin
  lappend head_wires [format "%s %.1f" $port $wire]
}
utl::info FLW 1001 "shift_hold: [llength $heads] chain heads with their port wire's estimated delay on top (ps): [join $head_wires {, }]"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
report_worst_slack -min
report_tns -min

set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $scan_margin -max_buffer_percent 40
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect

# The flow SDC does not see these captures, and in run 14 the design
# repair after global routing (2 cells resized, 5_1_grt.log) replaced two
# of the delay cells added here (HB4xp67 on the scan_in[13] and scan_in[11]
# chain heads, 150 ps each at SS) by BUFx4 in SLVT (40 ps); those heads
# then missed hold by 16.8 ps at sign-off. The cells that this repair adds are kept as they are, once
# their supply pins are joined (global_connect skips a cell marked so).
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr added
}
utl::info FLW 951 "shift_hold: $added hold cells added and kept from later resizing"
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# setup in shift runs at 100 MHz, so the functional check is the one that counts
write_db $::env(RESULTS_DIR)/4_cts_shift.odb
file rename -force $::env(RESULTS_DIR)/4_cts_shift.odb $::env(RESULTS_DIR)/4_cts.odb
