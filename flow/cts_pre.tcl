# ------------------------------------------------------------------
# cts_pre.tcl  SRAM clock pins taken off before the tree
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
