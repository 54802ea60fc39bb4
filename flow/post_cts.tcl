# ------------------------------------------------------------------
# post_cts.tcl  SRAM clocks, constraints on the built tree, repair
# ------------------------------------------------------------------
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Port registers against the mean arrival
# ------------------------------------------------------------------
# The tree builder feeds the ungated registers of clk through a string of
# delay buffers, to meet the registers behind the clock gates. The ports'
# budgets count from the mean arrival of all registers, and the port
# registers are ungated, so delay buffers that feed ungated registers only
# are taken out, the deepest first, while that brings the port registers
# closer to a target before that mean.
proc clock_source {net} {
  # the port net at the root and whether a clock gate lies on the way
  set gated 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list [$net getName] $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
}

proc delay_buffers_above {net} {
  set found {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $found }
    if {[string match delaybuf_* [$driver getName]]} { lappend found $driver }
    set net [[$driver findITerm A] getNet]
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc bypass_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ungated_pins {}
set gated_pins {}
set ungated_delays [dict create]
set gated_delays [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [clock_source $clock_net] root gated
  if {$root ne "clk"} continue
  if {$gated} {
    lappend gated_pins $pin
    foreach buffer [delay_buffers_above $clock_net] { dict set gated_delays $buffer 1 }
  } else {
    lappend ungated_pins $pin
    foreach buffer [delay_buffers_above $clock_net] { dict set ungated_delays $buffer [llength [delay_buffers_above [[$buffer findITerm A] getNet]]] }
  }
}
# delay buffers above ungated registers only, the deepest first
set removable {}
dict for {buffer depth} $ungated_delays {
  if {![dict exists $gated_delays $buffer]} { lappend removable [list $buffer $depth] }
}
set removable [lmap entry [lsort -integer -decreasing -index 1 $removable] { lindex $entry 0 }]

# Registers on the paths of the core ports, whose budgets count from the
# mean arrival of all registers
set core_ports [get_ports {us_desc_* ds_desc_* us_rfd_* ds_rfd_* us_dec_* ds_dec_* slot_start bist_start bist_done bist_fail}]
set port_pins [dict create]
foreach side {-from -to} end_field {endpoint startpoint} {
  foreach path [find_timing_paths $side $core_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path $end_field]
    if {[get_property $pin is_port]} continue
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $clock_pin] == 1} { dict set port_pins [get_full_name $clock_pin] $clock_pin }
  }
}
set port_pins [dict values $port_pins]
set all_pins [concat $ungated_pins $gated_pins]

# Routed and extracted, run 11's port registers came 51 ps after the mean
# of all registers at sign-off, where this estimate put them 1 ps before
# it. The target leaves them about 20 ps after it once routed; aiming at
# the whole difference took every delay buffer out and cost 17 ps of setup.
set port_offset_target -32.0
set gap [expr {[mean_arrival $port_pins] - [mean_arrival $all_pins]}]
utl::info FLW 946 [format "post_cts: %d port registers of clk %.1f ps after the mean of %d, %d delay buffers above the ungated registers only" \
  [llength $port_pins] $gap [llength $all_pins] [llength $removable]]
foreach buffer $removable {
  set name [$buffer getName]
  set input_arrival  [get_property [get_pins $name/A] arrival_max_rise]
  set output_arrival [get_property [get_pins $name/Y] arrival_max_rise]
  # taking the buffer out saves about its own delay
  if {$gap - $port_offset_target < ($output_arrival - $input_arrival) / 2.0} break
  bypass_buffer $buffer
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $port_pins] - [mean_arrival $all_pins]}]
  utl::info FLW 947 [format "post_cts: %s taken out, port registers now %.1f ps after the mean" $name $gap]
}

# ------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own on the register tree, placed
# by the nearest leaf buffer of ungated registers of its clock.
proc ungated_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
}

set leaf_nets [dict create]
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
  }
  if {$driver eq "NULL" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set parent [[$driver findITerm A] getNet]
  dict lappend leaf_nets [ungated_root $net] [list $parent $driver]
}

