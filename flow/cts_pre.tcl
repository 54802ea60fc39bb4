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
