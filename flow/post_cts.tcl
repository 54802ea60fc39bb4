# ------------------------------------------------------------------
# post_cts.tcl  SRAM clocks, constraints on the built tree, repair
# ------------------------------------------------------------------
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Ungated registers against the gated ones
# ------------------------------------------------------------------
# The tree builder balances the ungated registers of clk against those
# behind the clock gates with a string of delay buffers above them. Once
# routed and extracted (run 12, scripts/clock_groups.tcl), that string put
# the ungated registers, which hold every core port, 57 ps after the gated
# ones (345.5 against 288.7 ps at SS) and the port registers 55 ps after the
# mean of all registers. The gates' clock delay is overestimated in the
# placement estimate, so the tree builder's balance cannot be trusted here:
# every delay buffer that feeds ungated registers only is taken out.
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

proc behind_gate {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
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

set ungated_delays [dict create]
set gated_delays [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  if {[behind_gate $clock_net]} {
    foreach buffer [delay_buffers_above $clock_net] { dict set gated_delays $buffer 1 }
  } else {
    foreach buffer [delay_buffers_above $clock_net] { dict set ungated_delays $buffer 1 }
  }
}
set removed 0
dict for {buffer -} $ungated_delays {
  if {[dict exists $gated_delays $buffer]} continue
  bypass_buffer $buffer
  incr removed
}
utl::info FLW 946 "post_cts: $removed delay buffers above ungated registers only taken out"

# ------------------------------------------------------------------
# Leaf buffers beside their registers
# ------------------------------------------------------------------
# The tree builder leaves a leaf buffer at its branch point, which can lie
# across an SRAM from the registers that it drives. Run 12 had a BUFx12 at
# x = 175 um driving 17 refill stage-6 registers at x = 211 to 226 um, and
# their clock slew was 66.5 ps at TT against 60. A leaf buffer more than
# 10 um from the centre of its registers is moved to that centre, and the
# legalizer then finds it a site. The tree builder's dummy loads (clkload*)
# on the leaf move with it, so that their capacitance stays at the driver.
set moved 0
foreach net [$block getNets] {
  set driver NULL
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      set leaf 0
    }
  }
  if {$driver eq "NULL" || !$leaf || ![llength $sinks] || ![string match clkbuf_* [$driver getName]]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  lassign [$driver getLocation] x y
  if {abs($x - $center_x) + abs($y - $center_y) <= 10000} continue
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation $center_x $center_y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 948 "post_cts: $moved leaf buffers moved to the centre of their registers"
detailed_placement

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
# Scan chains in the order of the built tree
# ------------------------------------------------------------------
source [file join [file dirname [info script]] scan_restitch.tcl]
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

# The scan links between flops of one clock domain are hold-repaired in
# the shift step (shift_hold.tcl) alone, with a margin for each kind of
# link: those flops see the same tree in every mode. Repaired here as
# well, a link's delay cell went on the flop's output net in front of its
# functional loads whenever they needed hold delay too (1,320 such cells
# in run 16, runs/hold_cells.rst). The repair here and the one after
# global routing therefore leave those SI pins to that step; their setup
# stays timed. Chain heads and the link from the register-port domain into
# the core one are timed on other clocks outside shift and stay in every
# repair. Not a sign-off exception: sign-off reads the mode SDCs, which
# time every SI pin.
proc clock_domain {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}
set shift_only_links {}
set shift_only [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} continue
  set source NULL
  foreach iterm [$si_net getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
  }
  if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]]} continue
  if {[clock_domain [[$source findITerm CLK] getNet]] eq [clock_domain [[$inst findITerm CLK] getNet]]} {
    lappend shift_only_links [get_pins [$inst getName]/SI]
    dict set shift_only [$inst getName] 1
  }
}
set_false_path -hold -to $shift_only_links
utl::info FLW 994 "post_cts: [llength $shift_only_links] scan links within one domain left to the shift step"
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Setup at the slow corner, then hold at the fast one with the margins
# below. The tree without repair is saved first, so repair
# alone can be rerun. Every SRAM input needs about 50 ps of hold and every
# scan link a little, which took the stock limit of 20% new buffers
# (RSZ-0060 at 6,331), so the limit is doubled. Hold repair may use the
# delay cells HB1xp67 to HB4xp67, which the platform's *xp* pattern bars
# with the weak cells: they give a hold buffer's delay in fewer cells.
# They are barred again after it, for the later stages.
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
repair_timing_helper -setup -max_buffer_percent 40

# ------------------------------------------------------------------
# Hold margin by capture
# ------------------------------------------------------------------
# The repairs here and after global routing aim at HOLD_SLACK_MARGIN, which
# covers a path between two flops of one leaf net. The other captures get
# the rest of their margin as hold uncertainty on the clock pin: paths from
# flops of other leaf nets CROSS_HOLD_MARGIN, and paths from ports, from
# SRAMs or into SRAMs, chain heads and the link from the register-port
# domain PORT_HOLD_MARGIN. A flop takes the largest class among its hold
# paths within reach of that margin. The margins follow the loss of hold
# slack from this estimate to the extraction, by class, in run 16
# (runs/hold_cells.rst, 2). The uncertainty goes into 4_cts.sdc, so the
# repair after global routing sees the same classes. Sign-off reads the
# mode SDCs, without it.
set leaf_margin  $::env(HOLD_SLACK_MARGIN)
set cross_margin $::env(CROSS_HOLD_MARGIN)
set port_margin  $::env(PORT_HOLD_MARGIN)

# the class of the near hold paths into a D pin: leaf, cross or port
proc capture_class {inst clock_net slack_limit} {
  set class leaf
  foreach path [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay min -slack_max $slack_limit \
                  -group_path_count 200 -endpoint_path_count 200 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} { return port }
    set launch [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[[$launch getMaster] isBlock]} { return port }
    set launch_clock [$launch findITerm CLK]
    if {$launch_clock eq "NULL" || [$launch_clock getNet] ne $clock_net} { set class cross }
  }
  return $class
}

set class_pins [dict create leaf {} cross {} port {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict lappend class_pins port [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    continue
  }
  if {![string match SDFH* [$master getName]]} continue
  # a chain head or a link from another domain is repaired here too
  if {[[$inst findITerm SI] getNet] ne "NULL" && ![dict exists $shift_only [$inst getName]]} {
    set class port
  } else {
    set class [capture_class $inst [[$inst findITerm CLK] getNet] [expr {$port_margin + 30}]]
  }
  dict lappend class_pins $class [get_pins [$inst getName]/CLK]
}
set_clock_uncertainty -hold [expr {8 + $cross_margin - $leaf_margin}] [dict get $class_pins cross]
set_clock_uncertainty -hold [expr {8 + $port_margin - $leaf_margin}] [dict get $class_pins port]
utl::info FLW 993 [format "post_cts: hold margins %d, %d and %d ps for %d, %d and %d clock pins (leaf, cross, port)" \
  $leaf_margin $cross_margin $port_margin [llength [dict get $class_pins leaf]] [llength [dict get $class_pins cross]] \
  [llength [dict get $class_pins port]]]

set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

# repair and hold buffers onto the grid
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
