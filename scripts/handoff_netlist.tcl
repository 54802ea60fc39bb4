# ------------------------------------------------------------------
# handoff_netlist.tcl  Final netlists of plcr
# ------------------------------------------------------------------
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_NETLIST=plcr.v
#        HANDOFF_PHYSICAL=plcr_physical.v openroad -exit scripts/handoff_netlist.tcl
read_db $::env(HANDOFF_ODB)

# Physical-only cells have supply pins alone: taps, fillers and decaps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
if {![llength $physical]} { error "no physical-only master in the database" }

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL)