set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  if {![dict exists $leaf_nets $root]} {
    utl::error FLW 942 "post_cts: no register leaf on the tree of $root"
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  foreach candidate [dict get $leaf_nets $root] {
    lassign $candidate net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_x $x
      set best_y $y
    }
  }

  # A chain of buffers at most 40 um apart, the last beside the SRAM pin,
  # keeps the clock slew at the pin within the sign-off limit. The chain is
  # fed that many tree levels further up, and one more, so the SRAM is
  # clocked a little before the registers around it: that covers most of
  # its 50 ps input hold time and favours its read path.
  set stages [expr {max(1, int(ceil($best_distance / 40000.0)))}]
  set feed $best
  for {set level 0} {$level < $stages} {incr level} {
    set parent NULL
    foreach candidate [$feed getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        set parent [[[$candidate getInst] findITerm A] getNet]
      }
    }
    if {$parent eq "NULL"} break
    set feed $parent
  }
  set tap $feed
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_sram_${index}_$stage"]
    set net [odb::dbNet_create $block "clknet_sram_${index}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {round($best_x + ($pin_x - $best_x) * $fraction)}] [expr {round($best_y + ($pin_y - $best_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $iterm connect $feed
  utl::info FLW 943 [format "post_cts: %s/%s from %s, %.1f um, %d buffers" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$tap getName] [expr {$best_distance / 1000.0}] $stages]
  incr index
}
detailed_placement
global_connect
estimate_parasitics -placement
repair_clock_nets

# ------------------------------------------------------------------
# Clock mux input
# ------------------------------------------------------------------
# The tree builder balances the core clock's input of the register-port
# clock mux like a clock gate, with a string of delay buffers, and the
# register-port tree then follows. In shift mode, where test_mode selects
# clk there, that put the register-port flops about 250 ps after the core
# flops. The string is removed and the mux input joins the tree one level
# above where it began, so both domains come out within about a leaf level
# of each other in shift.
set mux_inputs {}
foreach net [$block getNets] {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|ICG|SDF|DFF)} [$master getName]]} continue
    lappend mux_inputs [list $iterm $net]
  }
}

foreach entry $mux_inputs {
  lassign $entry iterm net
  set load [$iterm getInst]
  # walk back along buffers that feed only this gate
  set chain {}
  set feed $net
  while {1} {
    set source NULL
    foreach candidate [$feed getITerms] {
      if {[$candidate isOutputSignal]} { set source [$candidate getInst] }
    }
    if {$source eq "NULL" || ![string match delaybuf_* [$source getName]]} break
    if {[llength [$feed getITerms]] != 2} break
    lappend chain $source
    set feed [[$source findITerm A] getNet]
  }
  if {![llength $chain]} continue
  # one level further up: the mux's own gates and the register-port tree
  # take about the delay of a leaf buffer
  foreach candidate [$feed getITerms] {
    if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
      set feed [[[$candidate getInst] findITerm A] getNet]
    }
  }
  $iterm disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
  }
  $iterm connect $feed
  utl::info FLW 944 "post_cts: [$load getName]/[[$iterm getMTerm] getName] on [$feed getName], [llength $chain] delay buffers removed"
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------
# The port budgets count from the mean arrival of the built tree, so the SDC
# is read again here, and the stock repair after CTS is skipped in its favour.
# ORFS has unset SDC_FILE by now: the path comes in as PLCR_SDC.
set ::clock_tree_built 1
source $::env(PLCR_SDC)

# bist_mode and scan_en are static and held by case analysis in every
# sign-off mode. The flow SDC leaves them free so that the BIST and scan
# logic behind them is repaired, but their own 500 ps input budget at 1 GHz
# gave every violation left after the tree (bist_mode through the collar
# muxes to the SRAM data pins, scan_en to the clock-gate SE pins). Repair
# stops timing them from here on; the paths from the BIST and scan
# registers stay timed.
set_false_path -from [get_ports {bist_mode scan_en}]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Setup at the slow corner, then hold at the fast one with
# HOLD_SLACK_MARGIN. The tree without repair is saved first, so repair
# alone can be rerun. Every SRAM input needs about 50 ps of hold and every
# scan link a little, which took the stock limit of 20% new buffers
# (RSZ-0060 at 6,331), so the limit is doubled. Hold repair may use the
# delay cells HB1xp67 to HB4xp67, which the platform's *xp* pattern bars
# with the weak cells: they give a hold buffer's delay in fewer cells.
# They are barred again after it, for the later stages.
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
repair_timing_helper -setup -max_buffer_percent 40
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $hold_cells

# ------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------
# The flow holds test_mode at 0, so it never times the register-port flops
# on clk, as the clock mux puts them in shift mode, nor scan_in into the
# chain heads there. In run 11 that left 84 hold misses in shift at
# sign-off (scan_in into u_reg_port, -117.8 ps at SS; core_rdata into
# reg_rdata, -86.0 ps). Hold is repaired once more with test_mode and
# scan_en at 1, then the flow's case analysis is put back. OpenSTA passes
# no clock edge through an ICG whose SE is held at 1, which test_mode does
# here, so the SE pins are held at 0 for this repair: the gates' clock
# delay is the same, and the registers behind them stay timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set gate_test_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
set_case_analysis 0 $gate_test_pins
report_worst_slack -min
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $hold_cells
report_worst_slack -min
unset_case_analysis $gate_test_pins
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# repair and hold buffers onto the grid
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
