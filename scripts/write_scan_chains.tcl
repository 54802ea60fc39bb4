# ------------------------------------------------------------------
# write_scan_chains.tcl  Scan chain order for the hand-off
# ------------------------------------------------------------------
# Usage: PLCR_ODB=6_final.odb PLCR_CHAINS=scan_chains.txt
#        openroad -no_init -no_splash -exit scripts/write_scan_chains.tcl
# Traces every chain from scan_in[i] through buffers and inverters to the
# SI pins and on from each QN, and stops with an error where a chain
# branches, breaks or misses its scan_out.

if {![info exists ::env(PLCR_ODB)] || ![file exists $::env(PLCR_ODB)]} {
  puts stderr "write_scan_chains: no database (PLCR_ODB)"
  exit 1
}
read_db $::env(PLCR_ODB)
set block [ord::get_db_block]

# Scan loads of a net: SI pins and scan_out ports, reached through buffers
# and inverters of the scan path and through the AND with scan_en that
# ends each chain (its A input). Each entry carries its inversion count.
proc scan_loads {net inversions} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $inst $inversions]
    } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match scan_out*_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set step [string match INV* $master]
      lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list [$bterm getName] $inversions]
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------
set lines {}
set lengths {}
set failures 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts stderr "write_scan_chains: scan_in\[$chain\] is not connected"
    incr failures
    continue
  }
  set loads  [scan_loads [$port getNet] 0]
  set parity 0
  set chain_lines {}
  while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0 0]]} {
    lassign [lindex $loads 0] inst inversions
    set parity [expr {($parity + $inversions) % 2}]
    lappend chain_lines [format "%2d %4d %d %s" $chain [llength $chain_lines] $parity [string map {\\ ""} [$inst getName]]]
    if {[llength $chain_lines] > $scan_flops} break
    # QN inverts: the next stage sees the complement of this one
    set parity [expr {1 - $parity}]
    set loads [scan_loads [[$inst findITerm QN] getNet] 0]
  }
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "scan_out\[$chain\]"} {
    puts stderr "write_scan_chains: chain $chain stops after [llength $chain_lines] flops at '[lmap load $loads { lindex $load 0 }]'"
    incr failures
    continue
  }
  set out_parity [expr {($parity + [lindex $loads 0 1]) % 2}]
  lappend lines "# chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $chain_lines] flops, scan_out parity $out_parity"
  lappend lines {*}$chain_lines
  lappend lengths [llength $chain_lines]
}

set on_chains [tcl::mathop::+ 0 {*}$lengths]
if {$on_chains != $scan_flops} {
  puts stderr "write_scan_chains: $on_chains of $scan_flops scan flops on a chain"
  incr failures
}
if {$failures} { exit 1 }

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------
set handle [open $::env(PLCR_CHAINS) w]
puts $handle "# plcr scan chains, written by scripts/write_scan_chains.tcl from $::env(PLCR_ODB)"
puts $handle "# shifted on the rising edge of clk with scan_en and test_mode at 1"
puts $handle "# columns: chain, position from scan_in, parity, flop instance"
puts $handle "# parity 1: the flop holds the complement of the bit that entered at scan_in"
puts $handle "# scan_out parity 1: a bit leaves at scan_out as the complement of the bit that entered"
puts $handle [join $lines "\n"]
close $handle
puts "write_scan_chains: 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $on_chains in all, in $::env(PLCR_CHAINS)"
