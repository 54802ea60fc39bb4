# ------------------------------------------------------------------
# handoff_lef.tcl  Abstract of plcr for chip integration
# ------------------------------------------------------------------
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_LEF=plcr.lef
#        openroad -exit scripts/handoff_lef.tcl
# The block owns M1 to M7, so every layer that holds its shapes is
# covered whole. Pins stay open on their own layers, and the supply
# pins are the M7 straps.
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
